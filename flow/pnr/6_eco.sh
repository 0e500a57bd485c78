#!/bin/sh
# Driver of the ECO stage (6_eco.tcl). The stage exits with code 3 when
# detailed routing stopped on a pin without an access point (DRT-1231); it
# has then added the pin's net to 6_eco_no_access.txt, and is run again
# from the routed database, rerouting that net with the round's touched
# nets. The run repeats exactly at a fixed thread count, so the rounds
# before the failing one come out the same.
set -u
list="$LEVEL_DIR/6_eco_no_access.txt"
rm -f "$list"
attempt=1
while [ $attempt -le 4 ]; do
  "${OPENROAD:-openroad}" -no_init -no_splash -exit "$(dirname "$0")/6_eco.tcl"
  status=$?
  if [ $status -ne 3 ]; then
    exit $status
  fi
  echo "6_eco.sh: run $attempt stopped on pins without an access point; run again with their nets:"
  cat "$list"
  attempt=$((attempt + 1))
done
echo "6_eco.sh: still stopping on pins without an access point after 4 runs"
exit 1
