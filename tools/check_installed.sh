#!/usr/bin/env bash
# Every command that the build and the checks call must be on PATH.
missing=0
for tool in make python3 verilator yosys openroad sta klayout signoff gatesyn laypnr poppy eqcheck; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "tools: $tool is not installed"
        missing=1
    fi
done
exit $missing
