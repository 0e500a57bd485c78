Elsinore-GPC integration notes
==============================

Elsinore-GPC is the granule protection check unit of one memory-side fabric
port, and the die carries twelve copies. It is delivered as a hard block in
ASAP7, 422.5 x 166.9 um at its first placement (the delivered LEF gives the
final outline), with all wide buses on the south edge and the register ring on
the west edge. The signals, their meaning and the register map are given in
*Elsinore-GPC interface*. This page covers what chip integration needs beyond
that. The block comes in two revisions, a0 and b0 (the next stepping).

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, west to east
     - Pins
   * - South
     - ``chk0`` (request then verdict)
     - 79
   * - South
     - ``chk1``
     - 79
   * - South
     - ``clk``, ``rst_n``
     - 2
   * - South
     - invalidation (``inv_req_*``, ``inv_ack_*``)
     - 84
   * - South
     - AXI4 read (``axi_*``), a0 only at this place
     - 220
   * - South
     - ``chk2``
     - 79
   * - South
     - ``chk3``
     - 79
   * - South
     - east end, 48.6 um free in a0, AXI4 read in b0
     -
   * - West
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``,
       ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - 45
   * - North, east
     - none
     -

Inside a group the pins follow the order of the interface tables, with bit 0
of each bus at the west. This is the fabric neighbour's pin order, so the buses
run straight south without crossing. The south pins are on M5 and the west
pins on M6. The exact positions are those of each revision's LEF.

The block routes signals on M1 to M7 and power on M7 to M9, so nothing may be
routed over it.

Port timing
-----------

Each port is budgeted as a share of its clock's period outside the block,
counted from the mean clock arrival at the block's registers. The neighbour
has that share for its own logic and wires. Inputs are assumed driven by a
``BUFx4_ASAP7_75t_L`` and outputs load 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - a0
     - b0
   * - ``chk*``
     - 40% (377 ps)
     - 50% (472 ps)
   * - ``inv_*``
     - 40% (377 ps)
     - 40% (377 ps)
   * - ``axi_*``
     - 45% (424 ps)
     - 55% (519 ps)
   * - ``ring_*``
     - 35% of 5 ns (1.75 ns)
     - 35% of 5 ns
   * - every port in scan shift
     - 40% of 10 ns
     - 40% of 10 ns

Clocks and resets
-----------------

``clk`` runs at 943 ps (1.06 GHz) and enters on the south edge. ``ring_clk``
runs at 5 ns, asynchronous to ``clk``, and enters on the west edge. Both run at
10 ns in scan shift. The block balances its own tree behind one clock pin per
domain, and its insertion delay is part of its Liberty model, so the chip's
tree can balance the ``clk`` pins of the twelve blocks. Inside the block the
core skew is at most 100 ps.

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
  walker reuses AXI IDs from zero after reset

``ring_rst_n`` resets only the ring node. A register request cut by it gets no
response, so the ring's controller must time it out. Its timeout must also
allow for a response held back by passing traffic. The response times seen in
simulation are given in *Elsinore-GPC plan*, section "Register ring and
crossing".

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
The chain lengths are listed in *Elsinore-GPC plan*, section "Scan". They come
from the stitching at placement and may still change slightly with the final
layout.

Power
-----

The supplies are ``VDD`` and ``VSS``, brought out on the M9 mesh, which is the
only place power enters the block. The block's static IR limit of 3% of the
supply (2.0% in the top level and 1.0% in each partition) is measured from
those M9 pins, so the chip's grid down to them needs a budget of its own. For
IR the 14 SRAMs count 40 mW. The block's total power at the sustained hit
workload comes from the sign-off power run of the final netlist, which has not
been done yet.

Hand-off views
--------------

Every view is delivered for the top and for both partitions, and for each
revision. They are built by the Makefile from the signed-off databases. No
level has passed sign-off yet.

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
     - Timing model at SS for setup and FF for hold, written without a
       driving cell on the clock
   * - Netlist
     - Verilog of the final layout
   * - SPEF
     - Extracted parasitics of the final layout
   * - SDC
     - Constraints by mode: ``func`` and ``shift`` for a0, ``func_b0`` and
       ``shift`` for b0

The ECO scripts that make b0 from the a0 databases ship with the views.

Revision b0
-----------

b0 differs from a0 in the place of the AXI4 read port and in two port
budgets. The 220 AXI4 pins move to the free east end of the south edge, in
the same order, and their budget rises to 55% (519 ps). The check channels'
budget rises to 50% (472 ps). The function, registers, clocks, resets, scan
chains and every other pin are unchanged, and b0 is proved equivalent to the
a0 RTL. The b0 LEF therefore differs from a0 in the AXI4 pin positions, and
its Liberty in the timing of the moved and re-budgeted ports.
