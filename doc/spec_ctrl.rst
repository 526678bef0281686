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

A load takes about 3.7 ms a copy (10,244 bytes at 18 ctrl_clk cycles a byte). If
neither copy is good, tables_valid stays low and STATUS shows both copies bad.
A loss of PLL lock takes the control block back to step 2.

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
pointers and memories, and the spy stream positions. A command toward fit_clk waits
while fit_rst is asserted, so no table write or setting lands during a reset.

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
0x0013   COUNTER_CLEAR      W       (none)       Writing a one to bit 0 clears all counters
0x0020   CHI2_CUT           RW      144          [15:0] per-hit cut, LSB 1/16
0x0021   PIVOT_FLOOR        RW      2048         [15:0] smallest pivot, LSB 2^-16
0x0022   SHARE_FRAC         RW      8            [4:0] in sixteenths of the shorter track
0x0030   TABLE_ADDR         RW      0            [10:0] entry written by TABLE_DATA_LO
0x0031   TABLE_DATA_HI      RW      0            [3:0] bits 35:32 of the next entry
0x0032   TABLE_DATA_LO      RW      0            A write sends {HI, LO} to TABLE_ADDR in all six
                                                 ports, then increments TABLE_ADDR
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
TABLE_DATA_LO written at any other time   Applied to all six ports in one fit_clk cycle. An
                                          engine reads a whole old or a whole new entry
Fit settings written during a load        Acknowledged at once and sent between loader entries
FLASH_CMD written while busy              Dropped, FLASH_STATUS.dropped set
FLASH_BUF accessed while busy             Writes dropped (dropped set), reads return zero
Program or erase below 0x400000           Refused before any byte reaches the flash,
                                          refused set and FLASH_REFUSALS incremented
Counter read                              Returns the total at one instant during the read.
                                          A read issued after a clear returns the cleared count
Counter clear during a load               Sent between loader entries
Any access while fit_clk is stopped       Table writes and counter reads wait until it runs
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

Counters
--------

Each bit of ``stat_pulse`` counts one event per fit_clk cycle in which it is high.
The 32-bit totals sit in a small RAM in fit_clk, and a scanner adds the pulses
gathered since its last visit to one counter a cycle, so each counter is visited
every 32 cycles. Totals wrap. A fit_clk reset does not clear them.

======  ======================================  ============================
Bits    Event                                   Source
======  ======================================  ============================
3:0     Lock lost, links 0 to 3                 link_rx lost_pulse
7:4     Frame CRC error, links 0 to 3           link_rx crc_error_pulse
11:8    Frame sequence gap, links 0 to 3        link_rx frames_lost_pulse
15:12   8b/10b code error, links 0 to 3         link_rx code_error_pulse
19:16   Frame received, links 0 to 3            link_rx frame_pulse
20      Candidate timed out                     cand_buffer timeout_pulse
21      Word arrived with its partition full    cand_buffer overflow_pulse
22      Ghost removed                           event_merger ghost_pulse
23      Result sent alone                       event_merger alone_pulse
24      Record flagged late                     event_merger late_pulse
25      Event closed                            event_merger event_pulse
26      Output frame sent                       out_link frame_pulse
27      Flagged record sent                     eth_top flagged_pulse
28      Track record sent                       eth_top track_pulse
29      Spy candidate dropped                   eth_top cand_drop_pulse
30      Spy result dropped                      eth_top result_drop_pulse
31      Not assigned                            tied low by the top level
======  ======================================  ============================

Note that bits 11:8 count gaps, not frames. A gap of several frames counts once.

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
changed through ETH_IP.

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

The reply goes to the source address and port of the request. It carries the same
magic and sequence number, then each executed command word followed, for a read,
by the ``count`` words read. Commands run in order. Processing stops at the first
command whose op is illegal, whose write data runs past the datagram, or whose reply
would pass 1,472 bytes. The host sees from the echoed command words how far the
request got. A request with a bad magic gets no reply.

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
0xE000   ETH_IP        RW      IP_ADDR         IPv4 address of the port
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

The counters are cleared by an Ethernet reset. MDC is eth_tx_clk divided by 64
(1.95 MHz). The PHY reset output is held low for 10 ms after configuration, and an
Ethernet reset does not repeat that, so a reset of the port alone keeps the link up.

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
flagged_pulse, track_pulse,       out   fit_clk      Counter bits 27 to 30
cand_drop_pulse,
result_drop_pulse
================================  ====  ===========  ====================================

The register bus in ctrl_clk works as follows. The master raises ``reg_req`` for one
cycle with the other fields valid and holds them until ``reg_ack``. The control
block answers with ``reg_ack`` high for one cycle, with ``reg_rdata`` valid for a
read, after two or more cycles.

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
                                              handshake      2 periods of the reading clock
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

The figures below come from ``make -f mk/ctrl.mk ctrl-lint`` and ``ctrl-ooc`` (seed 1,
``--placer static``, out of context, every clock a third above its own frequency).
The LUT figure is nextpnr's TRELLIS_COMB count, which includes carry cells. The
customer's unit estimates (control 2,500 LUTs and 6 EBRs, Ethernet 3,000 LUTs and
8 EBRs) are estimates only.

=========  ============  =====  ============  ==========================================
Unit       LUTs          FFs    EBRs          Worst clock against its check
=========  ============  =====  ============  ==========================================
ctrl_top   2,776         1,747  1, and 16     ctrl_clk 134.6 MHz (67), fit_clk 215.5 MHz
           (est. 2,500)         LUT RAMs      (120), monitored clocks 662 MHz (200)
                                (est. 6)
eth_top    5,392         3,451  7 (est. 8)    eth_tx_clk 125.8 MHz (167, fails),
           (est. 3,000)                       eth_rx_clk 158.5 MHz (167, fails),
                                              fit_clk 165.3 MHz (120), ctrl_clk 413 MHz
=========  ============  =====  ============  ==========================================

Both lint steps pass. The lint target was also run once with a copy of
``ctrl_sync.sv`` that declared an unused signal, and it failed as it should.

A private testbench (not in the repository) booted ctrl_top with a flash model whose
copy A had a bad CRC. The loader fell back to copy B and wrote its 2,048 entries,
all matching, before tables_valid. Through eth_top it answered an ARP request and
register requests for ID, SCRATCH, STATUS, a counter, ETH_IP, the clock monitors,
a table write held behind the load, a refused erase of the golden range, a page read
and a program, all checked by a script against zlib's CRC and the IPv4 checksum. It
also checked the spy datagrams of both kinds. That testbench did not cover resets
in mid-traffic, MDIO, FIFO overflow or a lost datagram.

Known weaknesses
----------------

* eth_top misses its check a third above 125 MHz in both Ethernet clocks, and passes
  the real 125 MHz of eth_tx_clk by less than 1%. The worst eth_tx_clk path starts at
  the receive FIFO's block RAM output (4.3 ns clock to output, no output register) and
  runs through the end-of-frame flag into the protocol state. A register stage in
  front of the protocol engine is the next step. The worst eth_rx_clk path runs from
  the frame length through the address and length checks into the FIFO write.
* eth_top is about 80% above its estimate. The largest parts are the transmitter
  (about 1,900 LUTs, mostly the byte selection of the 42 header bytes and the five
  spy sources) and the six FIFOs (about 200 LUTs each). One spy FIFO shared by the
  four links would save about 600 LUTs and three EBRs.

* MISO is sampled on the ctrl_clk edge that launches the falling SCK. Hold then
  rests on the SCK output delay through USRMCLK and the flash's output hold,
  against the MISO input delay. That budget is not yet in the flash interface's
  timing budget.
* A register request that claims a UDP length past the end of its frame stops at
  the frame's end, but the commands before that point have run.
* The Ethernet and control units are larger than the customer's unit estimates
  (see `Runs`_).
