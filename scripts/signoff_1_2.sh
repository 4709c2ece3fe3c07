#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
source scripts/steps.sh

# release 1.1 from a clean build, and release 1.2's change on its routed database
rm -rf build/synth build/pnr build/checks build/views build/eco
step "release 1.1 layout to GDS" make gds THREADS="$threads"
step "release 1.1 database as released" \
  bash -c "grep -v '^#' eco/release_1_1.md5 | md5sum --check --strict"
step "release 1.2 change and its synthesis" make eco-gds eco-synth THREADS="$threads"

# the sign-off command, every check in both modes, with nothing left open
step "sign-off of release 1.1" signoff run signoff/balta_ibuf.toml --release -j "$threads"
step "sign-off of release 1.2" signoff run signoff/balta_ibuf_eco1.toml --release -j "$threads"

# the project's own checks, on release 1.2's layout
eco=build/eco/pnr
parasitics=build/signoff/balta_ibuf_eco1/parasitics
step "floorplan and scan targets" make check-floorplan
step "router violations and slack" python3 scripts/route_gate.py --report $eco/final.rpt --drc $eco/eco_drc.rpt
step "clock insertion and skew" make clock-report CLOCK_DEF=$eco/final.def CHECK_PARASITICS=$parasitics \
  CHECK_NAMED_SINKS='u_regs.full_read*'
step "hold on macro paths" make hold-macro HOLD_DEF=$eco/final.def CHECK_PARASITICS=$parasitics
step "hold buffers, SLVT and utilization" make cell-shares SHARES_DEF=$eco/final.def
step "four-state check after reset" make xcheck DESIGN_JSON=eco/design.json XCHECK_NETLIST=$eco/final.v
step "scan shift through every chain" make scan-shift SCAN_NETLIST=$eco/final.v
step "change variants stopped by their checks" make eco-variants THREADS="$threads"

# views for integration from release 1.2's layout, and their checks
step "hand-off views" make views VIEW_SOURCE_DIR=$eco THREADS="$threads"
step "views against the layout" make check-views VIEW_SOURCE_DIR=$eco THREADS="$threads"
step "south pins of the final layout" python3 scripts/check_south_pins.py --def $eco/final.def
step "south pins of the LEF abstract" python3 scripts/check_south_pins.py --lef build/views/balta_ibuf.lef

summary
