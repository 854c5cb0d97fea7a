#!/bin/bash
# Run every full-size stage of a release and list the outcome of each
set -uo pipefail
cd "$(dirname "$0")/.."

build=$1
seed=$2
seeds=$3
results=$build/release/results
mkdir -p "$results"
rm -f "$results"/*

# Run one stage, log it and write its outcome to a file of its own
stage() {
  local name=$1
  shift
  echo "release: $name started $(date -u +%H:%M:%S)"
  if "$@" > "$build/release/$name.log" 2>&1; then
    echo passed > "$results/$name"
  else
    echo FAILED > "$results/$name"
    tail -n 15 "$build/release/$name.log" | sed "s/^/    $name| /"
  fi
  echo "release: $name $(cat "$results/$name") $(date -u +%H:%M:%S)"
}

# A stage whose files are not written yet fails
script_stage() {
  local name=$1 required=$2
  shift 2
  if [ -f "$required" ]; then
    stage "$name" "$@"
  else
    echo "FAILED (not built: $required is missing)" > "$results/$name"
    echo "release: $name $(cat "$results/$name")"
  fi
}

# Implementation: synthesis, packing, every seed side by side, bitstream
implementation() {
  stage synth make -s synth BUILD="$build"
  stage pack make -s pack BUILD="$build"
  local pids=() n
  for n in $seeds; do
    stage "pnr-seed$n" make -s pnr SEED="$n" BUILD="$build" &
    pids+=($!)
  done
  wait "${pids[@]}"
  for n in $seeds; do
    grep -E "^timing:|^hold:|MISSED" "$build/release/pnr-seed$n.log" | sed "s/^/    seed $n| /"
  done

  # Pack the committed seed only when it routed, since make would place it again otherwise
  if [ "$(cat "$results/pnr-seed$seed")" = passed ]; then
    stage bitstream make -s bitstream SEED="$seed" BUILD="$build"
    script_stage flash-image flow/flash_image.sh make -s flash-image SEED="$seed" BUILD="$build"
  else
    echo "FAILED (seed $seed did not pass place and route)" > "$results/bitstream"
    echo "FAILED (seed $seed did not pass place and route)" > "$results/flash-image"
  fi
  for n in $seeds; do
    script_stage "io-budget-seed$n" scripts/io_budget.py python3 scripts/io_budget.py \
      --report "$build/pnr/seed$n/report.json" --sdf "$build/pnr/seed$n/routed.sdf" \
      --netlist "$build/pnr/seed$n/routed.json" \
      --lpf constraints/dpf.lpf --output "$build/release/io_budget-seed$n.txt"
  done
}

# Wall-clock limit of each full-length case in seconds, under the release's
# own load. Release 1.0 ran string_dictionary_full (81.6 ms simulated) alone
# in 1,042 s. In a release run of 23018e7 beside the four seeds, the CI suite
# and other simulations, nullable_strings_full took 4,455 s,
# latency_after_longest_chunk_full 4,307 s, line_rate_1bit_full 498 s and
# narrow_pages_full 348 s, and string_dictionary_full reached 71.2 of its
# 81.7 ms in 4,000 s, which puts it at about 4,600 s. In the release run of
# a7b7ea0 nullable_1bit_full took 1,314 s. latency_after_long_nullable_full took
# 443 s beside a CI run and four other simulations, and
# latency_after_longest_nullable_full 5,035 s beside the release run of c3f8ab4.
# That run stopped line_rate_1bit_full at its limit of 900 s, and on 52ad55b,
# beside a CI run, it took 1,089 s and narrow_pages_full 779 s. The same run
# stopped string_dictionary_full at its limit of 7,500 s with 71.9 of its
# 81.7 ms simulated, which puts it at about 8,500 s. Every limit is at least 1.6 times
# the slowest measured time. latency_after_run_pages_full took 108 s on 2dfefc1
# beside one other simulation, and gets 600 s for the release's load.
# mixed_host_frames_full took 815 s on 85d0b28 and 791 s with held entries, alone
# on a machine with a load of 30 to 40 on 15 cores. The release run of 67a0bcf
# stopped line_rate_1bit_full at its limit of 1,800 s beside the four seeds and
# four other simulations, so it gets 1.6 times 1,829 s. In the release run of
# 798f8f4, beside the four seeds, the coverage run and the CI stage at a load of up
# to 40, string_dictionary_full took 13,062 s and latency_after_longest_nullable_full
# 7,868 s, and latency_after_longest_chunk_full and nullable_strings_full reached
# 43.6 of about 50.2 ms and 45.1 of about 54.6 ms simulated in 7,200 s, which puts
# them at about 8,300 and 8,700 s. Each gets 1.6 times that. A case without a
# measured time gets the largest limit until it has one.
declare -A FULL_LIMITS=(
  [string_dictionary_full]=20900
  [nullable_1bit_full]=2400
  [latency_after_long_nullable_full]=1500
  [latency_after_longest_nullable_full]=12600
  [nullable_strings_full]=14000
  [latency_after_longest_chunk_full]=13300
  [line_rate_1bit_full]=3000
  [narrow_pages_full]=1300
  [latency_after_run_pages_full]=600
  [mixed_host_frames_full]=2400
)
FULL_LIMIT_UNMEASURED=20900

# Run every full-length case as a stage of its own, longest first, five at a time, so
# that the four long cases start together
full_runs() {
  local cases name limit running=0
  cases=$(python3 scripts/run_tb.py --list | awk '$1 ~ /_full$/ {print $1}')
  if [ -z "$cases" ]; then
    echo "FAILED (scripts/run_tb.py lists no full-length case)" > "$results/full-runs"
    return
  fi
  for name in $(for name in $cases; do
      echo "${FULL_LIMITS[$name]:-$FULL_LIMIT_UNMEASURED} $name"
    done | sort -k1,1nr -k2 | cut -d' ' -f2); do
    limit=${FULL_LIMITS[$name]:-}
    if [ -z "$limit" ]; then
      limit=$FULL_LIMIT_UNMEASURED
      echo "release: $name has no measured time, so it runs with the largest limit, $limit s"
    fi
    if [ "$running" -ge 5 ]; then
      wait -n
      running=$((running - 1))
    fi
    script_stage "full-$name" scripts/run_tb.py \
      python3 scripts/run_tb.py "$name" --parallel 3 --wall-limit "$limit" &
    running=$((running + 1))
  done
  wait
}

# Simulation: full-length runs, coverage, gate-level smoke, four-state run
simulation() {
  full_runs
  script_stage four-state scripts/run_tb.py python3 scripts/run_tb.py --sim icarus
  script_stage ooc flow/ooc.sh nice -n 10 bash flow/ooc.sh "$build"
}

mkdir -p "$build/release"
stage lint make -s lint BUILD="$build"

# Run the implementation, then the CI suite through the CI entry point, which
# installs the Python packages that the model and script tests need, in a
# build folder of its own and at a lower priority. Run beside the seeds, the
# coverage run and the full-length runs in the release run of 4b825a9, the
# CI suite's flash cases, its lookup and return units and its synthesis hit
# their wall limits.
{
  implementation
  stage test env CI_BUILD="$build/ci" nice -n 10 bash .ci/run
} &
implementation_pid=$!
# Run the simulations beside the implementation
simulation &
simulation_pid=$!
script_stage coverage flow/coverage.sh bash flow/coverage.sh "$build" &
coverage_pid=$!
wait "$coverage_pid"
# Give the gate-level smoke 1.6 times the 3,376 s of its run in the release of 4b825a9
script_stage gate-smoke scripts/run_tb.py python3 scripts/run_tb.py --gate --sim icarus smoke --wall-limit 5400
wait "$implementation_pid" "$simulation_pid"

failed=0
total=0
echo "release summary:"
for file in "$results"/*; do
  name=$(basename "$file")
  outcome=$(cat "$file")
  echo "  $name: $outcome"
  total=$((total + 1))
  [ "$outcome" = passed ] || failed=$((failed + 1))
done
echo "$((total - failed)) passed, $failed failed"
exit $((failed > 0))
