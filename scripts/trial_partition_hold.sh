#!/bin/bash
# Trial, not part of the flow: the top's ECO stage with its hold margin on
# the partitions' inputs only.
#
# The flow's ECO stage of the top repairs hold to 18 ps on every endpoint,
# because flat timing read hold into slice 3 up to 10 ps worse than the top's
# timing models did. This trial runs the same stage on the top's routed
# database (build/gpc_top/5_route.odb) with the stage's default margin of
# 6 ps, and sets the partitions' clock pins a hold uncertainty of
# PARTITION_HOLD_UNCERTAINTY ps (default 20: the constraints' 8 ps plus 12),
# which OpenSTA applies to the hold checks at the partitions' inputs only.
# It then exports the result and runs the project's flat timing on it in
# func and shift at SS and FF. The flow's own scripts are copied to the trial
# folder and patched there; nothing under flow/ changes.
#
# Usage: scripts/trial_partition_hold.sh [TRIAL_DIR]   (from the checkout)
set -euo pipefail
trial=${1:-build/trial_partition_hold}
uncertainty=${PARTITION_HOLD_UNCERTAINTY:-20}
[ -f build/gpc_top/5_route.odb ] || { echo "FAIL  no build/gpc_top/5_route.odb: run make route-gpc_top"; exit 1; }
for p in gpc_slice gpc_walker; do
  [ -f build/$p/views/${p}_ff.lib ] || { echo "FAIL  no views of $p: run make final-views-$p"; exit 1; }
done

rm -rf "$trial"
mkdir -p "$trial/pnr" "$trial/gpc_top/logs" "$trial/gpc_top/reports" "$trial/flat"
cp flow/pnr/{6_eco.tcl,6_eco.sh,corners.tcl,summary.tcl,ports.tcl,extract.tcl} "$trial/pnr/"
cp build/gpc_top/5_route.odb "$trial/gpc_top/"

python3 - "$trial/pnr/6_eco.tcl" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
anchor = "set_false_path -setup -from [get_ports scan_en]\n"
if text.count(anchor) != 1:
    sys.exit("FAIL  the ECO stage has changed: no single scan_en false path to patch after")
patch = anchor + '''
# Trial: hold margin on partition inputs only, as hold uncertainty on the
# partitions' clock pins, which replaces the clock's own there
set partition_clock_pins [get_pins {u_slice0/clk u_slice1/clk u_slice2/clk u_slice3/clk u_walker/clk}]
set slice3_inputs [get_pins u_slice3/* -filter "direction == input"]
puts "trial: before, worst hold into slice 3:"
report_checks -path_delay min -to $slice3_inputs -corner FF -format end
puts "trial: hold uncertainty $::env(PARTITION_HOLD_UNCERTAINTY) ps on [llength $partition_clock_pins] partition clock pins"
set_clock_uncertainty -hold $::env(PARTITION_HOLD_UNCERTAINTY) $partition_clock_pins
puts "trial: after, worst hold into slice 3:"
report_checks -path_delay min -to $slice3_inputs -corner FF -format end
'''
open(path, "w").write(text.replace(anchor, patch))
EOF

# The top's settings of the flow's ECO stage (flow/route.mk), the hold
# margin at the stage's default
export LEVEL=gpc_top LEVEL_DIR=$trial/gpc_top SDC_FUNC=flow/sdc/gpc_top_func.sdc BUILD_DIR=build
export NUM_THREADS=${NUM_THREADS:-4} ECO_ROUNDS=4 ECO_SETUP_MARGIN=40 HOLD_MARGIN=6
export PARTITION_HOLD_UNCERTAINTY=$uncertainty LAYER_ADJUSTMENT=0.25 ROUTE_ITERATIONS=64
OPENROAD=openroad "$trial/pnr/6_eco.sh" > "$trial/eco.log" 2>&1 \
  || { tail -20 "$trial/eco.log"; echo "FAIL  the trial's ECO stage"; exit 1; }
grep -h "RSZ-0032" "$trial/eco.log" | tail -1
cat "$trial/gpc_top/reports/6_final_summary.rpt"

ODB=$trial/gpc_top/6_final.odb OUT=$trial/flat/gpc_top.v SPEF=$trial/flat/gpc_top.spef \
  openroad -no_init -no_splash -exit scripts/export_level.tcl > "$trial/flat/export.log" 2>&1 \
  || { tail -5 "$trial/flat/export.log"; echo "FAIL  export of the trial's top"; exit 1; }

# Flat timing: the partitions' netlists and parasitics as the own checks
# find them (sign-off's export where present)
status=0
for mode in func shift; do
  for corner in SS FF; do
    MODE=$mode CORNER=$corner WORK_DIR=$trial/flat NETLIST_gpc_top=$trial/flat/gpc_top.v \
      SPEF_gpc_top=$trial/flat/gpc_top.spef timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl \
      > "$trial/flat/flat-$mode-$corner.log" 2>&1 || status=1
    grep -h "^PASS  setup\|^PASS  hold\|^FAIL\|^flat timing" "$trial/flat/flat-$mode-$corner.log" \
      || { echo "FAIL  flat timing $mode $corner: no result"; status=1; }
  done
done
exit $status
