#!/usr/bin/env bash
# =============================================================================
# simulate.sh
# Four-state simulation of a bench from a file list
# =============================================================================

set -euo pipefail

# Netlists run with --gate, which turns the cells' paths and timing checks
# off, because the netlists carry no delays.
options=()
if [ "${1:-}" = --gate ]; then
  options+=(-nospecify)
  shift
fi
top=$1
list=$2
log=$3

if [ ! -f "$list" ]; then
  echo "FAIL  $top: no file list $list"
  exit 1
fi

start=$SECONDS
poppy sim -f "$list" --top "$top" --threads "${SIM_THREADS:-4}" "${options[@]}" > "$log" 2>&1 && status=0 || status=$?

grep -E '^(PASS|FAIL) ' "$log" || true
if [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
  tail -20 "$log"
  echo "FAIL  $top: the simulator stopped with status $status"
fi
if [ "$status" -eq 0 ] && ! grep -q '^PASS ' "$log"; then
  echo "FAIL  $top: no result in $log"
  status=1
fi
echo "$top: $((SECONDS - start)) s"
exit "$status"
