Links
=====

This section covers the four input link receivers, the commit FIFO that
both directions use, and the output link. The wire format is fixed in the
specification's Link frames section and is not repeated here.

Input link receiver
-------------------

The forwarded 300 MHz clock drives an ECLKSYNCB as the link's edge clock,
and a CLKDIVF divides it by two into ``rx_sclk`` (150 MHz). Each data lane
goes through a DELAYF and an IDDRX2F, which hand four bits a lane to the
fabric every ``rx_sclk`` cycle, bit 0 first on the wire. Everything after
the I/O cells sits in ``link_core``, so the fabric can be placed and timed
on its own.

Lanes
~~~~~

The four bits of a lane go straight into a register and then into a
17-bit window. A comma search compares the four newest bit offsets of the
window with both forms of K28.5 and registers the result, and a symbol is
cut from the same window one cycle later. A boundary pointer says where
the next symbol starts. When it lies whole in the window the 10 bits are
cut out, and a K28.5 found anywhere else moves the pointer to the comma,
which then counts as a misplaced comma if the lane was already aligned.

Decoding takes two more stages. The first registers the symbol with the
running disparity in front of it, and the second decodes the symbol and
checks it by rule. The running disparity follows the received code (a
sub-block with more ones than zeros leaves it positive, one with fewer
leaves it negative). It is taken from the decoder's output in the cycle
after the symbol, which is in time for the next one, because two cuts are
at least two cycles apart unless the second realigns, and a realigning
comma sets the disparity from its own form. Each sub-block must be a known
pattern whose disparity fits the running disparity in front of it, D.x.3
and D.7 must take the form for that disparity, and the alternate form of
.7 must match its x. We checked the decoder against an encode-again
reference over all 1,024 codes at both disparities. Both give the same
error flag everywhere and the same data, K flag and running disparity
wherever the code is valid.

Deskew
~~~~~~

The four lanes are put in step on /A/. Each lane's decoded symbols enter a
four-deep queue, a ring in LUT RAM with its own read and write pointers,
and the head is read straight out of the RAM. The symbol time goes to the
frame parser from the heads as well, in the cycle after the pop decision,
when the popped entries are still at the read pointers.

Until the lanes are in step, each lane hunts for /A/ on its own. A lane
drops a head that is not /A/. It keeps an /A/ at its head only while fewer
than three symbols wait behind it, and then drops it too, because an /A/
still missing on another lane would lie beyond the skew that the queues
take. When every head is /A/ at once, the four leave together as one
symbol time and the lanes are in step. While they hunt, each lane pops on
its own without waiting for the others, so a full queue has room again
before the lane's next symbol and nothing behind a held /A/ is lost. For
example, a K28.3 that one lane decodes from a bit error is dropped after
three more symbols of that lane, so it cannot pair with the /A/ of the next
frame on the other lanes.

From then on the queues move together. An /A/ on some lanes but not all,
or a symbol that finds its lane's queue full, is a slip. A slip drops the
lock and empties all four queues in the next cycle, so no lane keeps a
stale head, and the lanes come back in step at the next /A/ that reaches
all four within the skew the queues take.

The pop decision is registered and the queues shift in the next cycle, so
a lane pops at most every other cycle. A lane delivers a symbol every 2.5
cycles, so this keeps up. The queues take lanes whose /A/
arrive up to two symbol times apart.

Frames
~~~~~~

The frame parser follows the Link frames section. An input register
classifies each symbol time (start, end, filler, any K symbol, any code
error) before the parser looks at it. Payload words are unpacked 36 bits
at a time and written into the FIFO as they arrive. What is left over
after a symbol time is always a whole number of nibbles, so the unpacker
rotates the symbol time by one of eight amounts, and the last word of a
frame is complete exactly in the last payload symbol time. The receiver
tracks where each candidate starts from the header's seed and hit counts,
and writes its link number into bits [17:16] of every candidate header and
end-of-event word.

The CRC register holds the CRC XOR the last symbol time, and the 32-step
matrix is applied to it once a symbol time. Its seed, 0x9226F562, is the
value that one step takes to the initial 0xFFFFFFFF. The received CRC
symbol time is folded in like any other, and a good frame leaves all ones.

At /T/ the frame is committed if the register holds all ones, no symbol in
the frame had a code error, and it ended on a candidate boundary.
Otherwise it is rolled back and ``crc_error_pulse`` fires once. A frame
whose word count exceeds the FIFO's free space at the header is dropped
whole and counted on ``overflow_pulse``.

The sequence number of every good frame is compared with the last good
one, and the difference less one is reported on ``frames_lost_inc`` with
``frames_lost_pulse``. Bad and dropped frames are therefore counted as lost
as well, and the last sequence number survives a link reset and a lock
loss, so frames missed during retraining are counted too.

Training and lock
~~~~~~~~~~~~~~~~~

The four DELAYFs are trained together on live traffic by one sequence
(``link_train``). The sweep covers all 128 taps upward from tap 0. At each
tap the lanes wait 17 cycles and watch 128, and each lane marks the tap
bad if it lost alignment, saw a code error or found a comma off its
boundary, including during the wait. The sequence keeps each lane's
longest run of good taps. The four records form a ring that turns once in
the four cycles after each judgement, one lane a cycle, so one set of
adders and compares serves all four lanes, and the sweep goes on
meanwhile. A record holds the middle of the present run, which moves up
one tap for every second good tap, and the middle and length of the best
run. At the top of the sweep the sequence waits for the last turn, and
then every lane steps its own delay back to the middle of its run, one tap
every other cycle. The sequence's tap counter turns at the top and counts
down with the steps, and a lane stops when the counter meets its middle,
so no lane needs a counter of its own for the way back. If any lane found
no run of 8 taps, the sweep starts again for all four, which costs no
time, because the link locks only when all four lanes are trained. The
idles in front of every frame give each lane a comma at least once a frame
period, so the sweep works at any load.

The way back moves a delay by up to 127 taps, more than one bit time, so a
lane whose best run lies further down than the eye at the top of the sweep
passes a bit transition on the way and slips by one bit. Its symbol
boundary is then wrong until the next comma, and it decodes the data in
between into code errors and stray K symbols, K28.3 among them. Each lane
therefore drops its alignment for the whole way back and delivers nothing
until the first comma at its final tap. The deskew stays in reset until
training is done and all four lanes are aligned again. Under load that
comma comes with the idles in front of the next frame, at most one frame
period after the way back.

Two figures of the DELAYF are assumed, not taken from the device's
documentation: a tap of 25 ps, and that ``DIRECTION`` low adds delay. With
128 taps of 25 ps the sweep covers 3.2 ns, close to two bit times, so at
least one whole eye lies inside it. In our bench each lane found an eye
of 64 or 65 taps (1.6 ns, one bit time less the transition) with the
source skewed by up to 0.9 ns between lanes. If the real tap is much
smaller, the sweep may not span a whole eye, and if the direction is the
other way round, the way back from the top of the sweep moves the delay
the wrong way.

The link is locked when all four lanes are trained and aligned and the
deskew is in step. Lock is dropped on any of the following, and the link
then rolls back its unfinished frame and trains again by itself.

================================  ========================================  ====================
Cause                             Rule                                      Detected within
================================  ========================================  ====================
Forwarded clock stopped           no ``rx_sclk`` heartbeat edge for 90      1.1 µs
                                  ``fit_clk`` cycles (1 µs)
Code errors                       16 or more in one window of 600 cycles    a few symbol times
                                  (4 µs), all lanes together                of garbage
Comma alignment                   any lane finds K28.5 off its boundary     next comma, at most
                                                                            one frame period
No frame                          no /S/ for 750 cycles (5 µs)              5 µs
================================  ========================================  ====================

A lane slip drops the deskew and so the lock, and the unfinished frame is
rolled back, but the lanes keep their training and come back in step at
the next /A/, within one frame period.

A back-to-back full frame starts every 234 symbol times (3.9 µs) and a
throttled source still starts an empty frame every 4 µs, so neither trips
the frame watchdog. The code error window is long enough to hold one frame,
so an isolated error costs one frame and no lock.

Training takes one sweep of 128 × 147 = 18,816 cycles of ``rx_sclk``
(125.4 µs), plus four cycles for the last turn of the ring, the way back
(at most 254 cycles) and the wait for the idles and /A/ of the next frame.
In the bench the link locked 128 µs after its reset was released, relocked
130 µs after a burst of garbage, and 140 µs after the start of a 10 µs
clock stop. The plan asks that a link that loses lock be dropped and
flagged within one frame period and relock by itself, which it does. It
sets no relock time.
Because the link rejoins only at the first event that opens after it has
locked again, every event that opens during those 125 µs is closed without
it and flagged. The project's unit bench of the receiver waits up to
200 µs for the first lock and for a relock.

Clock start-up and monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~

``link_clock_mon`` runs in ``fit_clk`` and starts the divider in the order
the device asks for. CLKDIVF and the IDDRX2F gearing are held in reset,
the edge clock is stopped, the reset is released and the edge clock runs
again. Each step lasts 9 ``fit_clk`` cycles (100 ns).

=============  ===============  ============
State          ``clk_div_rst``  ``clk_stop``
=============  ===============  ============
``S_HOLD``     1                0
``S_STOP``     1                1
``S_RELEASE``  0                1
``S_START``    0                0
``S_RUN``      0                0
=============  ===============  ============

CLKDIVF.RST, the four IDDRX2F resets and ECLKSYNCB.STOP act without a
clock edge, so ``clk_div_rst`` and ``clk_stop`` are flip-flops of their
own, loaded from the state and one cycle behind it, and nothing lies
between them and the pins. A decode of the state after its flops would not
be safe. On the step from ``S_START`` (011) to ``S_RUN`` (100) all three
bits change, and if bit 1 falls before bit 2 rises the decode passes
through 000 or 001 and pulses the reset of the divider and the gearboxes
while the edge clock runs. Such a runt pulse can reset some of the five
cells and not others. The DELAYF controls (``delay_move``, ``delay_loadn``
and ``delay_direction``) act without a clock edge as well, and they come
straight from ``link_train`` flip-flops in ``rx_sclk``. The crossing check
of the routed image requires each of these flip-flops to reach its pins
with no LUT on the way (Top level document, section Clock crossings).

After the start the monitor watches a heartbeat that toggles every fourth
``rx_sclk`` cycle. No edge for 1 µs raises ``clock_fault`` and runs the
start sequence again. The fault stays
up until three heartbeat edges have been seen and the link domain has
acknowledged it through a synchronizer, so the link domain always sees it,
even when the clock stops again at once. The start sequence is not
restarted by ``fit_rst``, because a ``fit_clk`` reset must not disturb a
running link.

Throttle
~~~~~~~~

``throttle_pin`` is a ``fit_clk`` register. It is high while ``fit_rst``
is asserted or ``tables_valid`` is low, and otherwise follows
``throttle_req``. The candidate buffer decides what an unlocked link gets
(Candidate buffer, dispatcher and event merger document, section Throttle
and buffer wait), so the receiver does not gate the request with its lock.

Divider placement
~~~~~~~~~~~~~~~~~

nextpnr 0.11 places CLKDIVF and ECLKSYNCB itself and ignores a BEL or LOC
attribute on them. It takes the divider's index from the index of the
edge clock that feeds it, and it gives each bank's edge clocks out in the
order of the IOLOGIC cell names, first free index first. The only other
lever is an ECLKBRIDGECS in front of the ECLKSYNCB. On the left side that
makes nextpnr promote edge clock 1, and on the right side edge clock 0.

``link_rx`` therefore takes a two-character parameter ``CLKDIV_SITE``. With
``"L1"`` the forwarded clock goes through an ECLKBRIDGECS (both inputs tied
to it, select low). The other values only document the intended divider.
The reachable assignment is below. The plan's assignment on the right
(link 2 on CLKDIV_R0, link 3 on CLKDIV_R1, the output link on edge clock 1
of bank 2) cannot be reached, because bank 3 has no other edge clock user
and the right-side bridge promotes index 0.

======  =====  ==========  ===========  ====================================
Link    Bank   Edge clock  Divider      How
======  =====  ==========  ===========  ====================================
0       6      0           CLKDIV_L0    first free
1       7      1           CLKDIV_L1    ECLKBRIDGECS on the left
2       2      1           CLKDIV_R1    the output link's cells must sort
                                        first and take edge clock 0
3       3      0           CLKDIV_R0    first free
out     2      0           none         first free
======  =====  ==========  ===========  ====================================

These rules were found with small probe designs under nextpnr 0.11.1
(forwarded clocks on G2, G3, J19 and L20). Two links on the left without
the bridge fail in packing ("failed to route bank 6 ECLK0 to
X0/Y46/CLKDIV0.CLKI"), and the assignment above packs and routes. The
bridge adds insertion delay to link 1's clock, which the DELAYF training
absorbs.

Commit FIFO
-----------

``async_fifo_commit`` is an asynchronous FIFO whose two sides each keep a
working pointer and a commit pointer. Writes move the write pointer, and
``wr_commit`` makes them visible to the reader. ``wr_rollback`` returns the
write pointer to the last commit. On the read side, ``rd_commit`` releases
the words read so far to the writer, and ``rd_rollback`` returns the read
pointer to the last read commit. The output is first-word-fall-through.

======================  =====================================================
Event                   Effect
======================  =====================================================
``wr_rst``              write pointer back to the write commit, committed
                        words stay, and the reader goes on draining
``rd_rst``              read pointer back to the read commit, where the
                        next read starts again
both commit and         rollback wins
rollback in a cycle
``wr_full``             also high during ``wr_rst``, and may stay high one
                        cycle after a word has been freed
``rd_valid``            also low during ``rd_rst``
======================  =====================================================

No pointer is ever cleared by a reset. Pointers take their power-up value
from the configuration, and a reset only rolls a working pointer back.

The full flag is a register, set from equality compares of the write
pointer and of a registered copy of the write pointer plus one against the
reader's released pointer, so a write never waits on the free-count
subtraction.

With the parameter ``OUT_REG`` the memory is built from DP16KD blocks
placed by hand in 1,024 × 18 mode, one for every 18 bits of width, and the
read port uses the block's output register (``REGMODE_B`` ``OUTREG``).
A word then passes three stages: the RAM's latch, the RAM's output
register and a fabric register that drives ``rd_data``. The latch's
clock-to-out is 4.26 ns in the Trellis timing data for speed 8, most of a
200 MHz cycle, against 0.70 ns from the output register, and the fabric
register keeps the long route from the RAM column out of the reader's
logic. Yosys never sets the output register on an inferred memory, which
is why the blocks are instantiated. Each RAM stage takes a word only when
it is empty, so neither RAM enable depends on ``rd_en``, and the FIFO
delivers at most one word every other cycle. The fetch decision comes from
a register that compares the fetch pointer with the writer's visible
count of the cycle before, which can only be behind. ``OUT_REG`` needs a
depth of 1,024 words or less, and a deeper FIFO stops elaboration. The
timing of ``rd_valid`` and ``rd_data`` at the port is the same in both
forms. Only the latency from a commit to the first word differs (see
Crossing).

The DP16KD model in ``sim/prims`` carries the blackbox attribute, so
``read_slang`` takes the same file as the cell's declaration in synthesis.
The cell library of Yosys declares no DP16KD. The model covers the 18-bit
and 9-bit widths, the three write modes, the output register and the
initial contents, and it stops the simulation on any other setting. Only
the 18-bit mode with the output register is exercised by a bench.

Crossing
~~~~~~~~

Only the two commit pointers cross. Each side keeps a published copy that
steps by one word a cycle toward its commit pointer, registers it in Gray
code, and the other side samples it through two flops and converts it
back. Because the published copy moves one step a cycle, its Gray code
changes in one bit between samples, whatever the size of a commit. Both
counts derived from the other side are conservative. ``wr_free`` uses the
reader's released count, which can only be older than the truth, and
``rd_avail`` uses the writer's visible count in the same way.

A word committed at time t is visible to the reader after the published
pointer has stepped past it, at most N write cycles for a commit of N
words, plus one write cycle of Gray register, two read cycles of
synchronizer, one read cycle to convert back to binary and one to fetch
(four with ``OUT_REG``). For the receiver that is at most 200 cycles of
``rx_sclk`` (1.33 µs) plus about 50 ns. Freed space reaches the writer by
the same path in the other direction.

This protocol is the one checked in the FIFO commit Murphi model. Its
variant with an asynchronous reset during a commit must fail, and it does.
The variant with a commit pointer that crosses in one jump passes, because
the model's reader takes one word an edge and a mis-sampled value lasts one
edge. We keep the one-step publication all the same, because the output
link's frame planner reads a count of up to 200 words at once and freezes it
at /S/, which the model does not cover.

Sizes
~~~~~

=============  ===========  =====  ==================================
User           Words        EBR    Commit
=============  ===========  =====  ==================================
input link     512 × 36     1      write at /T/, read every word
output link    1,024 × 36   2      write at each record's end, read at
                                   the end of each frame sent whole
=============  ===========  =====  ==================================

The output link also takes one EBR for its sideband and two for its
encoder ROMs, five in all.

A frame of 200 words fits in the input FIFO beside one being read, as the
plan requires.

Output link
-----------

The output link sends the same frames as the input links, with link number
0. Records and event trailers from the merger enter the 1,024-word commit
FIFO in ``fit_clk``, and the last word of each record commits it. A group
is not committed whole, because it can be longer than the FIFO (an event of
256 tracks and its trailer make 1,026 words). A ``fit_clk`` reset therefore
discards only a record that it cuts, and a group that it cuts goes out
without its trailer. A record is four words when its kind is ``REC_TRACK``
and two otherwise, and ``rec_end`` closes a record early. Beside each word
a sideband RAM (one more EBR, a DP16KD with its output register,
1,024 × 18) holds a record-end bit and the record's deadline, its
commit timestamp plus 400 µs
in steps of eight ``fit_clk`` cycles. The deadline is formed from
``rec_tstamp`` beside every word, but only the first word's is ever
compared, because a record is flagged late by its first word. The sideband
is written at the FIFO's own write address and read only where the FIFO's
commit pointer already covers, so it needs no crossing of its own.

Framing
~~~~~~~

In ``tx_sclk`` the framer sends /I/ between frames. While it waits, a
planner takes the number of committed words A (at most 200) and asks the
sideband for the record-end bits of words A-1 down to A-4. The largest
count that ends on a record end is the next frame's word count. Records
are at most four words, so one of those four words always ends a record.
A frame starts once at least four idles have gone out and either records
are waiting or 234 symbol times have passed since the last /S/. Its count
is frozen at /S/, and it is zero while the farm throttle is high, so the
throttle stops data at the next frame boundary and frames keep coming at
least every 4 µs.

A sideband read takes three cycles (an address register, the RAM's latch
and the RAM's output register), so during a frame the record-end bits and
the deadline compares are fetched ahead of the words into a four-deep
queue. The first word's entry is asked for in the cycle that fills /S/.
Words are packed 36 bits at a time into symbol times. The buffer holds a
whole number of nibbles, fewer than eight when a word is added, so a word
lands at one of eight places. A symbol time is emitted only from eight
nibbles or more, or from what is left once every word is in, so a load
and an emit never fall in the same cycle and a word leaves at the
earliest in the cycle after its load. The load and emit decisions come
from registered flags kept beside the nibble count, because they select
every bit of the buffer.

The serializer takes a symbol time every two or three cycles, and the
framer must have the next one ready by then, or an idle would go out
inside the frame. A symbol time is filled in the cycle of the take or, at
the latest, in the cycle after it. At the start of a frame the header is
taken five cycles after /S/ is filled. The first word's sideband entry is
there after four, the word is loaded in that cycle, and the first payload
symbol time is filled together with the header's take, one cycle ahead of
the latest allowed. In the bench every frame started this way.

The CRC is taken over each symbol time in the cycle after it has been
filled, in the same form as in the receiver. A payload symbol time filled
in the cycle after a take can be followed by a take in the next cycle,
before its fold, so the CRC symbol time waits for the fold and is still
ready for the take after.

The lanes encode one symbol time ahead of their gearboxes, so the read
commit moves to the end of the frame four cycles after the second take
that follows /T/, by which time the gearboxes have sent /T/ whole. A
``tx_sclk`` reset before that point rolls the read side back, and the cut
frame is sent again from its start with the same sequence number, because
the sequence number moves on only when /T/ is sent. The farm sees the cut
frame as a bad frame, without /T/ or CRC, and then the same frame whole, so
no sequence number is skipped and no word is lost or repeated.

The link's ``tx_sclk`` side (the FIFO's read side, the framer and the
lanes) runs on a registered copy of ``tx_rst``, so a reset of the output
link starts and ends one ``tx_sclk`` cycle after ``tx_rst`` does. The
lanes register their take from ``tx_rst`` itself, which is that copy one
cycle ahead, so the take is still the gearbox's load flag gated by the
reset, and no reset route lies in front of the framer's logic.

Late records
~~~~~~~~~~~~

A record is late when it is sent 395 µs or more after its candidate's
commit, because the commit comes at most 5 µs after the candidate's last word
at the pins. ``now`` reaches ``tx_sclk`` as a Gray-coded copy of its bits
19..3, and the compare is made in those steps of eight cycles, as the
record's sideband entry enters the framer's queue, with a ``now`` about 4
cycles old. The word then reaches the pins about 5 cycles later. The
deadline is therefore set at 4,441 steps (35,528 cycles, 394.76 µs), so a
record is flagged up to about 31 cycles before 395 µs and never after it.
The Gray code is turned back into a count over two ``tx_sclk`` registers,
the XOR of each group of four bits first and the groups' XORs second,
because the 17-bit chain in one cycle missed ``tx_sclk`` in the image.
The flag is bit 33 (``FLAG_LATE``) of the
record's first word, ORed into the packing buffer one cycle after the word,
before the CRC. Each flagged record is counted on ``late_pulse``, which
comes from a Gray-coded count so that no two records merge into one pulse.

A deadline counts as passed while ``now`` is up to 2^16 steps (5.8 ms)
beyond it. Without a farm hold a record leaves the FIFO within about 20 µs,
so a longer wait can only come from the farm throttle or a ``tx_sclk``
reset. Once either has held the link for 400 µs (60,000 ``tx_sclk``
cycles), every word committed when the hold ends is flagged late. The age
then saturates, as in the candidate buffer, and a record never looks young
again however long the farm holds it. The rule can flag a record that
was committed during the hold and waited less than 400 µs, which happens
only after a hold twenty times the assumed limit. A stopped ``tx_sclk``
is not measured.

Lanes and clocking
~~~~~~~~~~~~~~~~~~

Each lane has an 8b/10b encoder and a 10:4 gearbox, all four in the same
phase, feeding an ODDRX2F that sends bit 0 first. The encoders are ROMs in
two DP16KD blocks in 1,024 × 18 mode, one port a lane. The address is
``{k, data, disparity}`` and the word holds the code and the disparity
after it. The contents are computed at elaboration from the encoding
function in ``rtl/common/enc8b10b.sv``, so no table file is kept. A take
latches the next symbol time into the ROM while the gearbox loads the code
looked up at the take before, which the block's output register holds.
Takes are at least two cycles apart, so that register always holds the
last lookup and its disparity feeds the next address. After a
``tx_sclk`` reset the gearbox loads an idle at negative disparity, as the
encoder registers did before. The ROM enable comes from its own copy of
the gearbox's load flag, which keeps the route to the block RAM row off
the framer's take. The forwarded clock
comes from a fifth ODDRX2F with the pattern 1, 0, 1, 0, which puts its
edges on the data transitions. A DELAYF in the output path with a fixed
value of 33 taps moves it to the middle of the eye. A quarter of the
300 MHz period is 833 ps, and 33 taps at the assumed 25 ps a tap give
825 ps. We chose the fixed delay over a quarter-period PLL phase because
bank 2 has no third edge clock for a shifted copy of ``tx_eclk``.

``tx_eclk`` (300 MHz) and ``tx_sclk`` (150 MHz) both come from PLL 2,
phase-aligned at the PLL, because the four CLKDIVF of the device all serve
input links. Inside each ODDRX2F the four bits latched on ``tx_sclk`` are
handed to the ``tx_eclk`` serializer, and the two clocks arrive by
different networks, ``tx_eclk`` on the bank's edge clock and ``tx_sclk``
on a primary clock. nextpnr does not time this hand-off. The Trellis
timing data for speed 8 lists the ODDRX2F's ``CLK`` to ``ECLK`` set-up
and hold as 0 ps, which we read as not characterised, and nextpnr reports
no insertion delay for either clock network. Every figure marked assumed
below must therefore be replaced by the datasheet's value or a measurement.

============================================  ================  ====================
Item                                          Value             Source
============================================  ================  ====================
``tx_eclk`` period                            3.33 ns           design
Set-up and hold of the hand-off, together      0.6 ns            assumed
Window for the hand-off                       2.73 ns           from the above
PLL output skew, CLKOP to CLKOS               ±0.1 ns           assumed
Edge clock insertion, PLL to IOLOGIC          1.5 ns ±0.3 ns    assumed
Primary clock insertion, PLL to IOLOGIC       2.5 ns ±0.3 ns    assumed
Difference to correct                         1.0 ns            from the above
Phase step of CLKOS at a 600 MHz VCO          0.208 ns          design
Residual after the nearest phase step         ±0.1 ns           from the above
Spread left after correction                  ±0.8 ns           from the above
Margin to each edge of the window             0.56 ns           from the above
============================================  ================  ====================

The difference is taken out with the PLL's phase setting of ``tx_sclk``
(CLKOS), in steps of an eighth of the 600 MHz VCO period, so the
``tx_sclk`` edge lands in the middle of the window. The fabric register
that drives each ODDRX2F data input is timed by nextpnr as an ordinary
``tx_sclk`` path, with the 92 ps data set-up of the Trellis timing data.

If the datasheet's figures or the tools refuse this hand-off, the fallback
drives each lane from an ODDRX1F clocked by a 300 MHz primary clock from
PLL 2, fed by a 2:1 gearbox in the fabric that takes the four bits a lane
from ``tx_sclk`` and presents two bits each 300 MHz cycle. The hand-off
then moves into the fabric, where nextpnr times it as an ordinary path
between two related clocks, at the cost of eight flops and a multiplexer
per lane running at 300 MHz.

Port changes
------------

The ports of ``link_rx``, ``out_link`` and the ``sync_*`` modules are
those of the agreed stubs with the additions below.

==============================================  ==========================================
Port                                            Use
==============================================  ==========================================
``link_rx.overflow_pulse``                      a frame dropped for want of FIFO space
``link_rx`` parameter ``CLKDIV_SITE``           divider placement, see above
``out_link.rec_tstamp``                         commit timestamp of a record, with its
                                                first word
``out_link.now``                                free-running ``fit_clk`` timestamp
``out_link.late_pulse``                         one pulse for each record flagged late
``async_fifo_commit.wr_addr``                   address the next write goes to
``async_fifo_commit.rd_avail``                  committed words not yet read
``async_fifo_commit.rd_base``                   address of the read commit point
``async_fifo_commit`` parameter ``OUT_REG``     RAM output register and fabric register
                                                after the RAM's latch, default off
``async_fifo_commit`` parameter ``RD_EVERY``    ``rd_commit`` is always high and
                                                ``rd_rollback`` always low, so the read
                                                commit pointer is ``rd_ptr`` itself,
                                                default off
``crc32_d32.sum``                               replaces ``crc_in`` and ``data``, and
                                                carries the register XOR the symbol
                                                time
==============================================  ==========================================

``crc32_d32`` is used only by the two framers. ``link_lane`` took the
training sequence out into ``link_train``, and both are internal to
``link_core``. ``enc8b10b`` is now a package whose function fills the
output lanes' encoder ROMs, and the receivers keep ``dec8b10b`` as logic.

Results
-------

Every count below comes from Yosys 0.69 with ``synth_ecp5`` and every
frequency from nextpnr-ecp5 0.11.1. A LUT count includes the two LUTs of
each carry cell, as nextpnr counts them. "Before" is the receiver and
output link as first written, "after" the files once timing had closed,
before the logic cuts described at the end of this section. For the output
link, "earlier" is the state before the RAM output registers were used.

The receiver was placed and routed alone with ``rx_sclk`` at 200 MHz and
``fit_clk`` at 120 MHz, a third over 150 MHz and 90 MHz, by
``make links-synth links-ooc LINKS_SEED=n``.

==============================  ============  ============  ==============
Receiver (``link_core``)        Before        After         Plan or target
==============================  ============  ============  ==============
LUT4, placed                    3,036         2,159         1,200
FF                              1,313         1,275
EBR                             1             1             1
``rx_sclk``, seed 1             136.7 MHz     216.3 MHz     200 MHz
``rx_sclk``, seed 2                           226.3 MHz     200 MHz
``rx_sclk``, seed 3                           229.9 MHz     200 MHz
``fit_clk``, seed 1             201.0 MHz     230.7 MHz     120 MHz
==============================  ============  ============  ==============

Seeds 2 and 3 give 232.9 MHz and 246.2 MHz on ``fit_clk``.

The output link cannot be placed alone, because its ODDRX2F cells need
pins. It is placed in a timing wrapper (``flow/outlink/ol_wrap.sv`` and
``ol_wrap.lpf``) that gives the link the bank 2 pins of the board's
constraints (C18, D18, F17, H18 and K16 in LVDS, the farm throttle on D19)
and runs PLL 2 at 4/3 of its real rates, so ``tx_eclk`` is 400 MHz,
``tx_sclk`` 200 MHz and ``fit_clk`` 133 MHz, with a register stimulus in
``fit_clk``. The run is ``make outlink-timing LINKS_SEED=n``, and the
synthesis counts come from ``make links-synth``.

==============================  ============  ============  ============  ==============
Output link (``out_link``)      Before        Earlier       After         Plan or target
==============================  ============  ============  ============  ==============
LUT4, synthesis                 2,172         1,654         1,674         1,000
FF                              631           848           831
EBR                             3             3             3             2
``tx_sclk``, seed 1             72.5 MHz      170.4 MHz     208.3 MHz     200 MHz
``tx_sclk``, seed 2                           170.4 MHz     216.3 MHz     200 MHz
``tx_sclk``, seed 3                           173.5 MHz     200.0 MHz     200 MHz
``fit_clk``, seed 1             120.5 MHz     220.8 MHz     239.1 MHz     133 MHz
==============================  ============  ============  ============  ==============

Seeds 4 and 5 give 200.4 MHz and 211.1 MHz on ``tx_sclk``. Seed 3 passes
with 0.04 MHz to spare, so the margin is thin.

The per-unit figures below are each module synthesized alone
(``synth_ecp5`` with that module as top), so they do not add up exactly to
the totals above.

==============================  ============  ============
Module                          Before        After
==============================  ============  ============
``link_lane``, four of them     407           218
``link_train``, one                           46
``dec8b10b`` inside a lane      220           82
``link_deskew``                 257           271
``link_frame``                  951           600
``crc32_d32``                   372           176
``async_fifo_commit``, 512      227           282
``outlink_framer``              1,322         923
``outlink_serdes``              707           463
==============================  ============  ============

The output link's FIFO alone (1,024 words with ``OUT_REG``) takes 328
LUTs and 217 FFs, against 308 and 215 with only a fabric register after
the latch.

How the receiver closed
~~~~~~~~~~~~~~~~~~~~~~~

Each run's worst path was read and its cause fixed. The deskew's pop
decision went into a register, with shift queues whose head is fixed. The
CRC then showed a loop of seven LUT levels, because Yosys shares the XOR
trees of the CRC of the register XOR the data. We keep the XOR in the
register and apply the matrix to it alone, which also halves its size. The
lane's decoder and its checking encoder were one stage of about nine
levels, so decoding now takes two stages and checks by rule. The remaining
paths were comparisons that fed a state register (the length of an item,
the last word, the symbol classes, the lock and deskew resets, the FIFO's
full flag, the training's top tap), and each got a register in front.
The intermediate runs used the same command on the working files of the
moment, seed 1.

======================================================  ===========  ================================
Change                                                  ``rx_sclk``  Worst path after it
======================================================  ===========  ================================
none, as first written                                  136.7 MHz    deskew pop decision
deskew shift queues with a fixed head                   139.5 MHz    CRC loop
CRC register form, two-stage decode, full flag          187.8 MHz    item length into its counter
item length and lost-frame sum registered               176.7 MHz    unpacker count into the state
word complete and last word as registers                190.7 MHz    lane status into frame abort
lock as a register                                      192.0 MHz    deskew heads into the queues
pop decision registered                                 186.9 MHz    deskew reset from lane status
deskew reset as a register                              205.9 MHz    training top tap
way back counted down, comma search on registered bits  222.9 MHz    training top tap
one training sequence, unpacker by rotation             216.3 MHz    training run bookkeeping
======================================================  ===========  ================================

A one-hot parser state was tried on the way. It gave 208.4 MHz but cost
135 LUTs, and it was dropped once the other changes had made it
unnecessary. The spread between neighbouring rows is mostly placement.
From the last report, seed 1::

  Info: Max frequency for clock 'rx_sclk': 216.26 MHz (PASS at 200.00 MHz)

Seeds 1 and 2 end on the training's run bookkeeping, seed 3 on the FIFO's
full flag after the link reset.

Size came mostly from the decoders (a check by encoding again), the CRC,
the unpacker's 64-bit shift by any bit count, and four copies of the
training sequence, which run in lock step and now are one. In the output
link it came from a 68-bit packing shift by any bit count and from the
encoders being merged into the gearbox shifts. The plan's estimates were
not used as a target, and both units remain well over them.

How the output link closed
~~~~~~~~~~~~~~~~~~~~~~~~~~

The output link as first written reached 72.5 MHz on ``tx_sclk`` in the
wrapper, below its own 150 MHz, through the FIFO RAM's latch, the late
compare and the packing shift. A register after the latch, the sideband
fetched ahead of the words, the late flag out of the packing path and
registered frame bookkeeping brought it to 170.4 MHz (seed 1), where the
RAM's unregistered output (4.26 ns) and 1.6 ns of routing made the whole
path.

Both RAMs of the link (the FIFO's two blocks and the sideband) now use
their output registers. The next paths ran from the FIFO's ``rd_valid``
and the ``tx_sclk`` reset through the load decision and the packing buffer
into ``sym_data``, so the load and emit decisions were made from
registered flags and moved apart (a word leaves in the cycle after its
load at the earliest). After that the long routes from the RAM column and
the remaining counts and compares in front of state registers showed up
one by one, and each got a register. Every row below is ``make
outlink-timing`` on the working files of the moment.

==================================================  ===================  ====================================
Change                                              ``tx_sclk`` (MHz)    Worst path after it
==================================================  ===================  ====================================
earlier state (seeds 1, 2, 3)                       170.4, 170.4, 173.5  RAM latch to fabric register
RAM output registers on the FIFO and sideband       172.1, 164.7, 173.2  ``rd_valid`` into the packing buffer
load decision from flags                            175.8 (seed 1)       reset into ``sym_data``
load and emit apart, CRC waits for its fold         197.0, 179.5         emit flags, RAM into the buffer
fabric register after the RAM output register       191.8, 184.7, 185.6  take into the frame clear,
                                                                         late compare, fetch compare
take slot, hold count and fetch compare registered  204.8, 195.5, 200.0  flags, planner address adder
planner request and flags registered case by case   208.3, 216.3, 200.0  CRC into ``sym_data``, sideband
                                                                         deadline compare, frame state
==================================================  ===================  ====================================

A last attempt kept the end-of-payload test (``none_left`` and at most
eight nibbles) as a register too. It gave 165.6, 196.8 and 187.0 MHz,
because the flag logic came out deeper (seed 1 ended on six LUT levels
from the reset into ``pack_open``), and it was dropped.
From the final seed 3 report::

  Info: Max frequency for clock '$glbnet$tx_sclk': 200.04 MHz (PASS at 200.00 MHz)
  Info:   clk-to-q  0.40  0.40 Source u_out.u_framer.pack_nibbles_TRELLIS_FF_Q_4.Q
  Info:      setup  0.00  5.00 Source u_out.u_framer.state_TRELLIS_FF_Q_1.M

Logic cuts
~~~~~~~~~~

The image did not fit the device, so both units were cut again with no
change at their ports and no change to any cycle timing given above. Four
changes did it:

* The deskew queues are rings in LUT RAM with a read and a write pointer
  each. No entry moves, so the multiplexer in front of every queue bit has
  gone.
* Each lane no longer counts its own way back from the top tap. It compares
  the training sequence's tap, which now counts down on the way back, with
  the middle of its run (see Training and lock).
* The receiver's FIFO is built with ``RD_EVERY``, because every read
  commits there. The read commit pointer then always equals ``rd_ptr``, and
  the published copy, which stepped one word a cycle behind it, is a plain
  register of ``rd_ptr``.
* The output lanes look their codes up in two DP16KD ROMs instead of four
  encoders built of logic (see Lanes and clocking). This takes two more
  EBRs.

Cells below are LUT4 plus two per CCU2C plus four per TRELLIS_DPR16X4 from
the Yosys ``stat`` of ``make links-synth``. "Before" is the files as
committed ahead of these cuts.

==========================  ======  ======  ======  ======  ======  ======
Unit                        Cells   Cells   FFs     FFs     EBRs    EBRs
                            before  after   before  after   before  after
==========================  ======  ======  ======  ======  ======  ======
``link_core``, one of four  2,167   1,989   1,275   1,074   1       1
``out_link``                1,651   1,430   831     788     3       5
==========================  ======  ======  ======  ======  ======  ======

The modules changed, from a hierarchical synthesis of each unit
(``read_slang --keep-hierarchy`` and ``synth_ecp5 -noflatten``, which no
make target runs). Across module boundaries no constant is propagated, so
these figures are higher than the flat ones.

===================================  ======  ======  ======  ======
Module                               Cells   Cells   FFs     FFs
                                     before  after   before  after
===================================  ======  ======  ======  ======
``link_deskew``                      271     129     243     79
``link_lane``, four                  644     598     416     388
``link_train``                       46      52      25      26
``async_fifo_commit`` of the input   247     197     82      72
``link_core`` in all                 2,509   2,209   1,276   1,075
``outlink_serdes`` and encoders      464     175     96      53
``out_link`` in all                  1,952   1,655   831     788
===================================  ======  ======  ======  ======

The four receivers together lose 1,200 cells in this count and 712 in the
flat one. The deskew rings take 12 TRELLIS_DPR16X4 a receiver.

Both units still meet their clocks. The receiver runs are ``make
links-ooc LINKS_SEED=n`` and the output link runs ``make outlink-timing
LINKS_SEED=n``. Before the cuts, the output link gave 201.0 MHz on seed 1
in the same wrapper, and this document's earlier receiver figures are in
the table at the start of the section.

=================================  ========  ========  ========
Clock and its check (MHz)          Seed 1    Seed 2    Seed 3
=================================  ========  ========  ========
``rx_sclk``, 200                   220.8     214.1     224.1
``fit_clk``, receiver, 120         231.0     230.8     218.5
``tx_sclk``, 200                   219.1     215.7     215.5
``fit_clk``, output link, 133      215.4     222.5     212.1
=================================  ========  ========  ========

nextpnr places 2,013 LUT4 and 1,074 FFs for the receiver, and 1,435 LUT4
and 849 FFs for the output link in its wrapper against 1,681 and 892 before
(seed 1). The output link first
took the ROM enable from ``gear_load`` itself, which gave 202.1, 187.8 and
198.8 MHz. The worst path then ran from the reset and the take into
``pack_open`` in the framer, which the blocks' placement had stretched. A
copy of the flag for the ROMs brought all three seeds above 210 MHz.

Each change was checked against the file it replaced in local benches that
run both versions side by side on the same random inputs and compare their
outputs every cycle. The deskew ran 400,000 cycles with lane skew and
slips, four lanes with their training sequence ran twelve times from
reset (five of them locked) on an 8b/10b stream whose lanes are clean
only inside a window of taps, the FIFO ran 450,000 write-clock cycles with
resets, rollbacks and a full FIFO on both sides, the encoder
function was compared with the old encoder over all 2,048 inputs, and the
output lanes ran 300,000 cycles with 111 resets. No bench found a
difference, and each failed on a copy with one planted change. These
benches are not in the repository.

With these files ``make links-lint`` and ``make lint`` pass, ``make tb-link``
passes 20 checks, ``make tb-out-link`` 26 and ``make tb-out-link-fault``
fails where it must, ``make tb-x4state`` passes 2, and the smoke case of
``make tb-top`` passes 13 (119 of 120 events exact, the other inside a
planned disturbance, largest latency 342.7 µs). The other top-level cases
and the smoke case on the netlist were not run.

Timing in the image
~~~~~~~~~~~~~~~~~~~

In the image with stand-in engines (``make pnr-standin-seeds``),
``tx_sclk`` missed 150 MHz on seeds 1, 3 and 4. On seeds 1 and 3 the worst
path began at ``tx_rst``, which the placer had left 2.3 to 3.1 ns of
routing away beside the control block, and ran through the lanes' take into
the framer's planner and sideband request, ending at the clock enable of
``side_asked`` on seed 3 (6.97 ns). On seed 4 it ran through the 17-bit
Gray decode of ``now`` (6.95 ns). Two changes closed it: the ``tx_sclk``
side runs on a registered copy of the reset and the take is a register of
its own (Framing), and the Gray code is decoded over two registers (Late
records). A first attempt gave the top's ``tx_rst`` synchronizer a third
flop instead. The placer left that flop beside the other two, and seed 1
ended at 138.85 MHz on the same path.

The image runs after the change were each seed's ``pnr.ok`` target with
``ENGINE_DIR=flow/standin`` and ``FLOW`` set to a scratch folder, three
seeds at a time. These are the targets that ``pnr-standin-seeds`` builds.

=============================  ========  ========  ========  ========
``tx_sclk``, 150 MHz target    Seed 1    Seed 2    Seed 3    Seed 4
=============================  ========  ========  ========  ========
before                         148.08    169.98    143.41    143.93
after                          180.93    163.11    173.37    165.62
=============================  ========  ========  ========  ========

After the change the worst ``tx_sclk`` path on seeds 1, 3 and 4 runs
through the commit FIFO's Gray decode of the write pointer, and on seed 2
through its fetch logic (6.13 ns at most).

The output link alone still meets its checks in the timing wrapper (``make
outlink-timing LINKS_SEED=n``). It places 1,474 LUT4 and 868 FFs on seed 1,
against 1,435 and 849 before.

=================================  ========  ========  ========
Clock and its check (MHz)          Seed 1    Seed 2    Seed 3
=================================  ========  ========  ========
``tx_sclk``, 200                   208.8     202.8     218.3
``fit_clk``, output link, 133      200.7     233.5     229.2
=================================  ========  ========  ========

With these changes ``make links-lint``, ``make lint-links``, ``make
tb-out-link`` (26 checks) and ``make tb-x4state`` (2) pass, ``make
tb-out-link-fault`` fails where it must, and the smoke case of ``make
tb-top`` passes 13. The other top-level cases were not run.

Second logic cuts
~~~~~~~~~~~~~~~~~

Twelve engines still need every cell that the rest of the image gives back,
so both units were cut a second time, with no change at their ports. The
Ethernet port was cut in the same pass (Control and Ethernet, section
Ethernet logic cuts). Five changes did it:

* The runs of good taps are kept in ``link_train`` for all four lanes, in a
  ring of four records that turns once in the four cycles after each
  judgement (Training and lock). One set of adders and compares replaces
  four, and each record keeps the middle of its runs instead of their
  start. The only cycles added are the four at the top of the sweep.
* Each lane takes its running disparity from the decoder's output instead
  of counting the ones of the code a second time (Lanes).
* The deskew stores each symbol with its class (data, /A/, /S/, /T/, /I/
  or another K symbol) and hands the symbol time to the frame parser
  straight from the rings, so its 40 output flops have gone (Deskew). The
  class keeps the parser's symbol tests to one LUT level behind the ring.
  Without it the ring's read and the tests ended rx_sclk at 188.36 MHz on
  seed 2, on the path into ``sym_filler``.
* The frame parser writes each unpacked word into the FIFO from its own
  register, with the link number put into a header on the way, instead of
  copying it to a second register first.
* The output link keeps no deadline register for the words after a
  record's first, whose deadline is never compared (Output link).

Two other changes were tried and dropped, because Yosys mapped them into
more LUTs than they saved. A CRC that takes the 32-bit step as two 16-bit
halves, one in the cycle between symbol times, made ``link_frame`` 167
cells larger in return for the 176 of ``crc32_d32``. Decoding in the same
stage as the cut saved 48 flops a receiver and cost 71 cells.

Cells are LUT4 plus two per CCU2C plus four per TRELLIS_DPR16X4, from the
Yosys ``stat`` of ``make links-synth``, and the placed figures are
nextpnr's TRELLIS_COMB and TRELLIS_FF on seed 1. "Before" is commit
68692da.

==================================  ======  ======  ======  ======
Unit                                Cells   Cells   FFs     FFs
                                    before  after   before  after
==================================  ======  ======  ======  ======
``link_core``, one of four          1,975   1,863   1,074   1,013
``link_core`` placed                2,145   1,997   1,074   1,013
``out_link``                        1,441   1,419   807     790
``ol_wrap`` placed                  1,596   1,566   868     851
==================================  ======  ======  ======  ======

The four receivers together give back 448 cells and 244 flip-flops in the
synthesis count, and 592 logic cells and 244 flip-flops placed. The
hierarchical synthesis (``read_slang --keep-hierarchy`` and ``synth_ecp5
-noflatten``, which no make target runs) shows where they went.

===================================  ======  ======  ======  ======
Module                               Cells   Cells   FFs     FFs
                                     before  after   before  after
===================================  ======  ======  ======  ======
``link_lane``, four                  598     309     388     260
``link_train``                       52      200     26      170
``link_deskew``                      129     195     79      39
``link_frame``                       473     430     267     230
``link_core`` in all                 2,209   2,091   1,075   1,014
``out_link`` module                  135     125     102     85
``out_link`` in all                  1,616   1,616   807     790
===================================  ======  ======  ======  ======

Each unit was placed and routed alone on seeds 1 and 2 before and after,
with ``make links-ooc LINKS_SEED=n`` and ``make outlink-timing
LINKS_SEED=n`` run on a scratch build folder (``LINKS_BUILD``). The
committed receiver missed rx_sclk on seed 1, on a path from the parser's
item count into its frame-end decision, although the table of the first
cuts gives 220.8 MHz there. The one later commit that touches the receiver
(94dd953, the throttle register's start value) was not examined as the
cause, because the new files meet the check on both seeds.

=================================  ===========  ===========  ===========  ===========
Clock and its check (MHz)          Before, s1   Before, s2   After, s1    After, s2
=================================  ===========  ===========  ===========  ===========
``rx_sclk``, 200                   194.17       222.37       210.48       218.96
``fit_clk``, receiver, 120         239.46       236.18       221.48       232.23
``tx_sclk``, 200                   208.81       202.76       213.04       219.11
``fit_clk``, output link, 133      200.68       233.48       250.13       224.01
=================================  ===========  ===========  ===========  ===========

Seed 3 gave rx_sclk 221.19 MHz before and 206.14 MHz after, and tx_sclk
218.29 MHz and 204.16 MHz, so the worst of three seeds rose from 194.17 to
206.14 MHz for the receiver and from 202.76 to 204.16 MHz for the output
link, while single seeds moved both ways by up to 16 MHz. From the
receiver's seed 1 report after the change::

  Info: Max frequency for clock 'rx_sclk': 210.48 MHz (PASS at 200.00 MHz)

Each change was checked in local benches that are not in the repository.
A copy of ``tb-link`` drove the committed receiver beside the new one from
the same pins and compared their outputs every ``fit_clk`` cycle, their
word streams and event counts, and the delay taps of every lane at the
end of each training. On the bench's phase of 0.3 and on 0.8, the word
streams and the taps of all four trainings were equal, and the outputs
differed in one cycle only, where lock comes four ``rx_sclk`` cycles later.
The code error pulses differed by one and two, which come from the lanes
seeing other taps during the way back. A second bench drove ``link_train``
with random bad-tap patterns (one eye, two equal eyes, an eye up to the top
tap, scattered errors and no eye at all) and compared each lane's final
tap with the old per-lane rule. It passed 147 trainings and 153 restarts,
and failed on a copy of the rule with one planted change.

With these files ``make links-lint`` and ``make lint`` pass, ``make
tb-link`` passes 20 checks, ``make tb-out-link`` 26 and ``make
tb-out-link-fault`` fails where it must. On an export of commit 68692da
with these files and those of the Ethernet port in place, ``make synth``
passes, ``make tb-x4state`` passes 2, the smoke case of ``make tb-top``
passes 13 (119 of 120 events exact, the other inside a planned
disturbance, largest latency 345.2 µs against 342.7 µs before), and ``make
tb-top-resets``, ``tb-top-throttle`` and ``tb-top-farmhold`` pass 25, 12
and 12. The full-length run, the smoke case on the netlist and the image's
place and route were not run, so the units have not been timed in the
image since these cuts.

Shared module cuts
~~~~~~~~~~~~~~~~~~

Most of what was left in the link units sat in the shared modules, so these
were cut next, with no change at any port and none in any output's cycle
timing. The Ethernet port's FIFO got the same treatment (Control and
Ethernet, section Ethernet logic cuts). Two modules here changed:

* ``crc32_d32`` builds its step from a fixed network of four-input XORs
  instead of the matrix. Each output is the XOR of 12 to 17 bits, and from
  the matrix abc9 picks five- and six-input LUTs for depth, 176 LUTs in
  all. The network shares 25 of its 98 nodes between outputs. Its node
  table comes from a greedy search (``scripts/crc32_xor_net.py``) that
  takes the four-input XOR shared by the most outputs until none is
  shared. The module checks at elaboration that the table gives every
  column of the matrix, and Verilator, Icarus and ``read_slang`` each stop
  on a copy with one operand changed.
* ``async_fifo_commit`` forms ``wr_free`` in one subtraction, adding the
  depth by flipping the top bit of the reader's count, and steps
  ``wr_ptr_plus`` by one instead of forming ``wr_ptr + 2`` beside
  ``wr_ptr + 1``. Gray pointers, publication and synchronizers are as
  before.

Cells are LUT4 plus two per CCU2C plus four per TRELLIS_DPR16X4 from the
Yosys ``stat`` of the commands of ``make links-synth`` and ``make
ctrl-synth``, and the placed figures are nextpnr's TRELLIS_COMB and
TRELLIS_FF on seed 1. "Before" is commit e1cbf32.

==================================  ======  ======  ======  ======
Unit                                Cells   Cells   FFs     FFs
                                    before  after   before  after
==================================  ======  ======  ======  ======
``link_core``, one of four          1,863   1,795   1,013   1,013
``link_core`` placed                1,997   1,925   1,013   1,013
``out_link``                        1,419   1,375   790     790
``ol_wrap`` placed                  1,566   1,497   851     851
``eth_top``                         4,018   3,964   2,960   2,960
``eth_top`` placed                  4,536   4,482   2,960   2,960
==================================  ======  ======  ======  ======

Together the six units give back 370 cells in the synthesis count. No
flip-flop went. The modules below come from the hierarchical synthesis
(``read_slang --keep-hierarchy`` and ``synth_ecp5 -noflatten``, which no
make target runs). The decoder and ``sync_gray`` did not change and are
listed for their share.

======================================  =====  ======  ======  ======
Module                                  Count  Cells   Cells   FFs
                                               before  after
======================================  =====  ======  ======  ======
``crc32_d32``                           5      176     131     0
``async_fifo_commit``, input links      4      197     178     72
``async_fifo_commit``, output link      1      284     268     129
``ctrl_async_fifo``, spy FIFOs          5      240     230     110
``ctrl_async_fifo``, receive FIFO       1      309     260     132
``dec8b10b``                            16     82      82      0
``sync_gray``, FIFO pointers            10     35, 38  35, 38  20, 22
======================================  =====  ======  ======  ======

Other changes were tried and dropped. Two rewrites of ``dec8b10b``
that form the validity of each sub-block for both disparities first, or
take the .7 classes from the 5b/6b table, made ``link_core`` 32 and 5
cells larger. With ``RD_EVERY`` the read pointer itself could cross in
place of its published copy, one register later, which saved 10 flops a
receiver but cost 38 cells in the flat count, so it was reverted. The Gray
decode in ``sync_gray`` takes 35 LUTs where nine four-input XORs would do,
because abc9 maps it for depth, and neither a ripple form nor one written
as four-input steps mapped smaller. That last trial left the module count
as it was and made ``link_core`` 46 cells larger in the flat count, and two
other CRC node tables (other ties broken in the search), which map into 113
and 119 LUTs alone, made it 15 and 86 cells larger. A single flat count
therefore moves by up to about 90 cells with rewording elsewhere, and the
module counts are the firmer measure of these changes.

Each change was compared with the file it replaced in local benches that
are not in the repository. The CRC step gave the same result on all 32
unit vectors, which settles it because both forms are XOR networks, and
on 3,000 random words. Both FIFOs ran beside their old files in Icarus
for 150,000 write-clock cycles in five configurations (8, 512 and 1,024
words, with and without ``EARLY_FREE``, ``OUT_REG`` and ``RD_EVERY``),
with random resets, commits, rollbacks, reads and clock ratios, and every
output was compared each cycle. No difference was found, and the bench
found 274,174 on a copy whose empty flag was held high.

The units were placed and routed alone with the commands and seeds of the
earlier runs (``make links-ooc``, ``make outlink-timing`` and the Ethernet
half of ``make ctrl-ooc``, each on a scratch build folder). The "before"
figures are those of `Second logic cuts`_ and of the Control and
Ethernet document, and were not run again.

=================================  ===========  ===========  ===========  ===========
Clock and its check (MHz)          Before, s1   Before, s2   After, s1    After, s2
=================================  ===========  ===========  ===========  ===========
``rx_sclk``, 200                   210.48       218.96       223.36       225.02
``fit_clk``, receiver, 120         221.48       232.23       220.17       196.54
``tx_sclk``, 200                   213.04       219.11       227.95       209.25
``fit_clk``, output link, 133      250.13       224.01       250.63       249.88
``eth_tx_clk``, 167                176.34       168.04       173.94       168.21
``eth_rx_clk``, 167                174.25       179.31       190.99       201.61
``fit_clk``, Ethernet, 120         143.41       149.37       143.27       146.11
=================================  ===========  ===========  ===========  ===========

On seed 3 the receiver gives 211.28 MHz on ``rx_sclk``, against 206.14 MHz
before, and 202.72 MHz on ``fit_clk``. Over the seeds run, the worst
figure rose for ``rx_sclk``, ``eth_rx_clk`` and the output link's
``fit_clk``, moved by less than 0.2 MHz for ``eth_tx_clk`` and the
Ethernet ``fit_clk``, and fell for ``tx_sclk`` (213.04 to 209.25 MHz) and
the receiver's ``fit_clk`` (221.48 to 196.54 MHz). Both of those worst
paths start at ``rd_fetch`` and run through read-side FIFO logic that did
not change (in the receiver through the caller's ``word_ready`` into the
RAM enable, with 3.59 ns of its 5.09 ns in routing).

With the output link's per-record commit, the receivers' registered clock
controls and the Ethernet receive input of a later change (the RTL of
f9383b9), the same commands gave on seeds 1 and 2: ``rx_sclk`` 213.77 and
213.36, the receiver's ``fit_clk`` 259.81 and 225.63, ``tx_sclk`` 218.29
and 217.68, the output link's ``fit_clk`` 268.24 and 277.32,
``eth_tx_clk`` 165.67 and 171.20 (150.42 and 171.17 on seeds 3 and 4),
``eth_rx_clk`` 189.25 and 176.15, and Ethernet's ``fit_clk`` 147.73 on
both. The Control and Ethernet document (section Runs) gives the Ethernet
figures of the present files, which meet on every seed.

With the deskew's hunting rule and the lanes' alignment dropped over the
way back (sections Deskew and Training and lock, commit 580f4a2), ``make links-ooc LINKS_SEED=n`` with a build folder for each
seed gives ``rx_sclk`` 216.12 and 214.50 MHz and the receiver's
``fit_clk`` 213.63 and 224.27 MHz on seeds 1 and 2, with 1,873 LUT4 and
1,016 flip-flops placed (1,843 and 1,015 before). Seed 1 ends on the
training's step into its tap counter and seed 2 on the FIFO's full flag.
With the unlocked link's throttle of 245216b in ``link_core`` the same
command gave 188.32 MHz on seed 1, on the deskew's pop decision from the
ring's read pointer through the head's class compare. Each ring entry now
keeps an /A/ flag beside the class (16 TRELLIS_RAMW a receiver, 12
before), and on 90b421c the receiver gives ``rx_sclk`` 205.93 and
210.88 MHz and ``fit_clk`` 233.26 and 216.78 MHz on seeds 1 and 2, with
1,962 logic cells and 1,016 flip-flops placed on seed 1. Seed 1 ends on the
frame parser's symbol register and seed 2 still on the deskew's read
pointer.

With these files ``make lint``, ``make links-lint`` and ``make ctrl-lint``
pass, ``make tb-link`` passes 20 checks, ``make tb-out-link`` 26, ``make
tb-out-link-fault`` fails where it must, ``make tb-eth`` passes 97, ``make
tb-eth-reset-access`` 5, ``make tb-eth-reset-first`` 2, ``make tb-ctrl``
204 and ``make tb-x4state`` 2, and the smoke case of ``make tb-top`` passes
13 (119 of 120 events exact, the other inside a planned disturbance,
largest latency 345.1 µs), and ``make tb-top-resets`` passes 25. The
receiver and the Ethernet port were also placed alone on seed 1 with
``flow/crossings.py`` after routing, and ``flow/check_pnr.py`` read the
crossings against the synchronizer list. Of 50 and 161 crossing paths,
every FIFO pointer bit ends at a synchronizer's first stage (0.76 ns at
most). The only misses are the 32 bits of the bridge's read data, whose
entry in the list carries the image's ``u_eth`` prefix. The throttle and
farm-hold cases, the full-length run, the smoke case on the netlist and the
image's place and route were not run.

What was run
~~~~~~~~~~~~

``make links-lint`` (Verilator ``-Wall`` and Icarus for ``link_rx`` and
``out_link``) passes, and fails on a copy with an unused signal planted in
``link_deskew`` and on one with a syntax error in ``link_frame``. The new
decoder was compared with the encode-again decoder it replaces over all
2,048 inputs in a local Icarus check.

The receiver and the output link were run against the project's bit-level
link source and sink models in a local bench that is not part of the
repository. It covered a clean stream with lane skew of 0.9 ns and of
21 ns and clock drift, two CRC errors, a burst of garbage, a 10 µs clock
stop, a 100 µs throttle followed by a backlog at full rate, a link reset
and a ``fit_clk`` reset in mid-traffic, and for the output link a stream of
random groups, late records, the farm throttle, a ``tx_sclk`` reset in
mid-frame and a ``fit_clk`` reset in mid-group. All of them passed. With
the RAM output registers the output-link bench was run again on all five
cases, with one more check that no symbol time is missing inside a frame.
All cases pass, and the new check fails on a copy of the framer that asks
for one sideband entry at a time.

The deskew as first written also stepped in when all four lanes dropped
their heads in the same cycle, which could pair the lanes wrongly until
the next /A/. This is fixed, and neither bench had shown it.

The project's unit bench of the receiver (``make tb-link``) passes all 20
checks with the present files. ``make tb-x4state`` passes with the DP16KD
model in the image, and ``make lint-links lint-prims lint-icarus`` passes
with the model as the cell's declaration.

Not covered: the start-up sequence against the device (the models do not
check it), the output link's hand budget (its figures are assumed), the
DELAYF direction and tap size, any run of the real IDDRX2F word alignment,
which the model does not reproduce, the late rule's hold of 400 µs or
more (no bench holds that long), the output link on the real pins of
the whole image, the 9-bit mode and initial contents of the DP16KD model,
and the model's output register against the device (it follows the cell's
parameters, not a measurement). The local benches are not committed.
