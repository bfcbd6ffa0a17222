#!/usr/bin/env bash
# Faulty correlation inputs
set -euo pipefail

work=${1:?usage: correlation_bad.sh FOLDER}
rm -rf "$work"
mkdir -p "$work"

# Write a small set of good inputs
# Ten endpoints on each side at both corners, the flow 0.01 ns above sign-off.
write_good() {
    local root=$1
    mkdir -p "$root/flow"
    local mode corner folder side role endpoint slack
    for mode in func shift; do
        for corner in ss_100C_1v60 ff_n40C_1v95; do
            folder=$root/signoff/timing/$mode/$corner
            mkdir -p "$folder"
            for side in max min; do
                role=$([[ $side == max ]] && echo setup || echo hold)
                for endpoint in 0 1 2 3 4 5 6 7 8 9; do
                    slack=0.$((endpoint + 10))
                    printf 'slack\t%s\t%s\t0\t%s\tu_reg[%d]/D\tu_start/Q\n' "$side" "$role" "$slack" "$endpoint"
                done
                printf 'worst\t%s\t0.10\n' "$side"
            done > "$folder/sta.tsv"
            echo end >> "$folder/sta.tsv"
        done
        for corner in slow fast; do
            for side in max min; do
                role=$([[ $side == max ]] && echo setup || echo hold)
                for endpoint in 0 1 2 3 4 5 6 7 8 9; do
                    slack=0.$((endpoint + 11))
                    printf 'slack\t%s\t%s\t%s\t0\t%s\tu_reg[%d]/D\tu_start/Q\n' "$corner" "$side" "$role" "$slack" "$endpoint"
                done
                printf 'worst\t%s\t%s\t0.11\n' "$corner" "$side"
            done
        done > "$root/flow/flow_$mode.tsv"
        echo end >> "$root/flow/flow_$mode.tsv"
    done
}

# Run the table on one set; the expected outcome is pass or fail, with a pattern for the message
failures=0
run_case() {
    local name=$1 expected=$2 pattern=$3
    local log=$work/$name.log
    echo "[correlation bad case] $name: expecting $expected"
    if python3 scripts/correlation.py --level test --flow "$work/$name/flow" --signoff "$work/$name/signoff" \
            --count 5 --out "$work/$name/out" > "$log" 2>&1; then
        outcome=pass
    else
        outcome=fail
    fi
    if [[ $outcome != "$expected" ]] || ! grep -q -E "$pattern" "$log"; then
        tail -n 5 "$log"
        echo "[correlation bad case] $name: FAILED, the table gave '$outcome' without the message '$pattern'"
        failures=$((failures + 1))
        return
    fi
    echo "[correlation bad case] $name: $(grep -E "$pattern" "$log" | head -n 1)"
}

# Check that the good set passes, so that each failure below is the fault's own
write_good "$work/good"
run_case good pass 'widest hold gap \+0\.010 ns'

# Drop the hold section of one sign-off file
write_good "$work/no_hold"
sed -i '/^slack\tmin/d; /^worst\tmin/d' "$work/no_hold/signoff/timing/shift/ff_n40C_1v95/sta.tsv"
run_case no_hold fail 'has no hold slacks'

# Cut a flow file short
write_good "$work/cut_short"
sed -i '/^end$/d' "$work/cut_short/flow/flow_func.tsv"
run_case cut_short fail 'has no end line'

# Remove one sign-off file
write_good "$work/missing_file"
rm "$work/missing_file/signoff/timing/func/ss_100C_1v60/sta.tsv"
run_case missing_file fail 'sta.tsv is missing'

# Garble one slack line
write_good "$work/unread_line"
sed -i '3s/\t0\.1[0-9]\t/\tabc\t/' "$work/unread_line/signoff/timing/func/ff_n40C_1v95/sta.tsv"
run_case unread_line fail 'cannot read'

# Rename an endpoint on the flow's side
write_good "$work/unmatched"
sed -i 's/u_reg\[0\]/u_other[0]/' "$work/unmatched/flow/flow_shift.tsv"
run_case unmatched fail 'timed on one side only'

# Give a worst line that no slack line has
write_good "$work/wrong_worst"
sed -i 's/^worst\tmin\t0\.10$/worst\tmin\t0.05/' "$work/wrong_worst/signoff/timing/func/ss_100C_1v60/sta.tsv"
run_case wrong_worst fail 'differs from its worst line'

if [[ $failures -gt 0 ]]; then
    echo "[correlation bad case] FAILED: $failures cases did not give the expected outcome"
    exit 1
fi
echo "[correlation bad case] the table passed the good set and failed on each of the six faulty sets"
