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
