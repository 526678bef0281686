# Crossing check on the routed image with stand-in engines

The real engines do not fit the device, so no routed full image exists. To
check every clock crossing on a routed design we placed and routed the
image with a stand-in `fit_engine` that only registers its inputs into its
outputs (a scratch file in `build/top2/stub/engine`, not committed). The
stand-in keeps the settings, table-write and counter crossings alive,
which the stub of the first place-and-route record had let synthesis
remove. Everything else was the working tree on top of 5357088 in the first run
and on top of 7f5f959 in the second, synthesized with `flow/synth.ys`
(paths changed to `build/top2/stub` and `build/top2/stub2`). The second run
also has the control block's frames-lost and reset-discard ports connected.

    yosys -q -l build/top2/stub/synth.log build/top2/stub/synth.ys
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --threads 1 --seed 1 \
      --json build/top2/stub/trkfit.json --lpf constr/trkfit.lpf --report report.json \
      --write routed.json --textcfg trkfit.config --post-route flow/crossings.py -l pnr.log
    flow/check_pnr.py --log pnr.log --report report.json --crossings crossings.json --clocks flow/clocks.txt

Synthesis took 156 s and place and route 573 s (1.2 GB) in the first run,
and place and route 687 s in the second.

## Crossings

`flow/crossings.py` now also follows paths into the enable and local
set/reset pins of a register, not only into its data pins, because a held
word that only gates an enable is a crossing too (`hold_index` reaches
`u_counters.snapshot` through its enable). The first run found 668
register-to-register paths between clocks and the second 758.

The first check failed on 139 paths into ordinary registers in the first
place-and-route record. Reading the RTL, every one of them is a word held
still under a four-phase handshake, and none is a missing synchronizer:

| capture registers | held word | handshake |
|---|---|---|
| `tbl_wr_*`, `chi2_cut`, `pivot_floor`, `share_frac`, `spy_prescale`, `tables_valid`, `u_ctrl.clear_start`, `u_ctrl.u_fit_port.clearing`, `u_ctrl.u_fit_port.ack` | `hold_kind`, `hold_addr`, `hold_data` | `ctrl_fit_port`, loaded in IDLE, request a cycle later, changed again only after the acknowledge has dropped |
| `u_ctrl.u_counters.ack`, `u_ctrl.u_counters.snapshot` | `hold_index` | `ctrl_counters` read, same sequence |
| `u_ctrl.count_value` | `snapshot` | written with the acknowledge, read when the synchronized acknowledge arrives |
| `u_ctrl.u_regs.we`, `u_ctrl.u_regs.addr`, `u_ctrl.count_index`, `u_ctrl.buf_wdata` | `hold_we`, `hold_addr`, `hold_wdata` | `eth_reg_bridge`, taken by `ctrl_regs` on the `reg_req` cycle, which follows the synchronized request |
| `u_eth.bridge_rdata` | `result` | written with `done`, read when the synchronized `done` arrives |
| `frames_lost_inc` (second run only) | `u_lost.held` of each link | `sync_word` toggle handshake, held until the destination has taken it |

The three LUT paths "into `u_ctrl.u_counters.read_done`" of the first
record were the register bus's `we` and two `addr` bits, whose output nets
had lost their names and were called after a chain of LUTs behind
`read_done`. In this run `we` came out as
`u_ctrl.u_regs.buf_we_TRELLIS_FF_Q_LSR_LUT4_Z_D_LUT4_D_1_Z[2]`. The register
bus words are therefore also declared by their source (`from` lines in
`flow/synchronizers.txt`).

The frames-lost count only appeared in the second run, once the control
block took it, and its 64 paths failed until `frames_lost_inc` was listed.
With the capture registers listed, every crossing of both runs passes:

    crossings: 758 register-to-register paths between clocks
    crossing ctrl_clk -> fit_clk: u_ctrl.u_fit_port.hold_kind[0] -> tbl_wr_data[5]  2.175 ns via 1 LUT  ok
    crossing rx_sclk[0] -> fit_clk: g_link[0].u_link.u_core.u_lost.held[15] -> frames_lost_inc[63]  0.527 ns  ok

| `flow/synchronizers.txt` | first run, of 668 | second run, of 758 |
|---|---|---|
| as committed in 5357088 (synchronizer stages only) | 329 | not checked |
| with the capture registers by name | 1 (`we`, renamed) | not checked |
| with the `from` lines as well | 0 | 64 (`frames_lost_inc`) |
| with `frames_lost_inc` as well | 0 | 0 |

The Top level document (section Clock crossings) lists every crossing with
its longest routed delay from the second run.

## Clocks

| clock | target (MHz) | first run (MHz) | second run (MHz) |
|---|---|---|---|
| fit_clk | 90 | 89.86, missed | 88.21, missed |
| ctrl_clk | 50 | 122.26 | 118.19 |
| eth_tx_clk | 125 | 150.40 | 146.84 |
| eth_rxc | 125 | 176.52 | 174.25 |
| tx_sclk | 150 | 139.68, missed | 156.96 |
| rx_sclk[0] | 150 | 179.47 | 172.12 |
| rx_sclk[1] | 150 | 171.26 | 168.38 |
| rx_sclk[2] | 150 | 171.14 | 163.16 |
| rx_sclk[3] | 150 | 179.18 | 175.65 |

nextpnr printed no hold violation in either run. All five edge clocks
landed where the clock plan puts them.

| resource | first run | second run | device |
|---|---|---|---|
| TRELLIS_COMB | 28,872 | 29,525 | 83,640 |
| TRELLIS_FF | 19,928 | 20,304 | 83,640 |
| DP16KD | 159 | 159 | 208 |
| MULT18X18D | 2 | 2 | 156 |
| TRELLIS_IO | 51 | 51 | 365 |

In both runs the fit_clk path runs from a link's FIFO memory, whose EBR
output is not registered (4.26 ns clock to out), through the buffer
partition's word decode and back into the FIFO's read control. The first
run's path:

    Info:   clk-to-q  4.26  4.26 Source g_link[1].u_link.u_core.u_fifo.mem.0.0.DOB17
    Info:    routing  1.53  11.13 Net g_link[1].u_link.u_core.u_fifo.out_full_LUT4_C_Z_LUT4_C_Z (56,29) -> (32,29)
    Info: 5.16 ns logic, 5.97 ns routing

The tx_sclk miss of the first run was the Gray-to-binary conversion of the
record FIFO's write pointer behind its synchronizer
(`u_out.u_fifo.u_wr_to_rd.dst_count`, 7.16 ns, 5.14 ns of it routing). The
output link had changed by the second run, which met tx_sclk.

## Placement

`scripts/placement_png.py` drew the first run's routed placement
(508 x 384 pixels, 49,139 cells; the picture was replaced by the one of the
stand-in run record, `runs/top_standin_placement.png`). It is the
image with stand-in engines, not the full image, and shows where the other
units go: the four receivers (green) stretch along the left and right
edges at their banks, the Ethernet block (magenta) sits under the RGMII
pins on the top edge, and the merger (lilac) and buffer (orange) fill the
middle and lower half.

    #e6194b  g_engine            1980 cells
    #3cb44b  g_link             13745 cells
    #f58230  u_buffer            5120 cells
    #46f0f0  u_ctrl              3798 cells
    #f032e6  u_eth               8076 cells
    #dcbeff  u_merger           10844 cells
    #aa6e28  u_out               2505 cells

## Not checked

The real engines were absent, so fit_clk says nothing about the image, and
paths inside the engines were not traced. Crossings are traced through at
most two LUTs. Seeds 2 to 4 were not run.
