#!/usr/bin/env bash
# Runs one ECO session into LOG, and runs it again while it stops on DRT-1231, at most three runs
# in all. Each run starts from the stage's input databases in a new session; the routing in
# eco/place_route.tcl unwires the nets that the earlier runs named. Earlier runs' logs are kept
# as LOG with _1 and _2 before .log.
# Usage: route_retry.sh LOG COMMAND...
set -u
log=$1
shift
for attempt in 1 2 3; do
  if "$@" > "$log" 2>&1; then
    exit 0
  fi
  if ! grep -q '^FAIL .*DRT-1231' "$log"; then
    exit 1
  fi
  if [ "$attempt" -lt 3 ]; then
    cp "$log" "${log%.log}_$attempt.log"
    echo "route_retry: run $attempt of $(basename "$log" .log) stopped on DRT-1231; running it again"
  fi
done
echo "route_retry: $(basename "$log" .log) stopped on DRT-1231 in each of 3 runs"
exit 1
