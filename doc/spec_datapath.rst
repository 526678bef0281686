Candidate buffer, dispatcher and event merger
=============================================

These units sit between the four receivers and the output link, all on
fit_clk (90 MHz). The candidate buffer (``cand_buffer``) holds candidates
until an engine is free and times out the ones that wait too long. The event
merger (``event_merger``) collects the results of each event, removes ghost
tracks, and sends the event's records with a trailer. Word, record and beat
formats are those of the specification's Words section. Times are given in
fit_clk cycles where verification needs the exact figure.

Candidate buffer
----------------

The buffer has four partitions of 512 slots, one for each link. A partition
is a circular queue with its own write port, so the links never compete for
a write. A slot holds the sixteen 36-bit words of one candidate at fixed
places, and the dispatcher reads it two words a cycle.

.. list-table::
   :header-rows: 1

   * - Slot words
     - Content
     - Dispatch beat
   * - 0
     - header, with the link number in bits [17:16]
     - beat 0 [71:36]
   * - 1 to 3
     - seed words 0 to 2
     - beat 0 [35:0], beat 1
   * - 4 to 15
     - hit words 0 to 11, in arrival order
     - beats 2 to 7

Words that the header does not announce (seed words past its seed count and
hit slots past its hit count) go out as zero, because the slot still holds
an older candidate's words there. Hit words past the twelfth are dropped,
and the header goes out unchanged.

Each partition stores its 8,192 words in two columns of 4,096 × 36 bits, even
words in the high column and odd words in the low one. A column is 147,456
bits, exactly eight 18-kbit EBRs, so a partition takes sixteen and the buffer
sixty-four. Yosys maps a column as a 2 × 4 array of DP16KD in 2,048 × 9 mode,
which needs only a 2:1 read multiplexer per bit, where 512 × 36 mode would
need 8:1. Each partition also keeps the commit timestamp of every slot
(512 × 20 bits), which takes a fifth EBR, so the buffer uses 68 EBRs in all.

Writing and commit
~~~~~~~~~~~~~~~~~~

A header opens the tail slot, and the candidate's words follow on later
cycles. When its last word is written the candidate is committed, stamped
with ``now``, and counted in ``occupancy``. A candidate with neither seeds
nor hits is committed with its header. End-of-event words (kind 01) do not
enter the partition. Each link has a one-word holding register toward the
merger, which stamps the word's arrival time on ``eoe_time``. Words of kind
10 and 11 outside a candidate are dropped.

``link_ready`` is low only while a header waits for a full partition
(512 slots committed or committing) or an end-of-event word waits for the
holding register. The receiver's FIFO then holds the words. Each header that
has to wait for a full partition gives one ``overflow_pulse``.

Dispatch
~~~~~~~~

One reader serves all four partitions. Every cycle it registers which ready
head is the oldest (ties go to the lower link) and which engine is free next
in round-robin order after the last one served. When the reader is idle, or
is issuing the last beat of a slot, it starts the next slot. A candidate
goes out in exactly eight consecutive beats on ``disp_data``, with
``disp_valid`` one-hot for its engine, ``disp_first`` on beat 0 and the
commit timestamp on ``disp_tstamp``. Back-to-back candidates follow with no
gap.

The first beat reaches the bus five cycles after the start, and the next
start is at least eight cycles after it. We sample ``engine_free`` one cycle
before each start. An engine that cannot take another whole candidate must
therefore have ``engine_free`` low by the second cycle after it sees
``disp_first``. The reader can send a candidate every eight cycles
(11.25 M/s), which leaves room beside the 6 M/s of the engines for timeout
reads.

Ages and the dispatch deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An age is ``now`` minus a commit timestamp, modulo 2^20. A partition keeps an
expiry scanner that looks at its committed slots in order and marks each one
expired once its age reaches 27,000 cycles (300 µs). Expired slots are always
a run at the head, because a partition commits in time order. The mark is
sticky, so an age is never computed for a candidate older than the deadline.
This is how the age compares saturate. A candidate held past the 11.65 ms
wrap, for instance behind a long stall of the merger, is still expired, and
the age compare that chooses the oldest head only ever sees heads younger
than the deadline.

A head that is not expired is dispatched. An expired head is read by the
same reader into the timeout builder, which sends it to the merger on the
``tmo`` port without waiting for a free engine. When a dispatch and a
timeout are both waiting, the reader alternates between them, and expired
heads are taken from the partitions in rotation. The decision between
dispatch and timeout is made up to three cycles after the deadline.

.. list-table::
   :header-rows: 1

   * - Timeout message
     - Content
   * - beat 0 [71:36]
     - record word w0 (REC_FLAGGED with only FLAG_TIMEOUT set, the header's hit count, ``{link, index}`` and event number bits [11:0])
   * - beat 0 [35:0]
     - record word w1 with the layer mask in [35:24] and zero below
   * - beat 1
     - zero
   * - beats 2 to 4
     - hit identifiers and layer mask as in the result message, commit timestamp in beat 4 [59:40]

A layer's identifier is that of its first hit in candidate order, and a
layer without a hit gives identifier 0 and a clear mask bit. Hits with a
layer field of 12 or more are left out. The builder holds one message, and
``timeout_pulse`` marks its last beat.

Throttle and buffer wait
~~~~~~~~~~~~~~~~~~~~~~~~

``throttle_req`` of a link is asserted when its partition holds more than
352 slots and released when it holds fewer than 288. It is never asserted
for a link that is not locked.

After the throttle rises, a source finishes its frame (3.9 µs) and reacts
within one frame period (4 µs, the input interface's assumed figure). At the
full link rate of 53.3 M words/s that is 421 words, or 26 candidates of
sixteen words. The receiver's FIFO can hold another 512 words (32
candidates). A partition therefore peaks at 353 + 26 + 32 = 411 slots, which
leaves 101 slots before ``link_ready`` falls. The dispatcher drains the
partitions as one queue in age order, at no less than the engines' 6 M/s. A
candidate that arrives with all four partitions at their peak waits at most
4 × 411 / 6 M/s = 274 µs, inside the 300 µs dispatch deadline.

Reset
~~~~~

A fit_clk reset discards every candidate in the buffer, the one being
written on each link, the ones already popped but not fully sent, and the
timeout record in the builder. On the first cycle of reset the buffer
latches their number on ``reset_discards`` (at most 4 × 513 + 3 = 2,055),
which is not itself reset and stays until the next reset. No port accepts
or offers a transfer while ``rst`` is high, and every port is ready again in
the first cycle after it. After a reset each receiver must start again at a
header or an end-of-event word, because a hit word would be taken for a
header.

.. list-table::
   :header-rows: 1

   * - Status output
     - Meaning
   * - ``occupancy[n]``
     - committed slots of partition n, 0 to 512
   * - ``timeout_pulse``
     - one cycle per timeout message sent
   * - ``overflow_pulse``
     - one cycle per header held back by a full partition
   * - ``reset_discards``
     - candidates discarded by the last reset

Event merger
------------

A core state machine owns the event window and performs one operation at a
time: an end-of-event word, a result message, or an event check. A scanner
reads a copy of each event's timing fields, one event a cycle, and asks the
core for a check when a deadline, the skew allowance or a lock loss may
change that event. A result is compared with the stored records of its event
two a cycle, which gives its share bits and its place in the event's rank
list. A closed event goes to the close engine, which resolves the ghosts,
sends the records and the trailer, and frees the track store.

Results arrive on thirteen ports (the twelve engines and the timeout path)
as five-beat messages. A round-robin arbiter takes one whole message at a
time, and a message closes on its fifth beat or earlier on ``res_last``.
End-of-event words are served first, then checks, then results.

Event window
~~~~~~~~~~~~

The window has 512 entries, and an event sits in the entry given by bits
[8:0] of its number. A record carries only bits [11:0] of its event number,
which is enough because the window spans far fewer than 4,096 events. Each
entry holds the following.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - open, event number
     - 1 + 16
     -
   * - excluded, announced, missing
     - 3 × 4
     - per link
   * - unlock counts seen
     - 4 × 4
     - a link whose count has moved lost lock while the event was open
   * - announced count, returned count
     - 4 × (10 + 11)
     - per link, returned saturates at 2,047
   * - first end-of-event time, oldest commit time
     - 2 × (1 + 20)
     - each with a valid bit
   * - event flags
     - 6
     - EVF_*
   * - records, tracks held
     - 11 + 7
     -
   * - lane heads, lane tails
     - 2 × 4 × 10
     - arrival-order lists, see below
   * - rank head
     - 1 + 10
     - best record

An event opens at its first end-of-event word, or at a result whose number is
1 to 2,047 ahead of the newest opened event. Its excluded links are the
links not locked at that moment, and EVF_UNLOCKED is set if there are any.
A link that relocks therefore rejoins at the next event that opens. An
end-of-event word whose event is not open and is not 1 to 32,767 numbers
ahead of the newest opened event is dropped. A link's first end-of-event
word for an event sets its announced bit and count, and later ones are
ignored.

Closing rules
~~~~~~~~~~~~~

The skew allowance is 9,000 cycles (100 µs) and the event deadline 30,600
cycles (340 µs).

.. list-table::
   :header-rows: 1

   * - Condition
     - Effect
   * - every link that is not excluded has announced or is missing, and every announced link that is not excluded has returned all its candidates
     - normal close
   * - 9,000 cycles after the first end-of-event word
     - links that are neither excluded nor announced nor missing are marked missing (EVF_SKEW), and the event then closes as above
   * - 30,600 cycles after the earlier of the first end-of-event word and the oldest commit timestamp of its results
     - close with EVF_DEADLINE
   * - a link loses lock while the event is open
     - the link is excluded for good, and EVF_UNLOCKED is set if it had not announced or had candidates out
   * - an event opens in an entry whose event is still open
     - the old event closes first with EVF_EVICTED
   * - any close with an announced candidate not returned
     - EVF_MISSING

A close on an end-of-event word or a result happens in the same operation.
Deadline, skew and lock-loss closes wait for the scanner, which visits every
entry once in 512 cycles while the core takes its requests, so they are
normally a few hundred cycles (a few µs) late. Ages in the window are taken modulo 2^20 like the buffer's. An
event normally closes within 340 µs of opening, far inside the wrap, but we
keep no sticky mark here, so an event held open for more than 11.65 ms by a
full close queue could look young again.

Track store
~~~~~~~~~~~

Records of open events sit in a store of 1,024 entries, allocated from a
free list and freed by the close engine as it reads them.

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - EBRs
   * - hit identifiers, layer mask, rank key and track position (two read ports)
     - 1,024 × 211
     - 12
   * - record words w0 to w3
     - 1,024 × 144
     - 8
   * - share bits, track position, commit timestamp
     - 1,024 × 90
     - 5
   * - arrival-order pointers
     - 1,024 × 10
     - 1
   * - rank pointers
     - 1,024 × 10
     - 1
   * - free list
     - 1,024 × 10
     - 1
   * - event window
     - 512 × 274
     - 8
   * - timing copy for the scanner
     - 512 × 71
     - 2

The records of an event form four arrival-order lists (lanes), record *k*
going to lane *k* mod 4. A record points to the next record of its own lane,
four arrivals later. The core reads lanes 0 and 1 in one cycle and lanes 2
and 3 in the next, so each lane has two cycles to return its next pointer
and the walk still visits two records a cycle.

The rank list runs from the best record to the worst. Fitted tracks come
first, ordered by more hits, then lower χ² per degree of freedom, then lower
candidate number. Because hits are compared first, the two degrees of
freedom are equal when χ² is reached, so we compare the χ² codes directly,
which is the cross-multiplication's order. Flagged and timeout records
follow, by candidate number.

A result that arrives while 1,024 records are held is sent alone and its
event gets EVF_STOREFULL. A track that would be the sixty-fifth of its event
is treated the same way, because the share bits cover 64 track positions.

Ghost stage
~~~~~~~~~~~

When a track arrives, the core compares it with every stored record of its
event, two a cycle. Two tracks share when

.. math::

   16 \cdot n_\text{common} \ge \text{share\_frac} \cdot \min(h_a, h_b)

where ``n_common`` counts the layers that both tracks use with equal hit
identifiers and ``h`` is the hit count in w0 [27:24]. A stored track that
shares sets the bit of its track position in the new track's share bits.
The same walk finds the worst stored record that ranks above the new one,
and the new record is linked in after it. Nothing is removed on arrival.

At close the close engine walks the rank list. A track is a ghost if its
share bits meet a kept track's position, or if a kept track that arrived
later left the track's position in its blocked mask. Otherwise it is kept,
its position is marked kept and its share bits are added to the blocked
mask. Ghosts are freed without output and counted in the trailer. For
example, if A (12 hits) and its clone B share ten layers, and C and D
(8 hits each) share six with D the better, the event sends A, D and its
flagged records in any arrival order, and the trailer counts two ghosts.

Output
~~~~~~

An event goes out as one group: the kept tracks best first, then the
flagged records by candidate number, then the two-word trailer with
``out_end`` on its last word. The trailer's link mask is the links that had
not announced the event, its record count covers the group without the
trailer, and its candidate count sums the announced counts. A result whose
event is not open goes out alone with FLAG_ALONE, and ``out_end`` on its own
last word.

A record is flagged late (FLAG_LATE) when it leaves the merger 33,750 cycles
(375 µs) or more after its commit. That leaves 20 µs for the output FIFO and
serialisation and 5 µs for the frame and crossing ahead of the buffer inside
the 400 µs ceiling.

.. list-table::
   :header-rows: 1

   * - Status output
     - Meaning
   * - ``ghost_pulse``
     - one cycle per track removed
   * - ``alone_pulse``
     - one cycle per lone record
   * - ``late_pulse``
     - one cycle per record flagged late
   * - ``event_pulse``
     - one cycle per trailer
   * - ``store_used``
     - records held for open events, 0 to 1,024

After a reset the core clears the window for 512 cycles and accepts nothing
meanwhile.

Rates
~~~~~

A result that finds *k* > 0 records of its event already stored costs the
core 13 + ⌈k/2⌉ cycles, and two more when it is linked in after a stored
record. The first result of an event costs 9 cycles. An end-of-event word
costs 7 cycles, 8 if it opens the event. These figures are counted from the
state sequence of the core and have not been measured in simulation. The
comparison rate during a walk is two a cycle, 180 M/s.

At 6 M/s a result arrives every 15 cycles. A six-track event with four
end-of-event words takes about 8 + 3 × 7 + 9 + 5 × 14 + 9 = 117 cycles if
one result in two is linked after a stored record, against 90 available, so
the core keeps up with about 4.6 M results/s. Larger events cost more per
track (about 14 + n/4 cycles), and no event size is sustained at 6 M/s. The
cost is in the serial operation sequence, not in the comparisons.
Overlapping the next operation's window read with the current walk and its
write-back, and pipelining the window read-modify-write, would remove most
of the overhead.

Results
-------

The figures below are from ``make -f mk/datapath.mk datapath-ooc``
(Yosys ``synth_ecp5``, then ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context`` at 120 MHz, seed 1). LUT and EBR counts of the plan are
estimates.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4 + CCU2C
     - FF
     - EBR
     - Fmax (120 MHz target)
     - Plan estimate
   * - cand_buffer
     - 1,760 + 410
     - 1,927
     - 68
     - 129.05 MHz
     - 1,500 LUTs, 64 EBRs
   * - event_merger
     - 3,958 + 370
     - 2,929
     - 38
     - 105.39 MHz, not met
     - 3,000 LUTs, 20 EBRs

The unit checks so far were made with small self-checking testbenches that
are not part of the repository. For the buffer they covered dispatch
content and age order, timeouts, the throttle thresholds, overflow and the
reset count. For the merger they covered one event with two ghosts sent in
two arrival orders, a lone record, and closes by deadline, lock loss and
skew. The merger has not been run against the model, and nothing here was
run at full length.

Known issues
~~~~~~~~~~~~

* The merger misses 120 MHz out of context (105.39 MHz). Its critical path
  runs from the close engine's share bits through the ghost decision.
* The merger does not sustain 6 M/s (see Rates).
* The merger uses about twice the plan's EBRs. The window and its timing
  copy (10 EBRs), the share bits (5) and the pointers and free list (3) were
  not in the plan's 20.
* A full window evicts the event in the new event's entry, which is the
  oldest open event only when event numbers rise by one. A track past the
  sixty-fourth of an event goes alone.
* End-of-event words that are dropped as late are not counted, and words of
  kind 10 and 11 that the buffer drops are not counted.
* A link that loses and regains lock between two scanner visits to an event
  (under 6 µs) is still excluded, but its EVF_UNLOCKED depends on the
  returned count at the visit.
