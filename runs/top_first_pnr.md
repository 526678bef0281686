# First place and route of the image without the fit engines

The fit engines did not synthesize at the time (Yosys reported logic loops
in `fit_core` and stopped), and the output link was still a stub. We ran
the rest of the image to check pins, clocks, edge clocks and crossings:
the working tree of that moment on top of commit 4696d44, with the engine
replaced by its committed stub and the output link by a scratch module that
only drives its five ODDRX2F cells from tx_eclk and tx_sclk. Synthesis
also needed `--allow-use-before-declare`, because `async_fifo_commit` used
a signal before declaring it (since fixed). These scratch inputs live in
`build/top/scratch` and are not committed.

    yosys -q -l synth_probe2.log synth_probe2.ys   # flow/synth.ys with the two substitutions
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --threads 1 --seed 1 \
      --json probe2.json --lpf constr/trkfit.lpf --report report.json --write routed.json \
      --textcfg trkfit.config --post-route flow/crossings.py -l pnr.log
    flow/check_pnr.py --log pnr.log --report report.json --crossings crossings.json --clocks flow/clocks.txt

nextpnr stopped with status 1 on the timing misses below, after writing the
report, the routed netlist and the crossings. `ecppack` packed the
configuration into a bitstream.

## Figures

| resource | used | device |
|---|---|---|
| TRELLIS_COMB (LUT4) | 26,060 | 83,640 |
| TRELLIS_FF | 14,169 | 83,640 |
| DP16KD | 102 | 208 |
| MULT18X18D | 2 | 156 |
| TRELLIS_IO | 51 | 365 |
| EHXPLLL | 3 | 4 |
| CLKDIVF | 4 | 4 |

| clock | target (MHz) | achieved (MHz) | |
|---|---|---|---|
| fit_clk | 90 | 96.34 | met, engines absent |
| ctrl_clk | 50 | 134.75 | met |
| eth_tx_clk | 125 | 89.61 | missed |
| eth_rxc | 125 | 158.73 | met |
| tx_sclk | 150 | 314.66 | met, output link absent |
| rx_sclk[0] | 150 | 109.11 | missed |
| rx_sclk[1] | 150 | 107.55 | missed |
| rx_sclk[2] | 150 | 115.92 | missed |
| rx_sclk[3] | 150 | 110.60 | missed |

    ERROR: Max frequency for clock            '$glbnet$rx_sclk[1]': 107.55 MHz (FAIL at 150.01 MHz)
    ERROR: Max frequency for clock            '$glbnet$eth_tx_clk': 89.61 MHz (FAIL at 125.00 MHz)

nextpnr printed no hold violation. All five edge clocks landed where the
clock plan puts them, with the real instance names:

    edge clock g_link[2].u_link.u_capture.eclk          bank 2 ECLK1  ok
    edge clock tx_eclk                                  bank 2 ECLK0  ok

Without the output link's ODDRX2F cells (the stub), link 2 took edge clock
0 of bank 2 and packing stopped with "failed to route bank 2 ECLK0 to
X126/Y46/CLKDIV0.CLKI", as expected from the edge-clock record.

## Crossings

`flow/crossings.py` found 429 register-to-register paths between clocks,
the longest routed in 1.718 ns, below every receiving period. 290 of them
end in the first stage of a synchronizer. The other 139 end in ordinary
registers and fail the check:

| from | to | registers | paths |
|---|---|---|---|
| ctrl_clk | eth_tx_clk | `u_eth.bridge_rdata` | 32 |
| ctrl_clk | fit_clk | `share_frac`, `spy_prescale`, `tables_valid`, `u_ctrl.clear_start`, `u_ctrl.u_fit_port.ack` | 26 |
| eth_tx_clk | ctrl_clk | `u_ctrl.buf_wdata`, `u_ctrl.count_index`, `u_ctrl.u_regs.addr`, three LUT paths into `u_ctrl.u_counters.read_done` | 49 |
| fit_clk | ctrl_clk | `u_ctrl.count_value` | 32 |

Most look like words held steady under a handshake, which the check cannot
tell from a missing synchronizer, so their owners have to declare them.
The paths through LUTs into `read_done` and the register bus words taken
straight from eth_tx_clk into ctrl_clk registers need a closer look.

## Not checked

The fit engines and the real output link were absent, so fit_clk and
tx_sclk say nothing about the image. Seeds 2 to 4 were not run. The
tx_sclk to tx_eclk hand-off inside the ODDRX2F is outside nextpnr's timing.
