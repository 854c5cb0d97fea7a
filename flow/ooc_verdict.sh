#!/bin/bash
# Judge out-of-context nextpnr logs by the last frequency line of each clock
set -uo pipefail

status=0
for log in "$@"; do
  lines=$(grep -E "Max frequency for clock" "$log" 2>/dev/null)
  if [ -z "$lines" ]; then
    echo "verdict: $log FAILED, no frequency line"
    status=1
    continue
  fi

  # Keep the last line of each clock, since placement prints an estimate first
  finals=$(echo "$lines" | sed -E "s/.*clock +'([^']+)'.*/\1/" | sort -u | while read -r clock; do
    echo "$lines" | grep -E "clock +'$clock'" | tail -n 1
  done)
  if echo "$finals" | grep -qv "PASS at"; then
    echo "verdict: $log FAILED"
    status=1
  else
    echo "verdict: $log passed"
  fi
  echo "$finals" | sed -E "s/^(Info|ERROR|Warning): //; s/^/  /"
done
exit $status
