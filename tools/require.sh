#!/bin/sh
# Stops unless every tool the flow runs is installed
status=0
for command in gatesyn laypnr poppy eqcheck signoff verilator openroad sta klayout; do
    if ! command -v "$command" >/dev/null 2>&1; then
        echo "required tool $command is not installed"
        status=1
    fi
done
exit $status
