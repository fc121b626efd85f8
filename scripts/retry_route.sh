#!/usr/bin/env bash
# a routing stage's command, run again when its detailed route stops on a pin without an access
# point (DRT-1231): the stage writes that pin's cell to its blocked-cell list, and the next of
# up to five runs routes the cell's nets again too
set -u
log=$1
shift

for attempt in 1 2 3 4 5; do
  if "$@" > "$log" 2>&1; then
    exit 0
  fi
  if grep -q 'DRT-1231' "$log" && [ "$attempt" -lt 5 ]; then
    pin=$(grep -m 1 -o 'Pin .* does not have access point' "$log")
    echo "$(basename "$log" .log): run $attempt stopped at DRT-1231 ($pin); run $((attempt + 1)) routes that cell's nets again"
    cp "$log" "${log%.log}_$attempt.log"
  else
    tail -40 "$log"
    echo "$(basename "$log" .log): failed in run $attempt, see $log"
    exit 1
  fi
done
