#!/bin/bash
# Time the bitmap with the gather, and the unpacker, each alone at 133 MHz on several seeds
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/lookup/timing}
seeds=${SEEDS:-1 2 3}
common="$root/rtl/dpf_pkg.sv $root/rtl/lookup/lookup_pkg.sv $root/rtl/common/ram_sdp.sv"
mkdir -p "$out"

synth_part() {
  local name=$1 top=$2; shift 2
  mkdir -p "$out/$name"
  echo "== $name: synth_ecp5 -nowidelut"
  yosys -q -l "$out/$name/synth.log" -p "read_slang -D SYNTHESIS $common $*; synth_ecp5 -nowidelut -top $top -json $out/$name/netlist.json; tee -o $out/$name/stat.txt stat"
}

place_part() {
  local name=$1 seed=$2
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 133 \
    --seed "$seed" --json "$out/$name/netlist.json" --report "$out/$name/report_$seed.json" \
    --log "$out/$name/pnr_$seed.log" > /dev/null 2>&1 || true
  local fmax
  fmax=$(grep 'Max frequency' "$out/$name/pnr_$seed.log" | tail -1 | sed 's/.*: //')
  echo "== $name seed $seed: ${fmax:-no timing report}"
}

synth_part bank_gather lookup_timing_top "$root/rtl/lookup/lookup_bitmap.sv" "$root/rtl/lookup/lookup_gather.sv" \
  "$root/tb/unit/lookup/timing_top.sv"
synth_part unpack lookup_unpack "$root/rtl/lookup/lookup_unpack.sv"

# Count each unit with the hierarchy kept
echo "== lookup_path: synth_ecp5 -nowidelut -noflatten"
yosys -q -l "$out/hierarchy.log" -p "read_slang -D SYNTHESIS $common $root/rtl/common/skid_buffer.sv $root/rtl/lookup/lookup_bitmap.sv $root/rtl/lookup/lookup_unpack.sv $root/rtl/lookup/lookup_gather.sv $root/rtl/lookup/lookup_path.sv; synth_ecp5 -nowidelut -noflatten -top lookup_path; tee -o $out/hierarchy_stat.txt stat"

# Run the seeds side by side, since nextpnr uses one core
for name in bank_gather unpack; do
  for seed in $seeds; do place_part "$name" "$seed" & done
done
wait

# Fail when any part misses 133 MHz on any seed
logs=$(for name in bank_gather unpack; do for seed in $seeds; do echo "$out/$name/pnr_$seed.log"; done; done)
bash "$root/flow/ooc_verdict.sh" $logs
