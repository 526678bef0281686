`verilator_config
// shared package and primitive models, not ours to trim
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/trkfit_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/trkfit_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*sim/prims/*"
// FIFO status ports that a user does not need are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/eth/eth_top.sv"
