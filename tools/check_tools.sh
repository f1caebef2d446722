#!/bin/bash
# Installed tools that the build needs

missing=0
for tool in signoff verilator yosys openroad klayout gatesyn laypnr poppy eqcheck; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit $missing
