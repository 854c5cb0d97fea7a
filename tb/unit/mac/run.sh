#!/bin/sh
# Lint mac_port and run its unit testbench in Verilator and Icarus
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/mac/unit
mkdir -p "$out"
cd "$root"
sources=$(cat tb/unit/mac/sources.txt)
cells=tb/ecp5_cells.sv
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); echo "mac unit: $2 passed"
  else failed=$((failed + 1)); echo "mac unit: $2 FAILED"; fi
}

echo "mac unit: Verilator lint"
verilator --lint-only -Wall --timing tb/unit/mac/lint.vlt -Irtl/common -Irtl/mac $cells $sources --top-module mac_port > "$out/lint.log" 2>&1
status=$?
cat "$out/lint.log"
result $status "lint"

# Run one setting: simulator, build status, RXC ppm, tx_clk ppm, edge order of the cells, command
run_setting() {
  simulator=$1 build=$2 rx_ppm=$3 tx_ppm=$4 order=$5
  shift 5
  name="$simulator RXC $rx_ppm ppm, tx_clk $tx_ppm ppm, cells in order $order"
  log="$out/${simulator}_${rx_ppm}_${order}.log"
  options=""
  [ "$order" -eq 1 ] && options="+ddr_other_order=mac_tb.dut +other_order"
  echo "mac unit: $name"
  if [ "$build" -eq 0 ]; then
    "$@" +rx_ppm=$rx_ppm +tx_ppm=$tx_ppm $options > "$log" 2>&1
    grep -E 'phase|FAIL|checks' "$log"
    grep -q '^mac_tb: PASS' "$log"
    result $? "$name"
  else
    result 1 "$name"
  fi
}

echo "mac unit: Verilator build"
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module mac_tb -Itb/unit \
  -Mdir "$out/obj" -o mac_tb $cells $sources tb/unit/mac/mac_tb.sv > "$out/verilator_build.log" 2>&1
build=$?
result $build "Verilator build"

# Run the cells in the assumed edge order at both drifts, and in the other order
run_setting Verilator $build 100 -100 0 "$out/obj/mac_tb"
run_setting Verilator $build -100 100 0 "$out/obj/mac_tb"
run_setting Verilator $build -100 100 1 "$out/obj/mac_tb"

echo "mac unit: Icarus build"
iverilog -g2012 -Itb/unit -o "$out/mac_tb.vvp" -s mac_tb $cells $sources tb/unit/mac/mac_tb.sv > "$out/icarus_build.log" 2>&1
build=$?
grep -v 'sorry: constant selects' "$out/icarus_build.log"
result $build "Icarus build"
run_setting Icarus $build -100 100 0 vvp -n "$out/mac_tb.vvp"
run_setting Icarus $build 100 -100 1 vvp -n "$out/mac_tb.vvp"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
