b0 ECO trial on the third-pass databases
========================================

Revision b0 moves the AXI4 read port (220 ``axi_*`` pins) from the middle of
the south edge to its east end, in the same order, and times the top in
``func_b0`` (AXI4 55%, check channels 50%). The ECO is ``eco/b0_top.tcl``
(``make eco-b0``) on the top's a0 final database. It moves the pins onto M5
tracks in the free stretch east of ``chk3``, repairs the moved nets with
buffers and sizes while every other net and cell is held, legalises the new
and resized cells around the locked rest, reroutes only the touched nets and
fills. Further rounds repair on extracted parasitics while ``func_b0``
fails. The partitions take no ECO.

We tried the scripts on copies of the third-pass final databases of every
level, which are not the final a0 layouts. The a0 layouts of record were
being laid out again at the same time, so every figure below belongs to the
third pass and must be measured again on the final a0 databases. Both runs
used four threads, and sign-off ran with ``-j 2`` from a scratch root whose
``build`` held the copies, with ``-D revision=b0`` and ``a0_layout``
pointing at the copy of the level.

First trial
-----------

The ECO of e75460a took 62 minutes, two rounds of about 25 minutes of
detailed routing each. The first round put one BUFx12f on each of the 137
input nets (slew, RSZ-0034) in the corridor under slice 2, about 50 um from
the new pins, and rerouted 357 nets. It left five walker inputs 1.4 ps short
at SS. The second round, on extracted parasitics with the top's 20% slew
margin, added seven buffers and sized up five cells on strip nets (among
them the listed ``_5379_``, now INVx2, and the first stage of the ring-to-core
reset synchroniser, now SDFHx2), swapped five buffers on the slow inputs to
SLVT, and rerouted 36 nets::

   [INFO RSZ-0038] Inserted 137 buffers in 137 nets.
   eco round 1: 357 nets to reroute
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 7 buffers in 11 nets.
   [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
   eco round 2: 36 nets to reroute
   [INFO DRT-0199]   Number of violations = 0.
   cells added 144, resized 10, moved 0, removed 0: 1.90% of 8112

Sign-off on the result (``--only logic,timing,placement,goals``) gave::

   PASS  placement    4 of 4 items passed, 17 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  frozen       3 of 3 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  crossings    8 of 8 items passed, 63 s
   PASS  rtl          6 of 6 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 89 s
   OPEN  electrical   11 of 13 items passed, 89 s
           fail slew/func_b0/SS: 10 pins over; worst _8253_/Y 0.3965 ns (at most 0.32), ...
   PASS  slack        30 of 30 items passed, 89 s
   PASS  corners      11 of 11 items passed, 89 s
   PASS  exceptions   3 of 3 items passed, 223 s
   PASS  clocks       16 of 16 items passed, 223 s
   PASS  constrained  19 of 19 items passed, 223 s
   PASS  sdc          21 of 21 items passed, 224 s
   ERROR goals        3 of 5 items passed, 0 s

The frozen check found no change in logic, clock tree or outline, and its
figures equal the ECO's own count. The disturbance goal
(``eco_cells_changed``) came to 0.0190 against 0.05. The two goals in error
are the bench's, which had no run here. Port skew at SS was 33.9 ps against
47.2.

.. list-table:: Top, a0 database against its b0 ECO (sign-off figures, SS setup, FF hold)
   :header-rows: 1

   * - Figure
     - a0 (func, third-pass sign-off)
     - b0 (func_b0)
   * - AXI4 pins (um from the west edge)
     - 187.0 to 235.1
     - 373.6 to 421.9
   * - Setup slack (ps)
     - +10.2
     - +6.7 (``axi_rdata[17]`` into the walker)
   * - Hold slack (ps)
     - +6.1
     - +0.2
   * - Placed cells
     - 8,112
     - 8,256
   * - cells_added / resized / moved / removed
     -
     - 144 / 10 / 0 / 0
   * - Share of the start's cells (limit 5%)
     -
     - 1.90%
   * - Clock cells changed (the ECO's own count)
     -
     - 0 of 361
   * - nets_rerouted
     -
     - 570
   * - Wire length (um, sign-off's routing check)
     - 153,705
     - 197,380

The ECO's own extraction, with the a0 pins in ``func_b0`` against the b0
pins, gave these worst setup slacks in ps (``b0_ports.rpt``). The last three
columns are the delay between a top port and the partition pin on its worst
path, and what the partition's own budget leaves to the top (its outside
share less the b0 budget at the pins).

.. list-table::
   :header-rows: 1

   * - Port group
     - a0 pins
     - b0 pins
     - Top's share, a0 pins
     - Top's share, b0 pins
     - Left by the partition
   * - axi in
     - 180.1
     - 8.3
     - 61.2
     - 237.2
     - 235.8
   * - axi out
     - 256.0
     - 45.4
     - 46.0
     - 258.8
     - 235.8
   * - chk0 in / out
     - 70.6 / 258.1
     - 78.6 / 254.2
     - 89.5 / 46.8
     - 89.5 / 46.8
     - 188.6
   * - chk1 in / out
     - 130.3 / 269.9
     - 137.2 / 266.0
     - 63.8 / 40.9
     - 63.8 / 40.9
     - 188.6
   * - chk2 in / out
     - 137.4 / 258.6
     - 143.0 / 253.5
     - 91.0 / 50.9
     - 91.7 / 51.6
     - 188.6
   * - chk3 in / out
     - 79.5 / 252.4
     - 85.5 / 247.1
     - 90.3 / 49.4
     - 91.0 / 49.8
     - 188.6

The a0 columns already have the b0 budgets, which is why the ``chk`` slack
hardly moves. The 50% check budget takes 94 ps from every ``chk`` input, and
``chk0`` in keeps 79 ps.

Second trial
------------

The second trial added the step of 61e7c79, which sizes every tie-fed driver
of a moved net to BUFx4 (23 cells), and ran with ``B0_MAX_WIRE_LENGTH=150`` to put a
repeater on the long output nets as well. The first round inserted 197
buffers (RSZ-0037, 197 long wires), one on each input and on each output net
that switches, and the tool warned against the spacing::

   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
   [INFO RSZ-0038] Inserted 197 buffers in 197 nets.
   eco round 1: 440 nets to reroute

The tie-fed drivers then met the slew limit, and after the first round only
``_5379_`` was left over it. But the inputs got slower: ``func_b0`` setup
came to -29 ps at SS on nine walker inputs (``axi_rdata[12]`` the worst),
against -1.4 ps in the first trial. The second round swapped nine cells to
SLVT and still ended at -14 ps by the ECO's own extraction, with 204 cells
added. The run then stopped before writing its database, because the script
was edited on disk while OpenROAD was still reading it (``invalid command
name "dock_cells_start"``), so it has no sign-off run and no port table.
The repeaters on the outputs are therefore not worth their cost in setup on
the inputs, and the default stays without a wire limit. The first trial's
settings with the tie-fed drivers sized are what should run on the final a0
database. That combination has only been run up to legalisation (137 added,
23 resized).

Partitions
----------

Both partitions' SDCs set their port budgets for b0 from the start, and no
partition port changes between the revisions. A slice keeps 30% inside and
gives 70% (660.1 ps) outside, so the top may take 188.6 ps after the b0
check budget of 471.5 ps. The walker keeps 20% on its AXI4 ports, so the top
may take 235.8 ps after 518.7 ps. The table above shows the top's run on the
check channels at 41 to 92 ps, well inside its share. On the AXI4 ports the
run through the corridor takes 237.2 ps in and 258.8 ps out, over the
walker's allowance by 1.4 and 23.0 ps. The top still closes there, because
the walker's own side of those paths is shorter than its 20% (it passed its
third-pass sign-off at 80% outside). So no partition needed an ECO in this trial,
but the walker's AXI4 budget holds only with that slack inside the walker.
Repeaters on the outputs did not help (second trial, above).

The b0 configurations of the partitions judge their a0 layouts. Sign-off
refuses a frozen start that is the judged database itself, or a copy of it
(``frozen.start is the final layout itself``), so their start is the a0
layout's DEF. On the copies, ``--only frozen,placement,goals`` gave
frozen PASS with ``eco_cells_changed`` 0 for both (25,051 and 21,464 placed
cells).

What failed or was not checked
------------------------------

- Slew at SS on 10 output drivers of the fixed AR fields (``axi_arprot``,
  ``axi_arqos``, ``axi_arcache``, ``axi_arlen``, ``axi_araddr[2:0]``), up to
  397 ps against 320. They are BUFx2 cells fed by tie cells, and
  ``repair_design`` leaves nets that carry a constant alone, in both rounds.
  The pending row ``gpc_top:electrical`` made the check OPEN, but it names
  another miss. The ECO now sizes each tie-fed driver of a moved net to
  BUFx4 before legalising, which cleared them in the second trial.
- LVS (``--only routing,antenna,lvs``) gave the two shorts of the
  third-pass walker's constant AR pins that ``gpc_top:lvs`` lists, and
  nothing else. The routing check passed.
- Hold at FF fell from +6.1 to +0.2 ps, on a scan path inside the miss
  arbiter that the ECO did not touch (``g_slice[2].entry_line[61]`` to
  ``g_slice[3].count_q[0]/SI``). The clock arrivals on that path moved by
  about 3 ps because the detailed router redrew parts of the clock trunk
  around the rerouted nets (``clkbuf_1_0_0_clk_regs`` from 42.0 to 45.8 ps).
  The cells and places of the tree are unchanged, which is all that the
  frozen check compares. Holding the tree's wires would need the special-net
  route that the ECO notes of the sign-off tool describe, which was not
  tried.
- The output ports' slew is not limited by the SDC, so the 187 um runs from
  the output port buffers under the walker to the east end are not judged.
- Flat timing across the levels, the bench, gate simulation, DRC, IR drop
  and the levels check were not run on b0. The first trial's GDS was
  streamed by the command of ``make gds-b0-gpc_top`` (0 errors), but the
  make targets themselves were not run.
- Both trials had the a0 hold margin of 6 ps in their repair, and no hold
  repair ran after the last route, which is where the clock wires moved.
- The figures rest on the partitions' third-pass timing models, and the top
  is timed through them, not flat.
