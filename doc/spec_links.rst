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

Each lane has its own gearbox from 4 to 10 bits. A comma search looks at
every bit offset each cycle, and a K28.5 found off the current symbol
boundary restarts the gearbox right after it. Symbols are decoded with a
running disparity per lane. The decoder looks a symbol up loosely and then
encodes it again at the current disparity, and any difference counts as a
code error, so one compare covers invalid codes, disparity errors and
wrong alternate forms.

The four lanes are put in step on /A/. Each lane's decoded symbols enter a
four-deep queue. Until the lanes are in step, a lane whose head is not /A/
drops it, and when every head is /A/ the four leave together as one symbol
time. From then on the queues move together, and an /A/ that appears on
some lanes but not all means a slip. The queues take up to two symbol
times of skew between lanes on top of the gearboxes' own phase.

The frame parser follows the Link frames section. Payload words are
unpacked 36 bits at a time and written into the FIFO as they arrive. The
receiver tracks where each candidate starts from the header's seed and hit
counts, and writes its link number into bits [17:16] of every candidate
header and end-of-event word. At /T/ the frame is committed if its CRC
matched, no symbol in it had a code error, and it ended on a candidate
boundary. Otherwise it is rolled back and ``crc_error_pulse`` fires once. A
frame whose word count exceeds the FIFO's free space at the header is
dropped whole and counted on ``overflow_pulse``.

The sequence number of every good frame is compared with the last good
one, and the difference less one is reported on ``frames_lost_inc`` with
``frames_lost_pulse``. Bad and dropped frames are therefore counted as lost
as well, and the last sequence number survives a link reset and a lock
loss, so frames missed during retraining are counted too.

Training and lock
~~~~~~~~~~~~~~~~~

Every lane trains its own DELAYF on live traffic. The training sweeps all
128 taps upward from tap 0. At each tap it waits 16 cycles and then
watches 128 cycles, and the tap is good when the lane stayed aligned, saw
no code error and no comma off its boundary, including during the wait.
At the top of the sweep the delay is stepped back to the middle of the
longest run of good taps. A run shorter than 8 taps restarts the sweep.
The idles in front of every frame give each lane a comma at least once a
frame period, so the sweep works at any load.

With 128 taps at an assumed 25 ps a tap, the sweep covers 3.2 ns, close to
two bit times, so at least one whole eye always lies inside it. In our
bench, each lane found an eye of 64 to 66 taps (1.6 ns, one bit time less
the transition) with the source skewed by up to 0.9 ns between lanes.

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
Lane slip                         /A/ on some lanes only, or a lane queue   next /A/
                                  overflowing
No frame                          no /S/ for 750 cycles (5 µs)              5 µs
================================  ========================================  ====================

A back-to-back full frame starts every 234 symbol times (3.9 µs) and a
throttled source still starts an empty frame every 4 µs, so neither trips
the frame watchdog. The code error window is long enough to hold one frame,
so an isolated error costs one frame and no lock.

Retraining takes one sweep, 128 × 144 cycles of ``rx_sclk``, about 123 µs,
plus the wait for the next /A/. The bench relocked 126 µs after a burst of
garbage and 137 µs after a 10 µs clock stop.

Clock start-up and monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~

``link_clock_mon`` runs in ``fit_clk`` and starts the divider in the order
the device asks for. CLKDIVF and the IDDRX2F gearing are held in reset,
the edge clock is stopped, the reset is released and the edge clock runs
again, with 8 ``fit_clk`` cycles between steps. It then watches a
heartbeat that toggles every fourth ``rx_sclk`` cycle. No edge for 1 µs
raises ``clock_fault`` and runs the start sequence again. The fault stays
up until three heartbeat edges have been seen and the link domain has
acknowledged it through a synchronizer, so the link domain always sees it,
even when the clock stops again at once. The start sequence is not
restarted by ``fit_rst``, because a ``fit_clk`` reset must not disturb a
running link.

Throttle
~~~~~~~~

``throttle_pin`` is a ``fit_clk`` register. It is high while
``tables_valid`` is low, and otherwise high only while ``throttle_req`` is
set and the link is locked, so a link that has lost lock is never
throttled.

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
``wr_rst``              write pointer back to the write commit; committed
                        words stay, and the reader goes on draining
``rd_rst``              read pointer back to the read commit; the next read
                        starts there again
both commit and         rollback wins
rollback in a cycle
``wr_full``             also high during ``wr_rst``
``rd_valid``            also low during ``rd_rst``
======================  =====================================================

No pointer is ever cleared by a reset. Pointers take their power-up value
from the configuration, and a reset only rolls a working pointer back.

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
synchronizer, one read cycle to convert back to binary and one to fetch.
For the receiver that is at most 200 cycles of ``rx_sclk`` (1.33 µs) plus
about 50 ns. Freed space reaches the writer
by the same path in the other direction.

This protocol is the one checked in the FIFO commit Murphi model. Its
variants that must fail (a commit pointer that crosses in one jump, an
asynchronous reset during a commit) stand for the two rules above.

Sizes
~~~~~

=============  ===========  =====  ==================================
User           Words        EBR    Commit
=============  ===========  =====  ==================================
input link     512 × 36     1      write at /T/, read every word
output link    1,024 × 36   2      write at ``rec_end``, read at the
                                   end of each frame sent whole
=============  ===========  =====  ==================================

A frame of 200 words fits in the input FIFO beside one being read, as the
plan requires.

Output link
-----------

The output link sends the same frames as the input links, with link
number 0. Records and event trailers from the merger enter the
1,024-word commit FIFO in ``fit_clk``, and ``rec_end`` commits the group
that it ends. A record is four words when its kind is ``REC_TRACK`` and two
otherwise, and ``rec_end`` closes a record early. Beside each word a
sideband RAM (one more EBR, 1,024 × 18) holds a record-end bit and bits
19..3 of the record's commit timestamp, taken from ``rec_tstamp`` with the
first word. It is written at the FIFO's own write address and read only
where the FIFO's commit pointer already covers, so it needs no crossing of
its own.

Framing
~~~~~~~

In ``tx_sclk`` the framer sends /I/ between frames. While it waits, a
planner takes the number of committed words A (at most 200) and reads the
record-end bits of words A-1 down to A-4. The largest count that ends on a
record end is the next frame's word count. Records are at most four words,
so one of those four words always ends a record. A frame starts once at
least four idles have gone out and either records are waiting or 234
symbol times have passed since the last /S/. Its count is frozen at /S/,
and it is zero while the farm throttle is high, so the throttle stops data
at the next frame boundary and frames keep coming at least every 4 µs.

Words are read in order, flagged late where needed, packed 36 bits at a
time into symbol times, and covered by the CRC. The read commit moves to
the end of the frame four cycles after /T/ has left the framer, by which
time the gearbox has sent /T/ whole. A ``tx_sclk`` reset before that point
rolls the read side back, and the cut frame is sent again from its start.
The sequence number runs on across the reset, so the farm sees the cut
frame as one lost frame followed by the resent one.

Late records
~~~~~~~~~~~~

A record is late when its age at sending, the fit_clk timestamp minus its
commit timestamp, reaches 400 µs (36,000 ``fit_clk`` cycles). The compare
is made in steps of eight cycles, so a record is flagged when the coarse
age reaches 4,500, which can be up to 7 cycles (78 ns) before the ceiling
and never after it. The flag is bit 33 (``FLAG_LATE``) of the record's
first word, set before the CRC. Each flagged record is counted on
``late_pulse``, which comes from a Gray-coded count so that no two records
merge into one pulse. The ``fit_clk`` timestamp reaches ``tx_sclk`` as a
Gray-coded copy of its bits 19..3, which change at most once every eight
``fit_clk`` cycles.

Lanes and clocking
~~~~~~~~~~~~~~~~~~

Each lane has an 8b/10b encoder and a 10:4 gearbox, all four in the same
phase, feeding an ODDRX2F that sends bit 0 first. The forwarded clock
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
on a primary clock. The hand budget below has only assumed figures, and
each must be replaced by the datasheet's value or the routed delay.

============================================  ================  ==============
Item                                          Value             Source
============================================  ================  ==============
``tx_eclk`` period                            3.33 ns           design
Set-up and hold of the hand-off in the        0.6 ns            assumed
IOLOGIC, together
Window for the hand-off                       2.73 ns           from the above
PLL output skew, CLKOP to CLKOS               ±0.1 ns           assumed
Edge clock insertion, PLL to IOLOGIC          1.5 ns ±0.3 ns    assumed
Primary clock insertion, PLL to IOLOGIC       2.5 ns ±0.3 ns    assumed
Difference to correct                         1.0 ns            from the above
Spread left after correction                  ±0.7 ns           from the above
Margin to each edge of the window             0.66 ns           from the above
============================================  ================  ==============

The difference is taken out with the PLL's phase setting of ``tx_sclk``
(CLKOS), in steps of an eighth of the 600 MHz VCO period (208 ps), so the
``tx_sclk`` edge lands in the middle of the window.

If the datasheet's figures or the tools refuse this hand-off, the fallback
drives each lane from an ODDRX1F clocked by a 300 MHz primary clock from
PLL 2, fed by a 2:1 gearbox in the fabric that takes the four bits a lane
from ``tx_sclk`` and presents two bits each 300 MHz cycle. The hand-off
then moves into the fabric, where nextpnr times it as an ordinary path
between two related clocks, at the cost of eight flops and a multiplexer
per lane running at 300 MHz.

Ports added to the agreed stubs
-------------------------------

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
==============================================  ==========================================

Results
-------

The counts come from ``make links-synth`` and ``make links-ooc`` (Yosys
0.69, nextpnr 0.11.1, seed 1). A LUT count includes the two LUTs of each
carry cell, as nextpnr counts them.

==============================  ============  ============  ======  ======
Unit                            Plan LUT      LUT4          FF      EBR
==============================  ============  ============  ======  ======
one receiver (``link_core``)    1,200         3,036 placed  1,313   1
output link (``out_link``)      1,000         2,172 synth.  631     3
==============================  ============  ============  ======  ======

The receiver was placed and routed alone with ``rx_sclk`` at 200 MHz and
``fit_clk`` at 120 MHz, a third over 150 MHz and 90 MHz.

===========  ==========  ============  ==============
Clock        Target      Routed        Result
===========  ==========  ============  ==============
``fit_clk``  120 MHz     201.0 MHz     met
``rx_sclk``  200 MHz     136.7 MHz     not met
===========  ==========  ============  ==============

``rx_sclk`` misses both the target and its plain 150 MHz. From the report::

  ERROR: Max frequency for clock 'rx_sclk': 136.67 MHz (FAIL at 200.00 MHz)

The worst path now runs from a deskew queue entry through the pop decision
into ``in_step`` (7.3 ns). Three earlier worst paths were fixed on the
way: the comma search now works on next cycle's window, the unpacked word
is registered before the item bookkeeping, and the Gray-to-binary
conversion is registered, which took the receiver from 122 MHz to
137 MHz. The next step is to register the deskew's pop decision. The
output link could not be placed alone, because its ODDRX2F cells need
pins, so its timing is unchecked.

Both units are well over the plan's estimates. The receiver's largest
parts are the four lane decoders with their checking encoders, the deskew
queues and the 64-bit unpacker, and the output link's is the 68-bit
packing buffer. The estimates stay as they are, and the counts are
reported, not cut.

What was run
~~~~~~~~~~~~

``make links-lint`` (Verilator ``-Wall`` and Icarus for ``link_rx`` and
``out_link``) passes. The receiver and the output link were run against
the project's bit-level link source and sink models in a local bench that
is not part of the repository. It covered a clean stream with lane skew
and clock drift, two CRC errors, a burst of garbage, a 10 µs clock stop, a
100 µs throttle followed by a backlog at full rate, a link reset and a
``fit_clk`` reset in mid-traffic, and for the output link a stream of
random groups, late records, the farm throttle, a ``tx_sclk`` reset in
mid-frame and a ``fit_clk`` reset in mid-group. All of them passed. The
project's testbench is the reference for these cases.

Not covered: the start-up sequence against the device (the models do not
check it), the output link's hand budget (every figure is assumed), the
DELAYF direction and tap size (taken as 0 to add delay and 25 ps, to be
checked against the device's documentation), and any run of the real
IDDRX2F word alignment, which the model does not reproduce.
