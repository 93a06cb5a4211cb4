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
# The sequencer's proof is a k-induction with its own base case. The equivalence step of the
# other units is followed by a bounded check from reset over one cycle more than its induction.
if [ -f formal/${unit}_equivalence.sby ]; then
    sby -f -d build/formal/$unit formal/${unit}_equivalence.sby
else
    rm -rf build/formal/$unit
    mkdir -p build/formal/$unit
    yosys -q -l build/formal/$unit.log -s formal/${unit}_equivalence.ys
    read -r earlier revised < <(awk '$1 == "equiv_make" { print $2, $3 }' formal/${unit}_equivalence.ys)
    python3 formal/equivalence_base_case.py build/formal/$unit/pair.il $earlier $revised --depth 5
fi
