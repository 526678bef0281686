# Receiver rx_sclk closure and output link timing

The receiver (`link_core`) as first written reached 136.7 MHz on `rx_sclk`
against a target of 200 MHz out of context (`make links-ooc`, seed 1). Each
run's worst path was read and its cause fixed. The deskew's pop decision
now comes from registers and is carried out a cycle later. The CRC loop of
seven LUT levels came from Yosys sharing the XOR trees of the CRC of the
register XOR the data, so the register now holds that XOR and only the
32-step matrix sits in the loop. The decoder and its checking encoder were
one stage of about nine levels, so decoding takes two stages and checks by
rule. The rest were comparisons that fed a state register, each given a
register in front, and the four lanes now share one training sequence.

    make LINKS_BUILD=build/links2/final links-synth links-ooc
    Info:     Total LUT4s:      2159/83640     2%
    Info: Max frequency for clock 'rx_sclk': 216.26 MHz (PASS at 200.00 MHz)

| receiver | before | after |
|---|---|---|
| LUT4, placed | 3,036 | 2,159 |
| FF | 1,313 | 1,275 |
| rx_sclk, seeds 1, 2, 3 | 136.7 MHz (seed 1) | 216.3, 226.3, 229.9 MHz |
| fit_clk, seed 1 | 201.0 MHz | 230.7 MHz |

The output link was placed in a scratch wrapper (not committed) with its
bank 2 pins and PLL 2 at 4/3 of its rates. As first written it reached
72.5 MHz on `tx_sclk` (seed 1), below its own 150 MHz, through the FIFO
RAM's latch, the late compare and the packing shift. After the changes it
reaches 170.4, 170.4 and 173.5 MHz (seeds 1 to 3), limited by the RAM's
unregistered output:

    Info:   clk-to-q  4.26  4.26 Source u_out.u_fifo.mem.0.1.DOB2
    Info:    routing  1.60  5.87 Net u_out.u_fifo.g_out_reg.rd_raw[20]

The 200 MHz target is not met for `tx_sclk`. The RAM's output register
(0.70 ns clock-to-out in the Trellis timing data) would need a direct
DP16KD instance and a simulation model, which are not written. The
project's unit bench of the receiver still fails 8 of 20 checks, as it did
before, because it waits 50 µs for a lock that takes one 125 µs training
sweep. The hand-off inside the ODDRX2F is unchecked, and its budget has only
assumed figures.

## Output link tx_sclk with the RAM output registers

The wrapper is now in the repository (`flow/outlink/ol_wrap.sv` and
`ol_wrap.lpf`), and `make outlink-timing` synthesizes it and places it on
one seed. Rerun on the files before this change, it gave the figures
recorded above (170.44, 170.39 and 173.49 MHz on seeds 1 to 3).

The FIFO's OUT_REG branch now instantiates two DP16KD blocks with
`REGMODE_B = "OUTREG"`, followed by a fabric register, and the sideband RAM
is a DP16KD with its output register in place of the framer's register.
The cells simulate with a new model, `sim/prims/DP16KD.sv`, whose blackbox
attribute also serves as the cell's declaration for `read_slang`. That
removed the RAM path but gained little by itself (172.1 MHz on seed 1),
because the next paths ran from `rd_valid` and the reset through the load
decision and the packing buffer into `sym_data`. Load and emit now come
from registered flags and never fall in the same cycle, the first sideband
entry is asked for at /S/, and the CRC symbol time waits for its fold.
After that the remaining counts and compares in front of state registers
(the serializer's take slot, the hold count, the FIFO's fetch compare, the
planner's request) each got a register.

    make LINKS_BUILD=build/links3/r6 LINKS_SEED=3 outlink-timing
    Info: Max frequency for clock '$glbnet$tx_sclk': 200.04 MHz (PASS at 200.00 MHz)
    Info: Max frequency for clock '$glbnet$fit_clk': 231.48 MHz (PASS at 133.33 MHz)

| output link in the wrapper | before | after |
|---|---|---|
| tx_sclk, seeds 1, 2, 3 | 170.4, 170.4, 173.5 MHz | 208.3, 216.3, 200.0 MHz |
| tx_sclk, seeds 4, 5 | not run | 200.4, 211.1 MHz |
| fit_clk, seeds 1, 2, 3 | 220.8, 220.3, 233.8 MHz | 239.1, 224.4, 231.5 MHz |
| LUT4 placed, seed 1 | 1,719 | 1,689 |
| LUT4 and FF, `out_link` alone | 1,654, 848 | 1,674, 831 |

The target of 200 MHz is met on all five seeds, but seed 3 passes by
0.04 MHz. A further flag for the end of the payload made all three seeds
worse (165.6, 196.8 and 187.0 MHz) and was dropped.

    make LINKS_BUILD=build/links3 links-lint
    make TB_BUILD=build/links3/tbu tb-link              20 passed, 0 failed
    make TB_BUILD=build/links3/tbx tb-x4state           2 passed, 0 failed
    make FLOW=build/links3/flow lint-links lint-prims lint-icarus

The output-link bench of the previous round was copied and run on its five
cases (record-boundary frames, late records, farm throttle, `tx_sclk` reset
mid-frame resending the cut frame, `fit_clk` reset mid-group), with one
added check that no symbol time goes missing inside a frame. All pass, and
the added check fails on a framer that asks for one sideband entry at a
time. That bench is still not in the repository. The DP16KD model's 9-bit
mode and initial contents are not exercised by any bench, the gate-level
smoke case was not run, and the whole image was not synthesized or placed
with these files.
