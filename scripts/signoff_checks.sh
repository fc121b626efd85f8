#!/usr/bin/env bash
# the layouts, the sign-off command and the project's own scripts, one revision after another.
# The base is judged before the ECO revisions are built; a revision whose layout does not build
# leaves its checks failed, and the tally's last line says whether all passed
set -u
cd "$(dirname "$0")/.."
make=${MAKE:-make}

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
    return 1
  fi
}

# a check that cannot run counts as failed
not_run() {
  local reason=$1
  shift
  for name in "$@"; do
    echo "=== $name: FAILED, not run, since $reason"
    failed=$((failed + 1))
  done
}

# only SIGNOFF PASS counts; an open or failed verdict fails the step. SIGNOFF_FLAGS passes
# more options, such as --record or --release
signoff_run() {
  local name=$1
  mkdir -p build/signoff
  signoff run "signoff/$name.toml" -j 8 ${SIGNOFF_FLAGS:-} | tee "build/signoff/$name.log"
  grep -q '^SIGNOFF PASS' "build/signoff/$name.log"
}

# the base revision
base_built=0
if step layout $make gds route_report; then
  base_built=1
  step handoff $make handoff
  step floorplan $make check-floorplan
  step scan-shift $make scan-shift SCAN_NETLIST=build/flow/final.v
  step xcheck sh scripts/xcheck.sh
  step clocks $make route_clocks
  step padding-check-selftest $make padding-check-selftest
  step signoff signoff_run prml
else
  not_run "the base layout did not build" handoff floorplan scan-shift xcheck clocks padding-check-selftest signoff
fi

# the ECO revisions: ECO 1 on the routed base, and ECO 2, the revision delivered with the base,
# on ECO 1
eco_checks() {
  local eco=$1
  step "$eco-scan-shift" env SCAN_REPORT="build/$eco/flow/reports/scan_chains.txt" \
    $make scan-shift SCAN_NETLIST="build/$eco/flow/final.v"
  step "$eco-signoff" signoff_run "prml_$eco"
}

eco1_built=0
if [ "$base_built" -eq 1 ]; then
  step eco-patch-selftest $make eco-patch-selftest
  if step eco1-layout $make eco1; then
    eco1_built=1
    eco_checks eco1
  else
    not_run "the eco1 layout did not build" eco1-scan-shift eco1-signoff
  fi
else
  not_run "the base layout did not build" eco-patch-selftest eco1-layout eco1-scan-shift eco1-signoff
fi

if [ "$eco1_built" -eq 1 ]; then
  if step eco2-layout $make eco2; then
    step eco2-handoff $make handoff FLOW=build/eco2/flow
    eco_checks eco2
  else
    not_run "the eco2 layout did not build" eco2-handoff eco2-scan-shift eco2-signoff
  fi
else
  not_run "the eco1 layout did not build" eco2-layout eco2-handoff eco2-scan-shift eco2-signoff
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
