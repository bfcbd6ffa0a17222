#!/usr/bin/env bash
# Planted faults against the strip testbench

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/bench_fails
period_ns=12.195
threads=4
failed=0

# check the tools before anything runs
if ! command -v poppy > /dev/null; then
  echo "bench_fails: poppy is not on PATH"
  exit 1
fi
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  mapfile -t cases < <(ls "$root"/tests/cases/bench_*.sed 2> /dev/null)
fi
if [ ${#cases[@]} -eq 0 ]; then
  echo "bench_fails: no planted faults under tests/cases"
  exit 1
fi
mkdir -p "$out"

# build the bench on a faulty copy of one RTL file and run the run it targets
run_case() {
  local case_file=$1
  local name
  name=$(basename "$case_file" .sed)
  local dir=$out/$name
  local file run copy
  file=$(sed -n 's/^# file: //p' "$case_file")
  run=$(sed -n 's/^# run: //p' "$case_file")
  if [ -z "$file" ] || [ -z "$run" ] || [ ! -f "$root/$file" ]; then
    echo "bench_fails: $name FAILED: no '# file:' line naming an RTL file, or no '# run:' line"
    failed=1
    return
  fi
  rm -rf "$dir"
  mkdir -p "$dir"
  copy=$dir/$(basename "$file")
  cp "$root/$file" "$copy"
  sed -i -f "$case_file" "$copy"
  if cmp -s "$root/$file" "$copy"; then
    echo "bench_fails: $name FAILED: the sed lines change nothing in $file"
    failed=1
    return
  fi
  diff "$root/$file" "$copy" | sed "s/^/bench_fails: $name: /"

  # file list of the design description, with the faulty copy in place
  if ! python3 - "$root" "$file" "$copy" > "$dir/files.f" <<'EOF'
import json, os, sys
root, faulty, copy = sys.argv[1:4]
design = json.load(open(os.path.join(root, "design.json")))
cells = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
print(os.path.join(cells, "primitives.v"))
print(os.path.join(cells, "sky130_fd_sc_hd.v"))
models = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
for name in design["files"] + models + design["bench"]["files"]:
    path = copy if name == faulty else os.path.join(root, name)
    if not os.path.isfile(path):
        sys.exit(f"missing file {name}")
    print(path)
EOF
  then
    echo "bench_fails: $name FAILED: cannot build the file list"
    failed=1
    return
  fi

  echo "bench_fails: build $name"
  if ! (cd "$root" && poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
          -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
          --x-initial unique --x-assign unique --top-module sed_tb -j $threads \
          -I"$root/model" -I"$root/tb" --Mdir "$dir/obj" -o bench -f "$dir/files.f") > "$dir/build.log" 2>&1 ||
     [ ! -x "$dir/obj/bench" ]; then
    echo "bench_fails: $name FAILED: the bench did not build (see $dir/build.log)"
    failed=1
    return
  fi

  # the sign-off puts +verilator+seed+1 first and +period_ns last
  echo "bench_fails: run $name with $run"
  # shellcheck disable=SC2086
  (cd "$root" && timeout 600 "$dir/obj/bench" +verilator+seed+1 $run +period_ns=$period_ns) > "$dir/run.log" 2>&1
  local code=$?
  if grep -q 'BENCH FAIL' "$dir/run.log"; then
    echo "bench_fails: $name failed as it must: $(grep -m 1 'BENCH FAIL' "$dir/run.log")"
  elif grep -q 'BENCH PASS' "$dir/run.log"; then
    echo "bench_fails: $name FAILED: the bench passed the planted fault"
    failed=1
  else
    echo "bench_fails: $name FAILED: the run ended with exit $code and no verdict (see $dir/run.log)"
    failed=1
  fi
}

for case_file in "${cases[@]}"; do
  run_case "$case_file"
done

if [ $failed -ne 0 ]; then
  echo "bench_fails: FAILED"
  exit 1
fi
echo "bench_fails: every planted fault failed its run"
