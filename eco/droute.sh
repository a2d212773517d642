#!/bin/sh
# The router can stop with DRT-1231 on a pin of a net that the ECO did not touch, whose wire the
# router wants to mend near a changed cell. That net loses its wire too, and the route is run again.
set -u
list="$FLOW_RESULTS/droute_unrouted.txt"
: > "$list"
attempt=1
while [ "$attempt" -le "$ECO_ROUTE_ATTEMPTS" ]; do
  log="$FLOW_BUILD/logs/eco_droute_attempt_$attempt.log"
  ECO_UNROUTE="$list" openroad -exit -no_init -threads "$ECO_ROUTE_THREADS" eco/droute.tcl > "$log" 2>&1
  status=$?
  grep -v '^\[INFO DRT-00[78]' "$log"
  [ "$status" -eq 0 ] && exit 0
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    echo "detailed route stopped without DRT-1231, see $log"
    exit 1
  fi
  echo "attempt $attempt: $pin has no access point"
  echo "$pin" >> "$list"
  attempt=$((attempt + 1))
done
echo "detailed route failed $ECO_ROUTE_ATTEMPTS times"
exit 1
