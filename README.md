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

Figures here come from commit 073cf83 and the run record
runs/full_pass.rst, unless a row names another record.

Signed off:

- `gpc_slice`: SIGNOFF PASS from `signoff run signoff/gpc_slice.toml`
  (27 checks passed), routed to GDS with setup +2.8 ps and hold +5.6 ps.

Closed so far:

- The specification, the design review table, the reference model and two
  Murphi models (`make model`, both pass).
- The RTL of all three levels at full size, and the ten testbench runs.
- Both partitions routed to GDS with no router violations, and the top
  routed to GDS on the partitions' routed views, with its own clock tree
  stage that clocks the partitions early by their insertion delay.
- The own scan shift simulation passes on both routed partitions.

Open:

- `gpc_walker`: SIGNOFF OPEN. Every check passes but `gatesim`: from the
  all-ones start, the slice RTL's assertions fire at time 0, because the
  top's reset pipeline starts high. The fix (assertions wait for the first
  reset) changes the slice's netlist, so it needs the slice laid out again.
- `gpc_top`: routed, extracted setup -37 ps on 2 endpoints, hold met; no
  full sign-off run yet. Its gate-level runs will meet the same assertion.
- Flat timing, skew across the hierarchy, the top's scan simulation and the
  remaining own target checks have not been run on the routed levels.
- RTL freeze is not declared, since the assertion fix above is still due.
- The b0 ECO has not been written.
- Routed cell total 132,194 against about 116,000.

Open items stand with their figures in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 943 ps at SS, 0.63 V, 100 C | routed and extracted: slice +2.8, walker +6.7 ps (sign-off); top -37 ps (flow's own extraction) | runs/full_pass.rst |
| Hold | met at FF | slice +5.6, walker +5.3 ps (sign-off); top +6 ps | runs/full_pass.rst |
| Hit throughput | 4 checks a cycle | 4000 checks per 1,000 cycles | `+test=workload` |
| Hit latency | 6 cycles at most | 4 cycles | `+test=workload` |
| Placed cells | about 116,000 | 132,194 routed | runs/full_pass.rst |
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
| `make ci` | The test command, run by CI: `signoff run --only lock,design,bench,mutants,coverage` at every level, `signoff run --early` at every level, the slice through global placement with its constraint and supply checks, and the floorplan and scan check |
| `make bench` | Every testbench run on the RTL |
| `make model` | Both Murphi models (outside CI) |
| `make place-LEVEL` | Synthesis to detailed placement of one level |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the own scripts |

`build/` holds everything built and is never committed.
