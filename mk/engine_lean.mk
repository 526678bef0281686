# Lean fit engine: lint, its generated tables, and one engine synthesized,
# placed and routed out of context

LEAN_BUILD := build/engine-lean
LEAN_RTL   := rtl/pkg/trkfit_pkg.sv rtl/engine_lean/lean_tables.sv rtl/engine_lean/lean_solve.sv \
              rtl/engine_lean/lean_layer.sv rtl/engine_lean/lean_leverage.sv rtl/engine_lean/fit_engine.sv
LEAN_SEEDS ?= 1 2
LEAN_FREQ  ?= 120
LEAN_COMB  ?= 4000
LEAN_MULT  ?= 8
LEAN_EBR   ?= 3

.PHONY: engine-lean-lint engine-lean-tables engine-lean-synth engine-lean-ooc

$(LEAN_BUILD)/lean_gen: rtl/engine_lean/lean_gen.cpp model/geometry.cpp model/fit_fixed.cpp
	@mkdir -p $(LEAN_BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -Imodel -o $@ $^

# The committed tables must be exactly what the generator writes now
engine-lean-lint: $(LEAN_BUILD)/lean_gen
	$(LEAN_BUILD)/lean_gen $(LEAN_BUILD)/lean_tables.sv
	cmp $(LEAN_BUILD)/lean_tables.sv rtl/engine_lean/lean_tables.sv
	verilator --lint-only -Wall rtl/engine_lean/lint.vlt --top-module fit_engine $(LEAN_RTL)
	iverilog -g2012 -o $(LEAN_BUILD)/lint.vvp -s fit_engine $(LEAN_RTL)

engine-lean-tables: $(LEAN_BUILD)/lean_gen
	$(LEAN_BUILD)/lean_gen rtl/engine_lean/lean_tables.sv

# Multipliers and EBRs are counted after synthesis, logic cells after packing
$(LEAN_BUILD)/fit_engine.json: $(LEAN_RTL)
	@mkdir -p $(LEAN_BUILD)
	TMPDIR=/tmp yosys -q -l $(LEAN_BUILD)/yosys.log \
	  -p "read_slang --top fit_engine $(LEAN_RTL)" \
	  -p "synth_ecp5 -top fit_engine -json $@" \
	  -p "tee -o $(LEAN_BUILD)/fit_engine_stat.txt stat"
	@awk '/MULT18X18D/ {m = $$1} /DP16KD/ {e = $$1} /\$$/ && /^ +[0-9]+ +\$$/ {u++} \
	  END {printf "MULT18X18D %d (at most %d), DP16KD %d (at most %d)\n", m, $(LEAN_MULT), e, $(LEAN_EBR); \
	       if (m == "" || m > $(LEAN_MULT) || e > $(LEAN_EBR) || u > 0) exit 1}' $(LEAN_BUILD)/fit_engine_stat.txt \
	  || { rm -f $@; echo "engine-lean-synth: multiplier, EBR or unmapped-cell check failed"; exit 1; }

engine-lean-synth: $(LEAN_BUILD)/fit_engine.json

# Seeds run side by side, one core each; a run below the frequency or above
# the cell target fails
engine-lean-ooc: $(LEAN_BUILD)/fit_engine.json
	for seed in $(LEAN_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --freq $(LEAN_FREQ) --seed $$seed --threads 1 \
	    --json $(LEAN_BUILD)/fit_engine.json \
	    --report $(LEAN_BUILD)/ooc_seed$$seed.json \
	    --log $(LEAN_BUILD)/ooc_seed$$seed.log > /dev/null 2>&1 & \
	done; \
	wait
	@failed=0; for seed in $(LEAN_SEEDS); do \
	  log=$(LEAN_BUILD)/ooc_seed$$seed.log; \
	  mhz=$$(grep -o "Max frequency for clock 'clk': [0-9.]*" $$log 2>/dev/null | tail -1 | awk '{print $$NF}'); \
	  comb=$$(grep -o "TRELLIS_COMB: *[0-9]*" $$log 2>/dev/null | tail -1 | awk '{print $$NF}'); \
	  if [ -z "$$mhz" ] || [ -z "$$comb" ]; then echo "seed $$seed: no result in $$log"; failed=1; continue; fi; \
	  echo "seed $$seed: $$mhz MHz (target $(LEAN_FREQ)), $$comb TRELLIS_COMB (target $(LEAN_COMB))"; \
	  awk -v f=$$mhz -v c=$$comb 'BEGIN {exit !(f >= $(LEAN_FREQ) && c <= $(LEAN_COMB))}' || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "engine-lean-ooc: a target is missed"; exit 1; fi

TEST_TARGETS += engine-lean-lint
