b0 AXI4 pin move on the a0 placement
====================================

In the b0 stepping the 220 ``axi_*`` pins leave the middle of the south edge,
under the walker (187.0 to 235.5 um), for the 48.6 um kept free at its east
end. We moved them on the placed a0 top, in their a0 order, about 0.22 um apart
on M5 tracks between the last ``chk3`` pin and the die corner (374.1 to
422.4 um). Every ``axi_*`` and ``chk*`` port path was then timed at SS with the
b0 constraints, and with the a0 ones for comparison. The a0 database is only
read, and the trial database is written to ``build/gpc_top/b0_trial``.

The partitions are seen through abstracts and SS timing models written from
their placement with ideal clocks, so every figure here is an estimate. The
top's clocks are ideal too, and hold was not timed.

The run is ``make b0-trial`` (four threads, about 45 s).

Results
-------

Worst setup slack of each port group in ps, placement parasitics, with the
global-route figure for b0 in the last column.

.. list-table::
   :header-rows: 1

   * - Port group
     - a0 pins, func
     - b0 pins, func
     - b0 pins, func_b0
     - b0 pins, func_b0, global route
   * - axi in
     - 429.1
     - 304.4
     - 210.1
     - 196.9
   * - axi out
     - 577.9
     - 417.5
     - 323.2
     - 349.2
   * - chk0 in / out
     - 201.9 / 556.9
     - 201.9 / 556.9
     - 107.6 / 462.6
     - 108.2 / 463.1
   * - chk1 in / out
     - 278.3 / 556.9
     - 278.3 / 556.9
     - 184.0 / 462.6
     - 180.6 / 462.9
   * - chk2 in / out
     - 259.6 / 556.9
     - 259.6 / 556.9
     - 165.3 / 462.6
     - 151.3 / 462.9
   * - chk3 in / out
     - 171.1 / 538.7
     - 171.1 / 538.7
     - 76.8 / 444.4
     - 64.3 / 441.0

``repair_design``, limited to the 220 moved nets, found no slew, capacitance
or fanout violation on them and added nothing, so detailed placement had no
cell to place::

       final |     +0.0% |       0 |       0 |             0 |         0
   Total cells:                       0
   Total          3169640        324428           10.24%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 200107 um

The bus adds 41,400 um of wire (158,694 um and 7.96% usage in a0) without
overflow. The ECO cells against the limit of 5% of the 5,740 placed cells:

.. list-table::
   :header-rows: 1

   * - Repair
     - Cells added, resized or moved
     - axi in, func_b0 (placement / global route)
   * - No wire limit (the run above)
     - 0 of 287
     - 210.1 / 196.9
   * - Repeaters every 150 um at most
     - 225 of 287
     - 224.4 / 198.4
   * - Repeaters every 100 um at most
     - 440 of 287
     - 221.7 / 226.9

The two repeater runs were made with ``B0_MAX_WIRE_LENGTH`` set. The tool
itself warns against the shorter spacing::

   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.

With repeaters in the corridor the ``chk`` inputs got worse in the global
route (``chk3`` in from 64.3 to 35.9 ps at 150 um, ``chk0`` in from 108.2 to
66.5 ps), which we did not chase further.

Where the time goes
-------------------

The corridor wire dominates. The worst paths in b0 read::

   518.7  518.7 ^ input external delay
   131.8  650.5 ^ axi_arready (in)                     slew 315.9 at u_walker/axi_arready
   -54.4  860.6   library setup time
   210.1   slack (MET)

   -51.2  -51.2 ^ u_walker/axi_araddr[41] (gpc_walker)
   124.4   73.1 ^ axi_araddr[41] (out)                 slew 418.3
   323.2   slack (MET)

On the inputs the port driver now charges 36 fF of corridor wire, and its
delay goes from 7.1 to 131.8 ps. The move costs 124.7 ps and the rise from
45% to 55% another 94.3 ps. On the outputs the wire goes from 2.6 to 124.4 ps
and the walker's output stage is 38.7 ps slower at 40 fF than at 7.6 fF. The
walker itself keeps 54.4 ps (setup) on its inputs and 114 ps from its clock to
an output at the corridor's load, above the 85 ps that its own budget
assumed with a 5 fF load. Repeaters are not needed for setup. At placement
they gain 12 to 14 ps on the inputs and 41 to 50 ps on the outputs, and at
100 um spacing they need more cells than the ECO may touch.

b0 is closable as planned on this evidence. Every ``axi_*`` and ``chk*`` port
path meets func_b0 with no ECO cell. The worst port path is
``chk3_vrd_ready`` at 76.8 ps (64.3 ps in the global route), which the move
does not touch, because the 50% budget alone takes 94.3 ps from it. The ECO
allowance stays free for slew repair after routing (below).

Weak points
-----------

- The walker's output arcs come out negative at the top. With ideal clocks
  the timer subtracts the model's ``max_clock_tree_path`` (170.6 ps) from the
  clock-to-output tables, which hold only the flop and the output buffer
  (64 ps at the smallest load). The ``axi`` out slack is therefore about
  171 ps too high, which leaves about 153 ps (179 ps in the global route).
  The slices' ``chk`` outputs have the same error (210.5 ps).
- The walker's model has no ``max_transition`` and a scalar setup on its
  inputs, so the slew at its ``axi`` pins goes unchecked. It is 315.9 ps
  with placement parasitics and 440.1 ps (``axi_rdata[124]``) with the global
  route, above the cells' 320 ps. After routing, one repeater on each of the
  137 input nets may be needed, which fits in the 287.
- The output ports see 418 ps slew (343 ps in the global route), and the SDC
  sets no limit on them.
- 73 ports have no constrained path and show "none" in
  ``b0_port_slack.rpt``: ``axi_araddr[2:0]``, ``axi_arlen[7:2]``,
  ``axi_arburst``, ``axi_arcache``, ``axi_arprot``, ``axi_arqos``,
  ``axi_arlock``, ``axi_rlast``, ``axi_rresp[0]`` and every
  ``chkN_req_addr[11:0]``.
- Both databases have 1,693 slew violations. They come from the a0
  placement, not the move, and 1,690 of them are ``SE`` pins on the
  unbuffered ``scan_en`` net (1,696 pins).
