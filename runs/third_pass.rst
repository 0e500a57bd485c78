Third pass: review cases, the slice's clock leaves, nets across the row
=======================================================================

Every run used four pinned threads (``NUM_THREADS=4``) for the flow and
``signoff run -j 4`` for a partition or ``-j 8`` for the top. Slack is in ps,
setup at SS and hold at FF unless a line says otherwise.

Cases from the second review
----------------------------

The five cases S1 to S5 of the design review were run again on the frozen
RTL, each with its fix removed in a scratch copy of the RTL or of the
testbench's memory model, to show that the named run detects it. All five
runs pass on the frozen RTL, and each fails on its broken copy. Two runs did
not reach their case before and gained a directed sub-case (8bc67c0):

- ``reset_core`` and ``reset_both`` hold a level-1 burst across ``rst_n`` and
  check that the first walk after it reuses the AXI ID. A memory model that
  kept its reads passed both runs before, because the old beats came back
  before any walk and were dropped. With the burst held and the new read
  queued behind it, both fail (``verdict allow, expected fault``).
- ``ring`` sweeps a passing packet over every flit of a response started on
  an idle ring. With responses started regardless of the through-buffer,
  the run fails (``unexpected ring packet``).

The design review's table gives each case's run and the failure seen with
its fix removed. What these runs leave out:

- The sub-case of ``inv`` with a stale walk answered after a fresh walk does
  not detect S2, because the slice's own pending check already holds that
  acknowledgement back. Only the sub-case with every walk slot busy does.
- The S1 sub-case gets its timing with the bench's default seed. It waits on
  the level-0 read by address, so another seed could send the invalidation
  ahead of that read and miss the case.
- The memory model that shows S3 exists only in the scratch copy. The
  committed model discards outstanding reads, as the specification requires
  of the fabric.
- The Murphi models were not run in this pass.

All ten bench runs pass together in 26.6 s. The walker's full sign-off with
the new testbench passed (SIGNOFF PASS, 28 checks).

Slice clock leaves
------------------

The slice's clock slew miss (72 ps at TT, limit 60) came from the tree
builder leaving each leaf buffer on its H-tree's branch point. For the
pending entries' gated clocks that put 33 leaf buffers 15 to 39 um from the
middle of their registers. The tree stage now moves such a leaf buffer, with
its dummy loads, to the middle of its registers before legalising (3e35417).
On the slice's placement the estimated clock slew on register pins at SS
went from 74.0 to 55.0 ps, and at TT from 65.4 to 40.6 ps. The walker has no
leaf that far out, and its tree stage wrote the same database as before.

The slice was routed again with it, with no router violations. On its
extracted parasitics at the start of the ECO stage, setup was +10 ps and
hold -1 ps at FF, with 24,865 cells. The ECO stage then
stopped in the first round's detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_install.data_q\[10\]$_DFF_P_/SI does not have access point
   Error: 6_eco.tcl, 197 DRT-1231

The net of that pin was not among the 158 that the round had touched. A
second run of the same stage in a scratch folder stopped on the same pin. A
retry within the session, with that net's wire removed, routed the round
again from the stopped state and ended after 64 iterations with 246
violations (235 metal spacing, mostly clock root nets against VSS), so it
was reverted (af7d08e). The slice therefore stays on its second-pass layout
in this pass, with its clocks miss. The next step is to name such nets to
the stage before the round is routed, in a fresh session, so that their
wires go with the touched ones.

Nets across the partition row
-----------------------------

The top's remaining electrical misses were nets between the corridor and
the strip. Their lengths by layer on the routed top show why: a net at the
limit ran 140 um on M3 (6.1 kohm, 41 fF extracted), and a driver at its
end cannot help. Two trial routes in a scratch folder, with the flow's
scripts and the extraction rules that sign-off uses, judged the change:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Slew misses at SS (limit 320 ps)
     - Worst (ps)
     - Where the crossings ran
   * - Final layout of the second pass (sign-off)
     - 25
     - 450
     - M3 up the channels
   * - M2 and M3 closed in the channels
     - 21
     - 434
     - the partitions' free outer M3 tracks, or M5 (4.2 kohm, still 335 ps)
   * - M2 to M6 closed in the channels and edge columns, 1 um into the
       partitions (227c4a4)
     - 7, none on a crossing
     - 344
     - M7

The seven misses left on the second trial route were on nets in the strip,
which the ECO stage's first round repairs. The region adjustment of the
global router was tried first and dropped, since it reported a capacity
underflow (GRT-0113) and a sixfold total capacity.

Top on the second-pass partitions
---------------------------------

The top was laid out with the scripts of 9596d88 on the second-pass slice
and walker, since the relaid-out slice had no ECO result. Its ECO stage met
no DRT-1231, so the reverted stage of af7d08e takes the same path. It took 102 minutes from the
floorplan to GDS. The tree stage moved 4 ring clock leaves and buffered the
early leaves in one pass, with setup +21 ps and hold +6 ps by estimate. At
global route there was no overflow, with setup +12 ps. The routed database
started the ECO stage at setup -19 ps, hold +4 ps on the flow's extraction,
and two rounds took it to +10 ps and +6 ps, 8,112 cells, no router
violations. The ECO stage sized four of the top's clock runs into partition
clock pins up (one to BUFx24), as in the second pass.

The full sign-off run (``signoff run signoff/gpc_top.toml -D revision=a0
-j 8``) gave:

.. code-block:: text

   PASS  slack        30 of 30 items passed       setup +10.2 ps, hold +6.1 ps
   PASS  clocks       16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  drc          3 of 3 items passed, 1861 s
   PASS  ir           2 of 2 items passed         1.81% against 2%
   PASS  mutants      2 of 2 items passed         86.7% killed
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _5379_/Y 0.3365 ns (at most 0.32)
   OPEN  lvs          6 of 7 items passed
         fail shorts: 2 shorts: u_walker/axi_araddr[0] to u_walker/axi_araddr[1] ...
   FAIL  gatesim      20 of 21 items passed       (only the pending row, now removed)
   OPEN  levels       1 of 2 items passed         (the slice)
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL gpc_top (not signed off): 25 passed; failed: gatesim;
     open: lvs, electrical, levels, record

The crossings now pass: of the 25 slew misses only one pin is left, and it
is not on a crossing. ``_5379_`` is an INVx1 in the strip that drives
``u_broadcast.g_copy[0].line_q[18]`` 87 um west to slice 0, at 336.5 ps
against 320. The ECO stage repairs slew in its first round only, and left
it. Sizing it up is the next step.

The two lvs shorts are the walker's constant AR outputs. The walker drives
each constant value from one tie cell, so its pins of one value are a single
net inside it, and the trace through its GDS joins them, while the top leaves
each of those pins open. Taking them off their nets at the floorplan
(837bb87) did not change that. One tie cell a pin inside the walker, or one
top net for the pins of each value, would make the two sides agree. Both
change a layout, and neither was started.

The gate-level runs now pass at the top, so the pending row for gatesim was
removed.

The own checks ran on the same databases (``make own-checks``, 10 minutes).
Flat timing across the hierarchy passed in all four runs:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Skew over 18,166 registers (ps, limit 100)
   * - func SS
     - +10.2
     - +13.0
     - 63.1
   * - func FF
     - +154.8
     - +2.7
     - 63.5
   * - shift SS
     - +268.8
     - +13.0
     - 63.1
   * - shift FF
     - +571.1
     - +2.7
     - 63.5

Skew across the hierarchy fell from 133 to 63 ps with the early-leaf
buffering of 837bb87. The scan shift simulation passed on every chain at
every level, the top's twelve chains through each partition copy. The
target checks passed but one: 129,780 placed cells (8,112 top, 4 x 25,051,
21,464), +11.9% on the planned 116,000. No SDC sets a clock-path slew limit,
so the own clock slew runs do not apply.

Not done in this pass
---------------------

- The slice laid out with the moved clock leaves has no ECO stage result,
  so its clocks miss and the top's levels check stay open.
- The global route stage still repairs timing before its incremental route.
- The b0 ECO is not written.
- ``make signoff`` was not run from a clean checkout.
- The top's mutant run passed at 86.7% killed, with survivors in the
  walker's invalidation state machine, the slice's pending-entry ages and its
  line send select. They have no new test yet.
- The walker's new sign-off run was not written to runs/signoff.csv; its
  recorded row is from the second pass, with the same layout and figures.
