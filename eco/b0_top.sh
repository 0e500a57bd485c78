#!/bin/sh
# Driver of the top's b0 ECO (b0_top.tcl). Exit code 3 means that detailed
# routing stopped on a pin without an access point (DRT-1231), after the
# pin's net was added to b0_no_access.txt. The ECO then runs again from the
# start database and reroutes that net with the round's touched nets. At a
# fixed thread count the rounds before the failing one come out the same.
set -u
list="$LEVEL_DIR/b0_no_access.txt"
rm -f "$list"
attempt=1
while [ $attempt -le 4 ]; do
  "${OPENROAD:-openroad}" -no_init -no_splash -exit "$(dirname "$0")/b0_top.tcl"
  status=$?
  if [ $status -ne 3 ]; then
    exit $status
  fi
  echo "b0_top.sh: run $attempt stopped on pins without an access point; run again with their nets:"
  cat "$list"
  attempt=$((attempt + 1))
done
echo "b0_top.sh: still stopping on pins without an access point after 4 runs"
exit 1
