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
