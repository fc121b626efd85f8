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
# more options, such as --record
signoff_run() {
  mkdir -p build/signoff
  signoff run signoff/prml.toml -j 8 ${SIGNOFF_FLAGS:-} | tee build/signoff/prml.log
  grep -q '^SIGNOFF PASS' build/signoff/prml.log
}

step floorplan make check-floorplan
step scan-shift make scan-shift SCAN_NETLIST=build/flow/final.v
step xcheck sh scripts/xcheck.sh
step clocks make route_clocks
step signoff signoff_run

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
