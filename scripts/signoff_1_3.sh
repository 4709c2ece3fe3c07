#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
source scripts/steps.sh

# releases 1.1 and 1.2 from a clean build, each against the sums of its release run
rm -rf build/synth build/pnr build/checks build/views build/eco build/g12
built_as_released 1.1 "layout to GDS" eco/release_1_1.md5 gds
built_as_released 1.2 "change and its synthesis" eco/release_1_2.md5 eco-gds eco-synth

# the 1.2 GHz grade, and the sign-off command's every check in both modes
grade=build/g12/pnr
parasitics=build/signoff/balta_ibuf_1g2/parasitics
step "1.2 GHz grade layout to GDS" make grade-gds THREADS="$threads"
step "sign-off of the 1.2 GHz grade" signoff run signoff/balta_ibuf_1g2.toml --release -j "$threads"

# the project's own checks, on the grade's layout
final_drc=$grade/5_eco_drc.rpt
[ -f "$final_drc" ] || final_drc=$grade/4_route_drc.rpt
step "floorplan and scan targets" make grade-check-floorplan THREADS="$threads"
step "router violations and slack" python3 scripts/route_gate.py --report $grade/final.rpt --drc "$final_drc"
step "clock insertion and skew" make grade-clock-report CHECK_PARASITICS=$parasitics \
  CHECK_NAMED_SINKS='u_regs.full_read*' THREADS="$threads"
step "hold on macro paths" make grade-hold-macro CHECK_PARASITICS=$parasitics THREADS="$threads"
step "hold buffers, SLVT and utilization" make grade-cell-shares THREADS="$threads"
step "four-state run of bench test xcheck" make grade-xcheck XCHECK_NETLIST=$grade/final.v THREADS="$threads"
step "reset_core and reset_apb from random two-state starts" make grade-reset-runs THREADS="$threads"
step "four-state run of bench test reset_apb" make grade-reset-four-state RESET_FOUR_STATE_TESTS=reset_apb \
  THREADS="$threads"
step "scan shift through every chain" make grade-scan-shift THREADS="$threads"
step "grade RTL equal to release 1.2's" make grade-rtl-equivalence THREADS="$threads"
step "a changed next state stops that proof" make grade-rtl-equivalence-variant THREADS="$threads"

# views for integration from the grade's layout, and their checks
step "hand-off views" make grade-views THREADS="$threads"
step "views against the layout" make grade-check-views THREADS="$threads"
step "release 1.2's LEF abstract" make build/views/balta_ibuf.lef VIEW_SOURCE_DIR=build/eco/pnr THREADS="$threads"
step "LEF pins equal to release 1.2's" make check-lef-pins
step "south pins of the final layout" python3 scripts/check_south_pins.py --def $grade/final.def
step "south pins of the LEF abstract" python3 scripts/check_south_pins.py --lef build/g12/views/balta_ibuf.lef

# open: the netlist from an unknown start state
miss "four-state run of bench test reset_core" make grade-reset-four-state RESET_FOUR_STATE_TESTS=reset_core \
  THREADS="$threads"

summary
