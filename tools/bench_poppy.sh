#!/usr/bin/env bash
# Strip testbench in Poppy

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/bench/poppy
period_ns=12.195
threads=2
failed=0

# check the tools before anything runs
if ! command -v poppy > /dev/null; then
  echo "bench_poppy: poppy is not on PATH"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ] || [ ! -f "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v" ]; then
  echo "bench_poppy: the sky130_fd_sc_hd cell models are not under PDK_ROOT"
  exit 1
fi
mkdir -p "$out"

# write the file list from the design description
if ! python3 - "$root" > "$out/files.f" <<'EOF'
import json, os, sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, "design.json")))
cells = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
print("-DFUNCTIONAL")
print("-DUNIT_DELAY=")
print(os.path.join(cells, "primitives.v"))
print(os.path.join(cells, "sky130_fd_sc_hd.v"))
models = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
for name in design["files"] + models + design["bench"]["files"]:
    path = os.path.join(root, name)
    if not os.path.isfile(path):
        sys.exit(f"missing file {name}")
    print(path)
EOF
then
  echo "bench_poppy: cannot build the file list"
  exit 1
fi

case_name() {
  echo "$*" | sed -e 's/^+//' -e 's/ +/_/g' -e 's/[^A-Za-z0-9=_]/_/g'
}

# run one case and judge its log
run_case() {
  local name=$1
  shift
  local log=$out/$name.log
  echo "bench_poppy: run $name"
  (cd "$root" && poppy sim -f "$out/files.f" --top sed_tb --threads $threads --build-threads $threads \
    --cache "$out/cache" "$@" +period_ns=$period_ns) > "$log" 2>&1
  local code=$?
  local last
  last=$(grep -v -e '^poppy:' -e ': warning:' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ $code -ne 0 ] || grep -q 'BENCH FAIL' "$log" || [ "$last" != "BENCH PASS" ]; then
    echo "bench_poppy: $name FAILED (exit $code): $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
    failed=1
  else
    echo "bench_poppy: $name passed"
  fi
}

# run only the plusargs given
if [ $# -gt 0 ]; then
  run_case "$(case_name "$*")" --seed 1 "$@"
  exit $failed
fi

# list the runs of the design description
mapfile -t runs < <(python3 -c '
import json, sys
for line in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(line)
' "$root/design.json")
if [ ${#runs[@]} -eq 0 ]; then
  echo "bench_poppy: design.json lists no runs"
  exit 1
fi

seed=1
for plusargs in "${runs[@]}"; do
  # shellcheck disable=SC2086
  run_case "$(case_name "$plusargs")" --seed $seed $plusargs
  seed=$((seed + 1))
done

# sed_top from a random two-state start, compared with the four-state run
run_case random_start --seed 7 --two-state=random:7 --two-state-module sed_top +test=resets +seed=6

if [ $failed -ne 0 ]; then
  echo "bench_poppy: FAILED"
  exit 1
fi
echo "bench_poppy: all runs passed"
