# Testbenches: unit benches, the top-level bench, gate-level smoke, four-state run and coverage

TB_BUILD := build/tb
TB_RUN := tb/scripts/run_test.sh
TB_COMMON := tb/common/tb_pkg.sv tb/common/tb_link_source.sv tb/common/tb_link_sink.sv \
             tb/common/tb_spi_flash.sv tb/common/tb_scoreboard.sv
TB_MAIN := tb/common/tb_sim_main.cpp

# The folders of the units that trkfit_top instantiates, named so that a
# scratch folder under rtl/ never joins a build. The engine comes from
# ENGINE_DIR, and the table port always from rtl/engine.
TB_RTL_DIRS := pkg common link buffer merge outlink eth ctrl top
TB_ENGINE_SV := $(sort $(wildcard $(ENGINE_DIR)/*.sv) rtl/engine/table_port.sv)
TB_RTL_ALL := $(sort $(foreach dir,$(TB_RTL_DIRS),$(wildcard rtl/$(dir)/*.sv)) $(TB_ENGINE_SV))
TB_PKGS := rtl/pkg/trkfit_pkg.sv $(filter-out rtl/pkg/trkfit_pkg.sv,$(shell grep -l -E '^package ' $(TB_RTL_ALL)))
TB_RTL := $(TB_PKGS) $(filter-out $(TB_PKGS),$(TB_RTL_ALL))
TB_PRIMS := $(sort $(wildcard sim/prims/*.sv))
TB_COMMON_RTL := rtl/pkg/trkfit_pkg.sv $(sort $(wildcard rtl/common/*.sv))
TB_LINK_RTL := $(TB_COMMON_RTL) $(sort $(wildcard rtl/link/*.sv)) $(TB_PRIMS)
TB_BUFFER_RTL := $(TB_COMMON_RTL) $(sort $(wildcard rtl/buffer/*.sv))
TB_MERGER_RTL := $(TB_COMMON_RTL) $(sort $(wildcard rtl/merge/*.sv))
TB_ENGINE_PKGS := $(shell grep -l -E '^package ' $(TB_ENGINE_SV))
TB_ENGINE_RTL := $(TB_COMMON_RTL) $(TB_ENGINE_PKGS) $(filter-out $(TB_ENGINE_PKGS),$(TB_ENGINE_SV)) $(TB_PRIMS)

# Benches that hold an engine build apart for each engine folder, because
# make would otherwise keep a simulator built from the other one
TB_ENGINE_TAG := $(if $(filter rtl/engine,$(ENGINE_DIR)),,-$(notdir $(ENGINE_DIR)))

# The model is built into this area's own folder
TB_MODEL := $(CURDIR)/$(TB_BUILD)/model
TB_DPI_LIB := $(TB_MODEL)/libtrkfit_dpi.so
TB_DPI_LINK := -LDFLAGS "-L$(TB_MODEL) -ltrkfit_dpi -Wl,-rpath,$(TB_MODEL)"

# Testbench code is linted by its own warnings only; the RTL's lint is the lint target's job.
TB_VERILATOR := verilator --cc --exe --build --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
TB_CFLAGS := -O1 -DVL_USER_FINISH

# The merger compiles to C++ that g++ takes 16 minutes over at -O1 and two
# at -O0 with split files, and its bench runs in seconds either way. Each
# setting must come before its bench's eval, which reads it there.
TB_CFLAGS_merger := -O0 -DVL_USER_FINISH

.PHONY: tb-model tb-selftest tb-checkers tb-engine tb-buffer tb-merger tb-merger-track257 tb-merger-skew tb-merger-relock tb-table \
        tb-unit-faults tb-link tb-link-stray tb-top tb-top-cases tb-top-throttle tb-top-resets tb-top-farmhold tb-top-long tb-gate-cells tb-gate-smoke \
        tb-x4state tb-x4state-fault tb-coverage tb-coverage-selftest

$(TB_DPI_LIB): $(wildcard model/*.cpp model/*.hpp model/dpi/*)
	$(MAKE) -C model BUILD=$(TB_MODEL) dpi

tb-model: $(TB_DPI_LIB)

# One Verilated bench: name, top module, sources, extra options
define tb_bench
$(TB_BUILD)/$(1)/sim: $(3) $(TB_MAIN)
	@mkdir -p $(TB_BUILD)/$(1)
	$(TB_VERILATOR) -CFLAGS "$(or $(TB_CFLAGS_$(1)),$(TB_CFLAGS)) -DTB_TOP=V$(2)" $(4) --top-module $(2) -Mdir $(TB_BUILD)/$(1) -o sim \
	  $(3) $(TB_MAIN) > $(TB_BUILD)/$(1)/build.log 2>&1 || { grep -E "%Error|error" $(TB_BUILD)/$(1)/build.log | head -20; exit 1; }
endef

# Self-test of the bench models
$(eval $(call tb_bench,selftest,tb_selftest,$(TB_COMMON) tb/selftest/tb_selftest.sv,))

tb-selftest: $(TB_BUILD)/selftest/sim
	$(TB_RUN) 120 $(TB_BUILD)/selftest/centred.log $< +phase=0.5
	$(TB_RUN) 120 $(TB_BUILD)/selftest/edge.log $< +phase=0.0

# Units
TB_UNIT_DEPS := $(TB_COMMON) tb/dpi/trkfit_dpi_pkg.sv

$(eval $(call tb_bench,engine$(TB_ENGINE_TAG),tb_fit_engine,$(TB_ENGINE_RTL) $(TB_COMMON) tb/unit/tb_fit_engine.sv,$(TB_DPI_LINK) +incdir+tests/cases))
$(eval $(call tb_bench,link,tb_link_rx,$(TB_LINK_RTL) $(TB_COMMON) tb/unit/tb_link_rx.sv,))
$(eval $(call tb_bench,buffer,tb_cand_buffer,$(TB_BUFFER_RTL) tb/common/tb_pkg.sv tb/unit/tb_cand_buffer.sv,))
$(eval $(call tb_bench,merger,tb_event_merger,$(TB_MERGER_RTL) tb/common/tb_pkg.sv tb/unit/tb_event_merger.sv,+incdir+tests/cases --output-split 20000))
$(eval $(call tb_bench,table,tb_table_port,rtl/engine/table_port.sv tb/common/tb_pkg.sv tb/unit/tb_table_port.sv,))

$(TB_BUILD)/engine$(TB_ENGINE_TAG)/sim: $(TB_DPI_LIB)

tb-engine: $(TB_BUILD)/engine$(TB_ENGINE_TAG)/sim
	$(TB_RUN) 600 $(TB_BUILD)/engine$(TB_ENGINE_TAG)/run.log $<

tb-buffer: $(TB_BUILD)/buffer/sim
	$(TB_RUN) 300 $(TB_BUILD)/buffer/run.log $<

tb-merger: $(TB_BUILD)/merger/sim
	$(TB_RUN) 300 $(TB_BUILD)/merger/run.log $<

# The 257th track of one event, run apart from the other merger cases
tb-merger-track257: $(TB_BUILD)/merger/sim
	$(TB_RUN) 300 $(TB_BUILD)/merger/track257.log $< +track257

# End-of-event words held in their queues past the skew allowance and the deadline
tb-merger-skew: $(TB_BUILD)/merger/sim
	$(TB_RUN) 300 $(TB_BUILD)/merger/skew.log $< +skewhold

# A link that relocks 20 events ahead of the others, and a link 20 us ahead with every link locked
tb-merger-relock: $(TB_BUILD)/merger/sim
	$(TB_RUN) 300 $(TB_BUILD)/merger/relock.log $< +relock

tb-table: $(TB_BUILD)/table/sim
	$(TB_RUN) 120 $(TB_BUILD)/table/run.log $<

# Each unit bench must fail on one corrupted expectation, the merger's
# 257th-track case on its own, and its relock cases on an event opened twice
# and on a word behind the first event after a reset
tb-unit-faults: $(TB_BUILD)/buffer/sim $(TB_BUILD)/merger/sim $(TB_BUILD)/table/sim
	for bench in buffer merger table; do \
	  $(TB_RUN) --expect-fail 300 $(TB_BUILD)/$$bench/fault.log $(TB_BUILD)/$$bench/sim +fault=expect || exit 1; \
	done
	$(TB_RUN) --expect-fail 300 $(TB_BUILD)/merger/fault-track257.log $(TB_BUILD)/merger/sim +track257 +fault=track
	for fault in reopen behind; do \
	  $(TB_RUN) --expect-fail 300 $(TB_BUILD)/merger/fault-$$fault.log $(TB_BUILD)/merger/sim +relock +fault=$$fault || exit 1; \
	done

tb-link: $(TB_BUILD)/link/sim
	$(TB_RUN) 300 $(TB_BUILD)/link/run.log $<

# Lone /A/ symbols, code errors and an early lane while the deskew syncs,
# right after a relock and in steady operation
tb-link-stray: $(TB_BUILD)/link/sim
	$(TB_RUN) 300 $(TB_BUILD)/link/stray.log $< +stray

# Top level: the CI case is the smoke case; the others run with tb-top-cases
TB_TOP_BENCH := tb/common/tb_eth_host.sv tb/top/tb_top.sv
TB_TOP_SRCS := $(TB_RTL) $(TB_PRIMS) $(TB_UNIT_DEPS) $(TB_TOP_BENCH)
TB_TOP := $(TB_BUILD)/top$(TB_ENGINE_TAG)
$(eval $(call tb_bench,top$(TB_ENGINE_TAG),tb_top,$(TB_TOP_SRCS),$(TB_DPI_LINK)))
$(TB_TOP)/sim: $(TB_DPI_LIB)

tb-top: $(TB_TOP)/sim
	$(TB_RUN) 900 $(TB_TOP)/smoke.log $< +case=smoke

# Each case has its own target, so that one failing case does not hide the others
TB_TOP_CASES := throttle resets farmhold

tb-top-cases: $(addprefix tb-top-,$(TB_TOP_CASES))

$(addprefix tb-top-,$(TB_TOP_CASES)): tb-top-%: $(TB_TOP)/sim
	$(TB_RUN) 1800 $(TB_TOP)/$*.log $< +case=$*

# Cases for the output link's long groups, the merger's stall behind the farm
# throttle, the spy drop counter, short events behind a stopped merger and a
# relock after a clock stop under load
TB_TOP_FAULT_CASES := bigevent storefull farmstall farmpulse spycount shortevents clockstop clockstop23 clockstopall
.PHONY: $(addprefix tb-top-,$(TB_TOP_FAULT_CASES))

$(addprefix tb-top-,$(TB_TOP_FAULT_CASES)): tb-top-%: $(TB_TOP)/sim
	$(TB_RUN) 1800 $(TB_TOP)/$*.log $< +case=$* +verbose=1

# A link that relocks ahead of the others: sent 20 us ahead, or run ahead
# while a farm hold throttles the others
TB_TOP_RELOCK_CASES := relockahead relockhold
.PHONY: $(addprefix tb-top-,$(TB_TOP_RELOCK_CASES))

$(addprefix tb-top-,$(TB_TOP_RELOCK_CASES)): tb-top-%: $(TB_TOP)/sim
	$(TB_RUN) 1800 $(TB_TOP)/$*.log $< +case=$*

tb-top-long: $(TB_TOP)/sim
	$(TB_RUN) 36000 $(TB_TOP)/long.log $< +case=long +progress

# Each checker must fail on its planted fault
TB_ENGINE := $(TB_BUILD)/engine$(TB_ENGINE_TAG)
tb-checkers: tb-unit-faults $(TB_BUILD)/selftest/sim $(TB_TOP)/sim $(TB_ENGINE)/sim
	for fault in 8b10b crc loopback flash scoreboard; do \
	  $(TB_RUN) --expect-fail 120 $(TB_BUILD)/selftest/fault-$$fault.log $(TB_BUILD)/selftest/sim +fault=$$fault || exit 1; \
	done
	$(TB_RUN) --expect-fail 600 $(TB_ENGINE)/fault.log $(TB_ENGINE)/sim +fault=scoreboard
	for fault in early keep splice forget; do \
	  $(TB_RUN) --expect-fail 600 $(TB_ENGINE)/fault-reset-$$fault.log $(TB_ENGINE)/sim +case=reset +fault=$$fault || exit 1; \
	done
	$(TB_RUN) --expect-fail 900 $(TB_TOP)/fault.log $(TB_TOP)/sim +case=smoke +fault=scoreboard
	$(TB_RUN) --expect-fail 1800 $(TB_TOP)/fault-probes.log $(TB_TOP)/sim +case=shortevents +fault=probes +verbose=1
	for fault in nostop otherlink relock; do \
	  $(TB_RUN) --expect-fail 1800 $(TB_TOP)/fault-$$fault.log $(TB_TOP)/sim +case=clockstop +fault=$$fault +verbose=1 || exit 1; \
	done

# Gate level: the smoke case on the synthesized netlist. Yosys rewrites the
# LUT, carry, mux, flip-flop and distributed-RAM cells as plain logic, so
# that Verilator gets no module instance for them, and tb-gate-cells proves
# that rewrite equal to the cell models of Yosys first. The nets that the
# bench probes are kept, and every net is split into bits, so that Verilator
# does not iterate over vectors whose bits feed each other. The netlist is
# the one of "make synth" for the same ENGINE_DIR.
TB_GATE := $(TB_BUILD)/gate
TB_GATE_MAP := tb/top/gate_cells_map.v
TB_GATE_PROBES := tables_valid link_locked fit_clk

$(TB_GATE)/cells.ok: $(TB_GATE_MAP) tb/top/gate_cells_test.v tb/scripts/gate_cells_check.sh
	tb/scripts/gate_cells_check.sh $(TB_GATE_MAP) $(TB_GATE)/cells
	touch $@

tb-gate-cells: $(TB_GATE)/cells.ok

$(TB_GATE)/netlist.v: build/flow/trkfit.json $(TB_GATE)/cells.ok
	@mkdir -p $(TB_GATE)
	TMPDIR=/tmp yosys -q -l $(TB_GATE)/netlist.log -p "read_json $<; techmap -autoproc -map $(TB_GATE_MAP); \
	  setattr -set keep 1 $(addprefix w:,$(TB_GATE_PROBES)); opt_clean -purge; splitnets; write_verilog -noattr $@" > /dev/null

# g++ takes about an hour over the 480 MB of C++ that Verilator writes
$(eval $(call tb_bench,gate,tb_top,$(TB_GATE)/netlist.v $(TB_PRIMS) $(TB_UNIT_DEPS) $(TB_TOP_BENCH),$(TB_DPI_LINK) -DTB_GATE -Wno-MULTIDRIVEN))
$(TB_GATE)/sim: $(TB_DPI_LIB)

tb-gate-smoke: $(TB_GATE)/sim
	$(TB_RUN) 7200 $(TB_GATE)/smoke.log $< +case=smoke +progress

# The gate-level case takes about 75 minutes to build and 40 to run, so it
# runs at a release (RELEASE_TARGETS in mk/flow.mk) and not in CI
TEST_TARGETS += tb-gate-cells

# Four-state run in Icarus with the cell models of sim/prims. A compile
# error fails the target with the compiler's own lines. Icarus exits with 0
# after $finish, so vvp_run.sh takes the verdict from the closing line.
TB_X4_SRCS := $(TB_RTL) $(TB_PRIMS) tb/top/tb_x4state.sv

$(TB_BUILD)/x4state/x4.vvp: $(TB_X4_SRCS)
	@mkdir -p $(TB_BUILD)/x4state
	iverilog -g2012 -o $@ -s tb_x4state $(TB_X4_SRCS) > $(TB_BUILD)/x4state/build.log 2>&1 || \
	  { grep -v "sorry: constant selects" $(TB_BUILD)/x4state/build.log | head -20; echo "0 passed, 1 failed"; exit 1; }

tb-x4state: $(TB_BUILD)/x4state/x4.vvp
	$(TB_RUN) 1200 $(TB_BUILD)/x4state/run.log tb/scripts/vvp_run.sh $<

tb-x4state-fault: $(TB_BUILD)/x4state/x4.vvp
	$(TB_RUN) --expect-fail 1200 $(TB_BUILD)/x4state/fault.log tb/scripts/vvp_run.sh $< +fault=x

# Line coverage: each bench built again with --coverage-line, the data
# merged by verilator_coverage and summed over the RTL's own lines
TB_COV_NAME := cov$(TB_ENGINE_TAG)
TB_COV := $(TB_BUILD)/$(TB_COV_NAME)
TB_COV_BENCHES := buffer merger table engine link top ctrl eth
TB_CFLAGS_$(TB_COV_NAME)/merger := -O0 -DVL_USER_FINISH

$(eval $(call tb_bench,$(TB_COV_NAME)/buffer,tb_cand_buffer,$(TB_BUFFER_RTL) tb/common/tb_pkg.sv tb/unit/tb_cand_buffer.sv,--coverage-line))
$(eval $(call tb_bench,$(TB_COV_NAME)/merger,tb_event_merger,$(TB_MERGER_RTL) tb/common/tb_pkg.sv tb/unit/tb_event_merger.sv,+incdir+tests/cases --output-split 20000 --coverage-line))
$(eval $(call tb_bench,$(TB_COV_NAME)/table,tb_table_port,rtl/engine/table_port.sv tb/common/tb_pkg.sv tb/unit/tb_table_port.sv,--coverage-line))
$(eval $(call tb_bench,$(TB_COV_NAME)/engine,tb_fit_engine,$(TB_ENGINE_RTL) $(TB_COMMON) tb/unit/tb_fit_engine.sv,$(TB_DPI_LINK) +incdir+tests/cases --coverage-line))
$(eval $(call tb_bench,$(TB_COV_NAME)/link,tb_link_rx,$(TB_LINK_RTL) $(TB_COMMON) tb/unit/tb_link_rx.sv,--coverage-line))
$(eval $(call tb_bench,$(TB_COV_NAME)/top,tb_top,$(TB_TOP_SRCS),$(TB_DPI_LINK) --coverage-line))
$(TB_COV)/engine/sim $(TB_COV)/top/sim: $(TB_DPI_LIB)

# A bench that fails still counts its lines; a bench that does not run
# leaves no data file, and the summary then fails.
tb-coverage: $(foreach bench,$(TB_COV_BENCHES),$(TB_COV)/$(bench)/sim)
	rm -f $(TB_COV)/*.dat
	-$(TB_RUN) 600 $(TB_COV)/buffer.log $(TB_COV)/buffer/sim +coverage_file=$(TB_COV)/buffer.dat
	-$(TB_RUN) 600 $(TB_COV)/merger.log $(TB_COV)/merger/sim +coverage_file=$(TB_COV)/merger.dat
	-$(TB_RUN) 300 $(TB_COV)/table.log $(TB_COV)/table/sim +coverage_file=$(TB_COV)/table.dat
	-$(TB_RUN) 900 $(TB_COV)/engine.log $(TB_COV)/engine/sim +coverage_file=$(TB_COV)/engine.dat
	-$(TB_RUN) 600 $(TB_COV)/link.log $(TB_COV)/link/sim +coverage_file=$(TB_COV)/link.dat
	-$(TB_RUN) 1800 $(TB_COV)/top.log $(TB_COV)/top/sim +case=smoke +coverage_file=$(TB_COV)/top.dat
	-$(TB_RUN) 300 $(TB_COV)/ctrl.log $(TB_COV)/ctrl/sim +coverage_file=$(TB_COV)/ctrl.dat
	-$(TB_RUN) 300 $(TB_COV)/eth.log $(TB_COV)/eth/sim +coverage_file=$(TB_COV)/eth.dat
	tb/scripts/coverage_summary.py --target 90 --rtl rtl --out $(TB_COV)/merged.info \
	  $(foreach bench,$(TB_COV_BENCHES),$(TB_COV)/$(bench).dat)

# The summary must fail on a data set that misses the target
tb-coverage-selftest:
	tb/scripts/coverage_summary.py --selftest

# The engine bench on the lean engine, which misses the DR-02 rule today
.PHONY: tb-engine-lean
tb-engine-lean:
	$(MAKE) tb-engine ENGINE_DIR=rtl/engine_lean

# The engine bench's port case, a beat with disp_first high inside a
# candidate, on each engine. The lean run must not share one make with
# tb-engine-lean, because both build the same simulator from a make of
# their own.
.PHONY: tb-engine-port tb-engine-port-lean
tb-engine-port: $(TB_BUILD)/engine$(TB_ENGINE_TAG)/sim
	$(TB_RUN) 600 $(TB_BUILD)/engine$(TB_ENGINE_TAG)/port.log $< +case=port

tb-engine-port-lean:
	$(MAKE) tb-engine-port ENGINE_DIR=rtl/engine_lean

TEST_TARGETS += tb-engine-port tb-engine-port-lean

# The engine bench's reset case: a directed reset, a sweep of its cycle and
# length, and random resets in traffic, on each engine
.PHONY: tb-engine-reset tb-engine-reset-lean
tb-engine-reset: $(TB_BUILD)/engine$(TB_ENGINE_TAG)/sim
	$(TB_RUN) 600 $(TB_BUILD)/engine$(TB_ENGINE_TAG)/reset.log $< +case=reset

tb-engine-reset-lean:
	$(MAKE) tb-engine-reset ENGINE_DIR=rtl/engine_lean

TEST_TARGETS += tb-engine-reset tb-engine-reset-lean

# Benches that fail today are left out of CI and listed as misses in the
# verification plan; each goes in here once it passes.
TEST_TARGETS += tb-selftest tb-buffer tb-merger tb-merger-track257 tb-merger-skew tb-table tb-unit-faults tb-link tb-x4state \
                tb-engine tb-top
TEST_TARGETS += tb-top-bigevent tb-top-storefull tb-top-spycount tb-top-farmpulse tb-top-farmstall
MISS_TARGETS += tb-top-long tb-engine-lean
# Relock after a clock stop under load, and stray /A/ while the deskew syncs
TEST_TARGETS += tb-top-clockstop tb-top-clockstop23 tb-top-clockstopall tb-link-stray
# Short events while the merger is stopped
TEST_TARGETS += tb-top-shortevents

# A link that relocks ahead of the others (DR-58)
TEST_TARGETS += tb-merger-relock tb-top-relockahead
TEST_TARGETS += tb-top-relockhold

# Line coverage passes but takes about 17 minutes, so it runs at a release
# (RELEASE_TARGETS in mk/flow.mk) and not in CI
