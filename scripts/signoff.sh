#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
source scripts/steps.sh

# the layout from a clean build, engineering changes included
rm -rf build/synth build/pnr build/checks build/views
step "layout to GDS" make gds THREADS="$threads"

# the sign-off command, every check in both modes, with nothing left open
step "sign-off" signoff run signoff/balta_ibuf.toml --release -j "$threads"

# the project's own checks
step "floorplan and scan targets" make check-floorplan
step "router violations and slack" \
  python3 scripts/route_gate.py --report build/pnr/final.rpt --drc build/pnr/4_route_drc.rpt
step "clock insertion and skew" make clock-report CHECK_PARASITICS=build/signoff/balta_ibuf/parasitics
step "hold on macro paths" make hold-macro CHECK_PARASITICS=build/signoff/balta_ibuf/parasitics
step "hold buffers, SLVT and utilization" make cell-shares
step "four-state check after reset" make xcheck
step "scan shift through every chain" make scan-shift

# views for integration, and their checks
step "hand-off views" make views THREADS="$threads"
step "views against the layout" make check-views THREADS="$threads"
step "south pins of the final layout" python3 scripts/check_south_pins.py --def build/pnr/final.def
step "south pins of the LEF abstract" python3 scripts/check_south_pins.py --lef build/views/balta_ibuf.lef

summary
