Elsinore-GPC integration notes
==============================

Elsinore-GPC is the granule protection check unit of one memory-side fabric
port, and the die carries twelve copies. It is delivered as a hard block in
ASAP7, 422.064 x 166.590 um, with all wide buses on the south edge and the
register ring on the west edge. The signals, their meaning and the register
map are given in *Elsinore-GPC interface*. This page covers what chip
integration needs beyond that.

The block comes in two revisions, a0 and b0 (the next stepping). b0 is made
from the a0 databases by an ECO that keeps the outline, the logic and the
clock tree.

Unless a figure names another release, the figures on this page are those
of release 1.2, which gates ``axi_arvalid`` with ``rst_n`` at the top and
lays out every level again. The partitions' layouts came out the same as
release 1.1's (23,882 and 20,058 routed cells, and the same figures), and
the top's layout is new.

The figures come from the release's build, made in one build folder that
started empty. ``make -j3 signoff-all
SIGNOFF_RECORD=--record`` was started from an empty build folder on
2026-12-27 at 21:47 at 93c705d, and moved to 1f13c07 before any sign-off
run began. It was stopped by the end of a session and run again in the same folder on
2026-12-28 at 6cac9bf, where content stamps skip the stages that had
finished, and the commits in between change only documents. The top's a0
full run then failed on scan shift slack, because of the constraint on the
path from ``rst_n`` to ``axi_arvalid``. The constraint was corrected in
a7dfcd4 without a change to the layout. The top's a0 and b0 sign-off runs,
the b0 release runs, the top's a0 release run and the project's own
checks ran at a7dfcd4 in a second make, and the
release is the design at a7dfcd4 (*Release 1.2: the AXI4 port issues no
read while rst_n is low*, sections "Clean build", "Second session: the
build resumed" and "Sign-off at a7dfcd4"). Every level of both revisions
passed sign-off. Flat timing, one of the project's own checks, reads the
whole block with its five partition copies.

.. list-table:: Sign-off and flat timing of release 1.2
   :header-rows: 1

   * - Level
     - a0
     - b0
   * - ``gpc_slice``, ``gpc_walker``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``gpc_top``
     - SIGNOFF PASS, 29 checks, setup +17.8 ps at SS, hold +8.0 ps at FF
     - SIGNOFF PASS, 30 checks, setup +32.5 ps at SS, hold +6.1 ps at FF
   * - Flat timing (``func``, ``func_b0``)
     - setup +5.4 ps at SS, hold +3.8 ps at FF
     - setup +5.4 ps at SS, hold +10.4 ps at FF

The pin positions, port budgets, clock arrivals and IR drops below are
printed by ``make integration-figures``, which reads the final layout, the
sign-off runs, the bump file and the constraints of each revision. The
figures of both revisions on this page come from its run on that build, and the few others name their source where they appear:

.. list-table:: Inputs of the figures, build of release 1.2 (2026-12-28, a7dfcd4)
   :header-rows: 1

   * - Revision
     - Final layout of the top
     - Sign-off run, every level
   * - a0
     - ``build/gpc_top/6_final.def`` (written 05:34 UTC)
     - ``build/signoff``, SIGNOFF PASS (slice 06:14, walker 06:16, top
       09:08 UTC)
   * - b0
     - ``build/gpc_top/b0/6_final.odb`` (b0 ECO), read as the DEF that the
       target writes from it
     - ``build/signoff/b0``, SIGNOFF PASS (slice 07:22, walker 07:23, top
       09:08 UTC)

In both revisions the layout read is byte for byte the one that the top's
sign-off run judged. The target fails when an input is missing or a figure
can't be read, and ``INTEGRATION_REVISIONS=a0`` restricts it to one
revision.

Pins and edges
--------------

All wide buses are on the south edge in the fabric neighbour's pin order,
with ``clk`` and ``rst_n`` among them. The register ring, its clock and
reset, and the scan ports are on the west edge. North and east carry no
signal pins. The south pins are on M5 and the west pins on M6. Positions are
pin centres, x from the west edge of the die on the south edge and y from the
south edge on the west edge.

.. list-table:: a0 pins, from the final DEF
   :header-rows: 1

   * - Edge
     - Group, in order
     - Pins
     - First pin (um)
     - Last pin (um)
   * - South
     - ``chk0_*``
     - 79
     - 25.068
     - 40.860
   * - South
     - ``chk1_*``
     - 79
     - 114.924
     - 130.716
   * - South
     - ``clk``
     - 1
     - 174.348
     -
   * - South
     - ``rst_n``
     - 1
     - 174.492
     -
   * - South
     - ``inv_*``
     - 84
     - 174.924
     - 186.876
   * - South
     - ``axi_*``
     - 220
     - 187.020
     - 235.068
   * - South
     - ``chk2_*``
     - 79
     - 267.852
     - 283.644
   * - South
     - ``chk3_*``
     - 79
     - 357.708
     - 373.500
   * - West
     - ``scan_*``
     - 25
     - 148.112
     - 157.328
   * - West
     - ``ring_*``
     - 20
     - 157.712
     - 165.008

The south groups run from west to east as listed. Inside a group the pins
follow *Elsinore-GPC interface*, section "South pin order", with bit 0 of
every bus at the west. For example ``chk0`` starts with ``chk0_req_valid``
at 25.068 um and ``chk0_req_addr[0]`` to ``[51]`` take 25.500 to 35.820 um.
The east end keeps 48.564 um free in a0, from the last ``chk3`` pin to the
corner. The a0 pin figures on this page are the same as release 1.0's.

The west pins are 0.384 um apart, starting 1.582 um below the north-west
corner. Read from the north end down, they are ``ring_in_valid``,
``ring_in_data[0]`` to ``[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to
``[7]``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in[0]`` to
``[11]`` and ``scan_out[0]`` to ``[11]``, so bit 0 of each bus is its
northernmost pin.

In b0 the 220 ``axi_*`` pins move to the east end of the south edge, in the
same order and at the same layer, and every other pin keeps its a0 place.
The stretch between ``inv_*`` and ``chk2_*`` is then free of pins.

.. list-table:: b0 AXI4 pins, from the b0 final database, west to east
   :header-rows: 1

   * - Pins
     - Count
     - First pin (um)
     - Last pin (um)
   * - ``axi_arvalid``, ``axi_arready``
     - 2
     - 373.644
     - 373.836
   * - ``axi_araddr[0]`` to ``[51]``
     - 52
     - 374.076
     - 385.308
   * - ``axi_arid`` to ``axi_arqos``
     - 29
     - 385.548
     - 391.740
   * - ``axi_rvalid``, ``axi_rready``
     - 2
     - 391.932
     - 392.172
   * - ``axi_rdata[0]`` to ``[127]``
     - 128
     - 392.364
     - 420.396
   * - ``axi_rid``, ``axi_rresp``, ``axi_rlast``
     - 7
     - 420.636
     - 421.932

The AXI4 group starts 0.144 um east of the last ``chk3`` pin and ends
0.132 um from the south-east corner. Inside the group the order is that of
a0, given in *Elsinore-GPC interface*, section "South pin order". These b0
positions are also the same as release 1.0's.

The block routes signals on M1 to M7 and power up to M9, so nothing may be
routed over it.

Port timing
-----------

Each port is budgeted as a share of its clock's period outside the block. The
share is counted from the mean clock arrival at the registers, and the
neighbour has it for its own logic and wires. The top's sign-off run reads
the partitions through their timing models, so it takes that mean over the
top's own registers. In release 1.0 it read 563.5 ps at SS in a0 and
563.7 ps in b0, about 9 ps later than that release's flat mean of 554.6 ps
over every register (the a0 figures are also given in *Fifth pass: flat
timing closed, revision b0 of record*, section "Flat timing at the top").
Inputs are assumed driven by a ``BUFx4_ASAP7_75t_L`` and outputs load 5 fF.
The delays are those of the top's constraints, rounded up to 0.1 ps.

.. list-table:: Outside delay, in and out, from the top's constraints of each mode
   :header-rows: 1

   * - Ports
     - Pins
     - Clock
     - a0 (``func``)
     - b0 (``func_b0``)
   * - ``chk*``
     - 316
     - ``clk``
     - 40%, 377.2 ps
     - 50%, 471.5 ps
   * - ``inv_*``
     - 84
     - ``clk``
     - 40%, 377.2 ps
     - 40%, 377.2 ps
   * - ``axi_*``
     - 220
     - ``clk``
     - 45%, 424.4 ps
     - 55%, 518.7 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 18
     - ``ring_clk``
     - 35%, 1750.0 ps
     - 35%, 1750.0 ps
   * - ``scan_en``, ``scan_in[0]`` to ``[10]``, ``scan_out[0]`` to ``[10]``
     - 23
     - ``clk``
     - 40%, 377.2 ps
     - 40%, 377.2 ps
   * - ``scan_in[11]``, ``scan_out[11]``
     - 2
     - ``ring_clk``
     - 40%, 2000.0 ps
     - 40%, 2000.0 ps

In scan shift (mode ``shift``, the same for both revisions) both clocks run
at 10 ns and every port has 40%, which is 4000.0 ps. ``rst_n`` and
``ring_rst_n`` have no budget against a clock edge. Their wires inside the
block are bounded to 943 ps from the port in every mode, and no hold check
applies, because each feeds the first stage of a reset synchroniser.
``rst_n`` also gates ``axi_arvalid``, and that path is bounded by one
``clk`` period of the mode instead (943 ps in ``func`` and ``func_b0``,
10 ns in ``shift``).

Clocks and resets
-----------------

``clk`` runs at 943 ps (1.06 GHz) and enters on the south edge. ``ring_clk``
runs at 5 ns, asynchronous to ``clk``, and enters on the west edge. Both run at
10 ns in scan shift. The block balances its own tree behind one clock pin per
domain, so the chip's tree can balance the ``clk`` pins of the twelve blocks
on the insertion delay below. Inside the block the core skew is at most
100 ps.

.. list-table:: Clock and reset pins, from the final layouts (the same in a0 and b0)
   :header-rows: 1

   * - Pin
     - Edge
     - Layer
     - Position (um)
   * - ``clk``
     - South
     - M5
     - x = 174.348
   * - ``rst_n``
     - South
     - M5
     - x = 174.492
   * - ``ring_clk``
     - West
     - M6
     - y = 158.096
   * - ``ring_rst_n``
     - West
     - M6
     - y = 157.712

The insertion delay is the clock's arrival at the registers, measured from
the clock pin. We read the whole block flat in sta, the top with its five
partition copies, from the netlists and parasitics that each revision's
sign-off runs exported, under the ``func`` or ``func_b0`` constraints with
propagated clocks. Each register's arrival is taken midway between its
early and late arrival (5% OCV), as the port budgets count it. The mean is
the figure to balance on, and the earliest and latest show the spread
across the block.

.. list-table:: Register clock arrival from the clock pin, flat, in ps
   :header-rows: 1

   * - Clock
     - Registers
     - Corner
     - a0 mean
     - a0 earliest
     - a0 latest
     - b0 mean
     - b0 earliest
     - b0 latest
   * - ``clk``
     - 18,166
     - SS
     - 538.2
     - 486.5
     - 567.4
     - 538.1
     - 492.0
     - 567.5
   * - ``clk``
     - 18,166
     - TT
     - 412.7
     - 366.3
     - 435.6
     - 412.6
     - 368.4
     - 435.7
   * - ``clk``
     - 18,166
     - FF
     - 340.9
     - 297.2
     - 360.0
     - 340.8
     - 298.7
     - 360.0
   * - ``ring_clk``
     - 165
     - SS
     - 203.0
     - 194.6
     - 221.0
     - 203.0
     - 194.6
     - 221.0
   * - ``ring_clk``
     - 165
     - TT
     - 156.1
     - 146.8
     - 168.9
     - 156.1
     - 146.8
     - 168.9
   * - ``ring_clk``
     - 165
     - FF
     - 129.3
     - 119.9
     - 140.2
     - 129.3
     - 119.9
     - 140.2

The top's clock tree is built again with release 1.2's new top layout. It
has 230 buffers ahead of its clock runs, where release 1.1 had 41 BUFx12
pads and release 1.0 needed 260, and its hand-built clock nets are routed at
double spacing (*Release 1.1: hold and scan shift buffers recovered at their
causes*, section "Top, second run (double spacing on the clock runs)"). The
spread of ``clk`` from the earliest to the latest register at SS is 80.9 ps
in a0, which is also the core skew that flat timing reports, against the
limit of 100 ps.

The b0 ECO keeps the clock tree's cells and their placement and reroutes
only the signal nets it touches. The b0 means and latest arrivals are
within 0.1 ps of those of a0. The earliest ``clk`` arrival is later in b0,
by 5.5 ps at SS, 2.1 ps at TT and 1.5 ps at FF, so flat timing reports a
core skew of 75.6 ps in ``func_b0``. The ``ring_clk`` figures are the same
in both revisions.

``rst_n`` and ``ring_rst_n`` are active low, may be asserted asynchronously,
and are synchronized inside. Their minimum lengths, their delays through the
synchronizers and the quiet time that the ring's controller must keep after
``ring_rst_n`` are given in *Elsinore-GPC interface*, section "Clocks and
resets". In scan shift both clocks run at 10 ns, so a reset must then be held
for 320 ns. Either reset may be applied alone, and the other domain keeps
running.

At ``rst_n`` the fabric must do the following:

- reset its own side of the four check channels and the invalidation channel,
  because checks and invalidations accepted before the reset get no answer
- make the memory system discard every AXI4 read that is outstanding at the
  assertion, and return no beat for any of them after release, because the
  walker reuses AXI IDs from zero after reset. The block issues no read while
  ``rst_n`` is low, and a read accepted at a ``clk`` edge less than one period
  after the fall counts as outstanding at the assertion.

``ring_rst_n`` resets only the ring node. A register request cut by it gets no
response, so the ring's controller must time it out. Its timeout must also
allow for a response held back by passing traffic. When a response starts, on
an idle ring and behind passing traffic, is given in *Elsinore-GPC interface*,
section "Register ring".

These rules are the same in both revisions.

Register ring
-------------

The block is one node of the chip's register ring. The node adds one
``ring_clk`` register stage to passing traffic, and up to six more cycles while
it sends a response of its own. A request reaches this node when its hop count
is 0 on arrival, so the hop count that the controller puts in a request is the
number of nodes between the controller and this node. The first node after the
controller has hop count 0, and with the twelve blocks in sequence the last one
has hop count 11, if no other node sits between them. Responses pass every node
unchanged and return to the controller at its input. The hop count field has
4 bits, so one ring can address at most 16 nodes. The chip's ring order, and
so each block's hop count, is chosen at chip level.

Scan
----

The block has twelve scan chains, each in one clock domain. Chains 0 to 10 are
in ``clk`` and chain 11 in ``ring_clk``. The assignment is given in
*Elsinore-GPC interface*, section "Test ports". ``scan_en`` is 0 in function and
1 in shift, where it also forces every clock gate open. Shift runs at 100 MHz.
The chain lengths are listed in *Elsinore-GPC plan*, section "Scan".

In release 1.1 the tree stage links every chain again in the order of the
clock tree, so the order of the flops along each chain is new, but every
chain keeps its domain, its length and its last flop. The scan shift
simulation passed through every chain of the layouts of release 1.1's
clean build of 2026-12-27, at every level and through the a0 and b0 tops
(*Release 1.1: hold and scan shift buffers recovered at their causes*,
sections "Scan chains by clock leaf" and "Clean build of release 1.1").

Power
-----

The supplies are ``VDD`` and ``VSS``. Each is one pin of 20 full-height M9
straps, 1.6 um wide at a pitch of 21.6 um, with a ``VSS`` strap at x = 6.264
um and the next ``VDD`` strap 2 um east of it, up to 416.664 and 418.664 um.
This mesh is the only place where power enters the block, in both revisions.

The chip's bumps must sit where the block's sign-off put them, because the IR
results below hold only for that feed. The top's bump file places 27 ``VDD``
and 27 ``VSS`` bumps with 16 um pads in a checkerboard of 9 columns and 6
rows. The columns are on every second strap pair (43.2 um apart) and the rows
27 um apart, centred at y = 15.9, 42.9, 69.9, 96.9, 123.9 and 150.9 um. A
``VDD`` pad feeds its ``VDD`` strap at 8 points 2 um apart under the pad,
which is 216 feed points for each supply (``VDD`` at x = 29.864 to 375.464
um, ``VSS`` at x = 27.864 to 373.464 um).

The static IR limit is 3% of the supply on each rail. It is shared as 2.0% for
the top and 1.0% for each partition, because a partition cell draws its
current first through the top's mesh and then through the partition's own
grid, so the two drops add. The chip's grid down to the M9 pins needs a
budget of its own.

.. list-table:: Worst static IR drop at 0.70 V, from the sign-off runs
   :header-rows: 1

   * - Level
     - Limit
     - a0 ``VDD``
     - a0 ``VSS``
     - b0 ``VDD``
     - b0 ``VSS``
   * - ``gpc_top``
     - 2.0%
     - 1.64% (11.4 mV)
     - 1.83% (12.8 mV)
     - 1.64% (11.4 mV)
     - 1.83% (12.8 mV)
   * - ``gpc_slice``
     - 1.0%
     - 0.33% (2.3 mV)
     - 0.30% (2.1 mV)
     - 0.33% (2.3 mV)
     - 0.30% (2.1 mV)
   * - ``gpc_walker``
     - 1.0%
     - 0.26% (1.8 mV)
     - 0.26% (1.8 mV)
     - 0.26% (1.8 mV)
     - 0.26% (1.8 mV)

Adding the top's worst drop to the worst partition's gives 1.97% on ``VDD``
and 2.13% on ``VSS`` in both revisions, against 3%. The two worst points
are not the same cell, so a real cell sees less. The top's worst points
are in slice 1 in both revisions, at (134.6, 78.4) um on ``VDD`` and
(134.6, 78.0) um on ``VSS``. The b0 ECO adds buffers and resizes cells on
the grid of a0, and its worst drop is within 0.001% of the a0 figure.

The drop is analysed with the power of the sign-off runs at the sustained
hit workload, 110.3 mW for the block in both revisions, of which each
slice takes 23.1 mW and the walker 13.9 mW. Note that it
counts every SRAM with the power of its model (about 3 mW) and, on top of
that, the specification's allowance for IR analysis (3 mW for each 256x64
and 2 mW for each 128x64 SRAM, 40 mW for the 14). As an estimate of the supply
current it is therefore high by up to 40 mW. The activity comes from a
simulation without cell delays, so glitch power is left out.

Hand-off views
--------------

Both revisions are delivered with the same set of views, for the top and for
each partition. ``make views`` writes a0 to ``build/handoff/a0`` and ``make
views-b0`` writes b0 to ``build/handoff/b0``. Each folder holds 29 view
files and the two ECO scripts. The partitions have no ECO, so their b0 views
are byte for byte their a0 views. Release 1.0's folders of both revisions
were built from its databases and passed the target's own check of the
folder (*Release 1.0: one make signoff from an empty build folder, every
check passing*, section "Hand-off views"), and so did release 1.1's from
its clean build (*Release 1.1: hold and scan shift buffers recovered at
their causes*, section "Clean build of release 1.1"). Release 1.2's folders
are checked by ``make views views-b0``, which has not yet been run on its
build.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of the top with the partitions and SRAMs merged, and of each
       partition alone
   * - LEF
     - Abstract with pins, obstructions and supply pins
   * - Liberty
     - Timing models at SS, TT and FF, written without a driving cell on the
       clock, so they carry the insertion delay above
   * - Netlist
     - Verilog of the final layout
   * - SPEF
     - Extracted parasitics of the final layout, one file for each level,
       since the kit has one set of extraction rules for every corner
   * - SDC
     - Constraints by mode: ``func`` and ``shift`` for a0, ``func_b0`` and
       ``shift`` for b0, with the partitions' own ``func`` and ``shift``,
       the shared ``common.tcl`` and the top's clock crossings
   * - ECO scripts
     - The scripts under ``eco/`` that make b0 from the a0 databases

The SDCs take their port budgets from the clock arrival procedures of the
sign-off command, which they source, so a flow that reads them must provide
those procedures.

Revision b0
-----------

b0 differs from a0 in the place of the AXI4 read port and in two port
budgets. The 220 AXI4 pins move to the free east end of the south edge, in
the same order, and their budget rises to 55% (518.7 ps). The check
channels' budget rises to 50% (471.5 ps). The function, registers, clocks,
resets, scan chains, supply pins and every other pin are unchanged, and b0 is
proved equivalent to the a0 RTL.

The b0 ECO leaves the logic, the clock tree and the outline of the a0 top
unchanged. The b0 sign-off run of the top counts 3.27% of the top's cells
changed, against the limit of 5% (the ECO's log: 162 added, 73 resized and
135 removed, 2.96% of 7,946). The ECO removes the a0 hold buffers behind
the moved AXI4 inputs, because the longer wire from the east end leaves no
room for their delay. It repairs setup to a margin of 40 ps, as the a0
top's layout does, because flat timing across the hierarchy counts the port
budgets from another clock reference than the top's sign-off run. In
``func_b0`` the ECO's port report gives the top's share of the AXI4 paths as
217.2 ps of the 235.8 ps allowed on inputs and 249.5 ps of 273.5 ps on
outputs (*Release 1.2: the AXI4 port issues no read while rst_n is low*,
sections "Second session: the build resumed" and "Sign-off at a7dfcd4").

In release 1.0's hand-off views the b0 LEF differed from that of a0 in the
220 AXI4 pins and in obstructions that reached the east end. The b0
Liberty differed in the AXI4 ports and, because the ECO rerouted nets
along the south edge, also in the capacitance or timing of 255 other
ports, most of them ``inv_*``, ``chk2_*`` and ``chk3_*``.
