`verilator_config

// Vendor cell declarations are empty, so every port looks unused
lint_off -file "/usr/local/share/yosys/*"

// The package's field accessors each read one slice of their word argument
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/trkfit_pkg.sv" -match "*function variable*"

// Shared constants of the package are not all used by every unit
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/trkfit_pkg.sv"

// PLL outputs and feedback taps that the clock plan does not use
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/top_clocks.sv"

// Reset synchronizer flops take their power-up value from the declaration
lint_off -rule PROCASSINIT -file "*rtl/top/top_reset_sync.sv"

// Cell models stand in for vendor declarations here and are linted alone
// by lint-prims
lint_off -file "*sim/prims/*"
