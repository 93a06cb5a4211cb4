#!/bin/bash
# usage: formal/run.sh UNIT, from the repository root; UNIT is sequencer, solver_read or accumulator_file
set -euo pipefail

FROZEN=b587254
unit=$1

mkdir -p build/formal

# FROZEN SOURCES
for name in sequencer accumulator_file solver; do
    git show $FROZEN:rtl/tansy_$name.sv | sed "s/^module tansy_$name\b/module tansy_${name}_frozen/" > build/formal/tansy_${name}_frozen.sv
done

# PROOF
if [ -f formal/${unit}_equivalence.sby ]; then
    sby -f -d build/formal/$unit formal/${unit}_equivalence.sby
else
    yosys -q -l build/formal/$unit.log -s formal/${unit}_equivalence.ys
fi
