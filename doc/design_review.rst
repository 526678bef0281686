Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. Each row
below is a fault that was shown with a failing case, the fix that is now in
the specification, and the test or run that covers it. DR-13 to DR-17 came
from a second reading of the plan, and DR-18 onward were found by the team
while building it.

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
     - ``make pnr`` (full image with every I/O cell), output link budget in
       the specification
   * - DR-02
     - With four candidates in flight and about 700 cycles of residence, an
       engine accepts one candidate every 175 to 180 cycles, and the field
       upgrade pushes that past 180.
     - critical
     - Six candidates in flight per engine, held in its two EBRs, with the
       schedule derived from the model's widths.
     - ``make tb-engine`` (interval assertion with three refits each),
       ``model/accuracy`` slot count
   * - DR-03
     - A 240-word frame lasts 4.57 µs, longer than the lock period, and a
       throttled source sends no frames, so healthy links drop in bursts.
     - critical
     - Frames of at most 200 words with preamble fit in 3.90 µs. A frame
       starts every 4 µs, empty when throttled. Loss is seen within one frame
       period, with a 5 µs frame watchdog behind it.
     - ``make tb-top`` (back-to-back full frames under a long throttle, lock
       loss and relock), ``make tb-link``
   * - DR-04
     - A link dropped for 1 ms replays a backlog after relock, and the other
       links' tracks wait for it until the track store and window overflow.
     - critical
     - An unlocked link is not throttled. It rejoins at the first event that
       opens after relock. The merger waits at most 100 µs of skew for a
       link. Window and store are sized in the specification.
     - ``make tb-top-long`` (one link dropped and relocked), ``make
       tb-merger``
   * - DR-05
     - The y block of the normal matrix sits about ten bits below the x block
       because y enters only through the stereo layers, so ty misses 0.1σ.
     - major
     - Solve for corrections to the seed, with y scaled by 1/sin α and one
       global dz scale.
     - ``model/accuracy`` (0.1σ bar per parameter)
   * - DR-06
     - Ranking ghosts by χ²/ndf first keeps short clones, and a 5-hit fit has
       ndf 0.
     - major
     - Rank by hit count, then χ²/ndf, then candidate number. Shared fraction
       over the shorter track. At least six hits to fit.
     - ``model/acceptance`` (ghost bars), ``make tb-merger`` (short clone)
   * - DR-07
     - Removing ghosts on arrival depends on arrival order, so the RTL
       cannot match the model when engines finish in another order.
     - major
     - One share bit per pair on arrival, and a best-first walk at close.
     - ``make tb-merger`` (one event returned in several orders)
   * - DR-08
     - Eight EBRs feed four comparisons a cycle only with 6-bit hit
       identifiers, so 64-track events fall behind at 6 M/s.
     - major
     - A separate hit-identifier store of twelve EBRs reading two tracks a
       cycle. The largest event sustained at 6 M/s is stated.
     - ``make tb-top-long`` with large events, ghost stage occupancy
   * - DR-09
     - Flushing a FIFO on either side's reset throws away finished results and
       CRC-good words.
     - major
     - Committed data survives a reset of either side. A write-side reset
       drops uncommitted words, and a read-side reset rolls back to the last
       read commit and resends the cut frame.
     - ``make tb-top`` (each domain reset alone), ``make model`` (FIFO
       protocol)
   * - DR-10
     - A 16-bit timestamp wraps at 728 µs, so an old candidate looks young
       after a long farm throttle.
     - major
     - 20-bit timestamps with saturating ages. The farm throttle is an
       assumed figure (20 µs at a time) inside the budget, and a longer hold
       flags records late.
     - ``make tb-buffer`` (wrap with a long stall), ``make tb-top`` (farm
       throttle past the ceiling)
   * - DR-11
     - With throttle thresholds of 448 and 384 slots, full partitions hold
       309 µs of work, past the 300 µs dispatch deadline.
     - major
     - Assert at 352 slots and release at 288, which bounds the wait at about
       245 µs.
     - ``make tb-top-long`` (bursts until throttled, no timeouts)
   * - DR-12
     - A table write on one port of an EBR can meet the other engine's read
       of the same address.
     - minor
     - A write takes both ports of its pair for one cycle.
     - ``make tb-engine`` (table rewrite during fits)
   * - DR-13
     - An event whose only candidate was lost in a bad frame is announced but
       never returns a candidate, so no closing rule fires and it holds a
       window entry for good.
     - major
     - The event deadline also runs from the event's first end-of-event
       word. At expiry the event closes, flagged as missing candidates.
     - ``make tb-merger``, ``make tb-top`` (CRC error case)
   * - DR-14
     - At 1 MHz, one event held open to its 340 µs deadline leaves no window
       entry for event 128.
     - major
     - The window holds 512 events, enough for 340 µs plus arrival and
       closing time at 1 MHz.
     - ``make tb-merger`` (window of 512)
   * - DR-15
     - With one link throttled and 100 µs behind, the skew timer closes events
       whose other candidates are still in the buffer, so no ghost in them is
       removed while the burst lasts.
     - major
     - Skew expiry only marks the link missing. The event closes when the
       other links' announced candidates have returned, or at its deadline.
     - ``make tb-merger`` (lagging link)
   * - DR-16
     - An asynchronous reset asserted inside the setup window of a pointer
       that must survive the reset can load a mix of old and new bits, and
       the reader then takes stale words as committed.
     - major
     - Every domain reset is asserted and released synchronously to its own
       clock, and retained pointers and FIFO memory have no asynchronous
       clear.
     - ``make model`` (FIFO protocol with resets), ``make lint`` (no
       asynchronous reset in retained state)
   * - DR-17
     - A source that sends the lane-alignment symbol only at start-up gives a
       receiver that lost lock in traffic nothing to retrain on.
     - major
     - Every frame is preceded by at least four idle symbol times and one
       /A/, at any load, inside the 4 µs frame period.
     - ``make tb-top`` (lock loss under full load, relock)
