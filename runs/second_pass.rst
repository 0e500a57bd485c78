Second pass: the top's first sign-off runs, the slice laid out again
===================================================================

Every run used four pinned threads (``NUM_THREADS=4``) for the flow and
``signoff run -j 4`` for a partition or ``-j 8`` for the top. Slack is in ps,
setup at SS and hold at FF unless a line says otherwise. The commits named
below hold the inputs.

Top, first sign-off runs
------------------------

The top routed at the end of the first pass was judged by ``signoff run
--only`` with every check but drc (7.5 minutes on 8 cores). Each miss and its
fix:

.. list-table::
   :header-rows: 1

   * - Check and figure
     - Cause read in the reports
     - Change (commit)
   * - lvs: 2 shorts, ``axi_araddr[0]`` to ``[1]``, ``[2]`` and
       ``axi_arburst[1]``, and ``axi_arburst[0]`` to ``axi_arcache[1]`` and
       ``axi_arprot[0]``
     - The walker drives each constant value from one tie cell, so its pins
       of one value are a single net inside it
     - The top ties the fixed AR fields itself (12ef43f), and its floorplan
       takes the walker's unread outputs off their nets (837bb87)
   * - routing: 10 shorts, VDD and VSS rails to each partition's M2
       obstruction at the partition row's south and north edges
     - The rows next to the partitions were not cut, and a rail on a row's
       edge lies half inside the partition
     - One row cut above and below the partition row (12ef43f)
   * - electrical: 192 ports meet logic or a partition pin with no buffer
     - The top buffered only inputs that fed a register or partition directly
     - Every port but the clocks is buffered at the tree stage (12ef43f)
   * - clocks: 139 ps of clock slew at TT on 7 ring clock registers (limit 60)
     - The tree builder left their leaf buffer and its dummy load 110 um away
     - Ring clock leaf buffers far from their registers move to them (12ef43f)
   * - constrained: 23 unconstrained endpoints
     - The fixed AR pins have no clock
     - Listed as constant outputs, as at the walker (12ef43f)
   * - slack: -37 ps, ``inv_req_valid`` to ``inv_cmd_base[35]``
     - A BUFx2 wire buffer from the first ECO round drove 44 fF; the second
       round's sizing read the net without a route (EST-0026) and judged it
       met
     - Four ECO rounds at the top, two at the partitions (12ef43f)

The top laid out again with those changes (72 minutes to GDS) met setup by
+13.6 ps and hold by +2.0 ps at sign-off, with 8,070 cells, and drc passed
(1,794 s of the 30-minute run). Still open were:

.. list-table::
   :header-rows: 1

   * - Check and figure
     - Cause
     - Change (837bb87)
   * - clocks, port skew: 83 ps at SS (limit 47), 80 of 95 port registers,
       the invalidation registers earliest
     - The tree builder's own leaves spread from 271 to 370 ps before the
       partitions' runs were balanced
     - Each leaf more than 12 ps ahead of the mean gets one more buffer a
       pass; on that placement the spread went from 96 to 48 ps
   * - electrical: 61 slew misses, worst 511 ps (limit 320)
     - 20 on one tie cell placed 200 um from the fixed AR pins, the rest on
       nets that cross the partition row through a channel without rows
       (440 ps extracted, within the limit by estimate)
     - One tie cell a load (``repair_tie_fanout``), and a BUFx12f at the
       driver of each of the 114 nets spanning more than 60 um
   * - crossings: chain 11 ended on the middle stage of the three-stage
       response synchroniser
     - The stitch keeps chains off first stages only
     - The nearest flop ahead that is no synchroniser stage moves to the end
   * - lvs: the same two shorts, now between ``walker_araddr[0]`` and the rest
     - The walker's open outputs were still one-pin nets
     - Unread partition outputs come off their nets at the floorplan
   * - Flat timing: skew 133 ps (limit 100), setup -4.3 ps
     - The early leaves above
     - As above
   * - gatesim: the slice's ``install_follows_read`` fires at time 0 from all
       ones
     - The slice runs unreset until the top's reset pipeline fills
     - Below

Slice assertions and the slice laid out again
---------------------------------------------

The slice's pipeline checks now start at the first reset. Five ways of
writing the first-reset flag were synthesised and compared with the laid-out
netlist: only the one behind ``ifndef SYNTHESIS`` left Yosys's netlist byte
for byte the same, and sign-off's design check rejects that
(``rtl/tool_switches``). The slice was therefore laid out again with a plain
flag (b6bbf48), in a separate build folder, in 113 minutes to its views:
setup +13 ps, hold +5 ps, 25,038 cells (25,701 before). The walker's
gate-level runs pass with it, and the walker signed off (SIGNOFF PASS, 27
checks).

The slice's own sign-off then failed only clocks: 74.9 ps of clock slew at TT
on 24 register pins (limit 60), behind three pending-buffer leaf buffers
(BUFx8 on 75 um of wire). The ECO stage now sizes such a leaf up (8941731).
The ECO stage went two rounds (BUFx8 to BUFx12, then BUFx16f) and the
slice's sign-off came out at setup +13.4 ps, hold +4.7 ps, 25,051 cells and
23.1 mW, with clocks still open: 72 ps at TT on 10 of 3,280 register pins.
The leaf's registers span 31 x 44 um with the buffer at the south edge, so
the wire, not the driver, sets the slew. The next fix is to move such leaf
buffers to the middle of their registers in the clock tree stage, as the
top's stage does for the ring clock; it needs the slice routed again and
was not started. The walker's ECO stage, rerun with the new script, wrote a
database byte for byte the same as before, so its sign-off stands.

Top laid out on the final partitions
------------------------------------

The top was laid out again with 837bb87's changes on the final slice and
walker views. At the tree stage: 36 buffers ahead of early leaves and a
register spread of 57 ps at SS, partitions within -1 to -6 ps of the mean,
one tie cell for each of the 23 constant loads, 114 long nets with a strong
driver, and chain 11 ending on the response synchroniser's last stage. At
global route: setup +25 ps, hold +6 ps, no overflow, 13 slew misses by
estimate (scan enable into seven register pins, 417 ps). On the routed
database before the ECO: setup -31 ps (TNS -797 ps), hold -1 ps at FF.

The ECO stage's new clock leaf sizing also took three of the top's runs
into partition clock pins (``clkbuf_u_slice2_1``, ``clkbuf_u_slice3_3``,
``clkbuf_u_walker_0``) up to BUFx16f, since sign-off's register clock pins
include the partitions' clock pins there. That moves those partitions'
arrival against the balance that the tree stage set; it is listed as a
weakness of the stage.

Not done in this pass
---------------------

- The top of the final layout has not been judged by sign-off, and flat
  timing, the skew across the hierarchy, the top's scan simulation and the
  target checks have not been run on it.
- The global route stage still repairs timing before its incremental route.
- The b0 ECO is not written.

Last run of the session
-----------------------

The top's ECO stage ended after two rounds at setup +19 ps and hold +6 ps on
the flow's extraction, 8,198 cells, no router violations, and the GDS was
written. ``signoff run --only slack,clocks,electrical,crossings`` (no
sign-off) on it gave:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed   (only the pending row, now removed)
   PASS  slack        30 of 30 items passed
   OPEN  electrical   7 of 13 items passed
         slew/func/SS: 25 pins over; worst _4655_/A 0.4505 ns (at most 0.32)
   FAIL  clocks       16 of 17 items passed (only the pending row, now removed)
   figures: setup_slack_ns=0.018932 hold_slack_ns=0.006115

Port skew and clock slew now pass, and the chain end no longer sits on a
synchroniser stage. The remaining slew misses are on nets across the
partition row, where the strong driver did not reach the far end within
320 ps. The rest of the checks were not run on this layout.
