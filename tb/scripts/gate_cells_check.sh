#!/usr/bin/env bash
# Prove a techmap of the ECP5 cells equal to the cell models of Yosys.
#
#   gate_cells_check.sh MAP WORKDIR
#
# Flip-flops and logic are proved by induction, and the distributed RAM,
# whose unreachable contents defeat induction, by a bounded check over 24
# steps from the initial state.
set -u
map=$1
work=$2
cells=/usr/local/share/yosys/ecp5/cells_sim.v
test_module=tb/top/gate_cells_test.v
mkdir -p "$work"

status=0
for mode in induction bounded; do
  if [ $mode = induction ]; then
    define=""
    prove="sat -verify -tempinduct -prove trigger 0 -set-def-inputs -maxsteps 8 miter"
  else
    define="-DWITH_RAM"
    prove="sat -verify -seq 24 -prove trigger 0 -set-def-inputs miter"
  fi
  cat > "$work/$mode.ys" <<SCRIPT
read_verilog $define $test_module
read_verilog -lib $map
hierarchy -top cells_test
techmap -autoproc -map $map
memory_map
rename cells_test gate
design -stash gate

read_verilog $define $test_module
read_verilog -DNO_INCLUDES $cells
hierarchy -top cells_test
flatten
proc
memory_map
rename cells_test gold

design -copy-from gate -as gate gate
async2sync
miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter
hierarchy -top miter
$prove
SCRIPT
  if TMPDIR=/tmp yosys -q -l "$work/$mode.log" "$work/$mode.ys" > /dev/null 2>&1; then
    echo "cell map $map, $mode: equal to the models of Yosys"
  else
    echo "cell map $map, $mode: FAILED (log $work/$mode.log)"
    status=1
  fi
done
exit $status
