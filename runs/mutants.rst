Mutant check
============

``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants -j 3`` on
commit 9c9e381's RTL and bench (the walker's constant-slice range register and
the late stale-walk cases in ``+test=inv``).

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Before the better tests
   * - gpc_walker
     - 27 of 30 (90%)
     - 19 of 20
     - 24 of 30 and 17 of 20, a fail
   * - gpc_slice
     - 29 of 30
     - 20 of 20
     - 27 of 30 and 20 of 20
   * - gpc_top (whole block)
     - 26 of 30 (87%)
     - 18 of 20
     - a pass, score not kept

The tests added for the survivors of the first draw are in the ``miss``,
``inv`` and ``ring`` runs: every protected size from 32 to 52, level-1 tables
with high base bits reached again through both walk-cache ways, a range that
is non-empty only through bit 36, cleared walk-cache sets kept clear while
others fill, LRU order in two sets at once, all line entries of a slice waiting
at an invalidation over their lines, and a lone pending entry with PA[39] set
in a range with its verdict held.

Survivors left, with the reason no test at the ports catches them:

- Walker, issue order of AXI4 reads (``gpc_walker_pick`` round robin stuck
  at one side). The interface leaves the order between reads of different IDs
  free.
- Walker, preference between level-1 beats and uniform fills. Order and delay
  only, and the interface leaves fill order free.
- Walker, install-queue count with entry 0 stuck valid. Not yet analysed.
- Walker, intake entry 3 written every cycle. Entry 3 is only written as the
  fourth entry and ready is low while it is valid, so the line it would take is
  the one it holds. This is reasoning, not a proof.
- Slice, every check marked older at an invalidation. The interface allows the
  acknowledgement to wait for checks outside the range, so the ports cannot
  tell.

At the top the survivors are the walker's invalidation state decode (two
mutants of the same state bit, one in the intake hold and one in the accept
branch), its command ready stuck high, the pending buffer's age order (the
interface leaves verdict order free), the lowest protected-size bit in a
compare against 37 (proved equivalent: 37 is odd) and the slice's miss-request
index compare. The walker's invalidation mutants and the miss-request compare
have not been analysed yet and stand as work for the next session.

Survivors of the last full sign-off runs
----------------------------------------

The last full runs left eleven survivors: six at the top, one in the slice and
four in the walker. We planted each one by hand in a scratch copy of the RTL,
and also ran the bench against the sign-off's own mutated netlist of each level
(``mutants/mutated.v``, one mutant chosen by ``+signoff_mutant=N``, bench
runs as the sign-off starts them). The tables give the netlist results, where
the number is the mutant's row in that level's ``mutants.csv``. With no
mutant on (number 150 at the top) every run passes, and the ten runs pass on the
frozen RTL with a plain Verilator build of the bench.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Why the bench missed it
     - Test that kills it
     - Frozen RTL
     - Mutant
   * - top 2
     - Walker intake not held in the range-compare cycles
     - No run started a walk during those eight cycles with the walk cache
       still holding a level-0 entry that the invalidation replaces
     - ``+test=inv``, walk around the range compare: a check's line request
       swept over 21 offsets around an invalidation of its gigabyte, whose
       level-0 entry moves from an all-access table to an empty one. Checks
       after the acknowledgement must fault, and each offset must read the
       line once.
     - pass
     - ``inv`` fails: the walk takes the old table from the walk cache, its
       fresh beat is installed after the clear, and later checks are allowed
   * - top 30
     - Walker's done flag set in the idle state, so it is set as soon as the
       command's sequence bit is taken
     - The short stale-walk case held its acknowledgement by the slice's own
       check, and the long case did not reach it before its own check failed
     - ``+test=inv``, short stale-walk case changed so that the held check is
       on another descriptor of the line than the range
     - pass
     - ``inv`` fails: "invalidation acknowledged before its stale walk
       delivered its last beat"
   * - top 104
     - Walker's ``inv_cmd_ready`` stuck at 1
     - Not killed. The engine holds its command for one cycle and never sends
       a second one before the walker's done, so the walker only takes the
       command 0 or 1 cycle earlier. The specification gives no
       acknowledgement latency, and checks between acceptance and
       acknowledgement may see either table.
     - none
     - pass
     - pass (survives)
   * - top 3
     - Age pair of pending entries 6 and 7 in slice 0 forgets its value, so
       entry 7 always counts as older than entry 6
     - Entries were taken in index order, so a wrong pair only swapped two
       verdicts, and verdict order is free
     - ``+test=backpressure``, pending age order: entries taken out of index
       order (i, then i+2, then i+1, for i from 0 to 9) and resolved by one
       beat. A wrong pair then leaves no oldest entry.
     - pass
     - ``backpressure`` fails: verdicts for ID 0, which is not in flight
   * - top 106
     - Slice 3's line entry 3 not skipped while its request sits in the
       request register, so the same line is requested twice
     - The second request merges into the first walk, which is fresh and has
       sent no beat, so nothing changes at the ports
     - ``+test=inv``, one request per line entry: every walk slot held busy,
       the check takes line entry 3 and the last slot, a check of slice 0
       waits ahead of any second request, and an invalidation marks the walk
       stale before slots are freed. The line must be read once.
     - pass
     - ``inv`` fails: "line of one check read 2 times"
   * - top 19
     - PPS bit 0 stuck at 0 in the outside-mask compare against 37
       (line bit 18, PA[37])
     - Equivalent. For odd 37, ``37 >= p`` equals ``37 >= (p with bit 0
       cleared)`` for every p.
     - none
     - pass
     - pass (equivalent)
   * - slice 20
     - Every check in S1 marked older at an invalidation
     - The traffic in the invalidation runs had gaps, so the slice drained
       and the acknowledgement came anyway
     - ``+test=inv``, acknowledgement under a sustained hit stream: all four
       channels hit every cycle, and an invalidation of an unchecked granule
       must be acknowledged within 300 cycles while the stream runs
     - pass
     - ``inv`` fails: not acknowledged within 300 cycles
   * - walker 0
     - AR issue pick never sees slot 12 in the upper half of its round robin
     - Not killed. Slot 12 is still picked whenever no other slot asks at or
       above the pointer, so reads only come in another order or later. The
       interface leaves the order of reads of different IDs free and gives no
       bound on a walk's delay.
     - none
     - pass
     - pass (survives)
   * - walker 6
     - Preference between level-1 beats and uniform fills inverted, so the
       last winner keeps winning
     - Fill order is free, and no run had a uniform fill wait beside a long
       stream of level-1 beats
     - ``+test=axi``, uniform fill beside level-1 beats: fifteen held bursts
       let go together while a walk-cache hit on a block entry waits. The
       plan's walker section says the two take turns.
     - pass, 24 cycles against 25 alone
     - ``axi`` fails: 69 cycles against 25 alone
   * - walker 17
     - Install-queue count with entry 0 always counted, so the intake is held
       after every lookup
     - Only the walker's rate changes, and no run measured it
     - ``+test=axi``, walk rate: 64 walk-cache hits on new lines from the
       four slices must finish within one cycle a line plus a lone check's
       latency and 10 cycles
     - pass, 88 cycles
     - ``axi`` fails: 151 cycles
   * - walker 91
     - Intake entry 3 written every cycle
     - Equivalent at the walker's ports. Entry 3 is written as the fourth
       entry with ``walk_req_ready`` already low, and ready stays low while
       entry 3 holds a request, so the port register it copies keeps that
       request.
     - none
     - pass
     - pass (equivalent)

For the two equivalent mutants we also ran small proofs in a scratch folder
(sby, not kept in the repository). A miter of ``gpc_walker_intake`` against its
mutant, from a reset, proves with abc pdr that ``walk_req_ready``,
``head_valid``, and ``head_line`` while ``head_valid`` is high are equal in
every cycle. ``head_line`` can differ only while the queue is empty, where the
walker loads it into the lookup register without a valid lookup. The same
miter fails at once when entry 2 is written every cycle instead. The compare
against 37 is proved for all 64 PPS values with smtbmc z3, and fails against
36.

The new sub-cases lengthen ``+test=inv`` from 7,497 to 14,063 cycles,
``+test=backpressure`` from 6,441 to 7,691 and ``+test=axi`` from 3,450 to
3,746. The ten runs took 36 s together, one after another, on a loaded
machine.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivors before
     - Killed by the new tests
     - Equivalent
     - Left
   * - gpc_top
     - 6
     - 4 (2, 3, 30, 106)
     - 1 (19)
     - 1 (104)
   * - gpc_slice
     - 1
     - 1 (20)
     - 0
     - 0
   * - gpc_walker
     - 4
     - 2 (6, 17)
     - 1 (91)
     - 1 (0)

No new full ``signoff run`` with mutants was made in this pass, so the new
scores and a fresh draw are not known yet.

Still open: walker 0 and top 104 change only order and delay that the
specification leaves free. We wrote no test for them, and they stay as
survivors that the bars allow for.

The last two survivors
----------------------

This pass took up walker 0 and top 104 again. We read the interface (check
channels, invalidation channel, AXI4 read port, where requests meet, partition
ports) and the plan (walker, top, invalidation, resets, back-pressure and the
verification plan) for any rule on AR issue order, fairness or waiting, and on
the invalidation command handshake.

Walker 0, AR issue pick
~~~~~~~~~~~~~~~~~~~~~~~

No document gives an AR issue order or a bound on a walk's wait, but the
interface says that every accepted check gets exactly one verdict, with no
condition on other traffic. The earlier reading of this mutant as order and
delay only was wrong. Slot 12 is picked only when no slot from 0 to 11, and
none at or above the pointer, asks for the port. While the AR port is the
bottleneck, slot 12 waits for as long as the others keep asking, so under an
endless stream its check never gets a verdict. In a scratch run of the stream
below at three lengths, the frozen RTL's longest verdict wait stayed at 299
cycles, while the mutant's grew with the stream:

.. list-table::
   :header-rows: 1

   * - Stream length (cycles)
     - Longest verdict wait, frozen RTL
     - Longest verdict wait, mutant
   * - 1,000
     - 299
     - 1,257
   * - 3,000
     - 299
     - 3,250
   * - 6,000
     - 299
     - 6,248

The new sub-case of ``+test=axi`` checks that rule while traffic goes on.
All four channels send misses on new level-1 lines in 16 gigabytes for 3,000
cycles, with ``axi_arready`` high in 20% of cycles and a read latency of 2 to
6 cycles, which keeps the walk slots queued at the AR port. At the end of the
stream no check may have waited more than 1,500 cycles. That bound is the
bench's own, since the specification gives none, and it sits five times above
the frozen RTL's longest wait.

.. list-table::
   :header-rows: 1

   * - Build
     - Frozen RTL, or mutant off
     - Mutant
   * - Hand-planted in a scratch RTL copy (upper bit 12 of the issue pick at 0)
     - ``axi`` passes, longest wait 299 cycles
     - ``axi`` fails: "1 checks still without a verdict after 1500 cycles of a
       read stream, the oldest for 2996 cycles"
   * - Sign-off's mutated walker netlist, ``+signoff_mutant=0`` against 150
     - all ten runs pass, longest wait 342 cycles
     - ``axi`` fails with the same message
   * - Hand-planted, seeds 2 to 8
     - ``axi`` passes, longest wait 246 to 321 cycles
     - ``axi`` fails at every seed, the oldest check for 2,996 cycles

The check needs a deep AR backlog. With ``axi_arready`` high in 30% of
cycles the backlog sometimes empties, slot 12 gets through, and the mutant's
longest wait was 1,105 cycles, under the bound. We have not run the sub-case
against mutants that starve other slots.

Top 104, walker command ready stuck at 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification gives no rule that tells this mutant apart, so it stays a
listed survivor. The interface lists ``inv_cmd_valid`` and ``inv_cmd_ready``
among the walker's partition ports with the common valid and ready rule only.
The plan says that the engine handles one invalidation at a time, that
``inv_cmd_ready`` back-pressures the engine through an output register, and
that the walker puts the command into the fill stream 12 cycles after the
transfer. The mutant keeps all of these, because the engine never sends a
second command before every done flag has its sequence bit, and the 12 cycles
count from the transfer, which the mutant only moves earlier. Both reset from
copies of the same reset stage, so the engine's valid is low whenever the
stuck ready could matter in reset.

At the top ports the only change is the acknowledgement. In a scratch run of
twelve invalidations on an idle unit, started one cycle apart, the bench
counted 20 or 21 cycles from acceptance to the acknowledgement on the frozen
RTL, by the parity of the walker's ready, and always 20 on the mutant. The frozen RTL gives the same 20 cycles
for half of the starts, and the interface bounds neither value. To kill the
mutant, the specification would have to say at the walker's partition port
that ``inv_cmd_ready`` is low from a transfer until ``inv_done`` takes that
command's sequence bit, and the bench would have to watch that internal port,
which it does not. With the new bench, all ten runs pass on the hand-planted
mutant and on the sign-off's mutated top netlist with ``+signoff_mutant=104``.

The new sub-case lengthens ``+test=axi`` from 3,746 to 6,917 cycles. The ten
runs of a plain Verilator build of the bench on the frozen RTL took 34.7 s one
after another, on a loaded machine with two other sets running beside them.
No full ``signoff run`` with mutants was made in this pass, and the plan's
run table does not yet name the new sub-case.
