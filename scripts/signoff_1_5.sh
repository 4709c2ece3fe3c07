#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
source scripts/steps.sh

# release 1.5's release run: release 1.4 from a clean build against its sums,
# and release 1.5's change on it; release 1.5's sign-off runs beside the
# rebuilds of releases 1.1 to 1.3, on six jobs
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

earlier_releases
step "sign-off of release 1.5" signoff_wait "$signoff_job" build/signoff/release_1_5.log

# the project's own checks, on release 1.5's layout
metal_change_checks eco2 $changed $parasitics eco/release_1_5.pending "reset_core and reset_apb"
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
