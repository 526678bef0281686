`verilator_config
// shared package and primitive models
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/trkfit_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/trkfit_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*sim/prims/*"
// derived clocks and delay taps in the models change in the active region on purpose
lint_off -rule BLKSEQ -file "*sim/prims/CLKDIVF.sv"
lint_off -rule BLKSEQ -file "*sim/prims/DELAYF.sv"
// retained pointers and synchronizer state take their power-up value from the declaration
lint_off -rule PROCASSINIT -file "*rtl/common/*"
lint_off -rule PROCASSINIT -file "*rtl/link/*"
lint_off -rule PROCASSINIT -file "*rtl/outlink/*"
// outputs left open on purpose, such as the FIFO's address taps
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/outlink/*"
lint_off -rule PROCASSINIT -file "*sim/prims/*"
lint_off -rule UNUSEDPARAM -file "*sim/prims/*"
lint_off -rule ZERODLY -file "*sim/prims/DELAYF.sv"
// timestamps are kept in steps of eight cycles
lint_off -rule UNUSEDSIGNAL -file "*rtl/outlink/out_link.sv" -match "*rec_tstamp*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/outlink/out_link.sv" -match "*now*"
