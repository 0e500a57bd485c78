Fourth pass: every level laid out again for sign-off
===================================================

This pass burns down what the third pass left open: the slice's clock slew,
the two LVS shorts between the walker's tied AR pins, the strip net over the
slew limit at the top, the levels and the record. Every flow run used four
pinned threads (``NUM_THREADS=4``), with ``signoff run -j 4`` for a partition
and ``-j 8`` for the top. Slack is in ps, setup at SS and hold at FF unless a
line says otherwise. The RTL stayed frozen at b6bbf48.

Flow changes
------------

All in 55cca5e and a69e9b3, before the layouts of this pass.

- Placement (``3_gpl.tcl``, ``ports.tcl``). The walker's AXI4 port buffers
  come out again at global placement, since those ports keep too little time
  inside for a buffer. ``remove_buffers`` then put 20 constant AR outputs on
  two tie nets, which the top's LVS saw as two shorts. Every further output
  of a tie net now gets a tie cell of its own (21 in the walker, none in the
  slice), and the stage stops when two output ports share a net. The ECO
  stage checks the same again on the final database.
- Global route (``5_grt.tcl``). Repair used to end with a legalisation and an
  incremental route that nothing timed again. Each repair round now ends with
  its incremental route, and the next round repairs on those routes, until
  setup and hold are met (one round in both partitions this pass).
- ECO stage (``6_eco.tcl``, ``6_eco.sh``). A DRT-1231 stop (pin without an
  access point) now ends the stage with exit code 3 and the pin's net in
  ``6_eco_no_access.txt``. The driver runs the stage again from the routed
  database, and the round reroutes that net with its touched nets, in a
  clean session. The clock-leaf sizing leaves alone every net that reaches a
  partition clock pin, and every clock cell that the stage changes is
  written to ``6_eco_clock_cells.rpt``.
- ECO stage, default rules (a69e9b3). Before rerouting, every net is taken
  off its non-default rule (see below).
- Top repair margin (``corners.tcl``). ``repair_design`` at the top works to
  80% of the slew and capacitance limits, after a strip net that the
  estimate had within the limit extracted at 336.5 ps against 320.

Clock tree of the slice
-----------------------

The tree stage already moves leaf buffers that sit more than 15 um from the
middle of their registers (3e35417). The issue asked whether the tree
builder could meet the limit by itself, with clustering set from the
register spread. We ran the tree step alone on the slice's placement, with
clock slew estimated at SS on every register clock pin:

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Leaf buffers moved
     - Worst register clock slew at SS (ps)
     - Pins over 55 ps
   * - Clusters of 16, diameter 20 um, leaves moved (the flow)
     - 34
     - 50.0
     - 0
   * - Clusters of 16, diameter 20 um, buffers every 15 um, no move
     - 0
     - 75.5
     - 88
   * - Clusters of 16, diameter 8 um, no move
     - 0
     - 73.8
     - 48
   * - Clusters of 8, diameter 20 um, no move
     - 0
     - 73.8
     - 48
   * - Clusters of 6, diameter 20 um, no move
     - 0
     - 73.8
     - 48

Cluster size and diameter change nothing on the worst pins. The pending
entries' gated clocks have 55 registers each, below the size at which the
tree builder clusters, and their H-tree stops at 15 sinks a branch
whatever the settings::

   [INFO CTS-0023]  Original sink region: [(21265, 15519), (62143, 110840)].
   [INFO CTS-0025]     Width:  30.2800.
   [INFO CTS-0026]     Height: 70.6081.
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

An entry's registers spread over 30 by 70 um, so each leaf of 14 registers
covers about 15 by 35 um and its buffer stands on the branch point. Moving
the leaf buffer to its registers stays the fix, in the tree stage itself.

ECO reroute on default rules
----------------------------

The third pass's retry of the slice's ECO left 246 violations, 235 of them
metal spacing between the gated clocks' root nets and the rails, right at
the clock gates. This pass's first run of the slice's ECO (on the slice's
routed database, in a scratch folder) kept 245 such violations after two
iterations and then stopped on DRT-1231 on the same scan input as before.
The driver ran the stage again with that net rerouted, and the violations
stayed. None of those nets had been touched by the round (79 hold buffers,
158 nets to reroute). The routed wires are drawn with the root nets' double
spacing rule tapered at the pins, and the router that reads them back
checks the full rule there. With every net taken off its non-default rule
before the ECO's route, the same round went 90, 10, 8, 0 violations and met
no DRT-1231. The kit's rules need only the default spacing, and the wires
stay as the tree route drew them.

Partitions
----------

The slice's tree stage gave the same database as in the third pass, and its
global route met setup and hold in one repair round. Its final ECO stage
took one round (3 buffers for slew at the 10% margin, 80 hold buffers). The
walker's took two (5 buffers for slew, 11 cells resized and 103 hold
buffers, then 7 more hold buffers). Neither changed a clock cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Setup (ps)
     - Hold (ps)
     - Router violations
     - Sign-off
   * - gpc_slice
     - 24,948
     - +10.7
     - +6.0
     - 0
     - SIGNOFF PASS, 28 checks, recorded
   * - gpc_walker
     - 21,518
     - +5.0
     - +6.0
     - 0
     - SIGNOFF PASS, 28 checks, recorded

Slack is sign-off's (extracted, SS setup and FF hold, 5% OCV), from the
runs ``signoff run signoff/LEVEL.toml -j 4 --record`` on the layouts of
17e6538.

The slice's clocks check now passes; it had 10 register pins at 72 ps at TT
in the second pass.

The walker's first full run on this pass's layout failed two checks::

   FAIL  structure    5 of 7 items passed
           fail drivers: 2 nets with drivers that can fight not listed under
           [[allow]] what = "drivers": axi_araddr[0], axi_arburst[0]
   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 7 pins over; worst _26137_/B 0.3279 ns (at most 0.32)

The tie split of the placement stage had left each of the two original tie
nets with its old name, ``axi_araddr[0]`` and ``axi_arburst[0]``, while it
carried another port (``axi_arqos[3]`` and ``axi_arprot[0]``). The netlist
written from the database then drove those two port names twice. The slew
miss is one BUFx10 net (``place1593``) with 65 loads, 316.7 ps at SS and
327.9 ps at FF in sign-off, which the flow's extraction had within the
limit. The ECO stage now names each port's net after its port (24 nets in
the walker, none in the slice) and repairs in its first round to 90% of the
slew and capacitance limits, whether or not timing is met (17e6538). Both partitions' ECO stages ran again from their routed
databases, the slice's with 164 nets to reroute in place of 158.

The walker's detailed route took 2 h 40 min. It reached 4 violations at its
ninth iteration, all spacing between gated clock root nets and the rails at
the clock gates (``u_slots.g_slot[15].line_clk`` against VDD on M2, for one),
and needed four more iterations of 3 to 12 minutes each to clear them. A
route of the same database with the nets on default rules was started in a
scratch folder as a fallback and stopped once the flow's route had
finished.

Top on the fourth-pass partitions
---------------------------------

The top was laid out from its floorplan on the partitions above with the
scripts of 17e6538 (61 minutes to GDS). Global route had no overflow and
met setup and hold after two repair rounds. The routed database started the
ECO stage at setup +9 ps and hold -1 ps on the flow's extraction, and one
round (10 buffers for slew, 2 cells resized, 91 hold buffers) left +9 ps and
+5 ps with 8,638 cells, no router violations and no clock cell changed.

The full sign-off run (``signoff run signoff/gpc_top.toml -D revision=a0
-j 8 --record``) gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        30 of 30 items passed       setup +8.9 ps, hold +5.3 ps
   PASS  lvs          7 of 7 items passed, 459 s
   PASS  ir           2 of 2 items passed         1.84% against 2%
   PASS  mutants      2 of 2 items passed         96.7% killed, 95.0% of control
   PASS  drc          3 of 3 items passed, 1289 s
   PASS  levels       2 of 2 items passed
   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 4 pins over; worst _7977_/A1 0.402 ns (at most 0.32)
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.053661 ns (at most 0.04715),
           u_regs.check_taken_q[0]$_SDFF_PN0_/CLK at 0.5066, mean 0.5603;
           1 of 95 port registers over
   SIGNOFF FAIL gpc_top (not signed off): 27 passed; failed: clocks, electrical

LVS now passes: each constant AR output of the walker has its own net, and
the two shorts of the third pass are gone. Levels passes with both
partitions signed off. The run's figures went to runs/signoff.csv with
``--record`` and were taken out again, since the run did not pass.

The slew misses are on two nets from the corridor to the strip (for one,
``wire3415`` in the corridor drives ``u_walker/inv_cmd_last[36]`` and three
gates 137 um north). The tree stage had given such nets a BUFx12f at their
driver, and later repair put a BUFx2 "wire" buffer ahead of the wire. The
port skew miss is one register of the register file whose leaf the tree
stage's early-leaf buffering did not take (12 ps threshold on the leaf's
mean, where this register sits 54 ps ahead of the port registers' mean).

The own checks on this layout stopped at flat timing in func at SS, with
setup -13.0 ps on ``scan_out[6]``, a path from ``u_slice3/s1_id_q[0]`` to
the west edge that the top's view through the partition models had met.
Hold was +3.3 ps and the skew across the hierarchy 95.2 ps (limit 100).
The scan shift simulation passed at every level before it. The other own
checks did not run on this layout.

The ECO stage now gives every buffer that drives a net across the row the
BUFx12f size in its first round, and the top's rounds repair setup to
20 ps (de5d858). It found exactly the two wire buffers on this layout. A
generic rule for early port registers was tried in a scratch session and
dropped, since its set of port registers (traced through at most one
buffer from each port) did not match sign-off's 95, and it would have
delayed 104 registers. Taking instead the registers that timing paths join
to the ports (``find_timing_paths`` from the inputs and to the outputs,
partition clock pins left out) gave exactly 95, with
``u_regs.check_taken_q[0]`` 40.7 ps ahead of their mean by the flow's
reading against sign-off's 53.7. The ECO stage now puts a BUFx2 ahead of
the clock pin of every such register more than 28 ps ahead of the mean
(4226a22, cb5aa67). The first try sized the
row-crossing drivers before repair, which then put new BUFx2 wire buffers
there; they are now sized after each round's repair (811c52d).

Top ECO run again
-----------------

The top's ECO stage ran again from the same routed database with the
scripts of 811c52d (23 minutes):
five port registers got a clock buffer (``inv_ack_valid``,
``inv_req_ready`` and three of ``u_regs.check_taken_q``), the two new wire
buffers across the row went to BUFx12f, and one round rerouted 233 nets
with no router violation. Setup +21 ps and hold +3 ps by the flow, 8,643
cells. ``6_eco_clock_cells.rpt`` lists the five clock buffers, the only
clock cells that the stage changed.

Its full sign-off run (``signoff run signoff/gpc_top.toml -D revision=a0
-j 8 --record``, 25 minutes) passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed       setup +21.4 ps, hold +3.2 ps
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed       port skew 34.1 ps (limit 47.2)
   PASS  lvs          7 of 7 items passed, 508 s
   PASS  ir           2 of 2 items passed         1.84% against 2%
   PASS  mutants      2 of 2 items passed, 1482 s 96.7% killed, 95.0% of control
   PASS  drc          3 of 3 items passed, 1516 s
   PASS  levels       2 of 2 items passed
   SIGNOFF PASS gpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Line and branch coverage were 99.5% and 99.4%. The mutant run lists
survivors 19 (equivalent, mutant check record) and 104 (no test). Every
level is now SIGNOFF PASS and recorded in runs/signoff.csv.

The own checks on this layout (``make -k own-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift simulation
     - passes at every level, the top's 12 chains through every partition copy
   * - Flat timing, func SS
     - setup -0.3 ps (was -13.0), hold +4.2 ps, skew 95.1 ps (limit 100)
   * - Flat timing, func FF
     - setup +170.0 ps, hold -6.6 ps (TNS -134 ps), skew 75.1 ps
   * - Flat timing, shift SS and FF
     - setup met; hold at FF -6.6 ps, the same paths
   * - Targets
     - pass: 129,953 routed cells against the planned 130,000, SLVT 1.2%,
       outline 2.53:1, channels 10.8 um, utilisation 53.0% and 53.9%
   * - Four-state simulation
     - passes (531 cycles sampled)
   * - Clock slew
     - not applicable, since no SDC sets a clock-path slew limit

The flat hold misses are input paths from the check channel ports into the
slices (``chk3_req_addr[16]`` to ``u_slice3/s0_granule_q[4]``, for one),
timed with a minimum input delay of zero from the budget's reference
register. Through the partitions' timing models the top reads those paths
at +3 ps, so its hold repair added nothing there. The flat setup miss is a
scan output path in func mode. Both stay open (pending row
``flat_timing``); a top hold margin of about 10 ps more on the check
channel inputs is the next step, and was not run.

Protocol models
---------------

``make model`` on the frozen design's rules passed both Murphi models:
``gpc_messages`` explored 17,551,808 states in 96 s and
``gpc_slice_pipeline`` 3,192,303 states in 51 s, 2 min 49 s with the builds
(four threads).

Bench, mutants and review cases
-------------------------------

The survivors of the third pass's mutant runs and the review cases as
faults are recorded in the mutant check record (section of this pass). In
short, 8 of the 11 survivors now fail a bench run, two are equivalent, and
one (the walker's invalidation command ready held high) only moves an
acknowledgement by a cycle that the specification does not bound, so it
stays a listed survivor. Cases S1 to S5 of the design review are
``[[fault]]`` entries with ``release = true`` at the level that holds them,
and each was caught in a ``--only faults`` run.

Not done in this pass
---------------------

- No ``make signoff`` from a clean checkout was run. The levels were built
  in one build folder, stage by stage, with each stage redone when its
  inputs changed; the partitions' ECO stages ran twice (before and after
  17e6538) and the top's three times (the second was stopped twice and
  started again after script fixes). The final top was built by the
  scripts of 811c52d; a clean rebuild at that commit was not run.
- The own flat timing still misses: setup -0.3 ps at SS and hold -6.6 ps
  at FF (pending row ``flat_timing``).
- The release faults were run with ``--only faults`` at each level by
  their author, not in a ``signoff run --release``.
- The walker's detailed route spent over half an hour on four spacing
  violations between gated clock root nets and the rails. The route stage
  still routes those nets on their double-spacing rule.
- The b0 ECO of record, from the final a0 databases, and the hand-off views
  of either revision were not built. The ECO scripts were tried on the
  third-pass databases only (b0 ECO record).
- One mutant survives without a test (mutant check record).
- Stitching the scan chains leaf by leaf, which could save many of the scan
  hold buffers (plan, section "Sizing parameter"), was not tried.

``make ci`` passed in a fresh clone with an empty ``HOME`` at e3239cb
(16 min 18 s, 4 of 4 steps).
