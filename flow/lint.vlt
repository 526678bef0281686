`verilator_config

// Vendor cell declarations are empty, so every port looks unused
lint_off -file "/usr/local/share/yosys/*"

// The package's field accessors each read one slice of their word argument
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/trkfit_pkg.sv" -match "*function variable*"

// Shared constants of the package are not all used by every unit
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/trkfit_pkg.sv"
