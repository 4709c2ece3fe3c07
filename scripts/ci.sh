#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
source scripts/steps.sh

# function checks of releases 1.1, 1.2, 1.4 and 1.6, beside the flow
# Release 1.3 has release 1.4's sources and constraints, so its function
# checks are release 1.4's. Release 1.6's sources are release 1.5's with the
# mend of the APB crossing, and its checks stand for both.
function_checks=lock,design,bench,coverage,mutants,faults
mkdir -p build/ci
signoff run signoff/balta_ibuf.toml --only $function_checks -j 3 --out build/signoff/ci_function \
  >build/ci/function.log 2>&1 &
function_job=$!
step "patched copy of the sources" make eco-source
signoff run signoff/balta_ibuf_eco1.toml --only $function_checks -j 3 --out build/signoff/ci_eco_function \
  >build/ci/eco_function.log 2>&1 &
eco_function_job=$!
step "grade's copy of the sources" make grade-source
signoff run signoff/balta_ibuf_1g2_spare.toml --only $function_checks -j 3 --out build/signoff/ci_spare_function \
  >build/ci/spare_function.log 2>&1 &
spare_function_job=$!
step "release 1.6's copy of the sources" make eco3-source
signoff run signoff/balta_ibuf_1g2_eco3.toml --only $function_checks -j 3 --out build/signoff/ci_eco3_function \
  >build/ci/eco3_function.log 2>&1 &
eco3_function_job=$!

# releases 1.1 and 1.2 against the sums of their release runs
built_as_released 1.1 "layout to GDS" eco/release_1_1.md5 gds
built_as_released 1.2 "change and its synthesis" eco/release_1_2.md5 eco-gds eco-synth

# release 1.4 to GDS
base=build/g12s/pnr
step "release 1.4 synthesis" make spare-synth THREADS="$threads"
step "release 1.4 floorplan with spare cells" make spare-floorplan THREADS="$threads"
step "release 1.4 placement" make spare-place THREADS="$threads"
step "release 1.4 floorplan and scan targets" make spare-check-floorplan THREADS="$threads"
step "release 1.4 early sign-off on the placed design" \
  signoff run signoff/balta_ibuf_1g2_spare.toml --early $base/2_place.def --out build/signoff/ci_spare_early
step "release 1.4 clock tree" make spare-cts THREADS="$threads"
step "release 1.4 routing" make spare-route THREADS="$threads"
step "release 1.4 router violations and slack" \
  python3 scripts/route_gate.py --report $base/4_route.rpt --drc $base/4_route_drc.rpt
step "release 1.4 engineering change stage" make spare-eco THREADS="$threads"
step "release 1.4 final database and GDS" make spare-gds THREADS="$threads"
step "release 1.4 database as released" \
  bash -c "grep -v '^#' grade/release_1_4.md5 | md5sum --check --strict"
step "release 1.4 equivalence of the routed netlist" make spare-equivalence EQ_NETLIST=$base/final.v THREADS="$threads"
step "release 1.4 spare clusters, ties, clocks, chains and reach" make check-spares
step "a missing cluster and a spare input on a signal stop that check" make check-spares-variants
step "committed spare list equal to the layout's" make check-spare-list
step "release 1.2's change against the spare list" make replay-change
step "grade RTL equal to release 1.2's" make grade-rtl-equivalence THREADS="$threads"

# release 1.5's change by metal alone on release 1.4's routed database, and
# release 1.6's on release 1.5's
step "release 1.5 change, its GDS and the patched copy's synthesis" make eco2-gds eco2-synth THREADS="$threads"
step "release 1.5 database as released" \
  bash -c "grep -v '^#' grade/release_1_5.md5 | md5sum --check --strict"
step "release 1.5's RTL with COUNT_STOP at 0 equal to release 1.2's" make eco2-rtl-equivalence THREADS="$threads"
changed=build/g12f/pnr
step "release 1.6 change, its GDS and the patched copy's synthesis" make eco3-gds eco3-synth THREADS="$threads"
step "release 1.6 database as released" \
  bash -c "grep -v '^#' grade/release_1_6.md5 | md5sum --check --strict"
step "release 1.6 router violations and slack" \
  python3 scripts/route_gate.py --report $changed/final.rpt --drc $changed/eco_drc.rpt \
  --pending eco/release_1_6.pending
step "release 1.6 base layers, pins, outline and clock tree frozen" \
  signoff run signoff/balta_ibuf_1g2_eco3.toml --only frozen -j 2 --out build/signoff/ci_eco3_frozen
step "release 1.6 changed netlist equal to the patched copy's synthesis" \
  signoff run signoff/balta_ibuf_1g2_eco3.toml --only equiv -j 2 --out build/signoff/ci_eco3_equiv
step "release 1.6 spares taken and left free" make check-spares-1-5 SPARE_1_5_LAYOUT=$changed \
  SPARE_1_5_USED=build/g12e/pnr/spares_used.csv

wait_function() {
  wait "$1"
  local status=$?
  tail -n 20 "$2"
  return $status
}
step "release 1.1 lock, design, bench, coverage, mutants and faults" \
  wait_function "$function_job" build/ci/function.log
step "release 1.2 lock, design, bench, coverage, mutants and faults" \
  wait_function "$eco_function_job" build/ci/eco_function.log
step "release 1.4 lock, design, bench, coverage, mutants and faults" \
  wait_function "$spare_function_job" build/ci/spare_function.log
step "release 1.6 lock, design, bench, coverage, mutants and faults" \
  wait_function "$eco3_function_job" build/ci/eco3_function.log

summary
