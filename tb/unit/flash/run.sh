#!/bin/bash
# Build and run the flash testbenches
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${1:-build/flash/unit}
mkdir -p "$out"
failures=0
models="tb/boot_model.sv tb/flash_model.sv"
controller="rtl/mgmt/flash_spi.sv rtl/mgmt/flash_controller.sv"

run_bench() {
  local bench=$1
  shift
  local sources="$* tb/unit/flash/$bench.sv"

  # Run in Verilator
  echo "flash: $bench in verilator"
  if verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" -Itb/unit \
       -Mdir "$out/$bench-verilator" -o "$bench" $sources > "$out/$bench-verilator-build.log" 2>&1; then
    "$out/$bench-verilator/$bench" > "$out/$bench-verilator.log" 2>&1
    grep -E "^FAIL|passed|started" "$out/$bench-verilator.log"
    grep -q "^$bench: [0-9]* passed, 0 failed" "$out/$bench-verilator.log" || failures=$((failures + 1))
  else
    tail -n 20 "$out/$bench-verilator-build.log"
    failures=$((failures + 1))
  fi

  # Compile in Icarus, which the top-level testbench also uses
  echo "flash: $bench in icarus (compile only)"
  if ! iverilog -g2012 -Itb/unit -o "$out/$bench.vvp" -s "$bench" $sources > "$out/$bench-icarus-build.log" 2>&1; then
    tail -n 20 "$out/$bench-icarus-build.log"
    failures=$((failures + 1))
  fi
}

run_bench tb_flash_model $models
run_bench tb_flash_controller $models $controller

echo "flash: $failures of 4 runs failed"
exit $((failures > 0))
