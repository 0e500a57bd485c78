Protocol models
===============

The fill and invalidation protocol is shared by the four slices, the top
and the walker, and a slow corner of it is hard to reach from the
testbench. We check it with two Murphi models, run by ``make model``
(rumur, four threads, five minutes at most each). Both keep the table
contents as versions: every copy of table data (a level-0 entry, a fill
beat, a cached descriptor, a verdict) carries the number of invalidations
accepted when it was read from memory. The models then check the two
halves of the acknowledgement rule directly:

- data: a check accepted after an acknowledgement never gets a verdict
  from data read before that invalidation was accepted, for any granule
  in its range, and no such descriptor is valid in a slice cache
- order: at the acknowledgement no check in the range that was accepted
  before the invalidation is still waiting for its verdict handshake

Deadlock is checked by letting every run end. Checks and invalidations
are bounded in number, so a correct design always reaches a quiet state
with every check retired and every invalidation acknowledged. Any other
end state is reported as a deadlock with its trace.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time (4 threads)
     - Result
   * - ``gpc_messages``
     - 17,551,808
     - 87 s
     - no error
   * - ``gpc_slice_pipeline``
     - 3,192,303
     - 46 s
     - no error

Message model
-------------

``model/murphi/gpc_messages.m`` has two slices, the miss path through the
arbiter, the walker with two walks and its walk cache, the broadcast
register and the invalidation engine. One step of the model is one
message taken by one agent. A slice takes a check in one step (cache
lookup, then join or open a line entry), so the slice pipeline is left to
the second model. The walker starts a walk by merging it into a fresh
walk of the same line that has forwarded no beat, or by a walk-cache
lookup in a free slot. A level-0 read samples the table when it is issued
and may return any time later, or return an error that becomes a uniform
error fill. A block entry gives one uniform beat and a table entry a
level-1 read of two beats. The broadcast register delivers each beat or
command to both slices in the same step.

Size: two slices, one check at a time in each and three checks in all,
one line entry a slice, two walks, two lines in one gigabyte (A and B)
with two beats each, one walk-cache entry, two invalidations with a range
of line A or of both lines, and a level-0 entry that may change between
block and table at each invalidation.

A message that a state does not expect stops the run: a command at a
slice or at the walker while the previous one is open, a done flag equal
to the sequence bit before the command has been sent, and a line entry
that completes while one of its checks still waits for a beat.

Left out: the slice and walker pipelines (lookups are one step), queued
installs (a slice or walk-cache install happens with its beat, and the
command clears it), level-1 beat errors, interleaved R beats, ways and
LRU, the register ring and resets.

Slice pipeline model
--------------------

``model/murphi/gpc_slice_pipeline.m`` is one slice, one rule firing per
clock edge with the cycle's inputs chosen freely: the check port (no
check, or a check on either descriptor), ``chk_vrd_ready``, and the next
broadcast item (nothing, the invalidation command, or the next beat of a
live walk, good or failed). It contains S0 to S2 with their ops (lookup,
verdict, tag read, install write), the beat register compared in S0, S1
and S2, the cache read at the end of S0 with the hit in S1, the
coalescing loop in S2, the verdict queue with its bypass into S3, the
pending entries, the line entries with their beat masks, the install
queue, the registered ``chk_req_ready`` and the done flag. Only the
stalls and bypasses of the plan are in it. The walker behind the miss
port is abstract: a request merges into a fresh walk that has sent no
beat or starts a walk (uniform or two beats), another slice may start one
walk of the line, and the walker marks its walks stale as it sends the
command.

Size: one line of two descriptors (one set each, one way), two pending
entries, two line entries, a verdict queue of two, an install queue of
one, two checks in all and one invalidation (a range of descriptor 0 or
of the whole line).

Beyond data, order and deadlock it checks that every miss finds a pending
entry and a line entry, every verdict finds a queue slot, and no install
writes after an invalidation that came after its tag read. One install
runs at a time in the model, so two read-modify-writes of one set never
overlap.

Left out: tags, ways and LRU (one line only), the sequence bit beyond the
first invalidation, the 40-bit range compare (one cycle here) and the
valid-bit clear (one cycle here). With two invalidations the model found
no error in 15,864,980 states and 256 s, too close to the five-minute
limit to be kept in ``make model``.

Rules the models had to fix
---------------------------

These rules are the models' assumptions and must hold in the RTL:

#. The walker sets its stale and no-install marks in the cycle in which
   the command enters the fill stream. A beat that leaves before the
   command carries the old flags. With the marks set earlier, a stale beat
   runs ahead of the command, every fresh line entry ignores it, and its
   checks never get a verdict (case 5 below).
#. Every walk live at an invalidation gets the no-install mark, whatever
   its line (case 3), and the walker reports done only after every walk it
   marked stale has sent its last beat (case 4).
#. A check in S0, S1 or S2 is resolved only by a beat that is not stale.
   A pending entry takes a beat when its line entry does, so a stale line
   entry's checks take stale beats.
#. In the cycle in which the command is in the beat register, an install
   write in S0 is dropped, and a tag read in S0 is not followed by its
   write. A lookup in S0 in that cycle reads the old valid bits, and it is
   counted as an older check.
#. ``chk_req_ready`` for the next cycle is high when the free pending
   entries, the free line entries and the free verdict slots (queue
   entries plus an empty S3) each exceed the lookups and verdict ops that
   will be in S0 to S2, and no internal op waits. A verdict op is issued
   only under the same verdict-slot condition. The internal ops take S0 in
   the order install write, verdict, tag read.
#. A line entry is freed when every beat of its line has arrived. A
   pending entry still unresolved at that moment is a design error, and the
   testbench should flag it.

Counterexamples
---------------

Each case below is a test for the testbench. Cases 1 to 4 were planted in
a copy of a model to see that it fails. Case 5 breaks the walker if its
marking is read as a step ahead of the command.

**Case 1 (planted, slice joins after the first beat).** A fresh beat 0 of
line L comes from another slice's walk. Counting cycles from the
acceptance of check X on a descriptor of beat 1:

- cycle 0: X is accepted
- cycle 3: X is in S2 and misses, beat 0 of L is in the beat register, and
  check Y on a descriptor of beat 0 is accepted
- cycle 4: X's new line entry has beat 0 in its mask and sends its request
- cycle 6: Y is in S2 and misses. It must open a second line entry. If it
  joins X's entry, that entry completes with beat 1 and frees itself while
  Y still waits.

Test: a second check on the line accepted in each cycle from four before
to four after each beat of the line reaches the slice, in one slice and
across slices. Every check must get its verdict.

**Case 2 (planted, install not aborted).** Checks on descriptors 0 and 1
are accepted in consecutive cycles. Beat 1 of a fresh walk arrives while
the second check is in S0 and resolves it, so its descriptor is queued
for install. Its tag read is in S0 in the cycle in which the command is
in the beat register. The install write in the next cycle must be
dropped, or the descriptor read before the invalidation is valid again.
Test: a beat that resolves a check in the pipeline, with the command
broadcast zero to three cycles after it, then after the acknowledgement
a check of that granule against the changed table.

**Case 3 (planted, no-install only in range).** Lines A and B are in one
gigabyte whose level-0 entry is a block. A check on line B starts walk W,
whose level-0 read samples the block entry and is held back. The table
changes and [A] is invalidated. The walker marks nothing, because W is
out of range. W's level-0 beat then installs the old block entry. After
the acknowledgement a check on A walks, hits that walk-cache entry and is
answered from the old table.

**Case 4 (planted, walker done before its stale walks end).** A check on
line B in slice 1 starts walk W1, whose level-0 read samples the old
table and is held back. An invalidation covering B marks W1 stale and
slice 1's entry stale. A check on B in slice 0 opens a fresh entry and
starts W2, which answers with a uniform fill (here an error fill) that
both entries take. Both checks retire and invalidation 1 is acknowledged
while W1 is still out. Slice 1 then takes check C on B, which starts W3,
and invalidation 2 marks C's entry and W3 stale. W1's old beat arrives,
C's stale entry takes it, and C is answered from data read before
invalidation 1. Test: a level-0 read held back across two invalidations
of its line, with a second walk of the line answered first.

**Case 5 (walker marks ahead of its command).** Both slices miss on a
descriptor of line A. Slice 0's request starts walk W and slice 1's
request merges into it. W's level-0 read returns, and W's single uniform
beat is next. The table changes and [A] is invalidated. The walker marks
W stale and sends W's beat, flagged stale, before the command. Neither
slice's line entry is stale yet, so both ignore the beat. The command
then marks them stale, the walker reports done because W has ended, and
both checks wait for ever, so the invalidation is never acknowledged
either. Test: an invalidation of a line whose walk has its beats ready at
the walker's output, for each cycle offset of the command against the
beats.
