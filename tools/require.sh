#!/bin/sh
# ----------------------------------------------------------------------------
# require.sh : fails when a tool of the flow is not installed
# ----------------------------------------------------------------------------
status=0
for command in signoff gatesyn laypnr eqcheck poppy verilator openroad yosys sby; do
    if ! command -v "$command" > /dev/null; then
        echo "missing tool: $command"
        status=1
    fi
done
exit $status
