# Testbenches: unit benches, the top-level bench, gate-level smoke, four-state run and coverage

TB_BUILD := build/tb
TB_RUN := tb/scripts/run_test.sh
TB_COMMON := tb/common/tb_pkg.sv tb/common/tb_link_source.sv tb/common/tb_link_sink.sv \
             tb/common/tb_spi_flash.sv tb/common/tb_scoreboard.sv
TB_MAIN := tb/common/tb_sim_main.cpp

# The folders of the units that trkfit_top instantiates, named so that a
# scratch folder under rtl/ never joins a build
TB_RTL_DIRS := pkg common link buffer engine merge outlink eth ctrl top
TB_RTL_ALL := $(sort $(foreach dir,$(TB_RTL_DIRS),$(wildcard rtl/$(dir)/*.sv)))
TB_PKGS := rtl/pkg/trkfit_pkg.sv $(filter-out rtl/pkg/trkfit_pkg.sv,$(filter %_pkg.sv,$(TB_RTL_ALL)))
TB_RTL := $(TB_PKGS) $(filter-out $(TB_PKGS),$(TB_RTL_ALL))
TB_PRIMS := $(sort $(wildcard sim/prims/*.sv))
TB_COMMON_RTL := rtl/pkg/trkfit_pkg.sv $(sort $(wildcard rtl/common/*.sv))
TB_LINK_RTL := $(TB_COMMON_RTL) $(sort $(wildcard rtl/link/*.sv)) $(TB_PRIMS)
TB_BUFFER_RTL := $(TB_COMMON_RTL) $(sort $(wildcard rtl/buffer/*.sv))
TB_MERGER_RTL := $(TB_COMMON_RTL) $(sort $(wildcard rtl/merge/*.sv))
TB_ENGINE_RTL := $(TB_COMMON_RTL) $(sort $(wildcard rtl/engine/*.sv)) $(TB_PRIMS)

# The model is built into this area's own folder
TB_MODEL := $(CURDIR)/$(TB_BUILD)/model
TB_DPI_LIB := $(TB_MODEL)/libtrkfit_dpi.so
TB_DPI_LINK := -LDFLAGS "-L$(TB_MODEL) -ltrkfit_dpi -Wl,-rpath,$(TB_MODEL)"

# Testbench code is linted by its own warnings only; the RTL's lint is the lint target's job.
TB_VERILATOR := verilator --cc --exe --build --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
TB_CFLAGS := -O1 -DVL_USER_FINISH

# The merger compiles to C++ that g++ takes 16 minutes over at -O1 and two
# at -O0 with split files, and its bench runs in seconds either way.
TB_CFLAGS_merger := -O0 -DVL_USER_FINISH

.PHONY: tb-model tb-selftest tb-checkers tb-engine tb-buffer tb-merger tb-merger-track65 tb-table tb-unit-faults \
        tb-link tb-top tb-top-cases tb-top-long tb-gate-smoke tb-x4state tb-x4state-fault tb-coverage \
        tb-coverage-selftest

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

$(eval $(call tb_bench,engine,tb_fit_engine,$(TB_ENGINE_RTL) $(TB_COMMON) tb/unit/tb_fit_engine.sv,$(TB_DPI_LINK) +incdir+tests/cases))
$(eval $(call tb_bench,link,tb_link_rx,$(TB_LINK_RTL) $(TB_COMMON) tb/unit/tb_link_rx.sv,))
$(eval $(call tb_bench,buffer,tb_cand_buffer,$(TB_BUFFER_RTL) tb/common/tb_pkg.sv tb/unit/tb_cand_buffer.sv,))
$(eval $(call tb_bench,merger,tb_event_merger,$(TB_MERGER_RTL) tb/common/tb_pkg.sv tb/unit/tb_event_merger.sv,+incdir+tests/cases --output-split 20000))
$(eval $(call tb_bench,table,tb_table_port,rtl/engine/table_port.sv tb/common/tb_pkg.sv tb/unit/tb_table_port.sv,))

$(TB_BUILD)/engine/sim: $(TB_DPI_LIB)

tb-engine: $(TB_BUILD)/engine/sim
	$(TB_RUN) 600 $(TB_BUILD)/engine/run.log $(TB_BUILD)/engine/sim

tb-buffer: $(TB_BUILD)/buffer/sim
	$(TB_RUN) 300 $(TB_BUILD)/buffer/run.log $<

tb-merger: $(TB_BUILD)/merger/sim
	$(TB_RUN) 300 $(TB_BUILD)/merger/run.log $<

# The 65th track of an event, run apart because it fails (see the test plan)
tb-merger-track65: $(TB_BUILD)/merger/sim
	$(TB_RUN) 300 $(TB_BUILD)/merger/track65.log $< +track65

tb-table: $(TB_BUILD)/table/sim
	$(TB_RUN) 120 $(TB_BUILD)/table/run.log $<

# Each unit bench must fail on one corrupted expectation
tb-unit-faults: $(TB_BUILD)/buffer/sim $(TB_BUILD)/merger/sim $(TB_BUILD)/table/sim
	for bench in buffer merger table; do \
	  $(TB_RUN) --expect-fail 300 $(TB_BUILD)/$$bench/fault.log $(TB_BUILD)/$$bench/sim +fault=expect || exit 1; \
	done

tb-link: $(TB_BUILD)/link/sim
	$(TB_RUN) 300 $(TB_BUILD)/link/run.log $<

# Top level: the CI case is the smoke case; the others run with tb-top-cases
TB_TOP_SRCS := $(TB_RTL) $(TB_PRIMS) $(TB_UNIT_DEPS) tb/top/tb_top.sv
$(eval $(call tb_bench,top,tb_top,$(TB_TOP_SRCS),$(TB_DPI_LINK)))
$(TB_BUILD)/top/sim: $(TB_DPI_LIB)

tb-top: $(TB_BUILD)/top/sim
	$(TB_RUN) 900 $(TB_BUILD)/top/smoke.log $< +case=smoke

tb-top-cases: $(TB_BUILD)/top/sim
	$(TB_RUN) 1800 $(TB_BUILD)/top/throttle.log $< +case=throttle
	$(TB_RUN) 1800 $(TB_BUILD)/top/resets.log $< +case=resets
	$(TB_RUN) 1800 $(TB_BUILD)/top/farmhold.log $< +case=farmhold

tb-top-long: $(TB_BUILD)/top/sim
	$(TB_RUN) 36000 $(TB_BUILD)/top/long.log $< +case=long +progress

# Each checker must fail on its planted fault
tb-checkers: tb-unit-faults $(TB_BUILD)/selftest/sim $(TB_BUILD)/top/sim $(TB_BUILD)/engine/sim
	for fault in 8b10b crc loopback flash scoreboard; do \
	  $(TB_RUN) --expect-fail 120 $(TB_BUILD)/selftest/fault-$$fault.log $(TB_BUILD)/selftest/sim +fault=$$fault || exit 1; \
	done
	$(TB_RUN) --expect-fail 600 $(TB_BUILD)/engine/fault.log $(TB_BUILD)/engine/sim +fault=scoreboard
	$(TB_RUN) --expect-fail 900 $(TB_BUILD)/top/fault.log $(TB_BUILD)/top/sim +case=smoke +fault=scoreboard

# Gate level: the smoke case on the synthesized netlist with the cell models of Yosys
TB_CELLS_SIM := /usr/local/share/yosys/ecp5/cells_sim.v

$(TB_BUILD)/gate/netlist.v: build/flow/trkfit.json
	@mkdir -p $(TB_BUILD)/gate
	TMPDIR=/tmp yosys -q -p "read_json $<; write_verilog -noattr $@"

$(eval $(call tb_bench,gate,tb_top,$(TB_BUILD)/gate/netlist.v $(TB_PRIMS) $(TB_CELLS_SIM) $(TB_UNIT_DEPS) tb/top/tb_top.sv,$(TB_DPI_LINK) -DTB_GATE -Wno-MULTIDRIVEN))
$(TB_BUILD)/gate/sim: $(TB_DPI_LIB)

tb-gate-smoke: $(TB_BUILD)/gate/sim
	$(TB_RUN) 7200 $(TB_BUILD)/gate/smoke.log $< +case=smoke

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
TB_COV := $(TB_BUILD)/cov
TB_COV_BENCHES := buffer merger table engine link top

$(eval $(call tb_bench,cov/buffer,tb_cand_buffer,$(TB_BUFFER_RTL) tb/common/tb_pkg.sv tb/unit/tb_cand_buffer.sv,--coverage-line))
$(eval $(call tb_bench,cov/merger,tb_event_merger,$(TB_MERGER_RTL) tb/common/tb_pkg.sv tb/unit/tb_event_merger.sv,+incdir+tests/cases --output-split 20000 --coverage-line))
$(eval $(call tb_bench,cov/table,tb_table_port,rtl/engine/table_port.sv tb/common/tb_pkg.sv tb/unit/tb_table_port.sv,--coverage-line))
$(eval $(call tb_bench,cov/engine,tb_fit_engine,$(TB_ENGINE_RTL) $(TB_COMMON) tb/unit/tb_fit_engine.sv,$(TB_DPI_LINK) +incdir+tests/cases --coverage-line))
$(eval $(call tb_bench,cov/link,tb_link_rx,$(TB_LINK_RTL) $(TB_COMMON) tb/unit/tb_link_rx.sv,--coverage-line))
$(eval $(call tb_bench,cov/top,tb_top,$(TB_TOP_SRCS),$(TB_DPI_LINK) --coverage-line))
TB_CFLAGS_cov/merger := -O0 -DVL_USER_FINISH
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
	tb/scripts/coverage_summary.py --target 90 --rtl rtl --out $(TB_COV)/merged.info \
	  $(foreach bench,$(TB_COV_BENCHES),$(TB_COV)/$(bench).dat)

# The summary must fail on a data set that misses the target
tb-coverage-selftest:
	tb/scripts/coverage_summary.py --selftest

# Benches that fail today are left out of CI and listed as misses in the
# verification plan; each goes in here once it passes.
TEST_TARGETS += tb-selftest tb-buffer tb-merger tb-table tb-unit-faults tb-link tb-x4state
