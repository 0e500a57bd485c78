Release 1.1: hold and scan shift buffers recovered at their causes
===================================================================

Release 1.0 placed 116,500 cells and routed 131,473. About 10,100 of the
growth were hold buffers: in each slice 715 functional and 617 on scan shift
links, in the walker 1,236 and 971, and at the top 959 and 1,638. Release
1.1 removes them at their causes with a change to the scan chains, the hold
repair, the partitions' timing models and one port budget. The RTL stays
frozen at b6bbf48 and the testbench at d55c5a8.

The work started on 2026-12-27 from f36b6a9. This record is written while
the runs go on; each figure names the database it was read from.

Causes and fixes
----------------

Scan chains by clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~~

Placement stitches the chains by location, before there is a clock tree, so
about half of the links joined flops on different leaves (1,739 of 3,278 in
the slice, 2,434 of 3,534 in the walker). At FF each such link needed hold
delay for the skew between the leaves and for the derate on the clock paths
that the two flops do not share. Of the slice's 483 scan hold chains, 481
were on such links.

The tree stage now links every chain again once the tree is built
(``flow/scan/scan_restitch.tcl``). It walks the tree depth first from the
clock port, so a chain leaves a leaf only for a sibling or a near cousin,
and among siblings it goes from the latest leaf to the earliest. Inside a
leaf the flops follow in nearest-neighbour order. Each chain keeps its clock
domain, its last flop (which is never a synchroniser's first stage) and its
length: the flops of a domain are cut into equal consecutive shares of the
tree order. The stage prints the links across leaves before and after::

   scan restitch: chain 0 on clk, 1640 flops (was 1640), ends at s1_id_q\[0\]$_DFF_P_
   scan restitch: chain 1 on clk, 1640 flops (was 1640), ends at chk_vrd_id\[7\]$_SDFFE_PN0P_
   scan restitch: links across clock leaves 1739 before, 257 after; 0 scan-only nets removed

.. list-table:: Scan links across clock leaves, and scan shift hold buffers
   :header-rows: 1

   * - Level
     - Links across leaves, 1.0
     - Links across leaves, 1.1
     - Scan shift hold buffers, 1.0
     - Scan shift hold buffers, 1.1
   * - gpc_slice
     - 1,739 of 3,278
     - 257 of 3,278
     - 617
     - 3
   * - gpc_walker
     - 2,434 of 3,534
     - 315 of 3,534
     - 971
     - 7
   * - gpc_top
     - 1,092 of 1,659
     - 177 of 1,659
     - 1,638
     - (top not routed yet)

The price is wire: the slice's scan links measure 14,850 um against 8,164 um
by placement (sum of pin-to-pin distances), and its routed wire grew from
202.9 to 208.7 mm (sign-off's figure). The scan shift simulation passes on
the relinked chains of both partitions, at the tree stage and on the final
databases (1,640 and 1,768 shift cycles, not inverted).

Functional hold in the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_groups.tcl`` reads every endpoint under the 6 ps margin at
FF on the tree stage's database before repair and groups it by cause. On
the release 1.0 tree (the walker with its 80% AXI4 output budget):

.. list-table:: Hold endpoints before repair, release 1.0 tree
   :header-rows: 1

   * - Group
     - Slice endpoints
     - Slice, sum short (ps)
     - Walker endpoints
     - Walker, sum short (ps)
   * - Input port (the budgets' minimum input delay of 0)
     - 202
     - 4,694
     - 310
     - 5,354
   * - SRAM input
     - 77
     - 721
     - 99
     - 2,128
   * - Functional, other leaf, capture later
     - 2
     - 14
     - 372
     - 2,758
   * - Scan shift, other leaf
     - 413
     - 3,007
     - 668
     - 2,355

The twenty worst in the slice are all ``bcast_data`` inputs into
``beat_data_q`` (-23.6 ps), and in the walker the install queue's stored
words into way 0's SRAM (-27.5 ps), then ``axi_rdata`` into
``u_beats.port_data`` (-20.8 ps). Every functional endpoint of the walker
across leaves is ``u_beats.port_data`` into ``u_beats.entry_data``, where
the entry registers sit behind clock gates and are clocked up to 12 ps later.

The input ports, SRAM inputs and the walker's beat entries each need 7 to
28 ps of delay that no tree change gives without moving it onto a setup
path: the input budgets are fixed, and an SRAM clocked earlier takes the
time from its address paths. For these groups one of the kit's hold cells
replaces a chain of BUFx2 (``repair_hold`` in ``flow/pnr/corners.tcl``).
HB4xp67 gives about three BUFx2 of delay at FF for the same area, but the
platform's ``*xp*`` pattern bars it, so each hold cell is freed for a pass
of its own (HB4, then HB3, then HB2, then BUFx2), and the pass after the
tree keeps 10 ps of setup slack (``HOLD_SETUP_MARGIN``). On the walker's
tree, HB4 alone left 2 ns of hold TNS on the AXI4 R inputs, whose setup
window is narrow; HB3 takes most of those, and the walker then needs 540
hold cells at the tree stage where BUFx2 alone needed 1,819.

The scan shift group goes with the relinked chains. We did not try a tree
change for the SRAM inputs or the beat entries (sink grouping that clocks
``port_data`` later, or an SRAM clock tap ahead of its leaf); the hold
cells already take them one cell an endpoint.

.. list-table:: Hold buffers of the final databases by what they feed (``scripts/hold_buffers.tcl``)
   :header-rows: 1

   * - Group
     - Slice 1.0
     - Slice 1.1
     - Walker 1.0
     - Walker 1.1
   * - Input port
     - 582
     - 185
     - 696
     - 516
   * - SRAM input
     - 16
     - 0
     - 81
     - 28
   * - Functional, other leaf
     - 83
     - 68
     - 293
     - 195
   * - Behind logic
     - 12
     - 0
     - 129
     - 35
   * - Scan shift, other leaf
     - 608
     - 3
     - 959
     - 7
   * - Shared by several groups
     - 31
     - 0
     - 49
     - 0
   * - Total
     - 1,332
     - 256
     - 2,207
     - 781

A buffer is counted by the pins its chain feeds, not by the endpoint that
asked for it, so repair that mends an SRAM input ahead of a branch counts
under the branch's other loads. The walker's 516 input port buffers are
mostly BUFx2 chains on ``axi_rdata``, whose setup is too tight for a hold
cell.

The top's hold margin
~~~~~~~~~~~~~~~~~~~~~

runs/top_hold_model.rst traces the 10 to 17 ps by which the top read hold
into the partitions better than flat timing to the partitions' timing
models: ``write_timing_model`` leaves out the derate on the partition's own
paths and measures every check from an ideal clock edge. The models now
carry check tables over clock pin and input slew, measured with the
derate, and the top's ECO stage repairs hold to the flow's 6 ps instead of
18 ps. The trial with the margin on partition inputs alone
(runs/partition_hold_trial.rst) was not needed.

The walker's AXI4 output budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In b0 the top's run from the walker's AXI4 output pins to the moved pins
at the east end took 258 ps, against the 236 ps that the walker's 80%
output budget and the b0 budget of 55% leave it. The walker's AXI4 outputs
are now constrained at 84% outside (16%, 151 ps inside, with the
uncertainty 123 ps for the logic), in its SDC and in its sign-off
configuration, which leaves the top 274 ps. The inputs keep 80%. The b0
ECO's port report now gives each direction its own allowance.

Port buffers
~~~~~~~~~~~~

The first sign-off run of the new walker failed its electrical group::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_arready

``axi_arready`` feeds a NOR2 directly. Release 1.0 passed only because a
hold buffer happened to stand there. The partitions' ECO stage now puts a
BUFx2 at the pin of every input that meets logic (one, in the walker).

Partitions
----------

Both partitions were laid out again on 2026-12-27 in the build of this
work, with detailed routing at 7 threads (``ROUTE_THREADS``; the walker's
detailed route took 1 h 45 min, against 2 h 23 min at 4 threads). Figures
from the flow's final summaries and the cell growth script, setup at SS
and hold at FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Walker 1.0
     - Walker 1.1
   * - Placed cells
     - 23,010
     - 23,010
     - 18,417
     - 18,403
   * - Final cells
     - 24,948
     - 23,882
     - 21,518
     - 20,058
   * - Clock tree cells
     - 469
     - 469
     - 617
     - 599
   * - Hold buffers, functional
     - 715
     - 253
     - 1,236
     - 774
   * - Hold buffers, scan shift
     - 617
     - 3
     - 971
     - 7
   * - Setup / hold slack (ps)
     - +10 / +6
     - +7 / +6
     - +5 / +6
     - +5 / +6
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The walker's placement changed with its AXI4 output budget; the slice's
placement is release 1.0's.

Sign-off of the partitions at these layouts, full runs with ``--record``
(runs/signoff.csv now holds their figures): SIGNOFF PASS for the slice and
the walker under a0 (28 checks each) and under b0 (29 checks each). The
first slice run, without ``--record``, failed only ``record``, because the
figures moved from release 1.0's (cell area 3,348.8 against 3,418.7 um2,
wire 208.7 against 202.9 mm). Power is 23.084 mW for the slice (release
1.0: 23.088) and 13.901 mW for the walker (13.913): the hold buffers drew
almost nothing at the workload's activity. At the top of release 1.0 the
2,597 hold buffers drew 0.065 mW in all, while the 260 BUFx12 that pad the
partitions' clock runs drew 1.876 mW (sign-off's instance power table).

Top, first run
--------------

The top was laid out on the new partitions' views in the same build, with
the top's ECO stage at the 6 ps hold margin. It routes 9,101 cells (release
1.0: 10,163) with 1,735 hold buffers (2,597) and 3 on scan links (1,638),
but its final summary misses setup at SS by 49 ps (TNS -70 ps, two
endpoints), worst at ``scan_out[7]``, the output behind slice 3's second
chain, so it is not signable::

   Endpoint: scan_out[7] (output port clocked by clk)
        u_slice3/clk (gpc_slice)                 346.03
        u_slice3/scan_out[1] (gpc_slice)  403.03  749.06
        scan_out[7] (out)                        1080.83
        output external delay            -377.20 1013.24
                                          -67.59   slack (VIOLATED)   (before the ECO)

The partitions' clock runs came out of extraction much slower than the tree
stage estimated them. At the tree stage ``u_slice3/clk`` was reached at
290.6 ps, after extraction at 346.0 ps (``clkbuf_trunk_1`` alone 81.9
against 116.0 ps); in release 1.0 the same pin was at 361.4 and 360.9 ps.
Slice 3's registers are therefore clocked about 55 ps later than the tree
balanced them, and its outputs lose that time. The top's hold buffers by
what they feed (the partitions are the macros here): partition inputs 138,
partition outputs 65, top registers across leaves 756, top input ports 772,
scan links 3.

The extracted trunk net (``clkbuf_trunk_0_net``, 147 um on M7) carries
32.8 fF of coupling and 4.4 fF to ground, where release 1.0's carried 7.1
and 9.6 fF. Its two largest neighbours are data nets across the partition
row, each behind a BUFx12f (``long_drive``), at 16.6 and 15.9 fF: in this
layout they were routed beside the trunk for its whole length. The tree
stage balances on estimated wires, which know no neighbours. The top's
hand-built clock nets (the trunk, the partitions' runs, the pads and the
delay chain, 80 nets) now take a non-default rule with twice the spacing on
M4 to M7 (``flow/pnr/4_cts_top.tcl``, 316ad96). The b0 ECO was not run on
the first top.

Top, second run (double spacing on the clock runs)
--------------------------------------------------

The top was laid out again from its tree stage at 316ad96, on the same
partitions, starting at 05:50. The tree stage and global route gave the
same figures as before (611 hold cells, setup +19 ps at SS after global
route). After detailed routing the trunk net carries 12.5 fF of coupling
(32.8 fF in the first run), ``u_slice3/clk`` is reached at 274.8 ps (first
run 346.0 ps, tree stage 290.6 ps), and the ECO stage's reading before any
repair is setup +9.1 ps at SS, ``scan_out[7]`` included (first run -67.6
ps), and hold +3 ps at FF::

   clkbuf_u_slice3_3/Y (BUFx12_ASAP7_75t_L)          37.75  252.30
   u_slice3/clk (gpc_slice)                           22.54  274.83
   u_slice3/scan_out[1] (gpc_slice)          402.57  677.40
                                                       9.11   slack (MET)

The ECO stage then needed one round and 10 hold buffers, and finished at
06:47 with setup +27 ps at SS, hold +6 ps at FF and no router violation
(final summary). The top routes 8,040 cells with 673 hold buffers, 4 of
them on scan links:

.. list-table:: Top, release 1.0 against the second run
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Second run
   * - Placed cells
     - 6,043
     - 6,030
   * - Final cells
     - 10,163
     - 8,040
   * - Clock tree cells
     - 694
     - 463
   * - Hold buffers, functional
     - 959
     - 669
   * - Hold buffers, scan shift
     - 1,638
     - 4
   * - Setup SS / hold FF, final summary (ps)
     - +21 / +13
     - +27 / +6

By what they feed, the top's hold buffers are 398 on input ports, 221 on
links between its own registers on different leaves, 50 behind partition
outputs and 4 on scan links. With the partitions above, this build routes
123,626 cells (4 x 23,882 + 20,058 + 8,040; release 1.0 131,473, target of
this work 126,500) with 2,478 hold buffers (4 x 256 + 781 + 673; release
1.0 10,132, target 5,000). These are figures of the work's own build, not
of a clean one, and the top is not signed off yet.

Sign-off of the second top under a0, full run with ``--record`` (started
06:48, 43 min at ``-j 6``): SIGNOFF PASS, 29 checks, with setup +28.0 ps
at SS, hold +6.1 ps at FF, clock skew 50.2 ps, port skew 41.2 ps, IR drop
1.81% and a power figure of 108.86 mW (release 1.0: 110.64 mW). The top's
own cells draw 2.62 mW against 4.38 mW in release 1.0, mostly because the
new tree needs 41 BUFx12 pads ahead of the partitions' runs where release
1.0's needed 260 (0.29 mW against 1.88 mW); the partitions' figures moved
by less than 0.02 mW each.

The project's own scripts on this build (``make -k -j2 own-checks``,
07:32, exit 0, no FAIL line): the scan shift simulation of every level and
through the top, flat timing across the hierarchy (func at SS setup +5.4
ps, at FF hold +3.7 ps, core skew 75.5 ps at SS against 100 and release
1.0's 95.0; shift met at SS and FF), the four-state simulation, the cell
growth script and the targets script, whose routed total reads::

   PASS  placed-cells               123626 routed (8040 top + 4 x 23882 gpc_slice + 1 x 20058 gpc_walker), -6374 (-4.9%) against the planned 130000 (limit 5%); the requirements' estimate was 116000 (+6.6%)

The plan's routed figure of 130,000 (doc/plan.rst, "Sizing parameter")
now sits near the script's lower bound and needs the new figure.

b0, first run
-------------

The b0 ECO on the second top (started 06:48, 45 min 36 s, three rounds)
changed 3.12% of the a0 top's 8,040 cells (137 added, 114 resized, none
moved or removed; limit 5%), no clock cell and left no router violation,
but missed setup at SS by 6 ps (TNS -8 ps) on the AXI4 inputs. Its port
report::

   group        slack a0   slack b0    top ps a0    top ps b0    allowed
   axi in          123.8       -5.8        120.4        268.1      235.8
   axi out         244.0       43.1         42.4        251.8      273.5

The AXI4 outputs now take 251.8 ps of the 273.5 ps that the walker's 84%
budget leaves the top, so they close on the top's own budget (item 4). The
inputs do not, because the ECO's rule that takes the a0 hold buffer out of
each moved input matched only BUF cells, and the a0 top now has hold cells
(HB) there: the log reads ``axi inputs: 0 hold buffers removed``, where
release 1.0's run removed most of them. The rule now matches both; the b0
ECO has not run again.

b0, second run
--------------

The b0 ECO again with the corrected rule (main's build, 2026-12-27, flow of
155b12a, started 07:55, 35 min 32 s at 4 threads, two rounds): it took
out 135 hold cells and buffers behind the moved AXI4 inputs
(``axi inputs: 135 hold buffers removed``), upsized 29 input buffers to
BUFx4, put 7 repeaters on the longest ``axi_rdata`` inputs in its second
round, and changed 2.16% of the a0 top's cells (145 added, 29 resized, 135
removed, none moved; limit 5%), no clock cell, with no router violation.
Its summary reads setup +17 ps at SS and hold +6 ps at FF, and its port
report::

   group        slack a0   slack b0    top ps a0    top ps b0    allowed
   axi in          123.8       31.9        120.4        234.3      235.8
   axi out         244.0       38.0         42.4        251.9      273.5

Both AXI4 directions now close on the top's own share of the walker's
budgets: the inputs with 1.5 ps to spare, the outputs with 21.6 ps. The
inputs' margin is small: their pins at the east end lie 374 to 422 um
along the edge, against 187 to 235 um in a0 (port report).

Sign-off of this b0 top, full run with ``--record`` (started 08:31, 56 min
at ``-j 4`` beside the clean build's layout runs): SIGNOFF PASS, 30 checks,
setup +14.9 ps at SS, hold +6.1 ps at FF, clock skew 50.2 ps, port skew
41.2 ps, IR drop 1.81%, power 108.88 mW (release 1.0's b0: 110.68 mW), and
2.41% of cells changed by sign-off's own count (the ECO's log: 2.16%)::

   PASS  frozen       3 of 3 items passed, 42 s
   PASS  drc          3 of 3 items passed, 3282 s
   SIGNOFF PASS gpc_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own b0 scripts on this top (``make -k -j2 own-checks-b0``,
09:36) passed the scan shift simulation through the b0 top and flat timing
in shift mode and at FF, but flat timing of func_b0 at SS missed setup by
6.0 ps at one endpoint (report lines shortened to the delay and time columns)::

   FAIL  setup                      WNS -6.0 ps, TNS -6.0 ps

   Startpoint: chk1_vrd_ready (input port clocked by clk)
   Endpoint: u_regs.check_taken_q[1]$_SDFF_PN0_
     u_slice1/u_install.data_q[195]$_DFF_P_/CLK    497.00   (port reference)
                        471.50  968.50 ^ input external delay
     hold2815/Y (HB4xp67_ASAP7_75t_L)      57.68 1027.70
     long_drive_182309/Y (BUFx12f_ASAP7_75t_L)     1206.13
     u_regs.check_taken_q[1]$_SDFF_PN0_/D  82.02 1288.16
     u_regs.check_taken_q[1]$_SDFF_PN0_/CLK        1358.04
                                 -6.00   slack (VIOLATED)

The same path met by 16.5 ps in the ECO's own reading on the partitions'
models (port report, ``chk1 in``). Flat timing counts the port budgets from
the mean clock arrival over all 18,166 registers, four slices' included,
and the flat reference register here is clocked at 497 ps, while the top's
own register at the end of the path is clocked at 415 ps. The a0 top's ECO
stage repairs setup to 40 ps for this reason (flow/route.mk), but the b0
ECO repaired at the flow's 5 ps and ran no repair round once func_b0 met.
The b0 ECO now repairs to the same 40 ps and runs at least one repair
round after the pin move (43c1ba3).

b0, third run
-------------

The b0 ECO at 43c1ba3 (main's build, started 09:50, 37 min 30 s, two
rounds): 2.48% of cells changed (145 added, 54 resized, 135 removed, none
moved), no clock cell, no router violation, setup +11 ps at SS and hold +6
ps at FF by its summary. Its port report::

   group        slack a0   slack b0    top ps a0    top ps b0    allowed
   axi in          123.8       32.9        120.4        234.0      235.8
   axi out         244.0       42.6         42.4        252.0      273.5
   chk1 in          16.5      110.5        123.7        123.7      188.6

Flat timing of this b0 top (``make -k -j2 flat-timing-b0``, on the export
of a ``--only parasitics`` sign-off run, 10:30): every check met, func_b0
setup +5.4 ps at SS and hold +3.7 ps at FF, core skew 75.7 ps, shift mode
met at SS and FF. No full sign-off of this b0 top ran in the work's build;
the clean build below runs it.

Clean build of release 1.1
--------------------------

``make -j3 signoff-all SIGNOFF_RECORD=--record`` ran in a fresh clone of
main at 10cd4bb with an empty build folder, from 07:55 on 2026-12-27, at
the default threads (``NUM_THREADS`` 4, ``ROUTE_THREADS`` 7, sign-off runs
at ``-j 5`` for the tops and ``-j 2`` for each partition of a pair). At
10:20, before its b0 stage began, the clone was moved to 43c1ba3, whose
only change to a build input is the b0 ECO's setup margin
(``eco/b0_top.tcl``). Every stage before the b0 ECO read files that are
equal in both commits, and every later stage read 43c1ba3's, so the build
is that of 43c1ba3. The final DEFs of all three a0 levels and of the b0
top equal, byte for byte, those of the work's build (second top, b0 third
run); the GDS files differ only in their time stamps' bytes, which were
not read further.

The full runs wrote their figures with ``--record``; runs/signoff.csv
changes only in the b0 top's rows against the work's second b0 run. The
release runs followed their levels' full runs and compared against those
figures.

.. list-table:: Verdicts of the clean build
   :header-rows: 1

   * - Level
     - Revision
     - Full run (``--record``)
     - Release run (``--release``)
   * - gpc_slice
     - a0
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks, 1 of 1 faults
   * - gpc_walker
     - a0
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks, 4 of 4 faults
   * - gpc_top
     - a0
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks, 6 of 6 faults
   * - gpc_slice
     - b0
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks, 1 of 1 faults
   * - gpc_walker
     - b0
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks, 4 of 4 faults
   * - gpc_top
     - b0
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks, 6 of 6 faults

The make took 5 h 21 min and exited 0; its last lines::

   SIGNOFF PASS gpc_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS gpc_top-b0: 32 passed; not applicable: antenna, rebuilt
   real	321m6.695s
   EXIT 0

After it, ``make integration-figures`` (every figure read, both revisions)
and ``make views views-b0`` (``PASS  handoff-b0: 31 files, every view of
every level and the ECO scripts``, and the same for a0) ran on this build.

Release 1.0 (its build of 2026-12-26 at 350d24f for release 1.0.1, whose
figures equal release 1.0's) against this build, by sign-off's figures,
the cell growth script and the own scripts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Walker 1.0
     - Walker 1.1
     - Top a0 1.0
     - Top a0 1.1
     - Top b0 1.0
     - Top b0 1.1
   * - Placed cells
     - 23,010
     - 23,010
     - 18,417
     - 18,403
     - 6,043
     - 6,030
     - 
     - 
   * - Routed cells
     - 24,948
     - 23,882
     - 21,518
     - 20,058
     - 10,163
     - 8,040
     - 10,252
     - 8,050
   * - Clock tree cells
     - 469
     - 469
     - 617
     - 599
     - 694
     - 463
     - 
     - 
   * - Hold buffers, functional
     - 715
     - 253
     - 1,236
     - 774
     - 959
     - 669
     - 
     - 
   * - Hold buffers, scan shift
     - 617
     - 3
     - 971
     - 7
     - 1,638
     - 4
     - 
     - 
   * - Cell area (um2)
     - 3,418.7
     - 3,348.8
     - 3,109.9
     - 3,016.6
     - 1,438.0
     - 1,272.6
     - 1,485.1
     - 1,298.2
   * - Power (mW)
     - 23.088
     - 23.084
     - 13.913
     - 13.901
     - 110.64
     - 108.86
     - 110.68
     - 108.88
   * - Setup SS / hold FF (ps)
     - +10.7 / +6.0
     - +7.4 / +6.1
     - +5.0 / +6.0
     - +5.2 / +6.0
     - +21.1 / +13.2
     - +28.0 / +6.1
     - +14.7 / +11.4
     - +12.4 / +6.3
   * - Static IR drop
     - 0.33%
     - 0.33%
     - 0.26%
     - 0.26%
     - 1.84%
     - 1.81%
     - 1.84%
     - 1.81%
   * - Clock skew, sign-off (ps)
     - 48.3
     - 49.1
     - 46.3
     - 37.7
     - 78.9
     - 50.2
     - 78.9
     - 50.2
   * - Cells changed by the b0 ECO
     - 
     - 
     - 
     - 
     - 
     - 
     - 2.5%
     - 2.79%

The top's power figure counts each partition with the power of its own
run. For b0 the ECO's log gives 2.48% of cells changed (145 added, 54
resized, 135 removed); sign-off's frozen check counts 2.79%. Both stay
under the 5% of the specification.

The own scripts of both revisions ran in the same make and passed: the
scan shift simulation of every level and through the a0 and b0 tops, flat
timing across the hierarchy (func and func_b0 at SS setup +5.4 ps, at FF
hold +3.7 ps, core skew 75.5 ps at SS and 75.7 ps on the b0 top against
the 100 ps limit; shift met at SS and FF), the four-state simulation, the
cell growth script and the targets script::

   PASS  placed-cells               123626 routed (8040 top + 4 x 23882 gpc_slice + 1 x 20058 gpc_walker), -6374 (-4.9%) against the planned 130000 (limit 5%); the requirements' estimate was 116000 (+6.6%)
   PASS  slvt/block                 1.6% SLVT (1951 of 123626 cells, each partition copy counted), limit 28%

Targets of this work
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0
     - Release 1.1
     - Met
   * - Hold buffers in the block (four slices counted), at most 5,000
     - 10,132
     - 2,478 (4 x 256 + 781 + 673)
     - yes
   * - Routed cells in the block, at most 126,500
     - 131,473
     - 123,626 (4 x 23,882 + 20,058 + 8,040)
     - yes
   * - Top power by sign-off, below release 1.0's
     - 110.64 mW
     - 108.86 mW (b0 108.88 mW)
     - yes
   * - Flat timing in every mode at SS and FF, core skew within 100 ps
     - +3.9 / +3.4 ps, 95.0 ps
     - +5.4 / +3.7 ps, 75.5 ps
     - yes

The power falls mostly at the top's clock pads (41 BUFx12 ahead of the
partitions' runs against 260); the hold buffers drew little at the
workload's activity. Uncertainty, derates, the locked limits and the port
budgets are unchanged, except the walker's AXI4 outputs, whose budget
inside the walker went from 20% to 16% of the period.

Not run, and weaknesses
-----------------------

- The clean build began at 10cd4bb and read the b0 ECO of 43c1ba3, as
  said above; no second clean build at one commit was run.
- The b0 top's earliest ``clk`` arrival in flat timing is 2.4 ps later at
  TT and 2.0 ps later at FF than the a0 top's, though the ECO changed no
  clock cell (integration figures). The cause was not looked into.
- ``make ci`` ran once on release 1.1's records (fresh clone of 695cf63,
  empty HOME, nothing else running): ``ci: 6 passed, 0 failed`` in 13 min
  57 s. It was not run again on the later commits, which change only
  records.
