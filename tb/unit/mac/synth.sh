#!/bin/sh
# Synthesize and time mac_port out of context
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/mac/synth}
mkdir -p "$out"
cd "$root"
sources=$(tr "\n" " " < tb/unit/mac/sources.txt)
# slang reads the black boxes itself, so that it knows the DELAYG parameters
primitives=$(yosys-config --datdir)/ecp5/cells_bb.v

echo "synth: yosys synth_ecp5 on mac_port"
yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS $sources $primitives --top mac_port; synth_ecp5 -nowidelut -top mac_port -json $out/mac_port.json; tee -o $out/stat.txt stat"

# Out of context there are no pads, so the DDR cells become fabric flops on the same edge
echo "synth: yosys with fabric stand-ins for the DDR cells"
yosys -q -l "$out/yosys_ooc.log" -p "read_slang -D SYNTHESIS $sources $primitives --top mac_port; techmap -autoproc -map tb/unit/mac/io_cells_ooc.v; synth_ecp5 -nowidelut -top mac_port -json $out/mac_port_ooc.json"

# Place and route the seeds side by side, one core each
seeds=${SEEDS:-${SEED:-1 2 3}}
for seed in $seeds; do
  echo "synth: nextpnr-ecp5 out of context, seed $seed"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --json "$out/mac_port_ooc.json" --pre-pack tb/unit/mac/clocks.py --seed "$seed" \
    --report "$out/report_$seed.json" -l "$out/nextpnr_$seed.log" -q > /dev/null 2>&1 &
done
wait

# Fail when any clock misses its target on any seed
exec bash "$root/flow/ooc_verdict.sh" $(for seed in $seeds; do echo "$out/nextpnr_$seed.log"; done)
