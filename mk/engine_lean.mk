# Lean fit engine: lint, its generated tables, and one engine synthesized,
# placed and routed out of context

LEAN_BUILD := build/engine-lean
LEAN_RTL   := rtl/pkg/trkfit_pkg.sv rtl/engine_lean/lean_tables.sv rtl/engine_lean/lean_mult.sv \
              rtl/engine_lean/shared_solve.sv rtl/engine_lean/lean_layer.sv rtl/engine_lean/lean_leverage.sv \
              rtl/engine_lean/fit_engine.sv
# The multipliers are MULT18X18D instances. Synthesis takes their
# declaration from the cell library and lint from the model.
LEAN_CELLS := /usr/local/share/yosys/ecp5/cells_bb.v
LEAN_PRIMS := sim/prims/MULT18X18D.sv
LEAN_SEEDS ?= 1 2
LEAN_FREQ  ?= 120
LEAN_COMB  ?= 3900
LEAN_FF    ?= 4500
LEAN_EST   ?= 3600
LEAN_MULT  ?= 8
LEAN_EBR   ?= 3

.PHONY: engine-lean-lint engine-lean-tables engine-lean-synth engine-lean-units engine-lean-ooc

$(LEAN_BUILD)/lean_gen: rtl/engine_lean/lean_gen.cpp model/geometry.cpp model/fit_fixed.cpp
	@mkdir -p $(LEAN_BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -Imodel -o $@ $^

# The committed tables must be exactly what the generator writes now
engine-lean-lint: $(LEAN_BUILD)/lean_gen
	$(LEAN_BUILD)/lean_gen $(LEAN_BUILD)/lean_tables.sv
	cmp $(LEAN_BUILD)/lean_tables.sv rtl/engine_lean/lean_tables.sv
	verilator --lint-only -Wall rtl/engine_lean/lint.vlt --top-module fit_engine $(LEAN_PRIMS) $(LEAN_RTL)
	iverilog -g2012 -o $(LEAN_BUILD)/lint.vvp -s fit_engine $(LEAN_PRIMS) $(LEAN_RTL)

engine-lean-tables: $(LEAN_BUILD)/lean_gen
	$(LEAN_BUILD)/lean_gen rtl/engine_lean/lean_tables.sv

# Multipliers and EBRs are counted after synthesis, logic cells after packing
$(LEAN_BUILD)/fit_engine.json: $(LEAN_RTL)
	@mkdir -p $(LEAN_BUILD)
	TMPDIR=/tmp yosys -q -l $(LEAN_BUILD)/yosys.log \
	  -p "read_slang --top fit_engine $(LEAN_CELLS) $(LEAN_RTL)" \
	  -p "synth_ecp5 -top fit_engine -json $@" \
	  -p "tee -o $(LEAN_BUILD)/fit_engine_stat.txt stat"
	@awk '/MULT18X18D/ {m = $$1} /DP16KD/ {e = $$1} /\$$/ && /^ +[0-9]+ +\$$/ {u++} \
	  END {printf "MULT18X18D %d (at most %d), DP16KD %d (at most %d)\n", m, $(LEAN_MULT), e, $(LEAN_EBR); \
	       if (m == "" || m > $(LEAN_MULT) || e > $(LEAN_EBR) || u > 0) exit 1}' $(LEAN_BUILD)/fit_engine_stat.txt \
	  || { rm -f $@; echo "engine-lean-synth: multiplier, EBR or unmapped-cell check failed"; exit 1; }

engine-lean-synth: $(LEAN_BUILD)/fit_engine.json

# Cells per unit: each unit synthesized alone, the engine's top as the rest
# of the whole netlist, and the estimate as LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4
LEAN_UNITS := lean_layer shared_solve lean_leverage

$(LEAN_BUILD)/unit_%_stat.txt: $(LEAN_RTL)
	@mkdir -p $(LEAN_BUILD)
	TMPDIR=/tmp yosys -q -l $(LEAN_BUILD)/unit_$*.log \
	  -p "read_slang --top $* $(LEAN_CELLS) $(LEAN_RTL)" -p "synth_ecp5 -top $*" -p "tee -q -o $@ stat"

engine-lean-units: $(LEAN_UNITS:%=$(LEAN_BUILD)/unit_%_stat.txt) $(LEAN_BUILD)/fit_engine.json
	@awk 'FNR == 1 {n++; unit[n] = FILENAME; sub(/.*unit_/, "", unit[n]); sub(/_stat.txt$$/, "", unit[n])} \
	  $$2 == "LUT4" {v[n, 1] = $$1} $$2 == "CCU2C" {v[n, 2] = $$1} \
	  $$2 == "TRELLIS_DPR16X4" {v[n, 3] = $$1} $$2 == "TRELLIS_FF" {v[n, 4] = $$1} \
	  END {unit[n] = "fit_engine (rest)"; unit[n + 1] = "whole engine"; \
	       for (k = 1; k <= 4; k++) v[n + 1, k] = v[n, k]; \
	       for (i = 1; i < n; i++) for (k = 1; k <= 4; k++) v[n, k] -= v[i, k]; \
	       printf "%-18s %6s %6s %8s %6s %8s\n", "unit", "LUT4", "CCU2C", "DPR16X4", "FF", "estimate"; \
	       for (i = 1; i <= n + 1; i++) printf "%-18s %6d %6d %8d %6d %8d\n", unit[i], v[i, 1], v[i, 2], v[i, 3], \
	         v[i, 4], v[i, 1] + 2 * v[i, 2] + 4 * v[i, 3]}' \
	  $(LEAN_UNITS:%=$(LEAN_BUILD)/unit_%_stat.txt) $(LEAN_BUILD)/fit_engine_stat.txt

# Seeds run side by side, one core each. The run fails when nextpnr does not
# finish (a failed route still prints the placer's frequency), below the
# frequency, above the packed logic-cell or flip-flop target, or above the
# estimate of logic cells from synthesis (LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4).
engine-lean-ooc: $(LEAN_BUILD)/fit_engine.json
	for seed in $(LEAN_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --freq $(LEAN_FREQ) --seed $$seed --threads 1 \
	    --json $(LEAN_BUILD)/fit_engine.json \
	    --report $(LEAN_BUILD)/ooc_seed$$seed.json \
	    --log $(LEAN_BUILD)/ooc_seed$$seed.log > /dev/null 2>&1 & \
	done; \
	wait
	@failed=0; \
	est=$$(awk '$$2 == "LUT4" {l = $$1} $$2 == "CCU2C" {c = $$1} $$2 == "TRELLIS_DPR16X4" {d = $$1} \
	  END {if (l != "") print l + 2 * c + 4 * d}' $(LEAN_BUILD)/fit_engine_stat.txt); \
	if [ -z "$$est" ]; then echo "no LUT4 count in $(LEAN_BUILD)/fit_engine_stat.txt"; failed=1; \
	else echo "synthesis: $$est estimated logic cells (target $(LEAN_EST))"; [ $$est -le $(LEAN_EST) ] || failed=1; fi; \
	for seed in $(LEAN_SEEDS); do \
	  log=$(LEAN_BUILD)/ooc_seed$$seed.log; \
	  if ! grep -q "Program finished normally" $$log 2>/dev/null; then \
	    echo "seed $$seed: nextpnr did not finish, see $$log"; failed=1; continue; fi; \
	  mhz=$$(grep -o "Max frequency for clock 'clk': [0-9.]*" $$log 2>/dev/null | tail -1 | awk '{print $$NF}'); \
	  comb=$$(grep -o "TRELLIS_COMB: *[0-9]*" $$log 2>/dev/null | tail -1 | awk '{print $$NF}'); \
	  ff=$$(grep -o "TRELLIS_FF: *[0-9]*" $$log 2>/dev/null | tail -1 | awk '{print $$NF}'); \
	  if [ -z "$$mhz" ] || [ -z "$$comb" ] || [ -z "$$ff" ]; then echo "seed $$seed: no result in $$log"; failed=1; continue; fi; \
	  echo "seed $$seed: $$mhz MHz (target $(LEAN_FREQ)), $$comb TRELLIS_COMB (target $(LEAN_COMB)), $$ff TRELLIS_FF (target $(LEAN_FF))"; \
	  awk -v f=$$mhz -v c=$$comb -v r=$$ff 'BEGIN {exit !(f >= $(LEAN_FREQ) && c <= $(LEAN_COMB) && r <= $(LEAN_FF))}' || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "engine-lean-ooc: a target is missed"; exit 1; fi

TEST_TARGETS += engine-lean-lint
