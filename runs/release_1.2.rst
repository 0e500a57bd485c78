Release 1.2: the AXI4 port issues no read while rst_n is low
==============================================================

Release 1.1 let the walker issue AXI4 reads in the clk cycles after
``rst_n`` fell. Release 1.2 gates ``axi_arvalid`` with ``rst_n`` at the top,
adds a testbench case and a release fault for it, lays out every level of
a0 again from the changed RTL, takes b0 again by its ECO from the new a0
final databases, and signs off every level of both revisions against the
locked limits as they now stand, which give the top's ``func_b0`` mode its
own port entries (check channels 50%, AXI4 55%).

The work started on 2026-12-27 from c017b9b (release 1.1's records).

Cause
-----

The walker's AR register is cleared by the walker's own reset, which is
``rst_n`` through the two-stage synchroniser and the two pipeline stages of
``gpc_reset``, 4 to 5 clk cycles after ``rst_n`` falls. Until then
``axi_arvalid <= address_valid`` kept loading new reads, and a memory that
holds ``axi_arready`` high took them at clk edges with ``rst_n`` already
low. The interface asks the memory to discard the reads outstanding at the
assertion, and such a read was not one of them, so the memory may answer it
after release. Reads of one ID return in order and the walker reuses IDs
from zero after reset, so that beat came ahead of the next read's own and
was taken as its data.

The testbench now shows this (commit 765de21). The port monitor fails any
AR transfer at a clk edge at which ``rst_n`` is low, in every run, and
``+test=reset_core`` ends with 16 minimum-length core resets in a stream of
misses on all four channels, where the memory model keeps ``axi_arready``
high through the reset, discards the reads outstanding at the fall, keeps
any read that it takes later and answers it after release ahead of the next
read on its ID. Every verdict after each release is checked against the
reference model. On the RTL of release 1.1::

   BENCH FAIL at cycle 35217 (33210000): AXI read at 8123456789000 ID 2 taken with rst_n low
   BENCH FAIL at cycle 35505 (33482000): channel 3 ID 515 address 00007c001329d world 2: verdict fault, expected allow (table versions 1 to 1)
   BENCH FAIL at cycle 35516 (33492000): channel 2 ID 450 address 00007c0032c00 world 1: verdict allow, expected fault (table versions 1 to 1)
   reset_core: failed, see build/bench/reset_core.log

In a development build of the case with 40 resets, 34 to 38 of the 40
resets had a read taken with ``rst_n`` low (57 to 74 reads a run, ten
seeds). ``reset_both`` also failed, once, on the port check alone (cycle
3,483, in its random-start part). The other eight runs passed.

Fix
---

The top drives ``axi_arvalid`` as the walker's valid AND ``rst_n``
(fa6c047). The walker is unchanged: in the window it may still take a
handshake that the port did not make, and its own reset clears that state
4 to 5 cycles later. After the fix, ``make bench`` passes all ten runs, and
``reset_core`` prints ``16 core resets in a miss stream, 0 reads taken with
rst_n low``; it grew from 35,129 to 40,051 cycles. Every release run of the
top plants the ungated valid again (``tests/cases/axi_arvalid_ungated.patch``,
fault ``axi_arvalid_ungated``) and expects ``reset_core`` to fail.

The path from ``rst_n`` to ``axi_arvalid`` keeps the reset ports' bound of
one core period (``set_max_delay -ignore_clock_latency 943``, no hold
check). OpenSTA reads it less the port's output delay, so on the
synthesized a0 top::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: axi_arvalid (output port clocked by clk)
   Path Group: path delay
     35.33   37.13 ^ _7967_/Y (AND2x2_ASAP7_75t_L)
    943.00  943.00   max_delay
   -424.40  518.60   output external delay
            481.47   slack (MET)

So the fabric sees the port low at every clk edge a period or more after
``rst_n`` falls; an edge within a period of the fall may still see it high,
and the interface counts a read taken there as outstanding at the
assertion. The crossings check, run on the synthesized top with stub
partition views, finds ``rst_n`` only at its synchroniser (``rst_n
asynchronous u_reset.u_core_sync.stage[0] clk reset/rst_n``); the path to
the output port ends at no register.

Two flow scripts needed a change. The top's ECO stage collects the
registers on output paths from ``find_timing_paths -to [all_outputs]``,
and the new path starts at the ``rst_n`` port, where ``get_cells
-of_objects`` fails (``STA-2204``); such a start is now skipped (93c705d).
The walker's placement comment on its AXI4 port buffers gave the 88%
budget of an earlier release; it now gives the present 80% and 84%
(160 ps and 123 ps inside) and keeps the buffers out, so the walker's
layout does not change.

Early sign-off of the synthesized top passes at both revisions with the
copied limits (``sdc 21 of 21``). The top's bench, coverage and mutants
checks (``signoff run --only lock,design,bench,mutants,coverage``) on the
changed RTL with release 1.1's testbench passed, with the same two listed
survivors as before (numbers 19 and 104, runs/mutants.rst); with the new
testbench they run in ``make ci`` and in every sign-off run.

No ECO script or metal patch of release 1.1 is left unused by the new
layout: the b0 ECO runs again as it is.

Interface and plan corrections
------------------------------

Twelve places where the interface, the plan or the integration notes said
something false or left an outcome open were corrected (39ce388), without a
change to the RTL. How each new figure was checked:

.. list-table::
   :header-rows: 1

   * - Figure
     - How it was checked
   * - A level-1 beat reaches the slices 4 to 10 clk cycles after its R
       transfer
     - Counted from ``gpc_walker_beats``, ``gpc_walker_fill`` and
       ``gpc_walker_pick``: a grant in cycle 2 at the earliest, and in
       cycle 8 at the latest behind three buffered beats, uniform fills
       taking turns and one invalidation command, then two register
       stages. A scratch sby proof (abc pdr) over those three modules with
       free slot inputs gave the same bounds and a cover reached cycle 8;
       it was not kept in the repository and was not run on the whole
       walker. A bench trace showed cycle 4. A uniform fill's broadcast
       time is left free in the text.
   * - Only descriptors that resolved a check are installed; a check
       between broadcast and install misses
     - A scratch bench probe, not committed: after a miss of one
       descriptor and 60 quiet cycles, the other descriptor of its beat
       read the line again and the first one hit; a second check of the
       same descriptor accepted 5 or 6 cycles after the beat's R transfer
       caused a second read.
   * - A counter or FAULT_LAST includes a handshake from the second clk
       edge after it
     - Read from ``gpc_regs`` (a tap register, then the counter), and a
       short scratch simulation of that module.
   * - A ring response starts 7 or 8 ring_clk cycles after its request on
       an idle ring
     - Counted from the ring node and the crossing's stages; a traced
       ``+test=ring`` run gave 7.
   * - The ring side sees the core leave reset 8 to 20 ns after ``rst_n``
       rises
     - A scratch simulation of ``gpc_reset`` over 4,000 random release
       times gave 7.87 to 13.73 ns without metastability. One late
       synchroniser stage adds a ring_clk cycle (18.8 ns), both late give
       5 clk plus 3 ring_clk cycles (19.7 ns), so the text says 20 ns
       where 19 had been asked.
   * - The walker's AXI4 budgets, 80% in and 84% out (160 and 123 ps
       inside, 236 and 273 ps for the top's b0 run)
     - The walker's SDC and sign-off configuration (754.4 and 792.2 ps
       outside) and the b0 ECO's port report (273.5 ps allowed).

Clean build
-----------

``make -j3 signoff-all SIGNOFF_RECORD=--record`` started in a fresh clone
with an empty build folder on 2026-12-27 at 21:47, at 93c705d and the
default threads. At 23:43 the clone was moved to 1f13c07, before any
sign-off run had begun; the commits between change only the testbench, the
top's release faults and the documents, which no layout stage reads.

The partitions' layouts equal release 1.1's: 23,882 and 20,058 routed
cells, 0 router violations, and the same sign-off figures (the full runs
with ``--record`` left runs/signoff.csv unchanged). Their detailed routing
took 2 h 3 min (slice) and 3 h 37 min (walker) at 7 threads, against the
walker's 1 h 45 min in release 1.1, the first two hours beside testbench
builds and CI. Both a0 full runs gave SIGNOFF PASS with 28 checks
(slice setup +7.4 ps, hold +6.1 ps, mutants 100%; walker +5.2 ps, +6.0 ps,
96.7%). Their bench runs took 51 s and 46 s, past the 40 s at which
sign-off warns.

The new a0 top placed 5,788 cells (setup +41 ps at placement), built its
tree with setup +20 ps at SS and hold +6 ps at FF (7,848 cells), and routed
with no router violations. Before its ECO stage::

   setup wns ns, SS           0.002
   hold wns ns, FF            -0.002
   hold tns ns, FF            -0.002
   placed cells               7918

At 04:47 on 2026-12-28 the top's ECO stage was running, the slice's b0 full
run had given SIGNOFF PASS with 29 checks, and the partitions' a0 release
runs and the walker's b0 full run had passed 26 to 28 checks each with none
failed, when the session stopped and ended every run.

Second session: the build resumed
---------------------------------

The build folder was kept. At 05:09 the same make ran again in the same
clone, moved to 6cac9bf (the commits after 1f13c07 change only the README,
the plan and records). The content stamps skipped every finished layout
stage, and the stopped ones ran again:

- The a0 top's ECO stage (25 min at 7 threads, one round, 10 port
  registers given a clock buffer, 0 router violations, 10 clock cells
  changed)::

     setup wns ns, SS           0.018
     hold wns ns, FF            0.008
     clock slew ps, worst       149.9
     placed cells               7946

  Its worst setup path at SS is ``inv_req_valid`` into the invalidation
  command registers (+18.0 ps); flat timing of this layout (below) reads
  +5.4 ps.
- The b0 ECO from the new a0 final database (1 h 18 min, two rounds; 135
  a0 hold buffers taken out of the moved AXI4 inputs)::

     setup wns ns, SS           0.033
     hold wns ns, FF            0.007
     placed cells               7973
     cells changed pct          2.96

  Its port report (top's share of each partition budget, func_b0)::

     group        slack a0   slack b0    top ps a0    top ps b0    allowed
     axi in          100.8       33.0        121.3        217.2      235.8
     axi out         236.7       53.8         64.6        249.5      273.5

The partitions' a0 full runs were run again, since make runs every
sign-off target, and gave SIGNOFF PASS with 28 checks each and the same
figures; their b0 full runs then gave SIGNOFF PASS with 29 checks each.

The a0 top's full run failed
----------------------------

``signoff run signoff/gpc_top.toml --record -D revision=a0`` (started
06:17) gave ``SIGNOFF FAIL gpc_top (not signed off): 28 passed; failed:
slack``. Every other check passed (bench 14 of 14 in 50 s, gatesim 20 of
20, lvs, power 110.26 mW, ir, macros, equiv, rtl, sdc 21 of 21). The slack
check::

   fail output_setup/shift/SS: -3.1575 ns (at least 0), rst_n to axi_arvalid; 1 of 135 endpoints miss, by 3.158 ns in all
   fail output_setup/shift/TT: -3.1263 ns (at least 0), rst_n to axi_arvalid; 1 of 135 endpoints miss, by 3.126 ns in all
   fail output_setup/shift/FF: -3.1092 ns (at least 0), rst_n to axi_arvalid; 1 of 135 endpoints miss, by 3.109 ns in all

and the path at SS in scan shift::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: axi_arvalid (output port clocked by clk)
     0.0634 v _7967_/Y (AND2x2_ASAP7_75t_L)
     0.1005 v axi_arvalid (out)
     0.9430    0.9430   max_delay
    -4.0000   -3.0570   output external delay
             -3.1575   slack (VIOLATED)

The top's reset bound (``set_max_delay -ignore_clock_latency 943`` from
``rst_n``) is sourced in every mode. In shift, clk has a 10 ns period and
the AXI4 outputs a 4 ns budget, so the new path from ``rst_n`` through the
gate had a required time of -3.06 ns. The previous session had checked the
path in func only (early sign-off's sdc check, and the flow's own timing,
which runs func). The project's flat timing of the same layout failed the
same way in shift (``FAIL setup WNS -3157.5 ps`` at SS, ``-3109.2 ps`` at
FF) and passed in func (setup +5.4 ps at SS, hold +3.8 ps at FF, core skew
80.9 ps).

a7dfcd4 gives the path from ``rst_n`` to ``axi_arvalid`` its own bound of
one period of the mode's clk: 943 ps in func and func_b0, as before, and
10 ns in shift. No layout stage times shift, and func and func_b0 time the
path as before, so no layout changed. ``signoff run --only
sdc,exceptions,constrained,clocks,slack`` on the a0 and b0 tops passed with
it (setup +17.8 and +32.5 ps; 9 exceptions, was 8).

The b0 top's full run, which had started at 07:24 with the old bound, was
stopped at 07:50, and with it the make; the partitions' a0 release runs
were left to finish.

Sign-off at a7dfcd4
-------------------

A second make in the same clone and build folder, at a7dfcd4 (started
07:50, 2 h 59 min, exit 0)::

   make -j3 -k -o signoff-partitions -o signoff-b0-partitions \
     -o signoff-release-partitions-a0 signoff-checks-a0 signoff-checks-b0 \
     signoff-release-top-a0 signoff-release-top-b0 SIGNOFF_RECORD=--record

``-o`` takes the partitions' full runs of both revisions and their a0
release runs as done; they ran at 6cac9bf, whose partition inputs equal
a7dfcd4's. The content stamps skipped every layout stage. Verdicts of the
build, with the commit at which each run ran:

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Full run (``--record``)
     - Release run (``--release``)
   * - gpc_slice
     - a0
     - SIGNOFF PASS, 28 checks (6cac9bf)
     - SIGNOFF PASS, 30 checks, 1 of 1 faults (6cac9bf)
   * - gpc_walker
     - a0
     - SIGNOFF PASS, 28 checks (6cac9bf)
     - SIGNOFF PASS, 30 checks, 4 of 4 faults (6cac9bf)
   * - gpc_top
     - a0
     - SIGNOFF PASS, 29 checks (a7dfcd4)
     - SIGNOFF PASS, 31 checks, 7 of 7 faults (a7dfcd4)
   * - gpc_slice
     - b0
     - SIGNOFF PASS, 29 checks (6cac9bf)
     - SIGNOFF PASS, 31 checks, 1 of 1 faults (a7dfcd4)
   * - gpc_walker
     - b0
     - SIGNOFF PASS, 29 checks (6cac9bf)
     - SIGNOFF PASS, 31 checks, 4 of 4 faults (a7dfcd4)
   * - gpc_top
     - b0
     - SIGNOFF PASS, 30 checks (a7dfcd4)
     - SIGNOFF PASS, 32 checks, 7 of 7 faults (a7dfcd4)

The top's release runs planted all seven faults, ``axi_arvalid_ungated``
among them, and each was caught. Figures of the full runs (runs/signoff.csv
is this build's; the partitions' rows are unchanged from release 1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Top a0, release 1.1
     - Top a0, release 1.2
     - Top b0, release 1.1
     - Top b0, release 1.2
   * - Setup at SS, hold at FF (ps)
     - +28.0, +6.1
     - +17.8, +8.0
     - +12.4, +6.3
     - +32.5, +6.1
   * - Power (mW)
     - 108.86
     - 110.26
     - 108.88
     - 110.29
   * - Routed cells
     - 8,040
     - 7,946
     - 8,050
     - 7,973
   * - Exceptions, excepted endpoints
     - 8, 1,484
     - 9, 1,490
     - 8, 1,484
     - 9, 1,490
   * - Cells changed by the b0 ECO
     -
     -
     - 2.79%
     - 3.27%

The own scripts printed no FAIL line. Flat timing: func setup +5.4 ps at
SS, hold +3.8 ps at FF, core skew 80.9 ps; func_b0 +5.4 ps, +10.4 ps, 75.6
ps; shift met at SS (+242.9 ps, b0 +262.6 ps) and FF. The scan shift
simulation passed at every level and through both tops, and the targets
script met every target (1.6% SLVT, 123,532 cells with each partition copy
counted).

The top's power rose by 1.40 mW. Sign-off's instance power table of the a0
top gives the top's own cells 4.03 mW (release 1.1: 2.62 mW), 2.87 mW of
it in 532 BUFx12 clock buffers. The tree stage put 230 buffers ahead of
the clock runs (release 1.1: 41), after its delay chain of 10 buffers set
the register leaves' mean to 520 ps at SS, 175 ps after the tree builder's
register tree (mean 345.7 ps). The tree stage's log (``4_cts.log`` of the
a0 top, read on 2026-12-28) gives the reason for the chain: the tree
builder's register tree arrived from 316.3 to 469.5 ps at SS, and 20 of
its leaves came 42 to 140 ps after the mean, so each got a run of its own
(lines "N registers ... ps late"). The latest run,
``clkbuf_leaf_7_clk_regs`` (187 um with 4 buffers, 140 ps late), ended
207.8 ps after the mean, so the delay chain grew to 10 buffers, and each
other run took 1 to 13 buffers in the first pass and up to 3 in the second
to meet the new mean (578.4 ps at the end; "buffers ahead of runs: 230").
Why release 1.1's register tree spread less is not known: its logs were on
the machine that was replaced. No change to the tree stage was tried.

The b0 ECO's full port report shows the check channels' inputs taking up
to 230.0 ps at the top (``chk2``), against the 188.6 ps that the slices'
70% outside budget leaves at b0's 50%::

   chk0 in           58.2       71.7        219.1        219.2      188.6
   chk2 in          -16.9       56.2        229.1        230.0      188.6
   chk3 in            2.4       57.4        220.8        222.1      188.6

Sign-off and flat timing pass at b0, because the slices' own input paths
are shorter than their budget. Release 1.1's records give only the AXI4
rows and ``chk1``, so whether its other check channels did the same is not
known.

Not run: one uninterrupted make at a7dfcd4 from an empty build folder.

Clean build of 3211eaf
----------------------

On 2026-12-28 at 14:54 a fresh clone of main at 3211eaf, with its build
folder linked to an empty folder, ran ``make -j3 signoff-all
SIGNOFF_RECORD=--record`` (default threads; nothing else ran on the
machine). 3211eaf's build inputs equal a7dfcd4's: the commits between
change the README, the records and the integration notes only. Stage logs
(times in UTC):

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to tree
     - Global route
     - Detailed route
     - Final, GDS, views
   * - gpc_slice
     - 14:55 to 15:01
     - to 15:08
     - to 16:26
     - to 16:45
   * - gpc_walker
     - 14:55 to 15:02
     - to 15:21
     - to 18:10
     - to 18:28
   * - gpc_top
     - 18:28 to 18:47
     - to 18:52
     - to 20:24
     - ECO stage to 20:50, GDS to about 21:00

The detailed router gave the same violation counts at every iteration as
in release 1.2's build (slice 11,056 / 2,327 / 1,914 / 73 / 3 / 3 / 0;
walker 10,362 / 2,638 / 1,956 / 197 / 86 / 22 / 16 / 16 / 0). Compared by
sha256 with release 1.2's build folder: the partitions' ``6_final.def``,
LEF and Liberty views at SS, TT and FF, the top's
``1_synth.v`` and ``3_place.odb`` are equal. The partitions' GDS files
differ in 744 (slice) and 508 (walker) bytes; a record-by-record
comparison (a scratch script, not kept) found the differences only in the
BGNLIB and BGNSTR records, which carry the write dates. The top's
``4_cts.odb`` is equal too. Its ``5_grt.odb`` and ``5_route.odb`` are not
equal by sha256 (the global route database is 8 bytes longer), but the
DEF and route guides written from the two global route databases, and the
DEF written from the two routed databases (openroad, one thread each, in
a scratch folder), are equal byte for byte, and the detailed router gave
the same counts at every iteration (4,440 / 697 / 406 / 3 / 2 / 2 / 0).
What the 8 bytes hold was not looked into. After the top's ECO stage
(setup +18 ps at SS, hold +8 ps at FF, 7,946 placed cells by its summary,
as in release 1.2) its ``6_final.def`` is equal to release 1.2's by
sha256. The b0 ECO started at 20:51.

Sign-off: the partitions' a0 full runs gave SIGNOFF PASS at 19:32 and
19:36 (28 checks each), and ``--record`` left runs/signoff.csv unchanged.
Their a0 release runs gave SIGNOFF PASS (30 checks each), and their b0
full runs too (29 checks each). The top's a0 full run (started 20:51)
gave SIGNOFF PASS (29 checks) at about 22:10, and ``--record`` left
runs/signoff.csv unchanged again. At 22:13 the partitions' b0 release
runs, the b0 ECO and the own scripts of a0 were running.

Not run in this session: the rest of the make. On this machine the b0
ECO and the tops' full and release runs took 4 to 5 h in release 1.2's
build, so the make is stopped by the end of the session. Its build
folder is kept; the same make at 3211eaf there skips each finished layout
stage by its content stamp and runs every sign-off run and own script
again. That is not one uninterrupted make from an empty folder.
