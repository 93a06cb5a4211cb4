#!/usr/bin/env bash
set -euo pipefail

unit=$1
revision=${2:-b587254}
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
source=${3:-$root/rtl/$unit.sv}
work=$root/build/formal/$unit
mkdir -p "$work"

# FROZEN AND REVISED SOURCES
git -C "$root" show "$revision:rtl/$unit.sv" > "$work/frozen.sv"
revised=("$root/rtl/tansy_arithmetic_pkg.sv" "$root/rtl/tansy_partial_products.sv" "$root/rtl/tansy_carry_save.sv" "$source")

# EQUIVALENCE
# The revised unit's partial-product and reduction instances are flattened into it. Registers
# keep their names, so equiv_make pairs them and each register input is proved on its own cone.
# Both sides are mapped to single-bit gates first, and opt_merge then merges the gates
# of the two sides that have the same type and inputs, so that SAT is left with what differs.
# Internal wires of other widths are left unpaired.
# The optimization keeps don't-care bits, because opt_dff would otherwise replace a flop whose
# input is constant by that constant and lose the flop's value in the first cycle.
rm -f "$work/pair.il" "$work"/base_case*
start=$(date +%s)
status=0
yosys -l "$work/equivalence.log" -p "
    read_slang $work/frozen.sv --top $unit
    proc
    memory
    techmap
    opt -fast -keepdc
    rename $unit frozen
    design -stash frozen

    read_slang ${revised[*]} --top $unit
    proc
    flatten
    memory
    techmap
    opt -fast -keepdc
    rename $unit revised
    design -stash revised

    design -copy-from frozen -as frozen frozen
    design -copy-from revised -as revised revised
    write_rtlil $work/pair.il
    equiv_make frozen revised equivalence
    hierarchy -top equivalence
    opt_merge
    equiv_simple -undef
    equiv_induct -undef -seq 4
    equiv_status -assert
" > "$work/equivalence.out" 2>&1 || status=$?

grep -E "^Found [0-9]+ \\\$equiv cells|Of those cells [0-9]+ are proven and [0-9]+ are unproven|Equivalence successfully proven|unproven \\\$equiv cells" "$work/equivalence.log" | sed 's/^ *//' | sort -u || true
echo "induction step: $([ $status -eq 0 ] && echo proved || echo FAILED) in $(( $(date +%s) - start )) s, log $work/equivalence.log"

# BASE CASE
# The step above assumes every pair equal in 4 cycles in a row. The bounded check gives those
# cycles from reset, so that the two together are a k-induction.
base_start=$(date +%s)
python3 "$root/formal/equivalence_base_case.py" "$work/pair.il" frozen revised --depth 5 || status=1
echo "base case in $(( $(date +%s) - base_start )) s"

echo "$unit against $revision: $([ $status -eq 0 ] && echo proved || echo FAILED) in $(( $(date +%s) - start )) s"
exit $status
