# Unit benches of the control block and the Ethernet port

TB_CE_BUILD := build/tb-ctrl-eth
TB_CE_RUN := tb/scripts/run_test.sh
TB_CE_MAIN := tb/common/tb_sim_main.cpp
TB_CE_VERILATOR := verilator --cc --exe --build --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

TB_CE_PKGS := rtl/pkg/trkfit_pkg.sv rtl/ctrl/ctrl_crc_pkg.sv
TB_CTRL_RTL := $(TB_CE_PKGS) $(filter-out $(TB_CE_PKGS),$(sort $(wildcard rtl/ctrl/*.sv))) \
               rtl/top/top_reset_sync.sv sim/prims/USRMCLK.sv
TB_ETH_RTL := $(TB_CE_PKGS) rtl/ctrl/ctrl_sync.sv rtl/ctrl/ctrl_async_fifo.sv $(sort $(wildcard rtl/eth/*.sv)) \
              rtl/top/top_rgmii.sv rtl/top/top_reset_sync.sv sim/prims/IDDRX1F.sv sim/prims/ODDRX1F.sv

TB_CTRL_SRCS := $(TB_CTRL_RTL) tb/common/tb_pkg.sv tb/common/tb_spi_flash.sv tb/unit/tb_ctrl.sv
TB_ETH_SRCS := $(TB_ETH_RTL) tb/common/tb_pkg.sv tb/unit/tb_eth.sv

.PHONY: tb-ctrl tb-ctrl-poll tb-ctrl-load-time tb-ctrl-page-buffer tb-ctrl-fault tb-eth tb-eth-fault tb-eth-reset-access \
        tb-eth-reset-first

# A missing source fails the run with the closing line, even when an older
# simulator is still on disk
TB_CE_CHECK = for file in $(1); do [ -f $$file ] || { echo "$$file: missing"; echo "0 passed, 1 failed"; exit 1; }; done

# One bench: folder, top module, sources, extra options
define tb_ce_bench
$(TB_CE_BUILD)/$(1)/sim: $(wildcard $(3)) $(TB_CE_MAIN)
	@$$(call TB_CE_CHECK,$(3))
	@mkdir -p $$(@D)
	$(TB_CE_VERILATOR) -CFLAGS "-O1 -DVL_USER_FINISH -DTB_TOP=V$(2)" $(4) --top-module $(2) -Mdir $$(@D) -o sim \
	  $(3) $(TB_CE_MAIN) > $$(@D)/build.log 2>&1 || \
	  { grep -E "%Error|error" $$(@D)/build.log | head -20; echo "0 passed, 1 failed"; exit 1; }
endef

$(eval $(call tb_ce_bench,ctrl,tb_ctrl,$(TB_CTRL_SRCS),))
$(eval $(call tb_ce_bench,eth,tb_eth,$(TB_ETH_SRCS),))

tb-ctrl: $(TB_CE_BUILD)/ctrl/sim
	$(TB_CE_RUN) 300 $(TB_CE_BUILD)/ctrl/run.log $<

# The poll timeout takes 1.6 s of simulated time, about six minutes
tb-ctrl-poll: $(TB_CE_BUILD)/ctrl/sim
	$(TB_CE_RUN) 900 $(TB_CE_BUILD)/ctrl/poll.log $< +case=poll

# A boot that reads both table copies, timed against the specification's 7.4 ms
tb-ctrl-load-time: $(TB_CE_BUILD)/ctrl/sim
	$(TB_CE_RUN) 300 $(TB_CE_BUILD)/ctrl/load-time.log $< +case=load_time

# The main case with the page buffer's contents checked after host writes
tb-ctrl-page-buffer: $(TB_CE_BUILD)/ctrl/sim
	$(TB_CE_RUN) 300 $(TB_CE_BUILD)/ctrl/page.log $< +case=page

tb-eth: $(TB_CE_BUILD)/eth/sim
	$(TB_CE_RUN) 300 $(TB_CE_BUILD)/eth/run.log $<

# An Ethernet reset while a register access is open, then a new request
tb-eth-reset-access: $(TB_CE_BUILD)/eth/sim
	$(TB_CE_RUN) 300 $(TB_CE_BUILD)/eth/reset-access.log $< +case=reset_access

# A frame whose preamble reaches the receive MAC in the first cycle after its reset
tb-eth-reset-first: $(TB_CE_BUILD)/eth/sim
	$(TB_CE_RUN) 300 $(TB_CE_BUILD)/eth/reset-first.log $< +case=reset_first

# Each bench must fail when one expectation is wrong on purpose, and the
# check that fails must be the one that reads it
TB_CE_FAULT = $(TB_CE_RUN) --expect-fail $(1) $(2).log $(3) +fault=expect > $(2).txt; rc=$$?; \
  head -n -1 $(2).txt; \
  if [ $$rc -eq 0 ] && grep -q "FAIL: $(4)" $(2).log; then echo "1 passed, 0 failed"; \
  else echo "no failure of \"$(4)\" in $(2).log"; echo "0 passed, 1 failed"; exit 1; fi

tb-ctrl-fault: $(TB_CE_BUILD)/ctrl/sim
	@$(call TB_CE_FAULT,300,$(TB_CE_BUILD)/ctrl/fault,$<,boot: tables hold copy A)

tb-eth-fault: $(TB_CE_BUILD)/eth/sim
	@$(call TB_CE_FAULT,300,$(TB_CE_BUILD)/eth/fault,$<,example request)

# Coverage builds of both benches, run by tb-coverage in mk/tb.mk
$(eval $(call tb_bench,$(TB_COV_NAME)/ctrl,tb_ctrl,$(TB_CTRL_SRCS),--coverage-line))
$(eval $(call tb_bench,$(TB_COV_NAME)/eth,tb_eth,$(TB_ETH_SRCS),--coverage-line))

TEST_TARGETS += tb-ctrl tb-ctrl-fault tb-eth tb-eth-fault tb-ctrl-load-time tb-ctrl-page-buffer \
                tb-eth-reset-access tb-eth-reset-first
