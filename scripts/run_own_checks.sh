#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/own_checks
rm -rf "$logs"
mkdir -p "$logs"
openroad_python="openroad -no_init -no_splash -python -exit"

declare -A commands=(
    [scan_shift]="python3 scripts/run_scan_shift.py"
    [four_state]="python3 scripts/run_four_state.py"
    [accumulate_loop]="make -C flow accumulate_loop DATABASE=6_final.odb"
    [floorplan]="$openroad_python scripts/check_floorplan.py --placed build/flow/6_final.odb --chains 8"
    [timing_model]="python3 scripts/check_timing_model.py --early-and-shift"
    [antenna]="python3 scripts/check_antenna.py --threads 4"
)
order=(scan_shift four_state accumulate_loop floorplan timing_model antenna)

# CHECKS
# Every check runs at once, each to its own log, since the antenna deck alone takes over half an
# hour. The script fails on a miss that does not stand in signoff/pending under the check's own name.
declare -A jobs
for name in "${order[@]}"; do
    ${commands[$name]} >"$logs/$name.log" 2>&1 &
    jobs[$name]=$!
done

passed=0
failed=0
unlisted=()
for name in "${order[@]}"; do
    if wait "${jobs[$name]}"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (log in $logs/$name.log)"
        failed=$((failed + 1))
        if ! grep -Eq "^$name[[:space:]]" signoff/pending 2>/dev/null; then
            unlisted+=("$name")
        fi
    fi
done

echo "$passed passed, $failed failed"
if [ ${#unlisted[@]} -gt 0 ]; then
    echo "not in signoff/pending: ${unlisted[*]}"
    exit 1
fi
