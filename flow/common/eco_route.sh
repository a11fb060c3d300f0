#!/bin/sh
# the ECO stage's route (eco_route.tcl), started again in a new process each time it ends with status 3,
# after a stop on DRT-1231, up to four times in all; the stops of an earlier run of the stage are dropped
rm -f "$ECO_REPAIRED.stops"
for attempt in 1 2 3 4; do
  openroad -no_init -exit -threads "$THREADS" flow/common/eco_route.tcl
  status=$?
  [ "$status" -eq 3 ] || exit "$status"
done
echo "eco: the route stopped on DRT-1231 four times"
exit 1
