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

![Routed top level, fourth pass](runs/gpc_top/6_final.png)

## Status

Figures come from the fourth pass (runs/fourth_pass.rst): the partitions
laid out with the scripts of commit 17e6538, the top with those of 811c52d.
RTL freeze: the RTL of all three levels is frozen at commit b6bbf48. Later
changes are flow, constraint and testbench changes, or an ECO.

Signed off, revision a0 (`signoff run signoff/LEVEL.toml`, full runs
recorded in runs/signoff.csv):

- `gpc_slice`: SIGNOFF PASS, 28 checks, setup +10.7 ps and hold +6.0 ps,
  24,948 cells.
- `gpc_walker`: SIGNOFF PASS, 28 checks, setup +5.0 ps and hold +6.0 ps,
  21,518 cells.
- `gpc_top`: SIGNOFF PASS, 29 checks, setup +21.4 ps and hold +3.2 ps,
  8,643 cells, IR drop 1.84% (limit 2%), port skew 34.1 ps (limit 47.2),
  mutants 96.7%, lvs and drc clean, levels passed.

Open:

- The own flat timing across the hierarchy misses by 0.3 ps of setup at SS
  (a scan output path in func mode) and 6.6 ps of hold at FF (check channel
  inputs into the slices, which the top reads at +3 ps through the
  partitions' timing models). Skew across the hierarchy is 95.1 ps against
  100. See `signoff/pending`, row `flat_timing`.
- No `make signoff` from a clean checkout has been run; the levels were
  built stage by stage in one build folder.
- Revision b0: the ECO script (`make eco-b0`) and the b0 sign-off
  configurations exist and were tried on copies of the third-pass
  databases only (runs/b0_eco.rst). The b0 of record, from the final a0
  databases, and the hand-off views have not been built.
- One mutant survives without a test (the walker's invalidation command
  ready held high), because the specification bounds no acknowledgement
  latency (runs/mutants.rst).

Closed so far:

- The specification, the design review table (the second review's cases S1
  to S5 are release faults at their levels), the reference model and two
  Murphi models (`make model`, both pass, fourth pass).
- The RTL of all three levels at full size, and the ten testbench runs,
  which pass on RTL and in sign-off's gate-level runs of every level.
- Own checks on the fourth-pass layouts: the scan shift simulation at
  every level, the four-state simulation and the targets script
  (129,953 routed cells against the planned 130,000) pass.

Open items stand with their figures in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 943 ps at SS, 0.63 V, 100 C | sign-off, extracted: slice +10.7, walker +5.0, top +21.4 ps; flat across the hierarchy -0.3 ps (open) | runs/fourth_pass.rst |
| Hold | met at FF | sign-off: slice +6.0, walker +6.0, top +3.2 ps; flat -6.6 ps (open) | runs/fourth_pass.rst |
| Hit throughput | 4 checks a cycle | 4000 checks per 1,000 cycles | `+test=workload` |
| Hit latency | 6 cycles at most | 4 cycles | `+test=workload` |
| Placed cells | about 116,000 (plan: 130,000 routed) | 129,953 routed (8,643 top + 4 x 24,948 + 21,518), +12.0% on 116,000 | runs/fourth_pass.rst, doc/plan.rst |
| Outline | about 2.5:1, long edge south | 422.06 x 166.59 um die, 2.53:1 | runs/fourth_pass.rst |
| Utilisation at start | 54% | slice 53.0%, walker 53.9% | scripts/check_targets.tcl |
| Channels | 12 um at most | 10.8 um | scripts/check_targets.tcl |
| SLVT share | 28% at most | 1.2% of the block, routed | runs/fourth_pass.rst |
| Core skew across the hierarchy | 100 ps | 95.1 ps flat at SS | runs/fourth_pass.rst |
| Static IR drop | 2.0% top, 1.0% each partition | top 1.84% (sign-off, bump plan feed points) | runs/fourth_pass.rst |
| b0 port paths | 55% AXI4, 50% check channels | func_b0 setup +6.7 ps after the ECO on the third-pass top (trial); not run on the final a0 | runs/b0_eco.rst |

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
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the own scripts, revision a0 then b0 |
| `make own-checks` | Scan shift simulation, flat timing, targets, four-state simulation and cell growth on the final databases |
| `make eco-b0` | The b0 ECO of the top on its a0 final database, and its GDS |

`build/` holds everything built and is never committed.
