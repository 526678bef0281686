Top level: pins, clocks, resets and floorplan
=============================================

The top level (``trkfit_top``) holds the pins, the three PLLs, one reset
synchronizer for each PLL domain and for the Ethernet receive clock, the
RGMII I/O cells and the MDIO pad, and it wires the units together. Every
other unit brings its own synchronizers. The link receivers make their own
150 MHz clocks from their forwarded clocks, so the top hands them the pin
and a reset request and nothing else.

The device is an LFE5U-85F, speed grade 8, in CABGA381. The pin choices
were taken from the Trellis pin database (``iodb.json`` of the device), and
``scripts/check_lpf.py`` checks ``constr/trkfit.lpf`` against that database
and against the port list of ``trkfit_top`` in CI (``make lpf-check``).

Pin and bank plan
-----------------

============  ======  =======  ===========================================
Bank          Side    VCCIO    Use
============  ======  =======  ===========================================
0             top     3.3 V    ref_clk, MDC, MDIO, PHY reset
1             top     3.3 V    RGMII
2             right   2.5 V    input link 2, output link, throttles
3             right   2.5 V    input link 3 and its throttle
6             left    2.5 V    input link 0 and its throttle
7             left    2.5 V    input link 1 and its throttle
8             bottom  3.3 V    SPI flash on the configuration pins
============  ======  =======  ===========================================

A link's data lanes are ``link_data[4n+l]`` for link ``n`` and lane ``l``.
Every LVDS port names the true pin of its pair, and nextpnr places the
complement on the other pin of the pair. Input pairs are terminated on chip
(``DIFFRESISTOR=100``).

==================  =================  ======  ==========================
Port                Pins               Bank    Standard
==================  =================  ======  ==========================
ref_clk             B11                0       LVCMOS33, PCLKT0_0
link_clk[0]         H2                 6       LVDS, PCLKT6_0
link_data[3:0]      J4 J3 K2 H1        6       LVDS
link_throttle[0]    K4                 6       LVCMOS25
link_clk[1]         F2                 7       LVDS, PCLKT7_0
link_data[7:4]      H4 H5 C1 D2        7       LVDS
link_throttle[1]    A2                 7       LVCMOS25
link_clk[2]         J20                2       LVDS, PCLKT2_0
link_data[11:8]     E20 F20 G19 J18    2       LVDS
link_throttle[2]    C20                2       LVCMOS25
link_clk[3]         L19                3       LVDS, PCLKT3_0
link_data[15:12]    L16 L18 N16 N18    3       LVDS
link_throttle[3]    N17                3       LVCMOS25
out_data[3:0]       C18 D18 F17 H18    2       LVDS output, A/B pairs
out_clk             K16                2       LVDS output, A/B pair
farm_throttle       D19                2       LVCMOS25
eth_rxc             B12                1       LVCMOS33, PCLKT1_0
eth_rxd[3:0]        D12 E12 A12 A13    1       LVCMOS33
eth_rx_ctl          C12                1       LVCMOS33
eth_txc             B13                1       LVCMOS33, fast slew
eth_txd[3:0]        D13 E13 A14 C14    1       LVCMOS33, fast slew
eth_tx_ctl          C13                1       LVCMOS33, fast slew
eth_mdc             E9                 0       LVCMOS33
eth_mdio            D9                 0       LVCMOS33, bidirectional
eth_rst_n           C8                 0       LVCMOS33
flash_cs_n          R2                 8       LVCMOS33, CSSPIN
flash_mosi          W2                 8       LVCMOS33, MOSI
flash_miso          V2                 8       LVCMOS33, MISO
flash_wp_n          Y2                 8       LVCMOS33, D2, held high
flash_hold_n        W1                 8       LVCMOS33, D3, held high
==================  =================  ======  ==========================

The flash clock leaves on the configuration MCLK pin, which has no user
port. The control block drives it through ``USRMCLK``.

The rules that ``check_lpf.py`` applies are these. Every port has one
``LOCATE`` and an ``IO_TYPE``, and nothing else is constrained. A port sits
in the bank of the plan above. LVDS is used on banks 2, 3, 6 and 7 only, on
the A or C pin of a pair whose complement is bonded and unused. LVDS outputs
use A/B pairs, because only those have true LVDS drivers. LVDS inputs have
``DIFFRESISTOR=100``. Forwarded link clocks, ref_clk and RXC sit on PCLK
inputs of their bank. The flash pins sit on their configuration functions.
A bank carries a single VCCIO. Every clock of ``flow/clocks.txt`` has a
``FREQUENCY`` at its planned value. ``make flow-selftest`` edits the
constraints seven ways (a link clock off its PCLK pin, an LVDS output on a
B pin, a lane in the wrong bank, a throttle on the complement of a used
pair, a missing termination, a missing pin and a missing clock) and
requires each edit to fail.

Clock plan
----------

==============  =======  ==============================================  =========
Clock           MHz      Source and buffer                               Reset
==============  =======  ==============================================  =========
ref_clk         25       oscillator on PCLKT0_0, primary clock           none
fit_clk         90       PLL 0 CLKOP (LL corner), primary clock          fit_rst
ctrl_clk        50       PLL 0 CLKOS, primary clock                      ctrl_rst
eth_tx_clk      125      PLL 1 CLKOP (UL corner), primary clock          eth_tx_rst
eth_txc_clk     125      PLL 1 CLKOS, 90 degrees late, TXC cell only     none
eth_rx_clk      125      PHY RXC on PCLKT1_0, primary clock              eth_rx_rst
tx_eclk         300      PLL 2 CLKOP (UR corner), ECLKSYNCB, bank 2      tx_rst
                         ECLK0
tx_sclk         150      PLL 2 CLKOS, primary clock, 27 phase steps      tx_rst
                         late (1.04 ns early modulo its period)
rx_eclk[n]      300      forwarded clock on PCLK pin, ECLKSYNCB          own
rx_sclk[n]      150      CLKDIVF of link n, primary clock                own
==============  =======  ==============================================  =========

The PLL settings are these. The reference of every PLL is ref_clk.

=====  ========  =========  =========  ========  ==========  ==========
PLL    CLKI_DIV  CLKFB_DIV  VCO (MHz)  CLKOP     CLKOS       Corner
=====  ========  =========  =========  ========  ==========  ==========
0      5         18         450        /5, 90    /9, 50      LL
1      1         5          500        /4, 125   /4, 125,    UL
                                                 +1 VCO
                                                 step
2      1         12         600        /2, 300   /4, 150,    UR
                                                 +27 steps
=====  ========  =========  =========  ========  ==========  ==========

Each PLL feeds back from CLKOP, so CLKOP runs at 25 MHz × CLKFB_DIV /
CLKI_DIV and the VCO at CLKOP times its divider. A CPHASE of the divider
minus one is zero phase, and one more step of PLL 1's CLKOS delays it by one
VCO period of 2 ns, which is 90 degrees of 125 MHz. PLL 2's CLKOS is set
27 eighth-steps of its 1.67 ns VCO period late (CPHASE 6, FPHASE 3), which
puts tx_sclk 1.04 ns ahead of tx_eclk modulo its period, as the output
link's hand budget asks. PLL 0 runs its phase detector at 5 MHz.

The PLLs are fixed to corners by a ``BEL`` attribute in ``top_clocks``.
nextpnr ignores ``LOCATE`` on a PLL, and left alone it puts the first PLL
it meets in the corner nearest the reference pin. PLL 2 must sit in a right
corner, because only the UR and LR PLLs reach the edge clocks of banks 2
and 3. With PLL 2 forced to LL, nextpnr stops with "Unable to route edge
clock source 'clkop' to pin 'tes.ECLKI' using dedicated routing" (a test
design in ``build/top/exp``, not committed). PLL 1 sits in the UL corner
next to the RGMII bank, and PLL 0 in the LL corner, which leaves LR free.

Edge clocks and dividers
~~~~~~~~~~~~~~~~~~~~~~~~

The plan gave links 0 and 2 edge clock 0 of their banks with CLKDIV_L0 and
CLKDIV_R0, links 1 and 3 edge clock 1 with CLKDIV_L1 and CLKDIV_R1, and
the output link edge clock 1 of bank 2. nextpnr 0.11 does not allow that
assignment. Its packer gives each edge-clock net the first free index of its
bank, ignores any BEL asked for, and then puts the CLKDIVF on the divider of
the same index on that side without checking whether it is taken. The device
routes a divider of index ``i`` only from edge clock ``i`` of the two banks
of its side. So the following happens.

* On the left, links 0 and 1 are each alone in their bank and both get edge
  clock 0, and both dividers land on CLKDIV_L0. nextpnr then stops with
  "failed to route bank 6 ECLK0 to X0/Y46/CLKDIV0.CLKI". The one exception
  in the packer is a clock that comes through an ``ECLKBRIDGECS``, which on
  the left is given index 1. Link 1's clock therefore goes through the left
  bridge (in ``link_capture``), lands on edge clock 1 of bank 7 and takes
  CLKDIV_L1.
* On the right, link 3 is alone in bank 3 and always gets edge clock 0, so
  it takes CLKDIV_R0. Link 2 must then take CLKDIV_R1 and edge clock 1 of
  bank 2, and the output link gets edge clock 0 of bank 2. A right-side
  bridge would only force index 0, so this rests on the packer meeting the
  output link's cells before link 2's. The synthesis script sorts the
  netlist by name (``sort``) so the order is fixed for a given netlist, and
  ``flow/check_pnr.py`` fails any run whose edge clocks differ from the
  table below.

==============  ======  ====  ===========  ===========
Net             Bank    ECLK  ECLKSYNC     Divider
==============  ======  ====  ===========  ===========
link 0 clock    6       0     bank 6 #0    CLKDIV_L0
link 1 clock    7       1     left bridge  CLKDIV_L1
link 2 clock    2       1     bank 2 #1    CLKDIV_R1
link 3 clock    3       0     bank 3 #0    CLKDIV_R0
tx_eclk         2       0     bank 2 #0    none
==============  ======  ====  ===========  ===========

This assignment was placed and routed in a test design with the same pins,
the four link captures and the output link's five ODDRX2F cells
(``build/top/exp``, run with nextpnr 0.11.1 and ``--placer static``).

Resets
------

Every domain's reset is asserted and released on its own clock. The control
block raises a level request for each domain, the top ORs in the lock of the
PLLs that the domain depends on, and a two-flop synchronizer
(``top_reset_sync``) in the domain turns the level into the reset. Both
flops power up set, so every domain starts in reset after configuration.
A stopped clock holds its synchronizer where it is.

==============  =============================================  ===============
Reset           Request                                        Synchronized in
==============  =============================================  ===============
fit_rst         fit_rst_req or PLL 0 unlocked                  top, fit_clk, then
                                                               one copy a unit
eth_tx_rst      eth_rst_req or PLL 0 or PLL 1 unlocked         top, eth_tx_clk
eth_rx_rst      eth_rst_req or PLL 0 unlocked                  top, eth_rx_clk
tx_rst          tx_rst_req or PLL 0 or PLL 2 unlocked          top, tx_sclk
rx_rst[n]       rx_rst_req[n] or PLL 0 unlocked                link_rx, rx_sclk
ctrl_rst        made by the control block from all PLL locks   ctrl_top
==============  =============================================  ===============

PLL 0 is part of every request because the control block runs on its
ctrl_clk, so its requests mean nothing before that PLL locks. The PHY reset
pin is driven by the Ethernet block.

fit_clk reset copies
~~~~~~~~~~~~~~~~~~~~

fit_rst resets most of the image, spread over the whole device, so its
synchronizer does not drive the units directly. Its output
(``fit_rst_sync``) loads one register (``top_reset_copy``) for each fit_clk
unit instance, and each such copy drives its own unit and nothing else, so
the placer puts it beside that unit. With a single net, the stand-in
image's committed seed had 2 % of margin left on fit_clk, on a path that
took 3.51 ns to get from the reset register across the device into the
merger's walk (run record of the stand-in image, run of 37a449e), and
twelve real engines would add many more loads to that net.

==========================  =====================================================
Copy                        Resets
==========================  =====================================================
``fit_rst``                 the timestamp ``now`` in the top
``g_link[n].fit_rst_link``  the fit_clk side of link n (FIFO read side, lock
                            level, event pulses)
``fit_rst_buffer``          candidate buffer and dispatcher
``g_engine[e].rst``         engine e
``g_table[t].rst``          table port t
``fit_rst_merger``          event merger
``fit_rst_out``             the output link's fit_clk side
``fit_rst_ctrl``            the control block's fit_clk side (command port)
``fit_rst_eth``             the Ethernet block's spy taps and their FIFO write
                            sides
==========================  =====================================================

The copies power up set and load the synchronizer's output on the same
edge, so they hold the same value in every cycle. All units therefore enter
and leave reset in the same cycle, as they did on a single net, and a port
between two fit_clk units sees both of its sides in reset in exactly the
same cycles. The rule that no port accepts a transfer while the logic
behind it is in reset holds for these ports just as before. A copy carries
``keep``, because synthesis would otherwise merge the identical registers
back into one.

The copies add one fit_clk cycle after the synchronizer, so a unit's
``rst`` now follows a change of the request three fit_clk edges later
instead of two. The reset rules and figures of the units, such as the
deciding edge of ``reset_discards``, count from the unit's own ``rst``, so
none of them moves. The testbenches watch ``fit_rst``, the top's own copy,
which changes in the same cycle as the reset of each unit.

The stand-in image was placed and routed with the copies on four seeds (the
seed targets of ``make pnr-standin-seeds``), and every clock met its target
with no hold violation. The single net is the run of 37a449e in the run
record of the stand-in image, whose RTL differs only by the copies.

=============================  ========  ========  ========  ========
fit_clk (MHz), 90 MHz target   Seed 1    Seed 2    Seed 3    Seed 4
=============================  ========  ========  ========  ========
single fit_rst net             91.96     97.63     101.34    94.58
one copy a unit                108.80    117.33    118.93    101.21
=============================  ========  ========  ========  ========

No fit_clk critical path of the four starts at a reset now. On seed 1 it
lies in the merger's walk (9.19 ns, of which 3.63 ns is one route from
``fraction`` across the device to the carry chain of ``need``), on seeds 2
and 3 inside a partition of the candidate buffer, and on seed 4 in the
merger's close engine (9.88 ns from ``queue_count`` to ``job_space``). The
merger takes its reset on one port, so one copy serves its core, walk and
close engine together, and its loads are spread as widely as the merger.

Counter pulses
--------------

The top collects the units' one-cycle event pulses, all in fit_clk, into a
48-bit event vector (``stat_events``), one counter for each bit, and the
control block counts every bit on its ``stat_pulse`` port. Bits 47:45 are
zero. The frame-loss counts of the links (``frames_lost_inc``, valid with
``frames_lost_pulse``) and the buffer's reset discard count go to the
control block on their own ports.

======  ==========================================================
Bits    Event
======  ==========================================================
3:0     link n lost lock (``lost_pulse``)
7:4     link n rolled back a frame on a CRC error
11:8    link n missed frames by sequence number
15:12   link n saw an 8b/10b code error
19:16   link n received a frame
20      the candidate buffer timed out a candidate
21      a word arrived at a full buffer partition
22      the merger removed a ghost
23      a result was sent alone, its event already closed
24      a record left after the latency ceiling
25      an event closed
26      the output link sent a frame
27      any link dropped a frame for want of FIFO space
28      the Ethernet block counted a flagged record
29      the Ethernet block counted a track record
30      a spy candidate was dropped
31      a spy result was dropped
35:32   link n dropped a frame for want of FIFO space
36      the merger dropped an end-of-event word of a closed event
        (``drop_pulse``)
40:37   the buffer dropped a word of kind 10 or 11 outside a candidate on
        link n (``stray_pulse``)
44:41   the buffer dropped a hit word past the twelfth of a candidate on
        link n (``overrun_pulse``)
47:45   zero
======  ==========================================================

Bits 21 and 27 are ORs over the links, so two links in one cycle count
once there. Bits 35:32 give the exact count per link.

Clock crossings
---------------

Every crossing uses one of three mechanisms: a Gray-coded FIFO, a request
and acknowledge handshake, or a two-flop synchronizer on a level. The top
itself only has the reset requests and the PLL lock levels. In a handshake
the sender holds its word still from a cycle before the request rises until
the acknowledge has come back and gone, and the receiver takes the word
only while the synchronized request is high. The register that takes the
word is its capture register, and it is listed in
``flow/synchronizers.txt`` next to the first stages of the synchronizers.

Some pins of the hard cells act without a clock edge: the reset of each
receiver's CLKDIVF and IDDRX2F, the stop of its ECLKSYNCB, the DELAYF
controls and the flash clock into USRMCLK. A glitch on one of them acts at
once, so each is driven straight from a flip-flop with no LUT after it.
Those flip-flops are declared in ``flow/synchronizers.txt`` with a
``control`` line. Every other such pin (PLL resets and standby, DDR resets
of the output link and RGMII, DP16KD resets) is tied to a constant.

The table lists every crossing that the routed design contains, with the
longest routed delay of its paths over the four seeds of ``make -j4
pnr-standin-seeds`` on 90b421c, which the run on the tree of d4442c1
repeated figure for figure. Each seed found 867 paths between clocks and 73
into pins without a clock edge. That run has no real
engine, so paths inside the engines are absent, but every crossing of the
image is outside them.

==============  ==============  ===========================================  ========  ==========
From            To              Path, synchronizer or capture register       Unit      Routed max
==============  ==============  ===========================================  ========  ==========
ctrl_clk        every domain    reset request level, two flops in the        top,      1.53 ns
                                domain (``top_reset_sync``,                  link_rx
                                ``u_rx_rst``), one or two LUTs with the
                                PLL locks on the way
rx_sclk[n]      fit_clk         word FIFO, Gray pointers (``u_wr_to_rd``)    link_rx   0.78 ns
rx_sclk[n]      fit_clk         lock level (``u_locked``), clock monitor     link_rx   1.19 ns
                                (``u_clock_mon``), two flops
rx_sclk[n]      fit_clk         frame and error events, pulse handshake      link_rx   0.86 ns
                                (``u_good``, ``u_bad``, ``u_code``,
                                ``u_drop``, ``u_lost``)
rx_sclk[n]      fit_clk         frames-lost count, toggle handshake          link_rx   0.98 ns
                                (``u_lost`` word), captured in
                                ``frames_lost_inc``
fit_clk         rx_sclk[n]      FIFO read pointer, Gray (``u_rd_to_wr``),    link_rx   0.96 ns
                                clock fault level, event acknowledges
fit_clk         no clock        CLKDIVF and IDDRX2F resets, straight from    link_rx   1.15 ns
                                the flop ``u_clock_mon.div_rst``
fit_clk         no clock        ECLKSYNCB stop, straight from the flop       link_rx   1.53 ns
                                ``u_clock_mon.stop``
rx_sclk[n]      no clock        DELAYF controls, straight from the flops     link_rx   1.85 ns
                                ``u_train.delay_move``, ``delay_loadn``
                                and ``delay_direction``
fit_clk         tx_sclk         record FIFO, Gray pointers (``u_wr_to_rd``)  out_link  0.87 ns
                                and the time base (``u_now``), frame
                                acknowledge
tx_sclk         fit_clk         FIFO read pointer (``u_rd_to_wr``), late     out_link  0.73 ns
                                count (``u_late``), frame request
tx_sclk         tx_eclk         ODDRX2F hand-off, 1.04 ns ahead at PLL 2,    out_link  not timed
                                budgeted by hand
ctrl_clk        fit_clk         command channel (``ctrl_fit_port``),         ctrl_top  3.33 ns
                                request in ``u_request_sync``, captured in
                                ``tbl_wr_*``, ``chi2_cut``,
                                ``pivot_floor``, ``share_frac``,
                                ``spy_prescale``, ``tables_valid``,
                                ``clear_start``, ``clearing``, ``ack``
fit_clk         ctrl_clk        command acknowledge, two flops               ctrl_top  0.74 ns
ctrl_clk        fit_clk         counter read (``ctrl_counters``), index      ctrl_top  3.03 ns
                                captured in ``u_counters.ack`` and
                                ``u_counters.snapshot``
fit_clk         ctrl_clk        counter value captured in ``count_value``,   ctrl_top  1.22 ns
                                acknowledge in two flops
fit_clk         ctrl_clk        link lock and tables_valid levels, two       ctrl_top  1.69 ns
                                flops (``u_status_sync``)
every clock     ctrl_clk        clock monitors, toggle in two flops          ctrl_top  1.44 ns
ctrl_clk        no clock        flash clock into USRMCLK, straight from      ctrl_top  4.56 ns
                                the flop ``u_flash.sck``
eth_tx_clk      ctrl_clk        register bus (``eth_reg_bridge``), request   eth_top   1.10 ns
                                in two flops, captured in ``u_regs.we``,
                                ``u_regs.addr`` and ``buf_wdata``
ctrl_clk        eth_tx_clk      register bus reply, done in two flops,       eth_top   0.97 ns
                                captured in ``bridge_rdata``
eth_rx_clk      eth_tx_clk      receive FIFO write pointer, Gray, and        eth_top   0.73 ns
                                frame status toggles in two flops
eth_tx_clk      eth_rx_clk      receive FIFO read pointer, Gray              eth_top   0.74 ns
fit_clk         eth_tx_clk      spy FIFO write pointers, Gray                eth_top   0.73 ns
eth_tx_clk      fit_clk         spy FIFO read pointers, Gray                 eth_top   0.73 ns
==============  ==============  ===========================================  ========  ==========

The check found no path from a register of one clock to a clocked pin of
a hard cell in another clock, so every dual-clock DP16KD takes the pins of
each port from that port's own clock.

nextpnr times each clock alone, so the routed delay of every crossing is
read from the routed design instead. ``flow/crossings.py`` runs inside
nextpnr after routing and lists every path from a register to the data,
enable or local reset pin of a register of another clock, or to a clocked
input pin of a hard cell of another clock, through at most two LUTs, with
its routed delay. The registered outputs of a DP16KD and the words out of
an IDDR count as registers. ``flow/check_pnr.py`` then requires each such
path to end in a register named in ``flow/synchronizers.txt`` (a hard-cell
pin is named as ``cell.PIN``) and its delay to stay below one period of
the receiving clock, and it prints every path with its delay. The check
cannot tell a held word from a missing synchronizer, so each capture
register is declared by hand after reading the RTL. Some capture registers
lose their net name in synthesis (the register bus's ``we`` came out as a
net named after ``buf_we``), so the register bus words are also declared
by their source with a ``from`` line, which accepts any register that
takes them. A path through a LUT passes when it ends in a named register.
The reset requests are such paths (the OR of slow levels, which synthesis
can split over two LUTs, as it did for ``eth_rst_req`` on seed 1). The
routed delay that the script adds up is the wire delay of the path, without
the LUTs' own delay or the clock to out.

The clock of a hard cell's input pin is taken from the cell itself. Note
that nextpnr packs each IDDRX2F, ODDRX2F and DELAYF with its pad into one
IOLOGIC cell, where the DDR reset is called LSR.

=========================  ====================================  =====================================
Cell                       Pins                                  Clock
=========================  ====================================  =====================================
DP16KD                     port A (DIA, ADA, CEA, OCEA, WEA,     CLKA
                           CSA, RSTA)
DP16KD                     port B                                CLKB, but DIB on CLKA in the 36-bit
                                                                 mode, where port A writes all 36 bits
DP16KD                     RSTA, RSTB with RESETMODE ASYNC       none
MULT18X18D                 operands A, B, C and their SIGNED     first register stage set for them
                           and SOURCE pins                       (input, pipeline, output)
MULT18X18D                 CEn, RSTn                             CLKn (RSTn none with RESETMODE ASYNC)
IOLOGIC, SIOLOGIC          TXDATA, TSDATA, SLIP, CE              CLK (the DDR cell's SCLK)
IOLOGIC, SIOLOGIC          LSR, LOADN, MOVE, DIRECTION           none
LUT RAM (DPRAM, RAMW)      write address, data and enable        WCK
CLKDIVF, ECLKSYNCB,        RST, ALIGNWD, STOP, SEL, CE, the      none
ECLKBRIDGECS, DCCA,        PLL's RST, STDBY, PHASE and ENCLK
DCSC, EHXPLLL, USRMCLK     pins, the flash clock
=========================  ====================================  =====================================

For every pin with no clock, the script walks back from the pin through at
most two LUTs to the registers behind it. The check requires the driver to
be a flip-flop with a ``control`` line and no LUT between, and the route to
stay below one period of that flip-flop's clock. Each step of the
receivers' clock start lasts nine periods, so the pins then change in the
order of the steps. A cell or pin that the script does not know fails the
check as an unclassified pin, so a new kind of hard cell cannot slip
through unlisted.

A handshake's word must settle before the receiver samples it. The sender
holds it for at least one cycle of its own clock before the request rises,
and the request then passes two flops of the receiving clock, so a routed
delay below one receiving period leaves at least a period of margin. The
longest such delay above is 3.33 ns, the command channel into fit_clk,
against 11.1 ns of fit_clk.

Floorplan
---------

Nothing is placed by hand except the pins, the PLL corners and the edge
clocks and dividers above, which follow from the pins. The four receivers
sit at their banks by way of their I/O cells, the output link's serializer
sits on the right beside bank 2, and the Ethernet I/O on the top edge. The
engines, the buffer and the merger are left to the placer, which spreads
the twelve engines over the multiplier columns. ``make placement-png``
draws the placement of the committed seed from the routed netlist, one
colour per top-level unit, and prints the legend.

Flow
----

==========================  ============================================================  ====
Target                      What it does                                                  CI
==========================  ============================================================  ====
``make lint``               Verilator ``-Wall`` over the whole image once for each area,  yes
                            Icarus over all RTL with the vendor cells as black boxes,
                            and a compile of the models in ``sim/prims``
``make lpf-check``          constraints against the pin database                          yes
``make flow-selftest``      every flow check run on bad inputs                            yes
``make synth``              Yosys ``read_slang`` and ``synth_ecp5``, utilisation printed  yes
``make pack-check``         nextpnr ``--pack-only``, constraints and edge clocks          miss
                            checked, utilisation compared with the device
``make pnr``                place and route on the seed in ``flow/seed`` with ``--placer  no
                            static``, then ``flow/check_pnr.py``
``make -j2 pnr-seeds``      the committed seed and seeds 2, 3 and 4                       no
``make bitstream``          ``ecppack`` of the committed seed, the shipping image         no
``make golden-bitstream``   the same routed design packed as the golden image             no
``make placement-png``      placement picture of the committed seed                       no
``make release``            every full-size result, rebuilt in a fresh clone of the       no
                            committed tree
==========================  ============================================================  ====

The image takes its fit engine from ``ENGINE_DIR`` (``rtl/engine`` unless
set, for example ``make ENGINE_DIR=rtl/engine_lean pnr``). Both engine
folders hold a module ``fit_engine`` with the same ports, and the table port
comes from ``rtl/engine`` in either case.

Lint is split by area, because every area keeps its own waivers. Each of
``lint-top``, ``lint-links``, ``lint-ctrl``, ``lint-datapath`` and
``lint-engine`` reads the whole image with that area's waiver file, counts
only the warnings in that area's own folders, and fails on any of them and
on any warning outside every area. An area whose files still warn keeps its
target but leaves ``make lint`` (``LINT_MISSES`` in the flow fragment)
until its owner has fixed them, so nobody waives a warning in another
area's files.

Synthesis keeps the repeated units apart. ``read_slang --keep-hierarchy``
gives every instance its own module, the twelve engine instances and the six
table-port instances are pointed at one module each, and ``synth_ecp5``
runs once with those two kept. The netlist is flattened before it is
written, so that logic behind unused engine outputs is removed and nextpnr
sees the same names and cell order as from a flat synthesis. On the flat
image ``memory_libmap`` alone took 1,122 s, because it spends time in
proportion to the module for every one of the engines' small LUT RAMs. The
whole synthesis now takes about five minutes. The cells differ slightly
from a flat run, because a flat run merges logic that the engines compute
from the same dispatch bus (the run record of the hierarchical synthesis
has the comparison).

A stage is rerun when the content of its inputs or its options change. Each
stage writes a stamp with the SHA-256 of its input files, its options and
the tool version (``scripts/stamp.py``), and the stamp is only rewritten
when that hash changes.

``flow/check_pnr.py`` prints each clock's achieved frequency against its
target from nextpnr's JSON report and fails on a miss, on a clock of the
plan that nextpnr did not time, on a ``FREQUENCY`` that named no net, and
on a hold violation. nextpnr 0.11 reports hold only as a list of
"Hold/min time violations" in its log, printed when there is at least one,
and its JSON report has no hold figures. The check therefore reads the log,
and a run without that list is taken as free of hold violations within
nextpnr's own model. Clocks that only drive I/O cells or PLLs (ref_clk, the
edge clocks and eth_txc_clk) have no register that nextpnr times, and the
check only requires their constraint to have been applied.

Bitstreams and release
~~~~~~~~~~~~~~~~~~~~~~

The shipping image (``trkfit.bit``) is written to the flash at 0x400000.
The golden image (``trkfit_golden.bit``) is the same routed design packed
with ``ecppack --bootaddr 0x400000`` and is written at address 0, so the
device goes on to configure from 0x400000 and falls back to the golden
image when the shipping image fails to configure. The flash map is in the Control block document (section Flash).
Neither image has been packed from a routed full image yet, and the jump
and the fallback have not been tried on a device.

``make release`` clones the committed tree into ``build/release`` and runs
there, one after the other: the model's acceptance run, the Murphi models,
synthesis, the pack check, place and route on four seeds with their
summary, both bitstreams and the long testbench targets. Every target runs
even when one before it fails, and the release fails if any did. A working
tree that differs from its commit is reported, and only the commit is
built.

Known misses
~~~~~~~~~~~~

* The image does not fit. Packed with ``rtl/engine`` it needs 274,843 logic
  sites against 83,640 (each engine takes about eight times its share), and
  with ``rtl/engine_lean`` on 245216b 136,555 logic cells and 77,572
  registers against 83,640 each, with 205 of 208 DP16KD (``make pack-check
  ENGINE_DIR=rtl/engine_lean``). ``make pack-check`` therefore fails and stays out of CI, and ``make
  pnr`` cannot place the image.
* No routed full image exists, so no figure of fit_clk with the engines, no
  hold result of the full image and no placement picture of it exist. The
  crossing delays above come from a run with stand-in engines.
  The stand-in runs of 90b421c meet every clock on all four seeds, hold
  too (run record of the stand-in image).
* Crossings are traced through at most two LUTs. A held word decoded
  through deeper logic before its capture register would not be seen. A
  pin without a clock that sits behind deeper logic is still caught,
  because the walk back from it ends at a LUT and fails the check.
* Outputs of a multiplier and of a PLL are not traced as sources of a
  crossing. No multiplier is in the stand-in image, and the PLL lock
  levels reach two-flop synchronizers only (the reset synchronizers and
  the control block's lock synchronizer), as the RTL shows.

Cell models
-----------

``sim/prims`` holds behavioural models of the vendor cells for simulation,
with the parameter and port names of Yosys's ``cells_bb.v``. The top level's
models are ``EHXPLLL``, ``USRMCLK``, ``IDDRX1F``, ``ODDRX1F``,
``MULT18X18D`` and ``ECLKBRIDGECS``. The PLL model measures its reference
period and sets no timescale, so the testbench's time precision must resolve
a VCO period. With 1 ps, PLL 0's CLKOP comes out at 89.99 MHz. The
``USRMCLK`` model has no output port, like the cell, and a testbench sees
the flash clock on its ``mclk`` net by hierarchical name.

Yosys's cell library declares no ``DP16KD``, so the link units' model of
that cell (``sim/prims/DP16KD.sv``, marked as a black box) also serves as
its declaration in the synthesis file list and in the whole-image lint.
