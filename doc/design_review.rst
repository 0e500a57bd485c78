Elsinore-GPC design review
==========================

The plan was reviewed against the requirements before any design work, and
reviewed again before the RTL. Each finding is a concrete case that broke the
plan as it then stood. The fixes are now part of the specification
(*Elsinore-GPC plan* and *Elsinore-GPC interface*). Findings 1 to 10 come from
the first review, and S1 to S5 from the second.

Every row names the testbench run (``+test=NAME``), protocol model
(``make model``) or flow run that covers it, with its result. The ten bench
runs pass on the RTL at commit 46a052f. Both Murphi models finish without
error, as the protocol models document records. Rules that the models forced
beyond these findings are listed there.

Rows S1 to S5 were each shown to fail their run with the fix removed. Each
removal is kept as a patch in ``tests/cases/review_s*.patch`` and listed as a
fault in the sign-off configurations (the top, and the walker for S1 to S3 or
the slice for S4), so that ``signoff run --release`` plants it again and
expects the named run to fail. Findings 1 to 10 have no such entry, because
no run was shown to fail with their fix removed. A release run cannot be
narrowed to one check, so we ran ``signoff run --only faults`` on scratch
copies of the three configurations with ``release`` set to false. Every
entry failed its named run, and the clean bench passed at each level.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Check A on beat 3 of line L opens a line entry. Beat 0 passes while hits
       hold the SRAMs and is not installed. Check B on descriptor 0 misses a
       cycle later and joins A's entry, so beat 0 never reaches it. B gets no
       verdict, the entry leaks and an invalidation over it never completes.
       A late merge into a live walk fails the same way.
     - high (deadlock)
     - A check joins a line entry only while it is fresh and has received no
       beat. The walker merges only into a fresh walk that has forwarded no
       beat. Checks in S0 to S2 compare every passing beat.
     - ``+test=miss`` (a second check on the line timed against each beat,
       in one slice and across slices) and the slice pipeline model. Both
       pass.
   * - 2
     - With ``chk_vrd_ready`` low, the verdict queue fills while checks are
       still in the pipeline and one more is accepted behind the registered
       ready. One miss more than the pending entries, or one new line more
       than the line entries, finds no free entry. A steady hit stream
       starves resolved verdicts.
     - high (lost verdicts)
     - ``chk_req_ready`` is driven by credits over queue slots, pending
       entries and line entries against the checks in S0 to S2. Resolved
       verdicts take S0 slots ahead of new hits, oldest first.
     - ``+test=backpressure`` (held verdicts with a full pending buffer and
       miss queue, misses inside a hit stream) and the slice pipeline model.
       Both pass, and the RTL's assertions that every miss finds a pending
       entry and every verdict a queue slot held in every bench run.
   * - 3
     - At one check per cycle the SRAMs are never free, so no fill is ever
       installed and every check of a missed descriptor walks again. Two
       overlapping tag read-modify-writes to one set write back a stale tag
       as valid.
     - medium
     - Descriptors that resolved a check are installed with priority through
       S0 slots. One install runs at a time.
     - ``+test=backpressure`` (no descriptor walks again once its miss is
       resolved) and the slice pipeline model (one read-modify-write per
       set). Both pass, and the RTL's assertion that an install write follows
       the tag read of its own set held in every bench run.
   * - 4
     - Hits on granule G wait in S3 and the verdict queue under back-pressure.
       An invalidation over G finds no pending entry in range, the slice
       reports done, and the acknowledgement leaves before those checks
       retire.
     - high (ordering broken)
     - Each slice marks every check in S0 to S3 and the verdict queue, and
       the pending entries in range, and reports done only when all have
       retired.
     - ``+test=inv`` (hits held behind verdict back-pressure, and the
       acknowledgement must wait for them) and both models. All pass.
   * - 5
     - An install waits behind lookups, the invalidation clears the set and is
       acknowledged, and the install then writes the old descriptor back.
       Beats already past the walker reach the slices after the command and
       are installed.
     - high (stale data after acknowledgement)
     - The command drops every queued install. It goes only to the walker,
       which marks its walks in the cycle in which it puts the command into
       its own fill stream, so fills and commands reach the slices in one
       order.
     - ``+test=inv`` (a held line read released from 4 cycles before to 13
       after the invalidation, with installs queued, and installs around an
       invalidation) and the message model. Both pass. The pipeline model's
       case 2 (install not aborted) covers the same fix.
   * - 6
     - After an odd number of register transfers both toggles are 1. A ring
       reset alone clears one toggle and the core runs the cleared payload. A
       core reset alone repeats the last write, or loses a transfer in flight
       and hangs the node.
     - high (phantom or lost writes)
     - Either reset clears both halves of the crossing, each synchronized into
       the other clock. A cut request, and a request during a core reset, get
       status ``reset``. Minimum lengths are given in both clocks.
     - ``+test=reset_core``, ``+test=reset_ring`` and ``+test=reset_both``
       (minimum length, random start states, each cycle of a register
       transfer, requests in the first cycle after). All pass. The models
       leave resets out.
   * - 7
     - Two reads are sent back to back to this node. The second arrives while
       the first is crossing, and the ring has no ready, so it is lost or
       overwrites the held payload.
     - medium
     - One request per node is outstanding. A second one is answered busy in
       place.
     - ``+test=ring`` (back-to-back requests, the later ones answered busy
       in place). Pass.
   * - 8
     - In b0 ``axi_araddr`` leaves a walker flop with 396 ps left after 519 ps
       outside and the uncertainty. With 30% inside the walker, 113 ps remain
       for a 170 um corridor run that needs about 125 ps.
     - high (b0 cannot close by ECO)
     - The walker's AXI4 ports take only a buffer and the flop inside (about
       10%), with their flops at the pins. The top's tree balances partition
       registers with its own, and port registers sit on ungated branches.
     - Not covered yet. The trial placement was timed in ``func`` only, and
       no ``signoff`` run has checked port skew. At placement the walker's
       AXI4 outputs met their 85 ps. After the clock tree its R inputs cannot
       meet setup and hold together at SS, which is open (run record "Clock
       tree and routing of the partitions").
   * - 9
     - The estimates add to exactly 116,000 at 16 entries, but the flow adds
       tree, repair and hold buffers. One entry is about 475 cells a slice, so
       the whole range moves the total by only about 15,000.
     - medium
     - The count is ``placed_cells`` summed over the levels (slice four
       times). ``PENDING_ENTRIES`` is set from the first synthesis and the
       trial placement's ratio, and the planned size is corrected if the range
       cannot reach it.
     - Run record "Sizing run: PENDING_ENTRIES". ``PENDING_ENTRIES`` is 14,
       and the placed total is 118,762. The clock tree and hold repair raise
       it further, so the final count from the routed levels is still open.
   * - 10
     - With the SRAMs addressed from a separate S1 register, the hit verdict is
       valid exactly in cycle 6, with no margin.
     - low
     - The SRAMs are addressed from the S0 register, so the verdict is valid
       in cycle 4.
     - ``+test=workload`` prints ``hit_latency_cycles`` 4 against the limit
       of 6. Pass.
   * - S1
     - A walk for another line in the same gigabyte has sampled an old block
       entry, and its beat is late. The table is changed and granule g is
       invalidated. The walk was outside the range and stays fresh, so the old
       entry is installed after the clear, and a later check of g hits it and
       is allowed.
     - high (wrong allow)
     - Every walk that is live at an invalidation gets the no-install mark,
       whatever its line.
     - ``+test=inv``, in which a walk of another line in the same gigabyte
       gets its level-0 beat after the command and the acknowledgement, and
       two checks of the invalidated granule then must fault. The case runs
       four times, each with its own seed, memory latency and release time
       of the held level-0 beat. It passes on the frozen RTL. With the mark
       given only to walks in the range (fault
       ``review_s1_no_install_in_range``), the same run fails, because the
       old all-access block entry is installed in the walk cache and the
       checks are allowed. The message model's case 3 covers the same rule.
   * - S2
     - Walk W1 is marked stale by invalidation 1, and a fresh walk of the same
       line answers first. Invalidation 1 is acknowledged with W1 still out. A
       newer check gets an entry that invalidation 2 makes stale, and W1's old
       beat then answers it.
     - high (old data after acknowledgement)
     - The walker reports done only when every walk it marked stale has put
       its last beat into the fill stream.
     - ``+test=inv``, in two cases. In the long one every walk slot is busy
       and only the stale walk holds the first acknowledgement back, and a
       check of the changed granule and a second invalidation over it come
       before the stale beats are let through. In the short one the held
       check lies on another descriptor of the walk's line than the range, so
       again only the walker's wait holds the acknowledgement back, and the
       acknowledgement must come after the walk's last beat. The run passes
       on the frozen RTL. With the walker reporting done without waiting for
       its stale walks (fault ``review_s2_done_before_stale_walks``), both
       cases fail: the long one because the old beats answer the newer checks
       and they are allowed where they must fault, the short one because the
       acknowledgement leaves before the stale walk's last beat. The message
       model's case 4 covers the same rule.
   * - S3
     - A level-1 burst is outstanding when ``rst_n`` alone is asserted. After
       reset the walker reuses the same AXI ID, and the old beats arrive first
       and are taken as the new walk's data.
     - high (wrong allow)
     - The specification now states that ``rst_n`` resets the fabric side of
       the core ports, and that the memory discards every outstanding read and
       returns no beat for it after release. The design cannot tell such
       beats apart, so this is an integration rule.
     - ``+test=reset_core`` and ``+test=reset_both``, whose memory model
       discards every outstanding read at ``rst_n``. In each, a level-1 burst
       is now held across a core reset, and the first walk after it reads on
       the same AXI ID. Both pass on the frozen RTL. The bench memory can
       instead keep every read outstanding at ``rst_n`` and queue a new read
       on a busy ID behind it (parameter ``KEEP_AT_RESET`` of the memory
       model, or ``+keep_reads_at_reset``). That memory makes both runs fail
       (fault ``review_s3_memory_keeps_reads``), because the old beat is
       taken as the level-0 entry and the check is allowed where it must
       fault. Before this case was added, a memory model that kept its reads
       passed both runs, because the old beats came back before any walk and
       were dropped. Whether the fabric keeps the rule is not tested here.
   * - S4
     - Beat 2 of a level-1 burst returns SLVERR. It faults its check, but the
       install rule then installs its data, and a later check hits it. The
       plan also faulted every check of the line, while beat 0 had already
       allowed its own.
     - high (wrong allow)
     - Error beats are never installed. A level-1 error faults only the checks
       of that beat, and a level-0 error faults the whole line.
     - ``+test=axi`` (a level-0 error, an error on beat 2 of a level-1
       burst with later checks of that granule that must walk again, error
       beats while checks of several slices wait on the line). It passes on
       the frozen RTL. With error beats installed in the slice (fault
       ``review_s4_error_beats_installed``), the same run fails, because
       the check after the error is removed hits the error beat, makes no new
       read and is allowed where it must fault. With the error also set on the
       later beats of the burst, checks of beat 3 fault where they must be
       allowed. The reference model faults only the checks of a failed beat.
       The message model leaves level-1 errors out.
   * - S5
     - The node starts a delayed response while the ring is idle, and a
       packet for another node arrives two cycles later. Having no ready and
       one register stage, the node loses one of them or mixes the two.
     - high (lost register traffic)
     - The node has a six-flit through-buffer. Busy and reset responses are
       made in place. A delayed response starts only with the buffer empty
       and no packet partly forwarded.
     - ``+test=ring`` (passing traffic while responses are sent, a request
       in the middle of passing traffic, and a response started on an idle
       ring with a packet for another node arriving 1 to 5 cycles into it)
       and the reset runs (busy and reset responses in place). All pass on
       the frozen RTL. When a response may start with a packet partly
       forwarded (fault ``review_s5_response_mid_packet``), ``+test=ring``
       fails with cut and mixed packets. Without
       the through-buffer during a send, it loses the passing packets, and
       the idle-ring case alone fails as well.

Later changes
-------------

Three changes to the architecture came after the second review, and they were
reviewed in the same way. ``PENDING_ENTRIES`` is now 14 with 7 line entries.
The walker compares the range against its walks two a cycle over eight cycles,
holding its intake meanwhile, and sets its marks in the cycle in which the
command enters the fill stream. The top acknowledges an empty range without a
command and leaves the sequence bit as it was. None of the cases we worked
through broke them, so the table above has no new row. The ten bench runs pass
on the RTL at commit d309c70.

Pending entries at 14. We worked the credits through with a steady hit stream
and misses on long reads, with full line and pending queues, and with verdicts
held. A new check needs more free line entries and more free pending entries
than the lookups that may still allocate (S0 to S2 and the one at the port)
plus itself, and that count is at most four, so every miss still finds both
entries, and a join or a free pick can only return line entries 0 to 6. The
cost is in overlap, not correctness. Hits keep their full rate only while at
most three lines are outstanding (four at 16 entries). In a directed run with
one miss in twelve checks on reads of 80 to 120 cycles, slice 0 took 0.47
checks a cycle. This was established by reading the credit and allocation logic
and by that run.

Walker range compare. The cases were a walk whose last beat leaves during the
eight compare cycles, both before and after its own pair is compared, a request
that reaches the intake during them, a slot freed in the window and taken by
the first walk after it, a level-0 entry installed during the compare cycles,
and a line request held at the intake while a slice waits with a full miss
queue. No walk is allocated or merged from the first compare cycle to the
command cycle, and no beat leaves in the command cycle. The walks that are busy
at the command are therefore exactly those whose lines were compared, a walk
that ended in the window carries no mark and is not waited for, and all its
beats precede the command. An entry installed during the compare cycles is
removed by the valid-bit clear in the command cycle. The hold lasts 10 cycles
and ends whatever the slices do, so a full miss queue only waits. This was
established by reading the RTL and by a directed run over 26 release times of
eight held lines around the command, new checks during the window and full miss
queues in all four slices, with a monitor that compares every walk's stale and
no-install marks after the command against its line and busy state. In six
seeds of 39 commands each, 8 to 10 walks a seed ended during the hold (7 or 8
of them after their own pair was compared), a slot freed there was taken by the
first walk after the hold 6 or 7 times, no mark differed and every verdict
matched the reference model. A level-0 install fell inside the window in only
two of the seeds. With the hold cut to the first four compare cycles the
monitor fails, while ``+test=inv``, ``+test=random`` and ``+test=backpressure``
still pass, so the committed runs do not observe these marks directly. The
directed run is not part of the repository.

Empty range. The cases were an empty range as the first invalidation after
reset, two and three empty ranges in a row, an empty range followed by a real
one whose older checks are held behind verdict back-pressure, and a real range
followed by an empty one. The empty range is acknowledged 2 cycles after it is
accepted, and no command reaches the walker. The next real range toggles the
sequence bit away from every done flag, so its acknowledgement waits for the
held checks. The same directed run checks each case. It fails at once when the
empty range also toggles the sequence bit, because the next real range is then
acknowledged with older checks unretired.
