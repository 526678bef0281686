`verilator_config
// The package's field functions each use only part of their word
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/trkfit_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/trkfit_pkg.sv"
// Table bits [17:0] hold the q/p coefficient, which only the field upgrade reads
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine_lean/fit_engine.sv" -match "*tbl_rd_data*"
// The generated file holds the table package and the ROM that uses it
lint_off -rule DECLFILENAME -file "*rtl/engine_lean/lean_tables.sv"
// Each pipeline stage uses only some fields of the item tag or the solve step
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine_lean/lean_layer.sv" -match "*'tag*"
// The layer constants are looked up three times, each time for some of the fields
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine_lean/lean_layer.sv" -match "*'lc_*"
// Port A of the table ROM reads only leverage entries, which are eight bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine_lean/lean_leverage.sv" -match "*rom_data_a*"
// The multiplier's cascade ports, unused controls and extra outputs are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/engine_lean/lean_mult.sv"
lint_off -rule PINMISSING -file "*rtl/engine_lean/lean_mult.sv"
// The multiplier model only stands in for the cell here
lint_off -file "*sim/prims/MULT18X18D.sv"
