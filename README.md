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

Figures here come from the runs of runs/third_pass.rst (the top laid out at
9596d88 on the second-pass partitions), unless a row names another record.
RTL freeze: the RTL of all three levels is frozen at commit b6bbf48. Later
changes are flow, constraint and testbench changes, or an ECO.

Signed off:

- `gpc_walker`: SIGNOFF PASS from `signoff run signoff/gpc_walker.toml`
  (28 checks passed with the current testbench), routed to GDS with setup
  +6.7 ps and hold +5.3 ps.

Open:

- `gpc_slice`: SIGNOFF OPEN on `clocks` alone, on its second-pass layout:
  10 register pins see 72 ps of clock slew at TT (limit 60). The tree stage
  now moves leaf buffers that were left far from their registers, which took
  the estimated slew from 74 to 55 ps at SS, but the slice laid out with it
  stopped in its ECO stage on a pin without an access point (DRT-1231), so
  that layout has no result yet.
- `gpc_top`: not signed off. Its full run ended SIGNOFF FAIL only because
  the pending row of gatesim, which now passes, was still listed (the row is
  removed), with 25 checks passed, drc, IR drop (1.81%) and mutants among
  them. It was laid out on the second-pass partitions with M2 to
  M6 closed beside them, so that nets across the partition row run on M7.
  Setup +10.2 ps and hold +2.7 ps flat across the hierarchy, skew 63 ps.
  Open: electrical (one INVx1 in the strip at 336 ps of slew against 320),
  lvs (two shorts between the walker's tied AR pins, which the top leaves
  open), levels (the slice) and the record.
- The b0 ECO has not been written.
- Routed cell total 129,780 (8,112 top + 4 x 25,051 + 21,464) against about 116,000 (+11.9%).

Closed so far:

- The specification, the design review table (the second review's five
  cases each shown to fail their bench run with the fix removed), the
  reference model and two Murphi models (`make model`, both pass).
- The RTL of all three levels at full size, and the ten testbench runs,
  which pass on RTL and in sign-off's gate-level runs of every level.
- All three levels routed to GDS with no router violations. The top is built
  on the partitions' routed views, with its own clock tree stage.
- Flat timing across the hierarchy in func and shift at SS and FF, and the
  skew across it (63 ps against 100), on the third-pass top.
- The own scan shift simulation passes at every level, the top through
  every partition copy.

Open items stand with their figures in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 943 ps at SS, 0.63 V, 100 C | routed and extracted, at sign-off: slice +13.4, walker +6.7 ps; flat across the hierarchy +10.2 ps | runs/second_pass.rst, runs/third_pass.rst |
| Hold | met at FF | slice +4.7, walker +5.3 ps (sign-off), flat +2.7 ps | runs/second_pass.rst, runs/third_pass.rst |
| Hit throughput | 4 checks a cycle | 4000 checks per 1,000 cycles | `+test=workload` |
| Hit latency | 6 cycles at most | 4 cycles | `+test=workload` |
| Placed cells | about 116,000 | 129,780 routed (+11.9%) | runs/third_pass.rst |
| Outline | about 2.5:1, long edge south | 422.1 x 166.6 um core, 2.53:1 | runs/third_pass.rst |
| Utilisation at start | 54% | slice 53.0%, walker 53.9% | scripts/check_targets.tcl |
| Channels | 12 um at most | 10.8 um | scripts/check_targets.tcl |
| SLVT share | 28% at most | 1.5% of the block, routed | scripts/check_targets.tcl |
| Core skew across the hierarchy | 100 ps | 63 ps flat at SS and FF | runs/third_pass.rst |
| Static IR drop | 2.0% top, 1.0% each partition | top 1.81% (third pass), walker 0.26% (sign-off, feed points of the bump plan at the top) | runs/third_pass.rst |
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
