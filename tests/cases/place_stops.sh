#!/usr/bin/env bash
# Stops of the strip's place stage
set -uo pipefail

usage="usage: place_stops.sh SCAN_STITCH_DB CASE_FOLDER, with PNR, TOP_SDC and TOP_THREADS set"
good_db=${1:?$usage}
folder=${2:?$usage}
: "${PNR:?$usage}" "${TOP_SDC:?$usage}" "${TOP_THREADS:?$usage}"

# Case, then the text of its own stop
cases=(
    "reset_pin|is not on the core reset"
    "inverted_reset|takes .* inverted$"
    "port_buffer|rst_n has [0-9]+ loads, not one port buffer$"
    "pin_reach|memory pin drivers lie over .* um from their pins"
)

elapsed() {
    awk -v start="$1" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }'
}

failed=0
total_start=$EPOCHREALTIME
for entry in "${cases[@]}"; do
    name=${entry%%|*}
    expected=${entry#*|}
    case_folder=$folder/$name
    rm -rf "$case_folder"
    mkdir -p "$case_folder"
    start=$EPOCHREALTIME

    # Make the faulty database
    if ! PLACE_STOP_DB=$good_db PLACE_STOP_BAD_DB=$case_folder/scan_stitch.odb \
            $PNR "tests/cases/place_stop_$name.tcl" > "$case_folder/fault.log" 2>&1 \
            || [[ ! -s $case_folder/scan_stitch.odb ]]; then
        echo "[place stops] $name: FAILED, no faulty database, see $case_folder/fault.log"
        failed=$((failed + 1))
        continue
    fi
    sed -n "s/^fault: /[place stops] $name: /p" "$case_folder/fault.log"

    # Run the stage on it
    TOP_BUILD=$case_folder TOP_SDC=$TOP_SDC TOP_THREADS=$TOP_THREADS $PNR flow/top/place.tcl \
        > "$case_folder/place.log" 2>&1
    status=$?
    message=$(grep -o -m 1 '\bplace: .*' "$case_folder/place.log")
    seconds=$(elapsed "$start")

    # Judge the stop
    if [[ $status == 0 ]]; then
        result="FAILED, the stage passed"
    elif [[ -e $case_folder/place.odb || -e $case_folder/place.def ]]; then
        result="FAILED, the stage wrote place.odb or place.def"
    elif [[ -z $message ]]; then
        result="FAILED, stopped with no place: message"
    elif ! [[ $message =~ ^place:\ .*$expected ]]; then
        result="FAILED, stopped on another stop"
    else
        result="stopped"
    fi
    [[ $result == stopped ]] || failed=$((failed + 1))
    echo "[place stops] $name: $result in $seconds s: ${message:-none, see $case_folder/place.log}"
done

echo "place stops: $(( ${#cases[@]} - failed )) stopped as expected, $failed failed, in $(elapsed "$total_start") s"
[[ $failed == 0 ]]
