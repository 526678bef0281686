# Directed benches for cases found by review

TB_REVIEW_BUILD := build/tb4
TB_REVIEW_RUN := tb/scripts/run_test.sh
TB_REVIEW_MAIN := tb/common/tb_sim_main.cpp
TB_REVIEW_VERILATOR := verilator --cc --exe --build --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

TB_REVIEW_RTL := rtl/pkg/trkfit_pkg.sv $(sort $(wildcard rtl/common/*.sv))

TB_RESTART_SRCS := $(TB_REVIEW_RTL) $(sort $(wildcard rtl/merge/*.sv)) tb/common/tb_pkg.sv tb/unit/tb_merger_restart.sv
TB_OUT_LINK_SRCS := $(TB_REVIEW_RTL) $(sort $(wildcard rtl/outlink/*.sv)) \
                    sim/prims/DP16KD.sv sim/prims/ODDRX2F.sv sim/prims/DELAYF.sv \
                    tb/common/tb_pkg.sv tb/common/tb_link_sink.sv tb/unit/tb_out_link.sv

.PHONY: tb-merger-restart tb-merger-restart-fault tb-out-link tb-out-link-fault

# A missing source fails the run with the closing line, even when an older
# simulator is still on disk
TB_REVIEW_CHECK = for file in $(1); do [ -f $$file ] || { echo "$$file: missing"; echo "0 passed, 1 failed"; exit 1; }; done

# The merger is built at -O0 with split files, because g++ takes many minutes
# over it at -O1, and the bench runs in seconds either way
$(TB_REVIEW_BUILD)/restart/sim: $(wildcard $(TB_RESTART_SRCS)) $(TB_REVIEW_MAIN)
	@$(call TB_REVIEW_CHECK,$(TB_RESTART_SRCS))
	@mkdir -p $(@D)
	$(TB_REVIEW_VERILATOR) -CFLAGS "-O0 -DVL_USER_FINISH -DTB_TOP=Vtb_merger_restart" --output-split 20000 \
	  --top-module tb_merger_restart -Mdir $(@D) -o sim $(TB_RESTART_SRCS) $(TB_REVIEW_MAIN) > $(@D)/build.log 2>&1 || \
	  { grep -E "%Error|error" $(@D)/build.log | head -20; echo "0 passed, 1 failed"; exit 1; }

$(TB_REVIEW_BUILD)/outlink/sim: $(wildcard $(TB_OUT_LINK_SRCS)) $(TB_REVIEW_MAIN)
	@$(call TB_REVIEW_CHECK,$(TB_OUT_LINK_SRCS))
	@mkdir -p $(@D)
	$(TB_REVIEW_VERILATOR) -CFLAGS "-O1 -DVL_USER_FINISH -DTB_TOP=Vtb_out_link" \
	  --top-module tb_out_link -Mdir $(@D) -o sim $(TB_OUT_LINK_SRCS) $(TB_REVIEW_MAIN) > $(@D)/build.log 2>&1 || \
	  { grep -E "%Error|error" $(@D)/build.log | head -20; echo "0 passed, 1 failed"; exit 1; }

tb-merger-restart: $(TB_REVIEW_BUILD)/restart/sim
	@$(call TB_REVIEW_CHECK,$(TB_RESTART_SRCS))
	$(TB_REVIEW_RUN) 600 $(TB_REVIEW_BUILD)/restart/run.log $<

tb-out-link: $(TB_REVIEW_BUILD)/outlink/sim
	@$(call TB_REVIEW_CHECK,$(TB_OUT_LINK_SRCS))
	$(TB_REVIEW_RUN) 900 $(TB_REVIEW_BUILD)/outlink/run.log $<

# Each bench must fail when one expectation is wrong on purpose, and the
# check that fails must be the one that reads it
TB_REVIEW_FAULT = $(TB_REVIEW_RUN) --expect-fail $(1) $(2).log $(3) +fault=expect > $(2).txt; rc=$$?; \
  head -n -1 $(2).txt; \
  if [ $$rc -eq 0 ] && grep -q "FAIL: $(4)" $(2).log; then echo "1 passed, 0 failed"; \
  else echo "no failure of \"$(4)\" in $(2).log"; echo "0 passed, 1 failed"; exit 1; fi

tb-merger-restart-fault: $(TB_REVIEW_BUILD)/restart/sim
	@$(call TB_REVIEW_FAULT,600,$(TB_REVIEW_BUILD)/restart/fault,$<,restart: event 9234 trailer)

tb-out-link-fault: $(TB_REVIEW_BUILD)/outlink/sim
	@$(call TB_REVIEW_FAULT,900,$(TB_REVIEW_BUILD)/outlink/fault,$<,no trailer flagged late)

TEST_TARGETS += tb-merger-restart tb-merger-restart-fault tb-out-link tb-out-link-fault
