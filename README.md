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

![Routed top level from its merged GDS, with the partitions' cells: release 1.2's a0 top (build of 2026-12-27 and 2026-12-28, laid out at 1f13c07 and 6cac9bf, signed off at a7dfcd4), drawn by make image-gds-gpc_top. Cells tan, SRAMs blue, the top's routing on M4 (green), M5 (blue), M6 (magenta) and M7 (gold), the M8/M9 grid in grey outline, two details at four times the scale below](runs/release_1.2/gpc_top_6_final_gds.png)

Release 1.0's picture, drawn from the top's database alone, is
runs/gpc_top/6_final.png.

## Status

**Release 1.2 is the design at commit a7dfcd4** (runs/release_1.2.rst).
Release 1.1's RTL let the walker issue AXI4 reads in the 4 to 5 clk cycles
after `rst_n` fell, and a memory that follows the interface's reset rule
could answer such a read after the release on a reused ID (wrong verdicts
after a core reset). The top now gates `axi_arvalid` with `rst_n`
(fa6c047), and the path from `rst_n` to `axi_arvalid` is bounded by one
period of the mode's clk (a7dfcd4). The testbench checks that no AR
transfer happens with `rst_n` low and has a `reset_core` sub-case that
fails on release 1.1's RTL and passes now (765de21), and every release run
of the top plants the ungated valid as a fault (1f13c07). The locked
limits now hold the top's `func_b0` port budgets (check channels 50%,
AXI4 55%).

Every level of a0 was laid out again from the changed RTL, and b0 again by
its ECO from the new a0 top. The build was made in one build folder,
started empty, in two makes:

1. `make -j3 signoff-all SIGNOFF_RECORD=--record`, started on 2026-12-27
   at 21:47 at 93c705d, moved to 1f13c07 before any sign-off run, stopped
   by the end of a session at 04:47 and run again on 2026-12-28 at 05:09
   at 6cac9bf (the commits between change only documents; the content
   stamps skipped every finished layout stage). It laid out every level of
   both revisions and ran the partitions' full runs of both revisions and
   their a0 release runs, which passed. The a0 top's full run failed on one
   path, `rst_n` to `axi_arvalid` in scan shift (-3.158 ns at SS), whose
   943 ps bound left it a negative requirement under shift's 4 ns output
   budget. The project's flat timing failed on the same path. The make was
   stopped.
2. a7dfcd4 bounds that path by one clk period in each mode (943 ps in func
   and func_b0, as before, and 10 ns in shift). No layout stage times
   shift, so no layout changed. A second make at a7dfcd4 (07:50) took the
   partitions' full runs and a0 release runs as done (`make -o`) and ran
   the top's full runs of both revisions, every b0 release run, the top's
   a0 release run and the own scripts of both revisions.

The partitions' layouts equal release 1.1's (same routed cells and
figures, runs/signoff.csv unchanged for them), and their sign-off inputs
are the same at 6cac9bf and a7dfcd4. No single uninterrupted make at
a7dfcd4 has run (Open).

A clean build of main at 3211eaf (whose build inputs equal a7dfcd4's; the
commits between change documents only) started on 2026-12-28 at 14:54:
one `make -j3 signoff-all SIGNOFF_RECORD=--record` in a fresh clone with
an empty build folder, with nothing else running beside it. It laid out
both partitions again by 18:28 (the walker's detailed routing took 2 h 49
min) and finished the a0 top's ECO stage by 20:50. The partitions' a0
full runs (28 checks each, runs/signoff.csv left unchanged by
`--record`), a0 release runs (30 each) and b0 full runs (29 each) and the
a0 top's full run (29 checks, runs/signoff.csv again unchanged) gave
SIGNOFF PASS. The partitions' final DEF, LEF and Liberty views and the
top's netlist, placed database and final DEF equal release 1.2's byte
for byte, as do DEFs written from the top's routed database; the
partitions' GDS files
differ only in the date stamps of their library and structure records
(compared record by record). The make cannot finish before this session
ends (runs/release_1.2.rst, "Clean build of 3211eaf"), so it is not yet
the one make that the release asks for (Open).

| Level | Revision | Full run (`--record`) | Release run (`--release`) |
| --- | --- | --- | --- |
| `gpc_slice` | a0 | SIGNOFF PASS, 28 checks (6cac9bf) | SIGNOFF PASS, 30 checks, 1 of 1 faults (6cac9bf) |
| `gpc_walker` | a0 | SIGNOFF PASS, 28 checks (6cac9bf) | SIGNOFF PASS, 30 checks, 4 of 4 faults (6cac9bf) |
| `gpc_top` | a0 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks, 7 of 7 faults |
| `gpc_slice` | b0 | SIGNOFF PASS, 29 checks (6cac9bf) | SIGNOFF PASS, 31 checks, 1 of 1 faults |
| `gpc_walker` | b0 | SIGNOFF PASS, 29 checks (6cac9bf) | SIGNOFF PASS, 31 checks, 4 of 4 faults |
| `gpc_top` | b0 | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 32 checks, 7 of 7 faults |

Runs without a commit in the table ran at a7dfcd4. Own scripts at
a7dfcd4 (`make own-checks`, `make own-checks-b0`), no FAIL line: the scan
shift simulation of every level and through the b0 top, flat timing in
func, func_b0 and shift at SS and FF, the four-state simulation, the
targets script and the cell growth script. The second make took 2 h 59 min
and exited 0.

| Figure | Release 1.1 | Release 1.2 | Target of the release 1.1 work |
| --- | --- | --- | --- |
| Sign-off setup at SS (slice, walker, top a0, top b0) | +7.4, +5.2, +28.0, +12.4 ps | +7.4, +5.2, +17.8, +32.5 ps | met |
| Sign-off hold at FF (slice, walker, top a0, top b0) | +6.1, +6.0, +6.1, +6.3 ps | +6.1, +6.0, +8.0, +6.1 ps | met |
| Routed cells in the block | 123,626 (8,040 top + 4 x 23,882 + 20,058) | 123,532 (7,946 top + 4 x 23,882 + 20,058) | at most 126,500 |
| Hold buffers in the block | 2,478 (673 top + 4 x 256 + 781) | 2,448 (643 top + 4 x 256 + 781) | at most 5,000 |
| Top power, sign-off (a0, b0) | 108.86, 108.88 mW | 110.26, 110.29 mW | below 110.64 mW |
| Flat timing, func and func_b0: SS setup, FF hold, core skew | +5.4, +3.7 ps, 75.5 ps | +5.4, +3.8 ps, 80.9 ps | closed, skew within 100 ps |
| b0 ECO, cells changed (sign-off's count) | 2.79% | 3.27% | at most 5% |

Every target is met. The top's power rose by 1.40 mW over release 1.1,
and lies 0.38 mW under the target: its new clock tree has 230 buffers
ahead of the clock runs where release 1.1's had 41, and its BUFx12 clock
buffers draw 2.87 mW (Open). runs/signoff.csv holds this build's figures.
The picture above is drawn from this build's merged GDS of the a0 top.
`make ci` passed in a fresh clone of 119539c with an empty HOME ("ci: 6
passed, 0 failed"). The hand-off views of both revisions from this build
(`make views views-b0` at a7dfcd4) pass the hand-off check (31 files
each, every view of every level and the ECO scripts).

Releases 1.1, 1.0.1 and 1.0 below build from their commits. Their RTL has
the AXI4 reset fault that release 1.2 mends.

**Release 1.1 is the design at commit fb29f3c** (runs/release_1.1.rst; its
build inputs equal those of 43c1ba3, and later commits change only the README
and records).
It recovers the hold and scan shift buffers of release 1.0 at their causes,
with the RTL still frozen at b6bbf48 and the testbench at d55c5a8: the
scan chains are linked again in the clock tree's order once the tree is
built, hold repair takes the kit's hold cells (HB4xp67 to HB2xp67) before
BUFx2, the partitions' timing models carry the derate and the clock pin's
slew so that the top repairs hold to 6 ps instead of 18
(runs/top_hold_model.rst), the top's hand-built clock nets take double
spacing, the partitions buffer every input that meets logic, the walker's
AXI4 outputs are budgeted at 84% outside for the b0 run to the east end,
and the b0 ECO repairs setup to the a0 top's 40 ps margin.

One `make -j3 signoff-all SIGNOFF_RECORD=--record` in a fresh clone with
an empty build folder, started on 2026-12-27 at 07:55 at 10cd4bb and moved
to 43c1ba3 before its b0 stage (the b0 ECO's margin is the only build
input that differs; runs/release_1.1.rst, section "Clean build of release
1.1"), laid out every level of both revisions and ran sign-off in full and
with `--release` at every level, and the own scripts, at the default
threads (layout at 4, detailed routing and ECOs at 7, sign-off at `-j 5`
for a top and `-j 2` for each partition of a pair; 5 h 21 min, exit
0):

| Level | Revision | Full run (`--record`) | Release run (`--release`) |
| --- | --- | --- | --- |
| `gpc_slice` | a0 | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks, 1 of 1 faults |
| `gpc_walker` | a0 | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks, 4 of 4 faults |
| `gpc_top` | a0 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks, 6 of 6 faults |
| `gpc_slice` | b0 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks, 1 of 1 faults |
| `gpc_walker` | b0 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks, 4 of 4 faults |
| `gpc_top` | b0 | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 32 checks, 6 of 6 faults |

| Figure | Release 1.0 | Release 1.1 | Target of this work |
| --- | --- | --- | --- |
| Routed cells in the block | 131,473 | 123,626 (8,040 top + 4 x 23,882 + 20,058) | at most 126,500 |
| Hold buffers in the block | 10,132 | 2,478 (673 top + 4 x 256 + 781) | at most 5,000 |
| Scan shift hold buffers (slice, walker, top) | 617, 971, 1,638 | 3, 7, 4 | |
| Top power, sign-off (a0, b0) | 110.64, 110.68 mW | 108.86, 108.88 mW | below 110.64 mW |
| Flat timing, func and func_b0: SS setup, FF hold, core skew | +3.9, +3.4 ps, 95.0 ps | +5.4, +3.7 ps, 75.5 ps | closed, skew within 100 ps |
| b0 ECO, cells changed (sign-off's count) | 2.50% | 2.79% | at most 5% |

Every target of the work is met. runs/signoff.csv holds this build's
figures; a full run with `--record` writes them rather than comparing, so
its record check is not counted, and the release runs compared against them. The picture above is drawn from this build's merged GDS of the a0
top. `make ci` passed in a fresh clone of 695cf63 with an empty HOME ("ci:
6 passed, 0 failed") in 13 min 57 s on an otherwise idle machine.
Releases 1.0 and 1.0.1 below stay as recorded and build from their
commits (a20f419 and f36b6a9).

**Release 1.0.1 is release 1.0's layout with the testbench of commit
d55c5a8** (RTL, constraints, flow and figures unchanged). The bench gained
24 sub-cases for the survivors of three more mutant draws at every level and
for the walk cache's install queue (runs/mutants.rst, section "Release
1.0.1"), and a faster look-up in its table model. One `make -j3
signoff-all` at 350d24f on 2026-12-26, on the release 1.0 databases
rebuilt from an empty build folder earlier that day at 6e6da29, ran
sign-off in full and with `--release` at every level of both revisions,
and the own scripts (runs/release_1.0.1.rst; 2 h 22 min, exit 0):

| Level | Revision | Full run | Release run |
| --- | --- | --- | --- |
| `gpc_slice` | a0 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks, 1 of 1 faults |
| `gpc_walker` | a0 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks, 4 of 4 faults |
| `gpc_top` | a0 | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks, 6 of 6 faults |
| `gpc_slice` | b0 | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks, 1 of 1 faults |
| `gpc_walker` | b0 | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks, 4 of 4 faults |
| `gpc_top` | b0 | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks, 6 of 6 faults |

Every figure of these runs equals release 1.0's (runs/signoff.csv is
unchanged). The ten bench runs take 29.0 to 31.0 s together on this
machine when it runs nothing else (four rounds after the sign-off runs).
Inside the twelve sign-off runs they took 28.8 to 32.2 s of CPU time, and
28.9 to 34.3 s of wall time in ten of them; the b0 partitions' full runs,
with 22 threads on the machine's 15 cores, took 46.0 and 47.0 s.

`make ci` passed in a fresh clone of 350d24f with an empty HOME ("ci: 6
passed, 0 failed") in 18 min 25 s on an otherwise idle machine; the bench
lane and the flow lane now run side by side. Later commits change only
records and the README.

Release 1.0, below, is kept as it was recorded.


**Release 1.0 is the design at commit a20f419.** One `make -j3 signoff` in a
fresh clone of a20f419 with an empty build folder (runs/release_1.0.rst,
5 h 2 min, exit 0) laid out every level of both revisions and gave SIGNOFF
PASS at all six level runs, with every own script passing. Its figures, and
its final DEFs byte for byte, are those of the fifth pass's runs in the
main build (runs/fifth_pass.rst: partitions with the scripts of 17e6538, the
a0 top with those of 6c266b6, the b0 top by the ECO of 3337bd3) and of the
clean build of 2026-12-25 at 7f0ee5a (runs/clean_build.rst). RTL freeze:
the RTL of all three levels is frozen at commit b6bbf48. Later changes are
flow, constraint and testbench changes, or an ECO.

Signed off (`signoff run signoff/LEVEL.toml`, with `-D revision=b0` for
b0; release run at a20f419; the main build's full runs, with the same
figures, are recorded in runs/signoff.csv):

| Level | Revision | Verdict | Setup (ps) | Hold (ps) | Cells | Other |
| --- | --- | --- | --- | --- | --- | --- |
| `gpc_slice` | a0 | SIGNOFF PASS, 29 checks | +10.7 | +6.0 | 24,948 | fourth-pass layout |
| `gpc_walker` | a0 | SIGNOFF PASS, 29 checks | +5.0 | +6.0 | 21,518 | fourth-pass layout |
| `gpc_top` | a0 | SIGNOFF PASS, 30 checks | +21.1 | +13.2 | 10,163 | IR 1.84%, port skew 34.9 ps, mutants 96.7% |
| `gpc_slice` | b0 | SIGNOFF PASS, 30 checks | +10.7 | +6.0 | 24,948 | a0 layout, 0 cells changed |
| `gpc_walker` | b0 | SIGNOFF PASS, 30 checks | +5.0 | +6.0 | 21,518 | a0 layout, 0 cells changed |
| `gpc_top` | b0 | SIGNOFF PASS, 31 checks | +14.7 | +11.4 | 10,252 | 2.5% of cells changed, clock tree frozen, IR 1.84%, port skew 35.1 ps |

Own checks passed in the same run (`make own-checks`, `make
own-checks-b0`, called by `make signoff`): the scan shift simulation at
every level and through the b0 top, flat timing across the hierarchy (a0
func and b0 func_b0 setup +3.9 ps at SS, hold +3.4 ps at FF, core skew
95.0 ps against 100; shift mode met at SS and FF), the four-state
simulation and the targets script (131,473 routed cells against the
planned 130,000). The clock slew script has nothing to judge, because no
SDC sets a clock-path slew limit; it prints N/A, not a pass.

`signoff run --release` passes at every level of both revisions
(runs/fifth_pass.rst, signoff 1.6d, commit d74ff02), on databases whose
final DEFs the release run reproduced byte for byte; the sign-off
configurations have not changed since. It was not run again on the release
build. The hand-off views of both revisions from the release build pass the
hand-off check (`make views views-b0`).

Open:

- Release 1.2 was built in one build folder by two makes (Status), not by
  one uninterrupted `make -j3 signoff-all` at a7dfcd4 from an empty
  folder. The partitions' full runs and a0 release runs ran at 6cac9bf,
  whose partition inputs equal a7dfcd4's. On this machine such a make
  takes longer than a working session: the clean build of 3211eaf laid
  out the partitions in 3 h 34 min and the a0 top by 6 h 6 min, and the
  b0 ECO and the tops' full and release runs that follow took 4 to 5 h
  in release 1.2's build (an estimate of 9 to 10 h in all, not a
  measurement). The clean build of 3211eaf
  is kept in its build folder, where the same make at the same commit
  skips the finished layout stages by their content stamps and runs every
  sign-off run and own script again.
- The ten bench runs took 43 to 57 s of wall time in release 1.2's sign-off
  runs (sign-off's `rtl_simulation_s`), past the 40 s at which sign-off
  warns that gatesim and mutants slow down; `reset_core` grew by 4,922
  cycles for the new case.

Open (weaknesses; none of them is a sign-off item):

- One mutant survives without a test (the walker's invalidation command
  ready held high), because the specification bounds no acknowledgement
  latency (runs/mutants.rst).
- Walker mutant 16 of release 1.0's draw (the install queue's tail loaded in
  every cycle) has no test and is not a release fault, because no input can
  tell it apart: `make proof-install-queue` proves that a full queue never
  meets a lookup, and `make proof-mutants` proves its one assumption over
  the whole walker (no lookup while `install_hold`). A killable
  install-queue fault (a push into a full queue dropped) is planted in its
  place.
- Of the wider draws (release 1.0.1, runs/mutants.rst), walker seed 3
  number 105 (`not_empty` never loaded) is a real fault that only a flop
  powering up at 0 shows. The mutants check starts such flops at all ones,
  so it survives, and no bench input can set the power-up state.
- Two mutants that invert the clock of one clock gate (walker seed 1 number
  9, top seed 3 number 3) are not told apart by the zero-delay bench, which
  is a limit of the bench, not equivalence in silicon.
- Walker seed 2 number 9 and top seed 2 numbers 0 and 27 are equivalent at
  the ports by reasoning only. `make proof-mutants` proves walker seed 2
  number 96, walker seed 3 number 102 and top seed 1 number 5 equivalent
  (runs/mutants.rst, tests/proofs; number 102 at the block's ports, not the
  walker's own). Top seed 1 number 15 is proved for every run in which no
  lookup hits both walk-cache ways; a level-0 entry installed in both ways
  by two walks of one gigabyte is left to reasoning. The proofs take the
  wiring between the modules they join from reading the RTL. They are not
  part of `make ci`.
- The ten bench runs take about 30 s of CPU time here. With more threads
  than cores on the machine their wall time passed 40 s (46 and 47 s in two
  sign-off runs of release 1.0.1), where the sign-off command warns that
  gatesim and mutants slow down; a slower machine would pass it too. Half
  of the time is the slices' RTL model, which the bench cannot shorten.
- Release 1.2's b0 AXI4 inputs take 217.2 ps of the 235.8 ps that the
  walker's 80% input budget and the b0 budget of 55% leave to the top (the
  b0 ECO's port report), and the outputs 249.5 of 273.5 ps under the
  walker's 84% budget. The check channels' inputs take up to 230.0 ps
  (`chk2`) of the 188.6 ps that the slices' 70% outside budget leaves to
  the top at b0's 50%. Sign-off and flat timing pass at b0 because the
  slices' own input paths are shorter than their budget, so the split of
  the check channels' b0 budget between top and slice is not held.
- The a0 top's clock tree has 230 buffers ahead of its clock runs where
  release 1.1's had 41 (release 1.0: 260), and the top's own cells draw
  4.03 mW (release 1.1: 2.62 mW), 2.87 mW of it in BUFx12 clock buffers.
  The top's power is 110.26 mW, 0.38 mW under release 1.0's figure, which
  is the target. From the a0 top's tree stage log (read on 2026-12-28):
  the tree builder's register tree on this placement arrived from 316.3
  to 469.5 ps at SS (mean 345.7 ps), and 20 of its leaves came 42 to 140
  ps after the mean, so each got a run of its own. The latest such run
  (`clkbuf_leaf_7_clk_regs`, 187 um, 140 ps late) ended 207.8 ps after
  the mean, so the delay chain took 10 buffers to bring the mean up to
  it, and every other run then took up to 13 more buffers to meet the new
  mean (578.4 ps in the end). Release 1.1's tree log is not on this
  machine, so how its register tree spread is not known; no change to the
  tree stage was tried.
- The layout stages' content stamps hash each level's mode SDC, but not
  the files that it sources (`flow/sdc/common.tcl`,
  `flow/sdc/gpc_top_crossings.tcl`), so a change to those alone redoes no
  layout stage. a7dfcd4 changed only the shift bound of one path, which no
  layout stage times.
- The flow's own timing in the layout and ECO stages runs func (and
  func_b0 in the b0 ECO) only. Scan shift is first timed by sign-off and by
  flat timing, which is where release 1.2's shift miss on `rst_n` to
  `axi_arvalid` was found.
- Flat timing counts the port budgets from the mean clock arrival over every
  register, the slices' included, which lies about 80 ps later than the
  top's own registers at SS. Top paths from and to ports therefore read up
  to 23 ps worse flat than at the top. Both ECO stages cover this with a
  40 ps setup margin; the tree itself was not changed to bring the top's
  registers later.
- The walker's and slice's hold groups on input ports, SRAM inputs and the
  walker's beat entries across gated leaves are repaired with the kit's
  hold cells, not by a tree change; no tree change was tried for them
  (runs/release_1.1.rst, "Functional hold in the partitions").
- The plan's routed figure of 130,000 cells (doc/plan.rst, "Sizing
  parameter") stays, and release 1.1's 123,626 lie 4.9% under it, inside
  the targets script's 5% but near its edge.
- Sign-off's IR power adds the specification's SRAM power to each SRAM
  model's own, so the top's 1.81% (release 1.0 1.84%) counts up to 40 mW
  more than the block draws.
- The clock slew own script has nothing to judge (above).

Closed:

- The specification, the design review table (the second review's cases S1
  to S5 are release faults at their levels), the reference model and two
  Murphi models (`make model`, both pass, fourth pass).
- The RTL of all three levels at full size, and the ten testbench runs,
  which pass on RTL and in sign-off's gate-level runs of every level.
- Every level of both revisions of release 1.2 signed off, in full and
  with `--release`, with flat timing across the hierarchy and every own
  script and the hand-off views of both revisions (Status; built by two
  makes, see Open). Release 1.1 (RTL before
  the AXI4 reset fix) did the same from one `make -j3 signoff-all` on an
  empty build folder, with the hand-off views of both revisions (`make
  views`, `make views-b0`), and release 1.0 from one `make signoff`.
- The AXI4 reset fault of release 1.1: no AR transfer at a clk edge with
  `rst_n` low, checked in every bench run, by `reset_core`, and by the
  release fault `axi_arvalid_ungated` in every release run of the top.

`signoff/pending` is empty: no sign-off item is open.

## Targets and results

Release 1.2's figures, from its build (Status); release 1.1's and 1.0's are in runs/release_1.1.rst and runs/release_1.0.rst.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 943 ps at SS, 0.63 V, 100 C | sign-off, extracted: slice +7.4, walker +5.2, top +17.8 ps (b0 +32.5 ps); flat across the hierarchy +5.4 ps | runs/release_1.2.rst (a7dfcd4) |
| Hold | met at FF | sign-off: slice +6.1, walker +6.0, top +8.0 ps (b0 +6.1 ps); flat +3.8 ps | runs/release_1.2.rst (a7dfcd4) |
| Hit throughput | 4 checks a cycle | 4000 checks per 1,000 cycles | `+test=workload` |
| Hit latency | 6 cycles at most | 4 cycles | `+test=workload` |
| Placed cells | about 116,000 (plan: 130,000 routed) | 116,231 placed (5,788 top + 4 x 23,010 + 18,403), +0.2% on 116,000; 123,532 routed (7,946 top + 4 x 23,882 + 20,058) | runs/release_1.2.rst (a7dfcd4), doc/plan.rst |
| Outline | about 2.5:1, long edge south | 422.06 x 166.59 um die, 2.53:1 | scripts/check_targets.tcl |
| Utilisation at start | 54% | slice 53.0%, walker 53.9% | scripts/check_targets.tcl |
| Channels | 12 um at most | 10.8 um | scripts/check_targets.tcl |
| SLVT share | 28% at most | 1.6% of the block, routed (1,926 of 123,532 cells) | scripts/check_targets.tcl |
| Core skew across the hierarchy | 100 ps | 80.9 ps flat at SS (b0 top 75.6 ps) | runs/release_1.2.rst (a7dfcd4) |
| Static IR drop | 2.0% top, 1.0% each partition | top 1.83%, slice 0.33%, walker 0.26% (sign-off, bump plan feed points) | runs/release_1.2.rst (a7dfcd4) |
| b0 port paths | 55% AXI4, 50% check channels | sign-off func_b0 setup +32.5 ps; AXI4 inputs 217.2 of 235.8 ps and outputs 249.5 of 273.5 ps of the top's share (ECO port report) | runs/release_1.2.rst (a7dfcd4) |
| b0 ECO disturbance | 5% of each level's cells | top 3.27% by sign-off's frozen check (ECO log: 162 added, 73 resized, 135 removed), partitions 0 | runs/release_1.2.rst (a7dfcd4) |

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
Icarus Verilog, KLayout (and its Python module, for the GDS picture),
SymbiYosys with Yices and Z3 (the proofs), Python 3 and, for `make model`
only, rumur. The ASAP7
platform of OpenROAD-flow-scripts is read in place from `$FLOW_HOME`.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command, run by CI: `signoff run --only lock,design,bench,mutants,coverage` at every level, the install-queue proof (`make proof-install-queue`), `signoff run --early` at every level, the slice through global placement with its constraint and supply checks, the floorplan and scan check, and the hand-off check on an empty folder, which must fail |
| `make bench` | Every testbench run on the RTL |
| `make model` | Both Murphi models (outside CI) |
| `make proof-install-queue` | The walk cache's install-queue proof (sby): the proof, its open variant, which must fail, and its covers |
| `make proof-mutants` | The equivalence proofs of the survivors that the bench cannot tell apart, and the walker's lookup hold (sby): every proof, and each variant that must fail (about 4 min, outside CI) |
| `make image-gds-gpc_top` | The routed top drawn from its merged GDS, with the partitions' cells (build/gpc_top/reports/6_final_gds.png) |
| `make place-LEVEL` | Synthesis to detailed placement of one level |
| `make -j3 signoff` | Every level from a clean checkout to GDS, then the sign-off command and the own scripts on both revisions; the b0 ECO and the partitions' b0 runs go beside the a0 sign-off of the top, and each revision's own scripts follow its sign-off |
| `make -j3 signoff-all` | As `make -j3 signoff`, and `signoff run --release` at every level of both revisions after each revision's full runs, in one make; with `SIGNOFF_RECORD=--record` the full runs write their figures to runs/signoff.csv, against which the release runs that follow compare |
| `make own-checks` | Scan shift simulation, flat timing, targets, four-state simulation and cell growth on the final databases |
| `make own-checks-b0` | Scan shift simulation and flat timing (func_b0 and shift) of the b0 top, after its sign-off run |
| `make eco-b0` | The b0 ECO of the top on its a0 final database, and its GDS |
| `make views`, `make views-b0` | Hand-off views of a0 or b0 in build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level, beside the ECO scripts, checked for completeness |
| `make integration-figures` | The figures of doc/integration.rst, from the final DEF, the sign-off runs and the constraints of each revision |

Layout stages run at `NUM_THREADS` (4), and detailed routing and the
partitions' and top's ECO stage at `ROUTE_THREADS` (7), so two partitions
route side by side on 14 of the machine's 15 cores. Both are pinned,
because a stage repeats exactly only at the same thread count.

The sign-off targets share `SIGNOFF_THREADS` (`nproc` unless set) evenly
among the N recipes that `make -jN` runs at once, so on 15 cores `make -j3
signoff-all` runs the top's sign-off runs at `-j 5` and the partitions'
runs, which go in pairs, at `-j 2`.

`build/` holds everything built and is never committed.
