# Input links and output link: lint, synthesis, and place and route of the receiver and the output link

LINKS_BUILD ?= build/links
LINKS_SEED ?= 1
LINKS_COMMON := rtl/pkg/trkfit_pkg.sv rtl/common/async_fifo_commit.sv rtl/common/crc32_d32.sv \
  rtl/common/enc8b10b.sv $(sort $(wildcard rtl/common/sync_*.sv))
LINKS_RX := $(LINKS_COMMON) rtl/common/dec8b10b.sv $(sort $(wildcard rtl/link/link_*.sv))
LINKS_TX := $(LINKS_COMMON) rtl/outlink/out_link.sv $(sort $(wildcard rtl/outlink/outlink_*.sv))
LINKS_RX_PRIMS := $(addprefix sim/prims/,DELAYF.sv IDDRX2F.sv ECLKSYNCB.sv CLKDIVF.sv ECLKBRIDGECS.sv)
LINKS_TX_PRIMS := $(addprefix sim/prims/,DELAYF.sv ODDRX2F.sv DP16KD.sv)
LINKS_CELLS := /usr/local/share/yosys/ecp5/cells_bb.v
LINKS_VERILATOR := verilator --lint-only -Wall --timing --timescale 1ns/1ps rtl/link/link_lint.vlt

.PHONY: links-lint links-synth links-clock-controls links-ooc outlink-timing

links-lint:
	@mkdir -p $(LINKS_BUILD)
	$(LINKS_VERILATOR) --top-module link_rx $(LINKS_RX) $(LINKS_RX_PRIMS)
	$(LINKS_VERILATOR) --top-module out_link $(LINKS_TX) $(LINKS_TX_PRIMS)
	iverilog -g2012 -o $(LINKS_BUILD)/link_rx.vvp -s link_rx $(LINKS_RX) $(LINKS_RX_PRIMS)
	iverilog -g2012 -o $(LINKS_BUILD)/out_link.vvp -s out_link $(LINKS_TX) $(LINKS_TX_PRIMS)

TEST_TARGETS += links-lint

# The receiver is placed without its I/O cells, which need pins, so the
# unit run alone is link_core. The output link's RAMs are DP16KD instances,
# which only the model in sim/prims declares.
$(LINKS_BUILD)/link_core.json: $(LINKS_RX)
	@mkdir -p $(LINKS_BUILD)
	TMPDIR=/tmp yosys -q -l $(LINKS_BUILD)/link_core_yosys.log \
	  -p "read_slang $(LINKS_RX) --top link_core; synth_ecp5 -top link_core -json $@; tee -q -o $(LINKS_BUILD)/link_core_stat.txt stat"

$(LINKS_BUILD)/out_link.json: $(LINKS_TX) sim/prims/DP16KD.sv
	@mkdir -p $(LINKS_BUILD)
	TMPDIR=/tmp yosys -q -l $(LINKS_BUILD)/out_link_yosys.log \
	  -p "read_slang $(LINKS_CELLS) sim/prims/DP16KD.sv $(LINKS_TX) --top out_link; synth_ecp5 -top out_link -json $@; tee -q -o $(LINKS_BUILD)/out_link_stat.txt stat"

links-synth: $(LINKS_BUILD)/link_core.json $(LINKS_BUILD)/out_link.json

# The receiver with its I/O cells, synthesized only for the check of the
# pins that act without a clock edge. Its divider, edge clock stop and
# gearbox resets must each come straight from a flip-flop, because a LUT
# decode can glitch while its inputs change.
$(LINKS_BUILD)/link_rx.json: $(LINKS_RX)
	@mkdir -p $(LINKS_BUILD)
	TMPDIR=/tmp yosys -q -l $(LINKS_BUILD)/link_rx_yosys.log \
	  -p "read_slang $(LINKS_CELLS) $(LINKS_RX) --top link_rx; synth_ecp5 -top link_rx -json $@"

links-clock-controls: $(LINKS_BUILD)/link_rx.json
	flow/clock_controls.py $< --require CLKDIVF.RST --require ECLKSYNCB.STOP --require IDDRX2F.RST

TEST_TARGETS += links-clock-controls

# rx_sclk 150 MHz and fit_clk 90 MHz, each with a third of margin. nextpnr
# fails when a clock misses, and the figures are printed either way.
links-ooc: $(LINKS_BUILD)/link_core.json
	printf 'ctx.addClock("rx_sclk", 200)\nctx.addClock("fit_clk", 120)\n' > $(LINKS_BUILD)/ooc_clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed $(LINKS_SEED) --threads 1 \
	  --json $< --pre-pack $(LINKS_BUILD)/ooc_clocks.py \
	  --report $(LINKS_BUILD)/link_core_ooc.json --log $(LINKS_BUILD)/link_core_ooc.log > /dev/null 2>&1; \
	status=$$?; \
	grep -E "Total LUT4s|Total DFFs|DP16KD:" $(LINKS_BUILD)/link_core_ooc.log; \
	grep -E "Max frequency" $(LINKS_BUILD)/link_core_ooc.log | tail -2; \
	exit $$status

# The output link needs its pins for the ODDRX2F cells, so it is placed in a
# wrapper with its bank 2 pins and PLL 2 at 4/3 of its rates (tx_sclk at
# 200 MHz, fit_clk at 133 MHz). Each seed keeps its own log and report.
OUTLINK_WRAP := flow/outlink/ol_wrap.sv
OUTLINK_LPF := flow/outlink/ol_wrap.lpf

$(LINKS_BUILD)/ol_wrap.json: $(LINKS_TX) sim/prims/DP16KD.sv $(OUTLINK_WRAP)
	@mkdir -p $(LINKS_BUILD)
	TMPDIR=/tmp yosys -q -l $(LINKS_BUILD)/ol_wrap_yosys.log \
	  -p "read_slang $(LINKS_CELLS) sim/prims/DP16KD.sv $(LINKS_TX) $(OUTLINK_WRAP) --top ol_wrap; synth_ecp5 -top ol_wrap -json $@; tee -q -o $(LINKS_BUILD)/ol_wrap_stat.txt stat"

outlink-timing: $(LINKS_BUILD)/ol_wrap.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed $(LINKS_SEED) --threads 1 \
	  --json $< --lpf $(OUTLINK_LPF) \
	  --report $(LINKS_BUILD)/ol_wrap_s$(LINKS_SEED).json --log $(LINKS_BUILD)/ol_wrap_s$(LINKS_SEED).log > /dev/null 2>&1; \
	status=$$?; \
	grep -E "Total LUT4s|Total DFFs|DP16KD:" $(LINKS_BUILD)/ol_wrap_s$(LINKS_SEED).log; \
	grep -E "Max frequency" $(LINKS_BUILD)/ol_wrap_s$(LINKS_SEED).log | tail -2; \
	exit $$status
