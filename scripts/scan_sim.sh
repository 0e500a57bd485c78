#!/usr/bin/env bash
# Scan shift simulation of one level: scripts/scan_sim.sh LEVEL [STAGE]
# DB_gpc_slice, DB_gpc_walker and DB_gpc_top replace a level's database.
set -uo pipefail
cd "$(dirname "$0")/.."

level=$1
stage=${2:-6_final}
threads=${NUM_THREADS:-4}
work=build/own_checks/scan/$stage
[ -n "${SCAN_SIM_DIR:-}" ] && work=$SCAN_SIM_DIR
mkdir -p "$work"

fail() {
  echo "FAIL  scan-sim               $level: $*"
  echo "scan sim $level: FAIL"
  exit 1
}

# Cell models from the kit's SS Liberty, LVT and SLVT. The Liberty reader
# leaves out the clock gates, whose state table it cannot read, so they get
# a latch model here. Levels simulated side by side (make -j) share the
# models: one builds them under a lock while the others wait, and each
# writes only files of its own until the finished models are moved in.
cells=$work/cells.v
exec 9> "$work/cells.lock"
flock 9 || fail "no lock on $work/cells.lock"
if [ ! -s "$cells" ]; then
  lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
  script=$work/cells.ys
  : > "$script"
  for vt in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
      echo "read_liberty -ignore_miss_func $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)" >> "$script"
    done
    echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" >> "$script"
  done
  yosys -q -l "$work/cells.log" -p "script $script; proc; opt_clean; write_verilog -noattr $cells.new" > /dev/null \
    || fail "yosys could not read the Liberty, see $work/cells.log"
  gates=$(grep -o 'Ignoring cell ICG\S*' "$work/cells.log" | awk '{print $3}' | sort -u)
  [ -n "$gates" ] || fail "no clock gate found in the Liberty"
  for gate in $gates; do
    cat >> "$cells.new" <<EOF

module $gate(GCLK, ENA, SE, CLK);
  input ENA;
  input SE;
  input CLK;
  output GCLK;
  reg enabled;
  always @(*)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
  done
  mv "$cells.new" "$cells"
fi
flock -u 9

# Traced chains and netlists, the partitions first at the top
trace() {
  local name=$1
  local database_variable=DB_$name
  local database=${!database_variable:-build/$name/$stage.odb}
  [ -f "$database" ] || fail "no database $database"
  rm -f "$work/$name/chains.txt"
  ODB=$database OUT=$work/$name/netlist.v \
    openroad -no_init -no_splash -exit scripts/export_level.tcl > "$work/$name.netlist.log" 2>&1 \
    || fail "no netlist from $database, see $work/$name.netlist.log"
  LEVEL=$name ODB=$database OUT_DIR=$work/$name PARTITION_DIR=$work \
    openroad -no_init -no_splash -exit scripts/scan_chains.tcl > "$work/$name.trace.log" 2>&1
  local status=$?
  grep '^PASS\|^FAIL' "$work/$name.trace.log"
  [ -s "$work/$name/chains.txt" ] || fail "no chain table from $database, see $work/$name.trace.log"
  return $status
}

trace_status=0
sources=("$cells" scripts/scan_sram_stubs.v)
defines=()
if [ "$level" = gpc_top ]; then
  for partition in gpc_slice gpc_walker; do
    database_variable=DB_$partition
    database=${!database_variable:-build/$partition/$stage.odb}
    if [ ! "$work/$partition/chains.txt" -nt "$database" ] || [ ! "$work/$partition/netlist.v" -nt "$database" ]; then
      trace $partition > /dev/null || fail "the chains of $partition do not trace"
    fi
    sources+=("$work/$partition/netlist.v")
  done
  chains=12
  defines+=(+define+RING_CLK)
else
  chains=2
fi
trace "$level" || trace_status=1
sources+=("$work/$level/netlist.v")

# Enough cycles for the longest chain that could exist
flops=$(awk '/^flops/ {print $2}' "$work/$level/chains.txt")
longest=$(awk '/^chain/ {if ($4 > longest) longest = $4} END {print longest + 0}' "$work/$level/chains.txt")
if [ "$trace_status" -ne 0 ]; then
  longest=$flops
fi
cycles=$((longest + 128))

# Build and run
objects=$work/$level/obj
rm -rf "$objects"
if ! timeout 3600 verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-LATCH -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb -Mdir "$objects" -o scan_shift \
    +define+DUT="$level" +define+CHAINS=$chains +define+CYCLES=$cycles "${defines[@]}" \
    "${sources[@]}" scripts/scan_shift_tb.sv > "$work/$level.build.log" 2>&1; then
  tail -20 "$work/$level.build.log"
  fail "Verilator could not build the netlist, see $work/$level.build.log"
fi
timeout 3600 "$objects/scan_shift" +expect="$work/$level/chains.txt" > "$work/$level.sim.log" 2>&1
grep '^PASS\|^FAIL' "$work/$level.sim.log"
if ! grep -q "^SCAN SHIFT PASS" "$work/$level.sim.log"; then
  grep -q "^SCAN SHIFT FAIL" "$work/$level.sim.log" || fail "the simulation did not finish, see $work/$level.sim.log"
  echo "scan sim $level: FAIL"
  exit 1
fi
if [ "$trace_status" -ne 0 ]; then
  echo "scan sim $level: FAIL"
  exit 1
fi
echo "scan sim $level ($stage, $cycles cycles): PASS"
