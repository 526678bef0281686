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
