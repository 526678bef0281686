# Testbenches: unit benches, the top-level bench, gate-level smoke, four-state run and coverage

TB_BUILD := build/tb
TB_RUN := tb/scripts/run_test.sh
TB_COMMON := tb/common/tb_pkg.sv tb/common/tb_link_source.sv tb/common/tb_link_sink.sv \
             tb/common/tb_spi_flash.sv tb/common/tb_scoreboard.sv
TB_MAIN := tb/common/tb_sim_main.cpp

TB_PKGS := rtl/pkg/trkfit_pkg.sv $(filter-out rtl/pkg/trkfit_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
TB_RTL := $(TB_PKGS) $(filter-out $(TB_PKGS),$(sort $(wildcard rtl/*/*.sv)))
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

.PHONY: tb-model tb-selftest tb-checkers tb-engine tb-buffer tb-merger tb-link tb-top tb-top-cases \
        tb-top-long tb-gate-smoke tb-x4state tb-coverage

$(TB_DPI_LIB): $(wildcard model/*.cpp model/*.hpp model/dpi/*)
	$(MAKE) -C model BUILD=$(TB_MODEL) dpi

tb-model: $(TB_DPI_LIB)

# One Verilated bench: name, top module, sources, extra options
define tb_bench
$(TB_BUILD)/$(1)/sim: $(3) $(TB_MAIN)
	@mkdir -p $(TB_BUILD)/$(1)
	$(TB_VERILATOR) -CFLAGS "$(TB_CFLAGS) -DTB_TOP=V$(2)" $(4) --top-module $(2) -Mdir $(TB_BUILD)/$(1) -o sim \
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

$(TB_BUILD)/engine/sim: $(TB_DPI_LIB)

# The table-port bench (DR-12) belongs to tb-engine and is not written yet.
tb-engine: $(TB_BUILD)/engine/sim
	$(TB_RUN) 600 $(TB_BUILD)/engine/run.log $(TB_BUILD)/engine/sim
	@echo "tb/unit/tb_table_port.sv: not written yet"; echo "0 passed, 1 failed"; exit 1

tb-buffer tb-merger:
	@echo "$@: bench not written yet"; echo "0 passed, 1 failed"; exit 1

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
tb-checkers: $(TB_BUILD)/selftest/sim $(TB_BUILD)/top/sim $(TB_BUILD)/engine/sim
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

# Not written yet: the four-state bench (tb/top/tb_x4state.sv) and the
# coverage summary, so both fail rather than pass silently.
tb-x4state tb-coverage:
	@echo "$@: not written yet"; echo "0 passed, 1 failed"; exit 1

# Benches that fail today are left out of CI and listed as misses in the
# verification plan; each goes in here once it passes.
TEST_TARGETS += tb-selftest
