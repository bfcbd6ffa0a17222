#!/usr/bin/env bash
# Expected findings of the floorplan check on the faulty case
set -euo pipefail

log=${1:?usage: check_floorplan_bad.sh LOG}
expected=(
    "FAIL settings/utilization"
    "FAIL settings/signal_layers"
    "FAIL settings/clock_layers"
    "FAIL settings/power"
    "FAIL settings/taps"
    "FAIL settings/pin_layers"
    "FAIL settings/scan"
    "FAIL keepout/core_margin"
    "FAIL keepout/pin_corners"
    "FAIL keepout/cells"
    "FAIL pins/sides"
    "FAIL pins/adc_centred"
    "FAIL pins/layers"
    "FAIL pins/matching_y"
    "FAIL layers/met5"
    "FAIL power/pins"
    "FAIL scan/3"
    "FAIL scan/6"
    "FAIL scan/coverage"
    "FAIL scan/enable_tree"
)

missing=0
for finding in "${expected[@]}"; do
    if grep -q "^$finding:" "$log"; then
        echo "[check bad case] found: $finding"
    else
        echo "[check bad case] missing: $finding"
        missing=$((missing + 1))
    fi
done
if ! grep -q '^CHECK [0-9]* passed, [1-9][0-9]* failed' "$log"; then
    echo "[check bad case] the check did not finish with its summary"
    missing=$((missing + 1))
fi

echo "check bad case: $(( ${#expected[@]} + 1 - missing )) passed, $missing failed"
[[ $missing == 0 ]]
