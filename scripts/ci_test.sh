#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_test.sh: checks run on every landing
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status build/ci/*.status.new build/ci/schedule.log
CI_SIGNOFF_CHECKS=${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}
CI_CORES=${CI_CORES:-15}
CHECK_TIMEOUT=6000

# A sign-off run passes on OPEN or PARTIAL with exit 0, and fails otherwise
signoff_check() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" --out "$out" "$@"
}

# ============================================================================
# Checks
# ============================================================================
# Name, cores and command, in the order of the summary. The cores are the
# threads that the command is pinned to, and the Verilator builds of the unit
# tests, cases and bench take 4 from their make includes.
names=()
declare -A cores commands

check() {
  names+=("$1")
  cores[$1]=$2
  commands[$1]=$(printf '%q ' "${@:3}")
}

# Function
check model            1 make --no-print-directory model-test
check unit-line        4 make --no-print-directory unit-line
check unit-port        4 make --no-print-directory unit-port
check unit-ingress     4 make --no-print-directory unit-ingress
check unit-top         4 make --no-print-directory unit-top
check queue-cases      4 make --no-print-directory unit-queue-cases
check mutant-cases     4 make --no-print-directory unit-mutant-cases
check bench            4 make --no-print-directory bench-verilator
check bench-depth16    4 make --no-print-directory bench-depth16

# Flow through placement of the partition
check flow-port        4 make --no-print-directory ci-flow
check equivalence-port 4 make --no-print-directory equivalence-nr_port
check floorplan-self   1 make --no-print-directory check-floorplan-selftest
check own-checks-self  4 make --no-print-directory own-checks-selftest
check stamp-self       1 make --no-print-directory stamp-selftest
check handoff-self     1 make --no-print-directory handoff-selftest
check early-port       2 signoff_check signoff/nr_port.toml build/ci/early_nr_port --early build/nr_port/place.def -j 2
check views-port       4 make --no-print-directory views-nr_port
check synth-top        4 make --no-print-directory synth-elazig_nr
check early-top        2 signoff_check signoff/elazig_nr.toml build/ci/early_elazig_nr \
                         --early build/elazig_nr/synth/elazig_nr.v -D stage=-synth \
                         -D port_views=build/nr_port/views_placed -j 2

# Formal proofs and sign-off
check formal-ingress   5 make --no-print-directory formal-ingress FORMAL_INGRESS_JOBS=5
check signoff-port     4 signoff_check signoff/nr_port.toml build/ci/signoff_nr_port --only "$CI_SIGNOFF_CHECKS" -j 4
check signoff-top      6 signoff_check signoff/elazig_nr.toml build/ci/signoff_elazig_nr --only "$CI_SIGNOFF_CHECKS" -j 6

# ============================================================================
# Chains
# ============================================================================
# A chain runs its checks in order, and chains run side by side, longest
# first. Checks that read or write the same build folder share a chain:
# flow-port places the partition for the equivalence, views and early run,
# views-port writes the placed views that early-top reads, and synth-top
# writes the netlist of early-top.
chains=(
  "signoff-top"
  "formal-ingress"
  "flow-port equivalence-port views-port synth-top early-top early-port"
  "signoff-port"
  "queue-cases mutant-cases"
  "bench"
  "bench-depth16"
  "unit-line unit-port unit-ingress unit-top"
  "model floorplan-self stamp-self handoff-self own-checks-self"
)

# ============================================================================
# Running
# ============================================================================
# A check starts once its cores are free, so that the pinned threads of the
# running checks never exceed CI_CORES. Each check has a process group of its
# own, so that a time-out or an interrupt ends all that it started.
set -m
free=$CI_CORES
declare -A group began
position=()
running=()
for chain in "${!chains[@]}"; do
  position[chain]=0
  running[chain]=
done

# Cores of a check, at most all of them
cores_of() {
  local need=${cores[$1]}
  echo $((need < CI_CORES ? need : CI_CORES))
}

# Output goes to build/ci/NAME.log, and exit status and seconds to NAME.status
start_check() {
  local name=$1
  ( started=$SECONDS
    eval "${commands[$name]}" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - started))" > "build/ci/$name.status.new"
    mv "build/ci/$name.status.new" "build/ci/$name.status" ) &
  group[$name]=$!
  began[$name]=$SECONDS
  free=$((free - $(cores_of "$name")))
  printf '%5d s start %-16s %d cores, %d free\n' $SECONDS "$name" "$(cores_of "$name")" $free >> build/ci/schedule.log
}

stop_check() {
  kill -TERM -- "-${group[$1]}" 2> /dev/null
}

# A check that has not ended after 100 minutes is a fail
time_out() {
  local name=$1
  stop_check "$name"
  sleep 10
  kill -KILL -- "-${group[$name]}" 2> /dev/null
  echo "timeout $CHECK_TIMEOUT" > "build/ci/$name.status"
}

stop_running() {
  local chain
  for chain in "${!chains[@]}"; do
    [ -n "${running[chain]}" ] && stop_check "${running[chain]}"
  done
}
trap stop_running EXIT
trap 'exit 130' INT TERM

# ============================================================================
# Summary
# ============================================================================
passed=0
failed=0
failures=()
reported=0

report_check() {
  local name=$1
  local status seconds
  read -r status seconds < "build/ci/$name.status"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
    return
  fi
  failed=$((failed + 1))
  failures+=("$name")
  if [ "$status" = timeout ]; then
    echo "FAIL $name (timed out after $seconds s)"
  else
    echo "FAIL $name ($seconds s)"
  fi
  tail -25 "build/ci/$name.log" | sed 's/^/    /'
}

# Results are printed in the order of the checks, each once all before it ended
report_ended() {
  while [ $reported -lt ${#names[@]} ] && [ -f "build/ci/${names[reported]}.status" ]; do
    report_check "${names[reported]}"
    reported=$((reported + 1))
  done
}

# ============================================================================
# Schedule
# ============================================================================
while :; do
  busy=0
  for chain in "${!chains[@]}"; do
    read -ra list <<< "${chains[chain]}"
    name=${running[chain]}

    # Ended or overdue check
    if [ -n "$name" ]; then
      if [ ! -f "build/ci/$name.status" ] && [ $((SECONDS - began[$name])) -ge $CHECK_TIMEOUT ]; then
        time_out "$name"
      fi
      if [ -f "build/ci/$name.status" ]; then
        free=$((free + $(cores_of "$name")))
        printf '%5d s end   %-16s %d free\n' $SECONDS "$name" $free >> build/ci/schedule.log
        running[chain]=
        position[chain]=$((position[chain] + 1))
      fi
    fi

    # Next check of the chain
    if [ -z "${running[chain]}" ] && [ "${position[chain]}" -lt ${#list[@]} ]; then
      name=${list[position[chain]]}
      if [ "$(cores_of "$name")" -le $free ]; then
        start_check "$name"
        running[chain]=$name
      fi
    fi
    if [ -n "${running[chain]}" ] || [ "${position[chain]}" -lt ${#list[@]} ]; then
      busy=1
    fi
  done
  report_ended
  [ $busy = 0 ] && break
  sleep 2
done
wait

# A check in no chain never ran, and fails
for name in "${names[@]}"; do
  if [ ! -f "build/ci/$name.status" ]; then
    echo "$name is in no chain, so it did not run" > "build/ci/$name.log"
    echo "1 0" > "build/ci/$name.status"
  fi
done
report_ended

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
