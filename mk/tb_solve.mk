# Unit bench of the lean engine's shared solve unit

TB_SOLVE_BUILD := build/tb-solve
TB_SOLVE_RUN := tb/scripts/run_test.sh
TB_SOLVE_MAIN := tb/common/tb_sim_main.cpp
TB_SOLVE_VERILATOR := verilator --cc --exe --build --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

# The unit comes from TB_SOLVE_UNIT, which may name another file with the
# same module; TB_SOLVE_TAG then keeps its simulator apart. Only the lean
# engine's tables, its multiplier and the unit's own shared_* files are
# read, so that the other units of the folder never break this build.
TB_SOLVE_UNIT ?= rtl/engine_lean/shared_solve.sv
TB_SOLVE_TAG ?= unit
TB_SOLVE_SIM := $(TB_SOLVE_BUILD)/$(TB_SOLVE_TAG)/sim
TB_SOLVE_PARTS := $(filter-out rtl/engine_lean/shared_solve.sv,$(sort $(wildcard rtl/engine_lean/shared_*.sv)))
TB_SOLVE_SRCS := rtl/pkg/trkfit_pkg.sv rtl/engine_lean/lean_tables.sv tb/common/tb_pkg.sv rtl/engine_lean/lean_mult.sv \
                 $(TB_SOLVE_PARTS) $(sort $(wildcard sim/prims/*.sv)) $(TB_SOLVE_UNIT) tb/unit/tb_shared_solve.sv

# The model's DPI library, built into this bench's own folder
TB_SOLVE_MODEL := $(CURDIR)/$(TB_SOLVE_BUILD)/model
TB_SOLVE_DPI := $(TB_SOLVE_MODEL)/libtrkfit_dpi.so

$(TB_SOLVE_DPI): $(wildcard model/*.cpp model/*.hpp model/dpi/*)
	$(MAKE) -C model BUILD=$(TB_SOLVE_MODEL) dpi

# A missing source fails the run with the closing line, even when an older
# simulator is still on disk
TB_SOLVE_CHECK := for file in $(TB_SOLVE_SRCS); do \
                    [ -f $$file ] || { echo "$$file: missing"; echo "0 passed, 1 failed"; exit 1; }; done

$(TB_SOLVE_SIM): $(wildcard $(TB_SOLVE_SRCS)) $(TB_SOLVE_MAIN) $(TB_SOLVE_DPI)
	@$(TB_SOLVE_CHECK)
	@mkdir -p $(@D)
	$(TB_SOLVE_VERILATOR) -CFLAGS "-O1 -DVL_USER_FINISH -DTB_TOP=Vtb_shared_solve" \
	  -LDFLAGS "-L$(TB_SOLVE_MODEL) -ltrkfit_dpi -Wl,-rpath,$(TB_SOLVE_MODEL)" --top-module tb_shared_solve \
	  -Mdir $(@D) -o sim $(TB_SOLVE_SRCS) $(TB_SOLVE_MAIN) > $(@D)/build.log 2>&1 || \
	  { grep -E "%Error|error" $(@D)/build.log | head -20; echo "0 passed, 1 failed"; exit 1; }

.PHONY: tb-shared-solve tb-shared-solve-fault

tb-shared-solve: $(TB_SOLVE_SIM)
	@$(TB_SOLVE_CHECK)
	$(TB_SOLVE_RUN) 600 $(TB_SOLVE_BUILD)/$(TB_SOLVE_TAG)/run.log $<

# The bench must fail on one expected δ bit flipped
tb-shared-solve-fault: $(TB_SOLVE_SIM)
	@$(TB_SOLVE_CHECK)
	$(TB_SOLVE_RUN) --expect-fail 600 $(TB_SOLVE_BUILD)/$(TB_SOLVE_TAG)/fault.log $< +fault=expect

TEST_TARGETS += tb-shared-solve tb-shared-solve-fault
