#!/usr/bin/env bash
# =============================================================================
# equiv.sh
# Placed lane netlist against the RTL
# =============================================================================

set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
stages=$(realpath "$3")
tools=$(cd "$(dirname "$0")" && pwd)
kit=/opt/orfs/flow/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"

# Synthesis stages as hints, which the checker reads only from its inputs' folder
cp -r "$stages" "$work/in/stages"

# Reference without the scan outputs, with the bank as a black box
libs=()
for lib in AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
           SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz; do
  libs+=(--lib "$kit/asap7sc7p5t_$lib")
done
gatesyn ref --top ntt_lane "${libs[@]}" --blackbox fakeram_256x64 --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
  -y rtl rtl/ntt_pkg.sv rtl/ntt_roots_pkg.sv rtl/ntt_lane.sv tb/models/fakeram_256x64.sv \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# An x or an undriven net of the reference would let any value pass.
if grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  echo "equiv: the reference holds the findings above"
  exit 1
fi

# Netlist copy whose scan outputs are plain wires
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PYTHON

cd "$work"
eqcheck --config "$tools/equiv_lane.yaml" > equiv.log 2>&1 && status=0 || status=$?
tail -15 equiv.log
exit $status
