#!/usr/bin/env bash
# Four-state simulation of gpc_top with Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench/xcheck
cells=build/bench/cells_L.v
mkdir -p "$out"

# The kit's clock-gate model, renamed to the LVT cells that the RTL uses
if [ ! -s "$cells" ]; then
  sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$cells"
fi

# XCHECK_RTL replaces the RTL list, for a run against a modified copy
if [ -n "${XCHECK_RTL:-}" ]; then
  read -r -a rtl <<< "$XCHECK_RTL"
else
  rtl=(rtl/gpc_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/gpc_pkg.sv ] || rtl+=("$file")
  done
fi

if ! iverilog -g2012 -o "$out/xcheck.vvp" -s gpc_xcheck_tb \
    "${rtl[@]}" tb/models/*.sv "$cells" tb/gpc_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | head -40
  echo "XCHECK FAIL: Icarus could not build the design"
  exit 1
fi

timeout 600 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || true
grep "XCHECK" "$out/sim.log" | head -25 || true
if tail -5 "$out/sim.log" | grep -q "^XCHECK PASS"; then
  exit 0
fi
echo "xcheck failed, see $out/sim.log"
exit 1
