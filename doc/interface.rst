Track-fit image interface
=========================

The image talks to the outside world through four input links from the
track-finding boards, one output link to the decision farm, an RGMII
Ethernet port and the configuration SPI flash. This document gives what is
seen at those ports and through the registers, closely enough to build a
testbench or a host program from it. The pin of every port and its I/O
standard are in the Top level document (section Pin and bank plan), and the
link frame format is in the specification (section Link frames).

Rows marked † come from the RTL as read, because the section of the
specification that owns them is not written yet. They are to be confirmed
against the RTL when that section exists.

Ports
-----

==================  =====  =====  ============================================  ==========================================
Port                Dir    Bits   Timing                                        Function
==================  =====  =====  ============================================  ==========================================
ref_clk             in     1      25 MHz                                        reference of all three PLLs
link_clk[n]         in     4      300 MHz, forwarded with the link's data       clock of input link n
link_data[4n+l]     in     16     600 Mb/s DDR on link_clk[n], any phase †      lane l of input link n
link_throttle[n]    out    4      fit_clk register, asynchronous at the pin     throttle to source n, high to stop
out_data[l]         out    4      600 Mb/s DDR                                  lane l of the output link
out_clk             out    1      300 MHz, centred in the data eye †            forwarded clock of the output link
farm_throttle       in     1      asynchronous, synchronized to tx_sclk †       farm's throttle, high to stop
eth_rxc             in     1      125 MHz from the PHY                          RGMII receive clock
eth_rxd[3:0]        in     4      DDR on eth_rxc, PHY RX clock delay off        RGMII receive data
eth_rx_ctl          in     1      DDR on eth_rxc                                RX_DV, then RX_DV xor RX_ER
eth_txc             out    1      125 MHz, 2 ns after the data, PHY TX clock    RGMII transmit clock
                                  delay off
eth_txd[3:0]        out    4      DDR on eth_tx_clk                             RGMII transmit data
eth_tx_ctl          out    1      DDR on eth_tx_clk                             TX_EN, then TX_EN xor TX_ER
eth_mdc             out    1      eth_tx_clk / 64, about 1.95 MHz               MDIO clock
eth_mdio            inout  1      driven after the falling MDC edge             MDIO data
eth_rst_n           out    1      low for 10 ms after configuration             PHY reset
flash_cs_n          out    1      ctrl_clk register                             SPI chip select
flash_mosi          out    1      SPI mode 0, SCK = ctrl_clk / 2 = 25 MHz       SPI data to the flash
flash_miso          in     1      sampled one SCK period after it is driven     SPI data from the flash
flash_wp_n          out    1      constant high                                 write protect, unused
flash_hold_n        out    1      constant high                                 hold, unused
==================  =====  =====  ============================================  ==========================================

The flash clock leaves on the configuration MCLK pin through ``USRMCLK`` and
has no port of its own. The RGMII budget, from which the PHY modes follow, is in
the Control and Ethernet document (section RGMII timing). Its receive side is
not met.

Input links
-----------

A source sends frames as the specification's Link frames section gives. The
image requires of every source that:

* events are numbered by a 16-bit counter that increases by one and wraps,
  in the same order on all four links
* for every event, a link sends its candidates, then one end-of-event word
  that carries the number of candidates it sent, zero included
* candidates of one event and link are numbered 0 to 1,023 in sending order
* the link number field of every word is zero on the wire, because the
  receiver fills it in.

Candidate header
~~~~~~~~~~~~~~~~

=======  =========================================================================
Bits     Meaning
=======  =========================================================================
[35:34]  kind, 00 (KIND_CAND)
[33:30]  hit count, 0 to 12
[29:28]  seed-word count, 0 to 3
[27:18]  candidate index within its event and link
[17:16]  link number, zero on the wire
[15:0]   event number
=======  =========================================================================

The header is followed by the seed words and then the hit words, so a
candidate is one to sixteen words long.

Seed words
~~~~~~~~~~

Every seed parameter is signed 18 bits with an LSB of 1/64 mm, slopes and
curvature being displacements at 1,024 mm from the 8,500 mm reference plane.

=============  =======  ==============================================
Word           Bits     Parameter
=============  =======  ==============================================
seed 0         [35:18]  x0
seed 0         [17:0]   tx
seed 1         [35:18]  y0
seed 1         [17:0]   ty
seed 2         [35:18]  c, the curvature term
seed 2         [17:0]   vertex segment, zero in the shipping image
=============  =======  ==============================================

Missing seed words are fitted as zero.

Hit word
~~~~~~~~

=======  ========================================================================
Bits     Meaning
=======  ========================================================================
[35:32]  layer, 0 to 11 (layer = 4 × station + position in x, u, v, x)
[31:18]  hit identifier, the fibre channel of the cluster
[17:0]   measured coordinate, signed, LSB 1/64 mm (x on x layers, u or v on stereo layers)
=======  ========================================================================

End-of-event word
~~~~~~~~~~~~~~~~~

=======  =========================================================================
Bits     Meaning
=======  =========================================================================
[35:34]  kind, 01 (KIND_EOE)
[33:28]  zero
[27:18]  number of candidates this link sent for the event
[17:16]  link number, zero on the wire
[15:0]   event number
=======  =========================================================================

Throttle lines
~~~~~~~~~~~~~~

A throttle line is high while any of these holds:

* the field tables are not valid (from power-up until the first table load
  has passed, and during a reload)
* fit_clk is in reset
* the link is locked and its buffer partition has passed 352 slots and not
  yet fallen below 288
* the link is locked and its end-of-event queue, which holds the link's
  end-of-event words until the merger takes them, has passed 8 words and not
  yet fallen below 4
* the link is not locked and the line of some locked link is high for one
  of the two reasons above.

A link that is not locked is not throttled for its own partition or queue,
but it pauses with the locked links, so that it does not run ahead of them
while they are throttled. Its source then sends empty frames with /I/ and
/A/, on which the receiver trains. The queue holds 1,024 entries of 18 bits
(words, and number and epoch entries) and two words in registers. Which
event sizes it covers while the merger takes none is given in the
specification (section Candidate buffer and throttle).

Output link
-----------

The output link sends frames with link number 0, and each word is part of a
result record or an event trailer. When an event closes, its kept tracks and
its flagged and timeout records go out as one group that ends with the
event's trailer. The merger sends them in rank order (Candidate buffer,
dispatcher and event merger document, section Output), but a checker must
treat the records inside a group as a set. A group cut by a fit_clk reset
goes out without its trailer, with the whole records that reached the
output link before the reset. A record that is sent alone
carries FLAG_ALONE and belongs to no group. A record never spans two frames
(†). While farm_throttle is high the link finishes the frame in progress and
then sends only empty frames (†).

Records are told apart by bits [35:34] of their first word: 01 track
(REC_TRACK, four words), 10 flagged (REC_FLAGGED, two words) and 11 trailer
(REC_TRAILER, two words).

Track record
~~~~~~~~~~~~

Parameters are signed and saturate. Slopes and curvature are displacements
at 1,024 mm from the 8,500 mm reference plane, and y0 and ty are the fitted
y values (not scaled by tan α).

=====  =======  ==========  ================================================================
Word   Bits     LSB         Meaning
=====  =======  ==========  ================================================================
w0     [35:34]              01, REC_TRACK
w0     [33:28]              record flags, zero or FLAG_ALONE and FLAG_LATE only
w0     [27:24]  1           hits used in the last fit, 6 to 12
w0     [23:12]              candidate number, link in [23:22] and index in [21:12]
w0     [11:0]               event number, low 12 bits
w1     [35:16]  1/256 mm    a, x at the reference plane, signed 20 bits
w1     [15:0]   1/16 mm     y0, signed 16 bits
w2     [35:16]  1/256 mm    b, x slope, signed 20 bits
w2     [15:0]   1/16 mm     ty, y slope, signed 16 bits
w3     [35:18]  1/64 mm     c, curvature term, signed 18 bits
w3     [17:8]               q/p, zero in the shipping image
w3     [7:0]    1/2         χ² of the fit, unsigned, saturating at 255
=====  =======  ==========  ================================================================

Flagged record
~~~~~~~~~~~~~~

A candidate that was not fitted, or that still failed the cut after three
refits, gives a two-word flagged record. A timeout record is a flagged
record with FLAG_TIMEOUT.

=====  =======  ==========  ================================================================
Word   Bits     LSB         Meaning
=====  =======  ==========  ================================================================
w0     [35:34]              10, REC_FLAGGED
w0     [33:28]              record flags, at least one set
w0     [27:24]  1           hit count of the candidate's header
w0     [23:12]              candidate number, link in [23:22] and index in [21:12]
w0     [11:0]               event number, low 12 bits
w1     [35:24]              layers kept, one bit a layer (timeout: layers that had a hit)
w1     [23:12]              layers dropped by the outlier loop (timeout: zero)
w1     [11:0]   1/2         χ² of the last fit, saturating at 4,095 (zero unless FLAG_CHI2)
=====  =======  ==========  ================================================================

Record flags
~~~~~~~~~~~~

=====  ===============  ================================================================
Bit    Name             Set when
=====  ===============  ================================================================
28     FLAG_CHI2        the worst hit is still over the cut after three refits
29     FLAG_FEW_HITS    fewer than six layers have a hit, or a drop left fewer than six
30     FLAG_PIVOT       a pivot fell below pivot_floor, not fitted
31     FLAG_TIMEOUT     the dispatch deadline passed, not fitted
32     FLAG_ALONE       the record's event had closed, or the track store was full, so
                        the record was not ghost-checked
33     FLAG_LATE        the record left the output link 395 µs or more after its commit
=====  ===============  ================================================================

The Fit arithmetic document (section Result record) says which fields each
fit outcome fills.

Event trailer
~~~~~~~~~~~~~

=====  =======  ================================================================
Word   Bits     Meaning
=====  =======  ================================================================
w0     [35:34]  11, REC_TRAILER
w0     [33:30]  links that had not announced the event at close, bit n for link n
w0     [29:28]  zero
w0     [27:16]  records in the group, without the trailer and without lone records
w0     [15:0]   event number
w1     [35:24]  candidates announced, summed over the links that announced
w1     [23:12]  tracks removed by the ghost stage
w1     [11:0]   event flags, bits 6 to 11 zero
=====  =======  ================================================================

=====  ===============  ================================================================
Bit    Name             Set when
=====  ===============  ================================================================
0      EVF_DEADLINE     the event deadline closed the event
1      EVF_MISSING      an announced candidate had not returned at close
2      EVF_SKEW         a link was marked missing by the skew allowance, or because it had
                        already sent a later event's end-of-event word
3      EVF_UNLOCKED     an expected link was not locked at opening or lost lock
4      EVF_STOREFULL    a record of the event was sent alone because the store was full
5      EVF_EVICTED      the event was closed early to free its window entry
=====  ===============  ================================================================

A trailer of a normal close has a zero link mask and zero flags.

Register access
---------------

Everything in this section is †. The host reaches the registers over UDP.
The image answers ARP requests for
its IP address and accepts IPv4 datagrams without options or fragmentation
whose header checksum is right. The UDP checksum is not checked, and replies
carry none.

==========================  ==================================================
Setting                     Value
==========================  ==================================================
MAC address                 02:54:46:00:00:01
IP address at reset         192.168.1.100, writable at 0xE000
register port               0x7A00 (31232)
spy port                    0x7A01 (31233), source and destination
largest reply payload       1,472 bytes
==========================  ==================================================

UDP register protocol
~~~~~~~~~~~~~~~~~~~~~

The payload is a sequence of 32-bit words, most significant byte first.
The first word holds the magic 0x5446 in [31:16] and a sequence number of
the host's choosing in [15:0]. Commands follow, each one word, and a write
command is followed by its data words.

=======  ============================================================
Bits     Command word
=======  ============================================================
[31:26]  zero, or the command is illegal
[25]     fixed address: every access goes to the start address
[24]     write
[23:16]  number of words N, 0 to 255
[15:0]   start address, incremented after each access unless fixed
=======  ============================================================

The reply goes from port 0x7A00 to the requesting address and port. It
starts with the first word of the request, then repeats each command word,
and after a read command carries its N words. Processing stops at an illegal
command, at a write command with fewer than N data words left in the
datagram, or at a command whose reply would pass 1,472 bytes. The reply then
holds everything done up to that point. A datagram without the magic gets
no reply. For example, reading the counters 0x0100 to 0x0103 takes the
payload ``5446 0007``, ``0004 0100`` and receives ``5446 0007``,
``0004 0100`` and four counter values.

Requests are served one at a time in arrival order, and a request waits
until the previous reply has left. The host of the last request with a good
magic receives the spy stream.

Spy stream
~~~~~~~~~~

The spy stream copies every Nth candidate of each input link and every Nth
track or flagged record, with N set in SPY_PRESCALE (0 turns a source off).
Which of every N is copied, the phase of the count, is free. A sampled item
is copied whole, or dropped and counted (counter 30 or 31) when its spy FIFO
has no room, and the fit path never waits for the spy stream. Every packet
carries up to 256 words of one source, and the sources take turns.

=======  ==================================================================
Bits     Packet header, twelve bytes, most significant byte first
=======  ==================================================================
[95:80]  magic 0x5453
[79:72]  source, 0 to 3 for input links 0 to 3, 4 for the records
[71:64]  zero
[63:32]  position of the packet's first word in its source's word stream
[31:16]  number of leading words that finish an item begun in an earlier
         packet, or 0xFFFF when no item starts in the packet
[15:9]   zero
[8:0]    number of words, 1 to 256
=======  ==================================================================

Each word follows in five bytes: bits 35..32 in the low half of the first
byte, then bits 31..0 most significant byte first. Stream positions count
words from configuration and are not cleared by any reset. A dropped item
takes no positions, so a gap in positions shows only words lost after they
entered the stream, and how many.

Register map
~~~~~~~~~~~~

Registers are 32 bits at 16-bit word addresses. An address that is not in
the map reads zero and ignores writes.

=============  ================  ======  ===========  ================================================================
Address        Name              Access  Reset        Meaning
=============  ================  ======  ===========  ================================================================
0x0000         ID                R       0x54464954   constant
0x0001         VERSION           R       0x00010000   image version
0x0002         STATUS            R                    [3:0] links locked, [4] tables valid, [5] table load busy,
                                                      [6] copy A bad, [7] copy B bad
0x0003         SCRATCH           RW      0            no effect
0x0010         RESET_HOLD        RW      0            [0] fit_clk, [4:1] rx_sclk of links 0 to 3, [5] tx_sclk, held
                                                      in reset while set
0x0011         RESET_PULSE       W / R   0            write 1 to reset a domain once: bits as RESET_HOLD and [6] both
                                                      Ethernet domains. Reads [6:0] pulse in progress.
0x0012         SPY_PRESCALE      RW      0            [7:0] one candidate in N per link, [15:8] one record in N
0x0013         COUNTER_CLEAR     W                    write [0] = 1 to clear the 48 counters, FRAMES_LOST and
                                                      TABLE_DROPS
0x0020         CHI2_CUT          RW      144          [15:0] χ² cut per hit, LSB 1/16
0x0021         PIVOT_FLOOR       RW      2,048        [15:0] smallest pivot accepted, LSB 2^-16
0x0022         SHARE_FRAC        RW      8            [4:0] ghost cut, tracks share when 16 × common hits ≥
                                                      SHARE_FRAC × hits of the shorter track
0x0030         TABLE_ADDR        RW      0            [10:0] entry of the next table write, incremented by each
0x0031         TABLE_DATA_HI     RW      0            [3:0] entry bits 35:32
0x0032         TABLE_DATA_LO     RW      0            writing [31:0] writes {TABLE_DATA_HI, value} to every table
                                                      copy at TABLE_ADDR, acknowledged once the crossing to
                                                      fit_clk has taken it
0x0033         TABLE_DROPS       R       0            [15:0] table writes dropped under a fit_clk reset or after
                                                      the 10.5 ms crossing timeout
0x0040         FLASH_ADDR        RW      0            [23:8] flash page address, [7:0] read zero
0x0041         FLASH_CMD         W / R   0            [2:0] start an operation: 1 read page, 2 program page,
                                                      3 erase the 4 KiB sector, 4 read the flash status,
                                                      5 reload the tables. Reads the last operation taken.
0x0042         FLASH_STATUS      R / W   0            [0] busy, [1] refused, [2] dropped, [3] poll timeout,
                                                      [4] table load busy, [15:8] flash status byte. Writing
                                                      1 to [3:1] clears them.
0x0043         FLASH_REFUSALS    R       0            program and erase commands refused in the golden range
0x0044         FLASH_BUF_PTR     RW      0            [5:0] word pointer into the 256-byte page buffer
0x0045         FLASH_BUF         RW                   page buffer word at the pointer, flash byte 4w + k in bits
                                                      8k + 7 to 8k. Each access increments the pointer.
0x0100-0x011F  COUNTER[0..31]    R       0            event counters, 32 bits, wrapping (table below)
0x0120-0x0123  FRAMES_LOST[n]    R       0            frames lost by sequence number, link n = 0 to 3, 32 bits
0x0124         RESET_DISCARDS    R       0            [11:0] candidates discarded by the last fit_clk reset
0x0130-0x013F  COUNTER[32..47]   R       0            event counters, as COUNTER[0..31]
0x0140-0x0147  CLOCK_KHZ[0..7]   R       0            measured frequency in kHz over an 8 ms gate (table below)
0xE000         IP_ADDR           RW      0xC0A80164   IP address of the image, kept across an Ethernet reset
0xE001         MAC_HI            R       0x00000254   MAC address bits 47:32
0xE002         MAC_LO            R       0x46000001   MAC address bits 31:0
0xE003         PHY_RESET         RW      0            [0] hold the PHY in reset. Reads [1] PHY reset pin asserted.
0xE004         MDIO              W / R                write starts a frame: [27:26] 01 write or 10 read, [25:21] PHY,
                                                      [20:16] register, [15:0] write data. Reads [31] busy and
                                                      [15:0] the last read data.
0xE008-0xE00E  ETH_COUNT[0..6]   R       0            Ethernet counters (table below)
=============  ================  ======  ===========  ================================================================

Settings written to CHI2_CUT, PIVOT_FLOOR, SHARE_FRAC and SPY_PRESCALE
reach fit_clk together, within a microsecond of the write. The ghost stage
sustains 6 M candidates/s for SHARE_FRAC of 8 and above. A lower value lets
more track pairs through the merger's screen, and at 4 the merger falls
behind on the model's mixed events (Candidate buffer, dispatcher and event
merger document, section Rates). A pulse from
RESET_PULSE starts 1,024 ctrl_clk cycles (20.5 µs) after the write, so the
reply leaves first, and lasts as long again. There is no hold bit for the
Ethernet domains, because the host would lose its access.

=========  ================================================================
Counter    Counts
=========  ================================================================
0 to 3     lock losses of links 0 to 3
4 to 7     frames rolled back on a CRC error, links 0 to 3
8 to 11    gaps in frame sequence numbers, links 0 to 3
12 to 15   code error events, links 0 to 3
16 to 19   good frames, links 0 to 3
20         timeout records
21         candidates held back by a full buffer partition, any link
22         tracks removed by the ghost stage
23         records sent alone
24         records flagged late
25         events closed
26         output frames
27         frames dropped for want of receiver FIFO space, any link
28         flagged records sent
29         track records sent
30         spy candidates dropped
31         spy records dropped
32 to 35   frames dropped for want of receiver FIFO space, links 0 to 3
36         end-of-event words dropped by the merger
37 to 40   words of kind 10 or 11 dropped outside a candidate, links 0 to 3
41 to 44   hit words past the twelfth of a candidate dropped, links 0 to 3
45 to 47   not used, read zero
=========  ================================================================

Counters 21 and 27 count cycles in which any link had the event, so two
links in the same cycle count once there. Counters 32 to 35 count each
link's drops exactly. Counter 30 counts the spy drops of all four links
exactly. Drops of several links in one cycle reach it one a cycle, at most
three cycles late while every candidate is four words or longer.
The merger drops an end-of-event word whose event is
closed or too far ahead, and one from a link that the skew allowance has
marked missing. Counters 37 to 44 count every such word that the candidate
buffer takes at a link port, including a word still waiting in the port
when a fit_clk reset discards it.

RESET_DISCARDS gives the number of candidates that the last fit_clk reset
discarded and keeps it until the next one. A candidate is counted when the
buffer had taken its header from the link before the reset, and had not
yet handed its last beat to an engine or to the merger. The last cycle
before the reset decides, and the exact rule is given in the Candidate
buffer, dispatcher and event merger document (section Reset). For example,
a candidate whose header was taken in the last cycle before the reset is
counted, and one whose last beat would have gone to an engine in the first
cycle of the reset is counted too, because no port transfers during a
reset.

======  ========================
Clock   Measured clock
======  ========================
0       fit_clk
1 to 4  rx_sclk of links 0 to 3
5       tx_sclk
6       eth_tx_clk
7       eth_rx_clk
======  ========================

======  ========================================
ETH     Counts
======  ========================================
0       frames received
1       frames received with errors
2       receive FIFO overflows
3       frames sent
4       spy packets sent
5       register requests answered
6       ARP replies sent
======  ========================================

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address
or resource, or says that the order is free.

====================================  ============================================================================
Case                                  Outcome
====================================  ============================================================================
host table write against fits in      The write takes both read ports of its table copy for one cycle, and a
progress                              read asked for in that cycle waits one cycle and returns the new entry.
                                      Each fit reads its entry once, so it uses one whole entry, old or new.
                                      Which fits see the new entry is free.
host table write against the boot     Host writes wait until the load has finished, so the host's value stays.
load or a reload                      The register write is acknowledged only then.
host table write while fit_clk is     Dropped at once and counted in TABLE_DROPS. TABLE_ADDR does not move,
held in reset                         and the register bus never waits on a domain in reset.
settings write against fits in        The four settings change in one fit_clk cycle. Whether a fit in progress
progress                              uses the old or the new values, or the old for its earlier passes, is free.
counter read against an increment     Free. An increment in the same cycle shows in this read or the next.
counter clear against an increment    Free. An increment that lands before a counter is zeroed is lost, and one
                                      that lands after it is kept.
RESET_DISCARDS read against a         Free. The read returns the old count or the new one. The new count is
fit_clk reset                         there two fit_clk cycles after the first cycle of the reset.
flash command against the loader or   The flash runs one operation at a time. A command that arrives while it
another flash command                 is busy, a reload included, is dropped and sets FLASH_STATUS[2]. The host
                                      polls FLASH_STATUS[0] before each command.
page buffer access while the flash    A write is dropped and sets FLASH_STATUS[2]. A read returns zero and
is busy (†)                           leaves the pointer where it was.
program or erase below 0x400000       Refused before a byte is sent. Sets FLASH_STATUS[1] and counts in
                                      FLASH_REFUSALS.
two links' end-of-event words for     Taken one at a time in rotation. Both are applied and the order is free,
one event in one cycle                because the event closes only after both.
end-of-event words for one event      Taken in rotation, not in arrival order. Each word is judged against the
waiting in several queues             skew allowance on its own arrival time, so its wait in the queue is not
                                      taken for skew.
end-of-event word and result for one  The end-of-event word is taken first. The outcome does not depend on the
event in one cycle                    order.
result for an event that is closing   The merger runs one operation at a time. A result taken before the close
                                      is part of the group, and one taken after goes out alone with FLAG_ALONE.
end-of-event word for a closed event  Dropped. The event is not reopened.
end-of-event word from a link that    Dropped and counted on ``drop_pulse``, like a word for a closed event.
the skew allowance has marked         The link stays missing, and the event closes without its candidates,
missing                               which go alone when they come.
result before any end-of-event word   Sent alone with FLAG_ALONE. The record carries 12 bits of its event
after a fit_clk reset                 number, and until an end-of-event word has opened an event nothing gives
                                      the upper four.
result while the track store is full  Sent alone with FLAG_ALONE, and its event gets EVF_STOREFULL.
257th track of one event              Sent alone with FLAG_ALONE, and its event gets EVF_STOREFULL.
an event 512 numbers after an open    The open event is closed first with EVF_EVICTED.
one
end-of-event words of an event that   The event opens if it is 1 to 511 numbers behind the newest event, not
is not open, behind a newer event     below the first event opened after the fit_clk reset, and its window entry
that a relocked link opened           has not held it since the reset (Candidate buffer, dispatcher and event
                                      merger document, Event window). Otherwise the word is dropped. The relocked
                                      link is marked missing with EVF_SKEW, because its last end-of-event word
                                      was for a later event.
two hosts sending requests            Served in arrival order. The spy stream follows the most recent host.
register request during an Ethernet   The request is lost without a reply, and the host repeats it. Its
reset                                 sequence number tells a repeat from a new request.
Ethernet reset while a register       The access runs on to its acknowledge with its fields unchanged, and its
access is open on the control side    result is discarded without a reply. A request that arrives after the
                                      reset waits for that acknowledge, then reaches the register bus and gets
                                      its own reply.
frame starting as the Ethernet reset  A frame whose preamble reaches the port in the first cycle after the
ends                                  reset, or later, is received. A frame already past its preamble in that
                                      cycle is dropped. It is counted as a frame with errors only if its
                                      remaining bytes look like the start of a frame for the port.
spy item against a full spy FIFO      The item is dropped whole and counted. The fit path is never held up.
farm throttle rising mid-frame        The frame in progress is finished, and records wait in the output FIFO.
====================================  ============================================================================
