Track-fit image specification
=============================

The track-fit image runs on the trigger board of the fiber tracker, in an
LFE5U-85F of speed grade 8 in CABGA381. It takes track candidates from the
four track-finding boards, refits each one in fixed point, removes ghosts
event by event and sends the fitted tracks to the decision farm. Every
candidate must leave as a track record, a flagged record or a timeout record
within 400 µs of its last word at the pins.

Overview
--------

Candidates arrive on four LVDS input links. Each receiver trains its lanes,
decodes 8b/10b, checks the frame CRC and hands whole frames to fit_clk
through its own commit FIFO. The candidate buffer keeps one 512-slot
partition per link, stamps each candidate with its commit time and sends the
oldest one to a free fit engine. A candidate that passes the dispatch
deadline is not fitted and goes to the event merger as a timeout record.

The twelve fit engines each fit a cubic in x and a line in y, drop the worst
hit and refit up to three times, and read one field-table entry per fit from
a table copy shared by two engines. Their results go to the event merger,
which waits until every link has announced the event and every announced
candidate has returned. The ghost stage then keeps the best of any tracks
that share hits, and the output link sends the event's records and trailer
to the farm.

An Ethernet port carries a UDP register protocol and a prescaled spy stream.
The control block loads the field tables from flash at boot, holds the
registers and counters, and sequences the resets. The clocks and their
sources are in the Top level document (section Clock plan).

The tracker has three stations of x, u, v and x layers, twelve layers in
all, with the station centres at 7,800, 8,500 and 9,200 mm, a stereo angle of
±5° and a resolution of 0.1 mm on every layer. The field table has 2,048
regions, 64 bins of tx by 32 bins of \|ty\|. The Fit arithmetic document gives
the layer positions and track model (section Geometry and track model) and
the region index (section Region and table).

Link frames
-----------

Every link, input and output, has four data lanes and a forwarded clock.
A lane carries 8b/10b symbols at 600 Mb/s, least significant bit of the
10-bit code (bit ``a``) first, so a lane carries 60 M symbols/s and the
four lanes together carry one 32-bit *symbol time* every 16.7 ns. In a
symbol time, lane 0 carries bits 7..0, lane 1 bits 15..8, lane 2 bits
23..16 and lane 3 bits 31..24.

Control symbols are always sent on all four lanes in the same symbol time.

======  ======  ==========================================================
Name    Code    Use
======  ======  ==========================================================
/I/     K28.5   idle, comma for word alignment and delay training
/A/     K28.3   lane alignment, the deskew reference
/S/     K27.7   start of frame
/T/     K29.7   end of frame
======  ======  ==========================================================

A frame is sent as:

#. at least four symbol times of /I/, then one symbol time of /A/;
#. /S/;
#. one header symbol time: bits 1..0 link number, bits 7..2 zero, bits
   23..8 frame sequence number (increments by one each frame, wraps),
   bits 31..24 word count N (0 to 200);
#. ``ceil(36 N / 32)`` payload symbol times;
#. one CRC symbol time;
#. /T/.

A candidate and an end-of-event word never span two frames, so a frame lost
to a CRC error takes whole candidates with it. Between frames a source sends
/I/. The idles and /A/ in front of every frame are mandatory at any load,
because a receiver that has lost lock retrains on them. A source starts a
frame at least every 4 µs (240 symbol times), an empty one (N = 0) when it
has no data or is throttled. A full frame of 200 words with its preamble
takes 5 + 1 + 1 + 225 + 1 + 1 = 234 symbol times (3.90 µs), so it fits in
the 4 µs period.

Payload packing. The N words form one bit stream, word 0 first: bit *j*
of word *i* is stream bit 36 *i* + *j*, and stream bit *s* sits in payload
symbol time ``s / 32`` at bit ``s % 32``. The last symbol time is padded
with zeros. Eight words fill exactly nine symbol times.

CRC. The CRC symbol time carries the CRC-32 of IEEE 802.3 (polynomial
0x04C11DB7, reflected, initial value 0xFFFFFFFF, final inversion, the
same value as zlib's ``crc32``) computed over the bytes of the header and
payload symbol times, in time order and lane 0 first. The CRC's bits
7..0 go on lane 0 and bits 31..24 on lane 3.

The throttle line from the image to a source is LVCMOS25, high to stop.
A throttled source finishes the frame in progress, then sends only empty
frames until the line falls. Its reaction time, assumed here to be at most
one frame period (4 µs), is an assumed figure of the input interface.

The output link uses the same frames with link number 0. Its words are
result records and event trailers, and the farm's throttle line stops it
at the next frame boundary.

Words
-----

Word formats, record formats, bus beats and constants are defined once in
``rtl/pkg/trkfit_pkg.sv`` and mirrored in ``model/formats.hpp``. The
Interface document lays out every word and record seen at the pins.

Rates and budgets
-----------------

Figures in this section are arithmetic from the formats and sizes above
unless a source is named. Figures marked *assumed* are external and are not
checked by the image. They are:

* the farm holds its throttle line for at most 20 µs at a time
* a source reacts to its throttle line within one frame period (4 µs)
* events arrive at 1 MHz on average, with six tracks an event on average,
  and no run of back-to-back events larger than 170 tracks while the rate
  is 6 M candidates/s. The model's mixed mode, which the full-length run
  uses, has larger events (4.7 % of its events are above 170 tracks, up to
  232), and the merger keeps up with it because its cost averages out over
  the smaller events around them
* the track-finding boards send an event within the 100 µs skew allowance of
  each other.

Links
~~~~~

A lane carries 60 M symbols/s of 8 payload bits, so a link carries
4 × 60 M × 1 byte = 240 MB/s. A word of 36 bits is 4.5 bytes, and eight
words fill nine symbol times. A source that sends full frames back to back
delivers 200 words every 234 symbol times, which is 51.3 M words/s.

A candidate is at most 16 words (header, three seed words and twelve hits).
Because candidates never span frames, a frame holds twelve of them
(192 words in 216 payload symbol times, 225 symbol times or 3.75 µs with the
preamble). One link at full rate therefore delivers 12 / 3.75 µs =
3.2 M candidates/s. Without framing the raw figure would be
240 MB/s / 72 B = 3.33 M/s. At 6 M/s the four links carry 1.5 M/s each on
average.

Rate checks
~~~~~~~~~~~

The table compares each path's need at 6 M candidates/s with its capacity.

==============================  ======================  ======================  ==========================================
Path                            Need                    Capacity                Derivation
==============================  ======================  ======================  ==========================================
one input link                  1.5 M cand/s            3.2 M cand/s            12 candidates per 3.75 µs
dispatch bus                    6 M cand/s              11.25 M cand/s          90 MHz / 8 beats, every candidate 8 beats
fit engines, design             6 M cand/s              7.2 M cand/s            12 × 90 MHz / 150 cycles
fit engines, limit              6 M cand/s              6.0 M cand/s            12 × 90 MHz / 180 cycles
result bus into the merger      30 M beats/s            90 M beats/s            5 beats a message, one beat a cycle
event merger, six-track events  6 M results/s           7.7 M results/s         11.7 cycles a result, measured
output link                     26 M words/s            51.3 M words/s          200 words per 234 symbol times
==============================  ======================  ======================  ==========================================

The output need assumes that every candidate is kept as a four-word track,
which gives 24 M words/s, plus a two-word trailer for each of 1 M events/s
(assumed). A flagged or timeout record is two words, so tracks are the worst
case. Fifty tracks fill a 200-word frame exactly.

The engines are sized for exactly 6 M/s at their limit of 180 cycles a
candidate. The design point of 150 cycles leaves a sixth for bursts and for
the field upgrade. The worst-case interval of the engine as built is not yet
measured. The Fit arithmetic document (section Multiplier slots) gives an
estimate from the accuracy program, not from a schedule.

Candidate buffer and throttle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition holds 512 slots of sixteen 36-bit words, which is
512 × 16 × 36 = 294,912 bits or sixteen EBRs, and the slots of the four
partitions take 64 EBRs. Slots count candidates, whatever their length.
Commit timestamps are 20 bits of fit_clk and wrap after
2^20 / 90 MHz = 11.65 ms, far beyond any age that is compared, and every age
compare saturates.

The throttle to a source rises when its partition holds more than 352 slots
and falls when it holds fewer than 288. After it rises at 353 slots, the
partition can still receive what the source sends while it finishes its
frame and reacts (3.9 µs and 4 µs assumed, 421 words at the raw link rate)
and what the receiver's FIFO holds (512 words). The Candidate buffer,
dispatcher and event merger document (section Throttle and buffer wait)
turns this into a peak of 411 slots for 16-word candidates, and a wait of at
most 4 × 411 / 6 M/s = 274 µs for a candidate that arrives with all four
partitions at their peak. That is inside the 300 µs dispatch deadline.

Because slots count candidates, the same 933 words make more slots when
candidates are shorter. With candidates of *L* words the peak is about
353 + 933 / *L* slots.

=========  ==========  ============  ======================================
*L*        Peak        Wait          Result
=========  ==========  ============  ======================================
16         411         274 µs        inside the deadline
12         431         287 µs        inside the deadline
10         446         297 µs        inside the deadline
9          457         305 µs        waiting candidates can time out
5          540         360 µs        partition full, frames can be dropped
=========  ==========  ============  ======================================

A candidate that can be fitted has three seed words and at least six hits,
ten words in all, so a source that sends only such candidates stays inside
the deadline. A source that sends shorter candidates at full rate can push
waiting candidates past the deadline, and they then leave as timeout
records. Below six words the partition can fill, the receiver's FIFO then
backs up, and whole frames are dropped and counted.

After the throttle falls at 287 slots the source resumes within 4 µs
(assumed), while the partition drains at about 1.5 M/s, so it never falls
below about 281 slots during a throttle cycle. Four partitions at that level
hold 4 × 281 / 6 M/s = 187 µs of work, so the engines never run dry while
the sources are throttled.

End-of-event words take no slot. Each link keeps them in a queue in front of
the merger, so that candidates behind them still reach the partition while
the merger cannot take them, for example while the farm holds its throttle
longer than the output FIFO covers. The queue holds 1,024 entries of 18 bits
in one EBR and two words in registers. An entry is a word, a number entry
in front of a word whose event number is not the previous word's plus one,
or an epoch entry with the upper bits of the arrival time, at most one in
128 cycles. The queue raises the link's throttle above 8 words and releases
it below 4 (Candidate buffer, dispatcher and event merger document, section
End-of-event queue).

When the ninth word is taken and the throttle rises, up to 199 words of the
frame being read can still be in the receiver's FIFO, because a frame
becomes visible only at its end. The source then sends at most 421 words
more, so 620 words in all reach the port, and the port takes them as they
come, one a cycle. If the merger takes none, these words bring at most
⌈620 / *E*⌉ end-of-event words, where *E* is the number of words an event
brings on the link with its end-of-event word.

=========  ==================  ======  ======================================
*E*        After the throttle  Peak    Result
=========  ==================  ======  ======================================
65         10                  19      held (four candidates of 16 words)
25         25                  34      held (the assumed average)
11         57                  66      held (one candidate of ten words)
2          310                 319     held (a candidate of one word)
1          620                 629     held (end-of-event words alone)
=========  ==================  ======  ======================================

The assumed average is six candidates an event over four links, 1.5
candidates of sixteen words and the end-of-event word on each. In the worst
case, *E* = 1, the RAM holds at most 27 entries for the 9 words at the mark
(each with a number and an epoch entry), the 620 words, 12 epoch entries
over the 10.1 µs of the burst and one number entry for each number the
source skips. That is 659 of 1,024 entries plus the skips, so the port does
not stall on the queue while the merger is stopped, whatever the size of
the events.

Ghost stage
~~~~~~~~~~~

At 6 M/s a track reaches the merger every 90 MHz / 6 M = 15 cycles. The
k-th track of an event is screened against the k − 1 tracks already stored,
eight a cycle, and only the tracks that pass the screen are compared exactly
(Candidate buffer, dispatcher and event merger document, section Comparison
walk). An event of *n* tracks then needs about n (n − 1) / 16 walk cycles
plus the exact compares, against 15 *n* available. Measured in a harness
against the model (same document, section Rates), the merger takes 12.5
cycles a result on the model's mixed sample, whose events run from 1 to
200 tracks (40 records an event on average), which is 7.2 M results/s, and
it sustains 6 M/s for events of up to 170 tracks. Larger events slow the
stage, and the buffer and the deadlines absorb the delay.

Event window and skew allowance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An event stays open at most 340 µs after its first end-of-event word or its
oldest result, plus the few microseconds the merger takes to notice the
deadline and close it (see Latency). At 1 MHz (assumed) that is about 349
open events. The window holds 512, indexed by the event number modulo 512,
which leaves a third spare. An event whose number is 512 above an open one
evicts it, and the evicted event closes flagged EVF_EVICTED.

An event waits at most 100 µs after its earliest end-of-event word reached
the candidate buffer for a link that has not announced it. Every word is
judged on the time it reached the buffer, so its wait in the end-of-event
queue does not count. The boards are assumed to send each event within that
allowance of each other.

Track store
~~~~~~~~~~~

Because the dispatcher serves candidates in age order, the results of one
event return within the spread of their commit times, which the skew
allowance bounds at 100 µs, plus the 12 µs residence in an engine and up to
2.7 µs to resolve the event. The store must therefore hold
6 M/s × (100 + 12 + 2.7) µs = 677 records, and it holds 1,024. A link that
lags past the allowance no longer holds its events open, so it does not add
to this figure.

Latency
~~~~~~~

Every result, or its timeout record, must leave within 400 µs of its
candidate's last word at the pins.

====  ============================================  ==========  =====================================================
Line  Step                                          Bound       Derivation
====  ============================================  ==========  =====================================================
1     rest of the frame, CRC, crossing into the     5 µs        worst is the first candidate of a full frame:
      buffer                                                    184 words × 18.75 ns + 2 symbol times, then 16 words
                                                                read at 90 MHz, 3.8 µs in all
2     wait in the buffer                            300 µs      dispatch deadline
3     fit, six candidates in flight                 12 µs       6 × 180 cycles = 1,080 cycles
4     wait for the event to close                   340 µs      event deadline, from the event's oldest commit
5     deadline seen by the merger                   6 µs        window scanned one entry a cycle, about 530 cycles
6     ghost resolution and output of the event      2.7 µs      61 tracks × 4 words + trailer, one word a cycle
7     output FIFO and serialisation                 20 µs       1,024 words at 51.3 M words/s
8     farm throttle                                 20 µs       assumed
====  ============================================  ==========  =====================================================

A candidate that joins its event is covered by the event deadline, which
runs from the event's oldest commit and so from no later than this
candidate's own. Lines 2 and 3 lie inside line 4, and the candidate leaves
within 5 + 340 + 6 + 2.7 + 20 + 20 = 393.7 µs. A candidate whose event has
already closed is sent alone, after at most one event's output, within
5 + 300 + 12 + 2.7 + 20 + 20 = 359.7 µs. The joined case keeps 6.3 µs of
margin. Line 6 assumes one output word a cycle from the merger, which is not
yet measured, and none of these lines holds while the merger falls behind
its input (see Ghost stage).

The output link flags a record FLAG_LATE when the record leaves the output
link 395 µs or more after its candidate's commit time, which the merger
passes along with the record. The commit comes at most 5 µs after the
candidate's last word at the pins (line 1), so every record past the
ceiling is flagged, and a few just inside it may be. By the table above this happens only when the
farm has held its throttle longer than assumed or the merger has fallen
behind. Trailers are never flagged, because bit 33 of a trailer is a
link-missing bit.

Output link clocking
--------------------

Each link runs 1:4 gearing. Its 300 MHz edge clock clocks the DDR cells,
which move four bits a lane each 150 MHz cycle, and a CLKDIVF divides the
edge clock by two into the 150 MHz system clock in a known phase. Four input
links and one output link need five such dividers. The device has four
(CLKDIV_L0, CLKDIV_L1, CLKDIV_R0 and CLKDIV_R1), two on each side, and a
divider only takes the edge clocks of its own side. Input links 0 and 1 sit
on the left (banks 6 and 7), and input links 2 and 3 and the output link on
the right (banks 2 and 3), so the right side needs three dividers and has
two.

The input links take all four dividers, because their clocks arrive from
outside and must be divided in phase with the data they forward. The output
link takes both its clocks from PLL 2, which runs its VCO at 600 MHz and
gives tx_eclk at 300 MHz (divide by 2) into bank 2's edge clock and tx_sclk
at 150 MHz (divide by 4) on the primary clock tree. The hand-off from
tx_sclk to tx_eclk inside each ODDRX2F is not timed by nextpnr, so it has a
hand budget of the two trees' insertion delays against the cell's window
(Links document, section Output link clocking). By its assumed figures
tx_sclk arrives 1.0 ns after tx_eclk, and the budget takes that out with 27
phase steps of CLKOS (5.625 ns, 1.04 ns early modulo the tx_sclk period),
which leaves 0.56 ns to each edge of the window. If it cannot be
met, the fallback is ODDRX1F lanes on a 300 MHz clock from PLL 2, fed by a
2:1 gearbox in the fabric from tx_sclk. The fallback costs a 300 MHz fabric
stage of five lanes and changes no pin. Which edge clock and divider each
link actually receives is fixed by the packer of nextpnr and is given in the
Top level document (section Edge clocks and dividers).

Resets and recovery
-------------------

Every clock domain has its own reset, asserted and released synchronously
to its own clock by a two-flop synchronizer of a level request from the
control block. The following rules hold in every domain.

* Logic that keeps state across a reset (FIFO commit pointers and FIFO
  memory) is never cleared by an asynchronous reset, and a stopped clock
  captures nothing.
* No port accepts a transfer while the logic behind it is in reset. A
  transfer may start in the first cycle after the reset ends.
* Committed FIFO data survives a reset of either side. A write-side reset
  discards the words written since the last write commit, and nothing else.
  A read-side reset rolls the read pointer back to the last read commit.
* A fit_clk reset discards the candidates in flight and counts them. This is
  the one case in which a candidate gets no record. The buffer latches the
  count (``reset_discards``), which the host reads in RESET_DISCARDS.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

==============  ================================================================================
Domain          Effect of its reset alone
==============  ================================================================================
fit_clk         The candidate buffer, engines, merger and spy taps restart empty. Candidates and
                results in flight are discarded and counted, and their events get no trailer.
                Throttles to every source are held high. The field tables, the fit settings and
                tables_valid keep their values. Link FIFOs keep the committed words that the
                buffer had not yet read, and the buffer reads them after the reset. The output
                link keeps sending the records already committed to its FIFO.
rx_sclk[n]      Link n drops its unfinished frame and retrains. Committed words already in its
                FIFO are still read by the buffer. The link reads as not locked until it has
                relocked, and it rejoins as described under Link loss and relock.
tx_sclk         The output link stops mid-frame and rolls back to the start of the cut frame,
                which it then sends again from the start. The farm drops the cut frame, because
                it has no CRC or /T/. The merger keeps filling the record FIFO.
ctrl_clk        Held only while a PLL is unlocked. The registers return to their defaults, every
                other domain is held in reset, and the tables are loaded again from flash when it
                ends.
eth_rx_clk,     One request resets both Ethernet domains. A frame in reception is dropped and a
eth_tx_clk      reply in preparation is lost. The IP address is kept and the spy
                stream stops until the next register request names a host. The PHY reset pin
                and the fit path are not touched.
==============  ================================================================================

An asynchronous assertion is not allowed anywhere, because a reset edge
inside the setup window of a pointer that must survive it can load a mix of
old and new bits. The FIFO model found this case (see Protocol models).

Link loss and relock
~~~~~~~~~~~~~~~~~~~~

A receiver drops lock when its forwarded clock shows no edge for 1 µs, when
code errors in one 4 µs window reach the limit, when a comma arrives out of
place, when the lanes slip against each other at /A/, or when no frame starts
within 5 µs. The first four fire within one frame period of a real loss, as
the requirements ask. The frame watchdog cannot, because a healthy source
may leave up to 4 µs between frame starts, so any watchdog that never fires
on it is longer than one frame period. It only catches a source that keeps
its lanes locked and sends idles without frames.

On loss the link is dropped and flagged, the words of its unfinished frame
are discarded, and the receiver retrains on the idles and /A/ in front of the
next frames by itself. While a link is not locked, its throttle is high
whenever the throttle of a locked link is high for that link's partition or
end-of-event queue. The source then pauses with the others and keeps
sending empty frames with /I/ and /A/, on which the receiver trains, so it
does not run ahead of the throttled links during a merger stop. Each gap in the frame sequence numbers is counted, and the number
of frames lost is readable in FRAMES_LOST. Relock takes one delay-training
sweep of about 125 µs plus up to 6 µs to the next /A/ (Links document,
section Training and lock), and every event that opens meanwhile closes
without the link.

The links that an event expects are fixed when it opens. They are the links
that are locked at that moment. A link has passed the event when the last
end-of-event word that the merger took from the link since the link's last
lock loss is for a later event. A source sends its events in order, so
such a link will never announce the event, and the merger marks it missing
at the opening with EVF_SKEW. A link therefore rejoins at the first event
that opens after it has locked again and that it has not passed. Its candidates of earlier events arrive for
events that have closed or do not wait for it, and they go out alone,
flagged FLAG_ALONE. Note that the event a source is sending when its link
locks again is usually expected from the link, because its first
end-of-event word arrives after the lock, while some of its candidates went
in frames lost during training. That event then waits to its 340 µs
deadline and closes flagged EVF_MISSING. Its records still leave inside the
ceiling, but each relock under load holds one event this way.

A link can still relock ahead of the others, because of skew inside the
allowance. Its first
end-of-event word then opens a newer event before the others have announced
the events in between. The merger still opens each of those events when
the other links announce it, up to 511 events behind the newest, and it
closes with its trailer with the relocked link missing (Candidate buffer,
dispatcher and event merger document, section Event window).

Field tables
~~~~~~~~~~~~

The six table copies, one for each pair of engines, hold 2,048 entries of
36 bits. At boot the control block reads table copy A from flash and writes
each entry to all six copies as it arrives, then checks the copy's CRC-32.
If the CRC fails it loads copy B the same way. When a copy passes,
tables_valid is set, and only then are the throttles released. If both fail,
tables_valid stays low and every source stays throttled. A load takes
10,244 bytes at 25 Mb/s, about 3.3 ms of flash reads, plus one crossing to
fit_clk for each entry (estimate, not measured).

The host can rewrite single entries and can start a reload. A write takes
both read ports of its pair for one cycle, so a read never meets a write to
the same address, and the engines of the pair wait that cycle. Each fit reads
its entry once, so a fit always uses one whole entry, old or new. A reload
clears tables_valid before the first entry is overwritten, which throttles
every source until the load has finished. Host writes wait until a load has
finished, so the host's value is the one that stays.

Flash and boot
~~~~~~~~~~~~~~

The SPI flash is addressed with 24 bits. An uncompressed bitstream of this
device is 1,927,725 bytes (ecppack of a one-gate design), so each image range
of 4 MiB holds one with room to spare.

=====================  ===================  ============================================
Range                  Size                 Content
=====================  ===================  ============================================
0x000000 to 0x3FFFFF   4 MiB                golden image, never programmed or erased
0x400000 to 0x7FFFFF   4 MiB                shipping image
0x800000               10,244 bytes         table copy A
0x810000               10,244 bytes         table copy B
=====================  ===================  ============================================

A table copy is 2,048 entries of five bytes, most significant byte first
with the top four bits of the first byte ignored, followed by the CRC-32 of
those 10,240 bytes (as for the link frames) with its least significant byte
first. The control block refuses any program or erase command below
0x400000 before a byte is sent, and counts the refusal.

The golden image at address 0 is packed with the boot address of the
shipping image (``ecppack --bootaddr``), so the device goes on to configure
from 0x400000. When the shipping image fails to configure, the device's
dual-boot fallback loads the golden image. Neither the boot address packing
nor the fallback has been tried, because the flow has no target for the
golden image yet and no board is used.

Settled cases
-------------

The rules below settle the cases found in the second reading of the plan
(DR-13 to DR-17 of the Design review document). The event model follows the
closing rules among them (Event model document, section Event merger).

* The event deadline runs from the event's first end-of-event word as well
  as from its oldest result, whichever is earlier. An event whose only
  candidates were lost in a bad frame has been announced but never returns
  a result, and without this second start it would stay open for good. When
  the deadline closes an event with announced candidates outstanding, the
  trailer carries EVF_MISSING.
* The window holds 512 events. With the 128 entries first planned, an event
  held to its 340 µs deadline blocks the window once 128 more events have
  opened, which happens at any rate above 128 / 340 µs = 376 kHz.
* When the 100 µs skew allowance expires, the link that has not announced is
  only marked missing (EVF_SKEW). The event then closes when every candidate
  announced by the other links has returned, or at its deadline. Closing at
  the skew expiry would close events whose candidates still wait in the
  buffer behind a burst, and no ghost in them would be removed.
* Every domain reset is asserted and released synchronously in its own
  domain, for the reason given under Resets and recovery.
* Every frame is preceded by at least four symbol times of /I/ and one of
  /A/ at any load, so a receiver that lost lock in traffic can retrain. The
  frame budget of 234 symbol times already includes them.

Protocol models
---------------

Two protocols are model-checked with Murphi models in ``formal/``, run by
``make murphi`` (part of ``make model``) with Rumur. The first is the commit
FIFO protocol, which the link receivers, the output link and the Ethernet
port use to cross clocks (``async_fifo_commit`` and ``ctrl_async_fifo``
implement it). The second is the set of rules by which the merger closes an
event. The models check the protocols, not the RTL that implements them.

FIFO commit protocol
~~~~~~~~~~~~~~~~~~~~

``fifo_commit.m`` models a FIFO of four slots with 3-bit pointers, cycle by
cycle. Every rule is one clock edge of one side, which may idle, move one
word, commit, roll back or reset. Only the commit pointers cross, each
through a published copy and a two-flop synchronizer. A bit that changed on
the other side's last edge is captured old or new in every combination. The
model checks:

* ownership and no overwrite (a write never lands on a committed word, and
  the writer never runs more than one FIFO ahead of the reader's commit)
* data and order (every read returns the committed word of its own position,
  and the reader never passes the writer's commit)
* liveness (from every reachable state, committed words can reach the reader
  and released words can reach the writer), and deadlock.

It leaves out word values other than a position tag, more than one word per
edge, and any depth other than four.

Event closing rules
~~~~~~~~~~~~~~~~~~~

``event_close.m`` models two links and two events, each link sending at most
one candidate and then an end-of-event word per event. Any frame can be lost
to a CRC error, a link may lose lock and relock, and engines return results
in any order. Time is abstract, so a deadline or the skew allowance may
expire at any moment after its timer has started. The model checks that no
rule closes an event with announced candidates outstanding except the
deadline, that a link never announces an event twice or returns more results
than it announced, that a link marked missing at an event's opening as
having passed it never announces it, that every announced event can close
from every reachable state, and that no state is stuck. An event expects
the links that are locked when it opens, and a link whose last end-of-event
word taken since its last lock loss is for a later event is marked missing
at once. The model leaves out the
window and its eviction, the limits on how far ahead of or behind the
newest event an event can open, several candidates per link and event, and
real time values.

Results
~~~~~~~

The rows are of ``make model RUMUR_FLAGS="--deadlock-detection stuck
--threads 2"`` (Rumur v2025.02.02) on 2b185f0, with the expected links of
Link loss and relock, and the fifo_commit rows match those of commit
389139b. Each
variant changes one constant of a model, and the make target requires the
stated outcome.

==================================  ========  ==============================================  ========
Model or variant                    Outcome   Error or size                                   Expected
==================================  ========  ==============================================  ========
fifo_commit                         pass      11,303 states, 234,827 rules                    pass
fifo_commit, JUMP_CROSSING          pass      68,250 states, 1,127,782 rules                  pass
fifo_commit, ASYNC_RESET            fails     writer more than one FIFO ahead, 12 edges       failure
fifo_commit, SLACK = 1              fails     writer more than one FIFO ahead, 5 edges        failure
event_close                         pass      13,046,349 states, 61,962,711 rules, 66 s       pass
event_close, DEADLINE_FROM_EOE off  fails     deadlock                                        failure
event_close, SKEW_ONLY_MARKS off    fails     closed by skew with candidates outstanding,     failure
                                              3 steps
event_close, PAST_ONLY_AHEAD off    fails     word from a link taken as past the event,       failure
                                              2 steps
==================================  ========  ==============================================  ========

The failing variants are the cases that the rules above fix.

* With a reset asserted asynchronously during a commit (ASYNC_RESET), the
  write commit pointer loads some bits of its old value and some of the new.
  In the trace it goes from 3 to 0 while the reader has committed 1, so the
  writer appears seven words ahead of the reader in a four-word FIFO and the
  reader can take stale words as committed (DR-16).
* With the deadline started only by a returned result (DEADLINE_FROM_EOE
  off), link 1's candidate of event 1 is lost in a bad frame, both links
  announce event 1, and nothing can close it (DR-13).
* With a skew expiry that closes the event (SKEW_ONLY_MARKS off), link 1
  announces event 0 with its candidate still in the buffer, the allowance
  runs out for link 0, and the event closes with link 1's candidate
  outstanding (DR-15).
* SLACK lets the writer take one word more than the reader has released. It
  checks that the model can see an overrun at all.
* With PAST_ONLY_AHEAD off, a link whose last word was for the event itself
  counts as past it, so the link whose word opens an event is marked missing
  in it. It checks that the model sees a link marked wrongly.

Writing the models settled two questions that the plan left open. The first
is whether the published commit pointer must move one Gray step at a time. The model passes when it jumps straight to the commit pointer
(JUMP_CROSSING), because each side moves at most one word an edge and a
mis-sampled value lasts only one edge, so a wrong value can never let the
reader take an uncommitted word. We keep the one-step publication in the RTL
anyway, because that argument fails for any reader that takes several words
an edge on the strength of the crossed pointer. The second is what a
deadline close means for outstanding candidates. We close the event and flag
it EVF_MISSING, and their results go out alone if they return later.

Each counterexample is covered by a test, which the Design review document
names in its rows DR-13, DR-15 and DR-16.

Field upgrade
-------------

After the shipping image closes, the upstream vertex segment is added to the
fit as a constrained measurement, and the result gains a charge-over-momentum
value. The formats already keep room for both, so no word changes size and
the link and output framing stay as they are.

==================================  ===========  =============================================
Field                               Bits         Use after the upgrade
==================================  ===========  =============================================
seed word 2                         [17:0]       vertex segment, zero in the shipping image
track record w2                     [15:0]       ty in 1/32 mm (1/16 mm in the shipping image)
track record w3                     [17:8]       q/p, zero in the shipping image
field-table entry                   [17:0]       q/p coefficient, zero in the shipping image
==================================  ===========  =============================================

The upgraded image reports a new version in its identification register, so
the farm knows which LSB w2 [15:0] carries. The Field upgrade document gives
the segment's format, the q/p scale, the extra arithmetic and the model's
figures for both images.

The upgrade must grow the existing units by a tenth at most, on the same
pins and clocks. The segment adds rows to the normal equations and q/p needs
one more table value and product, so the engine's worst case must stay
under 180 cycles from its 150-cycle design point. The upgraded image must
close timing again and meet the same rates, latency and acceptance bars.
