Control and Ethernet
====================

The control block runs on the 50 MHz ctrl_clk. It releases the resets after the
PLLs lock, loads the field tables from the SPI flash, holds the registers and the
event counters, and measures every clock. The Ethernet port carries the host's
register accesses over UDP and sends a prescaled copy of the input candidates and
the result records to the host. Both are meant for a lab or control network on
one segment. Neither ever stalls the fit path.

Boot sequence
-------------

#. Configuration loads the image. ctrl_rst and every reset request start asserted
   (their power-up values).
#. Once ``pll_locked`` has been seen high for 16 ctrl_clk cycles, ctrl_rst is released.
#. 64 cycles later every other reset request is released (fit, the four link
   domains, tx and eth). Each domain synchronizes its own request.
#. The flash loader starts at once. It clears tables_valid, reads the first table
   copy into all six table ports, and checks its CRC. If that copy is bad it reads
   the second copy the same way. tables_valid is set only after a whole good copy
   has been written, so the links stay throttled until then.
#. The counters are cleared and the fit settings are sent to fit_clk.

A copy is read with one READ command. Each byte takes 18 ctrl_clk cycles: 16 SCK
phases, one cycle to take the byte and one to start the shifter again. Each entry is
handed to the fit side while the bytes of the next one arrive, so the crossing to
fit_clk costs nothing as long as the fit side takes an entry within the 90 cycles of
the next one (its handshake needs about ten). The command and address bytes take 19
cycles each, and the copy ends with an 8-cycle gap before its CRC is checked.

==============================================  =========================  ==========
Step                                            Cycles                     Time
==============================================  =========================  ==========
Reset release and both tables_valid crossings   about 100                  2.0 µs
READ and address, 4 bytes                       4 × 19 = 76                1.5 µs
2,048 entries and the CRC, 10,244 bytes         10,244 × 18 = 184,392      3,687.8 µs
Gap before the CRC check                        8                          0.2 µs
One copy from lock                              about 184,580              3.69 ms
Second copy (READ, bytes and gap)               184,476                    3.69 ms
Both copies from lock                           about 369,060              7.38 ms
==============================================  =========================  ==========

``make tb-ctrl`` measured 3,692 µs from lock to tables_valid for one copy, and ``make
tb-ctrl-load-time`` measured 7,381 µs for a boot with copy A bad. An earlier loader
started each byte one cycle later and stopped for two cycles at every entry, which
gave 3,978 µs and 7,955 µs in those two runs. If neither copy is good, tables_valid
stays low and STATUS shows both copies bad. A loss of PLL lock takes the control
block back to step 2.

Resets
------

Each request is a registered level, so a synchronizer never sees a glitch. The
host can hold any domain except eth in reset through RESET_HOLD, or give any
domain a timed reset through RESET_PULSE. A timed reset starts 1,024 ctrl_clk
cycles (20.5 µs) after the write and lasts 1,024 cycles. The delay lets the reply
to the write leave first, even behind a full-size spy frame, which matters when
the pulse resets the Ethernet port itself. The eth domain has no hold bit, because
the host would lose its only way to release it.

Logic that keeps state across a reset is never cleared by it. In this block that
is the counter totals, the fit settings and tables_valid on the fit_clk side
(the tables in the engines' memories survive a fit_clk reset too), the FIFO
pointers and memories, the spy stream positions and the Ethernet port's IPv4
address. A command toward fit_clk waits while fit_rst is asserted, so no table
write or setting lands during a reset.

Every register access completes within 2^19 ctrl_clk cycles (10.5 ms), whatever
the reset state of the other domains. Only a write of TABLE_DATA_LO can take that
long, and only behind a table load, which takes up to 7.4 ms. Such a write is
dropped at once while the fit_clk reset is requested (RESET_HOLD[0], a fit pulse
in progress, or the boot hold), and also when the fit side has not taken it after
2^19 cycles. A dropped write is acknowledged, counted in TABLE_DROPS, and leaves
TABLE_ADDR where it was, so the host can send it again. Every other access
completes within about 2 µs, because the counters run through a fit_clk reset and
fit_clk comes from the same PLL as ctrl_clk.

An Ethernet reset does not cut a register access that the control side has already
started. The bridge in eth_tx_clk keeps its request up through the reset until the
acknowledge comes back and then discards the result. A request made after the reset
waits meanwhile, and the protocol engine holds its fields until that request is
acknowledged, so the fields on the register bus never move before an acknowledge.
Behind a held table write that wait can reach the 10.5 ms above. The receive MAC
looks for a frame from the first cycle after eth_rx_rst ends. A preamble byte (0x55)
in that cycle starts a frame, and any other byte with RX_DV belongs to a frame that
began during the reset and is skipped to its end. The outcomes are listed in the
Interface document (section Where requests meet).

Registers
---------

Registers are 32 bits wide at 16-bit word addresses. Unused bits read zero and
writes to read-only registers or unmapped addresses are ignored. Unmapped addresses
read zero. Addresses 0xE000 to 0xE0FF belong to the Ethernet port and are answered
there (see `Ethernet registers`_).

=======  =================  ======  ===========  =================================================
Address  Name               Access  Reset        Contents
=======  =================  ======  ===========  =================================================
0x0000   ID                 R       0x54464954   Constant "TFIT"
0x0001   VERSION            R       parameter    Image version, set by the top level
0x0002   STATUS             R       0            [3:0] links locked, [4] tables_valid,
                                                 [5] table load running, [6] copy A bad,
                                                 [7] copy B bad (both from the last load)
0x0003   SCRATCH            RW      0            Free for host tests
0x0010   RESET_HOLD         RW      0            Level requests: [0] fit, [4:1] links 0 to 3, [5] tx
0x0011   RESET_PULSE        W       (none)       Timed requests: [0] fit, [4:1] links, [5] tx,
                                                 [6] eth. Reads return the pulses in progress
0x0012   SPY_PRESCALE       RW      0            [7:0] candidates, [15:8] results, 0 is off
0x0013   COUNTER_CLEAR      W       (none)       Writing a one to bit 0 clears all counters,
                                                 FRAMES_LOST and TABLE_DROPS
0x0020   CHI2_CUT           RW      144          [15:0] per-hit cut, LSB 1/16
0x0021   PIVOT_FLOOR        RW      2048         [15:0] smallest pivot, LSB 2^-16
0x0022   SHARE_FRAC         RW      8            [4:0] in sixteenths of the shorter track
0x0030   TABLE_ADDR         RW      0            [10:0] entry written by TABLE_DATA_LO
0x0031   TABLE_DATA_HI      RW      0            [3:0] bits 35:32 of the next entry
0x0032   TABLE_DATA_LO      RW      0            A write sends {HI, LO} to TABLE_ADDR in all six
                                                 ports, then increments TABLE_ADDR
0x0033   TABLE_DROPS        R       0            [15:0] table writes dropped (see `Resets`_),
                                                 cleared by COUNTER_CLEAR
0x0040   FLASH_ADDR         RW      0            [23:8] flash address, bits 7:0 read zero
0x0041   FLASH_CMD          RW      0            Write starts an operation (table below).
                                                 Reads return the last one started
0x0042   FLASH_STATUS       R/W1C   0            [0] busy, [1] refused, [2] dropped,
                                                 [3] poll timeout, [4] table load running,
                                                 [15:8] last flash status byte. Bits 3:1 are sticky
                                                 and are cleared by writing ones
0x0043   FLASH_REFUSALS     R       0            Program and erase commands refused in the golden range
0x0044   FLASH_BUF_PTR      RW      0            [5:0] word of the page buffer
0x0045   FLASH_BUF          RW      (none)       Page buffer word at FLASH_BUF_PTR, then the pointer
                                                 increments. Flash byte 4w+k is bits 8k+7..8k of word w
0x0100   COUNTER 0 to 31    R       0 at boot    Event counters (see `Counters`_), 0x0100 to 0x011F
0x0120   FRAMES_LOST 0..3   R       0 at boot    Frames lost by sequence number, links 0 to 3,
                                                 0x0120 to 0x0123, cleared by COUNTER_CLEAR
0x0124   RESET_DISCARDS     R       0            [11:0] candidates discarded by the last fit_clk
                                                 reset
0x0130   COUNTER 32 to 47   R       0 at boot    Event counters, 0x0130 to 0x013F
0x0140   CLOCK_KHZ 0 to 7   R       0            Measured clocks in kHz, 0x0140 to 0x0147
=======  =================  ======  ===========  =================================================

The fit settings' defaults are those of the Fit arithmetic document and the event model.
They are the values of ``CHI2_CUT_INIT``, ``PIVOT_FLOOR_INIT`` and
``SHARE_FRAC_INIT`` in ``ctrl_top``.

Access rules
~~~~~~~~~~~~

The register bus has one master, the Ethernet port, and carries one access at a
time in the order the host's packet lists them. A read and a write therefore never
meet on one register. The cases in which an access meets other activity are these.

========================================  ==================================================
Case                                      Outcome
========================================  ==================================================
TABLE_DATA_LO written during a table      The access is held (no acknowledge) until the load
load                                      ends, then applied, so the host's entry is the one
                                          left in the tables. A load takes up to 7.4 ms.
                                          After 10.5 ms the write is dropped and counted
TABLE_DATA_LO written while the fit_clk   Dropped at once and counted in TABLE_DROPS.
reset is requested                        TABLE_ADDR does not move
TABLE_DATA_LO written at any other time   Applied to all six ports in one fit_clk cycle. An
                                          engine reads a whole old or a whole new entry
Fit settings written during a load        Acknowledged at once and sent between loader entries
FLASH_CMD written while busy              Dropped, FLASH_STATUS.dropped set
FLASH_BUF accessed while busy             Writes dropped (dropped set), reads return zero
Program or erase below 0x400000           Refused before any byte reaches the flash,
                                          refused set and FLASH_REFUSALS incremented
Counter read                              Returns the total at one instant during the read.
                                          A read issued after a clear returns the cleared count
Counter read during a fit_clk reset       Answered as usual, because the counters keep running
Counter clear during a load               Sent between loader entries
========================================  ==================================================

Flash
-----

The flash is a 128 Mbit SPI NOR on the configuration pins, clocked at 25 MHz
through USRMCLK in SPI mode 0. The loader uses READ (0x03), page program (0x02),
sector erase (0x20), write enable (0x06) and read status (0x05). At 25 MHz the
plain READ is fast enough, so FAST_READ is not used.

=====================  ==========  ===============================================
Range                  Size        Contents
=====================  ==========  ===============================================
0x000000 to 0x3FFFFF   4 MiB       Golden image, never erased or programmed
0x400000 to 0x7FFFFF   4 MiB       Shipping image
0x800000 to 0x802803   10,244 B    Table copy A
0x810000 to 0x812803   10,244 B    Table copy B
=====================  ==========  ===============================================

An uncompressed bitstream of this device is 1,927,725 bytes (ecppack on a
one-flop design), so a 4 MiB slot leaves room for initialized memories. The
golden guard is the comparison ``FLASH_ADDR[23:22] == 0`` in the loader itself, so
no register sequence can reach that range.

A table copy is 2,048 entries of five bytes in entry order. Byte 0 holds bits 35:32
in its low nibble (the high nibble is written as zero and ignored), and bytes 1 to 4
hold bits 31:0, most significant byte first. The four bytes after the last entry
hold the CRC-32 of the 10,240 entry bytes, least significant byte first. The CRC is
the one of IEEE 802.3, the same value as zlib's ``crc32``. For example, an entry of
0x09E2779B1 is stored as 00 9E 27 79 B1.

Flash operations
~~~~~~~~~~~~~~~~

The host writes FLASH_ADDR, then FLASH_CMD, and polls FLASH_STATUS.busy.

====  ==============  ==================================================================
Code  Operation       Sequence
====  ==============  ==================================================================
1     Read page       READ of 256 bytes at FLASH_ADDR[23:8] into the page buffer
2     Program page    WREN, page program of the 256-byte buffer, status polled until done
3     Erase sector    WREN, erase of the 4 KiB sector at FLASH_ADDR[23:12], status polled
4     Read status     One status byte into FLASH_STATUS[15:8]
5     Load tables     The boot load again, with tables_valid low while it runs
====  ==============  ==================================================================

A status poll gives up after 2^22 status bytes (about 1.5 s) and sets the poll
timeout bit. To rewrite a table copy, the host erases its three sectors, programs
41 pages, reads them back, and then issues a load (code 5). While the load runs
tables_valid is low and the links are throttled.

SPI timing
~~~~~~~~~~

SCK is ctrl_clk divided by two, so each SCK phase lasts one 20 ns ctrl_clk period.
A rising ctrl_clk edge launches every SCK edge, and MOSI changes with the falling
SCK. MISO is captured by a flop on the falling ctrl_clk edge that lies 30 ns after
the launch of the falling SCK that made the flash drive the bit, and 10 ns before the
launch of the next one. The captured bit is shifted in on the following rising edge.
nextpnr times that half-cycle path as part of ctrl_clk, but nothing at the pins, so
the pin budget below is ours. Figures marked *assumed* are not given by any report or
datasheet that the flow reads and must be checked against the flash and the board.

==========================================  ==============  ===================
Figure                                      Value           Source
==========================================  ==============  ===================
SCK phase                                   20 ns           ctrl_clk period
SCK output delay through USRMCLK, d_sck     0 to 12 ns      assumed
MOSI and CS output delay, d_out             2 to 8 ns       assumed
Board trace, each way                       0 to 1 ns       assumed
MISO input delay to the capture flop, d_in  0.5 to 3 ns     assumed
Capture flop setup and hold                 0.5 ns each     assumed
Flash output valid after SCK falls, tV      8 ns at most    assumed
Flash output hold after SCK falls, tHO      0 ns at least   assumed
Flash input setup and hold, tSU and tH      3 ns each       assumed
==========================================  ==============  ===================

Times below run from the ctrl_clk edge that launches a falling SCK.

==================  =========================================================  ========
Check               Arithmetic                                                 Margin
==================  =========================================================  ========
MISO setup          12 + 1 + 8 + 1 + 3 + 0.5 = 25.5 ns, captured at 30 ns      4.5 ns
MISO hold           next change at 40 + 0 + 0 + 0 + 0.5 = 40.5 ns, against     10 ns
                    capture at 30 + 0.5 ns
MOSI setup          MOSI at the flash by 8 + 1 + 3 = 12 ns, SCK rises there    8 ns
                    at 20 ns at the earliest
MOSI hold           SCK rises at the flash by 20 + 12 + 1 + 3 = 36 ns, MOSI    6 ns
                    changes at 40 + 2 = 42 ns at the earliest
==================  =========================================================  ========

The read path therefore holds for any SCK output delay below 16.5 ns, and its hold
no longer depends on that delay. Before, MISO was captured on the rising edge that
launches the next falling SCK, which gave 14.5 ns of setup margin but a hold margin of
d_sck + tHO + d_in less the flop's hold, zero with the figures above. Chip select
falls two ctrl_clk periods before the first rising SCK, rises two periods after the
last falling SCK, and stays high at least eight periods (160 ns) between commands.

Counters
--------

Each bit of the 48-bit ``stat_pulse`` counts one event per fit_clk cycle in which
it is high. The 32-bit totals sit in two small RAMs in fit_clk, one for counters
0 to 31 and one for 32 to 47, and a scanner adds the pulses gathered since its last
visit to one counter of each RAM a cycle, so counters 0 to 31 are visited every 32
cycles and counters 32 to 47 every 16. COUNTER 32 to 47 read at 0x0130 to 0x013F,
and COUNTER_CLEAR clears all 48. Totals wrap. A fit_clk reset does not clear them. The bit
assignment is made by the top level.

======  ======================================  ============================
Bits    Event                                   Source
======  ======================================  ============================
3:0     Lock lost, links 0 to 3                 link_rx lost_pulse
7:4     Frame CRC error, links 0 to 3           link_rx crc_error_pulse
11:8    Sequence gap, links 0 to 3              link_rx frames_lost_pulse
15:12   8b/10b code error, links 0 to 3         link_rx code_error_pulse
19:16   Frame received, links 0 to 3            link_rx frame_pulse
20      Candidate timed out                     cand_buffer timeout_pulse
21      Word arrived with its partition full    cand_buffer overflow_pulse
22      Ghost removed                           event_merger ghost_pulse
23      Result sent alone                       event_merger alone_pulse
24      Record flagged late                     out_link late_pulse
25      Event closed                            event_merger event_pulse
26      Output frame sent                       out_link frame_pulse
27      Frame dropped, receiver FIFO full       link_rx overflow_pulse, any link
28      Flagged record sent                     eth_top flagged_pulse
29      Track record sent                       eth_top track_pulse
30      Spy candidate dropped                   eth_top cand_drop_pulse
31      Spy result dropped                      eth_top result_drop_pulse
35:32   Frame dropped, receiver FIFO full,      link_rx overflow_pulse
        links 0 to 3
36      End-of-event word of a closed event     event_merger drop_pulse
        dropped
40:37   Word of kind 10 or 11 dropped outside   cand_buffer stray_pulse
        a candidate, links 0 to 3
44:41   Hit word past the twelfth dropped,      cand_buffer overrun_pulse
        links 0 to 3
47:45   Tied to zero by the top, so these
        counters read zero
======  ======================================  ============================

Counters 8 to 11 count sequence gaps, and a gap of several frames counts once. The
number of frames lost is kept beside them in FRAMES_LOST 0..3. Each of those adds
the ``frames_lost_inc`` value that link_rx gives with its gap pulse, so a gap from
sequence number 7 to 10 adds one to counter 8 + n and two to FRAMES_LOST n. The four
totals are 32 bits wide, wrap, survive a fit_clk reset and are cleared by
COUNTER_CLEAR. RESET_DISCARDS reads the candidate buffer's ``reset_discards``,
which the buffer latches at the start of each fit_clk reset. COUNTER_CLEAR does not
clear it. All three kinds of value are read over the same handshake as the counters.

Clock monitors
--------------

Each monitored clock drives a four-bit divider whose top bit toggles every eight
cycles. ctrl_clk counts the edges of that bit over an 8 ms gate, which gives the
frequency in kHz directly, within 1 kHz plus the error of ctrl_clk itself. A
stopped clock reads 0. The method holds up to 266 MHz, where a level of the
divided clock still lasts 1.5 ctrl_clk periods.

===  ==========  ===  ==========
Bit  Clock       Bit  Clock
===  ==========  ===  ==========
0    fit_clk     5    tx_sclk
1    rx_sclk[0]  6    eth_tx_clk
2    rx_sclk[1]  7    eth_rx_clk
3    rx_sclk[2]
4    rx_sclk[3]
===  ==========  ===  ==========

Ethernet
--------

The port takes GMII-side bytes from the top level's RGMII cells. The receive MAC
runs on eth_rx_clk and keeps frames addressed to the port (or broadcast) whose FCS
is good and whose length is 64 to 1,522 bytes. It strips the FCS and writes the
frame into a 2 KiB FIFO toward eth_tx_clk, where everything else runs. The port
answers ARP requests for its IPv4 address and the UDP register protocol on port
31232 (0x7A00). It does not answer ICMP, and it ignores IPv4 options, fragments and
the UDP checksum. It sends UDP checksums of zero.

The defaults are MAC 02:54:46:00:00:01 and IPv4 192.168.1.100, set by the
parameters ``MAC_ADDR`` and ``IP_ADDR`` of ``eth_top``. The IPv4 address can be
changed through ETH_IP. It keeps its value across an Ethernet reset and returns to
``IP_ADDR`` only at configuration, so a host that moved the port to another address
still reaches it after resetting it. The reply to the write of ETH_IP already leaves
from the new address.

The receive FIFO's block RAM has no output register, so the protocol engine takes
its bytes through a two-entry skid register. Each of the first 42 bytes is checked,
in the cycle after it arrives, against what an ARP request for our address and an
IPv4/UDP request to our port must hold there, and only the runs of bytes used later
are kept (the source MAC, the IPv4 length, bytes 22 to 31 with the ARP sender or the
IPv4 addresses, the UDP source port and the UDP length). The checks are combined in
three registered steps after the last header byte, and the room left in the reply
buffer after a command word's echo is formed while the word arrives.

The transmitter looks each header byte up three cycles ahead, as a constant or one of
26 field bytes. The choice is held one-hot, so the byte is an AND-OR of the field
bytes. The end of each frame state's byte count is found a cycle ahead, each term of
the IP header checksum is registered before it is added, and each spy FIFO's output is
registered before the source is selected.

Register protocol
~~~~~~~~~~~~~~~~~

A request is one UDP datagram. All fields are big-endian.

==========  =====  ==================================================
Offset      Bytes  Field
==========  =====  ==================================================
0           2      Magic 0x5446
2           2      Sequence number, echoed
4           4n     Commands, each a command word and its data
==========  =====  ==================================================

A command word is ``{op[7:0], count[7:0], address[15:0]}``. Bit 0 of ``op`` selects
a write, bit 1 keeps the address fixed instead of incrementing it, and the other
bits must be zero. A write is followed by ``count`` data words. A read has no data.

The reply goes to the source address and port of the request. They are taken once
the magic has matched, and the spy stream uses the same registers as its
destination. It carries the same magic and sequence number, then each executed
command word followed, for a read, by the ``count`` words read. Commands run in
order. Processing stops at the first command whose op is illegal, whose write data
runs past the datagram, or whose reply would pass 1,472 bytes. The host sees from
the echoed command words how far the request got. A request with a bad magic gets no
reply.

For example, reading ID and writing 0xCAFEF00D to SCRATCH is the request
``5446 0001 | 00010000 | 01010003 CAFEF00D``, and its reply is
``5446 0001 | 00010000 54464954 | 01010003``.

A table entry takes the incrementing write ``01020031 000000HH LLLLLLLL`` after one
write of TABLE_ADDR, so about 120 entries fit in one request. A flash page takes a
write of FLASH_BUF_PTR and the fixed write ``03400045`` with 64 words. The host must
send the next request only after the reply to the previous one. UDP gives no
delivery guarantee, and a request that is sent again runs again, so a host that
repeats a lost request should repeat only idempotent ones.

Ethernet registers
~~~~~~~~~~~~~~~~~~

=======  ============  ======  ==============  ==========================================
Address  Name          Access  Reset           Contents
=======  ============  ======  ==============  ==========================================
0xE000   ETH_IP        RW      IP_ADDR         IPv4 address of the port, kept across an
                                               Ethernet reset
0xE001   ETH_MAC_HI    R       MAC_ADDR        [15:0] MAC bits 47:32
0xE002   ETH_MAC_LO    R       MAC_ADDR        MAC bits 31:0
0xE003   ETH_PHY       RW      0               [0] hold the PHY in reset, [1] PHY reset active
0xE004   ETH_MDIO      RW      0               Write starts a frame: [27:26] op (01 write,
                                               10 read), [25:21] PHY, [20:16] register,
                                               [15:0] data. Read: [31] busy, [15:0] read data
0xE008   RX_GOOD       R       0               Frames received and kept
0xE009   RX_BAD        R       0               Frames with a bad FCS, RX_ER or length
0xE00A   RX_OVERFLOW   R       0               Good frames dropped with the FIFO full
0xE00B   TX_FRAMES     R       0               Frames sent
0xE00C   SPY_PACKETS   R       0               Spy datagrams sent
0xE00D   REQUESTS      R       0               Register requests answered
0xE00E   ARP_REPLIES   R       0               ARP replies sent
=======  ============  ======  ==============  ==========================================

The counters and ETH_PHY[0] are cleared by an Ethernet reset. The seven
counter totals share one 32-bit adder and sit in LUT RAM. Each event sets a pending
bit, and one total a cycle is visited in turn, or the one a register read asks
for, and takes its pending bit. A read therefore returns the same total as a
counter in flops would, with every event up to the cycle before the read. A round
of the visits takes at most sixteen cycles, because requests come at most every
other cycle, and the events of one counter are at least a frame apart, so none is
lost. A reset marks every total fresh, and a fresh total counts from zero.

MDC is eth_tx_clk divided by 64 (1.95 MHz). The PHY reset output is held low for 10 ms after
configuration, and an Ethernet reset does not repeat that, so a reset of the port alone keeps
the link up.

Spy stream
~~~~~~~~~~

Five taps in fit_clk copy every Nth candidate of each link (the words after the
receiver) and every Nth track or flagged record after the merger, into five FIFOs
of 512 words. A tap counts items per link, so a prescale of 10 sends every tenth
candidate of each link. Event trailers and end-of-event words are not copied. An
item enters its FIFO only if the whole item fits, and otherwise it is dropped and
counted, so the fit path never waits.

The transmitter sends a datagram from one FIFO at a time, round robin, to UDP port
31233 (0x7A01) of the host that sent the last register request. Until a request has
arrived there is no destination and the FIFOs fill and drop. A datagram holds the
words that were in the FIFO when it started, up to 256, so items can span two
datagrams and a burst makes the datagrams longer.

======  =====  =============================================================
Offset  Bytes  Field
======  =====  =============================================================
0       2      Magic 0x5453
2       1      Source: 0 to 3 link, 4 results
3       1      Zero
4       4      Stream position of the first word, counted per source
8       2      Index of the first word that starts an item, 0xFFFF if none
10      2      Word count n
12      5n     Words, each as five bytes with bits 35:32 in the low nibble first
======  =====  =============================================================

The position and the first-item index let the host find item boundaries again after
a lost datagram.

RGMII timing
~~~~~~~~~~~~

RXD and RX_CTL go from their pins straight into IDDRX1F cells, with no delay cell,
and eth_rxc clocks those cells from its PCLKT1_0 pin through a DCC and the primary
clock network. TXD and TX_CTL leave from ODDRX1F cells on eth_tx_clk (PLL 1 CLKOP),
and eth_txc from a sixth ODDRX1F on eth_txc_clk (CLKOS), which is set one 2 ns step
of the 500 MHz VCO after CLKOP. The image therefore puts TXC in the middle of each
transmit bit by itself. On receive, the sample point follows from the insertion of
the primary clock, which lies in the clock's path to the IDDRX1F cells but not in
the data path.

In the stand-in image on 5ff73aa (``make -j4 pnr-standin-seeds``, seeds 1 to 4)
every RGMII cell sits in the IOLOGIC of its pin, and eth_rxc, eth_tx_clk and
eth_txc_clk reach them through DCCs TDCC1, TDCC0 and TDCC3 on the top edge and the
primary clock network. nextpnr times nothing at these pins, and the Trellis timing
data that it reads has no delay class for the switches of the clock network, so the
insertion is assumed here at the figure of the output link budget (Links document,
section Lanes and clocking). Figures marked *assumed* must be checked against the
device datasheet, the PHY and the board. The RGMII figures are those of the Reduced
Gigabit Media Independent Interface (RGMII) specification, version 2.0, section
Timing Specifics.

=================================================  ================  ============================
Figure                                             Value             Source
=================================================  ================  ============================
RXC and TXC period                                 8 ns              125 MHz
Shortest half period of RXC (45 % duty cycle)      3.6 ns            RGMII, assumed
PHY data to RXC skew, RX clock delay off           ±0.5 ns           RGMII TskewT, assumed
PHY data valid around RXC, RX clock delay on       1.0 ns before     RGMII TsetupR and TholdR,
                                                   and after         assumed
PHY input setup and hold, TX clock delay off       1.0 ns each       RGMII TsetupR and TholdR,
                                                                     assumed
PHY internal clock delay, when on                  1.5 to 2.0 ns     RGMII, assumed
Board mismatch, clock to data                      ±0.1 ns           assumed
Pin mismatch, clock to data, each direction        ±0.1 ns           assumed
LVCMOS33 input buffer, PAD to PADDI                0.92 to 0.97 ns   Trellis timing data, speed 8
Primary clock insertion to the IOLOGIC, d_ins      2.5 ns ±0.3 ns    assumed
IDDRX1F setup and hold                             0.31, 0.20 ns     Trellis timing data, speed 8
ODDRX1F clock to output                            0.74 ns           Trellis timing data, speed 8
LVCMOS33 output buffer, PADDO to PAD               1.82 to 2.19 ns   Trellis timing data, speed 8
CLKOS after CLKOP                                  2.0 ns            design
PLL 1 output skew, CLKOP to CLKOS                  ±0.1 ns           assumed
Insertion of eth_txc_clk against eth_tx_clk        ±0.3 ns           assumed
CLKOP duty cycle error                             ±0.1 ns           assumed
=================================================  ================  ============================

The buffers and the ODDRX1F are the same cells on clock and data, so they cancel but
for the pin mismatch. On receive the IDDRX1F cells therefore sample d_ins ±0.1 ns
(2.1 to 2.9 ns) after the RXC edge at the pins. Receive times below run from that
edge, and transmit times from a data change at the PHY pins.

==============================  ========================================================  ========
Check                           Arithmetic                                                Margin
==============================  ========================================================  ========
Receive setup, RX delay off     data settled by 0.5 + 0.1 = 0.6 ns, sampled from          1.2 ns
                                2.1 − 0.31 = 1.79 ns
Receive hold, RX delay off      next change at 3.6 − 0.6 = 3.0 ns, sample held to         −0.1 ns
                                2.9 + 0.20 = 3.1 ns
Receive hold, RX delay on       data valid to 1.0 ns, sample held to 3.1 ns               −2.1 ns
Transmit setup, TX delay off    TXC from 2.0 − (0.1 + 0.3 + 0.1 + 0.1) = 1.4 ns,          0.4 ns
                                against 1.0 ns
Transmit hold, TX delay off     next change at 4.0 − 0.1 = 3.9 ns, TXC by 2.6 ns,         0.3 ns
                                so 1.3 ns against 1.0 ns
Transmit, TX delay on           the PHY samples 1.5 to 2.0 ns after TXC, by 4.6 ns,       −0.7 ns
                                against the next change at 3.9 ns
==============================  ========================================================  ========

The transmit side closes with the PHY's TX clock delay off, and must run that way.
The receive side does not close in either mode. With the RX clock delay on, the
sample lands about 2 ns past the data, and the next bit is not yet valid either
(from 3.6 − 1.0 = 2.6 ns). With it off, the checks close for an insertion from 1.0 to
2.7 ns, and the assumed 2.2 to 2.8 ns misses by 0.1 ns. The PHY's RX clock delay must
therefore be off, and the receive budget is not met until the insertion is known. A
fixed delay of about 0.65 ns on RXD and RX_CTL, which the RTL does not have, would
leave about 0.55 ns on each side. If the insertion proves to be below 0.7 ns, the RX
clock delay must be on instead.

MDC is eth_tx_clk divided by 64 (512 ns), and our MDIO bits change with the falling
MDC edge, so they have about 256 ns of setup and hold at the PHY against the 10 ns of
IEEE 802.3 (clause 22.3.4). A read bit is taken at our rising MDC edge from the
two-flop synchronizer, so it is the pin's value 16 ns before that edge. The PHY
drives it 0 to 300 ns after the previous rising edge, which leaves about 190 ns
before the sample and 16 ns after it.

Ports of eth_top
~~~~~~~~~~~~~~~~

================================  ====  ===========  ====================================
Port                              Dir   Clock        Use
================================  ====  ===========  ====================================
eth_rx_clk, eth_rx_rst            in                 PHY receive clock, its own reset
gmii_rxd, gmii_rx_dv, gmii_rx_er  in    eth_rx_clk   From top_rgmii
eth_tx_clk, eth_tx_rst            in                 PLL 1 clock, its own reset
gmii_txd, gmii_tx_en, gmii_tx_er  out   eth_tx_clk   To top_rgmii
mdc, mdio_out, mdio_oe            out   eth_tx_clk   MDIO master, the top owns the buffer
mdio_in                           in    async        Synchronized inside
phy_rst_n                         out   eth_tx_clk   PHY reset, see above
ctrl_clk, ctrl_rst                in                 Control clock and its reset
reg_req, reg_we, reg_addr,        out   ctrl_clk     Register bus master toward ctrl_top
reg_wdata
reg_ack, reg_rdata                in    ctrl_clk     From ctrl_top
fit_clk, fit_rst                  in                 Fit clock and its reset
spy_prescale                      in    fit_clk      From ctrl_top
link_word, link_valid,            in    fit_clk      Tap between each link_rx and the buffer
link_ready
rec_word, rec_valid, rec_ready    in    fit_clk      Tap between the merger and out_link
flagged_pulse, track_pulse,       out   fit_clk      Counter bits 28 to 31
cand_drop_pulse,
result_drop_pulse
================================  ====  ===========  ====================================

The register bus in ctrl_clk works as follows. The master raises ``reg_req`` for one
cycle with the other fields valid and holds them until ``reg_ack``. The control
block answers with ``reg_ack`` high for one cycle, with ``reg_rdata`` valid for a
read, after two or more cycles.

Ports of ctrl_top
~~~~~~~~~~~~~~~~~

================================  ====  ===========  ====================================
Port                              Dir   Clock        Use
================================  ====  ===========  ====================================
ctrl_clk                          in                 50 MHz from PLL 0
pll_locked                        in    async        All PLLs locked, synchronized inside
flash_cs_n, flash_mosi            out   ctrl_clk     SPI flash, SCK leaves through USRMCLK
flash_miso                        in    ctrl_clk     Captured on the falling edge
reg_req, reg_we, reg_addr,        in    ctrl_clk     Register bus from eth_top
reg_wdata
reg_ack, reg_rdata                out   ctrl_clk     Register bus to eth_top
fit_rst_req, eth_rst_req,         out   ctrl_clk     Reset request levels, one per domain
rx_rst_req, tx_rst_req
ctrl_rst                          out   ctrl_clk     Reset of the ctrl_clk domain
fit_clk, fit_rst                  in                 Fit clock and its reset
tbl_wr_en, tbl_wr_addr,           out   fit_clk      Table writes to all six table ports
tbl_wr_data
tables_valid                      out   fit_clk      A good table copy has been loaded
chi2_cut, pivot_floor,            out   fit_clk      Fit settings and spy prescale
share_frac, spy_prescale
stat_pulse                        in    fit_clk      Counter pulses, see `Counters`_
frames_lost_inc,                  in    fit_clk      From each link_rx, the increment valid
frames_lost_valid                                    in the cycle of its frames_lost_pulse
reset_discards                    in    fit_clk      From cand_buffer
link_locked                       in    fit_clk      Lock of each input link
mon_clk                           in                 Clocks under measurement
================================  ====  ===========  ====================================

Crossings
---------

Every crossing is listed with its mechanism and the bound that the routed design
must meet. A synchronizer flop pair carries ``async_reg``.

============================================  =============  ===================================
Crossing                                      Mechanism      Bound
============================================  =============  ===================================
pll_locked into ctrl_clk                      2-flop level   none, a level
Reset requests into each domain               2-flop level   in the receiving domain
tables_valid, link_locked into ctrl_clk       2-flop level   none, status only
Table, settings, valid, clear to fit_clk      4-phase        payload held from one ctrl_clk
                                              handshake      cycle before the request, skew
                                                             below 2 fit_clk periods (22 ns)
Counter read, ctrl_clk and fit_clk            4-phase        index and snapshot stable for
(counters, frames lost, reset discards)       handshake      2 periods of the reading clock
Monitored clock dividers into ctrl_clk        2-flop level   level lasts 8 source cycles
Register bus eth_tx_clk to ctrl_clk           4-phase        payload held from one eth_tx_clk
                                              handshake      cycle before the request, skew
                                                             below 2 ctrl_clk periods (40 ns),
                                                             read data below 2 eth_tx_clk
                                                             periods (16 ns)
Receive FIFO eth_rx_clk to eth_tx_clk         Gray FIFO      pointer skew below 1 period (8 ns)
Spy FIFOs fit_clk to eth_tx_clk               Gray FIFO      pointer skew below 1 period (8 ns)
Receive event toggles into eth_tx_clk         2-flop level   one toggle per frame at most
mdio_in into eth_tx_clk                       2-flop level   MDC period is 64 cycles
============================================  =============  ===================================

Each FIFO publishes its write pointer one step per write clock toward the committed
point, so its Gray code changes one bit at a time even when a whole item or frame is
committed at once.

Runs
----

The figures below come from ``make ctrl-ooc CTRL_BUILD=build/cN CTRL_SEED=N`` for N
from 1 to 4 on commit 3b0b76e (``--placer static``, out of context,
every clock checked a third above its own frequency). The LUT figure is nextpnr's
TRELLIS_COMB count, which includes carry cells. The customer's unit estimates (control
2,500 LUTs and 6 EBRs, Ethernet 3,000 LUTs and 8 EBRs) are estimates only.

=========  =====  =====  ====  ==========  ==========  ======  ======  ======  ======
Unit       LUTs   FFs    EBRs  Clock       Check, MHz  Seed 1  Seed 2  Seed 3  Seed 4
=========  =====  =====  ====  ==========  ==========  ======  ======  ======  ======
eth_top    4,502  3,070  7     eth_tx_clk  167         179.99  175.01  186.67  175.59
                               eth_rx_clk  167         191.57  183.32  197.86  175.69
                               fit_clk     120         144.70  152.46  152.58  154.32
                               ctrl_clk    67          478.47  449.64  373.13  444.05
ctrl_top   3,619  2,046  1     ctrl_clk    67          129.53  124.73  119.85  126.84
                               fit_clk     120         182.85  175.59  179.21  182.98
                               mon_clk     200         702.25  702.25  662.69  705.72
=========  =====  =====  ====  ==========  ==========  ======  ======  ======  ======

The mon_clk figure is the slowest of the eight monitored clocks. Every clock passes
on every seed, and the cell counts are the same on all four. eth_top also uses 18 LUT
RAM write ports (the spy stream positions and the port counters) and ctrl_top 16 (the
counter totals). ``make ctrl-lint`` passes, and the lint target failed as it should
when it was run once with a copy of ``ctrl_regs.sv`` that declared an unused signal.

The worst eth_tx_clk path on seeds 1, 3 and 4 runs from the receive FIFO's block RAM
(4.26 ns clock to out) straight into the protocol engine's input flops, with 1.1 to
1.4 ns of routing. On seed 2 it is the transmitter's header byte lookup, from
``header_index`` through six logic cells into ``header_next`` (5.71 ns, 3.95 ns of it
routing).

Ethernet timing closure
~~~~~~~~~~~~~~~~~~~~~~~

At the start, seed 1 gave eth_tx_clk 125.8 MHz and eth_rx_clk 158.5 MHz. The worst
eth_tx_clk path began at the receive FIFO's block RAM and went straight into the
protocol state::

  clk-to-q  4.26  4.26 Source u_rx_fifo.mem.0.0.DOB8
  ...
  setup     0.00  7.95 Source u_proto.state_TRELLIS_FF_Q.DI

We put a skid register in front of the protocol engine, and then followed each
report in turn. Most of what came next had one cause. The engine's byte strobe
depended on comparisons and decoded state and fanned out to about 500 flops, so
its routing alone used 5 ns. We made the payload-empty test a flop, gave the 336
header flops their own strobe, registered the header checks in two steps and the
command limits and magic check in one each, and registered the Ethernet-side
register requests before the MDIO shifter. In the transmitter the header byte
choice, the reply buffer address, the spy source mux and the word-start flag now
come from flops, and the FIFOs keep their incremented read pointer and both
outcomes of the empty test ready. The reply buffer also lost a bypass register
that Yosys had added for read-write collisions that cannot happen (``no_rw_check``).
The receive MAC registers its end-of-frame checks before it commits a frame, and
the receive FIFO forms its free space for both outcomes of a write (``EARLY_FREE``).

Two steps failed on the way. After the length check was split into two registered
steps, the private testbench below saw no replies at all, because the length fields
only reach their final place in the header shift register one cycle after the last
header byte. The engine now waits one more state (``P_SETTLE``) before it decides.
A run of all four seeds then failed eth_tx_clk on seed 2 (144.3 MHz, five LUT levels
of the header field mux) and, after that was registered, eth_rx_clk on seed 4
(162.4 MHz, the free-space subtraction behind the write enable). Both fixes are in
the table above. Intermediate runs used the same nextpnr options on eth_top alone
and are not kept.

==================  ========================  ========================
Seed 1              Before                    After
==================  ========================  ========================
eth_top LUTs        5,392                     4,993
eth_top FFs         3,451                     3,707
eth_tx_clk          125.8 MHz, fails          171.6 MHz
eth_rx_clk          158.5 MHz, fails          194.6 MHz
ctrl_top LUTs       2,776                     3,066
ctrl_top FFs        1,747                     1,912
ctrl_clk            134.6 MHz                 129.9 MHz
==================  ========================  ========================

Ethernet size
~~~~~~~~~~~~~

The groups below come from a hierarchical synthesis of eth_top (``read_slang
--keep-hierarchy`` and ``synth_ecp5 -noflatten``, which the make target does not
run), counted as LUT4 plus two per CCU2C. Their sum is close to the flat figure.

========================  ======  =====  ===========================================
Group                     Before  After  Cause of the change
========================  ======  =====  ===========================================
Transmitter               2,295   1,473  A byte ROM over 26 field bytes instead of an
                                         AND-OR over 42 header bytes, spy positions
                                         in LUT RAM behind one adder, and a chooser
                                         without indexed loops
Spy FIFOs, five           975     1,070  Read pointer and empty test kept ready
Ethernet registers        714     778    Request register stage
Protocol engine           718     600    Six-bit header position, fewer wide
                                         compares
Spy taps, five            484     484
Receive FIFO              213     288    EARLY_FREE and the read-side changes
Receive MAC               185     202    Registered frame-end checks
========================  ======  =====  ===========================================

The transmitter's header AND-OR, its five indexed round-robin loops and its five
per-word position adders were waste, and they are gone. The four link FIFOs are
not. One FIFO shared by the links would save about 600 LUTs and three EBRs, but the
datagram's source byte could no longer name one link, and a sampled candidate that
overlaps one on another link would have to be dropped, so it would change the
interface. We kept one FIFO per link.

Ethernet logic cuts
~~~~~~~~~~~~~~~~~~~

The image did not fit the device, so the port was cut again with no change at
eth_top's ports. Three changes did it:

* The seven port counters moved into LUT RAM behind one adder (see `Ethernet
  registers`_). Seven 32-bit incrementers and their 7-to-1 read multiplexer have
  gone. The next entry and its pending and fresh flags are chosen a cycle ahead,
  so the RAM address and the adder's inputs come from flops, and entries 8 to 15
  hold zero and are read in place of a fresh total.
* The MDIO shifter keeps the 32 bits after the preamble, and the 32 ones of the
  preamble are sent while more than 32 bits are left.
* In the transmitter, only the spy source being sent keeps its word in the first
  register after the FIFOs, the others are cleared, so the 5-to-1 multiplexer
  after them is an OR. The word count is capped at a datagram after the source is
  chosen rather than once for each source.

The figures below are LUT4 plus two per CCU2C plus four per TRELLIS_DPR16X4 from
Yosys ``stat``. The unit is ``make build/ctrl/eth_top.json`` (flat, as the make
target builds it), and the groups come from the hierarchical synthesis described
above. "Before" is the files as committed ahead of these cuts.

=============================  ======  ======  ======  ======
Part                           Cells   Cells   FFs     FFs
                               before  after   before  after
=============================  ======  ======  ======  ======
eth_top, flat                  4,483   4,138   3,707   3,481
eth_top, hierarchical          5,019   4,333   3,732   3,506
Ethernet registers             778     339     456     225
Transmitter                    1,538   1,296   771     776
=============================  ======  ======  ======  ======

The EBR count stays at 7. nextpnr places 4,636 TRELLIS_COMB (seed 1) against
4,993 before. The first version of the counters chose the entry in the same cycle
as the read and missed eth_tx_clk on seed 1 (141.8 MHz, a path from the scan
counter through the entry choice, the fresh flag and the adder into the RAM). With
the entry chosen a cycle ahead, seeds 1 to 3 passed (175.7, 169.3 and 171.8 MHz)
and seed 4 missed at 160.6 MHz, on a path from the entry through the RAM, the fresh
gate, the adder and the read multiplexer into ``bus_rdata``. The zero entries and a
registered counter-read flag took the gate and a multiplexer level out of that
path and gave the figures in `Runs`_.

Each change was checked against the file it replaced in local benches that run
both versions side by side on the same random inputs and compare their outputs
every cycle. The register block ran 400,000 cycles with 80,036 register reads
(26,692 of nonzero counts), MDIO frames, events at least 20 cycles apart on each
counter and resets of one to a few cycles. The transmitter ran 1,000,000 cycles
with ARP, register and spy frames (1,013 frames, 151,427 spy words), address
changes and resets. Both compared equal, apart from the register block's
acknowledge in the first cycle of the simulation, which the old file left unknown
and the new one holds low. The register bench failed as it should with events
three cycles apart, and the transmitter bench on a copy that kept every source's
word. These benches are not in the repository.

With these files ``make ctrl-lint`` and ``make lint`` pass. The Ethernet unit
bench (``make tb-eth``) passed 95 checks with both the old and the new files, and
its reset-access case failed the same 3 of 5 checks with both.

The port was cut a second time in the pass that cut the link units (Links,
section Second logic cuts), again with no change at eth_top's ports. Most of
what went was flip-flops:

* Each spy tap writes its FIFO from the one register that takes the tapped bus,
  and decides the write in that cycle, so its second 36-bit register has gone. The
  spy FIFOs now form their free count for both outcomes of a write
  (``EARLY_FREE``), because the write decision otherwise lay in series with the
  free-count subtraction and fit_clk ended at 116.10 MHz on seed 1. An item is
  taken while the free count is above its length, as before, which is now one word
  more than it needs.
* The protocol engine checks each header byte in the cycle after it arrives and
  keeps 22 of the 42 bytes, instead of shifting all of them in and comparing the
  fields at the end (see `Ethernet`_). The reply address is taken once the magic
  has matched, so it is also the spy destination, whose copy has gone, and a read
  result shares the register of the write data.
* The bridge and the Ethernet registers take a request's fields from the protocol
  engine, which holds them until its acknowledge, instead of copying them (see
  `Resets`_).
* The transmitter reads the spy word counts from the FIFOs' own registers, and sums
  the IP header checksum one term a cycle during the preamble instead of in a tree
  of adders.

Four changes only restore timing that the cuts had moved around: the datagram
header's bytes are picked a cycle ahead, the MDIO edge and bit-count tests and the
receive MAC's destination tests are flags kept beside their counters, and the
local-space decode of the register address is a register. Each of them fixed a
path that missed its clock, or came within 1% of it, on seed 1 or 2 of an earlier
run.

The figures below use the same measures as the table above, and nextpnr's placed
counts are from seed 1 of ``make ctrl-ooc``. "Before" is commit 68692da.

=============================  ======  ======  ======  ======
Part                           Cells   Cells   FFs     FFs
                               before  after   before  after
=============================  ======  ======  ======  ======
eth_top, flat                  4,119   4,018   3,531   2,960
eth_top, placed                4,617   4,536   3,531   2,960
eth_top, hierarchical          4,289   4,610   3,556   2,985
Protocol engine                597     705     853     643
Spy taps, five                 484     500     473     283
Transmitter                    1,289   1,285   776     686
FIFOs, six                     1,331   1,509   682     682
=============================  ======  ======  ======  ======

In the hierarchical count the cells rise by 321. The spy FIFOs' free count for both
outcomes of a write and the byte-wise header checks map into more LUTs there, and
in the flat synthesis that the image uses the port is 101 cells smaller. Without
the spy tap's change and ``EARLY_FREE`` the flat count is 4,041 cells and 3,150
flip-flops, so together they give back 23 cells and 190 flip-flops.

The EBR count stays at 7. ``make ctrl-ooc`` was run on a scratch build folder
(``CTRL_BUILD``) with ``CTRL_SEED`` of 1 and 2 before, and 1, 2 and 3 after.
Every clock passes on every seed, but eth_tx_clk has less margin than before.

=============================  ==========  ==========  ==========  ==========  ==========
Clock and its check (MHz)      Before, s1  Before, s2  After, s1   After, s2   After, s3
=============================  ==========  ==========  ==========  ==========  ==========
eth_tx_clk, 167                179.18      175.96      176.34      168.04      173.55
eth_rx_clk, 167                180.54      186.22      174.25      179.31      185.63
fit_clk, 120                   166.78      167.90      143.41      149.37      147.04
ctrl_clk, 67                   414.08      461.68      382.85      406.50      532.20
=============================  ==========  ==========  ==========  ==========  ==========

On seed 2 the worst eth_tx_clk path runs through the header field multiplexer, as
in the earlier closure, with 4.66 ns of its 5.95 ns in routing. The worst paths of
the other runs lay in the receive FIFO's pointer decode, the reply room test and
the counter visit, none of them new logic. With the bridge's and the registers'
staging copies put back, seeds 1 to 3 gave 168.7, 173.7 and 169.8 MHz, so those
two changes are not the cause, and no single cause was found. fit_clk is lower
because the spy write is now decided in the cycle of the write, and it still passes
by a fifth.

With these files ``make ctrl-lint`` and ``make lint`` pass, and the Ethernet benches
give ``make tb-eth`` 97 passed, 0 failed, ``make tb-eth-reset-access`` 5 and
``make tb-eth-reset-first`` 2 passed, and ``make tb-eth-fault`` fails where it must.
A copy of the protocol engine whose fragment test ignored the more-fragments bit
failed ``tb-eth`` on the first-fragment case, so the bench reaches the byte-wise
checks. The top-level runs are those listed in the Links document, section Second
logic cuts.

A third pass cut the six FIFOs, again with no change at their ports and none in the
cycle of any output. ``ctrl_async_fifo`` forms each free count in one subtraction,
adding the depth by flipping the top bit of the reader's count, and its empty test
compares the synchronized Gray code with the Gray codes of the read pointer and of
the incremented pointer, because two Gray codes are equal exactly when their counts
are. The decode of the write pointer then feeds only ``wr_seen`` for ``rd_avail``,
and in the receive FIFO, whose ``rd_avail`` is left open, it goes. The figures, the
place and route runs and the benches that compared the FIFO with its old file are in
the Links document, section Shared module cuts.


Testbench
~~~~~~~~~

A private testbench (not in the repository) runs ctrl_top and eth_top together in
Verilator with a flash model and GMII byte streams written by a Python script, and
a second script checks every transmitted frame against zlib's CRC and the IPv4
checksum. The first stream was the one used before these changes, and the ARP and
register replies came out byte for byte the same. The spy datagrams split
differently because the source choice now takes a cycle longer. A second stream,
sent after the table load, checked these cases:

* with RESET_HOLD[0] set, a TABLE_DATA_LO write was acknowledged and counted in
  TABLE_DROPS, TABLE_ADDR stayed at 7, and no table write reached fit_clk. After the
  hold was cleared in the same request, the next write reached entry 7
* FRAMES_LOST read 1, 0, 10 and 0 after gap pulses of 5 + 5 on link 2 and 1 on
  link 0, and RESET_DISCARDS read the value driven on ``reset_discards`` (37)
* ETH_IP was set to 192.168.1.101 and RESET_PULSE[6] written. A request that arrived
  during the Ethernet reset got no reply, a request to the new address after it was
  answered from that address, and one to the old address was ignored.

A burst run sent 40 candidates on each of links 1 and 2. A third script rebuilt
each spy source's word stream from the datagrams and checked that the positions
run on without gaps, that every first-item index is right and that every item is
whole (640 and 515 words). It reported 18 errors on a copy of the output with one
datagram removed. With the Ethernet reset of the second stream cutting a spy
datagram, the positions showed the 4 words lost and nothing else. The flash model
delays SCK and drives MISO unknown 0.5 ns and valid tV after the falling SCK. The
tables loaded with an SCK delay of 0 or 12 ns and tV of 8 ns, and did not load with
12 ns and 19 ns, which is 1 ns past the 30 ns capture point of the budget. A
400 µs four-state run in Icarus showed no unknown control output after reset.

That testbench did not cover MDIO, receive FIFO overflow, a lost datagram on the
wire or the RGMII cells. The project now has two benches of its own for these units,
``make tb-ctrl`` for ctrl_top with the flash model and ``make tb-eth`` for eth_top
behind the RGMII cells, with a register bus slave and the spy taps. They were written
from this document and the Interface document, and their cases are listed in the
Verification document (section Control and Ethernet benches). The Ethernet bench
sends and takes every frame on the RGMII pins.

Faults found by the benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four cases of those benches failed on the files before the changes below, and each
passes now.

* A host write of FLASH_BUF stored its word one place past FLASH_BUF_PTR, so a page
  program wrote the host's page four bytes late. ``ctrl_regs`` raised the buffer's
  write strobe and registered the incremented pointer in the same cycle, and the
  buffer takes its address from the pointer. The pointer now moves in the cycle
  after the strobe.
* An Ethernet reset during an open access dropped the bridge's request, so the
  bridge took the old access's acknowledge for the next request, whose read never
  reached the bus, and it loaded the new request's fields over those of the access
  still open. The bridge now runs an open handshake to its end through the reset
  (see `Resets`_), and new fields are taken only when the next handshake starts.
* The receive MAC waited after its reset for a cycle without RX_DV before it looked
  for a preamble, so a frame whose preamble was already arriving was lost. It now
  takes a preamble byte in the first cycle.
* A boot with copy A bad took 7,955 µs against the 7.4 ms of `Boot sequence`_. The
  derivation counted 18 cycles a byte, which the loader did not meet (19, and two
  more at every entry). The loader was changed to meet the derivation rather than
  the figure being raised.

=====================================  =====================  =====================
Run                                    Before                 After
=====================================  =====================  =====================
``make tb-ctrl-page-buffer``           174 passed, 2 failed   176 passed, 0 failed
``make tb-eth-reset-access``           2 passed, 3 failed     5 passed, 0 failed
``make tb-eth-reset-first``            1 passed, 1 failed     2 passed, 0 failed
``make tb-ctrl-load-time``             3 passed, 1 failed,    4 passed, 0 failed,
                                       7,955 µs               7,381 µs
``make tb-ctrl``                       174 passed, 0 failed   174 passed, 0 failed
``make tb-eth``                        97 passed, 0 failed    97 passed, 0 failed
``make tb-ctrl-fault``                 1 passed, 0 failed     1 passed, 0 failed
``make tb-eth-fault``                  1 passed, 0 failed     1 passed, 0 failed
=====================================  =====================  =====================

The "before" column is the run of the Verification document (section Results), and
the four failing cases gave the same counts again on an export of the files before
these changes. The "after" runs used the files as they are now and a scratch build
folder (``TB_CE_BUILD``), which changes no figure. With these files, and the rest of
the working tree as it stood then, the top-level smoke case (``make tb-top``) gave 13
passed, 0 failed, the resets case (``make tb-top-resets``) 25 passed, 0 failed, and
the four-state run (``make tb-x4state``) 2 passed, 0 failed.
``make tb-ctrl-poll`` gave 4 passed, 0 failed.

Known weaknesses
----------------

* eth_top is 51% above its estimate and ctrl_top 21% above its own. The largest
  remaining Ethernet groups are the six FIFOs (1,410 cells in the hierarchical
  count), the transmitter and the five spy taps. The frames-lost totals and the table-write
  timeout added about 290 LUTs to ctrl_top.
* The SPI budget rests on assumed figures (see `SPI timing`_). The SCK output delay
  through USRMCLK is not given by the flow, and the read path fails if it passes
  16.5 ns.
* The RGMII receive budget is not met, and it rests on an assumed insertion of the
  primary clock (see `RGMII timing`_).
* eth_tx_clk meets its check of 167 MHz out of context by 4.8 % at the worst of four
  seeds (175.01 MHz on seed 2, see `Runs`_). The receive FIFO's block RAM has no
  output register, so its 4.26 ns clock to out limits three seeds although no logic
  lies between it and the first flops. The transmitter's header lookup and the protocol engine's byte-taking
  state machine and header checks still have paths of six or seven logic cells in
  the synthesized netlist, so the margin depends on where they are placed. The image
  has not been placed and routed with these files.
* A register request that claims a UDP length past the end of its frame stops at
  the frame's end, but the commands before that point have run.
* After an Ethernet reset, the first request waits for the access that the reset
  left open. Behind a held table write that can take up to 10.5 ms.
* An Ethernet reset in the middle of a spy datagram loses the words already taken
  from its FIFO. The positions in the next datagram of that source show how many.
