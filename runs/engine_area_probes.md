# What a smaller engine would cost

Twelve engines fit only if each takes at most about 3,600 logic cells
(estimate = LUT4 + 2 × CCU2C + 4 × TRELLIS_DPR16X4 from Yosys), because the
rest of the image takes about 29,000. Before writing a third engine from
scratch we measured what the lean engine's structure costs in rate and in
area, on copies of the lean engine of commit 18e0a5e and on small probe
modules. Nothing here changed a committed file.

## Rate

Each row is `make tb-engine ENGINE_DIR=<copy>` on a changed copy of the lean
engine, with the worst span of six accepts in the bench's three-refit phase
(240 candidates). Copies with three solve lanes use nine multipliers, one
over the engine's eight, so they are experiments only. Rows marked "timing
only" leave out work the arithmetic needs and their results are wrong.

| copy | bit-exact | worst six (cycles) | a candidate |
|---|---|---|---|
| lean engine as committed (two lanes of three contexts) | yes | 1,149 | 191.5 |
| three lanes of two contexts | yes | 1,089 | 181.5 |
| three lanes, seven contexts | yes | 1,229 | 204.8 |
| two lanes, 40 layer-unit items fewer a candidate | timing only | 1,053 | 175.5 |
| three lanes, 40 items fewer | timing only | 940 | 156.7 |
| three lanes, 40 items fewer, solve of 111 cycles instead of 129 | timing only | 864 | 144.0 |

The bench requires 1,080 and a design point of 900. A count of cycles per
step on the three-lane copy put the layer unit at about 151 busy cycles a
candidate, and a context's residence of about 1,000 cycles at 562 in its
four solves. No single change reaches 900. Only a third lane, fewer layer
items and a shorter solve together do, and that copy's results are wrong.

## Area of the parts

Yosys 0.69 `synth_ecp5` on probe modules:

| part | Yosys | estimate |
|---|---|---|
| 16 × 18 distributed RAM, one read | 5 DPR16X4 | 20 |
| 96 × 18 distributed RAM, one read | 30 DPR16X4, 186 LUT4 | 306 |
| 96 × 18 distributed RAM, two reads | 60 DPR16X4, 366 LUT4 | 606 |
| 38-bit rounding shifter, any shift | 360 LUT4 | 360 |
| the same, four fixed shifts | 98 LUT4 | 98 |
| pivot normalisation | 249 LUT4 | about 250 |
| 128-entry reciprocal seed table | 123 LUT4 | 123 |
| solve program in LUTs | 251 LUT4 | 251 |
| one multiplier with fixed shifts and an accumulator | 164 LUT4, 19 CCU2C | 202 |
| lean solve lane of two contexts | 1,869 LUT4, 103 CCU2C, 76 DPR16X4 | 2,379 |
| the same with its program in an EBR | | 2,242 |
| the same without seed table, normalisation and variable shifter | | 1,628 |

The rate needs about three solve lanes. At about 1,630 cells a lane with
the shared parts taken out, three lanes and the shared parts come to about
5,600 cells before the layer unit, the intake and the result builder, so
an engine of this structure stays above 6,000 cells. Counted from the
bottom, eight multipliers with their shifters and accumulators (about
1,600), six contexts of state in distributed RAM (about 850) and the
control and intake (about 800) already make 3,250, with nothing left for
the operand multiplexers and bypasses that the short solve needs. A
microcoded engine that serves the six contexts in turn was worked through
on paper and fails on operand bandwidth. Its state needs EBRs, whose two
ports cannot feed some eight operands a cycle, or distributed RAM with many
read copies.

These are estimates from the probes, not a proof that 3,600 cannot be
reached. They decided that the third attempt would cut the lean engine
down (Lean fit engine document, Area and timing) rather than start again
in its structure.

## Not checked

No probe was placed and routed. The timing-only copies were never meant to
be correct. The engine's own bench was not changed.

## Two more structures on paper

Two further structures were worked out on paper, each with a cycle-level
schedule simulation of the bench's three-refit phase and Yosys probes of the
parts that cost most. Neither simulation nor the probe modules are in the
repository. The estimate is the same as above.

| structure | multipliers | six accepts (simulated) | longest residence | estimate | of which probed |
|---|---|---|---|---|---|
| rotating slots: a layer pipe of four multipliers, and a solve unit of four in which five solve slots issue in fixed turn | 4 + 4 | 1,032 | 1,166 | about 8,300 | 6,100 |
| shared units: a layer unit of five multipliers with the sums kept per context and downdated, one solve unit of three (a dot pair and a reciprocal and scale multiplier) issuing by local time | 5 + 3 | 942 | 991 | about 6,900 | 6,156 |

The rotating-slot design meets the interval only if its scalar lane fits in
five pipeline stages at 120 MHz, which no probe showed (its best probe
reached 118.8 MHz). Its solve files for five slots alone come to 1,416
cells. The shared-unit design meets the interval with room and is the
smaller, but the parts it probed already come to 6,156 cells.

Both point at the same floor. Each multiplier brings 220 to 380 cells of
operand selection, rounding and accumulation (a dot pair of two came to
476, a layer datapath of five to 1,121), so eight cost about 2,000 before
any storage. Serving six contexts then needs per-context solve files and
sums (about 1,500) and two issue blocks (about 1,100), because the solve
chain of about 126 cycles and four solves a candidate keep three or four
solves in flight. In the rotating-slot probes the arithmetic without any
storage, control or intake already came to 4,485. With the arithmetic of
the Fit arithmetic document we found no structure near 3,600 cells, and the
area miss stays listed.

The shared-unit design's solve unit does fit the lean engine's layer unit
if that unit drops from six multipliers to five, and the simulation puts
its solve at 126 cycles alone against the lean lane's 129 and 170 under
load. We therefore build that solve unit into the lean engine, for the
interval (DR-02) and the area of the two lanes (2 × 2,868 cells against
about 2,400).

## Outcome of the shared solve unit

The shared solve unit went into the lean engine at commit e5178a9, with the
layer unit on five multipliers. The figures come from `make tb-engine
ENGINE_DIR=rtl/engine_lean`, `make engine-lean-units`, `make
engine-lean-ooc` on seeds 1 and 2, and `make pack-check
ENGINE_DIR=rtl/engine_lean` on clones of 68692da (two lanes) and 37a449e
(shared unit). The rest of the image differs by a few hundred cells
between those two commits (smaller receivers, larger counters).

| figure | two lanes | shared unit |
|---|---|---|
| six accepts, three-refit phase (limit 1,080) | 1,149 | 1,052 |
| solve alone, cycles | 129 | 113 |
| engine, estimated cells | 11,831 | 9,444 |
| engine, flip-flops | 6,516 | 5,494 |
| engine, packed logic cells | 13,113 | 10,634 |
| out of context, seeds 1 and 2 (MHz) | 126.71, 121.48 | 125.69, 127.50 |
| image with twelve engines, packed logic cells | 185,469 | 159,080 |
| image with twelve engines, flip-flops | 98,276 | 85,291 |

The unit came out at 3,172 estimated cells against the plan's 2,422, mostly
because it holds the drained sums of six contexts and two copies of the
column-0 file. The image still needs 190 % of the device's logic cells.

Two area passes followed. The solve unit's issue logic became a local
clock per context with a generated table of due flags (2988453), and the
engine top moved its per-context fit fields into distributed RAM and the
layer unit stopped carrying three values down its pipeline (2e34d5e). The
schedule did not change (six accepts 1,052 cycles, bit-exact).

| figure | shared unit (e5178a9) | after the area passes |
|---|---|---|
| engine, estimated cells | 9,444 | 7,785 |
| engine, flip-flops | 5,494 | 4,768 |
| engine, packed logic cells | 10,634 | 8,745 |
| out of context, seeds 1 and 2 (MHz) | 125.69, 127.50 | 131.87, 131.98 |
| image with twelve engines, packed logic cells | 159,080 | 136,304 (af3e9bf) |
| image with twelve engines, flip-flops | 85,291 | 76,607 |

The flip-flops of the image now fit the device (92 %), and the logic cells
need 163 %. Of the engine's 7,785 estimated cells the layer unit takes
3,761, the solve unit 2,726 and the top 1,215.
