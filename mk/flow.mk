# Lint, synthesis, pack, place and route and bitstreams of the whole image

FLOW := build/flow
DEVICE := --85k --package CABGA381 --speed 8
LPF := constr/trkfit.lpf
IODB := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
CELLS_BB := /usr/local/share/yosys/ecp5/cells_bb.v
CLOCKS := flow/clocks.txt

# The cell library of Yosys declares no DP16KD, so the cell model stands in
# as its declaration (it carries the blackbox attribute)
CELL_DECLS := $(CELLS_BB) $(wildcard sim/prims/DP16KD.sv)

# Sources of the image. The table port stays in rtl/engine for both engines.
ENGINE_RTL := $(sort $(wildcard $(ENGINE_DIR)/*.sv) $(if $(wildcard $(ENGINE_DIR)/table_port.sv),,rtl/engine/table_port.sv))
RTL_ALL := $(sort $(filter-out $(addsuffix /%,$(ENGINE_DIRS)),$(wildcard rtl/*/*.sv)) $(ENGINE_RTL))

# read_slang turns high-impedance drivers into X, so the MDIO pad is read
# by the Verilog frontend and reaches read_slang as an existing module.
# Icarus wants every package ahead of its users.
PAD_RTL := rtl/top/top_mdio_pad.sv
RTL_PKGS := rtl/pkg/trkfit_pkg.sv $(filter-out rtl/pkg/trkfit_pkg.sv,$(shell grep -l -E '^package ' $(RTL_ALL)))
RTL_SRCS := $(filter-out $(RTL_PKGS) $(PAD_RTL),$(RTL_ALL))
RTL := $(RTL_PKGS) $(RTL_SRCS)
PRIMS := $(sort $(wildcard sim/prims/*.sv))

SEED := $(strip $(file < flow/seed))
SEEDS := $(SEED) 2 3 4
PNR_OPTS := $(DEVICE) --placer static --threads 1

# The packed image does not fit the device yet, so pack-check stays out of CI
# as a listed miss (Top level document, section Known misses) until it passes
TEST_TARGETS += lint lpf-check flow-selftest synth
MISS_TARGETS += pack-check

.PHONY: lint lint-prims lint-icarus lpf-check flow-selftest synth clock-controls pack-check pnr pnr-seeds pnr-standin \
        pnr-standin-seeds bitstream \
        golden-bitstream placement-png release FORCE

FORCE:

# Lint. Verilator reads the whole image once for each area, with that area's
# own waivers, and only warnings in the area's own files count against it.
# An area whose files still warn keeps its target but leaves "make lint"
# until its owner has fixed them (LINT_MISSES).
LINT_VERILATOR := verilator --lint-only -Wall -Wno-fatal --top-module trkfit_top flow/lint.vlt
LINT_AREAS := lint-top lint-links lint-ctrl lint-datapath lint-engine
LINT_MISSES :=
MISS_TARGETS += $(LINT_MISSES)

LINT_OWNS_top := rtl/top rtl/pkg sim/prims
LINT_OWNS_links := rtl/link rtl/outlink rtl/common
LINT_OWNS_ctrl := rtl/ctrl rtl/eth
LINT_OWNS_datapath := rtl/buffer rtl/merge
LINT_OWNS_engine := $(ENGINE_DIR) rtl/engine/table_port.sv

# The control area keeps two of its waivers on its own lint command line.
# The datapath area's own waivers cover only the package, as flow/lint.vlt does.
LINT_WAIVE_top :=
LINT_WAIVE_links := rtl/link/link_lint.vlt
LINT_WAIVE_ctrl := rtl/ctrl/ctrl_lint.vlt $(filter -Wno-%,$(CTRL_VERILATOR))
LINT_WAIVE_datapath :=
LINT_WAIVE_engine := $(if $(filter rtl/engine,$(ENGINE_DIR)),flow/engine/lint.vlt,$(wildcard $(ENGINE_DIR)/*.vlt))

$(LINT_AREAS): lint-%:
	flow/lint_area.py --area $* --owns $(LINT_OWNS_$*) \
	  --others $(foreach a,$(filter-out $*,$(LINT_AREAS:lint-%=%)),$(LINT_OWNS_$(a))) \
	  -- $(LINT_VERILATOR) $(LINT_WAIVE_$*) $(RTL) $(PAD_RTL) $(addprefix -v ,$(CELL_DECLS))

lint-icarus:
	@mkdir -p $(FLOW)
	iverilog -g2012 -o $(FLOW)/lint.vvp -s trkfit_top $(RTL) $(PAD_RTL) $(addprefix -l ,$(CELL_DECLS))

# The area runs are independent, two at a time
lint: lint-prims lint-icarus
	$(MAKE) --no-print-directory -j2 $(filter-out $(LINT_MISSES),$(LINT_AREAS))

# The cell models keep the vendor's untyped string parameters and wait on
# delays computed at run time, so they are linted without -Wall.
lint-prims:
	@mkdir -p $(FLOW)
	for prim in $(PRIMS); do \
	  verilator --lint-only --timing -Wno-WIDTHEXPAND -Wno-ZERODLY $$prim || exit 1; \
	done
	iverilog -g2012 -o $(FLOW)/prims.vvp $(PRIMS)

# Constraints against the pin database
lpf-check:
	scripts/check_lpf.py $(LPF) --top rtl/top/trkfit_top.sv --iodb $(IODB) --clocks $(CLOCKS)

# Synthesis
$(FLOW)/synth.stamp: FORCE
	@scripts/stamp.py $@ --opt "$$(yosys -V)" -- $(CELL_DECLS) $(RTL) $(PAD_RTL) flow/synth.ys

# The script names build/flow, so a run in another FLOW folder gets a copy
# with its own paths
$(FLOW)/trkfit.json: $(FLOW)/synth.stamp
	printf '%s\n' $(CELL_DECLS) $(RTL) > $(FLOW)/rtl.f
	sed 's#build/flow/#$(FLOW)/#g' flow/synth.ys > $(FLOW)/synth.ys
	TMPDIR=/tmp yosys -q -l $(FLOW)/synth.log $(FLOW)/synth.ys > /dev/null
	scripts/synth_report.py $(FLOW)/synth_stat.txt

synth: $(FLOW)/trkfit.json
	@scripts/synth_report.py $(FLOW)/synth_stat.txt

# Pins that act without a clock edge, over the whole image
clock-controls: $(FLOW)/trkfit.json
	flow/clock_controls.py $< --require CLKDIVF.RST --require ECLKSYNCB.STOP --require IDDRX2F.RST

TEST_TARGETS += clock-controls

# Packing without placement
$(FLOW)/pack.stamp: $(FLOW)/trkfit.json FORCE
	@scripts/stamp.py $@ --opt "$(DEVICE)" --opt "$$(nextpnr-ecp5 --version 2>&1)" -- $< $(LPF)

$(FLOW)/pack.log: $(FLOW)/pack.stamp
	nextpnr-ecp5 $(DEVICE) --threads 1 --pack-only --json $(FLOW)/trkfit.json --lpf $(LPF) -l $@.run > /dev/null 2>&1 \
	  || { tail -5 $@.run; exit 1; }
	mv $@.run $@

pack-check: $(FLOW)/pack.log
	flow/check_pnr.py --pack-only --log $< --clocks $(CLOCKS)

# Place and route, one run per seed
$(FLOW)/seed%/pnr.stamp: $(FLOW)/trkfit.json FORCE
	@scripts/stamp.py $@ --opt "$(PNR_OPTS) --seed $*" --opt "$$(nextpnr-ecp5 --version 2>&1)" -- $< $(LPF) flow/crossings.py

# make would otherwise delete a seed's stamp as an intermediate file when
# its check fails, and place and route the seed again on the next call
.PRECIOUS: $(FLOW)/seed%/pnr.stamp $(FLOW)/seed%/pnr.log

# nextpnr exits non-zero on a timing miss, so its status is kept and the
# check still prints every clock before the target fails.
$(FLOW)/seed%/pnr.log: $(FLOW)/seed%/pnr.stamp
	rm -f $(FLOW)/seed$*/report.json $(FLOW)/seed$*/crossings.json
	CROSSINGS_OUT=$(FLOW)/seed$*/crossings.json \
	nextpnr-ecp5 $(PNR_OPTS) --seed $* --json $(FLOW)/trkfit.json --lpf $(LPF) \
	  --report $(FLOW)/seed$*/report.json --write $(FLOW)/seed$*/routed.json \
	  --textcfg $(FLOW)/seed$*/trkfit.config --post-route flow/crossings.py \
	  -l $@.run > /dev/null 2>&1; echo $$? > $(FLOW)/seed$*/nextpnr.status
	test -s $(FLOW)/seed$*/report.json || { tail -5 $@.run; exit 1; }
	mv $@.run $@

$(FLOW)/seed%/pnr.ok: $(FLOW)/seed%/pnr.log
	flow/check_pnr.py --log $< --report $(FLOW)/seed$*/report.json \
	  --crossings $(FLOW)/seed$*/crossings.json --clocks $(CLOCKS) --netlist $(FLOW)/trkfit.json \
	  > $(FLOW)/seed$*/check.txt; status=$$?; cat $(FLOW)/seed$*/check.txt; exit $$status
	test "$$(cat $(FLOW)/seed$*/nextpnr.status)" = 0
	touch $@

pnr: $(FLOW)/seed$(SEED)/pnr.ok

# The rest of the image with the stand-in engine of flow/standin in each
# engine's place, because twelve real engines do not fit the device. Its
# figures time every clock, I/O path and crossing but say nothing of the
# engines themselves.
STANDIN_FLOW := build/flow-standin

pnr-standin:
	@mkdir -p $(STANDIN_FLOW)
	$(MAKE) --no-print-directory FLOW=$(STANDIN_FLOW) ENGINE_DIR=flow/standin $(STANDIN_FLOW)/seed$(SEED)/pnr.ok

pnr-standin-seeds:
	@mkdir -p $(STANDIN_FLOW)
	$(MAKE) --no-print-directory FLOW=$(STANDIN_FLOW) ENGINE_DIR=flow/standin pnr-seeds

# Run with -j2 to keep to two cores
pnr-seeds: $(foreach s,$(SEEDS),$(FLOW)/seed$(s)/pnr.log)
	flow/seed_summary.py $(SEED) $(foreach s,$(SEEDS),$(FLOW)/seed$(s))

# Bitstreams of the committed seed. The shipping image sits at 0x400000 in
# the flash. The golden image at 0 carries that address as its boot address,
# so the device goes on to the shipping image and falls back to the golden
# one when the shipping image fails to configure.
SHIPPING_ADDR := 0x400000

$(FLOW)/trkfit.bit: $(FLOW)/seed$(SEED)/pnr.ok
	ecppack --input $(FLOW)/seed$(SEED)/trkfit.config --bit $@

$(FLOW)/trkfit_golden.bit: $(FLOW)/seed$(SEED)/pnr.ok
	ecppack --input $(FLOW)/seed$(SEED)/trkfit.config --bootaddr $(SHIPPING_ADDR) --bit $@

bitstream: $(FLOW)/trkfit.bit

golden-bitstream: $(FLOW)/trkfit_golden.bit

placement-png: $(FLOW)/seed$(SEED)/pnr.log
	scripts/placement_png.py $(FLOW)/seed$(SEED)/routed.json $(FLOW)/placement.png

# The flow's checks must fail on bad input
flow-selftest:
	tests/cases/flow/run_selftest.sh

# Every full-size result, rebuilt from the committed tree in a fresh clone
RELEASE_TARGETS := acceptance model synth pack-check pnr-seeds pnr bitstream golden-bitstream \
  tb-engine tb-buffer tb-merger tb-link tb-top-cases tb-top-long tb-checkers tb-gate-smoke tb-x4state tb-coverage

release:
	scripts/release.sh $(RELEASE_TARGETS)
