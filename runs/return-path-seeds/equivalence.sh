#!/usr/bin/env bash
# Prove a patched return framer equal to the framer of its base commit
set -eu
commit=${1:?usage: equivalence.sh COMMIT PATCH}
patch=$(realpath "${2:?usage: equivalence.sh COMMIT PATCH}")
repo=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
work=$(mktemp -d /tmp/return-equivalence.XXXXXX)

# Export the commit twice and patch one copy
echo "== export $commit and apply $(basename "$patch") in $work"
mkdir "$work/gold" "$work/gate"
git -C "$repo" archive "$commit" rtl | tar -x -C "$work/gold"
git -C "$repo" archive "$commit" rtl | tar -x -C "$work/gate"
patch -s -d "$work/gate" -p1 < "$patch"
sed 's/^module return_framer/module gold_framer/' "$work/gold/rtl/return/return_framer.sv" > "$work/gold_framer.sv"
sed 's/^module return_framer/module gate_framer/' "$work/gate/rtl/return/return_framer.sv" > "$work/gate_framer.sv"

# Stand a small register in for the frame buffer. Both sides drive it, and its read data
# mixes every write input, so a difference in what is written reaches the outputs.
cat > "$work/ram_stub.sv" <<'STUB'
module ram_sdp #(parameter int WIDTH = 8, parameter int DEPTH = 16) (
  input  logic clk, input logic write_en, input logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0] write_data, input logic read_en,
  input  logic [$clog2(DEPTH)-1:0] read_addr, output logic [WIDTH-1:0] read_data);
  always_ff @(posedge clk)
    if (read_en) read_data <= write_data ^ WIDTH'({write_en, write_addr, read_addr});
endmodule
STUB

# Match flops by name and prove every output and next state equal
echo "== equivalence of return_framer"
yosys -q -l "$work/equiv.log" -p "
  read_slang -D SYNTHESIS $work/gold/rtl/dpf_pkg.sv $work/ram_stub.sv $work/gold_framer.sv $work/gate_framer.sv --top gold_framer --top gate_framer
  proc; memory -nordff; memory_map; opt_clean
  async2sync
  equiv_make gold_framer gate_framer equiv
  hierarchy -top equiv
  equiv_simple -seq 2
  equiv_induct -seq 2
  tee -o $work/status.txt equiv_status" > /dev/null
grep -E "Found|Unproven" "$work/status.txt"
if grep -q "Of those cells [0-9]* are proven and 0 are unproven" "$work/status.txt"; then
  echo "PASS return_framer of $(basename "$patch") equals $commit"
else
  echo "FAIL return_framer of $(basename "$patch") differs from $commit or is not proven"
  exit 1
fi
