#!/usr/bin/env bash
# Time the return path out of context on nine seeds at a commit, with an optional patch
set -u
commit=${1:?usage: run.sh COMMIT [PATCH]}
patch=${2:-}
repo=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
[ -z "$patch" ] || patch=$(realpath "$patch")
work=$(mktemp -d /tmp/return-seeds.XXXXXX)

# Export the commit and apply the trial form
echo "== export $commit${patch:+ with $(basename "$patch")} to $work"
git -C "$repo" archive "$commit" | tar -x -C "$work"
if [ -n "$patch" ]; then
  patch -s -d "$work" -p1 < "$patch" || { echo "FAIL patch does not apply"; exit 1; }
fi

# Run the unit's own timing script, which runs the seeds side by side
cd "$work"
SEEDS=${SEEDS:-"1 2 3 4 5 6 7 8 9"} bash tb/unit/return/timing.sh
status=$?
echo "== figures by seed"
for seed in ${SEEDS:-1 2 3 4 5 6 7 8 9}; do
  figure=$(grep "Max frequency for clock 'clk'" "build/return/timing/nextpnr_$seed.log" | tail -1 | awk '{print $7}')
  echo "seed $seed: ${figure:-none} MHz"
done
exit $status
