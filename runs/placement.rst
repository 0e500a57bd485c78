First placement of every level
==============================

The slice and the walker were placed from their first full netlists
(``PENDING_ENTRIES`` = 16), four threads each, and the top was then placed on
their abstracts and SS timing models. Timing is at SS with the functional SDC
and ideal clocks, so every figure here is an estimate: the SRAMs have typical
views only, and the top sees its partitions through models written at
placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Setup WNS / TNS (ps)
     - Same, global-route parasitics
     - Hold WNS, ideal (ps)
     - Utilisation
     - Route overflow
     - Placed / synthesised cells
   * - gpc_slice
     - 79.5 x 136.4
     - -14 / -149
     - -70 / -2,124
     - -6
     - 0.545
     - 0
     - 24,783 / 25,131 (0.986)
   * - gpc_walker
     - 56.2 x 136.4
     - +12 / 0
     - -64 / -5,143
     - -10
     - 0.505
     - 0
     - 19,311 / 19,438 (0.993)
   * - gpc_top
     - 427.7 x 168.8
     - +42 / 0
     - -76 / -2,185
     - -8
     - 0.733 (partitions included)
     - 0
     - 5,765 / 5,323 (1.083)

The row height of 136.6 um gives a die of 2.53 to 1. The walker is as wide as
its two SRAMs and the 14 um lookup column need, so it starts at 0.495 rather
than 0.54. The east end of the top's south edge keeps 48.3 um free for the
next stepping's AXI4 group.

Counted at placement, four slices, the walker and the top make 124,208 cells
against the 116,000 planned, before the clock tree and hold buffers.

Walker AXI4 ports
-----------------

The walker's AXI4 ports keep 85 ps inside (88% outside, 28 ps uncertainty).
The first placement missed by 64 ps on them::

   axi_arready (in) -> input1/Y (BUFx12f) -> _30930_/Y (NOR2x2) -> ... -> axi_araddr[24] D
   -69.64   slack (VIOLATED)
   axi_araddr[10] QN (SDFHx1) -> INVx1 -> output299/Y (BUFx3) -> axi_araddr[10]
   -14.83   slack (VIOLATED)

The input path no longer fails with the current walker RTL. On the outputs, the port buffer and
a flop placed 17 um from its pin used up the budget. The flow now takes the
port buffers out again on ``axi_*``, lets repair size the scan flops, and puts
every port register of a partition at its pin before global placement.

.. list-table::
   :header-rows: 1

   * - Walker run
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - Port buffers on axi_*, registers where the placer left them
     - -64
     - -3,757
   * - Registers at their pins, no port buffers on axi_*
     - +12
     - 0

The worst output path is now an SDFHx4 at the pin, an inverter and a buffer,
86.6 ps against 85.1.

Open
----

- With global-route parasitics every level loses 65 to 80 ps. The worst
  paths are the walker's beat buffer read pointer to ``fill_line`` and
  ``u_intake.count``, the slice's ``chk_vrd_ready`` to the verdict registers,
  and at the top the saturating event counters in ``u_regs``, whose
  ``fault_taken`` inputs come from all four check channels across the die.
- In the slice, ``chk_vrd_ready`` runs through the verdict queue's head
  select to ``chk_vrd_*`` (-14 ps at placement). The 30% inside budget covers
  a register enable, not the queue's read path.
- Nothing here is routed, and neither the clock tree nor hold repair has run.
