#!/bin/bash
# Build and run the management, clock and lane reset testbenches in Verilator and Icarus
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${1:-build/mgmt/unit}
mkdir -p "$out"
failures=0

run_bench() {
  local bench=$1 icarus_options=$2
  shift 2
  local sources="$* tb/unit/mgmt/$bench.sv"

  echo "mgmt: $bench in verilator"
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" -Itb/unit \
       -Mdir "$out/$bench-verilator" -o "$bench" $sources > "$out/$bench-verilator-build.log" 2>&1; then
    "$out/$bench-verilator/$bench" > "$out/$bench-verilator.log" 2>&1
    grep -E "^FAIL|passed" "$out/$bench-verilator.log"
    grep -q "^$bench: [0-9]* passed, 0 failed" "$out/$bench-verilator.log" || failures=$((failures + 1))
  else
    tail -n 20 "$out/$bench-verilator-build.log"
    failures=$((failures + 1))
  fi

  echo "mgmt: $bench in icarus"
  if iverilog -g2012 -Itb/unit $icarus_options -o "$out/$bench.vvp" -s "$bench" $sources > "$out/$bench-icarus-build.log" 2>&1; then
    vvp -n "$out/$bench.vvp" > "$out/$bench-icarus.log" 2>&1
    grep -E "^FAIL|passed" "$out/$bench-icarus.log"
    grep -q "^$bench: [0-9]* passed, 0 failed" "$out/$bench-icarus.log" || failures=$((failures + 1))
  else
    tail -n 20 "$out/$bench-icarus-build.log"
    failures=$((failures + 1))
  fi
}

run_bench tb_mgmt "" rtl/dpf_pkg.sv rtl/common/sync2.sv rtl/mgmt/spi_slave.sv \
  rtl/mgmt/mdio_master.sv rtl/mgmt/mgmt_counters.sv rtl/mgmt/mgmt_regs.sv rtl/mgmt/flash_spi.sv \
  rtl/mgmt/flash_controller.sv rtl/mgmt/dpf_mgmt.sv
run_bench tb_lane_reset "" rtl/lane_reset_control.sv
run_bench tb_clocks "" rtl/common/reset_sync.sv rtl/common/sync2.sv rtl/dpf_clocks.sv

# Icarus runs a fifth of the counter cycles, for time
run_bench tb_counters "-Ptb_counters.CYCLES=40000" rtl/dpf_pkg.sv rtl/common/sync2.sv \
  rtl/mgmt/mgmt_counters.sv rtl/mgmt/mgmt_regs.sv

echo "mgmt: $failures of 8 simulator runs failed"
exit $((failures > 0))
