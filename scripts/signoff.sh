#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
source scripts/steps.sh

# release 1.4 from a clean build and release 1.5's change on it, each against
# its sums, then release 1.6's change on release 1.5; release 1.6's sign-off
# runs beside the rebuilds of releases 1.1 to 1.3, on six jobs
rm -rf build/synth build/pnr build/checks build/views build/eco build/g12 build/g12s build/g12e build/g12f
mkdir -p build/signoff
changed=build/g12f/pnr
parasitics=build/signoff/balta_ibuf_1g2_eco3/parasitics
built_as_released 1.4 "layout to GDS" grade/release_1_4.md5 spare-gds
built_as_released 1.5 "change by metal alone and its synthesis" grade/release_1_5.md5 eco2-gds eco2-synth
built_as_released 1.6 "change by metal alone and its synthesis" grade/release_1_6.md5 eco3-gds eco3-synth
signoff run signoff/balta_ibuf_1g2_eco3.toml --release -j 6 > build/signoff/release_1_6.log 2>&1 &
signoff_job=$!

earlier_releases
step "sign-off of release 1.6" signoff_wait "$signoff_job" build/signoff/release_1_6.log

# the project's own checks, on release 1.6's layout
metal_change_checks eco3 $changed $parasitics eco/release_1_6.pending "reset_core, reset_apb and reset_both"
step "release 1.5's RTL with COUNT_STOP at 0 equal to release 1.2's" make eco2-rtl-equivalence THREADS="$threads"
step "a set read-back stops that proof" make eco2-rtl-equivalence-variant THREADS="$threads"

# spare cells on release 1.6's layout, which takes none beyond release 1.5's
spares_1_6="SPARE_1_5_LAYOUT=$changed SPARE_1_5_USED=build/g12e/pnr/spares_used.csv \
  SPARE_1_5_CASES_DIR=build/g12f/spare_cases"
step "spares taken and spares left free" make check-spares-1-5 $spares_1_6
step "a taken spare back on its tie stops that check" make check-spares-1-5-variants $spares_1_6
step "release 1.5's spare list equal to the layout's" make check-spare-list-1-5 $spares_1_6

# views for integration from release 1.6's layout, and their checks
step "hand-off views" make eco3-views THREADS="$threads"
step "views against the layout" make eco3-check-views THREADS="$threads"
step "release 1.2's LEF abstract" make build/views/balta_ibuf.lef VIEW_SOURCE_DIR=build/eco/pnr THREADS="$threads"
step "LEF pins equal to release 1.2's" make check-lef-pins LEF_CANDIDATE=build/g12f/views/balta_ibuf.lef
step "south pins of the final layout" python3 scripts/check_south_pins.py --def $changed/final.def
step "south pins of the LEF abstract" python3 scripts/check_south_pins.py --lef build/g12f/views/balta_ibuf.lef

summary
