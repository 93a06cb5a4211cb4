#!/usr/bin/env bash
# usage: formal/revision_equivalence.sh UNIT REVISION, for a revision whose units import the arithmetic package
# SOURCE=FILE takes the revised unit from FILE instead of rtl/.
set -euo pipefail

unit=$1
revision=$2
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
work=$root/build/formal/${unit}_$revision${SOURCE:+_$(basename "$SOURCE" .sv)}
mkdir -p "$work"

# EARLIER AND REVISED SOURCES
git -C "$root" show "$revision:rtl/tansy_arithmetic_pkg.sv" > "$work/earlier_pkg.sv"
git -C "$root" show "$revision:rtl/$unit.sv" > "$work/earlier.sv"
earlier=("$work/earlier_pkg.sv")
for helper in tansy_partial_products tansy_carry_save; do
    if git -C "$root" cat-file -e "$revision:rtl/$helper.sv" 2>/dev/null; then
        git -C "$root" show "$revision:rtl/$helper.sv" > "$work/earlier_$helper.sv"
        earlier+=("$work/earlier_$helper.sv")
    fi
done
earlier+=("$work/earlier.sv")
revised=("$root/rtl/tansy_arithmetic_pkg.sv" "$root/rtl/tansy_partial_products.sv" "$root/rtl/tansy_carry_save.sv" "${SOURCE:-$root/rtl/$unit.sv}")

# EQUIVALENCE
# The same steps as equivalence.sh, with the package and helper modules of each side read beside
# its unit and flattened into it.
# The optimization keeps don't-care bits, because opt_dff would otherwise replace a flop whose
# input is constant by that constant and lose the flop's value in the first cycle.
rm -f "$work/pair.il" "$work"/base_case*
start=$(date +%s)
status=0
yosys -l "$work/equivalence.log" -p "
    read_slang ${earlier[*]} --top $unit
    proc
    flatten
    memory
    techmap
    opt -fast -keepdc
    rename $unit earlier
    design -stash earlier

    read_slang ${revised[*]} --top $unit
    proc
    flatten
    memory
    techmap
    opt -fast -keepdc
    rename $unit revised
    design -stash revised

    design -copy-from earlier -as earlier earlier
    design -copy-from revised -as revised revised
    write_rtlil $work/pair.il
    equiv_make earlier revised equivalence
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
python3 "$root/formal/equivalence_base_case.py" "$work/pair.il" earlier revised --depth 5 || status=1
echo "base case in $(( $(date +%s) - base_start )) s"

echo "$unit against $revision: $([ $status -eq 0 ] && echo proved || echo FAILED) in $(( $(date +%s) - start )) s"
exit $status
