Fifth pass: flat timing closed, revision b0 of record
=====================================================

The fourth pass signed off every a0 level, but the project's flat timing
across the hierarchy still missed, and revision b0 had only been tried on
third-pass copies. This pass closes the flat timing at the top, runs the b0
ECO from the final a0 databases, and starts the build from a clean
checkout. Every flow run used four pinned threads (``NUM_THREADS=4``), with
``signoff run -j 4`` for a partition and ``-j 8`` for the top. Slack is in
ps, setup at SS and hold at FF unless a line says otherwise. The RTL stayed
frozen at b6bbf48, and the partitions were not laid out again.

Flat timing at the top
----------------------

On the fourth-pass top, flat timing (``make flat-timing``, the top with its
five partition copies read from sign-off's netlists and parasitics) missed
in two places, both around slice 3, whose clock pin is the last one that the
top's tree reaches::

   func SS   FAIL  setup   WNS -0.3 ps   u_slice3/s1_id_q[0] to scan_out[6]
   func FF   FAIL  hold    WNS -6.6 ps   chk3_req_addr[16] to u_slice3/s0_granule_q[4]

The top's own ECO stage and its sign-off run had met the same paths at
+21 ps (setup) and +3 ps (hold). Two things part the readings. The top reads
a partition through its timing model, whose arcs were written from the
partition alone, while flat timing sees the real wire into the partition's
clock pin and the slew it brings. And the port budgets count from the mean
clock arrival at the registers, which flat timing takes over all 18,166
registers and the top over its own registers only (554.6 against 563.5 ps at
SS, *Elsinore-GPC integration notes*). All twenty hold misses were
``chk3`` inputs into slice 3, 3.0 to 6.6 ps short.

The fix is margin where the gap is measured. The top's ECO stage now repairs
setup to 40 ps (was 20) and hold to 18 ps (was 6), which is the gap plus
about 10 ps. Both are top-only settings in the flow (``final-gpc_top``), so
the partitions' stages are untouched. The stage ran in 58 min, with two
scripted reruns for DRT-1231 (a scan enable pin without an access point, on
``net2270`` and then ``net2287``), and ended with no router violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass (811c52d)
     - Fifth pass (6c266b6)
   * - Top ECO stage, setup / hold (ps)
     - +21 / +3
     - +21 / +13
   * - Flat timing, func SS setup (ps)
     - -0.3
     - +3.9
   * - Flat timing, func FF hold (ps)
     - -6.6 (TNS -134)
     - +3.4
   * - Flat timing, shift SS setup / FF hold (ps)
     - +261.5 / -6.6
     - +261.6 / +3.4
   * - Core skew across the hierarchy, SS (ps)
     - 95.1
     - 95.0
   * - Top cells
     - 8,643
     - 10,163
   * - Routed cells, whole block
     - 129,953
     - 131,473

Setup repair without new buffers could not reach 40 ps on the top's own
worst path (a register file counter at +21 ps), but the scan output paths
gained the 4 ps that flat timing needed. The hold margin cost 1,611 hold
buffers in one round (1,431 endpoints under 18 ps), most of them on scan
shift links and partition inputs where flat timing had room already. Cell
growth by cause is in *Elsinore-GPC plan*, section "Block size". Every own
check passes on this top (``make -k own-checks``, 9 min 11 s): scan shift at
every level, flat timing in func and shift at SS and FF, the four-state
simulation and the targets (131,473 routed cells, 1.1% over the planned
130,000). The clock slew script is not applicable, since no SDC sets a
clock-path slew limit.

Revision b0
-----------

The b0 ECO (``make eco-b0``, ``eco/b0_top.tcl``) starts from the fifth-pass
a0 top. Its first run on that database missed ``func_b0`` setup by 36 ps on
the AXI4 inputs, where the third-pass trial had ended at +6.7 ps::

   axi in   slack a0 146.3   slack b0 -36.3   top ps a0 61.1   top ps b0 247.2   allowed 235.8

The a0 hold margin was the cause. The a0 rounds had put a hold buffer
between 121 of the 137 AXI4 inputs and the walker, and from the east end
each input runs about 190 um of wire between its port buffer and the
walker's input buffer (165 ps at SS). The ECO now removes those hold
buffers on the moved inputs before it repairs, which gained 8 ps (-34 ps
after the first round). It then puts one BUFx12f halfway along the longest
net of every AXI4 input that has less than 25 ps of slack, when that net
spans more than 100 um, and gets a third round for sizing
(``B0_ROUNDS=3``).

The second run of the ECO (3337bd3, 43 min 38 s) put 72 repeaters in
round 2 and needed no third round::

   eco round 2: axi_rdata[28] at -34.0 ps, repeater at (269.4, 1.2) on net5125, 115 um
   eco round 2: repeaters on long inputs: 72
   eco round 2: 146 nets to reroute

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (2f5c8b6)
     - Second run (3337bd3)
   * - func_b0 setup, SS (ps)
     - -36.3 (TNS -449)
     - +14
   * - Hold, FF (ps)
     - +12
     - +11
   * - AXI4 inputs, slack / top's share of the walker's allowance (ps)
     - -36.3 / 247.2 of 235.8
     - +14.5 / 196.2 of 235.8
   * - AXI4 outputs, slack / top's share (ps)
     - +59.1 / 258.2 of 235.8
     - +69.7 / 257.7 of 235.8
   * - Cells added, resized, moved, removed
     - 138, 85, 0, 0
     - 210, 23, 0, 121
   * - Share of the a0 top's 10,163 cells
     - 2.19%
     - 2.29%
   * - Clock cells changed
     - 0 of 606
     - 0 of 606
   * - Router violations
     - 0
     - 0

The AXI4 outputs still take 22 ps more of their run than the walker's
budget leaves to the top. They close because the walker's own side of those
paths is shorter than its 20%, as in the trial, so the walker's AXI4 output
budget holds in b0 only with that slack inside the walker. The check
channels keep their a0 layout and their slack (``chk3`` in +14.3 ps, the
least). The partitions take no ECO. Their b0 runs judge their a0 layouts
under the b0 configurations, with no cell changed.

Each level's b0 configuration now has a name of its own (``gpc_top-b0`` and
so on), because sign-off records a run's figures under its name, and a b0
run measures the ECO disturbance that an a0 run does not.

Sign-off
--------

Every run below is a full ``signoff run`` with ``--record``, so each level's
figures in runs/signoff.csv come from it::

   SIGNOFF PASS gpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gpc_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gpc_walker-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gpc_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - a0 top
     - b0 top
   * - Setup, SS (ps)
     - +21.1 (func)
     - +14.7 (func_b0)
   * - Hold, FF (ps)
     - +13.2
     - +11.4
   * - Placed cells
     - 10,163
     - 10,252
   * - Cells added, resized, moved, removed (sign-off's frozen check)
     - the start
     - 210, 23, 21, 121
   * - eco_cells_changed (goal 0.05 at most)
     - not measured
     - 0.025
   * - Static IR drop
     - 1.84%
     - 1.84%
   * - Port skew, clk (ps, limit 47.2)
     - 34.9
     - 35.1
   * - Mutants detected
     - 96.7%
     - 96.7%
   * - DRC, LVS
     - clean, pass
     - clean, pass

Sign-off's frozen check held the logic, the clock tree and the outline of
every level against its a0 final database, with no change at any level
(items of each run's report.json)::

   gpc_top-b0     frozen  logic 0 changes, clock_tree 0 changes, outline 0 changes
   gpc_slice-b0   frozen  logic 0 changes, clock_tree 0 changes, outline 0 changes
   gpc_walker-b0  frozen  logic 0 changes, clock_tree 0 changes, outline 0 changes

The b0 partitions judge their a0 layouts (0 cells changed), with the same
slack as a0: slice +10.7 / +6.0 ps, walker +5.0 / +6.0 ps. Sign-off's frozen
check counts 21 cells moved in the b0 top, where the ECO's own count gives
none. A comparison of the a0 and b0 databases, cell by cell, found that all
21 were resized and then moved by legalisation. The ECO counts such a cell
once, as resized, and sign-off counts it as both, so its share (2.50%) is
the higher one. Both are far under the limit of 5%.

Own checks on the b0 top (``make -k own-checks-b0``, 7 min 26 s): the scan
shift simulation through the b0 top and the partitions passes (1,896
cycles), and flat timing gives func_b0 setup +3.9 ps at SS (inside the
walker, the same path as in a0) and hold +3.4 ps at FF. The hand-off views
of both revisions are built and checked (``make views``, ``make views-b0``,
29 views and the two ECO scripts each). The b0 LEF has ``axi_araddr[0]`` centred at x = 374.076 um, where
a0 has it at 187.452 um.

Release runs
------------

``signoff run --release`` plants the review cases S1 to S5 and the other
release faults, and holds that nothing is open. It passed at every level
of both revisions, on the databases above (d74ff02 and before)::

   SIGNOFF PASS gpc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS gpc_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS gpc_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS gpc_slice-b0: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS gpc_walker-b0: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS gpc_top-b0: 32 passed; not applicable: antenna, rebuilt

Every fault was caught (``faults``: 1 of 1 in the slice, 3 of 3 in the
walker, 5 of 5 at the top, S1 to S5 among them). A partition's release run
took 23 to 26 min at ``-j 4``, the top's 45 min at ``-j 6``, two at a time.
Sign-off copied the project without 567 built files of over 1 MB for the
faults, and every fault was still caught.

Build from a clean checkout
---------------------------

``make -j2 signoff-partitions`` started at 09:57 in a fresh clone of b53de2c
with an empty build folder, and ended at 13:31 (3 h 35 min) with SIGNOFF PASS
for both partitions (28 checks; the lock check was not applicable, since the
clone sits where no locked limits can be found). Its final DEFs of the slice
and the walker, and their Liberty views at SS, TT and FF and their LEF
abstracts, are byte for byte those of the main build. The GDS files have the
same size and differ in about 730 bytes, the dates of their records. The
databases differ in a few bytes too, so the stage hashes from detailed
routing on differ, while those up to global routing were equal. Only the
global placement stage's input hash differed, because ``ports.tcl`` has
gained top-only code since the partitions were placed, and its output was
the same.

The same clone, brought up to cdf6346, then started the top
(``make gds-gpc_top``) at 13:42 on its own partitions. Every top stage up to
global routing had the input hashes of the main build. Its detailed route
was killed by the kernel's out-of-memory killer at 14:14, while both
release runs of the top and CI ran beside it, and it was started again at
14:25 (ebcd49c). Its detailed route ended at 15:00 with the main build's
figures: the same wire length on every layer (155,820 um in all), the same
95,937 vias and the same violation count after every iteration. Its ECO
stage ended at 15:52 (``make gds-gpc_top`` 91 min in all), and its final
DEF is byte for byte the main build's, with the same stage summary. The
clean clone's b0 ECO and sign-off runs were not made.

What failed or was not run
--------------------------

- No single ``make signoff`` ran from a clean checkout to its end, and the
  clean top's first detailed route ran out of memory (above). The
  clean build of the partitions takes 3 h 35 min, the top from floorplan to
  GDS about an hour, and each revision's sign-off of the top about 45 min,
  so the whole chain with b0 takes over six hours.
- The first b0 run on the fifth-pass a0 top missed func_b0 setup by 36 ps
  (above). Its database was replaced by the second run.
- The top's ECO stage stopped twice on DRT-1231 and was run again by its
  driver, as scripted.
- The hold margin of 18 ps cost 1,611 hold buffers. A margin on the
  partition inputs alone would be cheaper, and was not tried.
- The clock slew own check is not applicable (no SDC clock-path limit).
- In b0 the AXI4 outputs take 22 ps more of their run than the walker's
  budget leaves to the top, and close only on the walker's internal slack.
- Sign-off's IR power adds the specification's SRAM power to each SRAM
  model's own, so the 110.6 mW behind the IR result is high by up to 40 mW
  (found while the integration notes were written). The drop passes with
  it, and the locked limits set that SRAM power.
- Top mutant 104 still survives without a test (runs/mutants.rst).

``make ci`` passed in a fresh clone with an empty ``HOME`` at ebcd49c
(``ci: 5 passed, 0 failed``, 15 min 29 s), with the hand-off check on an
empty folder as its new step. The commits after it change only documents
and run records.
