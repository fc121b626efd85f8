#!/usr/bin/env bash
# the sign-off command and the project's own scripts on the built layout; every step
# runs, and the tally's last line says whether all passed
set -u
cd "$(dirname "$0")/.."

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
  fi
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
step floorplan make check-floorplan
step scan-shift make scan-shift SCAN_NETLIST=build/flow/final.v
step xcheck sh scripts/xcheck.sh
step clocks make route_clocks
step signoff signoff_run prml

# the ECO revisions on the routed base: ECO 1, and ECO 2 on top of it, which is the revision
# delivered with the base
step eco-patch-selftest make eco-patch-selftest
for eco in eco1 eco2; do
  step "$eco-scan-shift" env SCAN_REPORT="build/$eco/flow/reports/scan_chains.txt" \
    make scan-shift SCAN_NETLIST="build/$eco/flow/final.v"
  step "$eco-signoff" signoff_run "prml_$eco"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
