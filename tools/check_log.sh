#!/usr/bin/env bash
# Log screen
set -euo pipefail

kind=${1:?usage: check_log.sh synth|pnr LOG}
log=${2:?usage: check_log.sh synth|pnr LOG}
if [[ ! -s $log ]]; then
    echo "check_log: $log is missing or empty"
    exit 1
fi

case $kind in
    # gatesyn only warns of an SDC line that fails or names nothing
    synth) pattern='^Warning: \[SDC-[0-9]+\]' ;;
    # laypnr warns of SDC names that match nothing, and scripts may catch errors
    pnr) pattern='^\[WARNING STA-[0-9]+\] .*(not found|does nothing)|^\[ERROR [A-Z]+-[0-9]+\]' ;;
    *) echo "check_log: unknown kind $kind"; exit 1 ;;
esac

found=$(grep -E "$pattern" "$log" || true)
if [[ -n $found ]]; then
    echo "check_log: $log has constraints that match nothing or errors:"
    echo "$found" | sort | uniq -c | head -n 20
    exit 1
fi
