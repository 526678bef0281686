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
(512 × 20 bits) in a fifth EBR and its end-of-event queue in a sixth, so the
buffer uses 72 EBRs in all.

Writing and commit
~~~~~~~~~~~~~~~~~~

A header opens the tail slot, and the candidate's words follow on later
cycles. When its last word is written the candidate is committed, stamped
with ``now``, and counted in ``occupancy``. A candidate with neither seeds
nor hits is committed with its header. End-of-event words (kind 01) do not
enter the partition. They wait for the merger in the link's end-of-event
queue (see End-of-event queue), and ``eoe_time`` carries the cycle in which
the partition took the word from its port stage. Words of kind 10 and 11
outside a candidate are dropped.

Every word that a partition drops gives a one-cycle pulse on its link's
bit, in the cycle after the partition takes the word from its port stage.
``stray_pulse[n]`` counts words of kind 10 or 11 outside a candidate, and
``overrun_pulse[n]`` counts hit words past the twelfth. A header can
announce up to 15 hits, so a candidate with 14 hits gives two overrun
pulses whatever its seed count. Words inside a candidate are never taken
for stray words, whatever their top bits.

Each link port has a stage of two words. A word taken from the receiver's
FIFO is registered before the partition decodes it, and one more word can
wait behind it, so ``link_ready`` comes from a register and no path runs
from the FIFO's RAM output through the decode back to its read enable.
``link_ready`` is low only while the stage holds two words, and that happens
only while the older of them is a header waiting for a full partition (512
slots committed or committing) or an end-of-event word waiting for room or
for its number or epoch entries in the end-of-event queue (see End-of-event
queue). The receiver's FIFO then holds the words.
Each header that has to wait for a full partition gives one
``overflow_pulse``. For example, a header that meets a full partition stays
in the stage, the word after it is taken into the second place on the next
cycle, and ``link_ready`` falls in the cycle after that.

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

``throttle_req`` of a locked link is asserted when its partition holds more
than 352 slots or its end-of-event queue holds more than 8 words. The slots
release their part when they fall below 288 and the queue when it falls
below 4, and the line falls once neither holds it.

A link that is not locked follows the locked links instead. Its
``throttle_req`` is high while that of any locked link is high, whatever its
own partition and queue hold, and low while no locked link is throttled.
Its source then pauses with the others and goes on sending empty frames with
/I/ and /A/, on which the receiver trains. We do this because a link that
ran on while the others were throttled for a merger stop would, after its
relock, send end-of-event words far ahead of theirs, and the skew allowance
would then mark the other links missing in the events that follow. The
buffer forms this rule where the four throttles meet, and each receiver
registers its line on fit_clk for the pin.

After the throttle rises, a source finishes its frame (3.9 µs) and reacts
within one frame period (4 µs, the input interface's assumed figure). At the
full link rate of 53.3 M words/s that is 421 words, or 26 candidates of
sixteen words. The receiver's FIFO can hold another 512 words (32
candidates). A partition therefore peaks at 353 + 26 + 32 = 411 slots, which
leaves 101 slots before ``link_ready`` falls. The dispatcher drains the
partitions as one queue in age order, at no less than the engines' 6 M/s. A
candidate that arrives with all four partitions at their peak waits at most
4 × 411 / 6 M/s = 274 µs, inside the 300 µs dispatch deadline.

Out of reset, a locked link whose ``link_ready`` is low has
``throttle_req`` high, with one exception. A number or epoch entry of the
end-of-event queue holds its word back for one cycle each, at most two
cycles for a word (see End-of-event queue), and ``link_ready`` can then be
low with the throttle low for up to two cycles in a row, each one following
a cycle in which such an entry was written. Otherwise a port stalls only at
a full partition or a full end-of-event queue, and both lie well above
their throttle marks.

End-of-event queue
~~~~~~~~~~~~~~~~~~

The merger takes an end-of-event word only in the select step of its core,
and the core does not return to select while its task waits for the walk
engine. The walk engine in turn waits for the close engine, and the close
engine for the output link, so a farm that holds its throttle long enough to
fill the output FIFO stops the core from taking end-of-event words. Each
link therefore has a queue of end-of-event words in front of the merger.
Candidates behind a waiting word still reach the partition, the engines'
results back up, the dispatcher stops, and the slots fill toward their
throttle as for any other stall of the merger.

The queue keeps its words in one EBR a link, a DP16KD used as a 1,024 × 18
simple dual-port RAM, behind two registers. The head register offers the
oldest word on ``eoe_word`` and ``eoe_time``, and the spare register holds
the word after it. A word leaves with kind 01, bits [33:28] zero (which is
what the interface requires of a source) and the partition's own link
number in bits [17:16], which is what the receiver wrote there. A link's
words leave in the order they were taken.

An 18-bit entry holds a word's candidate count and the low seven bits of its
arrival time, but not its event number or the rest of the time. Those come
from two more kinds of entry, which go into the RAM in front of a word only
where they change.

.. list-table::
   :header-rows: 1

   * - Entry
     - Kind bits
     - Content
   * - word
     - bit 17 = 0
     - [16:7] candidate count (word bits [27:18]), [6:0] bits [6:0] of ``now`` in the cycle the word was taken
   * - number
     - [17:16] = 11
     - [15:0] event number of the next word
   * - epoch
     - [17:16] = 10
     - [12:0] bits [19:7] of ``now`` in the cycle the next word is taken, [15:13] zero

A word's event number is that of the word before it in the RAM plus one
(modulo 2^16), unless a number entry stands between them. Its arrival time
is the epoch of the last epoch entry before it, joined to its own seven low
bits.

In every cycle in which an end-of-event word waits at the partition's decode,
the partition does the first of these that applies:

#. If the RAM holds no entry, no read from it is in flight and the spare
   register is free, it takes the word into the registers. The word is
   offered in the cycle after.
#. If the RAM holds 1,024 entries, the word waits.
#. If no number entry has been written since reset, or the word's number is
   not the number of the last word written to the RAM plus one, the
   partition writes a number entry, and the word waits.
#. If no epoch entry has been written since reset, or bits [19:7] of ``now``
   differ from the last epoch written, the partition writes an epoch entry
   that carries the epoch of the next cycle, and the word waits.
#. Otherwise it writes the word into the RAM and takes it.

The first rule also needs the reads to have finished, because a word read
from the RAM reaches the registers three cycles after its read starts. A
word let past it in that time could land in the same cycle, and one of the
two would be lost, or land first and overtake it.

A word can thus need two extra entries and waits one cycle for each. The
epoch test is a register worked out a cycle ahead from ``now`` + 1, so it
holds for the cycle in which the word is really taken, after its own
entries or after a wait at a full RAM. For example, an epoch entry written
when bits [6:0] of ``now`` are 127 carries the next epoch, and the word
taken in the following cycle gets bits [6:0] of 0 and its exact time. Since
a source sends its events in order, a number entry is needed only where the
source skips a number (a frame lost to a CRC error, a relock) and, as a
rule, for the first word that goes into the RAM after words have gone
straight to the registers, because the writer follows only the words in the
RAM. An epoch entry comes at most once
in 128 cycles.

The reader keeps the number and the epoch of the entries it has read and
rebuilds ``eoe_word`` and the full 20-bit ``eoe_time`` of each word from
them, so a word keeps its exact arrival time while it waits. Number and
epoch entries are never offered. A read starts in every cycle in which the
RAM holds an entry and the head and spare registers, the read stage (the
EBR's output) and a word in the fetch stage (a fabric register behind it)
come to fewer than two after any pop in that cycle. An entry in the read
stage counts as a word until the fetch stage shows its kind, so every word
read finds a free register. An entry leaves the RAM's count when its read
starts.

While the pops are at least five cycles apart, as the merger's core makes
them, the next word is normally offered in the cycle after each pop. Where
number and epoch entries stand between two words in the RAM, it can come
one cycle later. In a copy of the buffer bench of 245216b whose merger
takes a word only in every fifth cycle (not kept in the
repository), 23 of 1,068 pops that had a word queued behind them for at
least 12 cycles were followed by one cycle without a word on ``eoe_valid``,
and none by more than one. With a take in every second cycle the longest
wait was three cycles.

The merger judges the skew allowance on these arrival times, so the wait is
not taken for skew between links, but the event deadline runs from the
earliest arrival to ``now``, so the wait counts against it (see Closing
rules). A fit_clk reset empties the queue and clears the writer's number
and epoch, so the first word that goes into the RAM after it gets a number
entry and an epoch entry. The reader's number and epoch are set by those
entries before any word uses them.

Queued words take no slot, so the queue raises the throttle itself. It
counts words wherever they are, not RAM entries, raises the throttle above 8
and releases it below 4. The receiver's FIFO makes a whole frame visible at
its /T/, and the port reads one word a cycle, so when the ninth queued word
is taken and the throttle rises, up to 199 words of that frame can still be
unread in the FIFO. After them come the rest of the frame in progress and
one more frame started within 4 µs, the 421 words of Throttle and buffer
wait. That is at most 620 words, which reach the port within about 10.1 µs
(7.9 µs of sending and 2.2 µs to read the last frame), and in the worst case
every event on the link is an end-of-event word alone, so all 620 are
end-of-event words. If the merger takes none, the RAM then holds at most:

* 27 entries for the 9 words at the mark, if each needed two extra entries
* the 620 words
* 12 epoch entries (the 910 cycles of the burst touch at most nine epochs
  of 128 cycles)
* one number entry for each number that the source skips.

That is 659 of 1,024 entries, and the remaining 365 would need as many
skipped numbers in one burst. The throttle line rises three cycles after
the ninth word is taken (the word count, the throttle register and the pin
register), and the words taken in those cycles fit in the same margin. The queue therefore
holds everything the source sends after the throttle, whatever the size of
its events, and the port does not stall on it. It can fill only if a source
ignores its throttle or skips several hundred numbers. The port then waits,
throttled, with the words in the receiver's FIFO, and whole frames are
dropped only once that FIFO overflows.

For example, take four candidates of sixteen words an event on every link
at full rate (*E* = 65 words an event) while a long farm hold stops the
core. Each queue passes 8 words 9 events after the stop, the throttles rise,
and at most 10 more events follow, so a queue peaks at 19 words and a
partition gains at most 19 × 4 = 76 slots. A link whose events mostly carry
no candidate and one event in seven a candidate of ten to sixteen words
brings about *E* = 3, and its queue peaks at 9 + 207 = 216 words. When the
farm lets go, the core takes the queued words before any result, because
it serves end-of-event words first.

The mark of 8 words is about 8 µs of end-of-event words at the assumed
1 MHz of events. A running core takes them before any other request, one
every five cycles while the walk engine does not hold it.

Because the core takes every queued end-of-event word before it makes any
check, a deadline that falls due while words are queued is seen late, by
five cycles for each word in the four queues. With the queues at their mark
(9 words each) that adds up to 4 × 9 × 5 = 180 cycles (2 µs). After a burst
of short events beyond the assumed event rate, with all four queues holding
several hundred words, it can add up to about 4 × 630 × 5 = 12,600 cycles
(140 µs), and the records of the events whose deadline passed in that time
then leave flagged late.

Reset
~~~~~

A fit_clk reset discards every candidate in the buffer (the committed
ones, the one being written on each link, the ones already popped but not
fully sent, and the timeout record in the builder) and the words in each
link port's stage. No port accepts or offers a transfer while ``rst`` is
high, and every port is ready again in the first cycle after it.

``reset_discards`` gives the number of candidates that the last reset
discarded. The count is decided at the ports by the last rising edge of
``clk`` before ``rst`` is first sampled high, which we call the deciding
edge. A candidate is counted when its header was taken at its link port
(``link_valid`` and ``link_ready`` high) after the previous reset and at or
before the deciding edge, and the candidate had not left whole by then. A
dispatched candidate leaves whole at the edge that takes its eighth beat,
and a timed-out one at the edge that takes the last beat of its message
(``tmo_valid``, ``tmo_ready`` and ``tmo_last`` high). Say ``rst`` rises just after edge 100. A header
taken at edge 100 is counted although the partition has not opened a slot
for it, and so is a header that waits in the port stage at a full
partition. A candidate whose eighth beat is taken at edge 100 is not
counted. If its eighth beat is on the bus in the cycle after edge 100, the
reset holds ``disp_valid`` low, the engine never takes the beat, and the
candidate is counted.

In the first cycle of reset the buffer takes the committed slots not yet
popped, the candidates popped and not yet sent, the candidate being written
on each link and the headers in each port stage. A slot popped at the
deciding edge is counted once, as popped. A port stage can hold two
headers (a header with neither seeds nor hits waiting at a full partition,
and the header behind it), so the count is at most 4 × (512 + 2) + 3 =
2,059. The sum reaches ``reset_discards`` at the second rising edge after
the deciding edge and stays until the next reset, because the register
itself is never reset. End-of-event words discarded by a reset are not
counted, since the merger drops its whole window in the same reset.

A word of kind 10 or 11 outside a candidate, or a hit word past the
twelfth, that the reset throws out of a port stage still gives its pulse,
the older word of the stage in the second cycle after the deciding edge
and the younger in the third. Every such word taken at a port is therefore
counted exactly once, however the reset falls. The pulses are not held low
by ``rst``.

The receiver's FIFO keeps its place through a fit_clk reset, so the words of
a cut candidate that the port had not yet taken are still in it, and its
seed and hit words would pass for headers and end-of-event words. Each port
therefore follows the items it takes, in registers that no reset touches
and that start at zero from the configuration, as the FIFO starts empty. A
word taken while no candidate is open starts an item, and a header opens a
candidate of as many further words as its seed and hit counts add up to
(18 at most, with a hit count of 15). After a reset the port drops the
words still due for the open candidate, and the next word it takes starts
an item again.

Put exactly, say the last header taken at the port at or before the deciding
edge announces s seed words and h hits, and k words were taken after it by
then. If k is less than s + h, the first s + h − k words taken at the port
after the reset are dropped. The count k includes the words that the reset
throws out of the port stage, so a header waiting at a full partition with
its first word in the skid place has k = 1. ``link_ready`` stays high while
words are dropped. A dropped word never enters the port stage, is never
taken for a header, an end-of-event word or a stray word whatever its top
bits, gives no ``stray_pulse``, and adds nothing to ``reset_discards``,
because its candidate was counted by its header. A dropped hit word past the
twelfth (one of the last h − 12 words when h exceeds 12) gives
``overrun_pulse`` in the cycle after the edge that takes it, so every such
word taken at a port is still counted once. A reset that falls while words
are still due leaves the rest of them due. For example, a header with three
seed words and eight hits is taken at edge 100, two of its seed words at
edges 101 and 102, and ``rst`` is sampled high at edge 103. The candidate is
counted, the port drops the next nine words it takes after the reset, and
the tenth starts an item.

A loss of lock changes none of this. The receiver commits a frame only
when it ends on a candidate boundary, it rolls back the unfinished frame of
a lost link, and an rx_sclk reset discards only uncommitted words. The rest
of a candidate is therefore committed in the FIFO together with its header,
and every word due after a fit_clk reset is there, whatever the link does
after it.

.. list-table::
   :header-rows: 1

   * - Status output
     - Meaning
   * - ``occupancy[n]``
     - committed slots of partition n, 0 to 512
   * - ``timeout_pulse``
     - one cycle per timeout message sent
   * - ``overflow_pulse``
     - one cycle per header held back by a full partition, any link
   * - ``stray_pulse[n]``
     - one cycle per word of kind 10 or 11 dropped outside a candidate on link n
   * - ``overrun_pulse[n]``
     - one cycle per hit word past the twelfth dropped on link n
   * - ``reset_discards``
     - candidates discarded by the last reset, 0 to 2,059

``overflow_pulse`` is the OR of the four partitions, so two partitions that
start to hold a header in the same cycle give one pulse.

Event merger
------------

The merger is built as three engines in a row, so that the window update of
one operation overlaps the comparison walk of the one before.

* The core owns the event window. It applies one operation at a time in five
  cycles (select, load, classify, apply, commit): an end-of-event word, a
  result message, or a check that the scanner asks for. A result that joins
  its event gets a store address and becomes a task for the walk engine, and
  a close becomes a task too.
* The walk engine takes one task at a time. In the cycle it takes a task it
  writes the new record into the track store and puts it at the head of one
  of its event's sixteen arrival lanes. It then reads a short summary of
  each record of its event that arrived before it, eight a cycle, ranks it
  against the new record and screens it for shared hits. Only the records
  that pass the screen are compared in full, and the insert stage links the
  new record into the event's rank list. The next task can start walking
  while the previous one is still in the pipeline.
* The close engine walks a closed event's rank list best first, decides the
  ghosts, sends the records and the trailer, and frees the store.

A scanner reads a copy of each event's timing fields, one event a cycle, and
asks the core for a check when a deadline, the skew allowance or a lock loss
may change that event. The core makes every decision from its own copy of
the entry, so a request is only a hint.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``clk``, ``rst``, ``now``
     - in
     - fit_clk, its synchronous reset, the 20-bit fit_clk timestamp
   * - ``link_locked[4]``
     - in
     - lock state of each receiver
   * - ``eoe_word``, ``eoe_time``, ``eoe_valid``, ``eoe_ready`` (four each)
     - in, out
     - end-of-event words with their arrival time, from the buffer's end-of-event queues
   * - ``res_data``, ``res_valid``, ``res_last``, ``res_ready`` (thirteen each)
     - in, out
     - five-beat result messages from the engines (ports 0 to 11) and the timeout path (port 12)
   * - ``share_frac``
     - in
     - ghost cut, 16ths of the shorter track's hits
   * - ``out_word``, ``out_valid``, ``out_end``, ``out_ready``
     - out, in
     - records and trailers to the output link, ``out_end`` on the last word of a group
   * - ``out_tstamp``
     - out
     - commit timestamp of the record on ``out_word`` (a trailer carries its close time)
   * - ``ghost_pulse``, ``alone_pulse``, ``event_pulse``, ``drop_pulse``
     - out
     - one cycle per track removed, lone record, trailer, and end-of-event word dropped
   * - ``store_used``
     - out
     - records held for open events, 0 to 1,024

A transfer happens on a cycle with valid and ready both high. A message on
a result port closes on its fifth beat or earlier on ``res_last``, and a
port keeps ``res_valid`` high until its message has been taken whole. A
round-robin arbiter takes one whole message at a time. The core takes
end-of-event words first, in rotation over the links, then checks, then
messages.

After a reset the core clears the window for 512 cycles, and no
``eoe_ready`` or ``res_ready`` is high until that has finished. Nothing held
in the merger survives a reset, and no trailer is sent for the events that
were open.

Event window
~~~~~~~~~~~~

The window has 512 entries, and an event sits in the entry given by bits
[8:0] of its number. A record carries only bits [11:0] of its event number,
which is enough because the window spans far fewer than 4,096 events. Each
entry holds the fields below.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - open, held, event number
     - 1 + 1 + 16
     - held is set when an event opens in the entry, and the number stays after the close
   * - excluded, announced, missing
     - 3 × 4
     - per link
   * - unlock counts seen
     - 4 × 4
     - a link whose count has moved lost lock while the event was open
   * - announced count, returned count
     - 4 × (10 + 11)
     - per link, returned saturates at 2,047
   * - earliest end-of-event arrival, oldest commit time
     - 2 × (1 + 20)
     - each with a valid bit
   * - event flags
     - 6
     - EVF_*
   * - records, tracks held
     - 11 + 9
     -
   * - lane heads
     - 16 × 10
     - arrival-order lists, see Comparison walk

The core keeps the number of the newest event, the highest number that has
opened since the reset. Only an event that opens ahead of it becomes the
newest, so an event opened behind it never moves it back. An end-of-event
word or a result whose event is not open is handled as below. A result finds
its event by the 12 bits that it carries, and takes the upper four from the
number between 2,048 behind and 2,047 ahead of the newest that has those 12
bits.

.. list-table::
   :header-rows: 1

   * - Event not open
     - End-of-event word
     - Result
   * - 1 to 2,047 ahead of the newest
     - opens it, and it becomes the newest
     - opens it, and it becomes the newest
   * - 2,048 to 32,767 ahead
     - opens it, and it becomes the newest
     - goes out alone with FLAG_ALONE
   * - 1 to 511 behind, not below the floor, and its entry has not held it since the reset
     - opens it
     - opens it
   * - any other
     - dropped and counted on ``drop_pulse``
     - goes out alone with FLAG_ALONE

An entry that holds the event closed therefore keeps it closed. An entry
cannot hold an event later than one 1 to 511 behind the newest, because
that later event would be at least 512 numbers ahead of it and so ahead of
the newest. An event 512 or more behind the newest cannot be told from one
that has closed, and it does not open. Opening an event in an entry that
holds another open event evicts that event (Closing rules). If an event
opened behind the newest moved the newest back, a later word for an event
that had closed in between would look ahead of the newest and open it a
second time, with a second trailer.

The floor is the number of the first event opened after the reset, which
is always opened by an end-of-event word. After a reset the entries have
held nothing, and a lagging link can still send words for events from
before the reset. Such an event would open with the other links marked as
having passed it, and one that had closed before the reset would get a
second trailer. An event behind the newest therefore opens only if it is
at or above the floor (0 to 32,767 numbers ahead of it). Once the newest is 512 or more numbers ahead of the floor,
every event that is 1 to 511 behind the newest is above the floor anyway,
and the core drops the floor. It would otherwise reject every event behind
the newest once the 16-bit numbers had moved 32,768 past the floor.

The excluded links of an event are the links not locked when it opens, and
EVF_UNLOCKED is set if there are any. The core also keeps, for each link,
the number of the last end-of-event word that it took from the link,
applied or dropped, with a valid bit that the reset and a lock loss of the
link clear. A locked link whose kept number is valid and 1 to 32,767 ahead
of the event has passed it. A source sends its events in order, so such a
link will never announce the event. It is marked missing when the event
opens, as if by the skew allowance, and EVF_SKEW is set. Its later word
for the event, if one comes, is dropped like any word of a missing link.
The link whose word opens the event has just given the event's own
number, so it is never marked this way. A link's first end-of-event word
for an event sets its announced bit and count, and later ones are ignored.

A link that relocks therefore rejoins at the first event that opens after
the relock and that the link has not passed. Say links 0 to 2 are at event
100 when link 3 relocks, and link 3's first word is for event 120, because
of skew inside the allowance or because links 0 to 2 were throttled while
link 3 was unlocked. That word opens 120, which becomes the newest. The
words of links 0 to 2 then open events 100 to 119 behind it, each with
link 3 missing, and each closes with its trailer, EVF_SKEW and link 3's
bit in the links-missing field once links 0 to 2 have announced it and
their candidates have returned. Event 120 expects all four links. A link
that lost one frame to a CRC error is treated the same way when its next
word opens the following event first.

An event opened behind the newest opens after a newer one and can close
after it. In the example, event 119 closes after 120 if one of its
candidates returns after all of 120's have, so the groups leave out of
event order. The Interface sets no order between groups.

After a reset there is no newest event. Until an end-of-event word
has opened an event, every result therefore goes out alone with FLAG_ALONE
and is counted on ``alone_pulse``. Say fit_clk is reset while the sources
are at event 0x9234 and a result of that event comes first. It goes alone,
and the event opens as 0x9234 at its first end-of-event word. If a result
could open an event here, it would open 0x0234, every later end-of-event
word would look 0x9000 events old and be dropped, and every event would
close at its deadline under the wrong number until the next reset. The
end-of-event words still announce the candidate that went alone, so
0x9234 itself closes at its deadline with EVF_MISSING.

Closing rules
~~~~~~~~~~~~~

The skew allowance is 9,000 cycles (100 µs) and the event deadline 30,600
cycles (340 µs). Every rule is evaluated on the entry after the operation
has been applied.

.. list-table::
   :header-rows: 1

   * - Condition
     - Effect
   * - every link that is not excluded has announced or is missing, and every announced link that is not excluded has returned all its candidates
     - normal close
   * - a check or a result 9,003 cycles or more after the earliest end-of-event arrival
     - links that are neither excluded nor announced nor missing are marked missing (EVF_SKEW), and the event then closes as above
   * - an end-of-event word from a link that is missing, or that arrived 9,000 cycles or more after the earliest end-of-event arrival
     - the word is dropped and counted on ``drop_pulse``, the link is marked missing (EVF_SKEW) or stays so, and the operation is applied as a check
   * - a check or a result 30,600 cycles or more after the earlier of the earliest end-of-event arrival and the oldest commit timestamp of its results
     - close with EVF_DEADLINE
   * - the event opens while the last end-of-event word taken from a locked link is 1 to 32,767 numbers ahead of it
     - the link is marked missing (EVF_SKEW), and a word of the link for the event is dropped as above
   * - a link loses lock while the event is open
     - the link is excluded for good, and EVF_UNLOCKED is set if it had not announced or had candidates out
   * - an event opens in an entry that holds an open event
     - the old event closes first with EVF_EVICTED, whatever the number of open events
   * - a track arrives while 1,024 records are held, or its event already holds 256 tracks
     - the track goes out alone with FLAG_ALONE and its event gets EVF_STOREFULL
   * - any close with an announced candidate not returned
     - EVF_MISSING

For example, with events 3, 4 and 5 open, an end-of-event word for event 515
closes event 3 with EVF_EVICTED (and EVF_MISSING if it still waited for a
candidate) and opens 515 in entry 3. Because events arrive in order, the
evicted event is then the oldest. An event that has been open for 340 µs
closes at its deadline, so at 1 MHz (assumed) about 349 events are open and
no event is evicted.

The skew allowance is judged on arrival times, the ``eoe_time`` that each
word brings from its queue. The entry keeps the earliest arrival of the
event's words, and an end-of-event operation compares the word's own arrival
with it. The rotation over the links can take a later word of an event before
an earlier one, so the difference is read as a signed 20-bit number, and a
word that arrived before the kept time replaces it. This holds while the
words of one event arrive less than 2^19 cycles (5.8 ms) apart. An
end-of-event operation marks only its own link, and it never closes an event
on the deadline, because words of the event that arrived earlier may still
wait in the other queues. Checks and results compare ``now`` with the
earliest arrival. The core takes end-of-event words before either, so when a
check or a result is classified every word stamped more than three cycles
earlier has been applied. They therefore mark late links only from 9,003
cycles on, and only they close an event on its deadline.

Say a farm hold stops the core while all four links send their end-of-event
words for an event in the same cycle, and the core takes them 5 cycles apart
some 12,000 cycles later. Each word arrived 0 cycles after the earliest, so
all four are applied and the event closes normally. If the core compared
``now`` with the earliest arrival here, the second word would find the
allowance run out, and three links would be marked missing with EVF_SKEW.

A missing link is not taken back by its late end-of-event word, because
its candidates come at least as late and the event would wait for them
again. Take link 3 running 150 µs behind the others with a buffer wait of
200 µs. The allowance marks link 3 missing at 100 µs and its word comes at
150 µs. The event closes at about 200 µs, when the other links' candidates
have returned, and link 3's candidates go alone at about 362 µs. If the word
were taken, the event would wait for those candidates and close at its
340 µs deadline with EVF_DEADLINE and EVF_MISSING. The core checks the
word's own arrival against the allowance, so neither the scanner's sweep nor
the word's wait in its queue decides whether a word just past the allowance
is dropped.

A flagged record counts against the 1,024 records of the store but not
against the 256 track positions of its event. The share bits cover 256
positions, which holds every event of the model's mixed mode (at most 200
true tracks and their ghosts). In larger events the tracks after the 256th
to arrive go alone, so which tracks those are depends on arrival order.

A close on an end-of-event word or a result happens in the same operation.
Deadline, skew and lock-loss closes wait for the scanner, which visits every
entry once in 512 cycles. A due entry that finds another request pending
makes the scanner wait on it, so due entries are taken one per core
operation. The check then waits for the rest of the core's current
operation, which is five cycles unless the walk engine holds the core. A
deadline is therefore seen at most 512 + 4 cycles after it falls due, plus
about 6 cycles for each check ahead of it and 5 cycles for each end-of-event
word waiting in the queues, and the close reaches the close engine about 10
cycles later. That is the 6 µs of the merger's line in the
latency budget. In the measurement under Rates the trailer left at
most 557 cycles (6.2 µs) after the model's exact deadline, with the close
and the output of the event included.

Ages are taken modulo 2^20 like the buffer's. The scanner keeps a sticky
expiry mark per entry, set on its first visit at or past the deadline and
cleared when a new event opens in the entry. The core reads the mark with
the entry, so an event held past the 11.65 ms wrap still closes at once. If
the core leaves a request untaken for 127 cycles (a close engine held by the
farm throttle, for example), the scanner stops waiting on due entries and
goes on sweeping, so every entry still gets its mark.

Comparison walk
~~~~~~~~~~~~~~~

The records of an event form sixteen arrival-order lists (lanes). Record *k*
is put at the head of lane *k* mod 16 and points to the record that was at
the head before it, sixteen arrivals earlier, so the event needs only a head
per lane and no record is rewritten when a later one arrives. The walk reads
a 71-bit summary of each record, kept in four copies of the store so that
eight can be read a cycle, two from each copy. It reads lanes 0, 1, 4, 5, 8,
9, 12 and 13 in one cycle and the other eight in the next, so each lane has
two cycles to return its next pointer. Of *k* earlier records, lane *j*
holds ⌈(k − j)/16⌉, so the walk knows from *k* alone where each lane ends
and the lanes need no end marker.

.. list-table::
   :header-rows: 1

   * - Summary field
     - Bits
     - Use
   * - rank code
     - 25
     - the rank order as one number, see below
   * - layer codes
     - 12 × 3
     - screen for shared hits
   * - lane pointer
     - 10
     - the record sixteen arrivals earlier

The rank code of a track is {1, hits, χ² term, inverted candidate number},
where the χ² term is the inverted χ² code above five hits, the χ² code below
five and zero at five. A flagged or timeout record has {0, twelve zeros,
inverted candidate number}. One record ranks above another exactly when its
code is the greater, which is the rank order given at the end of this
section, so each comparison is a single 25-bit compare. For example, a
12-hit track with χ² code 3 has code {1, 12, 252, ...} and beats every
11-hit track whatever its χ², and ties in χ² fall to the lower candidate
number.

The layer code is 0 for an unused layer. For a used layer it is the XOR of
the identifier's bits 2:0, 5:3, 8:6, 11:9 and 13:12, with 0 replaced by 7.
Equal identifiers give equal codes, so the number of layers on which two
tracks have the same non-zero code is never smaller than the number of hits
they share. A stored track passes the screen when that number meets the
share threshold of the pair (Ghost stage). The screen can pass a pair that
does not share, never the other way round.

Each beat of the walk goes through six stages: read, data, rank compare and
code count, then three stages that find the worst of the eight records that
rank above the new one and apply the screen. The last stage keeps the
predecessor, which is the worst stored record that ranks above the new one.
A beat in which some records passed the screen holds the walk there, and the
stage compares those records in full, one a cycle, reading the new record and
the stored one from the identifier store. The comparison takes four cycles
(identifier bit pairs, layers in common, the share rule, the share bit), so a
held beat costs one cycle for each screened record, and the last beat of a
task also waits for the comparisons still in flight. Only this comparison
sets a share bit. The hold stops every stage before it, the
summary reads included, and it is registered, as is the walk's readiness for
the next task.

The comparison reads the screened record at ``verify_addr``, a register
that always holds the lowest pending record of the beat in the last stage,
and reads the new record on the other port in every cycle but a take. The
core offers each task from registers, and a take writes the summary copies
only while their read enable is high, which a take always finds. The
store's EBRs lie far apart, so every enable and address that a take or a
comparison drives comes from registers through at most two LUTs.

The insert stage then moves the predecessor's rank pointer to the new record
and points the new record at the old successor, or makes the new record the
event's rank head when nothing ranks above it. A rank head per window entry
is kept in its own table, written only by the insert stage.

A task holds the walk for one cycle to store the record and then for one
beat, or for 2⌈k/16⌉ beats when it has *k* earlier records, one beat less
when only lanes 0 and 1 hold records in the last row. The insert stage takes
two cycles, which always fits between two tasks, and a closing task hands
its event to the close engine from there, so a close always follows the last
record linked into its event. The close engine has a queue of 16 events, and
the walk starts a closing task only while at least six places are free.

The rank list runs from the best record to the worst. Fitted tracks come
first, ordered by more hits, then lower χ² per degree of freedom, then lower
candidate number. Because hits are compared first, the two degrees of
freedom are equal when χ² is reached, so we compare the χ² codes directly,
which is the cross-multiplication's order. Below five hits the model's
unsigned degrees of freedom wrap and reverse the χ² order, and at five they
are zero and χ² does not count. The rank code keeps the order at five hits
and above. Below five it differs from the model when one χ² code is zero,
which the model ranks first and the code ranks last, but an engine never
sends a track of fewer than six hits, so the merger never sees one. Flagged
and timeout records follow, by candidate number.

Ghost stage
~~~~~~~~~~~

Two tracks share when

.. math::

   16 \cdot n_\text{common} \ge \text{share\_frac} \cdot \min(h_a, h_b)

where ``n_common`` counts the layers that both tracks use with equal hit
identifiers and ``h`` is the hit count in w0 [27:24]. The walk applies the
rule as n_common ≥ ⌈share_frac · h / 16⌉ with ``h`` the shorter hit count,
from a 16-entry table that it builds from a registered copy of
``share_frac`` with adders, so it needs no multiplier. A stored track that
shares with a new track sets the bit of its track position in the new
track's share bits. Nothing is removed on arrival.

At close the close engine walks the rank list. A track is a ghost if its
share bits meet a kept track's position, or if a kept track that arrived
later left the track's position in its blocked mask. Otherwise it is kept,
its position is marked kept and its share bits are added to the blocked
mask. The ghost decision is registered, and the next record is decided in
the cycle after the update, while the record after it is being fetched. A
kept track enters the ``kept`` and ``blocked`` masks in the cycle after its
decision, which is never later than its update, so only registers reach the
masks' 512 enables.
Ghosts are freed without output and counted in the trailer. For example, if
A (12 hits) and its clone B share ten layers, and C and D (8 hits each)
share six with D the better, the event sends A, D and its flagged records in
any arrival order, and the trailer counts two ghosts.

Output
~~~~~~

An event goes out as one group: the kept tracks best first, then the
flagged records by candidate number, then the two-word trailer with
``out_end`` on its last word. The trailer's link mask is the links that had
not announced the event, its record count covers the group without the
trailer, and its candidate count sums the announced counts. A lone record
goes out by itself, with FLAG_ALONE and ``out_end`` on its own last word.
Lone records are sent between groups, never inside one.

The merger never sets FLAG_LATE. ``out_tstamp`` carries each record's commit
timestamp with its words, and the output link sets the flag where a record
leaves the image 395 µs or more after its commit (Links document, section
Late records). A trailer carries the time its event closed.

Words leave the close engine through a one-word hold register. The engine
puts each word on ``out_word`` in the cycle it steps to it, and when
``out_ready`` is low the register keeps that word at the port while the
engine goes on. The engine takes no further step while the register is
full. ``out_ready`` therefore reaches only the hold register, and never the
ghost decision or the 256-bit ``kept`` and ``blocked`` masks behind it. The
port sees the same words in the same order as without the register, and no
word comes later. Under back-pressure the engine can decide the next
records, and raise their pulses, while the last word of the record before
waits in the register. For example, when ``out_ready`` is low on the last
word of a track, that word is held and the next record is decided in the
same cycle. Its first word follows in the cycle after the held word is
taken, as it did before, but a ghost or a trailer behind it can now be
decided during the hold, so a later word can come a cycle or more sooner.

Track store
~~~~~~~~~~~

Records of open events sit in a store of 1,024 entries, allocated from a
free list and freed by the close engine as it decides them. Until every
address has been used once, addresses come from a counter. The store is
counted as full by the records of open events, as in the model, so a result
can wait in the core for an address that the close engine has not yet
freed. The store reads a record for the close engine only when the engine
asks, so the record's words and commit time wait at the store's outputs
until the engine decides it.

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - EBRs
     - Why
   * - walk summaries: rank code, layer codes, lane pointer
     - 4 × 1,024 × 71
     - 16
     - four copies give the walk eight reads a cycle
   * - hit identifiers, layer mask, hit count and track position
     - 1,024 × 193
     - 11
     - the exact comparison reads the new record and a screened one
   * - record words w0 to w3
     - 1,024 × 144
     - 8
     - as in the plan
   * - share bits, track position, commit timestamp
     - 1,024 × 284
     - 16
     - 256 share bits per record
   * - rank pointers, free list
     - 2 × 1,024 × 10
     - 3
     - each is read and written by a different engine, and Yosys builds the rank pointers, whose port A reads the old pointer while it writes, from two EBRs
   * - event window
     - 512 × 358
     - 10
     - the per-event state, read and written by the core
   * - timing copy for the scanner
     - 512 × 71
     - 2
     - the scanner reads one entry a cycle beside the core
   * - rank heads, expiry marks
     - 512 × 10, 512 × 1
     - 2
     - the head is written by the insert stage and a mark by the scanner
   * - in all
     -
     - 68
     - the plan counts only the hit identifiers and the record words (20)

The plan's 20 EBRs cover the hit identifiers and the record words. The
other memories hold state that the plan did not count. The walk summaries
and the share bits cost the most. With 64 share positions the share bits
took five EBRs, but the model's mixed mode makes events of up to 200 tracks,
which would then lose their ghost check. The summaries replace the two
full-width reads a cycle of the earlier walk, which would have needed 48
EBRs for eight reads.

The window is 360 bits wide in ten EBRs, so its held bit takes one of the
spare bits. The scanner's timing copy needs nothing new, because it already
holds an event's missing links, which include the links that had passed the
event at its opening. The last end-of-event number of each link is kept in
registers (4 × 17 flip-flops) and the floor in 17 more. The opening rules
of Event window add four 16-bit compares to the core's classify stage and
a 10-bit one against the floor to its load stage.

Rates
~~~~~

The core takes five cycles for every operation, so it applies 18 M
operations/s. Its choice of the next operation is registered a cycle ahead,
so a request that arrives while the core is idle waits one cycle more. The
input arbiter collects one message in eight cycles at most (11.25 M
results/s). A stored result holds the walk engine for one cycle to store it
and then for one beat, or 2⌈k/16⌉ beats (one less when only lanes 0 and 1
hold records in the last row), where *k* is the number of records of its
event already stored. Each record that passes the screen adds a cycle, and
the last beat of a task waits for comparisons still in flight, up to five
cycles. A close without a result holds the walk for two cycles. The close
engine spends four cycles on a kept track (its output words), two on a
flagged record and on a ghost, and two on a trailer.

At 6 M/s a result arrives every 15 cycles. The k-th track of an event holds
the walk for about 1 + 2⌈k/16⌉ cycles, so an event of *n* tracks takes
about 2n + n²/16 cycles plus the screened records, against 15 *n*
available, which gives about 210 tracks before the screen's cost (14.3
cycles a result at 200 tracks). In 50
events of 200 results of the model's mixed mode, 0.75 stored tracks a new
record pass the screen and 0.06 share (3-bit codes). The core is not the
limit for events of two or more tracks at the assumed 1 MHz of events,
because 6 results and 4 end-of-event words take it 50 of 90 cycles.

We measured the rates with a harness that drives ``event_merger`` through
Verilator and feeds the C++ merger model the same end-of-event words and
results in the cycle the core takes them. It runs the model's mixed mode as
generated, or cuts the mixed mode's fitted results, in generation order,
into events of exactly *n* results, with the candidate numbers given again
link by link. Closed loop means that sixteen results are always waiting,
open loop that one result is offered every 15 cycles (6 M/s).

.. list-table::
   :header-rows: 1

   * - Events (seed 1)
     - Closed loop, cycles a result
     - Open loop at 6 M/s, most results waiting
   * - 1 result
     - 27.15
     - 299, not sustained
   * - 6 results
     - 11.69
     - 1
   * - 20 results
     - 9.85
     - 1
   * - 50 results
     - 9.36
     - 1
   * - 100 results
     - 10.76
     - 1
   * - 150 results
     - 13.44
     - 5
   * - 170 results
     - 14.61
     - 18
   * - 200 results
     - 16.42
     - 1,919, not sustained
   * - mixed mode, 2,000 events
     - 12.49 (12.31 on seed 2)
     - 97 (104 on seed 2)

The largest event sustained at 6 M/s is 170 tracks, where the waiting
results stayed at 18 over 51,000 results. Events of 200 tracks need 16.4
cycles a result, and at 6 M/s they fall behind until their deadlines close
them. The model's mixed mode, whose events reach about 200 tracks, runs at
7.2 M results/s in closed loop and keeps up at 6 M/s, with at most 97
results waiting behind its largest events. One-track events take the core
27 cycles for one result and four end-of-event words, so they are sustained
only up to 3.3 M events/s.

In every run above but the open loop with 200-result events, the records
and trailers of every event were the model's, compared as sets, with no
lone record (2,000 and 2,000 mixed events, 5,052 and 4,892 ghosts). In the
open loop with 200-result events the merger falls behind, deadlines close
the events, and 183 of 300 events differ, because a deadline is seen up to a
scanner sweep late (Known issues). The earlier walk of two comparisons a
cycle took 30.44 cycles a result on the first 200 mixed events, and this one
12.38, with the same 7,225 results and 467 ghosts.

The harness and its build script are kept in ``build/merge-work/harness``,
which is not part of the repository. The commands, with ``H`` its binary::

   ./build.sh obj rtl/merge       # Verilator, -O0, the model library of the checkout
   $H mixed 1 2000 0              # mixed mode, closed loop
   $H mixed 1 2000 15             # mixed mode, open loop at 6 M/s
   $H size 1 170 300 0            # 300 events of 170 results, closed loop
   $H size 1 170 300 15           # the same, open loop
   ./screen 200 50 3              # screened and sharing pairs, 50 events of 200 results

Every case of the table was run again after the changes of Out-of-context
closure, with a copy of the harness in ``build/merge-s3/harness`` and
``size 1 N 300`` for the sized events, and every figure came out as above.

Results
-------

The figures below come from the rules of ``mk/datapath.mk`` (Yosys
``synth_ecp5``, then ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context`` at 120 MHz). The buffer row is the ``cand_buffer``
route target of the same rule on seeds 1 and 2 (``make datapath-ooc
DATAPATH_BUILD=build/dp1 DATAPATH_SEED=1`` and the same with ``dp2`` and
seed 2, with the end-of-event queues of 1,024 × 18 bits in EBR), with the
realignment of Reset. The merger row is ``make datapath-ooc
DATAPATH_BUILD=build/dp1 DATAPATH_SEED=1`` and the same with ``build/dp2``
and seed 2, with the window rules of Event window. On both seeds the
merger's critical path runs from the result arbiter's grant to the clock
enables of its message register (7.69 and 7.75 ns, 6.2 ns of it routing).
The LUT and FF counts are Yosys's. LUT and EBR counts of the plan are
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
     - 3,350 + 643
     - 3,018
     - 72
     - 129.72 MHz (seed 1), 135.23 MHz (seed 2)
     - 1,500 LUTs, 64 EBRs
   * - event_merger
     - 8,104 + 621
     - 7,160
     - 68
     - 129.99 MHz (seed 1), 129.07 MHz (seed 2)
     - 3,000 LUTs, 20 EBRs

After packing, nextpnr counts 5,118 TRELLIS_COMB, 3,018 TRELLIS_FF, 72
DP16KD and no TRELLIS_RAMW for the buffer on both seeds, where the queues
of 64 words in distributed RAM gave 5,439 and 2,442 with 68 DP16KD and 192
TRELLIS_RAMW (134.03 and 135.91 MHz on the same seeds). Yosys maps each
queue to one DP16KD with 18-bit ports. The worst path of seed 1 runs from
a partition's ``eoe_write_number`` through the number compare and the
entry select into the queue RAM's data input (7.71 ns), and that of seed 2
in the expiry scanner from ``scan_stamp`` to ``expired`` (7.39 ns).

The buffer row includes the word pulses and the exact reset count
described under Reset, and the dispatcher's choice of the oldest head with every compare
side by side (each lower partition's age against each upper one's), which
picks the same partition as before. Yosys ``sat -prove`` showed the old and
new choice equal for every input on a miter of the two, and the proof
failed as it should on a copy with the cross compare's indices swapped. The
table compares the committed buffer with the new one, synthesized by the
same rule, on six nextpnr seeds with the flags above (``--seed n``).

.. list-table::
   :header-rows: 1

   * - cand_buffer
     - Before
     - After
   * - LUT4 + CCU2C, FF, EBR
     - 1,925 + 410, 2,223, 68
     - 2,010 + 440, 2,294, 68
   * - Fmax, seeds 1 to 3
     - 127.55, 127.75, 121.55 MHz
     - 129.99, 126.41, 126.61 MHz
   * - Fmax, seeds 4 to 6
     - 131.37, 128.85, 125.80 MHz
     - 131.18, 126.95, 133.14 MHz

Before the change the worst path on five seeds ran from a partition's
``head_age`` through the two chained compares to ``pick_part``. After it,
the worst path runs in the expiry scanner from ``scan_stamp`` to
``expired`` on seeds 1 to 4 (7.69 ns on seed 1), and on seeds 5 and 6 from
``count`` or ``commit_pending`` through the partition's port decode to
``position`` or ``tail``. A first version without the cross compare
reached 126.41 MHz on seed 1 and lost 1.1 to 3.3 MHz on five of the six
seeds. Its worst path ran from ``expired`` through ``head_ready`` to
``pick_part`` on three seeds.

The rules of Reset were checked with a bench that is not part of the
repository. It drives the four links with random candidates (up to 15
hits), end-of-event words and stray words, with random engine, merger and
end-of-event readiness, phases that fill the partitions and phases of
timeouts, and it resets the buffer 601 times at random points for 1 to 6
cycles. At each reset it compares ``reset_discards`` with the count of
headers taken at the ports less the candidates sent whole, and at the end
it compares the pulse totals with the words sent. Over its resets on seed
1 it met 361 headers in the older place of a port stage, 109 in the skid
place, 217 commits in the deciding cycle, 43 pops, 136 full partitions and
50 last beats on the bus. It passes on seeds 1 to 12. On the committed
buffer it finds the count wrong at 248, 252 and 221 of 601 resets on seeds
1 to 3, and it fails on a copy without the skid header in the count (42
resets) and on a copy without the skid register's stray pulse. That check
is not in the repository. The committed bench now has reset phases of its
own for the same rules (the verification plan), and ``make tb-buffer``
passes on seeds 1 to 40 (``+verilator+seed+n``), where the buffer before
the change failed its count check on seeds 4, 17 and 27, one high each
time.

The realignment after a reset was checked with a copy of the unit bench
that is not part of the repository. Its link drivers keep the rest of a cut
candidate, as the receiver's FIFO does, and expect the port to take it and
drop it, with the overrun pulses of Reset. It adds 300 resets of 1 to 6
cycles at random points of four streaming links, whose seed and hit words
carry 00 or 01 on top and whose candidates have up to 15 hits, with stalls
of the engines, the merger and the links. A probe on each partition counts
the words taken as a header or an end-of-event word that were not sent as
one. On seeds 1 to 20 (``+verilator+seed+n``) every check passes and the
probes count none, with 6,850 to 7,733 cut words dropped a run. The buffer
before the change takes 1,232 to 1,370 such headers and 4,555 to 4,624 such
end-of-event words on seeds 1 to 3 and fails 29 to 31 checks. The bench
also fails on a copy that drops an overrun word without its pulse, and on
one that counts a candidate word of kind 00 twice. ``make tb-top-resets``
and ``make tb-top`` pass with the change, and the first gives the same
event and record counts with the buffer before it, so its fit_clk reset
does not show the difference. The unit bench now models the
receiver FIFO keeping the cut words and checks the rule from this
document, and ``make tb-buffer`` passes (198 checks, seeds 1 to 20).

.. list-table::
   :header-rows: 1

   * - cand_buffer
     - Before
     - With realignment
   * - LUT4 + CCU2C, FF, EBR
     - 2,010 + 440, 2,294, 68
     - 2,051 + 464, 2,326, 68
   * - Fmax, seeds 1 to 3
     - 129.99, 126.41, 126.61 MHz
     - 128.73, 122.67, 133.98 MHz
   * - Fmax, seeds 4 to 6
     - 131.18, 126.95, 133.14 MHz
     - 121.86, 125.14, 133.80 MHz

No worst path of the six runs passes through the new registers. On seed 2
it is an EBR read into ``read_data`` (4.26 ns clock to output and 3.71 ns of
routing), on seed 4 the port decode from ``commit_pending`` to ``in_cand``
with 5.86 ns of routing, and on the other seeds the expiry scanner. The
before column is the after column of the table above, and its seeds 1 and 2
were run again on the files before the change with the same figures.

The walk of eight summaries a cycle described under Comparison walk was
measured with the commands of the two rules in a scratch folder, ``yosys``
with ``read_slang`` of the package and ``rtl/merge`` and ``synth_ecp5 -top
event_merger``, then ``nextpnr-ecp5`` with the flags above, ``--threads 1
--freq 120`` and ``--seed 1`` or ``--seed 2``. The merger also has 40
TRELLIS_DPR16X4, as before. In estimated logic cells (LUT4, two per CCU2C,
four per DPR16X4) the walk grew it from 6,230 to 8,322.

.. list-table::
   :header-rows: 1

   * - Merger
     - Walk of two records a cycle
     - Walk of eight summaries a cycle
   * - cycles a result, mixed mode (closed loop, first 200 events)
     - 30.44
     - 12.38
   * - largest event sustained at 6 M/s
     - 50 tracks
     - 170 tracks
   * - Fmax, seeds 1 and 2, out of context
     - 122.65 MHz, 119.62 MHz
     - 124.07 MHz, 124.55 MHz
   * - LUT4 + CCU2C, FF, EBR
     - 5,328 + 371, 5,412, 52
     - 7,034 + 564, 6,939, 68
   * - multipliers
     - 2 (share threshold)
     - 0

The walk was checked by ``make tb-merger`` (45 checks, among them a case of
40 tracks in which every pair of even tracks passes the screen but shares
nothing, which fails as it must when the exact comparison is bypassed),
``make tb-merger-track257``, ``make tb-unit-faults``, ``make
tb-merger-restart`` (45 checks) and ``make tb-merger-restart-fault``, ``make
datapath-lint`` and ``make lint``, all passing. The top-level benches were
built apart with ``TB_BUILD=build/merge-work/tbfinal``. ``make tb-top``
passes (13 checks, 119 of 120 events exact, largest latency 342.8 µs).

``make tb-top-long`` now meets the latency ceiling and still fails on two
checks. Its largest latency fell from 1,043.2 µs to 369.8 µs, its timeout
records from 5,073 to 0 and its late records from 2,453 to 0, and the output
link check passes. 1,496 of 2,000 events still differ from the bench's
expectation and two overflows remain. In the differing events every record
matches, and the trailers differ, because the bench expects every trailer
without event flags. A run of the same bench with a debug copy of the bench's
model library printed every differing trailer. Of 1,727 events (disturbances
included), 1,626 carry EVF_SKEW with link 3 missing, from event 373, just
after link 3's clock stop, to the last event, and 100 carry EVF_UNLOCKED
around the stop. Link 3's end-of-event words therefore stay more than the
100 µs skew allowance behind the other links for the rest of the run, and
its candidates go alone (1,068 lone records). Why the link does not catch up
after it relocks was not traced, and neither were the overflows.

The first version of the new walk reached 50.37 MHz, with its critical path
from the identifier store's output (4.26 ns clock to output) through the
exact comparison into the share bits. Registering the store's output as bit
pairs, splitting the comparison over four stages, registering the hold and
the walk's readiness, splitting the screen over two stages and deciding the
core's window write in APPLY brought it to the figures above. On seed 1 the
critical path now runs from the screen's pending mask to the identifier
store's read address (8.06 ns), and on seed 2 from the core's loaded entry
through its classify stage (8.03 ns).

The history below is that of the earlier walk.

The merger's earlier single-operation design reached 105.39 MHz with its
critical path through the close engine's ghost decision. Registering that
decision moved the critical path into the core, and registering the
operation choice, the announced-count sum and the scanner's age compares
brought it to the figures above.

.. list-table::
   :header-rows: 1

   * - Merger
     - Before
     - After
   * - cycles a result, six-track events (closed loop)
     - about 19.5, counted from the states
     - 11.7, measured
   * - largest event sustained at 6 M/s
     - none
     - 50 tracks, measured
   * - Fmax, seed 1, out of context
     - 105.39 MHz
     - 116.70 MHz (119.15 MHz on seed 2)
   * - LUT4 + CCU2C, FF, EBR
     - 3,958 + 370, 2,929, 38
     - 5,262 + 372, 5,411, 52

Two rules came after those runs. A result opens no event until an
end-of-event word has opened one since the reset (Event window), and an
end-of-event word from a link that is already missing is dropped (Closing
rules). The late word becomes a check in the classify stage, which adds no
logic to the apply stage, and the start-up rule only removes a multiplexer.
The table compares the runs before and after them, on the same flow and
seeds.

.. list-table::
   :header-rows: 1

   * - Merger
     - Before the two rules
     - After
   * - Fmax, seed 1
     - 116.70 MHz
     - 122.65 MHz
   * - Fmax, seed 2
     - 119.15 MHz
     - 119.62 MHz
   * - LUT4 + CCU2C, FF, EBR
     - 5,262 + 372, 5,411, 52
     - 5,328 + 371, 5,412, 52

We do not credit the gain on seed 1 to the change, because the core grew
by about 60 LUTs and placement alone moves these figures by a few MHz.
After the change neither critical path passes through the core. On seed 1
it runs in the close engine from the output word index through
``emit_done`` and ``update`` to the ``blocked`` mask (1.84 ns logic,
6.32 ns routing). On seed 2 it runs from the walk's record register through
the share-threshold product, which Yosys maps to a MULT18X18D, into
``s3_limit_a`` (4.01 ns logic, 4.35 ns routing).

The buffer was checked with small self-checking testbenches that are not
part of the repository (dispatch content and age order, timeouts, the
throttle thresholds, overflow and the reset count). The merger was checked
against the model with the harness described under Rates. Neither unit was
run at full length, and the merger's lone-record paths (closed events, a
full store, more than 256 tracks), lock loss and eviction were checked only
in the model's unit tests, not in the harness.

The two later rules were checked with a second private harness, which
drives scripted inputs into ``event_merger`` and the model and compares
every group, lone record and pulse count. The boot case runs events 0x9230
to 0x9233, resets the merger, sends two results of 0x9234 before its
end-of-event words and then 16 more events, five of whose eight results
come before their words. The skew case runs 20 events whose link 3 word
comes 150 µs late, or at a random time up to 7 µs past the allowance, with
the other links' candidates returning at 200 µs and link 3's at 362 µs. Each case also
checks the expected outcome on its own, so that it fails where the RTL and
the model agree on a wrong result. With the RTL and model from before the
rules, both cases fail while the two agree, which is the review's point.

.. list-table::
   :header-rows: 1

   * - Case, seed 1
     - Before the two rules
     - After
   * - boot, event 0x9234
     - opened as 0x0234 by the first result, closed at its deadline with all four links missing
     - closed as 0x9234 at its deadline with EVF_MISSING
   * - boot, events 0x9235 to 0x9244
     - every end-of-event word dropped (68 drops), none closed normally
     - all closed normally, no drop
   * - boot, lone records
     - 0
     - 2, the results that came first
   * - skew, 20 events
     - link 3 taken back, closed at the 340 µs deadline with EVF_MISSING
     - closed at about 200 µs with EVF_SKEW and link 3 missing
   * - skew, drops and lone records
     - 0 drops, 40 lone records
     - 20 drops, 40 lone records
   * - RTL against the model
     - boot agrees, skew differs in 4 events (the word beat the scanner)
     - both agree, seeds 1 to 5

The harness of Rates was run again on the new RTL and gave the figures
above unchanged (mixed mode 7,225 results and 467 ghosts, deadline closes
at most 557 cycles after the model's, 11.66 cycles a result for six-track
events). The commands are run from ``build/merger3/harness``, which is not
part of the repository. ``build/merger3/oldrtl`` and ``oldmodel`` hold
``rtl/merge`` and the merger model as of commit 9450df2::

   ./build.sh obj                                    # RTL and model of the checkout
   ./obj/Vevent_merger boot 1
   ./obj/Vevent_merger skew 1
   ./build.sh obj_old build/merger3/oldrtl build/merger3/oldmodel
   ./obj_old/Vevent_merger boot 1
   ./build.sh obj_regress rtl/merge model regress.cpp
   ./obj_regress/Vevent_merger compare 0 40 200 1

Close engine hand-off
~~~~~~~~~~~~~~~~~~~~~

In the image with stand-in engines (``make pnr-standin-seeds``), fit_clk
missed 90 MHz on seeds 1 and 2. The worst path ran from ``fit_rst`` through
the output link's take, which Yosys had put in one LUT with the spy tap's
logic, into ``emit_done`` and ``update`` and on to the 256-bit ``kept``
register, from (87,50) to (31,13) on seed 1 (12.06 ns, 10.2 ns of it
routing). The hold register of Output ends ``out_ready`` at that register,
and the close engine's worst path now starts at ``b_ghost`` or ``hold_valid``.

The table gives fit_clk of the image before and after, with the candidate
buffer's two-word link stage in both. The runs after the change were each
seed's ``pnr.ok`` target with ``ENGINE_DIR=flow/standin`` and ``FLOW`` set
to a scratch folder, three seeds at a time. These are the
targets that ``pnr-standin-seeds`` builds. Every other
clock closes on every seed after the change, with no hold violation and
758 crossings, each synchronized.

.. list-table::
   :header-rows: 1

   * - fit_clk (90 MHz target)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - before
     - 82.90 MHz
     - 87.15 MHz
     - 99.53 MHz
     - 96.21 MHz
   * - after
     - 98.31 MHz
     - 104.95 MHz
     - 99.42 MHz
     - 94.85 MHz

On seeds 1, 2 and 4 the worst fit_clk path is still the close engine's,
from ``b_ghost`` or ``hold_valid`` through ``update`` to ``kept`` (10.17,
9.53 and 10.54 ns, of which 7.9 to 8.9 ns is routing), because the placer
puts ``update`` near the output link and the masks near the share-bit store
on the other side of the device. On seed 3 it runs in the candidate
buffer's commit stamp (10.06 ns). Seed 4 kept only 0.57 ns of slack. The
``kept`` and ``blocked`` update is now registered, and seed 2 meets fit_clk
again (Out-of-context closure).

Out of context the merger then missed its 120 MHz, although no critical
path passed through the close engine. On seed 1 it ran from the walk's
pending mask to the identifier store's read address (9.34 ns, 7.93 ns of
it routing), and on seed 2 from the core's ``path`` register into the reset
of ``result_alone`` (8.61 ns). The committed merger, synthesized and placed
the same way in the same session, gave 124.07 MHz on seed 1 again, both
through the make rule and by hand, so the
loss comes from placement and not from a longer path. The runs were the
rules of ``mk/datapath.mk`` with ``DATAPATH_BUILD`` set to a scratch
folder, and ``nextpnr-ecp5`` with the same flags and ``--seed 2`` on the
same synthesis.

.. list-table::
   :header-rows: 1

   * - Merger, out of context
     - Before
     - After
   * - Fmax, seed 1
     - 124.07 MHz
     - 107.07 MHz
   * - Fmax, seed 2
     - 124.55 MHz
     - 116.12 MHz
   * - LUT4 + CCU2C, FF, EBR
     - 7,034 + 564, 6,939, 68
     - 7,068 + 564, 6,997, 68

``make tb-merger`` (45 checks, among them a case with ``out_ready`` low a
fifth of the time), ``make tb-merger-track257`` (26), ``make
tb-merger-restart`` (45), ``make datapath-lint`` and ``make tb-top`` (13
checks, 119 of 120 events exact, largest latency 345.2 µs) pass with the
hold register.

Out-of-context closure
~~~~~~~~~~~~~~~~~~~~~~

Before this change the merger missed 120 MHz out of context on both seeds,
each time in the core (119.53 and 116.06 MHz for the committed
``rtl/merge`` in the table below, where Close engine hand-off reports 107.07
and 116.12 MHz for its tree), and seed 2 of the stand-in image missed
fit_clk on the close engine's mask update. We took the critical path of
each run in turn, fixed its cause, and ran again. The changes keep every
cycle count of this document, and in every case that we compared the
merger gave the same outputs on the same cycles as before.

The paths and their fixes were these:

* The core's apply stage (seed 1, 8.37 ns). The close rule ran from
  ``path`` through the updated entry's announced, missing and excluded links
  into ``close`` and on into the reset of ``result``. The rule is now
  worked out per link from registers, once for an event that stays open
  and once for a new one. ``path`` is also kept as one-hot flags, and
  whether a result is stored is decided in classify for both cases.
* The core's classify stage (seed 2, 8.62 ns). The test for a late
  end-of-event word ran from ``state`` through ``skew_now`` into ``op``.
  Classify now only registers the terms of that test, and apply drops the
  word from them, which also leaves ``op`` alone. Load makes every compare
  against ``newest``, and one subtraction per link tells whether one or
  more of its candidates are still out.
* The walk's take (107.27 and 108.99 MHz on an intermediate tree). The take
  ran from ``ready`` through four LUTs into the write and clock enables of
  the summary copies on the far side of the device. The core now offers a
  task from registers, with its store and close flags low unless a task is
  offered, and a summary copy writes only while its read enable is high, so
  its clock enable is ``advance`` alone.
* The window write (seed 2 of an intermediate tree). ``state == INIT`` or a
  pending write reached the byte enables of the window and the timing table
  through three LUTs. ``window_write`` and the select state are registers
  now.
* The walk's last beat (98.84 MHz on an intermediate tree that subtracted
  one from the beat count). ``issue_last`` is now a register, and the beats
  after the first come from the earlier-record count without an adder.
* The exact comparison's store address, which ran from the pending mask
  through a priority encoder. It is now the register ``verify_addr``.
* Paths of three or more LUTs into registers, found in the synthesized
  netlist. The scanner compares its three older window writes a stage
  ahead, the result arbiter keeps its rotation mask in a register, the
  exact comparison takes the shorter hit count a stage later, and the walk
  compares the ranks of each pair of reads a stage earlier.
* The close engine's mask update. A kept track now enters ``kept`` and
  ``blocked`` from ``mark_kept``, ``b_position`` and ``b_share`` in the cycle
  after its decision, so no logic drives the 512 enables. The store holds a
  fetched record's words and commit time at its outputs until the decision,
  which removes the engine's 164-bit copy of them.
* The close engine's room flag (seed 1 with the window rules of Event
  window, 111.07 MHz). The pop of a close job also clears the 512 mask
  bits, so the placer puts it next to them, and ``job_space`` ran from the
  queue count through the pop, the count's adder and a compare, out and
  back (9.00 ns, 6.99 ns of it routing). Room is now worked out for both
  outcomes of the pop, which only picks one of them at the end. Seed 1 then
  gave 129.99 MHz.

.. list-table::
   :header-rows: 1

   * - Merger, out of context
     - Before
     - After
   * - Fmax, seed 1
     - 119.53 MHz
     - 123.33 MHz
   * - Fmax, seed 2
     - 116.06 MHz
     - 127.23 MHz
   * - critical path, seed 1
     - core apply, ``path`` to ``result`` (8.37 ns)
     - rank pointer store's output through the insert stage's multiplexer to the register in front of its write data (8.11 ns, 4.26 ns of it the EBR's clock to output)
   * - critical path, seed 2
     - core classify, ``state`` to ``op`` (8.62 ns)
     - ghost decision to ``mark_kept`` (7.86 ns)
   * - LUT4 + CCU2C, FF
     - 7,417 + 563, 7,163
     - 7,672 + 550, 7,081
   * - TRELLIS_COMB after packing
     - 9,141
     - 9,354

The second column is the merger's route rule of ``mk/datapath.mk`` on
seeds 1 and 2 from one synthesis, ``make
build/merge-s3/final/s1/event_merger.route.json
DATAPATH_BUILD=build/merge-s3/final/s1 DATAPATH_SEED=1`` and the same with
``s2`` and seed 2. The first column is the same rule on the committed
``rtl/merge``. Both have 68 EBRs and 40 TRELLIS_DPR16X4. Seeds 3 and 4 of
the same synthesis gave 127.31 MHz (``pending`` to ``verify_addr``,
7.86 ns) and 130.23 MHz (identifier store into ``compare_pairs``,
7.68 ns).

The merger lost 82 flip-flops and 13 CCU2C, and grew by 255 LUT4 and by 213
logic cells after packing (2.3 %). Little of the growth is logic that we added. ABC maps every path to
the depth of the deepest one and spends area to get there, and the changes
cut that depth from 4,144 to 3,653 ps (``ABC: A: Del`` in the Yosys log).
On the intermediate tree of the take's fix, leaving one long subtraction in
the beat count put the depth back at 4,091 ps and the merger at 7,464 LUT4
instead of 7,632, with no other change.

The copy of the harness named under Rates has two more options, an
``out_ready`` that is low a fifth of the time at random and a dump of every
output word, end-of-event take, message take and pulse with its cycle. The
committed and the new RTL gave identical dumps on 300 mixed events with and
without the random ``out_ready`` (52,968 lines each), on 100 events of 200
results at 6 M/s, which fall behind until deadlines close them (95,285
lines), and on 60 events of 150 results offered every 12 cycles with the
random ``out_ready`` (42,852 lines). A copy of the core that also worked
out the close rule as before and stopped on any difference ran through the
cases of ``make tb-merger``, its ``+track257`` case and the restart bench
without stopping.

``make tb-merger`` (45 checks), ``make tb-merger-track257`` (26), ``make
tb-unit-faults``, ``make tb-merger-restart`` (45), ``make
tb-merger-restart-fault`` and ``make datapath-lint`` pass, built with
``TB_BUILD=build/merge-s3/tb``, ``TB_REVIEW_BUILD=build/merge-s3/tb4`` and
``DATAPATH_BUILD=build/merge-s3/lint``. In a copy of the committed tree
with the new ``rtl/merge``, ``make tb-top`` passes (13 checks, 119 of 120
events exact, largest latency 345.2 µs) and so does ``make tb-x4state``.

In the same copy ``make pnr-standin SEED=2`` now meets every clock, with
fit_clk at 114.82 MHz against 80.75 MHz before, no hold violation, 763
crossing paths each synchronized, and 30,997 logic cells, 21,270
flip-flops and 177 DP16KD. Its worst fit_clk path runs in the candidate
buffer, from ``now`` through a partition's age compare to ``expired``
(8.71 ns). Seeds 1, 3 and 4 of the image were not placed again, and neither
were ``make tb-top-long``, the other top-level cases, the coverage run and
the smoke case on the netlist.

The planted fault of the walk in the fault table, whose line is unchanged,
is still caught by ``make tb-merger`` (``python3 scripts/mutate.py run
--work build/merge-s3/faults --jobs 1 F004``).

Known issues
~~~~~~~~~~~~

* The merger meets 120 MHz out of context on seeds 1 and 2 (129.99 and
  129.07 MHz, Results), with 7.6 % to spare. Seeds 3 and 4 were last run
  before the window rules of Event window (Out-of-context closure). Its
  slowest path on both seeds runs from the result arbiter's grant to the
  message register, and 6.2 ns of its 7.75 ns are routing.
* After a reset, the results that come before the first end-of-event word
  go alone. Their own event still counts them as announced, so it closes at
  its deadline with EVF_MISSING rather than at once.
* A later end-of-event word that the rotation takes before an earlier one
  of the same event is applied even when the earlier one turns out to have
  arrived 9,000 cycles or more before it. The model, which takes the words
  in arrival order, drops it. That needs a core stall of at least 9,000
  cycles and a link skew beyond the allowance together.
* The core takes every queued end-of-event word, five cycles each, before
  it checks any deadline. After a burst of short events beyond the assumed
  event rate, with several hundred words in each of the four queues, a
  deadline is seen up to about 4 × 630 × 5 cycles (140 µs) late, and those
  records leave flagged late (End-of-event queue).
* The end-of-event queue does not saturate the age of a waiting word. A
  word that waits 2^20 cycles (11.65 ms) or more behind a farm hold and then
  opens its event gives it an arrival whose age has wrapped, so the event
  can stay open up to another 11.65 ms before its deadline is seen.
* The largest event sustained at 6 M/s is 170 tracks (see Rates). Events of
  200 tracks, which the mixed mode reaches, take 16.4 cycles a result, and
  the mixed mode keeps up only because such events are rare. Most of the
  excess is the screen's 3-bit codes, which pass about 0.75 stored tracks
  for each new one in those events. Codes of 4 bits would pass about 0.1 and
  cost four EBRs more.
* The merger uses 68 EBRs against the plan's 20, 16 more than the walk of
  two records a cycle, and 8,104 LUT4 against the plan's 3,000 (see
  Results). About 170 LUT4 of it are ABC's answer to the shallower logic of
  Out-of-context closure. The walk summaries take 16 EBRs and the share bits of 256
  track positions another 16. Replacing the share bits by a short list of
  sharing positions per record, with an exact comparison against the kept
  tracks at close when a list overflows, would save about 12 EBRs and the
  256-bit vectors of the walk and close engines. That has not been built.
* The rate figures come from a harness that is not part of the repository
  (see Rates).
* ``make tb-top-long`` fails one check on 2b185f0: 9 of 2,000 events
  differ from the model in their trailer, with 9 records sent alone, in the
  backlog after a burst and in a run of events of about 200 tracks. Why
  those events differ was not traced.
* In an event of more than 256 tracks the later tracks go alone, and which
  ones depends on arrival order.
* A deadline close is seen up to a scanner sweep (about 520 cycles) late, so
  a result that arrives in that time joins the group where the model sends
  it alone.
* A link that loses and regains lock between two visits to an event is still
  excluded, but its EVF_UNLOCKED depends on the returned count at the visit.
  The lock-loss counts per link are four bits, so sixteen losses while one
  event is open look like none.
* The output link sets FLAG_LATE on bit 33 of the first word of every
  record. On a trailer that bit is a link-missing bit. A trailer carries its
  close time on ``out_tstamp``, so it is flagged only if it waits 400 µs in
  the output FIFO.
