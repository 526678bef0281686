# Track-fit image

This is the FPGA image of the fiber tracker's trigger board. Four 600 Mb/s
LVDS input links feed a candidate buffer and twelve fixed-point refit
engines, a ghost stage merges each event's fitted tracks, and one output
link sends the results to the decision farm. Ethernet carries the register
bus and prescaled spy data, and the field tables load from SPI flash at
boot. The device is an LFE5U-85F, speed grade 8, in CABGA381. The design is
SystemVerilog, checked against a bit-exact C++17 model through DPI-C.

The image is not finished. Every unit is built at full size and the model
meets all its acceptance bars, but twelve fit engines do not yet fit the
device, so the whole image has never been placed and routed. The tables
below say what is met and what is open.

## Status

This status describes commit c9fc5ba. Each row names the run record or
document that gives the figure with its command. Some figures come from
runs of a unit's working tree just before its commit, and a few from a unit
that changed afterwards only in ways the record describes. "Unit alone"
means nextpnr `--out-of-context`, or a wrapper with the unit's pins, at a
third above the unit's clock.

| requirement | status | figure | source |
|---|---|---|---|
| fixed-point parameters within 0.1 σ of a double fit on 99.9 % of clean candidates | met in the model | 99.92 % for every parameter and every record field (100,000 candidates) | runs/model_acceptance.md |
| ≥ 95 % of noise hits removed, ≤ 2 % of good hits lost | met in the model | 95.71 % and 0.84 % on the tuning seed, 95.67 % and 0.82 % on a seed not tuned on | runs/model_acceptance.md |
| ≥ 90 % of ghosts removed, ≤ 1 % of true tracks lost | met in the model | 99.79 % and 0.26 %, and 99.73 % and 0.24 % | runs/model_acceptance.md |
| the same bars for the field upgrade | met in the model but for the q/p record field | q/p field within 0.1 σ on 81 % | doc/upgrade.rst |
| RTL matches the bit-exact model | met in the benches run | tb-engine bit-exact on both engines; 119 of 120 events exact in the top-level smoke case, the other inside a planned disturbance; the lean engine matched 15,068 of 15,068 messages in its own harness | doc/spec_engine_lean.rst, doc/spec_verification.rst |
| engine accepts a candidate every 150 cycles, never above 180 (DR-02) | not met | lean engine 173.7 cycles a candidate in its harness, 191.5 in tb-engine; first engine 137 | doc/spec_engine_lean.rst, doc/spec_engine.rst |
| twelve engines and the rest fit the device | not met | one engine is 13,395 cells (lean) or 20,128 (first) against about 4,500 left for each | runs/top_full_pnr.md |
| every clock closes on the whole image, four seeds, hold too | not met | the whole image cannot be placed; with stand-in engines every clock met but fit_clk (88.21 MHz, known issue 17) and no hold violation | runs/top_stub_crossings.md |
| each unit alone a third faster than its clock | met but for two seeds | receiver 216 to 230 MHz of 200; output link 199.8, 213.8, 219.5 of 200; buffer 129.1, 124.3 of 120; merger 122.7, 119.6 of 120; control 119 to 130 of 67; Ethernet 169 to 195 of 167; lean engine 125.8, 121.2 of 120 | runs/links_closure.md, doc/spec_*.rst |
| every port has its pin and I/O standard | met | 51 I/O, checked against the device database by `make lpf-check` | doc/spec_top.rst |
| every clock crossing listed, synchronized, with its routed delay | met on the stand-in image | 758 crossing paths, every one a synchronizer or a word held under a handshake, longest 2.175 ns | runs/top_stub_crossings.md |
| each external interface has a timing budget, assumed figures marked | met | links, output link hand-off, SPI, RGMII | doc/spec_links.rst, doc/spec_ctrl.rst |
| 6 M candidates/s sustained, latency ceiling of 400 µs, full-length run | not shown | budget 393.7 µs; merger sustains 6 M/s for events up to 50 tracks; the full-length bench has not passed | doc/specification.rst |
| link drop within one frame and relock by itself | met in the receiver bench | loss seen in 1.03 µs, relock in one 125 µs sweep | doc/spec_links.rst |
| reset of each domain alone, access in the first cycle after | met in unit benches | tb-buffer, tb-link, tb-merger, tb-out-link | doc/spec_verification.rst |
| self-checking top-level testbench against the model, in CI | met for the CI case | `make tb-top` smoke passes (13 checks, 119 of 120 events exact, largest latency 342.9 µs); throttle, resets and farm-hold cases pass outside CI | doc/spec_verification.rst |
| 90 % line coverage, smoke test on the netlist, four-state run | not met but the four-state run | coverage 84.8 % (control 64.5 %, Ethernet 41.1 %); the netlist smoke was not run; `make tb-x4state` passes | doc/spec_verification.rst |
| protocol models | met | two Murphi models pass, four variants fail as they must | runs/protocol_models.md |
| planted faults caught | met | 4 of 4, one in the constraints | tests/faults.tsv |
| design review table | met | 34 rows, DR-01 to DR-34 | doc/design_review.rst |
| field upgrade in RTL, image closes again | not started | model only | doc/upgrade.rst |

## Known issues

Most items have more detail in the document or review row they name.

1. Twelve engines do not fit the device (DR-22). Three engine builds have
   missed the area: the first engine at 20,128 cells, the lean engine at
   9,448 cells with one solve lane and at 13,395 with two. What is left of
   the device after the rest of the image (29,525 cells) is about 4,500 an
   engine. The lean engine's own document names what would have to go
   (per-context stores in distributed RAM, context state in registers).
2. Because of 1, the whole image has never been placed and routed: no
   fit_clk figure with engines, no hold figure and no placement picture of
   the full image exist, and `make pack-check` is a listed miss. The
   committed picture is of the image with stand-in engines.
3. The engine interval (DR-02, DR-23): the lean engine takes 173.7 cycles a
   candidate in its harness and six accepted candidates span up to 1,149
   cycles in `make tb-engine` against 1,080. The first engine meets the
   interval (137) but reaches 51 MHz against 120.
4. The lean engine holds a candidate up to 1,378 cycles (15.3 µs) against
   the 12 µs line of the latency budget.
5. 6 M candidates/s and the 400 µs ceiling have not been shown in a
   full-length run. On the model's mixed events (40 records an event) the
   merger sustains about 3.0 M records/s, so the event size is an assumed
   input figure (DR-25).
6. Out of context, the merger misses 120 MHz on seed 2 (119.62 MHz) and the
   output link misses 200 MHz on seed 1 (199.84 MHz).
7. The q/p record field of the field upgrade is too coarse for the 0.1 σ
   bar (81 %), and the upgrade exists in the model only.
8. The leverage table is off by up to 2.7 times on hit patterns with two
   incomplete stations (DR-28). A record held in the output FIFO after a
   farm hold of 6 to 12 ms is not flagged late (DR-30). The event being sent
   when a link relocks waits to its deadline (DR-32).
10. The candidate buffer drops a stray word of kind 10 or 11 and a hit word
    beyond the sixteenth word of a slot without counting them, and the
    counter bus has no room for the per-link FIFO overflows and the
    merger's dropped end-of-event words (wired, not counted). The count of
    candidates discarded by a fit_clk reset can be off by a few at the
    reset edge.
11. The hand budgets of the output link's ODDRX2F hand-off, the SPI flash
    and RGMII rest on assumed figures. The golden image and the dual-boot
    fallback have never been packed from a routed design or tried.
12. Every unit is above the requirements' LUT estimate, and the candidate
    buffer (68) and the merger (52) use more EBRs than the plan's 64 and 20.
13. The accuracy bar is met with a thin margin (99.92 % against 99.9 %), and
    so is the noise bar (95.7 % against 95 %).
14. The testbenches build in Verilator only. Icarus compiles the RTL but
    refuses the benches' shared package and their DPI imports.
15. CI takes 23 minutes against its 20-minute aim (see Building and
    testing), mostly in the planted-fault runs, which rebuild two benches
    from scratch.
16. The full-length run (`make tb-top-long`) fails: at 6.0 M candidates/s of
    mixed events the merger holds the engines back, 1,578 of 2,000 events
    differ from the model and the largest latency is 1,027.5 µs. Line
    coverage is 84.8 % against 90 %, because no bench drives register,
    flash or RGMII traffic. The smoke case has not been run on the
    synthesized netlist.

## Building and testing

The tools are those of this machine kind: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11 and ecppack with the Trellis database, Verilator 5.046,
Icarus Verilog 13, g++ 12 and Python 3. `.ci/run` installs what comes from
Debian (make, g++, python3) and stops with a message if one of the EDA
tools is missing. The Murphi models need Debian's `rumur`, which the
`make model` target does not install.

| command | what it does | in CI |
|---|---|---|
| `bash .ci/run` | the CI entry, every target of `make list-tests`, each timed | yes |
| `make test` | the same targets, stopping at the first failure | |
| `make list-tests`, `make list-misses` | targets in CI, and failing targets kept out of it | |
| `make model-build model-test cases-check` | the C++ model, its unit tests, and the committed cases against their generator | tests |
| `make acceptance`, `build/model/accuracy --count 100000 --seed 1` | noise and ghost bars, parameter accuracy bar | no |
| `make upgrade-accuracy upgrade-acceptance` | the same bars for the field upgrade | no |
| `make model` | Murphi models of the FIFO commit protocol and the event closing rules | no |
| `make lint lpf-check flow-selftest` | lint by area, constraints against the device database, flow checks on bad inputs | yes |
| `make synth pack-check` | synthesis of the whole image, and the packer with a resource check | synth |
| `make tb-<name>` | testbenches, listed in the verification plan | see the plan |
| `make faults` | planted faults (tests/faults.tsv) that the checks must catch | yes |
| `make pnr`, `make -j4 pnr-seeds` | place and route on the committed seed, or four seeds side by side | no |
| `make bitstream golden-bitstream` | the shipping image and the golden image for the flash | no |
| `make release` | every full-size result, rebuilt from a fresh clone | no |

CI on commit c9fc5ba, run from a fresh clone with an empty HOME, passed 25
targets and failed none in 1,371 s (planted faults 427 s, synthesis 280 s,
top-level smoke 235 s, merger bench 145 s).

Every stage writes under `build/`, which is not committed. A stage is redone
when the content of its inputs changes, not their dates. `ENGINE_DIR`
selects the engine (`rtl/engine` by default, or `rtl/engine_lean`).

## Layout

| folder | content |
|---|---|
| `rtl/` | the design, one folder a unit; word formats in `rtl/pkg/` |
| `sim/prims/` | models of the ECP5 primitives that Yosys ships without one |
| `tb/` | testbenches and their models |
| `model/` | bit-exact model, event generator, acceptance programs, DPI library |
| `formal/` | Murphi models |
| `constr/`, `flow/`, `scripts/`, `mk/` | constraints, flow scripts, checks, make fragments |
| `tests/cases/`, `tests/faults.tsv` | inputs the project writes itself, and the planted faults |
| `doc/` | specification, interface, design review, unit documents |
| `runs/` | a record of each run that decided something |

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the image: link frames, rates and budgets, latency, resets, link loss, flash, settled review cases |
| `doc/interface.rst` | ports, output records, registers, UDP protocol, and the outcome where requests meet |
| `doc/design_review.rst` | every fault found in the plan and in later changes, its fix and its test |
| `doc/fit_arithmetic.rst` | the fixed-point fit step by step |
| `doc/spec_model.rst` | event generator, ghost and merger rules, acceptance method |
| `doc/spec_engine.rst`, `doc/spec_engine_lean.rst` | the two fit engines |
| `doc/spec_links.rst` | receivers, commit FIFO, output link and its clocking budget |
| `doc/spec_datapath.rst` | candidate buffer, dispatcher, event merger and ghost stage |
| `doc/spec_ctrl.rst` | control block, flash loader, register map, Ethernet and spy |
| `doc/spec_top.rst` | pin and bank plan, clock and reset plan with every crossing, floorplan, flow |
| `doc/spec_verification.rst` | test plan, results and misses |
| `doc/upgrade.rst` | the field upgrade in the model |
