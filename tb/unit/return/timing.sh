#!/usr/bin/env bash
# Synthesize the return path alone and time it out of context
set -eu
cd "$(dirname "$0")/../../.."
out=build/return/timing
mkdir -p "$out"
rtl="rtl/dpf_pkg.sv rtl/common/ram_sdp.sv rtl/common/skid_buffer.sv rtl/return/selection_encoder.sv rtl/return/return_framer.sv rtl/return/return_path.sv"

echo "== synth_ecp5 -nowidelut"
yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS $rtl --top return_path; synth_ecp5 -nowidelut -top return_path -json $out/return_path.json; tee -o $out/stat.txt stat"
grep -E 'LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4|PFUMX|cells' "$out/stat.txt"

# Run the seeds side by side, because nextpnr uses one core
for seed in ${SEEDS:-1 2 3}; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 133 \
    --seed "$seed" --json "$out/return_path.json" --report "$out/report_$seed.json" \
    > "$out/nextpnr_$seed.log" 2>&1 &
done
wait

for seed in ${SEEDS:-1 2 3}; do
  echo "== nextpnr seed $seed"
  grep -E "Device utilisation|TRELLIS_COMB|TRELLIS_FF|DP16KD" "$out/nextpnr_$seed.log" | tail -4
done

# Fail when any seed misses 133 MHz
bash flow/ooc_verdict.sh $(for seed in ${SEEDS:-1 2 3}; do echo "$out/nextpnr_$seed.log"; done)
