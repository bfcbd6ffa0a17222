#!/usr/bin/env bash
# Expected findings of the clock insertion check on the slowed tree
set -euo pipefail

fault_log=${1:?usage: clock_insertion_bad.sh FAULT_LOG CHECK_LOG}
log=${2:?usage: clock_insertion_bad.sh FAULT_LOG CHECK_LOG}
register=$(sed -n 's/^fault: \(.*\) clocked through .*/\1/p' "$fault_log")
if [[ -z $register ]]; then
    echo "[clock check bad case] no fault was made, see $fault_log"
    exit 1
fi

missing=0
if grep -qF "FAIL insertion/limit: latest" "$log" && grep -F "FAIL insertion/limit: latest" "$log" | grep -qF " at $register/CLK,"; then
    echo "[clock check bad case] found: $register is the latest register and over the limit"
else
    echo "[clock check bad case] missing: $register as the latest register over the limit"
    missing=$((missing + 1))
fi
if grep -q '^PASS insertion/clocked' "$log"; then
    echo "[clock check bad case] found: every register still reached by the clock"
else
    echo "[clock check bad case] missing: the count of clocked registers"
    missing=$((missing + 1))
fi
if ! grep -q '^CHECK [0-9]* passed, [1-9][0-9]* failed' "$log"; then
    echo "[clock check bad case] the check did not finish with its summary"
    missing=$((missing + 1))
fi

echo "clock check bad case: $(( 3 - missing )) passed, $missing failed"
[[ $missing == 0 ]]
