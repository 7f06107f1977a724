#!/usr/bin/env bash
# =============================================================================
# require.sh
# Checks that the implementation tools are installed
# =============================================================================

set -euo pipefail

for tool in gatesyn laypnr eqcheck poppy signoff openroad verilator; do
  command -v "$tool" > /dev/null || { echo "require: $tool is not installed"; exit 1; }
done
[ -d /opt/orfs/flow/platforms/asap7 ] || { echo "require: the ASAP7 platform is not installed"; exit 1; }
