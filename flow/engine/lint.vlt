`verilator_config
// The package's field accessors each use part of their word
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/trkfit_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/trkfit_pkg.sv"
// Table bits [17:0] hold the q/p coefficient, which only the field upgrade reads
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/fit_engine.sv" -match "*tbl_rd_data*"
lint_off -rule DECLFILENAME
