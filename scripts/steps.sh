passed=0
failed=0
failures=()
misses=()

step() {
  local name="$1"
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL"
  fi
}

# miss NAME COMMAND...: a listed open item, run and reported but not counted
# as a pass or a failure; it is reported again if it starts to pass
miss() {
  local name="$1"
  shift
  echo "== $name (listed open)"
  if "$@"; then
    misses+=("$name: passes now, no longer open")
  else
    misses+=("$name: fails, as listed open")
  fi
}

summary() {
  echo
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  for name in "${misses[@]}"; do
    echo "open: $name"
  done
  echo "$passed passed, $failed failed, ${#misses[@]} listed open"
  [ "$failed" -eq 0 ]
}

# built_as_released RELEASE TITLE SUMS TARGET...: a release built by make and
# its database checked against the sums of its release run
built_as_released() {
  local release="$1" title="$2" sums="$3"
  shift 3
  step "release $release $title" make "$@" THREADS="$threads"
  step "release $release database as released" \
    bash -c "grep -v '^#' $sums | md5sum --check --strict"
}

# releases 1.1, 1.2 and 1.3, each against the sums of its release run
earlier_releases() {
  built_as_released 1.1 "layout to GDS" eco/release_1_1.md5 gds
  built_as_released 1.2 "change and its synthesis" eco/release_1_2.md5 eco-gds eco-synth
  built_as_released 1.3 "layout to GDS" grade/release_1_3.md5 grade-gds
}

# signoff_wait JOB LOG: the verdict of a sign-off run in the background
signoff_wait() {
  wait "$1"
  local status=$?
  grep -v '^ *note:' "$2" | tail -n 45
  return $status
}

# metal_change_checks PREFIX LAYOUT PARASITICS PENDING RESET_TESTS: the
# project's own checks on the layout of a change by metal alone, made by
# make PREFIX-TARGET
metal_change_checks() {
  local prefix="$1" layout="$2" parasitics="$3" pending="$4" resets="$5"
  step "floorplan and scan of the changed layout" make $prefix-check-floorplan CHECK_DEF=$layout/final.def \
    THREADS="$threads"
  step "router violations and slack" python3 scripts/route_gate.py --report $layout/final.rpt \
    --drc $layout/eco_drc.rpt --pending $pending
  step "clock insertion and skew" make $prefix-clock-report CHECK_PARASITICS=$parasitics \
    CHECK_NAMED_SINKS='u_regs.full_read*' THREADS="$threads"
  step "hold on macro paths" make $prefix-hold-macro CHECK_PARASITICS=$parasitics THREADS="$threads"
  step "hold buffers, SLVT and utilization" make $prefix-cell-shares THREADS="$threads"
  step "four-state run of bench test xcheck" make $prefix-xcheck XCHECK_NETLIST=$layout/final.v THREADS="$threads"
  step "$resets from random two-state starts" make $prefix-reset-runs THREADS="$threads"
  step "four-state runs of bench tests $resets" make $prefix-reset-four-state THREADS="$threads"
  step "scan shift through every chain" make $prefix-scan-shift THREADS="$threads"
}
