# One fit engine for a place-and-route run out of context
read_slang --top fit_engine rtl/pkg/trkfit_pkg.sv rtl/engine/fit_core.sv rtl/engine/fit_engine.sv rtl/engine/fit_field.sv rtl/engine/fit_leverage.sv rtl/engine/fit_result.sv
hierarchy -top fit_engine
synth_ecp5 -top fit_engine -json build/engine/fit_engine.json
tee -o build/engine/fit_engine_stat.txt stat
