#!/bin/sh
# Synthesize one unit and time it out of context at 133 MHz
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
top=$1
out=$2
shift 2
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"
cd "$root"

echo "ooc: yosys synth_ecp5 on $top"
yosys -q -l "$out/yosys.log" -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang -D SYNTHESIS $* --top $top; synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/stat.txt stat"
grep -E 'LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD' "$out/stat.txt" | tail -n 5

# Place and route the seeds side by side at 133 MHz, one core each, with a
# unit's own clock targets where it has clocks slower than core_clk
prepack=""
if [ -n "${OOC_CLOCKS:-}" ]; then prepack="--pre-pack $OOC_CLOCKS"; fi
for seed in $seeds; do
  echo "ooc: nextpnr-ecp5 out of context, seed $seed"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 133 \
    $prepack --json "$out/$top.json" --seed "$seed" --report "$out/report_$seed.json" \
    -l "$out/nextpnr_$seed.log" -q > /dev/null 2>&1 &
done
wait

# Fail when any clock misses its target on any seed
exec bash "$root/flow/ooc_verdict.sh" $(for seed in $seeds; do echo "$out/nextpnr_$seed.log"; done)
