#!/bin/sh
# Run the evaluator unit testbench in Verilator or Icarus
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
SIM=${1:-verilator}
OUT=${OUT:-$ROOT/build/evaluator/tb_$SIM}
SEEDS=${SEEDS:-${SEED:-1 2 3}}
RANDOM_CHUNKS=${RANDOM_CHUNKS:-40}
GAPS=${GAPS:-0}
EVAL=${EVAL:-$ROOT/rtl/eval}
SOURCES="$ROOT/rtl/dpf_pkg.sv $ROOT/rtl/common/ram_sdp.sv $ROOT/rtl/common/sync_fifo.sv
  $EVAL/byte_pair_compare.sv $EVAL/like_matcher.sv $EVAL/in_probe.sv
  $EVAL/evaluator.sv $ROOT/tb/unit/evaluator/evaluator_tb.sv"
mkdir -p "$OUT"

case "$SIM" in
  verilator)
    echo "run: building with Verilator"
    verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module evaluator_tb \
      -I$ROOT/tb/unit \
      --Mdir "$OUT/obj" -o evaluator_tb $SOURCES > "$OUT/build.log" 2>&1 || { cat "$OUT/build.log"; exit 1; }
    ;;
  icarus)
    echo "run: building with Icarus"
    rm -f "$OUT/evaluator_tb.vvp"
    iverilog -g2012 -I$ROOT/tb/unit -o "$OUT/evaluator_tb.vvp" -s evaluator_tb $SOURCES > "$OUT/build.log" 2>&1 \
      || { grep -v "sorry: constant selects" "$OUT/build.log"; exit 1; }
    ;;
  *)
    echo "run: unknown simulator $SIM"; exit 1 ;;
esac

# Run one seed with a gap percentage, and fail unless its closing line reports no failure
missed=""
run_seed() {
  seed=$1 gaps=$2 name=$3
  shift 3
  echo "run: generating cases (seed $seed, $gaps% gaps)"
  python3 "$ROOT/tb/unit/evaluator/gen_cases.py" --seed "$seed" --random "$RANDOM_CHUNKS" "$@" \
    --words "$OUT/words_$name.hex" --expect "$OUT/expect_$name.txt"
  plusargs="+words=$OUT/words_$name.hex +expect=$OUT/expect_$name.txt +gaps=$gaps"
  if [ "$SIM" = verilator ]; then
    "$OUT/obj/evaluator_tb" $plusargs | tee "$OUT/sim_$name.log"
  else
    vvp -n "$OUT/evaluator_tb.vvp" $plusargs | tee "$OUT/sim_$name.log"
  fi
  if tail -n 5 "$OUT/sim_$name.log" | grep -Eq '^[0-9]+ passed, 0 failed$'; then
    echo "run: seed $seed with $gaps% gaps passed"
  else
    echo "run: seed $seed with $gaps% gaps FAILED"
    missed="$missed $name"
  fi
}

for seed in $SEEDS; do
  run_seed "$seed" "$GAPS" "$seed"
done

# Run the first seed again with gaps in the entry stream, so that the testbench's random
# idle words fall inside chunks. Gaps slow the input, so the line-rate chunks are left out.
first=${SEEDS%% *}
run_seed "$first" 30 "${first}_gaps" --quick

[ -z "$missed" ] || { echo "run: failing runs:$missed"; exit 1; }
echo "run: seeds $SEEDS, and seed $first with gaps, passed in $SIM"
