Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. Each row
below is a fault that was shown with a failing case, the fix that is now in
the specification, and the test or run that covers it, with its result on
the design as it stands. DR-13 to DR-17 came from a second reading of the
plan. DR-18 to DR-23 were found by the team while building it, and DR-24 to
DR-34 by a review of the changes made since the plan (architecture changes
get the same review as the plan). DR-35 to DR-40 came from a review of the
merger's screened eight-wide walk (DR-25), and DR-41 to DR-51 from a review
of the plan for the lean engine's shared solve unit. DR-52 to DR-56 are
faults found in the built design, each with the test that failed on the
design before its fix, and DR-57 to DR-59 came from a review of the
end-of-event queue of DR-53. DR-60, DR-69 and DR-70 are faults of the
built design found with tests that failed before their fixes, and DR-61 to
DR-68 came from a review of the fixes of DR-58 and DR-60.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Five 1:4 gearings need five CLKDIVF and the device has four. The
       output link has no divider left, and a tx_sclk from the primary tree
       has no stated phase to its 300 MHz edge clock.
     - critical
     - The input links use the four dividers. The output link takes its
       300 MHz edge clock and 150 MHz tx_sclk from PLL 2, phase-aligned, with
       a hand budget for the hand-off in the ODDRX2F. Fallback is ODDRX1F at
       300 MHz behind a 2:1 gearbox.
     - ``make pnr`` of the image without engines placed every I/O cell and
       edge clock (run record First place and route); the full image does
       not fit yet (DR-22). Output link budget in the Links document
   * - DR-02
     - With four candidates in flight and about 700 cycles of residence, an
       engine accepts one candidate every 175 to 180 cycles, and the field
       upgrade pushes that past 180.
     - critical
     - Six candidates in flight per engine, held in its two EBRs, with the
       schedule derived from the model's widths.
     - ``make tb-engine``: six accepted candidates within 1,080 cycles with
       three refits each, and the design point of 900. The first engine
       meets both (822 cycles), the lean engine the first only (1,052, DR-47)
   * - DR-03
     - A 240-word frame lasts 4.57 µs, longer than the lock period, and a
       throttled source sends no frames, so healthy links drop in bursts.
     - critical
     - Frames of at most 200 words with preamble fit in 3.90 µs. A frame
       starts every 4 µs, empty when throttled. Loss is seen within one frame
       period, with a 5 µs frame watchdog behind it.
     - ``make tb-link`` passes (full frames, throttle, lock loss and
       relock); ``make tb-top-throttle`` passes (full frames under source
       throttles of 60 µs, no link dropped)
   * - DR-04
     - A link dropped for 1 ms replays a backlog after relock, and the other
       links' tracks wait for it until the track store and window overflow.
     - critical
     - An unlocked link is throttled only while a locked link is (DR-65), so
       its source builds no backlog of its own. It rejoins at the first event
       that opens after relock. The merger waits at most 100 µs of skew for a
       link. Window and store are sized in the specification.
     - ``make tb-merger`` passes (lock loss, skew); ``make tb-top-long``
       stops link 3's clock for 400 µs, and link 3 rejoins at the first
       event after its relock
   * - DR-05
     - The y block of the normal matrix sits about ten bits below the x block
       because y enters only through the stereo layers, so ty misses 0.1σ.
     - major
     - Solve for corrections to the seed, with y scaled by 1/sin α and one
       global dz scale.
     - ``accuracy --count 100000 --seed 1`` passes (99.92 % within 0.1 σ)
   * - DR-06
     - Ranking ghosts by χ²/ndf first keeps short clones, and a 5-hit fit has
       ndf 0.
     - major
     - Rank by hit count, then χ²/ndf, then candidate number. Shared fraction
       over the shorter track. At least six hits to fit.
     - ``make acceptance`` passes (ghosts removed 99.79 %, tracks lost
       0.26 %), ``make tb-merger`` short clone passes
   * - DR-07
     - Removing ghosts on arrival depends on arrival order, so the RTL
       cannot match the model when engines finish in another order.
     - major
     - One share bit per pair on arrival, and a best-first walk at close.
     - ``make tb-merger``, one event in three orders, passes
   * - DR-08
     - Eight EBRs feed four comparisons a cycle only with 6-bit hit
       identifiers, so 64-track events fall behind at 6 M/s.
     - major
     - A separate hit-identifier store. The walk now screens eight stored
       records a cycle with 3-bit codes per layer and compares exactly only
       those that pass (DR-25). The largest event sustained at 6 M/s is
       stated.
     - measured in a merger harness against the model (170 tracks at
       6 M/s); ``make tb-merger`` screen case; ``make tb-top-long`` (see
       DR-25)
   * - DR-09
     - Flushing a FIFO on either side's reset throws away finished results and
       CRC-good words.
     - major
     - Committed data survives a reset of either side. A write-side reset
       drops uncommitted words, and a read-side reset rolls back to the last
       read commit and resends the cut frame.
     - ``make model`` passes, ``make tb-link`` and ``make tb-buffer``
       resets pass; ``make tb-top-resets`` passes (each domain reset alone
       in mid-traffic)
   * - DR-10
     - A 16-bit timestamp wraps at 728 µs, so an old candidate looks young
       after a long farm throttle.
     - major
     - 20-bit timestamps with saturating ages. The farm throttle is an
       assumed figure (20 µs at a time) inside the budget, and a longer hold
       flags records late.
     - ``make tb-buffer`` wrap case passes; ``make tb-out-link`` late
       flag (DR-26, DR-29)
   * - DR-11
     - With throttle thresholds of 448 and 384 slots, full partitions hold
       309 µs of work, past the 300 µs dispatch deadline.
     - major
     - Assert at 352 slots and release at 288, which bounds the wait at about
       245 µs.
     - ``make tb-top-long``: no overflow and no timeout record under two
       bursts until throttled
   * - DR-12
     - A table write on one port of an EBR can meet the other engine's read
       of the same address.
     - minor
     - A write takes both ports of its pair for one cycle.
     - ``make tb-table`` passes (11,715 writes against reads)
   * - DR-13
     - An event whose only candidate was lost in a bad frame is announced but
       never returns a candidate, so no closing rule fires and it holds a
       window entry for good.
     - major
     - The event deadline also runs from the event's first end-of-event
       word. At expiry the event closes, flagged as missing candidates.
     - ``make tb-merger`` passes; ``make model`` variant fails as it must
   * - DR-14
     - At 1 MHz, one event held open to its 340 µs deadline leaves no window
       entry for event 128.
     - major
     - The window holds 512 events, enough for 340 µs plus arrival and
       closing time at 1 MHz.
     - ``make tb-merger`` passes (512 open, the 513th evicts)
   * - DR-15
     - With one link throttled and 100 µs behind, the skew timer closes events
       whose other candidates are still in the buffer, so no ghost in them is
       removed while the burst lasts.
     - major
     - Skew expiry only marks the link missing. The event closes when the
       other links' announced candidates have returned, or at its deadline.
     - ``make tb-merger`` passes; ``make model`` variant fails as it must
   * - DR-16
     - An asynchronous reset asserted inside the setup window of a pointer
       that must survive the reset can load a mix of old and new bits, and
       the reader then takes stale words as committed.
     - major
     - Every domain reset is asserted and released synchronously to its own
       clock, and retained pointers and FIFO memory have no asynchronous
       clear.
     - ``make model`` asynchronous-reset variant fails as it must
   * - DR-17
     - A source that sends the lane-alignment symbol only at start-up gives a
       receiver that lost lock in traffic nothing to retrain on.
     - major
     - Every frame is preceded by at least four idle symbol times and one
       /A/, at any load, inside the 4 µs frame period.
     - ``make tb-link`` relock after a stopped clock and a slipped lane
       passes
   * - DR-18
     - The record's a and b in 1/64 mm are within 0.1 σ of the double fit on
       only 62 % and 70 % of clean candidates, because rounding alone moves
       them by up to 0.16 σ.
     - major
     - a and b are sent in 1/256 mm (20 bits), y0 and ty in 1/16 mm.
     - ``accuracy`` record column passes (99.92 %)
   * - DR-19
     - With raw residuals a wrong stereo hit pulls y so the largest residual
       lands on a good x hit, which is dropped; noise removed 90.4 %, good
       hits lost 2.6 %, tracks lost 1.8 %.
     - critical
     - Studentized residuals with leverage from a station-pattern table, and
       a swap to a layer's second hit before a drop.
     - ``make acceptance`` passes on seed 1 and on seed 2, not tuned on
   * - DR-20
     - One merger operation at a time sustains about 4.6 M results/s for
       six-track events.
     - major
     - A pipelined core and walk engine. Measured 11.7 cycles a result on
       six-track events.
     - a merger harness against the model, not committed
   * - DR-21
     - nextpnr takes a divider by edge-clock index and ignores placement
       attributes, so the plan's mapping of links 2 and 3 fails to route.
     - major
     - Link 2 on CLKDIV_R1, link 3 on CLKDIV_R0, link 1 through the left
       bridge, the output link on bank 2's edge clock 0, PLL 2 in the UR
       corner.
     - ``make pack-check`` and ``flow/check_pnr.py`` check every edge clock
   * - DR-22
     - Twelve engines do not fit the device. The first engine packs to 20,128
       cells and the lean engine to 10,634 (with its shared solve unit)
       against about 4,400 available to each.
     - critical
     - None yet. The attempts, two more structures worked out on paper, and
       their limits are in the engine documents and the run record of what
       a smaller engine would cost.
     - ``make pack-check`` fails, listed as a miss
   * - DR-23
     - The lean engine's single-multiplier solve lane runs four 76-step
       solves, so it cannot accept a candidate faster than every 304 cycles.
     - critical
     - One solve unit of three multipliers serves all six contexts, and the
       layer unit works on five (DR-41 to DR-51).
     - ``make tb-engine ENGINE_DIR=rtl/engine_lean`` (1,052 cycles for six
       accepts)
   * - DR-24
     - After a reset a result opens event {0, low 12 bits}. With sources at
       event 0x9234 every later end-of-event word is dropped until the next
       reset.
     - critical
     - A result never opens an event until an end-of-event word has set the
       16-bit reference. It goes alone meanwhile.
     - ``make tb-merger-restart`` passes (fails 15 checks on the merger
       before the fix), model ``test_merger``
   * - DR-25
     - On the model's mixed sample (40 records an event on average) the merger
       sustains about 3.0 M records/s.
     - major
     - The walk reads eight 71-bit summaries of earlier records a cycle, in
       sixteen arrival lanes an event, and screens them for shared hits
       before an exact compare. Measured 12.5 cycles a result on the mixed
       sample (7.2 M/s) and 6 M/s up to 170 tracks, for 16 more EBRs.
     - a merger harness against the model, not committed; ``make
       tb-top-long`` on mixed events: 1,898 of 2,000 events exact, largest
       latency 380.8 µs, no overflow, timeout or late record, and two
       events that close at their deadline
   * - DR-26
     - After a 400 µs farm hold every trailer in the output FIFO gets bit 33,
       which reads as link 3 missing.
     - major
     - The framer never flags a trailer.
     - ``make tb-out-link`` passes (90 trailers carried bit 33 before)
   * - DR-27
     - PLL 2's CLKOS was at zero phase, leaving the hand-off inside the
       ODDRX2F at -0.34 ns by the budget's assumed figures.
     - major
     - CLKOS is 27 phase steps late (1.04 ns early modulo its period), as
       the budget asks. The four code errors that the top-level bench first
       showed with this phase, at 2.08 ms, came from the PLL model, whose
       outputs each added up their own rounded half periods and drifted
       0.6 ns apart. The model now places every edge from its start time.
     - ``make tb-top`` and its cases; nextpnr does not time the hand-off,
       and the budget's figures are assumed
   * - DR-28
     - The additive leverage table is off by up to 2.7 times on patterns with
       two incomplete stations (mask 0x4EA flags 26.7 % of clean candidates).
     - minor
     - None yet. Such patterns are rare at 2 % inefficiency.
     - no test yet, listed in the known issues
   * - DR-29
     - FLAG_LATE counted from the commit, up to 3.8 µs after the last word at
       the pins, so a record leaving at 403 µs is not flagged.
     - minor
     - Flag at commit plus 395 µs, at 4,441 steps of eight cycles so the
       compare's own delay stays inside it.
     - ``make tb-out-link`` passes
   * - DR-30
     - A record entering the output FIFO after a farm hold of 6 to 12 ms
       reads its deadline as ahead and is not flagged late.
     - minor
     - None yet.
     - no test yet, listed in the known issues
   * - DR-31
     - An end-of-event word after the skew expiry puts the link back in the
       event, which then waits to its deadline.
     - minor
     - The word is ignored for closing and counted as a dropped word.
     - ``make tb-merger-restart`` passes, model ``test_merger``
   * - DR-32
     - The event being sent when a link relocks waits to its deadline for
       candidates lost during training.
     - minor
     - Stated in the specification. No change.
     - none
   * - DR-33
     - The upgraded record's ty LSB of 1/32 mm was in no table of the
       specification, and nothing tells the images apart.
     - minor
     - Listed in the Field upgrade table, with a new version number for the
       upgraded image.
     - none
   * - DR-34
     - The links document said a jumping Gray crossing must fail, but the
       model passes it.
     - minor
     - Text corrected, with the frame planner as the reason for the one-step
       publication.
     - ``make model``
   * - DR-35
     - With the screened walk the image with stand-in engines packs 177
       DP16KD, so twelve engines of three EBRs each would need 213 of 208.
     - critical
     - Measured instead of counted: the image with twelve lean engines packs
       201 of 208 DP16KD (the engines take two each in the image), which
       fits but leaves 7 against the 15 that the field upgrade adds. The
       merger's share bits could give about 12 EBRs back as a short list of
       sharing tracks per record. Open, listed in the known issues.
     - ``make pack-check ENGINE_DIR=rtl/engine_lean`` (DP16KD 201 of 208)
   * - DR-36
     - The walk's rate depends on ``share_frac``. On 200 mixed events the
       walk takes 12.4 cycles a result at 8, 14.2 at 6, 24.0 at 4 and 64.1 at
       0, and at 6 M/s a setting of 4 leaves 1,992 results waiting and 328
       events differing, because a lower threshold lets more pairs through
       the screen.
     - major
     - The interface document states that 6 M/s holds for ``share_frac`` of
       8 (the default) and above. Four-bit screen codes would widen that at
       the cost of 4 EBRs, which DR-35 has no room for. Open.
     - a merger harness against the model with ``share_frac`` as an input,
       not committed
   * - DR-37
     - The rank code puts a track of fewer than five hits with a χ² code of
       zero last, where the model's wrapped degrees of freedom put it first
       (2,550 of 16.8 M ordered pairs differ, all below five hits).
     - minor
     - No change. An engine never sends a track of fewer than six hits, so
       the merger never sees one. The specification now says so.
     - an exhaustive compare of the rank code with the model's order, not
       committed
   * - DR-38
     - The rate section gave n + n²/16 walk cycles for an event of *n*
       tracks, but the per-task cost 1 + 2⌈k/16⌉ sums to about 2n + n²/16,
       and a held beat was said to cost four more cycles.
     - minor
     - Text corrected (about 210 tracks at 6 M/s before the screen's cost,
       14.3 cycles a result at 200).
     - none, arithmetic
   * - DR-39
     - The assumed input of at most 170 tracks an event is not what the
       full-length run uses. The mixed mode has 4.7 % of its events above 170
       tracks, up to 232.
     - minor
     - The assumption is restated as no run of back-to-back events above 170
       tracks, and the mixed mode is named as the tested mix.
     - ``make tb-top-long`` (mixed mode)
   * - DR-40
     - The merger grew to about 8,300 logic cells against the plan's 3,000,
       and the image with stand-in engines packs 30,425 logic cells, which
       leaves about 4,430 an engine against the lean engine's 13,113.
     - major
     - Open, part of the engine area miss (DR-22).
     - ``make pack-check``, ``make pnr-standin``
   * - DR-41
     - In the shared solve unit's plan, three files and the δ output each had
       two writers on one write port (the column-0 port and the dot pair on
       the pending file, the dot pair and the scale step's z4 on one operand
       bank, the normaliser and the reciprocal multiplier on the reciprocal
       state). Under load hundreds of writes a thousand solves collide.
     - critical
     - Every file has one writer. Column 0 has files of its own (one copy for
       each unit that reads it), the normaliser's and the multiplier's
       results have separate files, and the generator stops on a schedule in
       which two ops share a unit slot.
     - ``make tb-shared-solve`` (2,400 solves on six contexts back to back,
       every δ against the model)
   * - DR-42
     - A pivot had nowhere to wait for the normaliser, and A00 of a new solve
       could reach it in the same cycle as another context's pivot.
     - critical
     - Every pivot, A00 included, comes out of the dot pair, which gives at
       most one a cycle, so the normaliser needs no grant.
     - ``make tb-shared-solve``
   * - DR-43
     - Banking the factor by column parity puts all terms of a back
       substitution in one bank, so a beat of the dot pair needs two reads
       of one file.
     - major
     - The generator assigns banks so that the two terms of a beat always
       come from different files, and checks it.
     - ``make engine-lean-lint`` (generator checks), ``make tb-shared-solve``
   * - DR-44
     - The grant rule as written issued an op twice when its context won one
       unit and lost the other in the same cycle.
     - major
     - A granted op issues at once and the context's local clock stops, so
       the lost op issues later at the same local time and every later op
       of the solve moves with it.
     - ``make tb-shared-solve``, ``make tb-engine ENGINE_DIR=rtl/engine_lean``
   * - DR-45
     - The issue logic of the plan's probe reached only 92.8 and 88.4 MHz
       (62.8 MHz with the grant rule of DR-44).
     - major
     - A local clock per context, with the next cycle's due flags looked up
       from a generated table one cycle ahead, and age order held in
       registers.
     - ``make engine-lean-ooc``: 125.69 and 127.50 MHz on seeds 1 and 2
   * - DR-46
     - The plan's schedule assumed shorter pipelines than its timed probes,
       which would make a solve alone 159 cycles.
     - major
     - The generator schedules with the latencies of the RTL's own stages
       and a solve alone takes 113 cycles.
     - ``make tb-shared-solve`` (a solve alone at most 130 cycles)
   * - DR-47
     - The plan's rate (942 cycles for six accepts) was simulated with a
       different layer unit. With the lean layer unit the rate has little
       margin, and the 900-cycle design point is out of reach because the
       layer phases alone take about 420 cycles of a candidate's residence.
     - major
     - Measured instead of simulated: 1,052 cycles for six accepts. The
       design point stays a listed miss.
     - ``make tb-engine ENGINE_DIR=rtl/engine_lean``
   * - DR-48
     - The plan had no reset rule, and its probe issued in the reset cycle.
     - major
     - Reset clears every solve's run bits and every stage's valid bit, and
       nothing is sent for a solve in flight.
     - ``make tb-shared-solve`` (two resets with six solves in flight)
   * - DR-49
     - Forming ε as 2²⁵ minus the rounded product differs from the model's
       rounded difference on exact ties (1,836 of 65,536 mantissas).
     - minor
     - ε is rounded after the subtraction, as the model does.
     - ``make tb-shared-solve`` (every δ of 6,816 generated sums)
   * - DR-50
     - For a pivot exponent of 0 the scale shift of e − 1 wrapped, and the
       probe narrowed L before saturating it.
     - minor
     - A left shift by one for e = 0 and saturation before narrowing.
     - ``make tb-shared-solve`` (pivots at, just above and below the floor,
       floor 0 included)
   * - DR-51
     - The plan's area left out the drained sums, which the unit holds for
       six contexts.
     - minor
     - Counted: the unit is 2,726 estimated cells with its files (3,172 in
       its first version).
     - ``make engine-lean-units``
   * - DR-52
     - An event of 250 tracks and 20 flagged records is one group of 1,042
       words, and 256 tracks with the trailer make 1,026. The output link
       committed its 1,024-word FIFO only at a group's last word, so such a
       group never became visible, the merger waited for room for good, and
       no later event closed.
     - critical
     - Each record is committed at its last word. A fit_clk reset discards
       only the record it cuts, and a group it cuts leaves without its
       trailer.
     - ``make tb-top-bigevent tb-top-storefull tb-out-link``
   * - DR-53
     - The farm holds its throttle for 480 µs while 110 events come at the
       full link rate. The output FIFO fills, the merger's core stops taking
       end-of-event words, each link port stalls on one, the receivers'
       FIFOs fill and drop whole frames (13 a link), and 38 events get no
       record or trailer, while no throttle rises because the partitions
       have room. Holds of 20 µs with 2 µs between drop 2 to 7 frames a
       link.
     - critical
     - Each link has an end-of-event queue in front of the merger (64 words
       at first, 1,024 entries since DR-60), so candidates still reach the
       partition and the slot throttle holds the source off. The queue
       throttles its link above 8 words. The 64-word queue held every word
       only while an event brought at least 17 words on the link, which
       DR-60 mends.
     - ``make tb-top-farmstall tb-top-farmpulse tb-buffer``
   * - DR-54
     - With SPY_PRESCALE 1 and four links dropping spy candidates in the same
       cycle, counter 30 counted once (325 counted of 445 dropped).
     - minor
     - The drops add into a count that gives the counter one pulse a cycle.
     - ``make tb-top-spycount``
   * - DR-55
     - The receivers' CLKDIVF.RST, IDDRX2F.RST and ECLKSYNCB.STOP were LUT
       decodes of a binary state. On S_START to S_RUN all three bits change,
       so the reset could pulse after the edge clock had started. The
       crossing check followed only paths into flip-flops and listed no path
       into a hard cell.
     - major
     - Both controls are flip-flops of their own. The crossing check follows
       paths into hard cells and requires every pin that acts without a
       clock edge to hang straight off a declared flip-flop.
     - ``make links-clock-controls clock-controls flow-selftest``, stand-in
       place and route (runs/link_clock_controls.md)
   * - DR-56
     - A beat with ``disp_first`` high inside a candidate was dropped by both
       engines, so the candidate took the next candidate's first beat.
     - minor
     - The flag is ignored inside a candidate and the beat is taken.
     - ``make tb-engine-port tb-engine-port-lean``
   * - DR-57
     - The farm holds for 150 µs while every link sends its end-of-event
       words for each event in the same cycle. When the core takes the
       queued words again, it compares the skew allowance with ``now``, so
       the links after the first are marked missing (9 events with EVF_SKEW,
       27 words dropped).
     - major
     - An end-of-event word is judged on its own arrival time against the
       event's earliest arrival, and marks only its own link late. Checks
       and results still compare ``now`` with the earliest arrival, which is
       safe because the core serves end-of-event words first.
     - ``make tb-merger-skew tb-top-farmstall``
   * - DR-58
     - The farm holds for 50 µs and link 3 is unlocked for 10,000 cycles, so
       its source is not throttled. Its end-of-event word for event 578
       opens that event ahead of the others, and the queued words of events
       549 to 577 are then behind the newest event and dropped, so 29 events
       get no trailer. The merger rule is older than the queue: a link that
       leads by 20 µs and is unlocked for 131 µs loses 19 events without any
       farm hold.
     - major
     - An end-of-event word or a result also opens an event 1 to 511
       numbers behind the newest, not below the first event opened after
       the reset, whose window entry has not held it since the reset. An
       entry keeps its last event number after the close, with a bit for
       having held one, and such an opening leaves the newest where it is.
       When an event opens, every locked link whose last end-of-event word
       taken is 1 to 32,767 numbers ahead of it is marked missing with
       EVF_SKEW. The merger and the model apply these rules.
     - tb-merger-relock, tb-top-relockahead
   * - DR-59
     - The specification's table said that events of 11 words a link at full
       rate, with the merger stopped, drop frames. The words behind a full
       queue wait in the receiver's FIFO, so frames are dropped only below 8
       words.
     - minor
     - The table and its text were corrected.
     - arithmetic only
   * - DR-60
     - Events of fewer than 17 words a link at the full rate, with the merger
       stopped by the farm, fill the 64-word end-of-event queue. The port then
       stalls, the candidates behind it wait in the receiver's FIFO and are
       committed up to 380 µs after their last word, and records past 400 µs
       leave without FLAG_LATE (9 of 964 in the short-event case).
     - major
     - The queue holds 1,024 entries of 18 bits in one EBR a link, which covers
       every word that a source can still send after its throttle, whatever
       the size of its events (End-of-event queue).
     - tb-top-shortevents
   * - DR-61
     - A first drawing of that queue with 512 entries counted only the 421
       words that a source sends after its throttle. The receiver's FIFO
       releases a frame at its /T/, so up to 199 more words can be unread
       when the throttle rises, 620 in all, and 512 entries fall short for
       events of one word.
     - major
     - 1,024 entries, with the event number implied by the one before and the
       arrival time split into an epoch entry and seven low bits.
     - arithmetic, tb-top-shortevents
   * - DR-62
     - The epoch entry was to be written in the cycle before the word is
       taken. A word taken in the first cycle of a new epoch would then get a
       time one epoch early, and the skew allowance would mark links inside
       it missing.
     - minor
     - The entry is decided in the cycle in which the word is taken.
     - tb-buffer
   * - DR-63
     - With the block RAM's read latency, a word that goes straight to the
       head register while a read is in flight lands in the same cycle as the
       word read, and one of them is lost or they swap.
     - minor
     - A word goes straight to the head only when no entry is stored and no
       read is in flight.
     - tb-buffer
   * - DR-64
     - The core takes every queued end-of-event word before a check, five
       cycles each. Four queues of several hundred words after a burst of
       short events beyond the assumed event rate hold a due deadline back by
       up to about 140 µs (4 × 630 words × 5 cycles), against the merger's 6 µs line of the latency
       budget.
     - minor
     - None. Under the assumed 1 M events/s a queue stays below its mark of
       8 words (180 cycles for four), and the records held back leave
       flagged late. Listed in the README's known issues.
     - arithmetic only
   * - DR-65
     - An unlocked link is never throttled. During a merger stop it runs
       ahead of the throttled links, and after its relock their end-of-event
       words for the events it announced arrive more than 100 µs later, so the
       skew allowance marks them missing and their candidates go alone (13
       events in a model of a 200 µs hold, and 142 events dropped as more than
       511 behind after a 400 µs clock stop in a 600 µs hold).
     - major
     - While a link is not locked its throttle follows the locked links', so
       its source pauses with theirs.
     - tb-top-relockhold
   * - DR-66
     - An event opened behind the newest would move the newest back, and a
       later word for an event that had closed would then look ahead and
       reopen it with a second trailer.
     - minor
     - Only an opening ahead of the newest moves it.
     - model tests, tb-merger-relock
   * - DR-67
     - After a fit_clk reset no entry has held an event, so a lagging link's
       words for events from before the reset would open them, with the other
       links missing, and an event that closed before the reset could get a
       second trailer.
     - minor
     - An event behind the newest opens only at or above the first event
       opened after the reset.
     - model tests, tb-merger-relock
   * - DR-68
     - Excluding a link that has passed an event sets EVF_UNLOCKED on a
       locked link that lost one frame to a CRC error.
     - minor
     - Such a link is marked missing with EVF_SKEW, whose definition now
       covers it.
     - model tests, tb-merger-relock
   * - DR-69
     - While the deskew syncs, a lone /A/ on one lane stays at its head, that
       lane's queue fills and drops symbols without notice, and the next /A/
       on the other lanes puts the lanes in step symbols apart. A slip kept
       the queues, so the link lost lock at every /A/ and never carried a
       good frame again.
     - major
     - While hunting each lane keeps an /A/ only while fewer than three
       symbols wait behind it and pops on its own, and a slip empties all
       four queues (Links document, Deskew).
     - tb-link-stray, tb-top-clockstop
   * - DR-70
     - The training's way back from the top of the sweep moves a delay by
       more than a bit time, so a lane can slip a bit and decode the data into
       code errors and lone K28.3 until the next comma, up to a frame period
       later under load. That fed the stray /A/ of DR-69.
     - major
     - Each lane drops its alignment over the way back and delivers nothing
       until the first comma at its final tap, and the deskew waits in reset
       until all four lanes are aligned (Links document, Training and lock).
     - tb-link-stray, tb-top-clockstop, tb-top-clockstopall
