# Elsinore-GPC

Elsinore-GPC is the granule protection check unit of one memory-side fabric
port of a confidential-compute server processor. Four check channels each take
a physical address, a world and an ID, and answer allow or fault from the
granule protection table (GPT), which the block caches in four check slices
and reads through one shared walker on an AXI4 read port. Range invalidations
are acknowledged only after every older check in the range has retired. The
block is built in ASAP7 as a top level with two hardened partitions (the slice,
placed four times, and the walker), 14 SRAMs, for 1.06 GHz (943 ps) at SS,
0.63 V, 100 C.

![Top level after placement](runs/gpc_top/3_place.png)

## Status

Figures here come from the runs of runs/second_pass.rst (the top at
12ef43f, the walker judged at b6bbf48, the slice at 8941731), unless a row
names another record. RTL freeze: the RTL of all three levels is frozen at commit b6bbf48.
Later changes are flow and constraint changes, or an ECO.

Signed off:

- `gpc_walker`: SIGNOFF PASS from `signoff run signoff/gpc_walker.toml`
  (27 checks passed), routed to GDS with setup +6.7 ps and hold +5.3 ps.

Open:

- `gpc_slice`: SIGNOFF OPEN on `clocks` alone. Laid out again for the
  assertion fix (the checks wait for the first reset), it meets setup and
  hold, but 10 register pins see 72 ps of clock slew at TT (limit 60). The
  ECO stage's sizing of their leaf buffers did not cure it, since the wire
  sets it. The first layout of the slice, before the assertion fix, had
  signed off (SIGNOFF PASS, runs/full_pass.rst).
- `gpc_top`: not signed off. Its last full run (the layout of 12ef43f, on
  the first slice layout) met setup +13.6 ps, hold +2.0 ps, drc, routing and
  IR drop (1.8% against 2%) and failed clocks, electrical, crossings, lvs,
  gatesim and levels. With the fixes of 837bb87 the top was laid out again on
  the final partitions (8,198 cells, no router violations). A `signoff run
  --only slack,clocks,electrical,crossings` of it passes slack (setup
  +18.9 ps, hold +6.1 ps), clocks and crossings; electrical still has 25
  slew misses (worst 450 ps against 320) on nets across the partition row.
  Its full run, flat timing and own checks were not run.
- Flat timing ran once, on the 12ef43f top: setup -4.3 ps and 133 ps of
  skew across the hierarchy (limit 100).
- The b0 ECO has not been written.
- Routed cell total 129,686 (4 x 25,038 + 21,464 + 8,070 on the second pass) against about 116,000.

Closed so far:

- The specification, the design review table, the reference model and two
  Murphi models (`make model`, both pass).
- The RTL of all three levels at full size, and the ten testbench runs,
  which pass on RTL and in sign-off's gate-level runs of both partitions'
  netlists, from all ones and from random starts.
- All three levels routed to GDS with no router violations. The top is built
  on the partitions' routed views, with its own clock tree stage.
- The own scan shift simulation passes at every level (the partitions of
  the first pass and the 12ef43f top).

Open items stand with their figures in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 943 ps at SS, 0.63 V, 100 C | routed and extracted, at sign-off: slice +13.4, walker +6.7, top +13.6 ps | runs/second_pass.rst |
| Hold | met at FF | slice +4.7, walker +5.3, top +2.0 ps (sign-off) | runs/second_pass.rst |
| Hit throughput | 4 checks a cycle | 4000 checks per 1,000 cycles | `+test=workload` |
| Hit latency | 6 cycles at most | 4 cycles | `+test=workload` |
| Placed cells | about 116,000 | 129,686 routed (+11.8%) | runs/second_pass.rst |
| Outline | about 2.5:1, long edge south | 422.5 x 166.9 um, 2.53:1 | runs/placement.rst |
| Utilisation at start | 54% | slice 53.7%, walker 54.5% | runs/placement.rst |
| Channels | 12 um at most | 10.8 um | scripts/check_targets.tcl |
| SLVT share | 28% at most | 1.8% of the block at placement | scripts/check_targets.tcl |
| Core skew across the hierarchy | 100 ps | 133 ps flat on the 12ef43f top (missed) | runs/second_pass.rst |
| Static IR drop | 2.0% top, 1.0% each partition | top 1.8%, walker 0.26% (sign-off, feed points of the bump plan at the top) | runs/second_pass.rst |
| b0 port paths | 55% AXI4, 50% check channels | met at the trial placement, chk3 input +64 ps at global route, no ECO cell needed | runs/b0_trial.rst |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file (`gpc_top`, `gpc_slice*`, `gpc_walker*`, wrappers) |
| `tb/` | Self-checking top-level testbench and SRAM models |
| `model/` | Python reference model and the Murphi protocol models |
| `flow/` | Synthesis (Yosys), constraints by level and mode, scan, floorplan, power grid, placement, clock tree and routing (OpenROAD Tcl) |
| `signoff/` | Sign-off configurations and the specification's limits for each level |
| `designs/` | Design descriptions read by sign-off |
| `scripts/` | The project's own checks: floorplan and scan targets, scan shift, flat timing and other targets |
| `doc/` | Plan (specification), interface, design review, protocol models, integration notes |
| `runs/` | Run records, layout pictures and report excerpts |
| `tests/` | Generated test cases and damaged inputs for the own checks |

## Tools

The project needs the installed `signoff` command (its verdict is the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and, for `make model` only, rumur. The ASAP7
platform of OpenROAD-flow-scripts is read in place from `$FLOW_HOME`.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command, run by CI: `signoff run --only lock,design,bench,mutants,coverage` at every level, `signoff run --early` at every level, the slice through global placement with its constraint and supply checks, and the floorplan and scan check |
| `make bench` | Every testbench run on the RTL |
| `make model` | Both Murphi models (outside CI) |
| `make place-LEVEL` | Synthesis to detailed placement of one level |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the own scripts |

`build/` holds everything built and is never committed.
