#!/usr/bin/env bash
# Proves that the surviving mutant in the window sizing (bit 2 of the constant
# 2 in the row-width test of next_fit inverted, in the uop-limit-4 instance)
# changes no output of ibuf_window for any input. With --bad the same change
# is made in the uop-limit test, and the proof must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/mutant_proof
mkdir -p "$out"
width_test="(e - int'(start) + k + 2 <= WIDTH && fits("
limit_test="fits(next_counts[k], LIMIT - (e - int'(start) + k + 2))"
if [ "${1:-}" = --bad ]; then
  old=$limit_test
  new="fits(next_counts[k], LIMIT - (w == 0 ? e - int'(start) + k - 2 : e - int'(start) + k + 2))"
else
  old=$width_test
  new="((w == 0 ? e - int'(start) + k - 2 : e - int'(start) + k + 2) <= WIDTH \&\& fits("
fi

# mutant copy
[ "$(grep -c -F "$old" rtl/ibuf_window.sv)" = 1 ] || { echo "FAIL the mutated expression is not in rtl/ibuf_window.sv once"; exit 1; }
OLD="$old" NEW="$new" python3 -c '
import os, sys
text = open("rtl/ibuf_window.sv").read().replace(os.environ["OLD"], os.environ["NEW"].replace("\\&", "&"))
sys.stdout.write(text.replace("module ibuf_window", "module ibuf_window_mutant"))' > "$out/window_mutant.sv"

# combinational miter over every input
cat > "$out/prove.ys" <<YS
read_slang rtl/ibuf_window.sv $out/window_mutant.sv --top ibuf_window --top ibuf_window_mutant
proc
opt_clean
miter -equiv -flatten -make_assert ibuf_window ibuf_window_mutant miter
hierarchy -top miter
sat -verify -prove-asserts -show-inputs miter
YS
if timeout 900 yosys -q -l "$out/prove.log" "$out/prove.ys" > /dev/null 2>&1 \
   && grep -q "no model found: SUCCESS" "$out/prove.log"; then
  echo "PASS the mutant is equal to ibuf_window for every input"
else
  grep -m 1 "model found\|ERROR" "$out/prove.log" || true
  echo "FAIL the mutant is not proved equal"
  exit 1
fi
