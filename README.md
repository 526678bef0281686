# Track-fit image

This is the FPGA image of the fiber tracker's trigger board. Four 600 Mb/s
LVDS input links feed a candidate buffer and twelve fixed-point refit
engines, a ghost stage merges each event's fitted tracks, and one output
link sends the results to the decision farm. Ethernet carries the register
bus and prescaled spy data, and the field tables load from SPI flash at
boot. The device is an LFE5U-85F, speed grade 8, in CABGA381. The design is
SystemVerilog, checked against a bit-exact C++17 model through DPI-C.

The image is not finished. Every unit is built at full size and the model
meets all its acceptance bars, but twelve fit engines do not fit the
device: with the smaller of the two engines the image needs 164 % of the
device's logic cells. The whole image has therefore never been placed and
routed. The rest of the image is placed and routed with a stand-in engine
and meets every clock on all four seeds. The tables below say what is met
and what is open.

## Status

This status describes commit d4442c1. A figure taken on an earlier
commit names it. The stand-in place and route and the full-length runs
were made on the tree of d4442c1, and the stand-in run repeats that of
90b421c figure for figure, because the stand-in image contains neither
engine. Each row names the run record or document that gives the figure
with its command. "Unit alone" means nextpnr
`--out-of-context`, or a wrapper with the unit's pins, at a third above the
unit's clock. Figures of the model and the Murphi models come from earlier
commits whose records name them, and those parts have not changed since.

| requirement | status | figure | source |
|---|---|---|---|
| fixed-point parameters within 0.1 σ of a double fit on 99.9 % of clean candidates | met in the model | 99.92 % for every parameter and every record field (100,000 candidates) | runs/model_acceptance.md |
| ≥ 95 % of noise hits removed, ≤ 2 % of good hits lost | met in the model | 95.71 % and 0.84 % on the tuning seed, 95.67 % and 0.82 % on a seed not tuned on | runs/model_acceptance.md |
| ≥ 90 % of ghosts removed, ≤ 1 % of true tracks lost | met in the model | 99.79 % and 0.26 %, and 99.73 % and 0.24 % | runs/model_acceptance.md |
| the same bars for the field upgrade | met in the model but for the q/p record field | q/p field within 0.1 σ on 81 % | doc/upgrade.rst |
| RTL matches the bit-exact model | met in the benches run | `make tb-engine`, `make tb-engine-port` (a beat with `disp_first` inside a candidate) and `make tb-engine-reset` (resets of one to three cycles at every point of a candidate's time in the engine, and 120 in traffic) bit-exact on both engines of d4442c1; 119 of 120 events exact in the top-level smoke case, the other inside a planned disturbance | doc/spec_engine_lean.rst, doc/spec_verification.rst |
| engine accepts a candidate every 150 cycles, never above 180 (DR-02) | limit met, design point not met | six accepts span 1,052 cycles on the lean engine in `make tb-engine` (limit 1,080, design point 900); the first engine meets both (822) | doc/spec_engine_lean.rst, doc/spec_engine.rst |
| twelve engines and the rest fit the device | not met | the image with lean engines packs 137,162 logic cells (164 %), 77,572 flip-flops (93 %) and 205 of 208 DP16KD on d4442c1 (`make pack-check ENGINE_DIR=rtl/engine_lean`); one lean engine is 8,790 cells and 4,768 flip-flops against about 4,230 cells left for each | runs/engine_area_probes.md, doc/spec_engine_lean.rst |
| every clock closes on the whole image, committed seed and one of three others, hold too | not met (met on the stand-in image) | the whole image cannot be placed; with the stand-in engine all four seeds of d4442c1 meet every clock, with the figures of 90b421c, and no seed has a hold violation (fit_clk 102.90, 110.74, 101.78 and 106.92 MHz against 90; lowest rx_sclk 161.79, 163.21, 171.79 and 160.95 against 150) | runs/top_standin_pnr.md |
| each unit alone a third faster than its clock | met | seeds 1 and 2: receiver 205.93, 210.88 MHz of 200 (90b421c); buffer 129.72, 135.23 of 120 and merger 129.99, 129.07 of 120 (the files of 245216b); output link 218.29, 217.68 of 200 (f9383b9, unchanged since); lean engine 125.45, 131.04 of 120 (d4442c1); seeds 1 to 4: Ethernet's eth_tx_clk 179.99, 175.01, 186.67 and 175.59 of 167 and control 129.53, 124.73, 119.85 and 126.84 of 67 (3b0b76e) | doc/spec_links.rst, doc/spec_datapath.rst, doc/spec_ctrl.rst, doc/spec_engine_lean.rst |
| every port has its pin and I/O standard | met | 51 I/O, checked against the device database by `make lpf-check` | doc/spec_top.rst |
| every clock crossing listed, synchronized, with its routed delay | met on the stand-in image | on every seed of d4442c1 and of 90b421c, 867 paths between clocks, every one a synchronizer or a word held under a handshake (longest 3.33 ns, the command channel into fit_clk), and 73 paths into hard-cell pins that act without a clock edge, each straight from a declared flip-flop | runs/top_standin_pnr.md, doc/spec_top.rst |
| each external interface has a timing budget, assumed figures marked | not met for RGMII receive | links, output link hand-off (PLL 2's CLKOS phase now as the budget asks), SPI, MDIO and RGMII transmit close on their assumed figures (RGMII transmit by 0.4 ns setup and 0.3 ns hold, PHY TX clock delay off). RGMII receive misses its hold check by 0.1 ns with the PHY's RX clock delay off and by 2.1 ns with it on, on an assumed primary clock insertion of 2.5 ns ±0.3 ns | doc/spec_links.rst, doc/spec_ctrl.rst |
| 6 M candidates/s sustained, latency ceiling of 400 µs, full-length run | met with the lean engine, not met with the first engine | `make tb-top-long ENGINE_DIR=rtl/engine_lean` on d4442c1 passes all 14 checks: 1,900 of 2,000 mixed events exact, 100 inside a disturbance, largest latency 352.7 µs, no overflow, timeout or late record. With the first engine on d4442c1, as on 2b185f0, 9 events differ in their trailer (events 171, 803, 1020, 1025 to 1027 and 1029 to 1031, with 9 records sent alone), largest latency 363.7 µs, no overflow, timeout or late record (on 7e68605 25 differed). The merger takes 12.49 cycles a result on mixed events (7.2 M/s) in its harness | doc/spec_verification.rst, doc/spec_datapath.rst |
| link drop within one frame and relock by itself | met in the benches | loss seen in 1.03 µs, relock in one 125 µs sweep in the receiver bench; after a clock stop under full frames, and with stray /A/ and an early lane, the link relocks within 135 µs and carries good frames (`make tb-link-stray`, `make tb-top-clockstop`, `-clockstop23`, `-clockstopall`) | doc/spec_links.rst, doc/spec_verification.rst |
| reset of each domain alone, access in the first cycle after | met in the benches | tb-buffer, tb-link, tb-merger, tb-out-link (a fit_clk reset that cuts a record), tb-engine-reset on both engines (a candidate offered in the first cycle after each reset), tb-ctrl, tb-eth and `make tb-top-resets` (every domain alone in mid-traffic, 25 checks on d4442c1 with either engine) | doc/spec_verification.rst |
| self-checking top-level testbench against the model, in CI | met for the CI cases | `make tb-top` smoke passes (13 checks, 119 of 120 events exact); in CI also a 1,042-word group, 280 tracks of one event, a 480 µs farm hold and 24 holds of 20 µs at the full link rate with no frame dropped, the spy drop count, short events behind a stopped merger, three clock stops under load and two relocks ahead of the other links; throttle, resets and farm-hold cases pass outside CI (12 and 12 checks on 245216b, resets 25 on d4442c1) | doc/spec_verification.rst |
| 90 % line coverage, smoke test on the netlist, four-state run | met | line coverage 97.0 % of 5,115 lines on d4442c1 (`make tb-coverage`, first engine); `make tb-gate-smoke` passed on the lean image's netlist of d4442c1 (13 checks, 119 of 120 events exact; Known issues, item 16); `make tb-x4state` passes | doc/spec_verification.rst |
| protocol models | met | two Murphi models pass, five variants fail as they must | runs/protocol_models.md |
| planted faults caught | met | 4 of 4, one in the constraints | tests/faults.tsv |
| design review table | met | 70 rows, DR-01 to DR-70 (DR-64 has no fix and is listed) | doc/design_review.rst |
| field upgrade in RTL, image closes again | not started | model only | doc/upgrade.rst |

## Known issues

Most items have more detail in the document or review row they name.

1. Twelve engines do not fit the device (DR-22, DR-40). Three engines have
   missed the area: the first engine at 20,248 logic cells, the lean engine
   with two solve lanes at 13,113, and the lean engine with one shared
   solve unit, which after two area passes, the port rule and the reset
   terms is 8,790 packed cells and 4,768 flip-flops (7,830 estimated,
   d4442c1). The rest of the
   image packs to 32,840 cells on 90b421c, which leaves about 4,230 an
   engine at full fill. Two more structures worked out on paper with Yosys probes came to about 8,300
   and 6,900 estimated cells. Each multiplier brings 220 to 380 cells of
   operand selection, rounding and accumulation, and six contexts need
   about 1,500 cells of solve files and sums, so no structure near 3,600
   estimated cells was found for the arithmetic of the Fit arithmetic
   document (runs/engine_area_probes.md). The lean layer unit alone is
   3,761 estimated cells.
2. Because of 1, the whole image has never been placed and routed, and
   `make pack-check` is a listed miss. The committed placement picture and
   every timing figure of the image are of the stand-in image, and no
   engine path has been timed in the image.
3. The engine interval (DR-02, DR-47): the lean engine meets the limit of
   1,080 cycles for six accepts (1,052) but not the design point of 900,
   which its layer phases alone put out of reach. It holds a candidate up
   to 1,167 cycles (13.0 µs, measured at e5178a9) against the 12 µs line of
   the latency budget. The first engine meets both (822) but reaches 51 to
   53 MHz against 120.
4. The full-length run with the first engine (`make tb-top-long`) fails
   one check of 14; with the lean engine it passes all 14 (d4442c1). On
   d4442c1, as on 2b185f0, 9 of 2,000 events differ from the model in
   their trailer (event 171 after the first burst, 803, 1020, 1025 to 1027
   and 1029 to 1031 in a run of events of about 200 tracks), and 9 records
   went alone. On 7e68605 25
   events differed (24 with EVF_STOREFULL, the 1,024-record track store
   full, in 145 to 171 and 1020 to 1031) and on c8b5b59 8, so which events
   fill the store moves with the timing of the backlog; why was not traced.
   There is no overflow, timeout or late record, and the largest latency is
   363.7 µs against 400 µs. The mixed mode has runs of events above the
   assumed 170 tracks (DR-39).
5. The stand-in image of 90b421c meets every clock on four seeds, but the
   receivers' rx_sclk missed on one seed in each of the runs of 07433ad,
   245216b and d39cf90 (145.75 to 149.84 MHz against 150,
   runs/top_standin_pnr.md), each time on a receiver's decoder or frame
   logic that placement spread over the device, so its margin in the image
   depends on placement. The merger's core, walk and close engine share one
   copy of the fit_clk reset. The crossing check names registers through the synthesized netlist, because
   nextpnr can report a register under a name that Yosys made up, and the
   delay it gives a crossing is wire delay only, without LUT delay or clock
   to out.
6. The EBR margin is 3 of 208 with lean engines in the image (DR-35),
   against the 15 that the field upgrade adds. The merger takes 68 EBRs and
   the candidate buffer 72 with its end-of-event queues, against the plan's
   20 and 64, and the output link 5 against 2.
7. The ghost stage sustains 6 M/s only for SHARE_FRAC of 8 (the default)
   and above (DR-36). Events of 200 tracks back to back are not sustained
   at 6 M/s (the walk needs 14.3 cycles a result there, and deadline closes
   take over).
8. The q/p record field of the field upgrade is too coarse for the 0.1 σ
   bar (81 %), and the upgrade exists in the model only.
9. The leverage table is off by up to 2.7 times on hit patterns with two
   incomplete stations (DR-28). A record held in the output FIFO after a
   farm hold of 6 to 12 ms is not flagged late (DR-30). The event being sent
   when a link relocks waits to its deadline (DR-32).
10. Counters 21 and 27 are ORs over the links, so two links in one cycle
    count once there (counters 32 to 35 count each link exactly). Counter
    30 counts every spy drop, but while links send candidates shorter than
    four words its count can lag without bound (nothing is lost). The
    buffer bench's largest directed reset count is 2,055 of 2,059, it meets
    a pop at the deciding edge only inside its sweeps, and it sees a word
    dropped after a fit_clk reset only through the words that follow. The
    top-level resets case never puts its fit_clk reset in the middle of a
    candidate at a port.
11. The hand budgets of the output link's ODDRX2F hand-off, the SPI flash
    and RGMII rest on assumed figures. The RGMII receive budget is not met.
    Its IDDRX1F cells take the data straight from the pins and are clocked
    through the primary clock network, whose insertion no tool of the flow
    gives. At the assumed 2.5 ns ±0.3 ns the hold check misses by 0.1 ns
    with the PHY's RX clock delay off and by 2.1 ns with it on, so the PHY
    must run with that delay off. The golden image and the dual-boot
    fallback have never been packed from a routed design or tried.
12. Every unit is above the requirements' LUT estimate: the candidate
    buffer 5,118 packed cells against 1,500, the merger 9,968 against
    3,000, a receiver 1,962 against 1,200, Ethernet 4,502 against 3,000
    (with register bus and spy), the control block 3,619 against 2,500 and
    the output link 1,497 against 1,000, each placed alone. The fit engines
    are item 1.
13. The accuracy bar is met with a thin margin (99.92 % against 99.9 %), and
    so is the noise bar (95.7 % against 95 %).
14. The testbenches build in Verilator only. Icarus compiles the RTL but
    refuses the benches' shared package and their DPI imports.
15. The table load that reads both flash copies takes 7,381 µs against the
    7.4 ms of the control document, 19 µs to spare. After an Ethernet reset
    the first new request can wait up to 10.5 ms behind a held table write.
16. The smoke case on the synthesized netlist (`make tb-gate-smoke
    ENGINE_DIR=rtl/engine_lean`) passed on the netlist of d4442c1 (13
    checks, 119 of 120 events exact, largest latency 344.7 µs), but it takes
    45 minutes with its build, so it is not in CI, and only the smoke case
    runs at gate level. The new top-level cases read probes inside the
    image, which the netlist does not keep, so they cannot run there.
17. A link that relocks ahead of the others rejoins by the window rules
    of DR-58, but an event that the other links open between the relock and
    the relocked link's first end-of-event word still expects that link and
    closes only at the skew allowance, flagged EVF_SKEW (one event in
    `make tb-top-relockhold`). EVF_SKEW now has two causes, the allowance and
    a link that had already passed the event, and the trailer does not tell
    them apart. A locked link whose last end-of-event word is more than
    32,767 events old reads as ahead of a new event and is marked missing at
    its opening. Events opened behind the newest close after newer ones, so
    groups can leave out of event order, which the Interface allows. With
    equal backlogs at the sources, a link whose events carry no candidates
    runs ahead of links with long events, and beyond about 400 events of
    backlog the skew allowance marks the slower links missing; no test
    covers this.
18. The end-of-event queues hold what a source can still send after its
    throttle for any event size (DR-60, DR-61), but a port waits up to two
    cycles with its throttle low when a word needs a number or epoch entry.
    The queue can still fill if a source skips about 365 event numbers in
    one burst or ignores its throttle. The core takes every queued word
    before a check, so after a burst of short events beyond the assumed
    event rate a due deadline can be seen up to about 140 µs late (DR-64);
    those records leave flagged late. A queued word's age does not saturate,
    so a word that waits 11.65 ms or more gives a wrapped age. The skew
    allowance is judged on arrival times only while one event's words arrive
    less than 5.8 ms apart, a word that really arrived past the allowance
    is still applied when the core takes a later-arriving word first during
    a stop, and a word that arrives after the deadline of the event's oldest
    commit but within the allowance is applied by the RTL and dropped by the
    model. None of these corners is tested.
19. The farm cases check FLAG_LATE against the candidate's last word,
    taking the commit as at most 5 µs later (Specification, Latency), which
    the short-event case now checks. The farm cases ran on the first engine
    only. The short-event, relock and clockstopall cases and `make
    tb-top-long` also pass with the lean engine (fde1aeb), but none of them
    runs with it in CI.
20. A deskew slip empties all four lane queues even when the lanes are one
    symbol apart, so the link comes back in step only at the next frame's
    /A/, up to 4 µs later. A lane that realigns on a misplaced comma while
    hunting can deliver two symbols in consecutive cycles and lose one at a
    full queue; the lanes are then one symbol apart until the next /A/,
    where the slip recovers them. The tap size and direction of the DELAYF
    are assumed figures, and the realignment over the training's way back
    rests on them.
21. Ethernet's eth_tx_clk meets its check alone by 4.8 % at worst (seed 2),
    and three seeds end on the receive FIFO's block RAM, which has no output
    register. A write of ETH_IP while a spy or ARP frame is being sent can
    mix the old and new address in the source IP and its checksum.
22. Some checks of the new cases are the bench's own bounds, not figures of
    the documents: the relock cases sort events by opening time with
    margins of 4, 10 and 12 µs, and the short-event case allows 0.1 µs of
    timing error in its late-flag check. In `make tb-top-relockhold` the
    farm hold throttles links 0 to 2 only 108 µs after link 3 loses lock,
    so the unlocked link's throttle is checked over the last 30 µs of its
    139 µs without lock. `make tb-checkers` sees only that a planted fault
    made a run fail, so which check failed is known only from the logs.
    The buffer bench models the queue's read schedule cycle by cycle, so a
    change of the prefetch needs the bench changed too.
23. The engines' reset case (`make tb-engine-reset`, `-reset-lean`) starts
    each random run from a quiet engine with the committed case
    candidates, so a fit that reads a dropped candidate's sums shows there
    only when a reset meets the end of an accumulation; the directed sweep
    covers that cycle for one pair of candidates. It does not check that
    `free` is low in the first cycle after a reset, and it never sends the
    leftover beats of a candidate that a reset cut. The lean engine's
    `res_last` follows its beat counter outside a message and is unknown
    after power-up until the first message, and its `contexts_busy` shows
    the count from before a reset for two cycles; neither is a transfer,
    and the merger reads `res_last` only with `res_valid`. The first engine
    takes a table answer only exactly two cycles after the read was
    accepted, as the port contract and the table port have it, so a port
    that answered later would leave the context waiting.

## Building and testing

The tools are those of this machine kind: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11 and ecppack with the Trellis database, Verilator 5.046,
Icarus Verilog 13, g++ 12 and Python 3. `.ci/run` installs what comes from
Debian (make, g++, python3) and stops with a message if one of the EDA
tools is missing. The Murphi models need Debian's `rumur`, which the
`make model` target does not install.

| command | what it does | in CI |
|---|---|---|
| `bash .ci/run` | the CI entry, every target of `make list-tests` in one `make -k -j6` | yes |
| `make test` | the same targets, stopping at the first failure | |
| `make list-tests`, `make list-misses` | targets in CI, and failing targets kept out of it | |
| `make model-build model-test cases-check` | the C++ model, its unit tests, and the committed cases against their generator | tests |
| `make acceptance`, `build/model/accuracy --count 100000 --seed 1` | noise and ghost bars, parameter accuracy bar | no |
| `make upgrade-accuracy upgrade-acceptance` | the same bars for the field upgrade | no |
| `make model` | Murphi models of the FIFO commit protocol and the event closing rules | no |
| `make lint lpf-check flow-selftest` | lint by area, constraints against the device database, flow checks on bad inputs | yes |
| `make synth pack-check` | synthesis of the whole image, and the packer with a resource check | synth |
| `make tb-<name>` | testbenches, listed in the verification plan | see the plan |
| `make tb-coverage`, `make tb-gate-smoke` | line coverage over the benches (10 minutes), and the smoke case on the synthesized netlist (about 40 minutes) | no |
| `make faults` | planted faults (tests/faults.tsv) that the checks must catch | yes |
| `make pnr`, `make -j4 pnr-seeds` | place and route on the committed seed, or four seeds side by side | no |
| `make pnr-standin`, `make -j4 pnr-standin-seeds` | the same for the rest of the image, with the stand-in engine of `flow/standin` | no |
| `make bitstream golden-bitstream` | the shipping image and the golden image for the flash | no |
| `make release` | every full-size result, rebuilt from a fresh clone | no |

CI on commit 5e7df67, run from a fresh clone with an empty HOME, passed all
57 targets of `make list-tests` in 622 s with six jobs. The longest targets
are the planted faults (about 4 minutes) and the top-level cases with their
build. `make list-misses` gives `pack-check`, `tb-top-long` and
`tb-engine-lean`.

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
