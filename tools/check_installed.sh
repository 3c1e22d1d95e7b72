#!/bin/bash
# Installed tools of the flow

# Report each tool that the flow runs and that is missing, and fail if any is
missing=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator yosys klayout python3 make awk sha256sum; do
    if ! command -v "$tool" > /dev/null; then
        echo "tools: $tool is not installed"
        missing=1
    fi
done
exit $missing
