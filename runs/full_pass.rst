First full pass of the partitions, and the top's clock tree
===========================================================

Both partitions were taken from synthesis to GDS and judged by a full
``signoff run``, each on four pinned threads (``NUM_THREADS=4``), side by
side. The commits named below hold the inputs. Slack is in ps, setup at SS
and hold at FF unless a line says otherwise.

Changes ahead of the run
------------------------

Each change answers a path or a message of the previous record, "Clock tree
and routing of the partitions".

.. list-table::
   :header-rows: 1

   * - Miss in the previous run
     - Cause read in the reports
     - Change
   * - Install capture clock gate's enable, -41 ps on the routed slice
     - The enable was the descriptor match of the fill beat (19 cells from
       ``beat_line_q``), and the gate's clock arrives 185 ps before the
       registers that drive it
     - The gate opens on every fresh beat, since the capture registers are
       read only in the cycle after ``capture_load`` (ed00ce0). The ten bench
       runs pass.
   * - ``rst_n`` into the partitions, -29 ps on the slice and -23 ps on the
       walker
     - The budget gave the pin 70% outside, though the top drives it from a
       copy of its last reset stage kept for that partition
     - 30% outside for ``rst_n`` in both partitions' SDC and configuration
       (9cb8ffd)
   * - Walker AXI4 R inputs, hold -34 ps at SS
     - 88% outside left 85 ps inside, so no hold buffer fitted
     - 80% outside, 160 ps inside, which the b0 arithmetic allows (9cb8ffd)
   * - Repair on the routed slice stopped on RSZ-0074
     - Rebuffering and buffer removal read the global route's tree of a net,
       and some nets' guides no longer reach all their pins, because the
       global route stage repairs timing before it starts its incremental
       route
     - The ECO stage repairs setup by sizing, Vt and pin swaps only, lets
       only new and resized cells move, and extracts in a session of its own,
       since extraction drops the router's patches (b7f5a34, 9d5698d and the
       commit after)

The ordering in the global route stage is not changed yet, because that
would have rerun both partitions' routes. It is listed under "Open".

The ECO stage was tried first on the previous routed slice in a scratch
folder. Sizing alone took setup from -41.3 to -1.3 ps, with 59 hold buffers,
but the unlocked detailed placement sent 1,243 nets back to the router (45
minutes), and the second round's ``repair_design`` stopped on RSZ-0074 again.
Both led to the locking and the last-round rule above.

Partition figures
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - gpc_slice setup / hold
     - gpc_walker setup / hold
     - Cells slice / walker
   * - Clock tree, after repair
     - +1 / +6
     - -2 / +6
     - 25,363 / 20,941
   * - Global route, after repair
     - +4 / +4
     - -3 / +4
     - 25,623 / 21,374
   * - Detailed route, extracted
     - +3 / -5
     - -6 / +2
     - 25,623 / 21,374
   * - ECO (one round)
     - +2 / +6
     - +7 / +5
     - 25,701 / 21,464

The detailed routes ended with no violations: the slice after seven passes
(11,469, 2,448, 1,979, 65, 5, 5, 0) in 74 minutes with the stages before it,
the walker after ten (10,087, 2,629, 1,818, 220, 152, 82, 36, 7, 7, 0) in
130 minutes. The walker's stall at 14 violations in the previous run did not
come back on the new placement. The ECO rounds rerouted 163 nets for the
slice (77 hold buffers, one Vt swap) and 191 for the walker (89 hold
buffers, six cells sized), clean after four and six passes. The slice's
ECO, GDS and views took 38 minutes, the walker's ECO route alone 39.

Sign-off
--------

``signoff run signoff/gpc_slice.toml -j 4`` (19 minutes):

.. code-block:: text

   SIGNOFF PASS gpc_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The first run listed the 12 offset bits of the check address as unread
inputs. They are unread by design (a check resolves a 4 KB granule), and are
listed under ``[[allow]]``. Its figures: setup +2.8 ps, hold +5.6 ps, power
23.2 mW, 212,560 um of wire.

``signoff run signoff/gpc_walker.toml -j 4`` (18 minutes) passed every
check but three. ``structure`` listed the fixed AR fields and ``axi_rlast``
and ``axi_rresp[0]``, which the interface leaves unread; they are now
listed under ``[[allow]]``. ``record`` needed its first ``--record`` run.
``gatesim`` fails every run from the all-ones start:

.. code-block:: text

   [0] %Error: gpc_slice.sv:629: Assertion failed in
   gpc_tb.dut.u_slice0.install_follows_read: 'assert' failed.

The walker's gate-level runs simulate the slices as RTL. From all ones the
top's reset pipeline starts high, so the slices are out of reset at time 0
with every register at one, and the slice's assertions, which wait only for
``rst_n``, fire at once. The random starts pass. The slice's own gate-level
runs pass, since its netlist holds no assertion. The fix is for the slice's
assertions to wait for the first reset. Made with ``ifndef SYNTHESIS`` and
the macro defined in synthesis, it still changed Yosys's netlist of the
slice (209,000 lines of difference), so it needs the slice laid out again
and was left for the next pass. The row stands in ``signoff/pending``.

Top clock tree
--------------

The top is built on the routed partitions' views, written one corner a
session from an SDC without a driving cell. Each view's clock pin carries
the partition's insertion delay as its min and max clock tree path arcs
(slice 207.7 to 257.5 ps, walker 175.8 to 214.9 ps at SS, in views written
from the partitions' trees).

With the partitions in view, the stock tree builder put them and the 21
clock gates on a separate macro tree and gave the registers a chain of 13
delay buffers. Registers behind gates then arrived 190 ps before the rest
(setup -145 ps on the register file's counters). The top's own stage
(``flow/pnr/4_cts_top.tcl``) now:

1. builds the tree for the top's registers and gates alone, with the
   partitions' clock pins taken off;
2. runs one trunk up the channel beside the clock port (the channels hold
   no cells), and from its head a run of repeaters every 60 um along the north
   strip to each partition's pin;
3. gives every leaf whose registers arrive more than 25 ps after the mean a
   run of its own, from the port along the south strip or from the trunk
   along the north strip. These are the port registers on the south edge,
   fed from the tree's northern branches across a partition, and clusters in
   the north strip;
4. puts a chain of buffers between the port and the register tree until no
   run is late, hangs each run on the chain node that fits it, and puts
   buffers ahead of the runs that come early.

On an earlier top placement the first version (runs up the channel, no
leaf runs) gave offsets within 11 ps, but the channel's repeaters were
pushed to its ends, and the top's registers spread over 157 ps. The version
above, on the placement of this pass (``make gds-gpc_top``):

.. code-block:: text

   top register mean ps, SS: 573.1
   top register spread ps, SS: 50.1
   delay chain buffers: 10
   late leaves given a run: 12
   buffers ahead of runs: 152
   u_slice0 offset ps, SS: -8.5
   u_slice1 offset ps, SS: -10.5
   u_slice2 offset ps, SS: -8.8
   u_slice3 offset ps, SS: -4.5
   u_walker offset ps, SS: -3.6

After repair the top met setup by 22 ps and hold by 6 ps at the tree, and by
20 and 6 ps at global route, with no overflow (8.6% of the routing used).
Routed with no violations and extracted, the top missed setup by 9 ps
before its ECO stage and by 37 ps on 2 endpoints after two rounds (hold
met at both corners, 7,926 cells, no router violations). Its GDS was written.
No sign-off run of the top was made before the session ended. The balance
is set at SS only. FF is timed, but the offsets there were not
printed.

Open
----

- The global route stage repairs timing before it starts its incremental
  route, which leaves guides that stop rebuffering later (RSZ-0074).
- The slice's assertions wait only for ``rst_n`` (see "Sign-off").
- The top's clock latency is about 575 ps at SS, since the tree waits for
  the partitions' 230 ps of insertion behind a trunk and runs of up to 350 um.
  Some 170 of the top's clock buffers are delay.
