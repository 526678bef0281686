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
tx_sclk         150      PLL 2 CLKOS, primary clock, zero phase to       tx_rst
                         tx_eclk at the PLL
rx_eclk[n]      300      forwarded clock on PCLK pin, ECLKSYNCB          own
rx_sclk[n]      150      CLKDIVF of link n, primary clock                own
==============  =======  ==============================================  =========

The PLL settings are these. The reference of every PLL is ref_clk.

=====  ========  =========  =========  ========  ========  ==========
PLL    CLKI_DIV  CLKFB_DIV  VCO (MHz)  CLKOP     CLKOS     Corner
=====  ========  =========  =========  ========  ========  ==========
0      5         18         450        /5, 90    /9, 50    LL
1      1         5          500        /4, 125   /4, 125,  UL
                                                 +1 VCO
                                                 step
2      1         12         600        /2, 300   /4, 150   UR
=====  ========  =========  =========  ========  ========  ==========

Each PLL feeds back from CLKOP, so CLKOP runs at 25 MHz × CLKFB_DIV /
CLKI_DIV and the VCO at CLKOP times its divider. A CPHASE of the divider
minus one is zero phase, and one more step of PLL 1's CLKOS delays it by one
VCO period of 2 ns, which is 90 degrees of 125 MHz. PLL 0 runs its phase
detector at 5 MHz.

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
fit_rst         fit_rst_req or PLL 0 unlocked                  top, fit_clk
eth_tx_rst      eth_rst_req or PLL 0 or PLL 1 unlocked         top, eth_tx_clk
eth_rx_rst      eth_rst_req or PLL 0 unlocked                  top, eth_rx_clk
tx_rst          tx_rst_req or PLL 0 or PLL 2 unlocked          top, tx_sclk
rx_rst[n]       rx_rst_req[n] or PLL 0 unlocked                link_rx, rx_sclk
ctrl_rst        made by the control block from all PLL locks   ctrl_top
==============  =============================================  ===============

PLL 0 is part of every request because the control block runs on its
ctrl_clk, so its requests mean nothing before that PLL locks. The PHY reset
pin is driven by the Ethernet block.

Counter pulses
--------------

The top collects the units' one-cycle event pulses, all in fit_clk, into
the control block's ``stat_pulse`` bus, one counter for each bit.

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
======  ==========================================================

The bus is full, so the four links' FIFO overflows share bit 27.

Clock crossings
---------------

Every crossing uses one of three mechanisms: a Gray-coded FIFO, a request
and acknowledge handshake, or a two-flop synchronizer on a level. The top
itself only has the reset requests and the PLL lock levels.

==================  ==================  ======================================  ============
From                To                  Path and mechanism                      Unit
==================  ==================  ======================================  ============
ctrl_clk, PLL lock  every domain        reset request levels, two flops         top
rx_sclk[n]          fit_clk             link word FIFO, Gray pointers with      link_rx
                                        commit and rollback
rx_sclk[n]          fit_clk             lock level, two flops; frame and error  link_rx
                                        events, pulse handshake; frames-lost
                                        count, word handshake
fit_clk             rx_sclk[n]          throttle request, two flops             link_rx
fit_clk             tx_sclk             record FIFO, Gray pointers              out_link
tx_sclk             tx_eclk             ODDRX2F hand-off, phase-aligned at      out_link
                                        PLL 2, budgeted by hand
tx_sclk             fit_clk             farm throttle and status                out_link
ctrl_clk            fit_clk             settings and table writes, request and  ctrl_top
                                        acknowledge
fit_clk             ctrl_clk            counter pulses and link lock            ctrl_top
every clock         ctrl_clk            clock monitors                          ctrl_top
eth_rx_clk          eth_tx_clk          receive FIFO, Gray pointers             eth_top
eth_tx_clk          ctrl_clk            register bus                            eth_top
fit_clk             eth_tx_clk          spy FIFOs, Gray pointers                eth_top
==================  ==================  ======================================  ============

nextpnr times each clock alone, so the routed delay of every crossing is
read from the routed design instead. ``flow/crossings.py`` runs inside
nextpnr after routing and lists every register-to-register path between
two clocks, through at most two LUTs, with its routed delay.
``flow/check_pnr.py`` then requires each such path to end in a register
named in ``flow/synchronizers.txt`` and its delay to stay below one period
of the receiving clock, and it prints every path with its delay. The file
names the first stages of the synchronizers, and a unit that moves a word
held steady under a handshake must add the word's capture register there,
because the check cannot tell such a word from a missing synchronizer. A
path through a LUT passes when it ends in a named register. The reset
requests are such paths (one OR gate of two slow levels). The run records
under ``runs/`` give the routed delays of each run.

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

========================  ============================================================  ====
Target                    What it does                                                  CI
========================  ============================================================  ====
``make lint``             Verilator ``-Wall`` and Icarus over all RTL with the vendor   yes
                          cells as black boxes, and a compile of the models in
                          ``sim/prims``
``make lpf-check``        constraints against the pin database                          yes
``make flow-selftest``    every flow check run on bad inputs                            yes
``make synth``            Yosys ``read_slang`` and ``synth_ecp5``, utilisation printed  yes
``make pack-check``       nextpnr ``--pack-only``, constraints and edge clocks          yes
                          checked, utilisation compared with the device
``make pnr``              place and route on the seed in ``flow/seed`` with ``--placer  no
                          static``, then ``flow/check_pnr.py``
``make -j2 pnr-seeds``    the committed seed and seeds 2, 3 and 4                       no
``make bitstream``        ``ecppack`` of the committed seed                             no
``make placement-png``    placement picture of the committed seed                       no
========================  ============================================================  ====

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
