# Control block and Ethernet port: lint, and place and route of each unit alone

CTRL_BUILD := build/ctrl
CTRL_COMMON := rtl/pkg/trkfit_pkg.sv rtl/ctrl/ctrl_crc_pkg.sv rtl/ctrl/ctrl_sync.sv rtl/ctrl/ctrl_async_fifo.sv
CTRL_RTL := $(CTRL_COMMON) rtl/ctrl/ctrl_reset.sv rtl/ctrl/ctrl_fit_port.sv rtl/ctrl/ctrl_counters.sv \
  rtl/ctrl/ctrl_clock_mon.sv rtl/ctrl/ctrl_flash.sv rtl/ctrl/ctrl_regs.sv rtl/ctrl/ctrl_top.sv
ETH_RTL := $(CTRL_COMMON) rtl/eth/eth_rx_mac.sv rtl/eth/eth_rx_proto.sv rtl/eth/eth_reg_bridge.sv \
  rtl/eth/eth_local.sv rtl/eth/eth_spy_tap.sv rtl/eth/eth_tx_mac.sv rtl/eth/eth_top.sv
CTRL_SEED ?= 1

# Declaration initializers are the power-up values of the flops, so PROCASSINIT is off.
CTRL_VERILATOR := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT rtl/ctrl/ctrl_lint.vlt
CTRL_YOSYS_PRE := read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v

.PHONY: ctrl-lint ctrl-synth ctrl-ooc

TEST_TARGETS += ctrl-lint

ctrl-lint:
	@mkdir -p $(CTRL_BUILD)
	$(CTRL_VERILATOR) --top-module ctrl_top sim/prims/USRMCLK.sv $(CTRL_RTL)
	$(CTRL_VERILATOR) --top-module eth_top $(ETH_RTL)
	iverilog -g2012 -o $(CTRL_BUILD)/ctrl_lint.vvp -s ctrl_top sim/prims/USRMCLK.sv $(CTRL_RTL)
	iverilog -g2012 -o $(CTRL_BUILD)/eth_lint.vvp -s eth_top $(ETH_RTL)

$(CTRL_BUILD)/ctrl_top.json: $(CTRL_RTL)
	@mkdir -p $(CTRL_BUILD)
	TMPDIR=/tmp yosys -q -l $(CTRL_BUILD)/ctrl_yosys.log -p "$(CTRL_YOSYS_PRE); \
	  read_slang --top ctrl_top $(CTRL_RTL); synth_ecp5 -top ctrl_top -json $@; \
	  tee -o $(CTRL_BUILD)/ctrl_stat.txt stat"

$(CTRL_BUILD)/eth_top.json: $(ETH_RTL)
	@mkdir -p $(CTRL_BUILD)
	TMPDIR=/tmp yosys -q -l $(CTRL_BUILD)/eth_yosys.log -p "$(CTRL_YOSYS_PRE); \
	  read_slang --top eth_top $(ETH_RTL); synth_ecp5 -top eth_top -json $@; \
	  tee -o $(CTRL_BUILD)/eth_stat.txt stat"

ctrl-synth: $(CTRL_BUILD)/ctrl_top.json $(CTRL_BUILD)/eth_top.json

# Every clock is checked a third above its own frequency. The monitored clocks run at
# 150 MHz at most. The two units run side by side, one core each.
ctrl-ooc: ctrl-synth
	printf 'ctx.addClock("ctrl_clk", 67)\nctx.addClock("fit_clk", 120)\n' > $(CTRL_BUILD)/ctrl_clocks.py
	for i in 0 1 2 3 4 5 6 7; do printf 'ctx.addClock("mon_clk[%s]", 200)\n' $$i; done >> $(CTRL_BUILD)/ctrl_clocks.py
	printf 'ctx.addClock("eth_rx_clk", 167)\nctx.addClock("eth_tx_clk", 167)\nctx.addClock("fit_clk", 120)\nctx.addClock("ctrl_clk", 67)\n' \
	  > $(CTRL_BUILD)/eth_clocks.py
	pids=""; for unit in ctrl eth; do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --seed $(CTRL_SEED) --threads 1 --json $(CTRL_BUILD)/$${unit}_top.json \
	    --pre-pack $(CTRL_BUILD)/$${unit}_clocks.py \
	    --report $(CTRL_BUILD)/$${unit}_ooc.json --log $(CTRL_BUILD)/$${unit}_ooc.log > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	fail=0; for pid in $$pids; do wait $$pid || fail=1; done; \
	for unit in ctrl eth; do \
	  grep -q "Max frequency" $(CTRL_BUILD)/$${unit}_ooc.log || fail=1; \
	  grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|Max frequency" $(CTRL_BUILD)/$${unit}_ooc.log | tail -n 12; \
	done; \
	exit $$fail
