# The rest of the image placed and routed, and the whole image packed

Twelve real engines still do not fit, so the whole image cannot be placed.
We packed it with the lean engine to see how far off it is, and placed and
routed the rest of the image with the stand-in engine of `flow/standin` on
four seeds, which times every clock, I/O path and crossing except the
engines' own paths. `make pnr-standin-seeds` rebuilds the second from
committed files.

## Pack of the whole image

    make pack-check ENGINE_DIR=rtl/engine_lean          # clone of 79d9087

    utilisation DP16KD            201 /    208
    utilisation MULT18X18D         96 /    156
    utilisation TRELLIS_FF      97693 /  83640
    utilisation TRELLIS_COMB   184792 /  83640
    ERROR: TRELLIS_FF: 97693 used, the device has 83640
    ERROR: TRELLIS_COMB: 184792 used, the device has 83640

The logic is 221 % of the device and the flip-flops 117 %. The EBRs fit
with 7 to spare, because the lean engine takes two EBRs in the image (three
out of context, where nothing of it is trimmed). The first engine's image
packed to 274,843 logic cells in the earlier record of the full place and
route.

## Stand-in image, four seeds

    make -j4 pnr-standin-seeds          # --placer static, seeds 1 to 4 side by side

The first run was a clone of df83674 (the merger's screened walk), the
second the same tree as 091ef3c plus a two-word stage on the candidate
buffer's link ports. Both took about 20 minutes for the four seeds.

| clock | target | df83674, seeds 1 / 2 / 3 / 4 | with the port stage, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| fit_clk | 90 | 79.48 / 79.40 / 85.16 / 89.89 | 82.90 / 87.15 / 99.53 / 96.21 |
| ctrl_clk | 50 | 116.85 / 121.40 / 123.67 / 133.26 | 124.73 / 124.69 / 122.71 / 119.39 |
| eth_tx_clk | 125 | 152.25 / 148.57 / 154.58 / 154.34 | 149.95 / 154.85 / 151.70 / 135.69 |
| eth_rxc | 125 | 192.60 / 196.35 / 184.06 / 182.85 | 183.25 / 166.64 / 187.72 / 180.60 |
| tx_sclk | 150 | 151.13 / 176.87 / 160.54 / 152.53 | 148.08 / 169.98 / 143.41 / 143.93 |
| rx_sclk[0..3], lowest | 150 | 169.20 / 158.33 / 164.37 / 166.03 | 167.67 / 165.07 / 165.13 / 163.59 |

nextpnr reported no hold violation on any seed. The image packs to 30,527
logic cells, 20,765 flip-flops and 177 DP16KD with the stand-in engines,
which leaves about 4,420 logic cells an engine, and the crossing check found
763 register-to-register paths between clocks, every one a synchronizer or
a word held under a handshake.

On every seed of the first run fit_clk was limited by a receiver FIFO's
unregistered RAM output (4.26 ns clock to out) through the partition's word
decode into its candidate state:

    Info:   clk-to-q  4.26  4.26 Source g_link[3].u_link.u_core.u_fifo.g_out_direct.mem.0.0.DOB17
    Info:    routing  2.77  7.03 Net link_word[35] (71,82) -> (69,39)
    ...
    Info:      setup  0.00  12.58 Source u_buffer.g_part[3].u_part.in_cand_TRELLIS_FF_Q.DI
    Info: 5.52 ns logic, 7.06 ns routing

The port stage takes that word into a register before the decode and sets
`link_ready` from a register. With it seeds 3 and 4 meet fit_clk, and seeds
1 and 2 move to a path from fit_rst through the output FIFO's take into the
merger's close engine, which crosses the device to its 256-bit kept
register:

    Info:    routing  4.11  9.14 Net u_merger.u_close.b_ghost_LUT4_C_1_Z[3] (87,50) -> (31,13)
    Info:      setup  0.00  12.06 Source u_merger.u_close.kept_TRELLIS_FF_Q_18.DI
    Info: 1.84 ns logic, 10.23 ns routing

tx_sclk, which met on seed 1 of the first run with 1.1 MHz to spare, missed
on three seeds of the second, on tx_rst's 2.33 ns of routing into the
output framer's side_ask logic (6.97 ns against 6.67).

The top-level smoke case passes with the port stage (119 of 120 events
exact), and the buffer alone meets 120 MHz out of context on seeds 1 and 2
(127.55 and 127.75 MHz, `make datapath-ooc`). The buffer's unit bench
checks the old port rule and fails two checks until it follows the new one.

## The close engine and the output link

With the port stage in place, two more changes went in. Words leave the
merger's close engine through a one-word hold register with a bypass, so
the output FIFO's ready no longer reaches the 256-bit kept and blocked
masks in the same cycle. The output link's tx_sclk side runs on a
registered copy of tx_rst, and its 17-bit Gray decode of `now` is split over
two registers. On the tree of 802e3d5 with the port stage and these
changes every clock closed on all four seeds (fit_clk 98.31 / 104.95 /
99.42 / 94.85, tx_sclk 180.93 / 163.11 / 173.37 / 165.62 MHz). The final
run is of commit f6c2380, which also holds the merger's parked lone record:

    make -j4 pnr-standin-seeds          # clone of f6c2380, 20 minutes

      seed  check   tightest clock
         1  pass    rx_sclk[2] 163.11 / 150.01 MHz (committed)
         2  FAIL    fit_clk 80.75 / 90.00 MHz
         3  pass    fit_clk 92.76 / 90.00 MHz
         4  pass    fit_clk 95.31 / 90.00 MHz

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| fit_clk | 90 | 108.54 | 80.75 | 92.76 | 95.31 |
| ctrl_clk | 50 | 121.01 | 126.33 | 125.41 | 119.92 |
| eth_tx_clk | 125 | 160.23 | 159.11 | 154.73 | 158.93 |
| eth_rxc | 125 | 182.78 | 168.18 | 166.39 | 152.14 |
| tx_sclk | 150 | 174.89 | 174.40 | 192.09 | 189.39 |
| rx_sclk[0..3], lowest | 150 | 163.11 | 164.77 | 167.84 | 160.77 |

The committed seed and two others meet every clock, with no hold
violation on any seed, 30,921 logic cells, 21,348 flip-flops and 177
DP16KD. The crossing check found 757 register-to-register paths between
clocks, each a synchronizer or a word held under a handshake. Seed 2 misses
fit_clk on the close engine's mask update, which placement spreads across
the device:

    Info:   clk-to-q  0.40  0.40 Source u_merger.u_close.b_ghost_TRELLIS_FF_Q.Q
    Info:    routing  3.71  4.10 Net u_merger.u_close.b_ghost (35,27) -> (88,50)
    Info:    routing  3.77  9.13 Net u_merger.u_close.b_ghost_LUT4_C_1_Z[1] (88,37) -> (23,21)
    Info:      setup  0.00  12.38 Source u_merger.u_close.kept_TRELLIS_FF_Q_136.DI
    Info: 1.48 ns logic, 10.91 ns routing

Registering the mask update is the next step for this path. The merger
alone now misses 120 MHz out of context (107.07 and 116.12 MHz on seeds 1
and 2, paths in the walk and the core), although the image meets fit_clk
on three seeds.

## Run of 37a449e

The merger's close engine now takes a kept track into its masks from
registers, and the merger meets 120 MHz out of context (spec of the
datapath, Out-of-context closure). The receivers, output link and Ethernet
lost 703 logic cells, and the control block gained a second counter bank.

    make -j4 pnr-standin-seeds          # clone of 37a449e, about 25 minutes

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| fit_clk | 90 | 91.96 | 97.63 | 101.34 | 94.58 |
| ctrl_clk | 50 | 121.20 | 113.75 | 130.77 | 125.39 |
| eth_tx_clk | 125 | 163.40 | 151.58 | 166.00 | 166.31 |
| eth_rxc | 125 | 177.59 | 176.71 | 183.15 | 180.93 |
| tx_sclk | 150 | 182.95 | 186.22 | 186.29 | 177.59 |
| rx_sclk[0..3], lowest | 150 | 158.48 | 156.64 | 164.18 | 168.98 |

Every seed meets every clock with no hold violation, on 30,941 logic cells,
20,627 flip-flops and 177 DP16KD. The crossing check found 865
register-to-register paths between clocks, each a synchronizer or a word
held under a handshake (more than before because the counter pulses and the
Ethernet changes moved some registers). Seed 1 is the tightest, at 2 %
above fit_clk, on a path from the fit_clk reset register through the
merger walk's hold logic to a clock enable:

    Info:   clk-to-q  0.40  0.40 Source fit_rst_TRELLIS_FF_Q.Q
    Info:    routing  3.51  3.91 Net fit_rst (44,56) -> (103,75)
    Info:    routing  3.42  7.92 Net u_merger.u_walk.s6_valid_LUT4_C_Z[0] (103,75) -> (33,71)
    Info:      setup  0.00  10.87 Source u_merger.u_walk.ins_pred_TRELLIS_FF_Q_9.CE

The walk is placed across most of the device width, so a registered local
copy of the reset in the walk is the next step for this path.

## One reset copy for each unit

Each fit_clk unit now takes its own registered copy of the synchronized
reset (`top_reset_copy`, 28 copies of equal latency, spec of the top
level, fit_clk reset copies), so no unit's paths start at one register in
the middle of the device. The same four seeds on the tree of 62a0943 with
this change, synthesized once:

| seed | fit_clk before (37a449e) | after | limiting path after |
|---|---|---|---|
| 1 (committed) | 91.96 | 108.80 | merger walk, `fraction` into the carry chain of `need`, 9.19 ns with a 3.63 ns route across the device |
| 2 | 97.63 | 117.33 | buffer partition 0, `commit_pending` into `in_cand`, 8.52 ns |
| 3 | 101.34 | 118.93 | buffer partition 1, `now[0]` into `expired`, 8.41 ns |
| 4 | 94.58 | 101.21 | merger close engine, `queue_count` into `job_space`, 9.88 ns, 7.86 ns of it routing |

Every clock passes on every seed with no hold violation, on 30,802 logic
cells and 20,655 flip-flops, and the crossing check passes 868 paths. The
merger's core, walk and close engine still share one copy, whose longest
route reaches 4.28 ns on seed 4. The placement picture is of the run
before this change.

## Run of af3e9bf, and crossings matched by every net name

The same four seeds on a clone of af3e9bf, which adds the cuts in the
shared FIFOs and the CRC:

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| fit_clk | 90 | 113.60 | 116.85 | 119.03 | 108.45 |
| ctrl_clk | 50 | 116.18 | 112.80 | 129.60 | 120.79 |
| eth_tx_clk | 125 | 157.65 | 166.92 | 158.81 | 160.59 |
| eth_rxc | 125 | 159.21 | 160.85 | 178.92 | 174.98 |
| tx_sclk | 150 | 180.70 | 181.00 | 173.10 | 177.75 |
| rx_sclk[0..3], lowest | 150 | 159.52 | 165.84 | 164.47 | 154.27 |

Every clock met its target with no hold violation, on 30,521 logic cells
and 20,655 flip-flops, but the crossing check failed on every seed with one
error:

    crossing ctrl_clk -> fit_clk: u_fit_rst_ctrl.copy_LUT4_B_Z[0] -> u_fit_rst_ctrl.copy_LUT4_B_Z_LUT4_D_Z[0]  2.654 ns via 2 LUT  NOT A SYNCHRONIZER

The sink is the control block's `ack_r`, a capture register of the
command handshake that `flow/synchronizers.txt` lists as
`u_ctrl.u_fit_port.ack`. In the synthesized netlist its output bit has four
names, the two of the RTL and an element of a bus that Yosys named after a
LUT of the reset copy, and nextpnr reported the last one. The circuit had
not changed. `flow/check_pnr.py` now takes the synthesized netlist
(`--netlist`) and matches a register by every name of its output bit. With
it the same four runs pass with 0 errors and 866 crossing paths, and a copy
of the synchronizer list without `u_ctrl.u_fit_port.ack` fails on exactly
that path again.

## Run after the fixes of the output link, the throttle and the clock controls

The image changed in five places: the output link commits each record, each
link has an end-of-event queue that can raise its throttle, counter 30
counts every spy drop, the receivers' clock-start controls come from
flip-flops, and the engines take a beat with `disp_first` inside a
candidate. The crossing check now also follows paths into hard cells. The
first run below is of the tree before them, on this machine.

    make -j4 pnr-standin-seeds          # clones of 5ff73aa, 5043f63 and 7e68605, 11 to 18 minutes each

      seed  check   tightest clock        (5043f63)
         1  FAIL    eth_tx_clk 117.83 / 125.00 MHz (committed)

On 5043f63 the committed seed missed eth_tx_clk. The enable of the Ethernet
protocol engine's skid register ran from `skid_valid` through the receive
FIFO's pop, which placement had put across the device, and back:

    Info:   clk-to-q  0.40  0.40 Source u_eth.u_proto.skid_valid_TRELLIS_FF_Q.Q
    Info:    routing  2.51  2.91 Net u_eth.u_proto.skid_valid (39,12) -> (79,16)
    Info:    routing  4.33  7.42 Net u_eth.u_proto.in_valid_LUT4_C_Z[0] (79,16) -> (20,50)
    Info:      setup  0.00  8.49 Source u_eth.u_proto.skid_data_TRELLIS_FF_Q_6.CE
    Info: 0.75 ns logic, 7.73 ns routing

In 2ff63cb the skid register loads whenever it is empty, and the FIFO's RAM
output goes straight into flops. The final run is of 7e68605:

| clock | target | 5ff73aa, seeds 1 / 2 / 3 / 4 | 7e68605, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| fit_clk | 90 | 109.84 / 110.91 / 108.72 / 106.16 | 109.03 / 107.84 / 105.43 / 98.57 |
| ctrl_clk | 50 | 127.96 / 128.11 / 121.21 / 121.29 | 115.17 / 128.32 / 114.09 / 122.79 |
| eth_tx_clk | 125 | 155.09 / 142.84 / 161.42 / 139.12 | 171.09 / 160.44 / 167.95 / 156.86 |
| eth_rxc | 125 | 164.83 / 179.69 / 175.81 / 189.83 | 188.43 / 169.03 / 162.21 / 175.04 |
| tx_sclk | 150 | 183.05 / 182.32 / 180.83 / 168.80 | 182.18 / 181.36 / 190.66 / 174.40 |
| rx_sclk[0..3], lowest | 150 | 160.75 / 152.60 / 163.85 / 150.60 | 160.49 / 158.40 / 164.20 / **148.28** |

The committed seed and seeds 2 and 3 meet every clock, and no seed has a
hold violation. Seed 4 misses rx_sclk[1] by 1.2 % on a path inside
receiver 1's frame logic that placement spread over the device (5.68 ns of
its 6.74 ns is routing); the receivers are unchanged but for their clock
controls, and the same seed reached 150.60 MHz on 5ff73aa:

    Info:   clk-to-q  0.40  0.40 Source g_link[1].u_link.u_core.u_frame.item_left_TRELLIS_FF_Q_4.Q
    Info:    routing  2.60  4.57 Net g_link[1].u_link.u_core.u_frame.bad_LUT4_C_Z[2] (57,19) -> (78,43)
    Info:    routing  1.99  6.74 Net g_link[1].u_link.u_core.u_frame.bad_LUT4_C_Z_LUT4_D_2_Z (78,43) -> (61,26)
    Info:      setup  0.00  6.74 Source g_link[1].u_link.u_core.u_frame.last_seq_valid_TRELLIS_FF_Q.CE
    Info: 1.06 ns logic, 5.68 ns routing

The image packs to 32,921 logic cells, 20,891 flip-flops and 177 DP16KD
(30,562, 20,687 and 177 on 5ff73aa), most of the growth being the 192
TRELLIS_DPR16X4 of the end-of-event queues. That leaves about 4,230 logic
cells an engine. The crossing check passes on every seed with 866 paths
between clocks, none of them into a clocked hard-cell pin, and 73 paths
into pins without a clock edge, each straight from a declared flip-flop.
No ECO or netlist change was used. The rx_sclk path of seed 4 was not
worked on.

## Runs after the queue, window, deskew and Ethernet fixes

The image changed in the candidate buffer (end-of-event queues of 1,024
entries in one EBR a link, an unlocked link throttled with the locked
ones), the merger (window rules for events behind the newest), the
receivers (lanes realigned after the training's way back, a deskew that
hunts per lane) and the Ethernet transmitter (shorter header, checksum and
byte-count paths). Each run below is `make -j4 pnr-standin-seeds` on a
fresh clone, 10 to 15 minutes for the four seeds.

| commit | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 07433ad (window fix, old queue) | pass, rx_sclk[3] 158.43 | **rx_sclk[1] 145.75** | pass, rx_sclk[2] 163.75 | pass, fit_clk 100.64 |
| 245216b (new queue) | **rx_sclk[0] 141.98** | pass, rx_sclk[3] 159.13 | pass, rx_sclk[0] 151.42 | pass, rx_sclk[2] 164.20 |
| 90b421c (deskew /A/ flag) | pass, rx_sclk[3] 161.79 | pass, rx_sclk[0] 163.21 | pass, fit_clk 101.78 | pass, rx_sclk[0] 160.95 |
| d39cf90 (registered frame tail) | pass, rx_sclk[0] 165.40 | pass, fit_clk 106.36 | pass, tx_sclk 155.47 | **rx_sclk[2] 146.67** |

Each cell gives the tightest clock against its target (MHz). On 07433ad
seed 2 missed on receiver 1's 8b/10b decoder, seven LUT levels from the
code register through the running disparity into the error flag, with
5.19 ns of its 6.86 ns in routing. On 245216b the committed seed missed on
receiver 0's frame-end decision, which placement had stretched across the
device, from `item_left` through `bad` into the reset of `gap_pending`:

    Info:   clk-to-q  0.40  0.40 Source g_link[0].u_link.u_core.u_frame.item_left_TRELLIS_FF_Q_4.Q
    Info:    routing  1.87  4.39 Net g_link[0].u_link.u_core.u_frame.bad_LUT4_B_Z[3] (35,65) -> (74,65)
    Info:    routing  1.78  6.35 Net g_link[0].u_link.u_core.u_frame.bad_LUT4_B_Z_LUT4_D_Z[1] (74,65) -> (85,81)
    Info:      setup  0.29  7.04 Source g_link[0].u_link.u_core.u_frame.gap_pending_TRELLIS_FF_Q.LSR
    Info: 1.53 ns logic, 5.51 ns routing

At the same time the receiver alone missed its 200 MHz check on seed 1
(188.32 MHz) on the deskew's pop decision, from the ring's read pointer
through the head's class compare. 90b421c keeps an /A/ flag in each ring
entry (205.93 and 210.88 MHz alone), and its image met every clock on all
four seeds. d39cf90 then registered the frame's tail checks a cycle ahead
of /T/, which helped the receiver alone (215.89 and 222.57 MHz) but not
the image: seed 4 missed rx_sclk[2] and rx_sclk[0], and the committed
seed needed 406 s in the router against 137 s. 2b185f0 takes it back, so
the image's RTL is that of 90b421c.

The run of 90b421c in full:

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| fit_clk | 90 | 102.90 | 110.74 | 101.78 | 106.92 |
| ctrl_clk | 50 | 126.81 | 111.19 | 125.87 | 116.17 |
| eth_tx_clk | 125 | 144.55 | 174.34 | 180.21 | 158.18 |
| eth_rxc | 125 | 199.12 | 183.55 | 197.71 | 194.06 |
| tx_sclk | 150 | 213.17 | 193.80 | 172.47 | 178.16 |
| rx_sclk[0..3], lowest | 150 | 161.79 | 163.21 | 171.79 | 160.95 |

No seed has a hold violation. The image packs to 32,840 logic cells,
21,620 flip-flops and 181 DP16KD (32,921, 20,891 and 177 on 7e68605): the
queues' 192 TRELLIS_DPR16X4 went and four EBRs came. The crossing check
passes on every seed with 867 paths between clocks, none into a clocked
hard-cell pin, and 73 paths into pins without a clock edge, each straight
from a declared flip-flop. The longest held-word crossing is the command
channel into fit_clk at 3.33 ns. No ECO or netlist change was used.

## Run after the engines' reset terms

d4442c1 changes only the two engines, and the stand-in image contains
neither of them: its file list takes `flow/standin/fit_engine.sv` and, of
the engine folders, `rtl/engine/table_port.sv` alone. `make -j4
pnr-standin-seeds` on the tree of d4442c1 (11 minutes) gave the run of
90b421c again, figure for figure on every seed:

    seed  check   tightest clock
       1  pass    rx_sclk[3] 161.79 / 150.01 MHz (committed)
       2  pass    rx_sclk[0] 163.21 / 150.01 MHz
       3  pass    fit_clk 101.78 / 90.00 MHz
       4  pass    rx_sclk[0] 160.95 / 150.01 MHz

fit_clk reached 102.90, 110.74, 101.78 and 106.92 MHz, no seed reports a
hold violation, and the crossing check passes on every seed with 867 paths
between clocks and 73 into pins without a clock edge. The longest
held-word crossing is again the command channel into fit_clk at 3.33 ns.
The image packs to 32,840 logic cells, 21,620
flip-flops and 181 DP16KD. No ECO or netlist change was used.

## Placement

`runs/top_standin_placement.png` is seed 1 of the run of 90b421c
(`scripts/placement_png.py`, 508 × 384 pixels). The receivers (green) sit
along the left and right edges at their banks and reach into the middle,
the Ethernet block (magenta) under the RGMII pins on the top edge with the
output link (navy) beside it, the buffer (orange) and the control block
(cyan) in the middle, the merger (apricot) across the lower half and the
stand-in engines (red) with their table ports (yellow) in the lower left.
