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

Nothing here is signed off: no level has a SIGNOFF PASS from the `signoff`
command yet. The figures below come from the run records in `runs/` (the table of runs
names the commit of each). Every layout figure is an estimate from placement
or global-route parasitics, except the routed slice's, which comes from the
flow's own extraction.

Closed so far:

- The specification (doc/plan.rst with doc/interface.rst), the design review
  table, the reference model and two Murphi models of the fill and
  invalidation protocol (`make model`, both pass).
- The RTL of all three levels at full size, with `PENDING_ENTRIES` set to 14
  from the first synthesis and trial placement (runs/sizing.rst).
- The self-checking testbench: ten runs pass on the RTL, with coverage at the
  top of 99.3% of lines and 99.2% of branches (`signoff run --only coverage`),
  and the mutant check passes at every level (walker 27 of 30 and 19 of 20,
  slice 29 of 30 and 20 of 20, whole block 26 of 30 and 18 of 20). A walker
  fault seen only in Verilator runs of Yosys's output was traced to Verilator's reading of partly out-of-range
  part-selects and removed from the RTL (runs/walker_part_select.rst).
- CI (`make ci`) passes: 22 minutes in a fresh clone on a loaded machine.
- Every level placed on its designed floorplan, with setup met at placement at
  every level, and the b0 port paths timed at the trial placement (runs/b0_trial.rst).

Open:

- Clock tree and routing: both partitions have a clock tree and a global
  route. The slice's detailed route ends with no router violations
  (runs/routing.rst); the walker's stalled at 14 violations and was stopped. The top
  has no clock tree yet. No extracted timing, GDS, LVS, DRC, IR or power
  result from sign-off exists.
- Routed and extracted with the kit's rules, the slice misses setup by 41 ps
  (642 endpoints, worst at a clock gate's enable), and the repair stage on the
  routed database stopped on RSZ-0074. At global route the walker misses
  setup by 23 ps and hold by 34 ps on its AXI4 read-data inputs, whose own
  budget (88% outside) leaves no room for hold repair. `rst_n` misses its
  partition budget by up to 26 ps.
- Hold repair adds about 3,000 buffers in the partitions, which moves the
  projected cell total from 118,800 at placement to about 133,600.
- The ECO for the next stepping (b0) has not been written.

Open items stand with their figures in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 943 ps at SS, 0.63 V, 100 C | setup WNS at placement: slice +3, walker +11, top +42 ps; at global route: slice -38, walker -23 ps; routed slice -41 ps | runs/placement.rst, runs/routing.rst |
| Hold | met at FF | walker -34 ps at global route (AXI4 R inputs) | runs/routing.rst |
| Hit throughput | 4 checks a cycle | 4000 checks per 1,000 cycles | `+test=workload` |
| Hit latency | 6 cycles at most | 4 cycles | `+test=workload` |
| Placed cells | about 116,000 | 118,762 at placement | runs/sizing.rst |
| Outline | about 2.5:1, long edge south | 422.5 x 166.9 um, 2.53:1 | runs/placement.rst |
| Utilisation at start | 54% | slice 53.7%, walker 54.5% | runs/placement.rst |
| Channels | 12 um at most | 10.8 um | scripts/check_targets.tcl |
| SLVT share | 28% at most | 1.8% of the block at placement | scripts/check_targets.tcl |
| Core skew across the hierarchy | 100 ps | not measured (no routed top) | |
| Static IR drop | 2.0% top, 1.0% each partition | not measured | |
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
| `make ci` | The test command, run by CI: `signoff run --only lock,design,bench` at every level, `signoff run --early` at every level, the slice through global placement with its constraint and supply checks, and the floorplan and scan check |
| `make bench` | Every testbench run on the RTL |
| `make model` | Both Murphi models (outside CI) |
| `make place-LEVEL` | Synthesis to detailed placement of one level |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the own scripts |

`build/` holds everything built and is never committed.
