Release 1.0.1: release 1.0's layout signed off with the new testbench
====================================================================

Ninth session, 2026-12-26. Release 1.0.1 is release 1.0's layout, judged
again with the bench of commit 7836fe5 and the install-queue release fault
of 28066b3. The RTL, the constraints, the flow scripts and every layout
figure are release 1.0's; runs/mutants.rst (section "Release 1.0.1")
describes the new sub-cases, the mutant draws they answer and the
install-queue proof.

Layout
------

The machine was new, so the build folder started empty. In the main
checkout, ``make -j3 final-views-gpc_top final-views-b0-gpc_top`` (pinned
``NUM_THREADS=4``) ran synthesis and every layout stage of both revisions
again. The partitions' stages ran from 11:22: the slice's final database at
12:57, the walker's at 14:22 (detailed route about 2 h 30 min, beside the
mutant draws and bench builds). The top's floorplan started at 14:24 and
its detailed route ended at 15:24.

The top's ECO stage was killed by the kernel's out-of-memory killer at
16:09, four minutes into its detailed route, while four partition sign-off
runs, a mutant draw and CI ran beside it (47 GB in all; the same happened in
the fifth pass). The same run also lost one routing tile of the slice's b0
release run. CI and the draw were stopped, and the top was started again
from its routed database at 16:12 (``make -j2 final-views-gpc_top
final-views-b0-gpc_top``; every earlier stage printed "inputs unchanged").
The top's ECO stage, started again, stopped twice on DRT-1231 and its
driver rerouted the failing pins' nets, as in release 1.0; its GDS was
written at 17:35 (its final summary reads setup +21 ps at SS). The b0
ECO followed from the a0 final database.

Sign-off runs
-------------

The full runs are ``make signoff-partitions``, ``make
signoff-b0-partitions``, ``make signoff-top`` and ``make signoff-b0`` (the
command's default folders, where the top's levels check finds the
partitions' verdicts). The release runs are ``signoff run
signoff/LEVEL.toml --release -D revision=REV -j 3`` (``-j 6`` at the top),
each with its own ``--out`` under ``build/signoff_release`` (``make
signoff-release-partitions-a0`` and so on). The walker's a0 release run and
the slice's b0 release run were started again by hand: the first so that it
plants the install-queue fault committed after it started, the second after
the out-of-memory kill.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Full run
     - Release run
   * - gpc_slice
     - a0
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed, 1 of 1 faults
   * - gpc_walker
     - a0
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed, 4 of 4 faults
   * - gpc_slice
     - b0
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed, 1 of 1 faults
   * - gpc_walker
     - b0
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed, 4 of 4 faults
   * - gpc_top
     - a0
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - gpc_top
     - b0
     - not finished in this session
     - SIGNOFF PASS, 32 passed

Every figure line equals release 1.0's (runs/release_1.0/), so
``--record`` was not used and runs/signoff.csv is unchanged. Faults caught
in the release runs: review case S4 in the slice, review cases S1 to S3
and the install-queue fault in the walker, at a0 and b0, and S1 to S5 and
the install-queue fault at the a0 and b0 tops (6 of 6 each). The b0 top's
full run was still running when the session ended; its release run, which
runs every check of the full run under the release bars, passed.

Bench time
----------

The ten runs of ``make bench`` (a plain Verilator build of the bench of
7836fe5 on the frozen RTL) took 32.7 s one after another with one layout
job on the machine (load 4.5), and 31.1 s at raised priority (``nice -n
-10``) with four sign-off runs beside them (load 21). Inside the slice's and
the walker's full sign-off runs, with three other sign-off runs and a layout
job on the machine, they took 41.8 s and 42.0 s by Verilator's own wall
times. The largest are ``miss`` (68,499 cycles, 6.9 to 9.4 s) and the three
reset runs (34,000 to 37,000 cycles, about 4.2 s each).

CI
--

``make ci`` passed in a fresh clone of 302aa0d with an empty HOME
(``.ci/run``, "ci: 6 passed, 0 failed", the install-queue proof among
them) in 31 min 32 s, from 16:42 to 17:14, with the top's ECO stage and
two partition release runs beside it. An earlier start at 16:07 was stopped
at the out-of-memory kill.

Not run
-------

The project's own scripts (scan shift simulation, flat timing, targets,
four-state simulation, cell growth) were not run again: they judge the
layout and the RTL, which are release 1.0's, and the bench change does not
reach them. The hand-off views were not rebuilt.
