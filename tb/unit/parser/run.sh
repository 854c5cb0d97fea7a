#!/usr/bin/env bash
# Parser unit checks: lint, both simulators and planted faults
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_BUILD:-$root/build/parser/unit}
mkdir -p "$out"

passed=0
failed=0
declare -A pid_sim
declare -a pid_fault
rtl="$root/rtl/dpf_pkg.sv $root/rtl/common/ram_sdp.sv $root/rtl/parser/banked_fifo.sv $root/rtl/common/skid_buffer.sv"
tb=$root/tb/unit/parser/tb_parser.sv
waivers=$root/tb/unit/parser/lint.vlt

report() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

for tool in verilator iverilog vvp yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "unit: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

echo "unit: Verilator lint"
verilator --lint-only -Wall $waivers $rtl $root/rtl/parser/parser.sv --top-module parser \
  > "$out/lint.log" 2>&1
report $? "Verilator lint -Wall"

echo "unit: yosys read_slang"
yosys -q -p "read_slang -D SYNTHESIS $rtl $root/rtl/parser/parser.sv --top parser" \
  > "$out/slang.log" 2>&1
report $? "yosys read_slang"

# Build and run the testbench against one copy of the parser
simulate() {
  local name=$1 source=$2 simulator=$3
  local dir=$out/$name
  mkdir -p "$dir"
  if [ "$simulator" = verilator ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $waivers $rtl "$source" "$tb" \
      --top-module tb_parser -I$root/tb/unit -Mdir "$dir/obj" -o tb_parser > "$dir/build.log" 2>&1 &&
      timeout 600 "$dir/obj/tb_parser" > "$dir/run.log" 2>&1
  else
    iverilog -g2012 -I$root/tb/unit -o "$dir/tb_parser.vvp" $rtl "$source" "$tb" > "$dir/build.log" 2>&1 &&
      timeout 600 vvp -n "$dir/tb_parser.vvp" > "$dir/run.log" 2>&1
  fi
  grep -q "^PASS parser unit testbench" "$dir/run.log" 2> /dev/null
}

# Every build and run below is independent, so they run side by side and are
# reported in order
for simulator in verilator iverilog; do
  simulate "$simulator" "$root/rtl/parser/parser.sv" "$simulator" &
  pid_sim[$simulator]=$!
done

# Planted faults, each must make the testbench fail
faults=(
  "s/if (retire \&\& synchronized) limit <= limit + 16'd1;/if (retire \&\& synchronized) limit <= limit + 16'd2;/"
  "s/control(OP_SKIP, {8'd0, ABORT_SKIPPED, skip_next})/control(OP_SKIP, {8'd0, ABORT_FLUSHED, skip_next})/"
  "s/end else if (chunk_is_open \&\& seq_equal) begin/end else if (chunk_is_open) begin/"
  "s/\&\& (!synchronized || (epoch_differs \&\& tokens_zero));/\&\& (!synchronized || epoch_differs);/"
  "s/if (chunk_frames == LAST_FRAME) begin/if (chunk_frames == 12'd4094) begin/"
  "s/+ {2'b0, delay_last \&\& (delay_parity ^ delay_count\[0\])};/;/"
  "s/page_cut   <= header_cut;/page_cut   <= first_narrow;/"
)
index=0
for fault in "${faults[@]}"; do
  index=$((index + 1))
  sed "$fault" "$root/rtl/parser/parser.sv" > "$out/parser_fault$index.sv"
  if cmp -s "$out/parser_fault$index.sv" "$root/rtl/parser/parser.sv"; then
    pid_fault[$index]=none
  else
    simulate "fault$index" "$out/parser_fault$index.sv" verilator &
    pid_fault[$index]=$!
  fi
done

for simulator in verilator iverilog; do
  echo "unit: testbench in $simulator"
  wait "${pid_sim[$simulator]}"
  result=$?
  summary=$(grep -E "checks, [0-9]+ errors" "$out/$simulator/run.log" 2> /dev/null)
  report $result "testbench in $simulator: ${summary:-no result}"
done

for index in $(seq 1 ${#faults[@]}); do
  echo "unit: planted fault $index"
  if [ "${pid_fault[$index]}" = none ]; then
    report 1 "planted fault $index: pattern no longer matches the RTL"
    continue
  fi
  if wait "${pid_fault[$index]}"; then
    report 1 "planted fault $index not caught"
  else
    first=$(grep -m1 "^FAIL" "$out/fault$index/run.log")
    report 0 "planted fault $index caught: ${first:-build or run failed}"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
