#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
source scripts/steps.sh

# function checks run beside the flow
mkdir -p build/ci
signoff run signoff/balta_ibuf.toml --only lock,design,bench,coverage,mutants,faults -j 4 --out build/signoff/ci_function \
  >build/ci/function.log 2>&1 &
function_job=$!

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
step "hand-off views" make views THREADS="$threads"
step "views against the layout" make check-views THREADS="$threads"
step "south pins of the final layout" python3 scripts/check_south_pins.py --def build/pnr/final.def
step "south pins of the LEF abstract" python3 scripts/check_south_pins.py --lef build/views/balta_ibuf.lef

wait_function() {
  wait "$function_job"
  local status=$?
  tail -n 20 build/ci/function.log
  return $status
}
step "lock, design, bench, coverage, mutants and faults" wait_function

summary
