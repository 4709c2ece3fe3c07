#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
source scripts/steps.sh

# release 1.4 from a clean build, against the sums of its release run
# Its sign-off runs beside the rebuilds of releases 1.1 to 1.3, on six jobs.
rm -rf build/synth build/pnr build/checks build/views build/eco build/g12 build/g12s
mkdir -p build/signoff
base=build/g12s/pnr
parasitics=build/signoff/balta_ibuf_1g2_spare/parasitics
built_as_released 1.4 "layout to GDS" grade/release_1_4.md5 spare-gds
signoff run signoff/balta_ibuf_1g2_spare.toml --release -j 6 > build/signoff/release_1_4.log 2>&1 &
signoff_job=$!

earlier_releases
step "sign-off of release 1.4" signoff_wait "$signoff_job" build/signoff/release_1_4.log

# the project's own checks, on release 1.4's layout
final_drc=$base/5_eco_drc.rpt
[ -f "$final_drc" ] || final_drc=$base/4_route_drc.rpt
step "floorplan and scan targets" make spare-check-floorplan THREADS="$threads"
step "router violations and slack" python3 scripts/route_gate.py --report $base/final.rpt --drc "$final_drc"
step "clock insertion and skew" make spare-clock-report CHECK_PARASITICS=$parasitics \
  CHECK_NAMED_SINKS='u_regs.full_read*' THREADS="$threads"
step "hold on macro paths" make spare-hold-macro CHECK_PARASITICS=$parasitics THREADS="$threads"
step "hold buffers, SLVT and utilization" make spare-cell-shares THREADS="$threads"
step "four-state run of bench test xcheck" make spare-xcheck XCHECK_NETLIST=$base/final.v THREADS="$threads"
step "reset_core and reset_apb from random two-state starts" make spare-reset-runs THREADS="$threads"
step "four-state runs of bench tests reset_core and reset_apb" make spare-reset-four-state THREADS="$threads"
step "scan shift through every chain" make spare-scan-shift THREADS="$threads"
step "grade RTL equal to release 1.2's" make grade-rtl-equivalence THREADS="$threads"
step "a changed next state stops that proof" make grade-rtl-equivalence-variant THREADS="$threads"

# spare cells
step "spare clusters, ties, clocks, chains and reach" make check-spares
step "a missing cluster and a spare input on a signal stop that check" make check-spares-variants
step "committed spare list equal to the layout's" make check-spare-list
step "release 1.2's change against the spare list" make replay-change
step "slack of each class against one spare gate, as documented" make check-spare-envelope

# views for integration from release 1.4's layout, and their checks
step "hand-off views" make spare-views THREADS="$threads"
step "views against the layout" make spare-check-views THREADS="$threads"
step "release 1.2's LEF abstract" make build/views/balta_ibuf.lef VIEW_SOURCE_DIR=build/eco/pnr THREADS="$threads"
step "LEF pins equal to release 1.2's" make check-lef-pins LEF_CANDIDATE=build/g12s/views/balta_ibuf.lef
step "south pins of the final layout" python3 scripts/check_south_pins.py --def $base/final.def
step "south pins of the LEF abstract" python3 scripts/check_south_pins.py --lef build/g12s/views/balta_ibuf.lef

summary
