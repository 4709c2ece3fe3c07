#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
source scripts/steps.sh

# release 1.4 from a clean build against its sums, and release 1.5's change
# on it; release 1.5's sign-off runs beside the rebuilds of releases 1.1 to
# 1.3, on six jobs
rm -rf build/synth build/pnr build/checks build/views build/eco build/g12 build/g12s build/g12e
mkdir -p build/signoff
base=build/g12s/pnr
changed=build/g12e/pnr
parasitics=build/signoff/balta_ibuf_1g2_eco2/parasitics
built_as_released 1.4 "layout to GDS" grade/release_1_4.md5 spare-gds
step "release 1.5 change by metal alone, its GDS and the patched copy's synthesis" \
  make eco2-gds eco2-synth THREADS="$threads"
step "release 1.5 database as committed" \
  bash -c "grep -v '^#' grade/release_1_5.md5 | md5sum --check --strict"
signoff run signoff/balta_ibuf_1g2_eco2.toml --release -j 6 > build/signoff/release_1_5.log 2>&1 &
signoff_job=$!

# release 1.4's sign-off parasitics, which its committed envelope table reads
signoff run signoff/balta_ibuf_1g2_spare.toml --only parasitics -j 2 --out build/signoff/balta_ibuf_1g2_spare \
  > build/signoff/release_1_4_parasitics.log 2>&1 &
parasitics_job=$!

# releases 1.1, 1.2 and 1.3, each against the sums of its release run
built_as_released 1.1 "layout to GDS" eco/release_1_1.md5 gds
built_as_released 1.2 "change and its synthesis" eco/release_1_2.md5 eco-gds eco-synth
built_as_released 1.3 "layout to GDS" grade/release_1_3.md5 grade-gds

signoff_result() {
  wait "$signoff_job"
  local status=$?
  grep -v '^ *note:' build/signoff/release_1_5.log | tail -n 45
  return $status
}
step "sign-off of release 1.5" signoff_result

# the project's own checks, on release 1.5's layout
step "floorplan and scan of the changed layout" make eco2-check-floorplan CHECK_DEF=$changed/final.def \
  THREADS="$threads"
step "router violations and slack" python3 scripts/route_gate.py --report $changed/final.rpt --drc $changed/eco_drc.rpt \
  --pending eco/release_1_5.pending
step "clock insertion and skew" make eco2-clock-report CHECK_PARASITICS=$parasitics \
  CHECK_NAMED_SINKS='u_regs.full_read*' THREADS="$threads"
step "hold on macro paths" make eco2-hold-macro CHECK_PARASITICS=$parasitics THREADS="$threads"
step "hold buffers, SLVT and utilization" make eco2-cell-shares THREADS="$threads"
step "four-state run of bench test xcheck" make eco2-xcheck XCHECK_NETLIST=$changed/final.v THREADS="$threads"
step "reset_core and reset_apb from random two-state starts" make eco2-reset-runs THREADS="$threads"
step "four-state runs of bench tests reset_core and reset_apb" make eco2-reset-four-state THREADS="$threads"
step "scan shift through every chain" make eco2-scan-shift THREADS="$threads"
step "release 1.5's RTL with COUNT_STOP at 0 equal to release 1.2's" make eco2-rtl-equivalence THREADS="$threads"
step "a set read-back stops that proof" make eco2-rtl-equivalence-variant THREADS="$threads"

# spare cells: release 1.5's, and release 1.4's committed files on its own layout
step "spares taken by the change and spares left free" make check-spares-1-5
step "a taken spare back on its tie stops that check" make check-spares-1-5-variants
step "release 1.5's spare list equal to the layout's" make check-spare-list-1-5
step "release 1.5's envelope table equal to the layout's" make check-spare-envelope-1-5
step "cost of each taken spare against the envelope" make check-spare-costs-1-5
step "release 1.4's spare check on its layout" make check-spares
step "release 1.4's spare list equal to its layout's" make check-spare-list
wait "$parasitics_job"
step "release 1.4's envelope table equal to its layout's" make check-spare-envelope

# views for integration from release 1.5's layout, and their checks
step "hand-off views" make eco2-views THREADS="$threads"
step "views against the layout" make eco2-check-views THREADS="$threads"
step "release 1.2's LEF abstract" make build/views/balta_ibuf.lef VIEW_SOURCE_DIR=build/eco/pnr THREADS="$threads"
step "LEF pins equal to release 1.2's" make check-lef-pins LEF_CANDIDATE=build/g12e/views/balta_ibuf.lef
step "south pins of the final layout" python3 scripts/check_south_pins.py --def $changed/final.def
step "south pins of the LEF abstract" python3 scripts/check_south_pins.py --lef build/g12e/views/balta_ibuf.lef

summary
