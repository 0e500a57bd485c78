First placement of every level
==============================

The slice and the walker were placed from their netlists with
``PENDING_ENTRIES`` = 14, four threads each, and the top was then placed on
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
     - 79.1 x 134.5
     - +3 / 0
     - -59 / -467
     - -6
     - 0.537
     - 0
     - 23,474 / 23,631 (0.993)
   * - gpc_walker
     - 52.7 x 134.5
     - +11 / 0
     - -65 / -1,517
     - -9
     - 0.545
     - 0
     - 19,126 / 19,438 (0.984)
   * - gpc_top
     - 422.5 x 166.9
     - +42 / 0
     - -29 / -783
     - +41
     - 0.730 (partitions included)
     - 0
     - 5,740 / 5,323 (1.078)

The row height of 134.5 um gives a die of 2.53 to 1. The east end of the
top's south edge keeps 48.6 um free for the next stepping's AXI4 group.

Counted at placement, four slices, the walker and the top make 118,762 cells
against the 116,000 planned, before the clock tree and hold buffers. Going
from 16 to 14 entries took 750 synthesised cells from each slice for each
entry, so 13 entries would give about 115,800.

Walker outline
--------------

The walker's two SRAMs first stood on its west and east edges, facing a lookup
column between them. Their width and the 14 um column set the walker's width,
so it started at 0.495 and failed the floorplan check (0.503 placed, against
0.54 within 0.03). Both ways now stand mirrored one above the other on the west
edge. The walker came out 3.5 um narrower, at 0.545, and its setup WNS with
global-route parasitics went from -64 to -17 ps in the same netlist. Spreading
the partition pins evenly over their edges, rather than at whole-track steps
in the middle, then moved the walker's worst routed path to an internal one
(-65 ps, below).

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
     - +11
     - 0

The worst output path is now an SDFHx4 at the pin, an inverter and a buffer,
86.6 ps against 85.1.

Open
----

- With global-route parasitics every level loses 30 to 75 ps against the
  placement estimate. The worst paths are internal: the walker's slot phase
  to ``u_issue.address_base``, the slice's line entries to
  ``u_install.capture_valid_q``, and at the top the saturating event counters
  in ``u_regs``, whose ``fault_taken`` inputs come from all four check
  channels across the die.
- Nothing here is routed, and neither the clock tree nor hold repair has run.
