# Lint, synthesis, pack, place and route and bitstream of the whole image

FLOW := build/flow
DEVICE := --85k --package CABGA381 --speed 8
LPF := constr/trkfit.lpf
IODB := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
CELLS_BB := /usr/local/share/yosys/ecp5/cells_bb.v
CLOCKS := flow/clocks.txt

# read_slang turns high-impedance drivers into X, so the MDIO pad is read
# by the Verilog frontend and reaches read_slang as an existing module.
PAD_RTL := rtl/top/top_mdio_pad.sv
RTL_PKGS := rtl/pkg/trkfit_pkg.sv $(filter-out rtl/pkg/trkfit_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL_SRCS := $(filter-out $(RTL_PKGS) $(PAD_RTL),$(sort $(wildcard rtl/*/*.sv)))
RTL := $(RTL_PKGS) $(RTL_SRCS)
PRIMS := $(sort $(wildcard sim/prims/*.sv))

SEED := $(strip $(file < flow/seed))
SEEDS := $(SEED) 2 3 4
PNR_OPTS := $(DEVICE) --placer static --threads 1

TEST_TARGETS += lint lpf-check flow-selftest synth pack-check

.PHONY: lint lint-prims lpf-check flow-selftest synth pack-check pnr pnr-seeds bitstream placement-png FORCE

FORCE:

# Lint
lint: lint-prims
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-PROCASSINIT --top-module trkfit_top flow/lint.vlt $(RTL) $(PAD_RTL) -v $(CELLS_BB)
	@mkdir -p $(FLOW)
	iverilog -g2012 -o $(FLOW)/lint.vvp -s trkfit_top $(RTL) $(PAD_RTL) -l $(CELLS_BB)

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
	@scripts/stamp.py $@ --opt "$$(yosys -V)" -- $(CELLS_BB) $(RTL) $(PAD_RTL) flow/synth.ys

$(FLOW)/trkfit.json: $(FLOW)/synth.stamp
	printf '%s\n' $(CELLS_BB) $(RTL) > $(FLOW)/rtl.f
	TMPDIR=/tmp yosys -q -l $(FLOW)/synth.log flow/synth.ys > /dev/null
	scripts/synth_report.py $(FLOW)/synth_stat.txt

synth: $(FLOW)/trkfit.json
	@scripts/synth_report.py $(FLOW)/synth_stat.txt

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
	  --crossings $(FLOW)/seed$*/crossings.json --clocks $(CLOCKS) \
	  > $(FLOW)/seed$*/check.txt; status=$$?; cat $(FLOW)/seed$*/check.txt; exit $$status
	test "$$(cat $(FLOW)/seed$*/nextpnr.status)" = 0
	touch $@

pnr: $(FLOW)/seed$(SEED)/pnr.ok

# Run with -j2 to keep to two cores
pnr-seeds: $(foreach s,$(SEEDS),$(FLOW)/seed$(s)/pnr.log)
	flow/seed_summary.py $(SEED) $(foreach s,$(SEEDS),$(FLOW)/seed$(s))

# Bitstream of the committed seed
$(FLOW)/trkfit.bit: $(FLOW)/seed$(SEED)/pnr.ok
	ecppack --input $(FLOW)/seed$(SEED)/trkfit.config --bit $@

bitstream: $(FLOW)/trkfit.bit

placement-png: $(FLOW)/seed$(SEED)/pnr.log
	scripts/placement_png.py $(FLOW)/seed$(SEED)/routed.json $(FLOW)/placement.png

# The flow's checks must fail on bad input
flow-selftest:
	tests/cases/flow/run_selftest.sh
