Verification plan
=================

The image is checked by Verilator testbenches written from the specification
and the package, not from the RTL. The top-level bench drives every input
link bit by bit at 600 Mb/s on its LVDS pins, with a forwarded clock that
drifts by a few hundred ppm in its own way on each link, and takes each
symbol time from the model through DPI (``tb/dpi/trkfit_dpi_pkg.sv``). The
model sees the throttle pin whenever it frames, so a throttled source sends
empty frames exactly as the specification's Link frames section says. The
field tables boot from an SPI flash model that holds both table copies of
the flash map. The output link is sampled bit by bit, aligned on commas,
deskewed on /A/, decoded, checked for CRC and framing, and every word goes
back to the model, which compares the records of each event as a set.

Every bench prints ``N passed, N failed`` as its last line and exits non-zero
on a failed check, a time-out or a missing file. ``tb/scripts/run_test.sh``
runs a bench under a time limit and fails it when the closing line is
missing or shows no passed check, so a crash or an empty run never passes.

Bench models
------------

The models in ``tb/common`` are shared by every bench.

=====================  ==================================================================
File                   Content
=====================  ==================================================================
tb_pkg.sv              result tally, 8b/10b encoder, CRC-32, frame sizes
tb_link_source.sv      framer, 8b/10b lanes, drifting forwarded clock, lane skew, clock
                       stop, lane slip, bad CRC, or symbol times from the model
tb_link_sink.sv        bit recovery against the forwarded clock, comma alignment,
                       disparity check, deskew on /A/, frame and CRC check, preamble
                       and frame-period check
tb_spi_flash.sv        READ, FAST_READ, RDSR, WREN, PP, SE and BE, with program or
                       erase below the protected end counted as an error
tb_scoreboard.sv       records compared as a set per event, under a mask
tb_sim_main.cpp        Verilator main that returns the bench's verdict
=====================  ==================================================================

The sink recovers each bit from the lane's own transitions, half a bit away
from where the lane last changed, so it works with an edge-aligned or a
centre-aligned clock and with several bits of skew between lanes. We found
two Verilator behaviours while writing these models, and both are worked
around in the code. An intra-assignment delay (``x <= #d y``) holds the
whole process for ``d``, so delayed lane bits go out from forked processes.
An ``inout`` argument bound to an array element or to a variable of a
generate block is not written back reliably, so the models pass plain
variables. The unit benches met a third one. On an element of an unpacked
array of queues, ``pop_front()`` can return zero and ``push_back()`` can
overwrite the last entry, so the benches read such queues with ``[0]`` and
``delete(0)``, and the merger bench keeps its per-port queues as counters
over an associative array.

Unit benches
------------

The buffer, merger and table-port benches are written from the Candidate
buffer, dispatcher and event merger document, the Interface document
(section Where requests meet) and the package. They drive the unit's ports
directly and keep their own model of what must come out, so they need no
DPI. Each one runs in a few seconds and has a fault mode (``+fault=expect``)
that corrupts one expected value.

The buffer bench (``tb/unit/tb_cand_buffer.sv``) runs eleven phases on one
build. A candidate waits at every port as the power-up reset ends, and each
must be taken in the first cycle after it and dispatched whole, because
nothing is due at power-up. The bench then commits ten candidates on the
four links while no engine is free, two of them in the same cycle, and
requires them to be dispatched in commit order with the lower link first on
the tie. It fills link 1 above 352 slots while the link reads as unlocked,
and requires no throttle until it locks, then throttles of links 0 and 3 in
step with link 1 while they read as unlocked. It then fills link 0 to all
512 slots with one more header waiting, and drains link 0 one dispatch at a
time to check the throttle at every step. It holds the merger's
end-of-event ports low while end-of-event words arrive, and checks that an
unlocked link is not throttled for its own queue, that the throttle is low
at 8 queued words, high at 9 and held until fewer than 4, and that a full
queue (1,024 RAM entries, filled one word at a time with numbers running
through 65,535) stalls the port with the next word and a candidate staged
behind it. Two directed cases follow on the queue. In the first, 32 words
reach the RAM at sixteen phases of ``now`` around the end of an epoch, half
of them after a skipped number, so that number and epoch entries fall on
the last cycle of an epoch, and every arrival time must come back exact. In
the second, a fourth word arrives at eleven offsets around the pop that
starts the read of the RAM's last word, and must come out behind it. It
lets 24 candidates pass
the deadline with every engine busy, then lets a second batch meet the
deadline while engines free up and the merger stalls half the time. It then sends about 4,800
random candidates with end-of-event and stray words, random engine
availability and three fit_clk resets in the middle of the traffic. Four
phases of dropped words, resets and realignment follow, described below.
Finally it holds twelve candidates for 2^20 + 240 cycles with no engine free
and the timeout port stalled, so their ages modulo the wrap look about 250
cycles, and requires all twelve to come out as timeouts. Throughout, every
dispatch is checked beat by beat against the candidate as sent (missing
words zero, link number in the header, commit stamp), and the engine it went
to must be the first free one after the last served.

The bench keeps its own copy of each link port's two-word stage, the words
taken from the link and not yet taken by the partition. Every cycle the
partition takes the older word, unless it is a header while ``occupancy``
and a commit in progress reach 512, or an end-of-event word that must wait
for a full RAM or for a number or epoch entry by the rules of the Candidate
buffer, dispatcher and event merger document (section End-of-event queue).
For these the bench keeps its own copy of each queue's RAM entries (word,
number or epoch), its read and fetch stages, the number due for the next
word and the epoch of the last epoch entry. ``link_ready`` must then be low
exactly while two words are staged, and a locked link must then be
throttled, except for at most two cycles in a row, each following a cycle
in which a number or epoch entry was written. In every cycle the throttle
of each unlocked link must equal the OR of the locked links' throttles.
Most random end-of-event words carry the number after the link's last one,
and one in four a random number. ``eoe_valid`` must be
high exactly while the copy has a word in the head register, a header counts
as held for ``overflow_pulse`` while it waits in the older place, and an
end-of-event word's expected ``eoe_time`` is the cycle the partition takes
it. For example, the header that meets the full partition stays in the
stage, its first seed word is staged behind it, and ``link_ready`` stays low
until the cycle in which the partition takes the header.

The same model gives the drop pulses and the reset count. Every word of kind
10 or 11 between candidates and every hit word past the twelfth that a port
takes must pulse once on its own link's bit of ``stray_pulse`` or
``overrun_pulse``, in the cycle after the stage model passes it to the
partition. When a reset throws it out of the stage instead, the pulse is
due in the second cycle after the deciding edge from the older place and in
the third from the younger. Any other pulse is an error, whether ``rst`` is
high or not, and at the end each link's totals must equal the words taken.
At the falling edge after the first rising edge that samples ``rst`` high,
the bench counts the candidates whose header a port has taken since the
last reset and which have not left whole, and ``reset_discards`` must show
that count from the next falling edge until the next reset.

The link drivers stand for the receivers' FIFOs, so the rest of a candidate
that a reset cuts is still sent after it. The bench follows each port's
items as section Reset of the Candidate buffer, dispatcher and event merger
document describes. It counts the words still due from each header, turns
them into words to drop at each reset, and requires the source to hold
exactly that many words of the cut candidate (``item boundary``). A dropped
word must not enter the stage model, an overrun word among them must pulse
in the cycle after it is taken, and any other pulse is an error as before.
``link_ready`` must be high in every cycle out of reset in which words are
still to be dropped (``ready while dropping``), and every word that is not
dropped must start an item exactly when no candidate is open. What comes out
after the drops shows any miscount. If the buffer drops one word too few,
that word is taken as a header, an end-of-event word or a stray word, and if
it drops one too many, the next item loses its first word.

The drop phase sends one to four stray words on links 0 to 3, candidates
whose seed and hit words all start with 10 or 11, which must not pulse,
and candidates of 13 to 15 hits with 0 to 3 seeds on link 1, which must
give 24 overrun pulses and go out with the header and hits 0 to 11. The
directed resets then start each from an empty buffer and expect these
counts.

==================================================================  ==========
Reset case                                                          Count
==================================================================  ==========
a header taken at the deciding edge                                 1
a header waiting at the full partition of link 0                    513
a header with neither seeds nor hits waiting at a full partition,   514
and a header staged behind it
all four partitions full, two headers staged on links 0, 2 and 3,   2,055
a header and a stray word on link 1, reset of six cycles
a header, and on link 1 a stray word, behind end-of-event words     1
that wait for a full end-of-event queue
a stray word, or the last of two overrun words, taken at the        0 and 1
deciding edge, reset of four cycles
the eighth beat of a dispatch taken at the deciding edge, or on     2 and 3
the bus in the first cycle of the reset
the last beat of a timeout record taken at the deciding edge, or    0 and 1
held by a low ``tmo_ready`` across the reset
two one-cycle resets with one cycle between them, in which a        5, then 1
header is taken
a reset of 40 cycles followed by traffic                            7, held
==================================================================  ==========

The realignment phase cuts one candidate in each case, with an end-of-event
word, a candidate and a stray word queued behind it. The deciding edge
takes word k of the candidate (the header is word 0), and unless stated the
seed and hit words carry 00 or 01 in bits [35:34], so a word that is not
dropped would pass for a header or an end-of-event word. Each case requires
s + h − k words dropped, the count of the reset, one slot and one stray
pulse afterwards, the end-of-event word passed on, one overrun pulse for
every hit word past the twelfth of the cut candidate, and the candidate
behind dispatched whole.

=====================================================================  ====================  ==========
Cut case                                                               s, h, k               Dropped
=====================================================================  ====================  ==========
header in the older stage place at the deciding edge                   3, 8, 0               11
after one and after five body words, and before the last one           3, 8, 1; 2, 10, 5;    10, 7, 1
                                                                       3, 12, 14
last word taken at the deciding edge, and a zero-word candidate        3, 8, 11; 0, 0, 0     0
seed and hit words of kind 10, and of kind 11                          3, 10, 2; 2, 14, 7    11, 9
full partition, header in the older place (count 513)                  3, 8, 0               11
full partition, header waiting with its first word in the skid         3, 8, 1               10
place (count 513)
full partition, zero-word header waiting with a header of 2 seeds      2, 6, 0; 0, 0, 0      8, 0
and 6 hits, or a zero-word header, behind it (count 514)
a second reset (count 0) before any word is dropped, after one and     3, 12, 2; 1, 13, 0;   13, 14, 13
after four                                                             3, 12, 2
0 to 3 seeds and 13 to 15 hits, k drawn before the overrun words,      s + 12 at most, then  s + h − k
and for 14 and 15 hits among them                                      s + 13 or more
=====================================================================  ====================  ==========

The phase ends with 150 runs in which four links stream three candidates
each at random rates, with such seed and hit words, 13 to 15 hits on three
in ten, stray and end-of-event words, engine and end-of-event stalls. A
reset of 1 to 6 cycles falls at a random point of each run, and in every
third run a second one follows within eight cycles. At the end each link
must have dropped words, overrun words among them, and at least one word
of kind 10 or 11 and one in the first cycle after a reset must have been
dropped.

In the back-to-back case the value is also read after each of the first
five edges, and it must change exactly at the second rising edge after each
deciding edge. The sweep phase puts the deciding edge on each of 25 edges
from an engine's release over one dispatch, which include the start five
cycles before the first beat and all eight beats, and on each of 41 edges
from four cycles before a candidate's deadline to past the last beat of its
timeout record. It ends with 64 resets of one to six cycles at random
points while all four links stream candidates of 10 to 15 hits with stray
and end-of-event words. The start of a slot is not seen at the ports, so
the bench does not know which swept edge it is.

These phases raise and lower ``rst`` at falling edges. Under Verilator a
task woken by a rising edge runs before the other processes of that edge,
so a value it assigns is sampled at the same edge, and the deciding edge of
a reset raised that way is the edge before.

The merger bench (``tb/unit/tb_event_merger.sv``) runs the model's
``short_clone`` and ``three_orders`` cases, then directed events for each
closing rule. The ``three_orders`` event is sent three times after a reset,
with its end-of-event words first, in the middle and last, and the output
must match the model's records as a set and repeat order 0's sequence word
for word. The 257th-track case runs apart under ``+track257``, and the
cases of a link that runs ahead under ``+relock``, each after a reset.

============================  ==================================================================
Event                         What must come out
============================  ==================================================================
600                           link 2 unlocked at opening: closes at once, mask 0100, EVF_UNLOCKED.
                              A later word of link 2 for 600 is dropped with one ``drop_pulse``.
601 (DR-13)                   every link announces, link 1 one candidate that never returns:
                              closes 30,600 to 31,300 cycles after its first word, EVF_DEADLINE
                              and EVF_MISSING. The candidate's result then goes alone.
602 (DR-15)                   link 3 never announces, link 0 has a candidate out: still open
                              3,000 cycles past the skew allowance, closes when the result comes,
                              mask 1000, EVF_SKEW only
603                           link 3 never announces, nothing out: closes after 9,000 cycles
604                           its only result was committed 34,000 cycles earlier: closes at once
                              with EVF_DEADLINE
700 to 763                    1,024 flagged records held (``store_used``), one more goes alone and
                              700 closes with EVF_STOREFULL; the others close normally after
1000 to 1512 (DR-14)          512 events open together, the 513th evicts 1000 (EVF_EVICTED and
                              EVF_MISSING), the other 512 close at their deadline
800 (``+track257``)           257 tracks that share no hit, each taken before the next is sent: the
                              257th goes alone with FLAG_ALONE, the group holds the other 256, and
                              the trailer has EVF_STOREFULL and 257 announced
3200 to 3259 (``+relock``)    every link locked, link 3 sends each event 1,800 cycles (20 steps
                              of 90) before links 0 to 2: each closes normally with all four
                              links, at most 700 cycles after its last word or result
3000 to 3009 (``+relock``)    3000 to 3004 close normally, then link 3 loses lock and 3005 to
                              3009 close on links 0 to 2 with mask 1000 and EVF_UNLOCKED
3010 to 3069 (``+relock``)    link 3 relocks and sends 3030 onward while links 0 to 2 send 3010
                              onward. 3010 to 3029 open on the words of links 0 to 2 (3013 and
                              3021 on their results, sent a step early) and close within 700
                              cycles with mask 1000 and EVF_SKEW. 3030 to 3069 close with all
                              four links. No word is dropped and no record goes alone.
3290 to 3339 (``+relock``)    after a reset link 3 sends 3300 onward while links 0 to 2 send 3290
                              onward. 3290 to 3299 are behind 3300, the first event opened after
                              the reset, so they never open: their 30 words are dropped and their
                              results go alone. 3300 to 3339 close normally.
3340 to 3365 (``+relock``)    link 3 relocks and sends only 3360, with one track. Links 0 to 2
                              send 3340 to 3359, which close within 700 cycles with mask 1000
                              and EVF_SKEW. 3360 closes on the skew allowance with mask 0111,
                              EVF_SKEW and link 3's track. The later words of links 0 to 2 for
                              3360 are dropped (three ``drop_pulse``), their results go alone,
                              and 3360 gets no second trailer. 3361 to 3365 close normally.
============================  ==================================================================

Every event of the ``+relock`` cases must get exactly one trailer. Under
``+fault=reopen`` the bench resets the merger after 3365 and sends 3360 and
3361 again, and under ``+fault=behind`` link 0's word for 3290 comes before
link 3's word for 3300, so that the two-trailer and never-open checks are
each seen to fail.

Records flagged late are not checked in the merger bench, because the late
rule is moving from the merger to the output link. Its output port already
carries ``out_tstamp`` for that.

The engine bench (``tb/unit/tb_fit_engine.sv``) takes the 27 candidates of
the committed mixed cases and compares every result beat with
``fit_dpi_candidate``. It runs in two phases. The first sends every
candidate twice with ``chi2_cut`` at its reset value of 144, while the
table port stand-in waits one request in sixteen and ``res_ready`` is low
one cycle in eight. The stand-in answers a read two cycles after accepting
it, as the table port does. The second sets ``chi2_cut`` to 0 while no context is
busy and sends the 24 twelve-hit candidates ten times over, with
``res_ready`` high and no table wait, so that every candidate takes three
refits and must come back flagged FLAG_CHI2. Each candidate is offered in
the cycle that ``free`` is seen high. The bench records the cycle of every
accepted beat 0 and checks the rule of the Fit engine document (section
Interval between candidates) on the second phase: candidate *k* + 6 is
accepted at most 900 cycles after candidate *k* (the design point), and at
most 1,080 cycles after it (the limit), for every *k* from 6 on. The two
figures are separate checks. The worst single gap between accepts is
printed for information only, because single gaps are uneven by design.
``make tb-engine ENGINE_DIR=rtl/engine_lean`` builds the same bench on the
second engine, in its own folder.

The bench's reset case (``+case=reset``) is written from the Fit engine
document (section Reset) and the Lean fit engine document (section Ports
and reset). ``make tb-engine-reset`` runs it on the first engine and ``make
tb-engine-reset-lean`` on the lean one. In every cycle with ``rst`` high,
``free``, ``tbl_rd_en`` and ``res_valid`` must be low. After every reset the
bench offers a candidate from the first cycle with ``rst`` low, and it must
be taken by the second cycle and come back bit-exact. A candidate taken
before a reset must either have left whole before it or never come out, and
the sink throws away the beats of a message that the reset cuts. The
bench's dispatcher keeps driving the bus in the first reset cycle, as a
registered dispatcher would, and clears it from the second, so the
candidate on the bus then is never sent again. The table stand-in answers
during a reset too.

The case has three phases, all with ``chi2_cut`` 144 and ``pivot_floor``
2,048. The directed phase starts right after power-up with the output never
stalled and no table wait. Candidate A (event 801, ten hits, region 1388)
is taken in cycle 0, ``rst`` is high in cycle 61 only, where A's
accumulation ends in the lean engine, and candidate B (event 53513, seven
hits, region 1736) is offered from cycle 62 and must be taken in cycle 63.
The model makes B a six-hit track without a refit (w0 0x406e01109, w1
0xfc6b80272), and nothing of A may come out. The sweep then measures A
alone and repeats the pair with the reset at every cycle from 0 to ten
cycles past A's last result beat, for lengths of 1, 2 and 3 cycles. Each
point starts after candidate C, whose six hits lie on the x layers only, so
the model flags it FLAG_PIVOT. C leaves sums with a failing pivot in the
engine's stores, as zeros do at power-up, so a fit that reads a store it
has not written shows. Without C, a fit that reads a dropped candidate's
sums can pass every point of the sweep, because the stores then hold the
valid sums of the point before.

The random phase runs 120 resets of 1 to 3 cycles in traffic of the
committed mixed candidates, with ``res_ready`` low one cycle in eight and a
table wait on one request in sixteen. Each run offers one to eight
candidates back to back and one to six more from the reset on, and waits
until those are back. The reset comes at a random cycle, at a chosen beat
of a chosen candidate's load, after a chosen number of beats of a message,
or at a chosen stage of a table read. The phase must see at least 10
resets while a candidate loads, 10 while a message is sent and 10 with a
table read in flight, and one cut message at least. The seed is 1 unless
``+seed=N`` is given, and the phase draws from its own generators, so its
plan does not depend on the engine.

Four fault modes each break one check of the case. ``+fault=early`` looks
for ``free`` in the first cycle after a reset instead of the second,
``+fault=keep`` keeps the candidates in flight across a reset of the random
phase, ``+fault=splice`` keeps the beats of a cut message and
``+fault=forget`` loses the candidate taken in the second cycle after a
reset. ``make tb-checkers`` runs each mode on the engine of
``ENGINE_DIR`` and expects the case to fail.

The table-port bench (``tb/unit/tb_table_port.sv``) fills the 2,048 entries,
then reads on both ports at 80 % of cycles while broadcast writes come at
30 %, for long stretches all on one address. Every value an entry has held is
kept, and each read must return, two cycles after it was accepted, the
value current at acceptance or a later one, whole. A read held by
``rd_wait`` in a write to its own address must return the new entry.
``rd_wait`` must be high on both ports in every write cycle and in no other,
and after a reset in mid-traffic both ports must be served in the first
cycle.

Control and Ethernet benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control and Ethernet benches are written from the Control and Ethernet
document and the Interface document (sections Register access and Where
requests meet). They drive ``ctrl_top`` and ``eth_top`` at their ports, run
in well under a minute each and have the same ``+fault=expect`` mode, which
corrupts one expected table entry in the control bench and one echoed word
of the documented example reply in the Ethernet bench.

The control bench (``tb/unit/tb_ctrl.sv``) boots the block from the flash
model of ``tb/common`` with two table copies of random entries. That model
is never busy, so the bench puts the write-in-progress bit and any other
status bits on MISO while the model answers a read status command. The main
case checks these in order:

* boot: ctrl_rst released 16 cycles after lock (plus the synchronizer), the
  other requests 64 cycles later, no acknowledge to a request made during
  ctrl_rst, and an ID read in the first cycle after it
* every register at its reset value, the unmapped addresses, unused bits and
  writes to read-only registers
* the 2,048 entries written to fit_clk are copy A, and tables_valid rises
  only after the last of them, within 3.2 to 4.5 ms of lock
* each change of the four settings on the fit side is one whole register
  state and arrives within 1 µs, and host table writes land at TABLE_ADDR
  with {HI, LO} while the address wraps
* the 48 counters and four frames-lost totals against the pulses driven,
  with bits 45 to 47 held low as the top level holds them, including pulses
  before boot, which the boot clear must remove, a counter read of each bank
  during increments, which must return a total from inside the read, and
  COUNTER_CLEAR followed at once by a read of each bank
* RESET_DISCARDS at 2,059 before and after COUNTER_CLEAR, and 0x0125 to
  0x012F reading zero
* RESET_HOLD, and RESET_PULSE on all seven domains (start after 1,024
  cycles, length 1,024, bits readable while in progress)
* with the fit_clk reset requested, a table write dropped and counted at
  once with TABLE_ADDR unmoved, a setting held until the reset ends, pulses
  of both banks during the reset, and a pulse of each bank in the first
  fit_clk cycle after it counted
* page read, program and sector erase on the flash model, status read,
  refusal of program and erase below 0x400000 with no chip select at all,
  commands and page buffer accesses while busy, and the sticky bits
* a reload with copy A bad, which must leave copy B, hold a host table write
  until the load has ended and let a clear and a setting through between
  entries, then a reload with both copies bad, which must leave
  tables_valid low and both bad bits set
* the eight clock monitors against clocks of 90 to 150.5 MHz (within
  1 kHz) and a stopped clock, which must read zero
* a table write dropped after 2^19 cycles behind a fit side held in reset
  without a request, and a PLL unlock in mid-operation, after which the
  registers are back at their defaults and the tables load again.

Throughout, the bench checks the register bus handshake (the acknowledge
two or more cycles after the request, one cycle long and never unasked) and
the SPI pins (chip select 40 ns either side of SCK and 160 ns high between
commands, SCK phases of 20 ns, MOSI steady while SCK is high).
``+case=poll`` holds the busy bit and requires the status poll to give up
after 2^22 status bytes with the timeout bit set. ``+case=load_time`` boots
with copy A bad and requires both copies to be read within the 7.4 ms that
the Control and Ethernet document gives for the longest load.
``+case=page`` is the main case with the page buffer's contents also
checked after host writes.

The Ethernet bench (``tb/unit/tb_eth.sv``) puts ``top_rgmii`` and the cell
models in front of ``eth_top``, so every frame goes in and out on the RGMII
pins. The bench's PHY side drives receive nibbles centred between the edges
of an RXC that runs 100 ppm slow, and takes transmit nibbles on the edges of
TXC. Every transmitted frame is checked for its preamble, the 64-byte
minimum, its FCS and a gap of 12 bytes, and every IPv4 frame for its header
checksum, its lengths, its source address and a zero UDP checksum. A
register slave in ctrl_clk answers each access after one to five cycles, or
after a set long time for one address, logs it, and checks that the fields
stay put until its acknowledge. A small model of the protocol gives the
reply and the list of accesses that each request must produce. The main
case runs these requests and frames:

* an ARP request for the port's address, and one for another address
* the documented example (read ID, write SCRATCH), then incrementing, fixed
  and empty commands, requests that must stop at an illegal command, at
  missing write data and past 1,472 bytes, and one that ends at exactly
  1,472 bytes
* requests that must get no reply and cause no access: a bad magic, another
  IP address or port, a bad header checksum, IP options, first and later
  fragments, another MAC address
* requests that must be answered: a broadcast frame, a wrong UDP checksum,
  and a minimum frame whose padding looks like commands
* a datagram that ends inside its first word, which must get no reply, and
  one whose UDP length runs past the end of its frame, whose accesses must
  stop at the frame's end
* frames with a bad FCS, with RX_ER, of 63 and of 1,523 bytes, which must be
  dropped and counted, and one of 1,522 bytes, which must be kept
* the Ethernet registers, an MDIO write and read against a PHY model, two
  hosts whose requests arrive while the first waits on a slow access, and
  nine requests behind a 400 µs access, so that the receive FIFO overflows
* the port counters against the bench's own count, the PHY reset pin 10 ms
  after configuration and under ETH_PHY, a new IP address, and an Ethernet
  reset in mid-traffic.

The spy stream is checked in three parts. Before any host is known, link
3's FIFO must fill, drop whole items and send nothing, and those items must
arrive whole once a host is named. Then all five sources run at two
prescales each, and each source's stream, rebuilt from the stream
positions, must hold exactly every Nth item and nothing else, with the
first-item index right in every datagram and every datagram sent to the most
recent host. A prescale of zero must send nothing. A frame that the
Ethernet reset cuts is set aside and counted, because the specification
does not say what the pins carry then. ``+case=reset_access`` resets the
port while an access is open on the control side and then sends a new
request, and ``+case=reset_first`` starts a frame whose preamble reaches the
receive MAC in the first cycle after its reset.

Top-level bench
---------------

``tb/top/tb_top.sv`` runs one case a build, chosen with ``+case``. Every
case boots the tables from the flash model, waits for all four links to
lock and then disturbs the traffic in its own way.

============  =====================================================================================
Case          Traffic and disturbance
============  =====================================================================================
smoke         120 events in frames of at most 32 words, sent as fast as the links allow. Bad CRCs
              on links 1 and 3, two farm stalls of 15 and 18 µs, and a 2 µs clock stop on link 2,
              which must drop within one frame period and relock by itself.
throttle      120 clean events in full frames, with sources 0 and 2 and then 1 and 3 held as if
              throttled for 60 µs each. No link may drop.
resets        the smoke traffic, with each domain's reset request (rx_sclk of each link, tx_sclk,
              Ethernet, fit_clk) held alone for 2 µs in mid-traffic, 20 µs apart
farmhold      the smoke traffic with a farm throttle held for 500 µs, so records must come out
              flagged late
bigevent      one event of 250 clean candidates of twelve hits and 20 that end flagged, a group of
              1,042 words, then a small event. The group must match the model and leave whole with
              its trailer, and both events must close within 400 µs.
storefull     one event of 280 clean candidates, then a small event. 256 tracks go in the group and
              24 alone, the trailer carries EVF_STOREFULL only, and both events close within 400 µs.
farmstall     110 events of sixteen clean candidates at the full link rate while the farm holds its
              throttle for 480 µs
farmpulse     the farmstall traffic while the farm holds for 20 µs at a time, 24 times, with 2 µs
              between holds
spycount      SPY_PRESCALE 1 (every candidate of each link, no records), then 40 events of sixteen
              candidates at the full link rate
relockahead   after one opening event, 300 events a microsecond with one clean candidate on each
              link at random, link 3 sending each event 20 µs before links 0 to 2. Link 3's clock
              stops for 10 µs at 100 µs, its source keeps its schedule, and the link relocks by
              itself about 125 µs later, 20 events ahead of the others.
relockhold    after one opening event, 360 events a microsecond with three clean candidates on
              every link. The farm holds its throttle from the 20th event for 240 µs, and link 3's
              clock stops for 10 µs from 40 µs into the hold, so link 3 relocks while the queues
              throttle links 0 to 2.
long          2,000 events of the model's mixed mode (78,299 candidates), paced at 391 symbol
              times an event, which is 6.0 M candidates/s. All four sources are held for 400 µs
              twice, so that their backlog goes out at full link rate until the image throttles
              it, and link 3's clock stops for 400 µs in between.
shortevents   After an opening event without candidates, the farm holds its throttle for 480 µs.
              Six events of 48 clean candidates (twelve a link) fill the output FIFO, and 600
              events follow in which each link carries, with probability 0.15, one candidate of 6
              to 12 hits and otherwise only its end-of-event word. Then 1,200 more such events
              while the farm holds for 20 µs at a time, 24 times, with 2 µs between. The sources
              go on starting frames for 4 µs after their throttle rises.
clockstop     100 events, each of twelve clean candidates on link 3 and zero or one on each other
              link, sent at once, so that link 3 sends full frames back to back. 20 µs after the
              first, link 3's clock stops for 10 µs with its source paused.
clockstop23   the clockstop traffic with a stop of 23 µs
clockstopall  an event of three clean candidates a link every microsecond for 600 µs, more
              than the engines take, and a 10 µs stop of link 3's clock with its source paused
              300 µs into it. With the first engine the partitions have not reached their
              throttle mark by then, and links 0 to 2 are throttled after the stop.
============  =====================================================================================

Every case requires every event outside a disturbance to match the model
exactly, every event to get its trailer, a clean output link with frames at
most 4 µs apart, and no bad flash command. The farm cases cannot be compared
with the model record for record, so each of their events is checked for
the rules that hold under any stall: a trailer, exactly one record for each
candidate that the ghost stage did not remove (a track, flagged or timeout
record, in the group or alone), every record equal to the model's but for
FLAG_ALONE and FLAG_LATE, the trailer's counts, and FLAG_LATE on every
record that leaves more than 405 µs after its candidate's last word and on
none before 394 µs. Counters 27 and 32 to 35, read over UDP at the end,
must show no dropped frame. A trailer's link mask may hold only links whose
end-of-event word left its source at least 90 µs after the event's first,
the skew allowance less a frame period and the receiver's delay. The spycount case requires counter 30 plus the
spy candidates received to equal the candidates sent, with no frame
dropped. The bench's Ethernet host (``tb/common/tb_eth_host.sv``) sends the
register reads and writes and takes the spy stream apart by position. The long case also requires
every record within 400 µs of its candidate's last word, no overflow of the
buffer or of a receiver's FIFO, and no timeout record.

The shortevents case is checked as the farm cases are, and it also requires
FLAG_LATE on every record whose first word reaches the output pins more than
400 µs after its candidate's last word left the source, every candidate
committed to its partition within 5 µs of its last word (line 1 of the
latency budget), and no link port held (``link_valid`` high and
``link_ready`` low) for more than 4 fit_clk cycles in a row while the output
FIFO is full and so stops the merger. The records do not carry their commit
time, so the bench reads it inside the image from the dispatch bus and the
timeout port, where the buffer passes the commit timestamp on, and it reads
the link ports and ``rec_ready`` of ``trkfit_top`` there too. The clockstop
cases lose link 3's frames during training without the model knowing it, so
their events are not compared with the model. Besides a clean output link,
they require link 3 to lose lock during the stop and to lock again within
135 µs of its clock's return (Specification, section Link loss and relock).
From then on the link must keep its lock and count no CRC error, and it must
count good frames and deliver a record equal to the model's, but for
FLAG_ALONE and FLAG_LATE, for every candidate whose last word left the source
5 µs or more after the lock. No other link may lose lock. The lock losses,
CRC errors and good frames are counted on the receivers' status pulses
inside the image, and counters 0 to 19 are read at the end for the log.
These cases use probes that the netlist does not have, so they fail at gate
level.

The relock cases check every event after the opening one by the same
rules, with link 3's words and candidates left out where they were sent
while link 3 was unlocked. Every event must get exactly one trailer, and
every candidate of links 0 to 2 must leave once as the model's record, in
its event's group. Such a record may go alone in two cases only: after a
deadline close (EVF_DEADLINE), or when the trailer leaves its link out with
EVF_SKEW and the link's end-of-event word left its source 90 µs or more
after the event's first word that reached the image. Link 3's word counts
as having reached the image only when the trailer shows that link 3
announced. The bench prints how often each of the two was used. Counter 36,
read before the events and after them, must have counted every such late
word, and beyond them at most one word of link 3 for each event that closed
without link 3 although its word may have reached the image. An event whose
link 3 word left its source 8 µs (two frame periods) or more after the
relock must have link 3 announced and its candidates in the group.
FLAG_LATE is checked as in the farm cases.

In relockahead, which has no farm hold, an event opens within a few
microseconds of the words of links 0 to 2, so the events whose link 3 word
was lost are also sorted by when they opened. One that opened while link 3
was unlocked (the words of links 0 to 2 sent from 4 µs after the loss of
lock to 10 µs before the relock) must close with mask 1000 and EVF_UNLOCKED
and without EVF_SKEW. One that opened after the relock (those words sent
4 µs or more after it) must close with mask 1000 and EVF_SKEW and without
EVF_UNLOCKED. From 12 µs after the relock, link 3's word for a later event
has been taken before such an event opens, so it must also close within
50 µs of the last of those words, well inside the skew allowance. Every
record must leave within 400 µs.

In relockhold link 3's throttle pin is sampled every 100 ns during the farm
hold. Wherever link 3 has been unlocked and at least one of links 0 to 2
throttled for 1 µs or more, the pin must be high. Links 0 to 2 are
throttled from about 108 µs after link 3 loses lock, so the pin is checked
over the last 30 µs of its 139 µs without lock.

The model's sources start once the image drives all four throttle pins
high. The throttle registers start high at configuration, so this is at
time zero. When they started low, until fit_clk's first edge at 0.711 µs,
a source that started at time zero sent its first frame into a receiver
that had not trained yet, and the first six events were lost without the
model knowing it. The bench still waits for the pins, and also checks that
every throttle pin stays high from then until the tables are valid. The
long case starts its paced stream only once the links have locked, so that
no backlog of the 4 ms boot comes before it.

A tx_sclk reset cuts the output frame in progress. The lanes then carry
broken codes for a moment and the next frame starts more than 4 µs after the
last one (7 code errors and a gap of 6.39 µs in the resets run). The bench
excuses the output link's code, format and CRC errors and the frame gap
that arise in the 22 µs from the reset request, and prints what it excused.

``make tb-top ENGINE_DIR=rtl/engine_lean`` builds the image with the second
engine in a folder of its own, and so does ``make tb-coverage``. Neither
was run with the second engine.

The four-state bench (``tb/top/tb_x4state.sv``) runs ``trkfit_top`` in
Icarus 13 with idle links and Ethernet and an erased flash. From 2 µs after
the last PLL domain leaves reset, it samples every output pin and the
valids, readies, lasts, throttles and table waits between the units on
1,800 fit_clk edges. It uses its own tally, because Icarus refuses the
``inout`` argument of ``tb_pkg``, and ``tb/scripts/vvp_run.sh`` takes the
verdict from its closing line, because vvp exits with 0 after ``$finish``.
``+fault=x`` plants an unknown among the sampled values.

``make tb-coverage`` builds each bench again with ``--coverage-line``, runs
it, and ``tb/scripts/coverage_summary.py`` merges the data with
``verilator_coverage`` and counts the lines of files under ``rtl/`` by unit
against the 90 % target. A bench that fails still counts, and a bench that
leaves no data fails the summary. ``make tb-coverage-selftest`` runs the
summary on made-up data at 50 % and 95 % and on an unparsed line.

The gate-level smoke case is ``tb_top`` built with ``TB_GATE``. It reads
the flash clock from a top-level net ``flash_sck`` and takes the tables as
valid once every throttle pin has fallen. Lock is not visible in a netlist,
so the smoke case's drop and relock checks are left out there and say so
in the log, and the domain-reset cases fail at gate level.

Tests
-----

========================  ==========================================================  ===================  ============
Target                    What is checked                                             Covers               Status
========================  ==========================================================  ===================  ============
tb-selftest               8b/10b disparity, run length, comma and unique decoding     bench models         passes
                          of every code and code pair, known codes, the CRC-32
                          check value, flash reads and protection, the scoreboard,
                          and a loopback from source to sink with drift, skew,
                          short frames, a throttle, two bad CRCs, a clock stop and
                          a lane slip, centred and edge-aligned
tb-checkers               each planted fault is caught (see below)                    every checker        passes
tb-unit-faults            the buffer, merger and table benches each fail on their     unit benches         passes
                          corrupted expectation
tb-engine                 every candidate of the committed mixed cases against        acceptance, DR-02    passes
                          ``fit_dpi_candidate``, twice, with table waits and output
                          stalls, then 240 candidates with three refits each, the
                          six-candidate accept rule at 900 and at 1,080 cycles
tb-engine                 the same bench with ``ENGINE_DIR=rtl/engine_lean``          second engine        fails at 900
tb-engine-port,           beat k of a candidate, k from 1 to 7, also has                interface            passes
tb-engine-port-lean       ``disp_first`` high, with free high and low; 42
                          candidates back whole and bit-exact, on each engine
tb-engine-reset,          ports low in every reset cycle, a candidate taken by the    interface            passes
tb-engine-reset-lean      second cycle after each reset and bit-exact, nothing of a
                          candidate taken before it; a directed reset, a sweep of
                          the reset's cycle and length over a candidate's whole
                          time in the engine, and 120 random resets in traffic
tb-shared-solve           the lean engine's solve unit against the model's solve,     DR-41 to DR-51       passes
                          from its port contract: drain timing, 8,350 solves of
                          generated and pivot-edge sums at five floors, six
                          contexts loaded back to back, a solve alone within 130
                          cycles, two resets with solves in flight
tb-shared-solve-fault     the same bench with one planted wrong expectation           the checker          passes
tb-table                  reads of both ports against broadcast writes on one         DR-12                passes
                          address, waits, latency, whole entries, reset
tb-buffer                 oldest first, dispatch beats, engine choice, timeouts at    DR-10, DR-11,        passes
                          the deadline, throttle at 352 and 288, full partition,      interface
                          the two-word link port stage against ``link_ready``,
                          end-of-event port and a word waiting behind it, wrap
                          with a long stall, stray and overrun pulses, the reset
                          count in directed cases and sweeps, realignment after a
                          reset in 35 cut cases and 150 streaming runs (715
                          resets in all)
tb-merger                 short clone, three orders, unlocked link, deadline with     DR-06, DR-07, DR-13  passes
                          a lost candidate, skew, lone result, store full, window     to DR-15
                          of 512 and eviction, trailers
tb-merger-track257        the 257th track of an event goes alone, and its event       interface            passes
                          gets EVF_STOREFULL
tb-merger-skew            end-of-event words that arrived together but are taken      DR-57                passes
                          12,000 cycles later, past the deadline or out of arrival
                          order are not marked late; a word that arrived 9,500
                          cycles after the first is
tb-merger-relock          link 3 relocks 20 events ahead of links 0 to 2: the events  DR-58                passes
                          between open with link 3 missing and close at once, the
                          newest event never moves back, nothing behind the first
                          event after a reset opens, and with every link locked a
                          lead of 20 µs changes nothing
tb-link                   training, throttle pin, full and short frames, two bad      DR-03, DR-09, DR-17  passes
                          CRCs, lock loss on a stopped clock and on a slipped lane
                          within one frame period, relock, reset of each side alone
tb-link-stray             a lone /A/ on lanes 1 and 2 followed by code errors, and    DR-03, DR-17         passes
                          lane 0's /A/ five symbol times early, each right after a
                          relock under full frames and in steady operation. Each
                          must give a good frame within one frame period plus the
                          relock time, lose lock at most once and never after that
                          frame, and then deliver every word with no CRC error
tb-top                    smoke case (see Top-level bench)                            acceptance, DR-03,   passes
                                                                                      DR-09, DR-13
tb-top-throttle           full frames with long source throttles, no drop             DR-03                passes
tb-top-resets             each domain reset alone in mid-traffic                      DR-09                passes
tb-top-farmhold           a farm hold of 500 µs, late flags                           DR-10                passes
tb-top-bigevent           a group of 1,042 words leaves whole                         DR-52                passes
tb-top-storefull          280 tracks, 256 in the group and EVF_STOREFULL              DR-52                passes
tb-top-farmstall          a farm hold of 480 µs at full link rate, no frame dropped   DR-53, DR-57         passes
tb-top-farmpulse          24 farm holds of 20 µs, no frame dropped                    DR-53                passes
tb-top-spycount           counter 30 counts every spy candidate dropped               DR-54                passes
tb-top-relockahead        link 3 relocks 20 µs ahead of links 0 to 2: every event     DR-58                passes
                          closes once with their records in its group, no word
                          dropped, and the events link 3 skipped close at once
                          with EVF_SKEW
tb-top-relockhold         link 3 relocks during a farm hold of 240 µs that throttles  DR-58, DR-65         passes
                          links 0 to 2: every event gets one trailer, only late
                          words are dropped, and link 3 is throttled with them
                          while it is unlocked
tb-top-long               6.0 M candidates/s of mixed events with bursts until        DR-04, DR-08, DR-11  fails
                          throttled and a link dropped, latency, overflow, timeouts
tb-top-shortevents        events of 1 to 17 words a link at the full link rate while  DR-60, latency       passes
                          the farm stops the merger: no dropped frame, FLAG_LATE
                          past 400 µs, commits within 5 µs, no link port held
tb-top-clockstop,         a clock stop of 10 or 23 µs on a link that sends full       link relock          passes
tb-top-clockstop23        frames: relock within 135 µs, then no lock loss or CRC
                          error, good frames again, no other link dropped
tb-top-clockstopall       the same with every link sending more than the engines      link relock          passes
                          take
tb-gate-smoke             the smoke case on the synthesized netlist                   sign-off             passes (d4442c1)
tb-x4state                no unknown pin or unit control after reset, in Icarus       sign-off             passes
tb-coverage               line coverage of the RTL over the benches, target 90 %      sign-off             passes
tb-coverage-selftest      the coverage summary on made-up data                        summary script       passes
tb-ctrl                   boot, reset values, register map, settings and table        DR-09, interface     passes
                          writes, table loads and reloads, 48 counters, resets,
                          flash commands, golden guard, clock monitors, PLL unlock
tb-ctrl-poll              status poll giving up after 2^22 bytes                      interface            passes
tb-ctrl-load-time         a boot that reads both copies, within 7.4 ms                interface            passes
tb-ctrl-page-buffer       the main case with the page buffer's contents checked       interface            passes
tb-ctrl-fault             the control bench fails on its corrupted table entry        control bench        passes
tb-eth                    RGMII frames both ways, ARP, the register protocol's        DR-09, interface     passes
                          replies, stops and silent cases, dropped frames, MDIO,
                          FIFO overflow, spy streams and prescales, Ethernet reset
tb-eth-reset-access       a new request after an Ethernet reset that cut an access    interface            passes
tb-eth-reset-first        a frame starting in the first cycle after the reset         DR-09                passes
tb-eth-fault              the Ethernet bench fails on its corrupted example reply     Ethernet bench       passes
========================  ==========================================================  ===================  ============

``make tb-top-cases`` runs the throttle, resets and farmhold cases, each
under its own target, so that one failing case does not hide the others.

Planted faults
~~~~~~~~~~~~~~

``make tb-checkers`` runs each checker once on a bad input and requires it to
fail with a failed check, not a crash. The faults are a changed 8b/10b code,
a wrong CRC, one flipped word in the loopback's expected stream, one
corrupted flash byte, an extra expected record in the scoreboard, one
flipped result bit in the engine bench, one flipped output word on its way
to the model in the top-level bench, and in ``make tb-unit-faults`` one
corrupted expectation in each unit bench and, in the merger bench, the
256th track expected alone instead of the 257th (``+fault=track``). ``make
tb-x4state-fault`` plants an unknown in the four-state bench. ``make
tb-ctrl-fault`` and ``make tb-eth-fault`` require the control and Ethernet
benches to fail on their corrupted expectation, and on the check that reads
it, and both did. In the last run every fault was caught. The top-level
fault does not show the fault alone in that run, because the smoke case failed by itself on the RTL of
the run (see Known misses). The long case's overflow and timeout checks
were seen to fail in its own run. The boot throttle check has not been seen
to fail.

``make tb-checkers`` also runs the shortevents case with ``+fault=probes``,
which takes one candidate from those committed, counts one record without a
send time and clears the cycles with the output FIFO full, and the
clockstop case with ``+fault=nostop`` (link 3's clock keeps running),
``+fault=otherlink`` (link 0's clock stops with link 3's) and
``+fault=relock`` (the clock's return is taken 20 µs early). Each of these
must fail the check that it aims at. On the RTL of f72be52 every one did,
besides the checks that fail there anyway, but the runs were started with
``tb/scripts/run_test.sh`` and not through ``make tb-checkers``, which only
sees that a run fails.

Disturbed events
~~~~~~~~~~~~~~~~

The model knows which candidates a bad CRC destroys, but not what a lock
loss or a domain reset does to the events that are open at the time. The
top-level bench therefore excuses an event that differs from the model when
its trailer left between the start of a disturbance and 400 µs after the
disturbance ended, and an event without a trailer only after a fit_clk
reset, which by the specification gives no trailer. Every other event must
match exactly, and the bench prints how many were excused.

Results
-------

The figures below come from runs of the working tree, with the RTL as it
stood during each run, and every run used a scratch build folder
(``TB_BUILD``), which changes no figure. The RTL of the output link, the
merger, the candidate buffer and PLL 2 changed between the first and the
second group of top-level runs, so the table gives both. The third group
ran after the second group's two faulty changes (PLL 2's new phase and the
buffer's registered link ports) had been taken out again. The fourth group
ran on the RTL that is committed now, after the output link's per-record
commit, the end-of-event queues, the merger's skew allowance on arrival
times, counter 30, the receivers' registered clock controls and the
engines' port rule (f608c58 to f9383b9, and 7e68605 for the full-length
run). The fifth group ran on 245216b to 2b185f0, after the end-of-event
queues in EBR, the merger's window rules for events behind the newest, the
receivers' deskew and realignment and the unlocked link's throttle. The
sixth group ran on d4442c1, after the engines' reset terms.

================================================  ====================  ====================================================
Run                                               Result                Notes
================================================  ====================  ====================================================
make tb-selftest                                  34 passed, 0 failed   both clock phases, about 1 s each (earlier run)
make tb-buffer                                    198 passed, 0 failed  On the buffer that realigns after a reset (Candidate
                                                                        buffer, dispatcher and event merger, section Reset),
                                                                        8 s. Seeds 1 to 20 (``+verilator+seed+N``) pass. The
                                                                        bench before its realignment phase, whose link
                                                                        drivers dropped the rest of a cut candidate
                                                                        themselves, failed 28 of 81 checks on this buffer. A
                                                                        wrapper around the buffer, kept out of the
                                                                        repository, follows the rule itself and makes it
                                                                        drop one word too many after a reset (99 checks
                                                                        fail), one too few by feeding it an extra word in a
                                                                        gap of the link (21), one more when a word was taken
                                                                        at the deciding edge (89), hold ``link_ready`` low
                                                                        in the first cycle after a reset (108), pulse
                                                                        ``stray_pulse`` for dropped words of kind 10 or 11
                                                                        (17), drop or delay the overrun pulses of dropped
                                                                        words (63, 59), add one to the count once a word is
                                                                        dropped (105) or at a reset that falls while words
                                                                        are due (73), or lose the first word after power-up
                                                                        (21). Passed through unchanged it passes. Copies of
                                                                        the bench fail as well when they expect one word
                                                                        fewer dropped (109 checks), one more in the cut
                                                                        cases (32), when their headers announce one hit
                                                                        fewer than is sent (136, with ``item boundary``), or
                                                                        when their link drivers drop the cut words
                                                                        themselves (125, with the totals of dropped words).
                                                                        Before the realignment the bench had 81 checks and
                                                                        passed on seeds 1 to 40. On that bench the buffer of
                                                                        d7ca128, with its missing pulses tied low, failed 30
                                                                        checks: headers taken at the deciding edge or staged
                                                                        at a port are not counted, the count shows a cycle
                                                                        early and no word pulses. Wrappers around the buffer
                                                                        of the time that add one to the count, delay it a
                                                                        cycle, zero it during ``rst``, drop its bit 11, mask
                                                                        the stray pulses with ``rst``, delay them, swap two
                                                                        links' pulses or keep one overrun pulse of a run
                                                                        failed 3 to 21 checks each. In an earlier run a copy
                                                                        of ``buf_partition.sv`` whose ``port_ready`` ignored
                                                                        the skid register failed ``link stage``, and one
                                                                        whose ready also fell with one word staged failed
                                                                        ``link_ready low``.
make tb-merger                                    42 passed, 0 failed   1.4 s
make tb-merger-track257                           23 passed, 0 failed   256 tracks in the group, the 257th alone
make tb-table                                     9 passed, 0 failed    earlier run, and again inside ``make tb-coverage``
make tb-unit-faults                               4 passed, 0 failed    inside ``make tb-checkers``
make tb-engine                                    13 passed, 0 failed   every result bit-exact in both phases, 240 of 240
                                                                        flagged FLAG_CHI2. Six accepts at most 822 cycles
                                                                        (137.0 a candidate), single gap at most 784. Mixed
                                                                        cases: single gap 334, six 565.
make tb-engine ENGINE_DIR=rtl/engine_lean         12 passed, 1 failed   every result bit-exact, 240 of 240 flagged. Six
                                                                        accepts at most 1,052 cycles (175.3 a candidate),
                                                                        single gap at most 892; the 900-cycle design
                                                                        point fails (commit e5178a9)
make tb-shared-solve                              41,176 passed,        one solve alone 113 cycles; 2,400 loaded solves
                                                  0 failed              mean 173.4 and at most 203 cycles
make tb-link                                      20 passed, 0 failed
make tb-link-stray                                39 passed, 0 failed   4 s to run; 19 passed, 20 failed before the fix
                                                                        (deskew in step with lanes symbols apart, then a
                                                                        lock loss at every /A/ and no good frame in 50 µs)
make tb-x4state                                   2 passed, 0 failed
make tb-top, first group                          13 passed, 0 failed   119 events exact, 1 inside a disturbance, 326
                                                                        records matched, largest latency 342.9 µs
make tb-top-throttle, first group                 12 passed, 0 failed   1,185 candidates, 120 events exact, largest latency
                                                                        105.9 µs
make tb-top-resets, first group                   25 passed, 0 failed   46 exact, 74 inside a disturbance, excused at the
                                                                        tx_sclk reset: 7 code errors and a 6.39 µs gap
make tb-top-farmhold, first group                 12 passed, 0 failed   38 exact, 82 inside the hold, largest latency
                                                                        532.4 µs, records flagged late
make tb-top-long                                  13 passed, 1 failed   see Known misses
make tb-top, second group                         12 passed, 1 failed   4 output code errors at 2,084 µs, before any record
make tb-top-throttle, second group                10 passed, 2 failed   78 events differ, 4 output code errors
make tb-top, third group                          13 passed, 0 failed   both changes of the second group taken out again
make tb-top-throttle, third group                 12 passed, 0 failed
make tb-top-resets, third group                   25 passed, 0 failed
make tb-top-farmhold, third group                 12 passed, 0 failed
make tb-buffer, fourth group                      205 passed, 0 failed  end-of-event queue marks and full queue
make tb-merger, fourth group                      45 passed, 0 failed
make tb-merger-skew                               39 passed, 0 failed   30 passed, 9 failed before the fix
make tb-engine-port, both engines                 10 passed, 0 failed   7 passed, 3 failed before the fix (28 results for
                                                                        42 candidates)
make tb-engine-reset                              20 passed, 0 failed   d4442c1. Sweep of 1,149 points (A's last beat in
                                                                        cycle 372), 2 s to run and 21 s with the build.
                                                                        16 passed, 4 failed before the fix (ports high in
                                                                        the first cycle of 1,258 resets, a dropped
                                                                        candidate's message after 8 of 120 random resets)
make tb-engine-reset-lean                         20 passed, 0 failed   d4442c1. Sweep of 750 points (A's last beat in
                                                                        cycle 239). 17 passed, 3 failed before the fix (B
                                                                        flagged FLAG_PIVOT after a one-cycle reset in
                                                                        cycle 61). ``tb-engine``, ``tb-engine-port`` and
                                                                        both lean runs give the same figures as before but
                                                                        for the first engine's worst single gap (781
                                                                        cycles, 785 with the stand-in answering a cycle
                                                                        later)
fault modes of the reset case, both engines       8 runs failed         as they must, on d4442c1: ``early`` 17 passed, 3
                                                                        failed, ``keep`` 19 and 1, ``splice`` 17 and 3,
                                                                        ``forget`` 16 and 4 on each engine, each on the
                                                                        checks it aims at (inside ``make tb-checkers`` for
                                                                        the first engine, with ``run_test.sh
                                                                        --expect-fail`` for the lean one)
make tb-out-link, fourth group                    74 passed, 0 failed   with the eight runs of a cut record
make tb-top, fourth group                         13 passed, 0 failed   119 events exact, 1 inside a disturbance
make tb-buffer, fifth group                       209 passed, 0 failed  1,024-entry queue with number and epoch entries, a
                                                                        port stall of at most two cycles with the throttle
                                                                        low, an unlocked link throttled with the locked ones
make tb-link, fifth group                         21 passed, 0 failed   the throttle pin of an unlocked link follows its
                                                                        request
make tb-merger, fifth group                       45 passed, 0 failed   with tb-merger-skew 39 and tb-merger-track257 26
make tb-top, fifth group                          13 passed, 0 failed   119 events exact, 1 inside a disturbance
make tb-top-throttle, fifth group                 12 passed, 0 failed   2b185f0
make tb-top-resets, fifth group                   25 passed, 0 failed   2b185f0
make tb-top-farmhold, fifth group                 12 passed, 0 failed   2b185f0
make tb-top-long, fifth group                     13 passed, 1 failed   2b185f0, 9 events differ, see Known misses
make tb-top-long, sixth group                     13 passed, 1 failed   d4442c1, the same 9 events as on 2b185f0, largest
                                                                        latency 363.7 µs, 10 min
tb-top-long, ``ENGINE_DIR=rtl/engine_lean``       14 passed, 0 failed   d4442c1, 1,900 exact, 100 inside a disturbance,
                                                                        largest latency 352.7 µs, 16 min with the build
make tb-top-resets, sixth group                   25 passed, 0 failed   d4442c1: 46 exact, 74 inside a disturbance; with
                                                                        the lean engine 47 and 73
tb-gate-smoke, ``ENGINE_DIR=rtl/engine_lean``     13 passed, 0 failed   d4442c1 netlist: 119 exact, 1 inside a
                                                                        disturbance, 326 records matched, largest latency
                                                                        344.7 µs, 45 min with the build
five cases, ``ENGINE_DIR=rtl/engine_lean``        passes                fde1aeb, 15 min for all five: tb-top-long 14
                                                                        passed (1,900 exact, 100 inside a disturbance,
                                                                        largest latency 352.7 µs), shortevents 31,
                                                                        relockahead 28, relockhold 26, clockstopall 20
make tb-top-bigevent                              20 passed, 0 failed   no group and no trailer before the fix
make tb-top-storefull                             21 passed, 0 failed   24 alone, EVF_STOREFULL; no trailer before the fix
make tb-top-farmstall                             25 passed, 0 failed   555 alone, 1,152 late, 485 timeouts, no frame
                                                                        dropped; 14 frames a link dropped before the fix
make tb-top-farmpulse                             25 passed, 0 failed   no frame dropped; 3 a link before the fix
make tb-top-spycount                              27 passed, 0 failed   325 counted of 445 dropped before the fix
make tb-merger-relock                             78 passed, 0 failed   3 s. Before the fix 66 passed, 12 failed: 3010
                                                                        to 3029 and 3340 to 3359 got no trailer, 120 words
                                                                        of links 0 to 2 dropped, 68 records alone
make tb-top-relockahead                           28 passed, 0 failed   2 min. Before the fix 23 passed, 5 failed: 19
                                                                        of 300 events without a trailer, counter 36 at 57,
                                                                        26 records of links 0 to 2 alone
make tb-top-relockhold                            26 passed, 0 failed   2 min 14 s: link 3's pin high for all 30 µs checked;
                                                                        the skew exception used for 1 word and 3 records,
                                                                        the deadline exception for 5 events. Before the
                                                                        window fix 22 passed, 4 failed (27 of 360 events
                                                                        without a trailer, 243 records of links 0 to 2
                                                                        alone), and before the throttle rule 25 passed, 1
                                                                        failed (pin low for all 28 µs)
make tb-top-long, fourth group                    13 passed, 1 failed   see Known misses
make tb-coverage, earlier run                     6 passed, 1 failed    84.8 % of 4,838 lines, table below
make tb-checkers                                  passes                every planted fault caught, 16 min 19 s on d4442c1
                                                                        with the reset case's four modes (15 min 12 s on
                                                                        811ad76 before them)
make tb-coverage-selftest                         3 passed, 0 failed    earlier run
make tb-ctrl                                      204 passed, 0 failed  30 s, and 100 s to build. Bench copies that lose
                                                                        ``stat_pulse`` bit 44, count bit 45, drop bit 11
                                                                        of ``reset_discards``, swap neighbouring
                                                                        second-bank addresses, read 0x0129 as 1 or
                                                                        expect COUNTER_CLEAR to keep the second bank
                                                                        fail 1 to 4 checks each.
make tb-ctrl-poll                                 4 passed, 0 failed    gave up after 4,194,304 status bytes and 1.594 s
                                                                        of simulated time, 5 min 35 s and 7 min 12 s
make tb-ctrl-load-time                            4 passed, 0 failed    both copies read in 7,381 µs (7,955 before the fix)
make tb-ctrl-page-buffer                          176 passed, 0 failed  174 passed, 2 failed before the fix
make tb-ctrl-fault                                1 passed, 0 failed    entry 1000 reported wrong after each of four loads
make tb-eth                                       97 passed, 0 failed   6 s, and 56 s to build
make tb-eth-reset-access                          5 passed, 0 failed    2 passed, 3 failed before the fix
make tb-eth-reset-first                           2 passed, 0 failed    1 passed, 1 failed before the fix
make tb-eth-fault                                 1 passed, 0 failed    the example reply reported wrong
make tb-coverage                                  9 passed, 0 failed    97.0 % of 5,115 lines on d4442c1, table below,
                                                                        11 min with the builds
make tb-top-shortevents                           31 passed, 0 failed   144 s: no frame dropped, every candidate committed
                                                                        within 3.91 µs of its last word, ports held at most
                                                                        1 cycle, 0 of 981 records past 400 µs. Before the
                                                                        fix 27 passed, 4 failed: ports held up to 31,312
                                                                        cycles, 499 of 1,388 candidates committed more
                                                                        than 5 µs late (up to 379.90 µs), 9 records past
                                                                        400 µs without FLAG_LATE, 30 trailers masking links
                                                                        whose word was not late
make tb-top-clockstop                             20 passed, 0 failed   link 3 locks again within 135 µs of its clock's
                                                                        return and then carries good frames. Before the fix
                                                                        17 passed, 3 failed: 79 lock losses, 78 CRC errors
                                                                        and no good frame after the relock
make tb-top-clockstop23                           20 passed, 0 failed   17 passed, 3 failed before the fix
make tb-top-clockstopall                          20 passed, 0 failed   17 passed, 3 failed before the fix (149 lock
                                                                        losses, no good frame)
fault runs of shortevents and clockstop           4 runs failed         as they must, each on the check it aims at;
                                                                        started with ``tb/scripts/run_test.sh
                                                                        --expect-fail`` and the command lines of the target
================================================  ====================  ====================================================

Line coverage from ``make tb-coverage`` on the tree of d4442c1, which runs
every bench once: the unit benches, the smoke case of the top-level bench,
and the main cases of the control and Ethernet benches. Every bench passed,
and so did the summary, in 11 minutes 39 s. The engine bench runs its
default case there, not the reset case. The last column is the run of
2b185f0 (96.9 % of 5,112 lines), before the engines' reset terms. The
common cells lost coverage as their line count grew in an earlier change,
and which of their lines are not hit was not traced.

=========  =====  =====  =======  =======
Unit       Lines  Hit    Covered  Earlier
=========  =====  =====  =======  =======
buffer     344    344    100.0 %  100.0 %
common     169    146    86.4 %   86.4 %
ctrl       666    652    97.9 %   97.9 %
engine     1,697  1,638  96.5 %   96.5 %
eth        810    799    98.6 %   98.6 %
link       375    356    94.9 %   94.9 %
merge      781    765    98.0 %   98.0 %
outlink    259    245    94.6 %   94.6 %
top        14     14     100.0 %  100.0 %
all        5,115  4,959  97.0 %   96.9 %
=========  =====  =====  =======  =======

In the earlier run the control and Ethernet benches had lifted the control
block from 64.5 % to 99.5 % and the Ethernet port from 41.1 % to 98.7 %.
The lines they missed then were default branches of state machines, the
poll timeout's sticky bit, which only ``make tb-ctrl-poll`` sets (the
coverage run leaves it out for time), a preamble byte other than 0x55, a
frame that ends inside its own header, which the 64-byte minimum rules
out, and two lines of the transmitter.

Top-level smoke runs
~~~~~~~~~~~~~~~~~~~~

The earlier finding that no record left the output link came from the
bench itself. The block that hands output words to the model declared its
word with ``pop_front()`` as the initializer. In a static block such an
initializer runs once at time zero, so the queue never shrank, the loop
never ended, and simulated time stopped at the first output frame that
carried words (just under 4 ms, when the tables had become valid). The run
then hit the 900 s limit with only its first line printed. With the word
assigned on its own line, records flowed and the run ended with six events
without a trailer. Those were events 0 to 5, which every source had sent in
its first frame at time zero, before the image drove its throttle pins and
long before the receivers had trained. The sources now start once the
pins are high.

=================================  =================================  ===================================
make tb-top                        Before                             After both fixes
=================================  =================================  ===================================
closing line                       none, time-out after 900 s         13 passed, 0 failed
events exact                       none checked                       119 of 120
records matched                    none                               326
largest latency                    not known                          342.9 µs
=================================  =================================  ===================================

Known misses
------------

* The full-length run fails one check with the first engine (``make
  tb-top-long``, 13 passed, 1 failed) and passes all 14 with the lean
  engine on d4442c1. On d4442c1, as on 2b185f0, 1,891 of 2,000 events match the model exactly, 100
  fall inside a disturbance and 9 differ in their trailer (171, 803, 1020,
  1025 to 1027 and 1029 to 1031), with 9 records sent alone. There is no overflow,
  timeout or late record, and the largest latency is 363.7 µs. On 7e68605, 1,874 of 2,000 events match the model exactly, 101
  fall inside a disturbance and 25 differ, all in their trailer only. 24
  carry EVF_STOREFULL, because the 1,024-record track store was full and one
  to nine of their records went alone: events 145 to 170, in the backlog
  after the first burst, and 1020 to 1031, a run of events of about 200
  tracks. Event 171 closed at its deadline with EVF_MISSING. There is no
  overflow, timeout or late record, and the largest latency is 377.2 µs. On
  c8b5b59 only the run at 1011 to 1031 differed (8 events). The same tree
  with the candidate buffer of 5ff73aa, which has no end-of-event queue,
  gives 10 differing events, all in 144 to 170, so which events fill the
  store moves with the timing of the backlog; why was not traced. On
  37a449e, at 6.0 M candidates/s of the model's mixed events, with two bursts until throttled and link 3's clock stopped for 400 µs,
  1,898 of 2,000 events match the model exactly and the rest fall inside a
  disturbance but for two, which close at their event deadline during the
  backlog after a burst. There is no overflow, no timeout record and no
  late record, the output link is clean, and the largest latency is
  380.8 µs against 400 µs (398.4 µs in a run of the tree of df83674 with
  the merger's parked lone record). Which two events differ moves with
  small timing changes. The mixed mode has runs of events above the
  specification's assumed 170 tracks (DR-39), and in an earlier run of the
  same case eight events of 150 to 219 tracks found the 1,024-record track
  store full. Three causes were found and fixed on the way: the merger's
  walk (about 3.0 M records/s on mixed events before DR-25), a second lone
  record that held the merger core so long that a receiver FIFO overflowed,
  and the bench's model source, which stopped its schedule while link 3's
  clock was stopped and then ran 400 µs late to the end of the run, so that
  every later event had link 3 past its skew allowance.
* PLL 2's tx_sclk phase (CLKOS_CPHASE 6, CLKOS_FPHASE 3) first gave 4 code
  errors on the output link at 2,084.056 µs in every top-level case. The
  cause was the PLL model, not the RTL. Each output of the model added up
  its own half periods, each rounded to the time precision, so CLKOP and
  CLKOS drifted by about 2 ps every tx_sclk period, 0.6 ns in 2 ms, until
  the ODDRX2F model's read of tx_sclk on the falling tx_eclk edge, 0.63 ns
  from a tx_sclk edge at this phase, saw the wrong half. The model now
  places every edge from the output's start time, and with the phase in
  the RTL ``make tb-top``, ``tb-top-throttle``, ``tb-top-resets``,
  ``tb-top-farmhold`` and ``tb-x4state`` pass (13, 12, 25, 12 and 2
  checks, 0 failed).
* The candidate buffer's link ports now have a two-word stage, which takes
  the receiver FIFO's RAM output into a register before the partition's
  decode. An earlier stage of this kind, since taken out, made 31 events of
  the smoke case differ. With the present stage the smoke case passes (13
  checks, 119 of 120 events exact) and ``make tb-buffer`` checks the new
  port rule.
* The buffer bench does not reach the largest reset count of 2,059, which
  needs three candidates popped and not yet sent on top of four full
  partitions with two headers staged at each. Its largest directed count is
  2,055. The start of a slot is not visible at the ports, so a pop at the
  deciding edge is met only somewhere inside the sweeps over a dispatch and
  a timeout, and the bench does not know at which edge.
* The control bench keeps ``stat_pulse`` bits 45 to 47 low, as the top
  level does. The Control and Ethernet document says that every bit counts,
  and the Interface document says that counters 45 to 47 read zero, so a
  pulse on those bits is not tried.
* The second engine misses the design point of its accept rule (``make
  tb-engine ENGINE_DIR=rtl/engine_lean``): six accepts take up to 1,052
  cycles, inside the 1,080 limit but above 900.
* The engine bench's reset case starts each random run from a quiet
  engine and uses only the committed case candidates, so a fit that reads
  a dropped candidate's sums shows there only if a reset meets the cycle in
  which an accumulation ends. The sweep with candidate C covers that cycle
  for the directed pair only. The case checks that ``free`` is high by the
  second cycle after a reset but not that it is low in the first, and its
  dispatcher never sends the leftover beats of a candidate cut by a reset
  (with ``disp_first`` low) after the reset.
* The solve unit's bench takes its expected values from the model's own
  solve, so a misreading shared by the model and the unit would not show.
  It never changes ``pivot_floor`` while a solve is in flight.
* The specification does not state what the output lanes carry during a
  tx_sclk reset. The bench excuses broken codes and one long frame gap in
  the 22 µs after the reset request (7 code errors and 6.39 µs in the
  resets run).
* ``make tb-gate-smoke`` first passed on an earlier RTL than the rest of
  this plan's figures. That run was of the netlist of commit ebdb671's RTL
  with the lean engine (266,244 cells), rewritten as plain logic by the flow
  of 802e3d5 (``tb/top/gate_cells_map.v``, proved equal to the Yosys cell
  models by ``make tb-gate-cells``) and simulated with the DP16KD model of
  f074309: 13 passed, 0 failed, 119 of 120 events exact, the other inside a
  disturbance, largest latency 342.8 µs, 1,510 output words as in the RTL
  run. Verilator took 73 minutes to build it and the case ran about 41
  minutes. An earlier run stopped at 0 ns because the DP16KD model lacked
  the 36-bit and 1-bit modes of 49 of the netlist's block RAMs. The case
  has since passed again, with the same flow, on the netlists of 68692da
  and of 257e886 (the lean engine with its shared solve unit): 13 passed, 0
  failed, 119 of 120 events exact, largest latency 345.2 and 345.1 µs, and
  on the netlists of f9383b9, 2b185f0 and d4442c1 with the lean engine (13
  passed, 0 failed, 119 of 120 events exact, largest latency 344.7 µs each
  time, 38, 42 and 45 minutes with the build).
* The unit benches are compiled by Verilator only. Icarus refuses ``tb_pkg``
  (an ``inout`` function argument) and the DPI imports of the other benches.
* The four cases ``tb-ctrl-load-time``, ``tb-ctrl-page-buffer``,
  ``tb-eth-reset-access`` and ``tb-eth-reset-first`` failed on the RTL as
  first benched and pass since the fixes that the Control and Ethernet
  document lists (section Faults found by the benches): the loader took 19
  ctrl_clk cycles a byte and two more an entry, a FLASH_BUF write landed
  one word past its pointer, an Ethernet reset during an open access broke
  the next request, and the receive MAC ignored a preamble in the first
  cycle after its reset.
* The specification does not say what the RGMII pins carry when an Ethernet
  reset cuts the frame being sent. In the Ethernet bench that frame ended
  after 62 bytes with a bad FCS. The bench sets such a frame aside and
  counts it.
* ``make tb-ctrl-poll`` passes but takes 6 to 7 minutes, because the poll gives
  up only after 1.6 s of simulated time, so it stays out of CI.

``TEST_TARGETS`` holds ``tb-selftest``, ``tb-buffer``, ``tb-merger``,
``tb-merger-track257``, ``tb-merger-skew``, ``tb-table``,
``tb-unit-faults``, ``tb-link``, ``tb-x4state``, ``tb-engine``,
``tb-engine-port``, ``tb-engine-port-lean``, ``tb-top`` (the smoke case,
about 4 minutes with its build), the top-level cases ``tb-top-bigevent``,
``tb-top-storefull``, ``tb-top-farmstall``, ``tb-top-farmpulse`` and
``tb-top-spycount`` (about 2 minutes each), ``tb-top-clockstop``,
``tb-top-clockstop23`` and ``tb-top-clockstopall`` (about 2.5 minutes
each), ``tb-top-shortevents``, ``tb-top-relockahead`` and
``tb-top-relockhold`` (about 2.5 minutes each), ``tb-link-stray``,
``tb-merger-relock``, the review benches ``tb-merger-restart`` and
``tb-out-link`` with their fault modes, and ``tb-ctrl``, ``tb-eth``, their
fault modes and the four cases above (about 3 minutes together with their
builds), and the engine bench's reset case on both engines
(``tb-engine-reset``, ``tb-engine-reset-lean``, about 20 s each with the
build). ``MISS_TARGETS`` holds ``tb-top-long`` and ``tb-engine-lean`` (the
engine bench on the lean engine).
``tb-coverage`` passes and takes about 10 minutes, so it runs at a release.
The throttle, resets and farmhold cases
and ``tb-ctrl-poll`` pass but stay out of CI for time.
