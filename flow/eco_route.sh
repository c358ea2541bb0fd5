#!/bin/bash
# ECO routing rounds

# Route in detail, restarting after a stop
# flow/eco_route.tcl exits with 3 after a pin without access point. Its list of
# nets stays for later rounds, because each round's first start has stopped on
# the same pin.
rm -f "$FLOW_DIR/eco/retry_nets.txt"
route() {
  for start in 1 2 3 4 5; do
    "$@" flow/eco_route.tcl
    status=$?
    if [ "$status" -eq 0 ]; then
      return 0
    fi
    if [ "$status" -ne 3 ]; then
      echo "eco: detailed routing stopped with status $status"
      return "$status"
    fi
    echo "eco: start $start stopped on a pin without access point, routing starts again"
  done
  echo "eco: detailed routing failed after five starts"
  return 1
}

# Run the slew rounds
# flow/eco_slew.tcl exits with 4 when it has placed a further round.
round=1
while true; do
  route "$@" || exit $?
  ECO_ROUND=$round "$@" flow/eco_slew.tcl
  status=$?
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  if [ "$status" -ne 4 ]; then
    echo "eco: slew round $round stopped with status $status"
    exit "$status"
  fi
  echo "eco: slew round $round placed, its nets are routed"
  round=$((round + 1))
done
