#!/usr/bin/env bash
# Expected findings of the top floorplan check on the faulty cases
set -euo pipefail

layout_log=${1:?usage: check_top_floorplan_bad.sh LAYOUT_LOG SETTINGS_LOG}
settings_log=${2:?usage: check_top_floorplan_bad.sh LAYOUT_LOG SETTINGS_LOG}

# Result, then a text that its line must hold
layout_expected=(
    "FAIL outline/aspect_ratio|aspect 6.0"
    "FAIL partitions/channels|at most 30.0"
    "FAIL partitions/row|R0 MX R0 R0"
    "FAIL partitions/pins_line_up|u_shank0/"
    "FAIL memories/orientation|u_sram5.u_macro R0, not MX"
    "FAIL memories/columns|gaps"
    "FAIL keepout/halo|u_sram0.u_macro 0 rows 1 cells"
    "FAIL keepout/blockages|5 placement blockages"
    "FAIL pins/sides|adc1_valid on north"
    "FAIL pins/adc|adc2_sample[3]"
    "FAIL pins/north_east|evt_valid"
    "FAIL pins/north_landing|test_mode"
    "FAIL pins/scan_in|scan_in[5]"
    "FAIL pins/layers|apb_prdata[0] on met4"
    "FAIL layers/met5_pins|apb_pready"
    "FAIL layers/met5_wires|presetn"
    "FAIL scan/2|a synchronizer"
    "FAIL scan/4|u_apb_clock_mux"
    "FAIL scan/5|without a lock-up latch"
    "FAIL scan/6|u_shank1/scan_in[6], not u_shank0/scan_in[6]"
    "FAIL scan/coverage|scan flops"
    "PASS scan/0|scan_lockup_0"
    "PASS scan/apb|scan_lockup_apb"
)
settings_expected=(
    "FAIL settings/aspect_ratio|6.0"
    "FAIL settings/signal_layers|met1-met5"
    "FAIL settings/clock_layers|met4-met5"
    "FAIL settings/pin_layers|met5"
    "FAIL settings/channel|40.0"
    "FAIL settings/floorplan|outer margins 20.0"
    "FAIL settings/scan|4 chains"
    "FAIL scan/enable_tree|limit 4"
)

missing=0
expect() {
    local log=$1 entry=$2
    local result=${entry%%|*} text=${entry#*|}
    local line
    line=$(grep -F "$result:" "$log" | head -n 1 || true)
    if [[ -n $line && $line == "$result:"* && $line == *"$text"* ]]; then
        echo "[top check bad case] found: $result ($text)"
    else
        echo "[top check bad case] missing: $result ($text)"
        missing=$((missing + 1))
    fi
}
for entry in "${layout_expected[@]}"; do expect "$layout_log" "$entry"; done
for entry in "${settings_expected[@]}"; do expect "$settings_log" "$entry"; done
for log in "$layout_log" "$settings_log"; do
    if ! grep -q '^CHECK [0-9]* passed, [1-9][0-9]* failed' "$log"; then
        echo "[top check bad case] $log does not end with a failing summary"
        missing=$((missing + 1))
    fi
done

total=$(( ${#layout_expected[@]} + ${#settings_expected[@]} + 2 ))
echo "top check bad case: $(( total - missing )) passed, $missing failed"
[[ $missing == 0 ]]
