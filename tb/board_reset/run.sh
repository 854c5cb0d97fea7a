#!/bin/bash
# Board reset testbench on the RTL as synthesis reads it, in Icarus
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/board_reset}
mkdir -p "$out"

# Read the design with SYNTHESIS defined, so that the PLL is the EHXPLLL model
echo "board_reset: building in icarus with SYNTHESIS defined"
if ! iverilog -g2012 -DSYNTHESIS -s board_reset_tb -o "$out/board_reset_tb.vvp" \
     tb/ecp5_cells.sv $(flow/sources.sh) tb/board_reset/board_reset_tb.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "board_reset: build failed"
  exit 1
fi

echo "board_reset: running"
vvp -n "$out/board_reset_tb.vvp" > "$out/run.log" 2>&1
grep -E "FAIL|passed|board_rst_n|phy_rst_n low" "$out/run.log"
grep -q "^board_reset_tb: [0-9]* passed, 0 failed" "$out/run.log"
