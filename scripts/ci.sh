#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
source scripts/steps.sh

# function checks of releases 1.1 and 1.2 and of the grade, beside the flow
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
signoff run signoff/balta_ibuf_1g2.toml --only $function_checks -j 3 --out build/signoff/ci_grade_function \
  >build/ci/grade_function.log 2>&1 &
grade_function_job=$!

# releases 1.1 and 1.2 against the sums of their release runs
step "release 1.1 layout to GDS" make gds THREADS="$threads"
step "release 1.1 database as released" \
  bash -c "grep -v '^#' eco/release_1_1.md5 | md5sum --check --strict"
step "release 1.2 change and its synthesis" make eco-gds eco-synth THREADS="$threads"
step "release 1.2 database as released" \
  bash -c "grep -v '^#' eco/release_1_2.md5 | md5sum --check --strict"

# the 1.2 GHz grade to GDS
grade=build/g12/pnr
step "grade synthesis" make grade-synth THREADS="$threads"
step "grade floorplan" make grade-floorplan THREADS="$threads"
step "grade placement" make grade-place THREADS="$threads"
step "grade floorplan and scan targets" make grade-check-floorplan THREADS="$threads"
step "grade early sign-off on the placed design" \
  signoff run signoff/balta_ibuf_1g2.toml --early $grade/2_place.def --out build/signoff/ci_grade_early
step "grade clock tree" make grade-cts THREADS="$threads"
step "grade routing" make grade-route THREADS="$threads"
step "grade router violations and slack" \
  python3 scripts/route_gate.py --report $grade/4_route.rpt --drc $grade/4_route_drc.rpt
step "grade engineering change stage" make grade-eco THREADS="$threads"
step "grade final database and GDS" make grade-gds THREADS="$threads"
step "grade equivalence of the routed netlist" make grade-equivalence EQ_NETLIST=$grade/final.v THREADS="$threads"
step "grade RTL equal to release 1.2's" make grade-rtl-equivalence THREADS="$threads"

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
step "grade lock, design, bench, coverage, mutants and faults" \
  wait_function "$grade_function_job" build/ci/grade_function.log

summary
