#!/usr/bin/env bash
# the synthesis, layout, simulation and equivalence tools, and what the checks call beside them
set -euo pipefail
missing=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator python3 make; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
