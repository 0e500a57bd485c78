#!/usr/bin/env bash
# Hand-off folder of one revision: every view of every level, readable
set -u
dir=$1
revision=$2
missing=0

fail() {
  echo "FAIL  handoff-$revision: $1"
  missing=$((missing + 1))
}

has() {
  local file=$dir/$1 pattern=$2
  if [ ! -s "$file" ]; then
    fail "no $1"
  elif ! grep -q -m1 -e "$pattern" "$file"; then
    fail "$1 lacks '$pattern'"
  fi
}

case $revision in
  a0) top_sdc="gpc_top_func.sdc gpc_top_shift.sdc" ;;
  b0) top_sdc="gpc_top_func_b0.sdc gpc_top_shift.sdc" ;;
  *) echo "FAIL  handoff: unknown revision $revision"; exit 1 ;;
esac

for level in gpc_top gpc_slice gpc_walker; do
  if [ ! -s "$dir/$level.gds" ]; then
    fail "no $level.gds"
  fi
  has $level.lef "^MACRO $level"
  for corner in ss tt ff; do
    has ${level}_$corner.lib "cell *( *\"\\?$level\"\\? *)"
  done
  has $level.v "^module $level"
  has $level.spef "^\*DESIGN \"$level\""
done

for sdc in $top_sdc gpc_slice_func.sdc gpc_slice_shift.sdc gpc_walker_func.sdc gpc_walker_shift.sdc \
    common.tcl gpc_top_crossings.tcl; do
  [ -s "$dir/$sdc" ] || fail "no $sdc"
done

for script in b0_top.tcl b0_top.sh; do
  [ -s "$dir/eco/$script" ] || fail "no eco/$script"
done

if [ $missing -gt 0 ]; then
  exit 1
fi
echo "PASS  handoff-$revision: $(find "$dir" -type f | wc -l) files, every view of every level and the ECO scripts"
