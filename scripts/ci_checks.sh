#!/usr/bin/env bash
# every step runs; the tally's last line is read by CI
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

# signoff prints SIGNOFF FAIL with exit 1; a partial run exits 0
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" "$@" -j 4 --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF PARTIAL\|^SIGNOFF PASS\|^SIGNOFF OPEN' "$out.log"
}

mkdir -p build
step model python3 model/check_model.py
step cases python3 model/gen_cases.py --check
step views make sram-views
step flow make ci-flow
step function signoff_step signoff/prml.toml build/signoff-ci-function --only lock,design,bench,coverage,mutants
step xcheck sh scripts/xcheck.sh
step long-bench make long-bench
step early signoff_step signoff/prml.toml build/signoff-ci-early --early build/flow/global_place.odb

# the ECO revisions' patched sources and their testbench; eco2 is the delivered revision
step eco-sources make eco1-source eco2-source
step eco1-function signoff_step signoff/prml_eco1.toml build/signoff-ci-eco1 --only design,bench
step eco2-function signoff_step signoff/prml_eco2.toml build/signoff-ci-eco2 --only design,bench,coverage,mutants

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
