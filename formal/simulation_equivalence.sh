#!/usr/bin/env bash
# usage: formal/simulation_equivalence.sh UNIT REVISION [-G NAME=VALUE ...], with every unit below UNIT flattened into it
# SOURCE=FILE takes the revised unit from FILE instead of rtl/.
set -euo pipefail

unit=$1
revision=$2
shift 2
parameters="$*"
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
source=${SOURCE:-$root/rtl/$unit.sv}
work=$root/build/formal/${unit}_simulation_$revision$(echo "$parameters" | tr -d ' =-')${SOURCE:+_$(basename "$SOURCE" .sv)}
mkdir -p "$work/earlier" "$work/revised"

# EARLIER AND REVISED SOURCES
# Each side reads every RTL file of its own tree, so that the units below UNIT come from the same
# revision as UNIT. The SRAM wrapper is left out, because the kit's SRAM model is not read.
git -C "$root" archive "$revision" rtl | tar -x -C "$work/earlier"
cp "$root"/rtl/*.sv "$work/revised/"
cp "$source" "$work/revised/$unit.sv"
earlier=$(ls "$work"/earlier/rtl/*.sv | grep -v tansy_sram_256x32 | tr "\n" " ")
revised=$(ls "$work"/revised/*.sv | grep -v tansy_sram_256x32 | tr "\n" " ")

# EQUIVALENCE
# The kit's clock gate is read as its proof model on both sides, and the asynchronous resets are
# taken as synchronous ones, which the SAT steps can model. Registers keep their names, so
# equiv_make pairs them and each register input is proved on its own cone.
# The optimization keeps don't-care bits, because opt_dff would otherwise replace a flop whose
# input is constant by that constant and lose the flop's value in the first cycle.
rm -f "$work/pair.il" "$work"/base_case*
start=$(date +%s)
status=0
yosys -l "$work/equivalence.log" -p "
    read_slang $earlier $root/formal/clock_gate_model.sv --top $unit $parameters
    proc
    async2sync
    flatten
    memory
    techmap
    opt -fast -keepdc
    rename $unit earlier
    design -stash earlier

    read_slang $revised $root/formal/clock_gate_model.sv --top $unit $parameters
    proc
    async2sync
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

echo "$unit${parameters:+ $parameters} against $revision: $([ $status -eq 0 ] && echo proved || echo FAILED) in $(( $(date +%s) - start )) s"
exit $status
