#!/usr/bin/env bash
# =============================================================================
# simulate_tb.sh
# Four-state run of the tile testbench with plusargs
# =============================================================================

set -uo pipefail

# The bench gives its delays in nanoseconds and has no timescale of its own,
# so one is set here. Without it the core clock's half period rounds to zero
# and the run stops at time 0. Netlists run with --gate, as in simulate.sh.
options=(--timescale 1ns/1ps --seed 1)
if [ "${1:-}" = --gate ]; then
  options+=(-nospecify)
  shift
fi
list=$1
log=$2
shift 2

if [ ! -f "$list" ]; then
  echo "no file list $list" > "$log"
  exit 1
fi

poppy sim -f "$list" --top ntt_tile_tb --threads "${SIM_THREADS:-4}" "${options[@]}" "$@" > "$log" 2>&1
