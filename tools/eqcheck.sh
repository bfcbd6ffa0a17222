#!/usr/bin/env bash
# Equivalence with the RTL
set -euo pipefail

top=${1:?usage: eqcheck.sh TOP FILE_LIST DATABASE WORK_DIR THREADS}
file_list=${2:?}
database=${3:?}
threads=${5:?}
# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath -m "$4")
inputs=$work/in
root=$(pwd)
rm -rf "$inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$inputs"

mapfile -t sources < <(grep -v -e '^#' -e '^$' "$file_list" | sed "s#^#$root/#")
# Write the reference without the scan outputs
echo "eqcheck: reference from ${#sources[@]} RTL files"
gatesyn ref --top "$top" --lib "$LIB_SLOW" --remove-port scan_out --threads "$threads" \
    --findings "$inputs/ref.findings" -o "$inputs/ref.v" "${sources[@]}"
if grep -q -E '^stop\b' "$inputs/ref.findings"; then
    echo "eqcheck: no reference was written"
    exit 1
fi

# Where the RTL leaves a value open (x), the netlist may take any value there.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$inputs/ref.findings"; then
    golden_x=dont_care
    echo "eqcheck: the RTL leaves values open, so x in the reference is a don't-care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$inputs/ref.findings" | sed 's/^/eqcheck:   /'
fi

# Write the netlist without the scan outputs and taps
echo "eqcheck: netlist from $database"
EQ_DB=$database EQ_NETLIST=$inputs/net.v EQ_REMOVE_PORTS='scan_out*' \
    EQ_REMOVE_CELLS='sky130_fd_sc_hd__tapvpwrvgnd_1' \
    laypnr -exit -no_init -no_splash -threads "$threads" tools/eqcheck_netlist.tcl > "$work/netlist.log" 2>&1 \
    || { tail -n 20 "$work/netlist.log"; exit 1; }

# Write the job with scan_en held at 0
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$LIB_SLOW']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 900
threads: $threads
JOB

# Prove, and pass on exit 0 alone
echo "eqcheck: proving $top"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
    0) echo "eqcheck: equivalent" ;;
    1) echo "eqcheck: NOT equivalent" ;;
    2) echo "eqcheck: no answer, which is no pass" ;;
    *) echo "eqcheck: could not run (exit $status)" ;;
esac
exit $status
