#!/bin/bash
# ECO detailed routing, one session a start

# Start again after a pin without access point
# flow/eco_route.tcl exits with 3 once it has listed the nets of such pins.
rm -f "$FLOW_DIR/eco/retry_nets.txt"
for start in 1 2 3 4 5; do
  "$@" flow/eco_route.tcl
  status=$?
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  if [ "$status" -ne 3 ]; then
    echo "eco: detailed routing stopped with status $status"
    exit "$status"
  fi
  echo "eco: start $start stopped on a pin without access point, routing starts again"
done
echo "eco: detailed routing failed after five starts"
exit 1
