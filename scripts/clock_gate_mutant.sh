#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

mode=mutant
case "${1:-}" in
  "") ;;
  --clean) mode=clean ;;
  *) echo "usage: $0 [--clean]" >&2; exit 2 ;;
esac

fail() {
  echo "FAIL $*"
  exit 1
}

for tool in verilator python3 git timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -d "$cell_dir" ] || fail "no ASAP7 cell models in '$cell_dir'"

work=$(mktemp -d "${TMPDIR:-/tmp}/clock_gate_mutant.XXXXXX") || fail "no temporary folder"
trap 'rm -rf "$work"' EXIT

# sources
cp -r "$root/design.json" "$root/rtl" "$root/model" "$root/tb" "$work/" || fail "sources not copied"
cd "$work"
if [ "$mode" = mutant ]; then
  git apply "$root/tests/cases/clock_gate_test_enable_mutant.patch" || fail "the patch does not apply"
fi

# files and runs from design.json
python3 - > design.txt <<'PY' || fail "design.json not read"
import json
design = json.load(open("design.json"))
bench = design["bench"]
print(bench["top"])
print(design["clocks"][0]["period_ns"])
print(" ".join(design["files"] + bench["files"]))
for plusargs in bench["plusargs"]:
    print(plusargs)
PY
top=$(sed -n 1p design.txt)
period=$(sed -n 2p design.txt)
files=$(sed -n 3p design.txt)
[ -n "$top" ] && [ -n "$period" ] && [ -n "$files" ] || fail "design.json lacks the bench top, a clock or files"
mapfile -t runs < <(tail -n +4 design.txt)
[ "${#runs[@]}" -gt 0 ] || fail "design.json lists no bench run"

# the PDK's own model of the clock gate cell, as the four-state check reads it
python3 "$root/scripts/cell_models.py" --models "$cell_dir" --output cells.v > /dev/null \
  || fail "cell models not written"

# build as sign-off builds the testbench
# The generated C++ is compiled without optimization, because the largest file
# alone takes over 20 minutes at -O1.
threads=${THREADS:-2}
timeout 600 verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-groups "$threads" --output-split-cfuncs 1000 --Mdir obj --prefix Vbench --top-module "$top" \
  -o bench -v cells.v rtl/macros/*.sv $files > build.log 2>&1 \
  || { tail -20 build.log; fail "testbench not converted"; }
timeout 1800 make -s -C obj -f Vbench.mk -j "$threads" OPT_FAST= OPT_GLOBAL=-O1 >> build.log 2>&1 \
  || { tail -20 build.log; fail "testbench not compiled"; }

# runs
message='clock pulsed with (read|write)_enable low'
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d + | tr ' ' ,)
  log=run.$name.log
  timeout 60 obj/bench +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
  code=$?
  # the simulator's own report follows the testbench's last line
  last=$(grep -v '^- ' "$log" | tail -1)
  fired=$(grep -m 1 -E "$message" "$log")
  if [ "$code" = 124 ]; then
    verdict=FAIL
    text="time-out"
  elif [ "$mode" = mutant ] && [ -n "$fired" ] && { [ "$code" != 0 ] || [ "$last" != "BENCH PASS" ]; }; then
    verdict=PASS
    text="exit $code: $fired"
  elif [ "$mode" = mutant ]; then
    verdict=FAIL
    text="mutant survived, exit $code, last line: $last"
  elif [ "$code" = 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$fired" ]; then
    verdict=PASS
    text="BENCH PASS, no clock pulse without its enable"
  else
    verdict=FAIL
    text="exit $code, last line: $last${fired:+, $fired}"
  fi
  printf '%s %-20s %s\n' "$verdict" "$name" "$text"
  [ "$verdict" = PASS ] || tail -3 "$log" | sed 's/^/    /'
  if [ "$verdict" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
