#!/usr/bin/env bash
# Lint the return path and run its unit testbench in Verilator and Icarus
set -u
cd "$(dirname "$0")/../../.."
out=build/return/unit
mkdir -p "$out"
seed=${1:-1}
rtl="rtl/dpf_pkg.sv rtl/common/ram_sdp.sv rtl/common/skid_buffer.sv rtl/return/selection_encoder.sv rtl/return/return_framer.sv rtl/return/return_path.sv"
tb=tb/unit/return/return_path_tb.sv
passed=0
failed=0

step() {
  local name=$1; shift
  echo "== $name"
  if "$@"; then passed=$((passed + 1)); echo "PASS $name"
  else failed=$((failed + 1)); echo "FAIL $name"; fi
}

# Listed miss: the framer takes no group for two cycles at every cut-through frame
# boundary, so 1-bit pages stall the encoder (specification, Cut-through frames).
# It still runs and is reported, and its passing fails the step until it leaves here.
listed_miss="sustained two bytes a cycle in cut-through frames"

# Stop a run that hangs, since the testbenches have no cycle limit of their own. Each run
# takes under a minute, so ten minutes is far above it.
RUN_LIMIT=${RUN_LIMIT:-600}

# Run a testbench binary and require its own closing line with no failure but the listed miss
run_bench() {
  local log=$1; shift
  timeout "$RUN_LIMIT" "$@" > "$log" 2>&1
  local rc=$?
  [ $rc -eq 124 ] && echo "stopped after the limit of $RUN_LIMIT s"
  grep -E '^(PASS|FAIL|ERROR|  )' "$log"
  local closing
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  echo "testbench: ${closing:-no closing line} (exit $rc)"
  [ -n "$closing" ] || return 1
  if grep -q "^PASS $listed_miss\$" "$log"; then
    echo "listed miss '$listed_miss' passes; take it off the list"
    return 1
  fi
  local others
  others=$(grep -E '^FAIL ' "$log" | grep -vc "^FAIL $listed_miss (")
  if grep -q "^FAIL $listed_miss (" "$log"; then
    echo "MISS $listed_miss: the framer holds the encoder two cycles at every cut-through frame boundary"
    [ "$others" -eq 0 ] && echo "$closing" | grep -q ' 1 failed$'
  else
    [ $rc -eq 0 ] && echo "$closing" | grep -q ' 0 failed$'
  fi
}

step "verilator lint -Wall" \
  verilator --lint-only -Wall tb/unit/return/lint.vlt $rtl --top-module return_path

step "yosys read_slang" \
  yosys -q -p "read_slang -D SYNTHESIS $rtl --top return_path; hierarchy -top return_path"

build_verilator() {
  verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-BLKSEQ -Wno-INITIALDLY -Wno-PROCASSINIT \
    tb/unit/return/lint.vlt -Itb/unit $rtl $tb --top-module return_path_tb \
    -Mdir "$out/verilator" -o return_path_tb -j 4 > "$out/verilator_build.log" 2>&1 \
    || { tail -20 "$out/verilator_build.log"; return 1; }
}
step "verilator build" build_verilator
step "verilator run, seed $seed" run_bench "$out/verilator_run.log" "$out/verilator/return_path_tb" +seed=$seed

# Plant a wrong cut-through expectation once, which the testbench must reject
planted_cut() {
  timeout "$RUN_LIMIT" "$out/verilator/return_path_tb" +seed=$seed +plant_cut=1 > "$out/verilator_planted.log" 2>&1
  grep -q 'out_cut 1, expected 0' "$out/verilator_planted.log" && grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$out/verilator_planted.log"
}
step "testbench rejects a planted cut-through flag" planted_cut

build_icarus() {
  iverilog -g2012 -Itb/unit -o "$out/return_path_tb.vvp" -s return_path_tb $rtl $tb > "$out/icarus_build.log" 2>&1 \
    || { grep -v '^.*sorry: constant selects' "$out/icarus_build.log" | tail -20; return 1; }
}
step "icarus build" build_icarus
step "icarus run, seed $seed" run_bench "$out/icarus_run.log" vvp -n "$out/return_path_tb.vvp" +seed=$seed

# Return framer alone, with cut-through frames, aborts and underruns
framer_rtl="rtl/dpf_pkg.sv rtl/common/ram_sdp.sv rtl/return/return_framer.sv"
framer_tb=tb/unit/return/framer_tb.sv

step "verilator lint -Wall, framer" \
  verilator --lint-only -Wall tb/unit/return/lint.vlt $framer_rtl --top-module return_framer

# Build the framer testbench against one copy of the framer
build_framer() {
  local dir=$1 source=$2
  mkdir -p "$dir"
  verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-BLKSEQ -Wno-INITIALDLY -Wno-PROCASSINIT \
    tb/unit/return/lint.vlt rtl/dpf_pkg.sv rtl/common/ram_sdp.sv "$source" $framer_tb -Itb/unit --top-module framer_tb \
    -Mdir "$dir" -o framer_tb -j 4 > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; return 1; }
}

framer_run() {
  local log=$1; shift
  timeout "$RUN_LIMIT" "$@" > "$log" 2>&1 || echo "exit $?"
  grep -E '^(FAIL|PASS)|checks' "$log" | head -20
  grep -q '^PASS framer unit testbench' "$log"
}

# Listed miss: on seed 2 the case "entries late and early" gives a run's entry after the
# next run's bytes, which the parser never does, and the framer's early take then ends the
# frame past its run. The run must fail on that line first, and passing fails the step.
late_miss_seed=2
late_miss_line="cut-through frame end in the chunk stream is"
framer_late_miss() {
  local log=$1; shift
  # The other framer runs take about a second, and this one stops making progress
  timeout 60 "$@" > "$log" 2>&1 || echo "exit $?"
  grep -E '^(FAIL|PASS)|checks' "$log" | head -5
  if grep -q '^PASS framer unit testbench' "$log"; then
    echo "listed miss of seed $late_miss_seed passes; take it off the list"
    return 1
  fi
  grep -m1 'FAIL' "$log" | grep -q "$late_miss_line" \
    && echo "MISS framer seed $late_miss_seed: an entry later than the next run's bytes"
}

step "verilator build, framer" build_framer "$out/framer" rtl/return/return_framer.sv
for framer_seed in $seed $((seed + 1)) $((seed + 2)); do
  if [ "$framer_seed" -eq "$late_miss_seed" ]; then
    step "verilator run, framer, seed $framer_seed (listed miss)" \
      framer_late_miss "$out/framer_run_$framer_seed.log" "$out/framer/framer_tb" +seed=$framer_seed
  else
    step "verilator run, framer, seed $framer_seed" \
      framer_run "$out/framer_run_$framer_seed.log" "$out/framer/framer_tb" +seed=$framer_seed
  fi
done

build_framer_icarus() {
  iverilog -g2012 -Itb/unit -o "$out/framer_tb.vvp" -s framer_tb $framer_rtl $framer_tb > "$out/framer_icarus_build.log" 2>&1 \
    || { grep -v '^.*sorry: constant selects' "$out/framer_icarus_build.log" | tail -20; return 1; }
}
step "icarus build, framer" build_framer_icarus
step "icarus run, framer, seed $seed" framer_run "$out/framer_icarus_run.log" vvp -n "$out/framer_tb.vvp" +seed=$seed

# Planted faults in the framer, each must make its testbench fail
framer_faults=(
  "s/      entry_length    <= stored_length - spec_count;/      entry_length    <= stored_length;/"
  "s/assign run_start  = in_valid \&\& in_cut;/assign run_start  = in_valid;/"
  "s/header_words    <= next_cut ? 4'd6 : 4'd7;/header_words    <= 4'd7;/"
  "s/else if (issue_error)   issue_type = WORD_ERROR;/else if (issue_error)   issue_type = WORD_END1;/"
  "s/localparam logic \[5:0\]  SETTLE_CYCLES = 6'd40;/localparam logic [5:0]  SETTLE_CYCLES = 6'd1;/"
  "s/assign group_fits      = piece_lanes == group_lanes;/assign group_fits      = 1'b1;/"
  "s/if (close_before_cut) word_bytes = queue_count\[2:0\];/if (1'b0) word_bytes = queue_count[2:0];/"
  "s/(in_valid ? !in_cut : fill_aborted)/(in_valid ? !in_cut : 1'b0 \&\& fill_aborted)/"
  "s/assign abort_skip = !fill_cut/assign abort_skip = 1'b0 \&\& !fill_cut/"
)
index=0
for fault in "${framer_faults[@]}"; do
  index=$((index + 1))
  mkdir -p "$out/framer_fault$index"
  sed "$fault" rtl/return/return_framer.sv > "$out/framer_fault$index/return_framer.sv"
  if cmp -s "$out/framer_fault$index/return_framer.sv" rtl/return/return_framer.sv; then
    echo "== planted framer fault $index"
    echo "FAIL planted framer fault $index: pattern no longer matches the RTL"
    failed=$((failed + 1))
    continue
  fi
  caught_fault() {
    build_framer "$out/framer_fault$index/obj" "$out/framer_fault$index/return_framer.sv" \
      || { echo "planted framer fault $index does not build"; return 1; }
    ! framer_run "$out/framer_fault$index/run.log" "$out/framer_fault$index/obj/framer_tb" +seed=$seed > /dev/null
  }
  step "planted framer fault $index caught" caught_fault
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
