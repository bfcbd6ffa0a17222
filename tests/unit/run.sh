#!/usr/bin/env bash
# Partition unit tests
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit}
mkdir -p "$out"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl=("$root/rtl/lib/sed_clock_gate.sv" "$root"/rtl/shank/*.sv)
printf '`verilator_config\nlint_off -file "%s/*"\n' "$cells" > "$out/lint.vlt"

# Build one testbench with its parameters
build() {
  local name=$1 top=$2 bench=$3
  shift 3
  echo "[unit] building $name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module "$top" "$@" --Mdir "$out/$name" -o sim "$out/lint.vlt" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${rtl[@]}" "$bench" > "$out/$name.log" 2>&1 \
    || { tail -n 20 "$out/$name.log"; echo "[unit] build of $name failed"; return 1; }
}

passed=0
failed=0

# Run one build with its plusargs
run() {
  local name=$1
  shift
  if "$out/$name/sim" "$@" > "$out/$name.run.log" 2>&1 && grep -q '^PASSED' "$out/$name.run.log"; then
    passed=$((passed + 1))
    echo "[unit] $name $* passed"
  else
    failed=$((failed + 1))
    grep -E '^ERROR' "$out/$name.run.log" | head -3
    echo "[unit] $name $* FAILED"
  fi
}

build window32 tb_window "$root/tests/unit/tb_window.sv" -GENTRIES=32 || failed=$((failed + 1))
build shank32 tb_shank "$root/tests/unit/tb_shank.sv" -GENTRIES=32 -GOVERFLOW_TEST=0 || failed=$((failed + 1))
build shank4 tb_shank "$root/tests/unit/tb_shank.sv" -GENTRIES=4 -GOVERFLOW_TEST=1 || failed=$((failed + 1))

[ -x "$out/window32/sim" ] && run window32
for seed in 1 2; do
  [ -x "$out/shank32/sim" ] && run shank32 +seed=$seed +frames=1500
  [ -x "$out/shank32/sim" ] && run shank32 +seed=$seed +frames=9000 +short
  [ -x "$out/shank4/sim" ] && run shank4 +seed=$seed +frames=3000 +burst
done

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
