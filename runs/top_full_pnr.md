# First place and route of the full image

We ran the pack check and the place and route of the whole image with the
engine of `rtl/engine`, on the working tree of that moment on top of
5357088 (every area's uncommitted units included, the control block's new
counter ports connected in `trkfit_top`):

    make pack-check
    make pnr        # seed 1, --placer static --threads 1

Synthesis took 320 s (1.4 GB). The image needs more than three times the
logic of the device, so neither run can succeed.

## Pack check

    utilisation DP16KD            171 /    208
    utilisation MULT18X18D         98 /    156
    utilisation TRELLIS_FF      69335 /  83640
    utilisation TRELLIS_COMB   274843 /  83640
    ERROR: TRELLIS_COMB: 274843 used, the device has 83640

All five edge clocks were promoted as the clock plan says, and every
`FREQUENCY` constraint was applied. The pack alone took about 80 s after
synthesis and 3.9 GB.

| resource | used | device | requirements' estimate |
|---|---|---|---|
| TRELLIS_COMB (LUT4 sites) | 274,843 | 83,640 | 47,900 |
| TRELLIS_FF | 69,335 | 83,640 | |
| TRELLIS_RAMW | 5,850 | 10,455 | |
| DP16KD | 171 | 208 | 152 (plan) |
| MULT18X18D | 98 | 156 | 96 |
| TRELLIS_IO | 51 | 365 | |

The stand-in run (run record of the crossing check) puts everything except
the engines at 28,872 LUT4 sites, so each engine takes about 20,500 against
its share of 2,600 of the requirements' estimate.

## Place and route

nextpnr 0.11 does not stop on the over-use at packing. The static placer
started with 328% of the logic sites asked for and spread the cells. It
legalised the 381 block RAM and multiplier cells at iteration 616, and the
logic overlap then stayed at about 65%:

    Info:   group COMB pre-spacer utilisation 328.33% (target 70.00%)
    Info: Strict legalising 381 cells...
    Info: overlap: COMB=65.7%, FF=4.7%, RAM=0.0%, MUL=0.0%

We stopped nextpnr after 42 minutes (iteration 908, 4.65 GB), because the
overlap had not moved for 300 iterations and cannot fall below the
over-use. `make pnr` then failed on the missing report, as it should:

    Info: iter=908 steplen=0.486301 a=456.527222 penalty=[300.90, 300.90, 300.90, 300.90]
    make: *** [mk/flow.mk:112: build/flow/seed1/pnr.log] Error 1

| step | time | result |
|---|---|---|
| synthesis | 320 s | 265,880 LUT4, 69,343 registers |
| pack check | about 80 s | fails, TRELLIS_COMB at 328% |
| place and route | 2,550 s, stopped | no placement |

No clock was timed, no hold figure exists and no placement picture of the
full image could be drawn.

## What followed

`make pack-check` left CI as a listed miss, and the Top level document
lists the misfit under Known misses. The image will be placed again when
an engine that fits twelve times lands, in `rtl/engine` or `rtl/engine_lean`
(`make ENGINE_DIR=rtl/engine_lean pnr`).

The lean engine landed in 8b269aa, and its own record says that twelve do
not fit. We checked that it drops into the image unchanged and packed the
image with the committed lean files (copied to `build/top2/leanhead`, so
that the working files being edited were not used):

    make pack-check ENGINE_DIR=build/top2/leanhead/rtl/engine_lean
    End of script. Logfile hash: a7c9fb0d23, time: 227.77s, user: 231.05s, system: 3.15s, MEM: 1159.96 MB peak
    ERROR: TRELLIS_FF: 97047 used, the device has 83640
    ERROR: TRELLIS_COMB: 142241 used, the device has 83640

| resource | rtl/engine | rtl/engine_lean (8b269aa) | device |
|---|---|---|---|
| TRELLIS_COMB | 274,843 | 142,241 | 83,640 |
| TRELLIS_FF | 69,335 | 97,047 | 83,640 |
| DP16KD | 171 | 183 | 208 |
| MULT18X18D | 98 | 86 | 156 |

The whole-image lint (`lint-engine` and `lint-icarus` with that engine)
passed on the same files. No place and route was started with the lean
engine, because it cannot fit either.

## Pack check with the two-lane lean engine

    make pack-check ENGINE_DIR=rtl/engine_lean     # commit c9fc5ba

    utilisation TRELLIS_FF     111999 /  83640
    utilisation TRELLIS_COMB   189091 /  83640
    ERROR: TRELLIS_FF: 111999 used, the device has 83640
    ERROR: TRELLIS_COMB: 189091 used, the device has 83640

| engine | logic cells | registers | result |
|---|---|---|---|
| `rtl/engine` | 274,843 | 69,335 | does not fit |
| `rtl/engine_lean`, one solve lane (8b269aa) | 142,241 | 97,047 | does not fit |
| `rtl/engine_lean`, two solve lanes (cb37ecd) | 189,091 | 111,999 | does not fit |

The second solve lane brought the lean engine's interval from 452 to 174
cycles a candidate and its cells from 9,448 to 13,395, so the image moved
further from fitting. No place and route was started.
