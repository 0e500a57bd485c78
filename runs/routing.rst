Clock tree and routing of the partitions
========================================

Both partitions were taken from the placement at ``PENDING_ENTRIES`` = 14
through the clock tree and global route, on four pinned threads each
(``taskset -c 0-3 make route-gpc_slice NUM_THREADS=4``, the walker on
cores 4 to 7). The second detailed route was still running when this record
was written, so no routed database, extracted timing, GDS or sign-off result
exists yet. The figures below are estimates from placement and global-route
parasitics, with the SRAMs on their typical-only views.

Clock tree
----------

The tree is built at SS with FF loaded for hold, on BUFx12 and BUFx8, with
the clock wire estimate on M5. The SRAM clock pins are taken off before
the tree is built and each joins the nearest leaf net of its own clock
afterwards (7 to 11 um from the leaf buffer).

The first tree clustered up to 20 sinks within 40 um. One leaf of the
slice's install capture then spread over 25 x 30 um from a corner buffer:

.. code-block:: text

   120.13 u_install.descriptor_q[121]$_DFF_P_/CLK
   120.06 u_install.descriptor_q[127]$_DFF_P_/CLK

Clusters of 16 sinks within 20 um brought the worst register clock pin
slew at SS to 64 ps on the slice and 62 ps on the walker.

Scan enable was held at 0 through placement, so it reached 3,575 scan
flops unbuffered (10 ns of transition at SS). The stages from the clock
tree on leave scan enable free, so that the shift paths get hold repair,
and take it off setup only in the flow's own session, because shift mode
times it at 10 ns.

Figures
-------

Slack in ns, slew in ps. SS carries setup, FF hold, but both are judged at
both corners.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Setup WNS / TNS SS
     - Hold WNS SS / FF
     - Clock slew SS
     - Overflow
     - Placed cells
     - Utilisation
   * - gpc_slice, tree
     - -0.024 / -3.60
     - +0.018 / +0.006
     - 64
     -
     - 25,969
     - 0.567
   * - gpc_slice, global route
     - -0.094 / -7.45
     - +0.004 / -0.011
     - 82
     - 0
     - 25,969
     - 0.567
   * - gpc_slice, after repair
     - -0.038 / -5.79
     - +0.018 / +0.006
     - 82
     - 0
     - 26,545
     - 0.572
   * - gpc_walker, tree
     - -0.005 / -0.02
     - -0.027 / -0.024
     - 62
     -
     - 21,285
     - 0.587
   * - gpc_walker, global route
     - -0.079 / -5.89
     - -0.034 / -0.031
     - 93
     - 0
     - 21,285
     - 0.587
   * - gpc_walker, after repair
     - -0.023 / -1.64
     - -0.034 / -0.031
     - 93
     - 0
     - 21,671
     - 0.593

The clock slew column counts the tree's buffer and gate pins too. At the
registers alone the walker's worst at global route is 62 ps. Hold repair
added 1,827 buffers in the slice and 1,252 in the walker, most of them on
scan shift paths.

Open problems
-------------

The walker's AXI4 inputs (``axi_rdata``, ``axi_rid``, ``axi_rvalid`` and
the rest of R) cannot meet setup and hold together at SS. With 88% of the
period outside, one buffer between pin and flop leaves 0.7 ps of setup
slack, and hold on the same path misses by 11 ps at FF and up to 34 ps at
SS. The window is consumed by the flop's setup and hold times, both
uncertainties and the 5% derate on some 250 ps of clock insertion. Hold
repair therefore inserts nothing there (RSZ-0064). The port buffers that
placement removes are put back after the tree so that repair has a cell
to work behind.

``rst_n`` reaches flops through up to seven levels of logic in both
partitions, so its 70% input budget misses setup by 23 ps (walker) and up
to 26 ps (slice) at SS.

The slice's install capture clock gate (``u_install.u_capture_gate``) is
clocked about 200 ps before the flops that drive its enable, because the
tree builder puts the gates at the root of their own tree. Its gating
check misses by 38 ps at global route.

Detailed route
--------------

The first detailed route of the slice ended clean after 66 minutes on four
threads, and the script then stopped before writing the database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0180] Post processing.
   Error: 5_route.tcl, 45 TypeError in method 'dbu_to_microns', argument 1 of type 'int'

The wire-length sum passed a 64-bit length to ``dbu_to_microns``. The walker
was stopped at 199 violations in its fifth pass, since the same line would
have lost it too. The script now writes the database straight after the
router and sums lengths in database units. Both partitions were routed again
from the same global route.

.. list-table::
   :header-rows: 1

   * - Pass
     - gpc_slice violations
     - gpc_walker violations
   * - 0
     - 11,976
     - 9,741
   * - 1
     - 2,567
     - 2,407
   * - 2
     - 1,952
     - 1,868
   * - last
     - 0
     - 199 when stopped

Passes 0 to 2 took about 14, 20 and 18 minutes. The violations were mostly
end-of-line keep-out on M2 and spacing on M3.

Detailed route of the slice
---------------------------

The slice's detailed route ran again from the same global route on four
threads and ended clean after 81 minutes::

   [INFO DRT-0199]   Number of violations = 11976.   (first pass)
   [INFO DRT-0199]   Number of violations = 2567.
   [INFO DRT-0199]   Number of violations = 1952.
   [INFO DRT-0199]   Number of violations = 56.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:07:24, elapsed time = 01:20:40, memory = 8879.01 (MB), peak = 10594.22 (MB)

The routed database was written, and the stage then stopped in its own
wire-length sum on a value that odb returns as a string. The summary no
longer sums wire length. The picture is ``gpc_slice/5_route.png``.

The slice's routed database comes from placement before two later commits:
the placement stages now tie the supplies of the cells they add (the clock
tree stage already did, so the routed database is not affected), and the
walker's range register was rewritten without changing its function. A
rebuild from the committed files therefore reruns every stage from
placement. No extracted timing, GDS or sign-off run exists for this
database yet.

First repair on the routed slice
--------------------------------

The repair stage (``6_eco.tcl``) extracted the routed slice with the kit's
rules and timed it at SS before its first round::

   [INFO RSZ-0094] Found 642 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -41.257 |   -12668.4 |    -5136.7 |    642 | u_install.u_capture_gate.u_icg/ENA
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_22974_/Y' and net 'beat_line_q\[10\]' at grid (33915, 72105): found route to 1 pins, expected 2

So the routed slice misses setup by 41 ps on extracted parasitics, with the
install capture clock gate's enable still the worst endpoint, as at global
route. Repair then stopped at its first buffering move, because the
incremental global route of the routed database holds only part of one net's
route. The stage is to be run with the routed nets' guides rebuilt, or with
sizing and swaps alone, in the next session. No 6_final database exists yet.

Detailed route of the walker
----------------------------

The walker's detailed route came down to 14 violations and stayed there::

   [INFO DRT-0199]   Number of violations = 9741.   (first pass)
   ... 2407, 1868, 199, 58, 14
   [INFO DRT-0199]   Number of violations = 14.

The stubborn-tile passes took about 16 minutes each without a change, so the
run was stopped after about 110 minutes and wrote no database. The violations
were not read out, because the router writes its report only at the end. The
next run should write the report of the pass that reaches 14 (a lower
``ROUTE_ITERATIONS`` does that) and look at where they sit, most likely at the
stacked SRAMs' pin edge or the AXI4 pins on the south edge.
