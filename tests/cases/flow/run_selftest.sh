#!/usr/bin/env bash
# Each flow check is run on a bad input and must fail with the expected message
set -u
cd "$(dirname "$0")/../../.."
out=build/flow/selftest
mkdir -p "$out"
iodb=/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
failures=0

expect_fail() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$out/$name.txt" 2>&1; then
    echo "selftest $name: check passed a bad input"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$out/$name.txt"; then
    echo "selftest $name: failed without '$pattern'"
    failures=$((failures + 1))
  else
    echo "selftest $name: caught"
  fi
}

lpf_case() {
  local name=$1 pattern=$2 expression=$3
  sed -E "$expression" constr/trkfit.lpf > "$out/$name.lpf"
  if cmp -s constr/trkfit.lpf "$out/$name.lpf"; then
    echo "selftest $name: edit not applied"
    failures=$((failures + 1))
    return
  fi
  expect_fail "$name" "$pattern" scripts/check_lpf.py "$out/$name.lpf" \
    --top rtl/top/trkfit_top.sv --iodb "$iodb" --clocks flow/clocks.txt
}

# Constraints
lpf_case link_clk_not_pclk "is not a PCLK input" 's/"link_clk\[0\]" SITE "H2"/"link_clk[0]" SITE "K3"/'
lpf_case lvds_out_on_b "true LVDS outputs need an A/B pair" 's/"out_data\[1\]" SITE "D18"/"out_data[1]" SITE "E17"/'
lpf_case wrong_bank "expected \[6\]" 's/"link_data\[0\]" SITE "J4"/"link_data[0]" SITE "L16"/'
lpf_case pair_clash "already used by" 's/"link_throttle\[0\]" SITE "K4"/"link_throttle[0]" SITE "J5"/'
lpf_case no_termination "without DIFFRESISTOR" 's/(IOBUF PORT "link_data\[5\]" IO_TYPE=LVDS) DIFFRESISTOR=100/\1/'
lpf_case missing_port "no LOCATE" '/"eth_rx_ctl" SITE/d'
lpf_case no_frequency "no FREQUENCY" '/FREQUENCY NET "fit_clk"/d'

# Place-and-route check
cases=tests/cases/flow
expect_fail pnr_slow_clock "fit_clk: 85.00 MHz, target 90.00 MHz" flow/check_pnr.py \
  --log $cases/pnr_good.log --report $cases/report_slow.json --crossings $cases/crossings_good.json --clocks $cases/clocks.txt
expect_fail pnr_missing_clock "ctrl_clk: not in nextpnr's fmax table" flow/check_pnr.py \
  --log $cases/pnr_good.log --report $cases/report_no_ctrl.json --crossings $cases/crossings_good.json --clocks $cases/clocks.txt
expect_fail pnr_hold "hold: 3 violations" flow/check_pnr.py \
  --log $cases/pnr_hold.log --report $cases/report_good.json --crossings $cases/crossings_good.json --clocks $cases/clocks.txt
expect_fail pnr_bad_crossing "NOT A SYNCHRONIZER" flow/check_pnr.py \
  --log $cases/pnr_good.log --report $cases/report_good.json --crossings $cases/crossings_bad.json --clocks $cases/clocks.txt
expect_fail pnr_wrong_eclk "plan says bank 6 ECLK0" flow/check_pnr.py \
  --log $cases/pnr_wrong_eclk.log --report $cases/report_good.json --crossings $cases/crossings_good.json --clocks $cases/clocks.txt

expect_fail pnr_unheld_source "NOT A SYNCHRONIZER" flow/check_pnr.py \
  --log $cases/pnr_good.log --report $cases/report_good.json --crossings $cases/crossings_unheld.json --clocks $cases/clocks.txt

expect_fail pnr_lut_control "LOGIC BEFORE THE PIN" flow/check_pnr.py \
  --log $cases/pnr_good.log --report $cases/report_good.json --crossings $cases/crossings_lut_control.json --clocks $cases/clocks.txt
expect_fail pnr_undeclared_control "UNDECLARED CONTROL" flow/check_pnr.py \
  --log $cases/pnr_good.log --report $cases/report_good.json --crossings $cases/crossings_undeclared_control.json --clocks $cases/clocks.txt
expect_fail pnr_hard_undeclared "NOT A SYNCHRONIZER" flow/check_pnr.py \
  --log $cases/pnr_good.log --report $cases/report_good.json --crossings $cases/crossings_hard_undeclared.json --clocks $cases/clocks.txt
expect_fail pnr_unclassified_pin "UNCLASSIFIED PIN" flow/check_pnr.py \
  --log $cases/pnr_good.log --report $cases/report_good.json --crossings $cases/crossings_unclassified.json --clocks $cases/clocks.txt

# The crossing trace itself, on a small routed design whose divider reset is
# a LUT decode and whose ECLKSYNCB stop is a register
rm -f "$out/lut_control.json" "$out/lut_control_crossings.json"
yosys -q -p "read_verilog -sv $cases/lut_control.sv; synth_ecp5 -top lut_control -json $out/lut_control.json" \
  > "$out/lut_control_synth.txt" 2>&1
CROSSINGS_OUT=$out/lut_control_crossings.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 --seed 1 \
  --json $out/lut_control.json --lpf $cases/lut_control.lpf --post-route flow/crossings.py \
  -l $out/lut_control_pnr.log > /dev/null 2>&1
expect_fail pnr_traced_lut_control "u_clkdiv.RST \[CLKDIVF\].*via 1 LUT  LOGIC BEFORE THE PIN" flow/check_pnr.py \
  --crossings-only --crossings $out/lut_control_crossings.json --clocks $cases/lut_control_clocks.txt \
  --synchronizers $cases/lut_control_sync.txt
if grep -q "stop -> u_eclksync.STOP \[ECLKSYNCB\].*ns  ok" "$out/pnr_traced_lut_control.txt"; then
  echo "selftest pnr_traced_register_control: passed"
else
  echo "selftest pnr_traced_register_control: the register-driven STOP was not traced as direct"
  failures=$((failures + 1))
fi

expect_fail pack_over_full "TRELLIS_COMB: 90000 used, the device has 83640" flow/check_pnr.py \
  --pack-only --log $cases/pack_over_full.log --clocks $cases/clocks.txt

# Clock-start controls in a netlist
clock_require="--require CLKDIVF.RST --require ECLKSYNCB.STOP --require IDDRX2F.RST"

clock_case() {
  local name=$1 pattern=$2 expression=$3
  sed -E "$expression" $cases/clock_controls_good.json > "$out/$name.json"
  if cmp -s $cases/clock_controls_good.json "$out/$name.json"; then
    echo "selftest $name: edit not applied"
    failures=$((failures + 1))
    return
  fi
  expect_fail "$name" "$pattern" flow/clock_controls.py "$out/$name.json" $clock_require
}

clock_case clock_stop_from_lut "ECLKSYNCB.STOP of u_eclksync: net stop_decode is driven by LUT4 stop_lut" \
  's/"STOP": \[ 7 \]/"STOP": [ 14 ]/'
clock_case clock_reset_from_port "CLKDIVF.RST of u_clkdiv: net next_reset comes from port next_reset" \
  's/"RST": \[ 6 \]/"RST": [ 4 ]/'
clock_case clock_reset_tied "IDDRX2F.RST: not found driven by a signal" 's/"RST": \[ 6 \]/"RST": [ "0" ]/g'
clock_case clock_reset_undriven "IDDRX2F.RST of u_iddr: undriven" 's/"RST": \[ 6 \], "ALIGNWD"/"RST": [ "x" ], "ALIGNWD"/'
expect_fail clock_no_pin "no pin that acts without a clock edge was found" \
  flow/clock_controls.py $cases/clock_controls_none.json
expect_fail clock_not_json "cannot read" flow/clock_controls.py $cases/pnr_good.log $clock_require
expect_fail clock_no_netlist "cannot read" flow/clock_controls.py "$out/no_such_netlist.json" $clock_require

# Lint of one area
lint_case="verilator --lint-only -Wall -Wno-fatal --top-module lint_warn $cases/lint_warn.sv"
expect_fail lint_own_warning "UNUSEDSIGNAL" flow/lint_area.py --area case --owns $cases -- $lint_case
expect_fail lint_unowned_warning "0 warnings in its own files, 1 without an owner" \
  flow/lint_area.py --area case --owns $cases/other -- $lint_case
expect_fail lint_no_tool "cannot run" flow/lint_area.py --area case --owns $cases -- no-such-verilator

# The good inputs must pass, or the cases above prove nothing
expect_pass() {
  local name=$1
  shift
  if "$@" > "$out/$name.txt" 2>&1; then
    echo "selftest $name: passed"
  else
    echo "selftest $name: good input failed"
    failures=$((failures + 1))
  fi
}

expect_pass pnr_good flow/check_pnr.py --log $cases/pnr_good.log --report $cases/report_good.json \
  --crossings $cases/crossings_good.json --clocks $cases/clocks.txt
expect_pass pnr_held_source flow/check_pnr.py --log $cases/pnr_good.log --report $cases/report_good.json \
  --crossings $cases/crossings_held.json --clocks $cases/clocks.txt
expect_pass clock_from_flip_flops flow/clock_controls.py $cases/clock_controls_good.json $clock_require
expect_pass pnr_control_and_hard_cell flow/check_pnr.py --log $cases/pnr_good.log --report $cases/report_good.json \
  --crossings $cases/crossings_control_good.json --clocks $cases/clocks.txt
expect_pass lint_other_area flow/lint_area.py --area case --owns $cases/other --others $cases -- $lint_case

# Content stamps
expect_fail stamp_missing_input "is missing" scripts/stamp.py "$out/stamp" -- "$out/no_such_file"

echo "$failures selftest failures"
[ "$failures" -eq 0 ]
