#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
source scripts/steps.sh

# function checks of release 1.1 and of the patched copy, beside the flow
mkdir -p build/ci
signoff run signoff/balta_ibuf.toml --only lock,design,bench,coverage,mutants,faults -j 4 --out build/signoff/ci_function \
  >build/ci/function.log 2>&1 &
function_job=$!
step "patched copy of the sources" make eco-source
signoff run signoff/balta_ibuf_eco1.toml --only lock,design,bench,coverage,mutants,faults -j 4 \
  --out build/signoff/ci_eco_function >build/ci/eco_function.log 2>&1 &
eco_function_job=$!

step "synthesis" make synth THREADS="$threads"
step "floorplan" make floorplan THREADS="$threads"
step "placement" make place THREADS="$threads"
step "floorplan and scan targets" make check-floorplan
step "early sign-off on the placed design" \
  signoff run signoff/balta_ibuf.toml --early build/pnr/2_place.def --out build/signoff/ci_early
step "clock tree" make cts THREADS="$threads"
step "routing" make route THREADS="$threads"
step "router violations and slack" \
  python3 scripts/route_gate.py --report build/pnr/4_route.rpt --drc build/pnr/4_route_drc.rpt
step "engineering change stage" make eco THREADS="$threads"
step "final database and GDS" make finish gds THREADS="$threads"
step "equivalence of the routed netlist" make equivalence EQ_NETLIST=build/pnr/final.v THREADS="$threads"

# release 1.2's change on the routed database
step "release 1.2 change and its synthesis" make eco-gds eco-synth THREADS="$threads"
step "router violations and slack of the change" \
  python3 scripts/route_gate.py --report build/eco/pnr/final.rpt --drc build/eco/pnr/eco_drc.rpt
step "equivalence of the changed netlist" make eco-equivalence THREADS="$threads"
step "change variants stopped by their checks" make eco-variants THREADS="$threads"
step "hand-off views" make views VIEW_SOURCE_DIR=build/eco/pnr THREADS="$threads"
step "views against the layout" make check-views VIEW_SOURCE_DIR=build/eco/pnr THREADS="$threads"
step "south pins of the final layout" python3 scripts/check_south_pins.py --def build/eco/pnr/final.def
step "south pins of the LEF abstract" python3 scripts/check_south_pins.py --lef build/views/balta_ibuf.lef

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

summary
