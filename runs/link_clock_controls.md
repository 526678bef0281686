# Registered clock controls of the receivers, and crossings into hard cells

## Cause

`link_clock_mon` stepped a three-bit binary state (`S_HOLD` 000 to
`S_RUN` 100) and drove `clk_div_rst` and `clk_stop` as decodes of the state
flops. Those nets go to CLKDIVF.RST, the four IDDRX2F resets and
ECLKSYNCB.STOP, which act without a clock edge. On `S_START` to `S_RUN` all
three bits change, so the decode could pass through 000 or 001 and pulse
the reset of the divider and gearboxes while the edge clock runs, on every
start and restart. `S_STOP` to `S_RELEASE` changes two bits, and either
order passes through a code with `clk_stop` low. Zero-delay simulation
cannot show this.

The crossing check did not see it either. `flow/crossings.py` followed
paths into TRELLIS_FF cells only, so no path into a hard cell was listed.

## Fix

Both controls are now flip-flops of their own in `link_clock_mon`, loaded
from the state decode and one cycle behind the state, and nothing lies
between them and the pins. The start order of the Links document is
unchanged.

Every other hard-cell pin that acts without a clock edge was read in the
RTL. All are tied to a constant or already come straight from a flop:

| pin | driver before | driver after |
|---|---|---|
| CLKDIVF.RST, IDDRX2F.RST of each receiver (`clk_div_rst`) | LUT decode of `state` | flop `u_clock_mon.div_rst` |
| ECLKSYNCB.STOP of each receiver (`clk_stop`) | LUT decode of `state` | flop `u_clock_mon.stop` |
| CLKDIVF.ALIGNWD, IDDRX2F.ALIGNWD, ECLKBRIDGECS.SEL | constant 0 | unchanged |
| DELAYF LOADN, MOVE, DIRECTION of each lane | flops of `link_train` | unchanged |
| ODDRX2F.RST of the output link (`outlink_serdes`) | constant 0 | unchanged |
| ECLKSYNCB.STOP of `tx_eclk` (`top_clocks`) | constant 0 | unchanged |
| EHXPLLL RST, STDBY, PLLWAKESYNC, PHASE and ENCLK pins, all three PLLs | constant 0 | unchanged |
| IDDRX1F.RST and ODDRX1F.RST of RGMII (`top_rgmii`) | constant 0 | unchanged |
| DP16KD RSTA, RSTB (output link, commit FIFOs) | constant 0 | unchanged |
| USRMCLK clock (`USRMCLKI`, PADDO after packing) | flop `u_flash.sck` | unchanged |
| USRMCLK USRMCLKTS | constant 0 | unchanged |

The design has no DDRDLL, DQS cell, DCSC or user DCCA.

`flow/crossings.py` now also follows paths into the clocked input pins of
hard cells, takes the registered outputs of DP16KD and IDDR cells as
sources, and walks back from every pin that acts without a clock edge to
the registers behind it. `flow/check_pnr.py` requires each of those pins to
hang straight off a flip-flop with a `control` line in
`flow/synchronizers.txt`, within one period of its clock, and fails on any
cell or pin the script does not know.

## Runs

A probe of one receiver with its link 0 pins and PLL 0 (scratch files
under `build/probe`, not committed) was placed and routed on seed 1 with
the committed `link_clock_mon` of 5ff73aa and with the fixed one. The
committed one gave 13 paths through a LUT, for example

    fit_clk -> u_link.u_capture.u_clkdiv.RST: u_link.u_core.u_clock_mon.state[1] via u_link.u_capture.clk_div_rst_LUT4_Z  3.026 ns
    fit_clk -> u_link.u_capture.u_eclksync.STOP: u_link.u_core.u_clock_mon.state[0] via u_link.u_capture.clk_stop_LUT4_Z  2.959 ns

and the fixed one a direct path from `clk_div_rst` to the CLKDIVF and four
IOLOGIC resets (0.49 to 0.77 ns) and from `clk_stop` to the ECLKSYNCB
(2.21 ns).

The image with stand-in engines was placed and routed twice with `make
pnr-standin SEED=1` on 5ff73aa with these changes (7 minutes each). The
first run failed the check on one pin the script did not know:

    crossing ctrl_clk -> no clock: u_ctrl.flash_sck -> u_ctrl.u_usrmclk.PADDO [USRMCLK]  4.801 ns  UNCLASSIFIED PIN (cell or pin not classified)

nextpnr names the USRMCLK input PADDO, so PADDO and PADDT were added to
the pins without a clock and `u_flash.sck` was declared. The second run
passes:

    crossings: 867 paths between clocks, 0 of them into hard cells; 73 paths into pins without a clock edge
    crossing fit_clk -> no clock: g_link[0].u_link.clk_div_rst -> g_link[0].u_link.u_capture.u_clkdiv.RST [CLKDIVF]  0.929 ns  ok
    crossing fit_clk -> no clock: g_link[0].u_link.clk_stop -> g_link[0].u_link.u_capture.u_eclksync.STOP [ECLKSYNCB]  1.450 ns  ok
    crossing fit_clk -> no clock: g_link[0].u_link.clk_div_rst -> link_data[3]$tr_io$IOL.LSR [IOLOGIC]  0.989 ns  ok
    crossing ctrl_clk -> no clock: u_ctrl.flash_sck -> u_ctrl.u_usrmclk.PADDO [USRMCLK]  4.801 ns  ok
    0 errors

The 73 paths are 20 into the receivers' CLKDIVF and IOLOGIC resets, 4 into
the ECLKSYNCB stops, 48 into the DELAYF controls and 1 into USRMCLK, each
straight from its flop. No register reaches a clocked pin of a hard cell in
another clock. The Top level document (section Clock crossings) takes its
table from this run.

| seed 1 | af3e9bf (run record of the stand-in image) | 5ff73aa with these changes |
|---|---|---|
| fit_clk, 90 MHz | 113.60 | 102.03 |
| ctrl_clk, 50 MHz | 116.18 | 126.68 |
| eth_tx_clk, 125 MHz | 157.65 | 164.96 |
| eth_rxc, 125 MHz | 159.21 | 184.84 |
| tx_sclk, 150 MHz | 180.70 | 177.18 |
| rx_sclk[0..3] lowest, 150 MHz | 159.52 | 167.42 |
| hold violations | none | none |
| paths between clocks | 866 | 867 |
| paths into pins without a clock edge | not traced | 73 |

Both images differ in more than this change (5ff73aa carries the buffer
and reset changes after af3e9bf), so the lower fit_clk figure is not
attributed to it. The run placed 30,570 logic cells and 20,695 flip-flops.

The receiver alone (`make links-ooc LINKS_SEED=n`, each seed in its own
`LINKS_BUILD`), before on an export of 5ff73aa and after with these
changes:

| clock and its check (MHz) | before, s1 | before, s2 | after, s1 | after, s2 |
|---|---|---|---|---|
| `rx_sclk`, 200 | 223.36 | 225.02 | 213.77 | 213.36 |
| `fit_clk`, 120 | 220.17 | 196.54 | 259.81 | 225.63 |
| LUT4 placed | 1,819 | 1,819 | 1,843 | 1,843 |
| flip-flops | 1,013 | 1,013 | 1,015 | 1,015 |

Both seeds still clear 200 MHz, but `rx_sclk` lost about 10 MHz and
Yosys now maps 24 more LUTs (1,555 against 1,531), although the change adds
two `fit_clk` flops and no `rx_sclk` logic. The worst `rx_sclk` path of
seed 1 starts in `u_frame`, so the loss looks like a different mapping and
placement of unchanged logic. It was not traced further.

`make tb-link` passes 20 checks, the smoke case of `make tb-top` passes 13,
`make lint`, `make links-lint` and `make tb-x4state` (2 checks) pass, and `make flow-selftest` catches every bad
input, among them a LUT-decoded divider reset traced by `flow/crossings.py`
on a small routed design (`tests/cases/flow/lut_control.sv`).

## Not run

The other three seeds of the stand-in image, the smoke case on the
netlist, the other top-level cases and the full-length run. No bench can show a glitch on these pins,
because the cell models see no LUT delays, so the fix rests on the routed
netlist's structure, which the crossing check now enforces.
