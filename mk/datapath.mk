# Candidate buffer, dispatcher and event merger: lint and out-of-context builds

DATAPATH_BUILD ?= build/datapath
DATAPATH_FREQ  ?= 120
DATAPATH_SEED  ?= 1

DATAPATH_PKG    := rtl/pkg/trkfit_pkg.sv
DATAPATH_BUFFER := $(DATAPATH_PKG) $(wildcard rtl/buffer/buf_*.sv) rtl/buffer/cand_buffer.sv
DATAPATH_MERGE  := $(DATAPATH_PKG) $(wildcard rtl/merge/merge_*.sv) rtl/merge/event_merger.sv

.PHONY: datapath-lint datapath-ooc

TEST_TARGETS += datapath-lint

$(DATAPATH_BUILD)/lint.vlt:
	mkdir -p $(DATAPATH_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/trkfit_pkg.sv"\nlint_off -rule UNUSEDSIGNAL -file "*/trkfit_pkg.sv"\n' > $@

# The package's own unused items are waived so that -Wall speaks only of these units.
datapath-lint: $(DATAPATH_BUILD)/lint.vlt
	verilator --lint-only -Wall $< $(DATAPATH_BUFFER) --top-module cand_buffer
	verilator --lint-only -Wall $< $(DATAPATH_MERGE) --top-module event_merger
	iverilog -g2012 -o $(DATAPATH_BUILD)/cand_buffer.vvp $(DATAPATH_BUFFER)
	iverilog -g2012 -o $(DATAPATH_BUILD)/event_merger.vvp $(DATAPATH_MERGE)

$(DATAPATH_BUILD)/%.synth.json: $(DATAPATH_BUFFER) $(DATAPATH_MERGE)
	mkdir -p $(DATAPATH_BUILD)
	TMPDIR=/tmp yosys -l $(DATAPATH_BUILD)/$*.yosys.log -p \
	  "read_slang $(if $(filter cand_buffer,$*),$(DATAPATH_BUFFER),$(DATAPATH_MERGE)) --top $*; \
	   synth_ecp5 -top $* -json $@; tee -o $(DATAPATH_BUILD)/$*.stat.txt stat"

$(DATAPATH_BUILD)/%.route.json: $(DATAPATH_BUILD)/%.synth.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --threads 1 \
	  --json $< --write $@ --freq $(DATAPATH_FREQ) --seed $(DATAPATH_SEED) \
	  --report $(DATAPATH_BUILD)/$*.report.json --log $(DATAPATH_BUILD)/$*.nextpnr.log
	grep -q "Max frequency for clock" $(DATAPATH_BUILD)/$*.nextpnr.log

datapath-ooc: $(DATAPATH_BUILD)/cand_buffer.route.json $(DATAPATH_BUILD)/event_merger.route.json

# A routed netlist that misses timing must not look up to date.
.DELETE_ON_ERROR:
.SECONDARY: $(DATAPATH_BUILD)/cand_buffer.synth.json $(DATAPATH_BUILD)/event_merger.synth.json
