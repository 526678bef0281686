# Fit engine: lint, the generated leverage tables, and one engine synthesized,
# placed and routed out of context

ENGINE_BUILD := build/engine
ENGINE_UNIT_RTL   := rtl/pkg/trkfit_pkg.sv $(sort $(wildcard rtl/engine/*.sv))
ENGINE_SEEDS ?= 1 2
ENGINE_FREQ  ?= 120

.PHONY: engine-lint engine-tables engine-synth engine-ooc

engine-lint:
	@mkdir -p $(ENGINE_BUILD)
	verilator --lint-only -Wall flow/engine/lint.vlt --top-module fit_engine $(ENGINE_UNIT_RTL)
	verilator --lint-only -Wall flow/engine/lint.vlt --top-module table_port $(ENGINE_UNIT_RTL)
	iverilog -g2012 -o $(ENGINE_BUILD)/lint.vvp -s fit_engine -s table_port $(ENGINE_UNIT_RTL)

# The leverage and weight tables come from the model's geometry
engine-tables:
	@mkdir -p $(ENGINE_BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -Imodel -o $(ENGINE_BUILD)/gen_leverage flow/engine/gen_leverage.cpp model/geometry.cpp
	$(ENGINE_BUILD)/gen_leverage rtl/engine/fit_leverage.sv

$(ENGINE_BUILD)/fit_engine.json: $(ENGINE_UNIT_RTL) flow/engine/ooc_engine.ys
	@mkdir -p $(ENGINE_BUILD)
	TMPDIR=/tmp yosys -q -l $(ENGINE_BUILD)/yosys.log flow/engine/ooc_engine.ys
	flow/engine/check_synth.py $(ENGINE_BUILD)/yosys.log

engine-synth: $(ENGINE_BUILD)/fit_engine.json

# Seeds run side by side, one core each; the report fails a run below the target
engine-ooc: $(ENGINE_BUILD)/fit_engine.json
	for seed in $(ENGINE_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --freq $(ENGINE_FREQ) --seed $$seed --threads 1 \
	    --json $(ENGINE_BUILD)/fit_engine.json \
	    --report $(ENGINE_BUILD)/ooc_seed$$seed.json \
	    --log $(ENGINE_BUILD)/ooc_seed$$seed.log > /dev/null 2>&1 & \
	done; \
	wait
	flow/engine/ooc_report.py $(ENGINE_FREQ) $(foreach s,$(ENGINE_SEEDS),$(ENGINE_BUILD)/ooc_seed$(s).log)
