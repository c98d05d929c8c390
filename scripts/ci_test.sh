#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_test.sh: checks run on every landing
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status
CI_SIGNOFF_CHECKS=${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}
passed=0
failed=0
failures=()

# One named check: its output goes to build/ci/NAME.log, its status counts
run_check() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s)"
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# A sign-off run passes on OPEN or PARTIAL with exit 0, and fails otherwise
signoff_check() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" --out "$out" "$@"
}

# ============================================================================
# Long checks, started in the background
# ============================================================================
# Each writes its status to build/ci/NAME.status and its output to the log
start_check() {
  local name=$1
  shift
  ( started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then status=0; else status=1; fi
    echo "$status $((SECONDS - started))" > "build/ci/$name.status" ) &
}

collect_check() {
  local name=$1
  wait_for "build/ci/$name.status"
  read -r status seconds < "build/ci/$name.status"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($seconds s)"
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# A check that has not ended after 100 minutes is a fail
wait_for() {
  local deadline=$((SECONDS + 6000))
  while [ ! -f "$1" ] && [ $SECONDS -lt $deadline ]; do
    sleep 5
  done
  [ -f "$1" ] || echo "1 timeout" > "$1"
}

start_check formal-ingress make --no-print-directory formal-ingress FORMAL_INGRESS_JOBS=2
start_check signoff-port   signoff_check signoff/nr_port.toml build/ci/signoff_nr_port --only "$CI_SIGNOFF_CHECKS" -j 4
start_check signoff-top    signoff_check signoff/elazig_nr.toml build/ci/signoff_elazig_nr --only "$CI_SIGNOFF_CHECKS" -j 6

# ============================================================================
# Function
# ============================================================================
run_check model            make --no-print-directory model-test
run_check unit-line        make --no-print-directory unit-line
run_check unit-port        make --no-print-directory unit-port
run_check unit-ingress     make --no-print-directory unit-ingress
run_check unit-top         make --no-print-directory unit-top
run_check queue-cases      make --no-print-directory unit-queue-cases
run_check mutant-cases     make --no-print-directory unit-mutant-cases
run_check bench            make --no-print-directory bench-verilator

# ============================================================================
# Flow through placement of the partition
# ============================================================================
run_check flow-port        make --no-print-directory ci-flow
run_check equivalence-port make --no-print-directory equivalence-nr_port
run_check floorplan-self   make --no-print-directory check-floorplan-selftest
run_check own-checks-self  make --no-print-directory own-checks-selftest
run_check stamp-self      make --no-print-directory stamp-selftest
run_check handoff-self    make --no-print-directory handoff-selftest
run_check early-port       signoff_check signoff/nr_port.toml build/ci/early_nr_port --early build/nr_port/place.def
run_check views-port       make --no-print-directory views-nr_port
run_check synth-top        make --no-print-directory synth-elazig_nr
run_check early-top        signoff_check signoff/elazig_nr.toml build/ci/early_elazig_nr --early build/elazig_nr/synth/elazig_nr.v

collect_check formal-ingress
collect_check signoff-port
collect_check signoff-top

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
