Elsinore-GPC plan
=================

Elsinore-GPC is the granule protection check unit of one memory-side fabric
port. Every request the port serves is first checked here. A requester sends a
52-bit physical address, its 2-bit world and a 10-bit ID on one of four check
channels, and gets back allow or fault with the same ID. The answer comes from
the granule protection table (GPT) in memory, which the block caches. A range
invalidation tells the block that software has changed part of the table. The
die carries twelve copies, one at each memory-side fabric port.

What is seen at the ports and registers is specified in *Elsinore-GPC
interface*. This document covers how the block works inside, how it is built
in ASAP7 and how it is verified. We target 1.06 GHz (943 ps) at the SS corner
(0.63 V, 100 C) with OCV, and a second revision (b0) by ECO.

Design
------

The block is a top level with two hardened partitions. The check slice is
placed four times, once above each check channel. The walker is placed once and
reads the table for all four slices.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - First estimate (cells)
     - Cell limit
     - SRAMs
   * - Top
     - ``gpc_top``
     - 1
     - 12,000 of its own
     - 24,000
     - none
   * - Check slice
     - ``gpc_slice``
     - ``u_slice0`` to ``u_slice3``
     - 21,000
     - 42,000
     - three ``fakeram_256x64``
   * - Walker
     - ``gpc_walker``
     - ``u_walker``
     - 20,000
     - 40,000
     - two ``fakeram7_128x64``

The first estimates are the architecture's. The synthesized and placed counts
are given in the section "Measured sizes".

The slice holds a 2-way descriptor cache of 256 sets. Way 0 and way 1 each
live in their own 256x64 SRAM, and a third 256x64 SRAM holds both ways' 28-bit
tags (way 0 in bits 27:0, way 1 in bits 59:32). The set index is PA[23:16] and
the tag PA[51:24]. Valid bits (2 x 256) and one LRU bit a set are flops, so an
invalidation can clear them without SRAM cycles. The walker holds a 2-way walk
cache of 128 sets of level-0 entries, one 128x64 SRAM a way, with valid and LRU
bits in flops. SRAMs, clock gates and synchronizers are reached only through
their wrappers (``gpc_sram_256x64``, ``gpc_sram_128x64``, ``gpc_clock_gate``,
``gpc_sync``).

A descriptor covers 64 KB (sixteen 4 KB granules, one GPI each), and a table
line of 64 bytes holds eight descriptors, so one line covers 128 granules
(512 KB). The line address PA[51:19] is the unit of every miss, walk and fill.
The table formats are given in *Elsinore-GPC interface*, section "GPT formats".

Normal operation
----------------

Check pipeline
~~~~~~~~~~~~~~

Each slice runs a fixed four-stage lookup pipeline that accepts one check per
cycle while checks hit, so the block takes four checks per cycle. The cycle in
which ``chk_req_valid`` and ``chk_req_ready`` are both high is cycle 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - S0
     - 1
     - Request register (granule, world, ID). Its set index drives the three
       SRAMs through one address mux shared with installs, so the SRAMs are
       read at the end of S0. Valid and LRU bits are read with the same index.
   * - S1
     - 2
     - SRAM data arrives. Both tags are compared while both ways' fields are
       selected by PA[15:12], then the hit picks one 4-bit GPI and the world
       check gives allow or fault.
   * - S2
     - 3
     - A resolved check goes to the verdict path. An unresolved check is
       allocated in the pending-check buffer.
   * - S3
     - 4
     - Verdict register at the ports. ``chk_vrd_valid`` is high in this cycle.

A hit is therefore answered in cycle 4, two cycles inside the specification's
limit of 6. A verdict queue of 8 entries sits between S2 and S3, with a bypass
for a hit that finds the queue empty and ``chk_vrd_ready`` high.
``chk_vrd_ready`` drives only the hold select of S3 and of the queue head, to
keep the port path short.

Each slice registers ``bcast_*`` once more in its own beat register. Every
check in S0, S1 and S2 compares that beat. A beat that is not stale, of the
check's line and with beat number PA[18:17] (or any beat with ``bcast_all``)
resolves the check from the beat data, using half PA[16] and field PA[15:12].
A cache hit takes priority over a beat. Without this compare a beat seen while
the check was between its SRAM read and its allocation would be lost.

Pending-check buffer and miss queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss waits in the pending-check buffer, which has ``PENDING_ENTRIES`` entries
(set in the section "Sizing parameter"). A pending entry keeps the granule,
world, ID, its line entry, and the flags older, resolved and allow. The miss
queue has ``LINE_ENTRIES`` = ``PENDING_ENTRIES/2`` line entries, each with a
line address, a stale flag, a 4-bit mask of beats received and a
request-pending flag.

In S2 an unresolved check is compared against every line entry and allocated
in the same cycle. The compare, the free-entry pick and the write form the
single-cycle coalescing loop, and an entry written in one cycle is visible to
the next cycle's S2. The join rule is:

- the check joins a line entry that is valid, has the same line address, is
  not stale and has received no beat (mask zero at the start of the cycle)
- otherwise it takes a free line entry, which raises its own request to the
  top

In both cases it takes a free pending entry. Requests go out one at a time on
``miss_valid`` and ``miss_line`` from an output register that holds until
``miss_ready``.

For example, check A on descriptor 6 of line L (beat 3) opens a line entry
and its request. Beat 0 of L is broadcast in cycle 40 while hits hold the
SRAMs, so it is not installed. Check B on descriptor 0 of L is accepted in
cycle 41, misses and reaches S2 in cycle 44. The entry's mask is 0001, so B
takes a new line entry with its own request. Had it joined, beat 0 would never
come again and B would wait forever.

Fills and installs
~~~~~~~~~~~~~~~~~~

A line entry accepts a beat when it is valid, the line matches, and either the
entry is stale or the beat is not. It sets the beat's bit in its mask (all four
for a uniform fill) and resolves every pending entry of that line entry whose
descriptor is in the beat, directly from the beat data, so nothing replays
through the SRAMs. The line entry is freed when its mask is full. By then every
pending entry of it has been resolved, and one that still waits would be a
design error.

Resolved entries wait in the buffer and enter the verdict path oldest first.
Each takes an S0 slot as a VERDICT operation, for which ``chk_req_ready`` is
held low for one cycle, so resolved misses always go ahead of new hits. The
pending entry is freed when its VERDICT operation reaches S2.

Only descriptors that resolved a check are installed, and a stale or error beat
is never installed. A beat that resolved checks is captured, and the two lowest
descriptors it resolved enter a 4-entry install queue, one entry each. A
uniform fill can resolve more than two, and the rest are dropped, as is a
descriptor that finds the queue full, because the cache is only a copy. An
install takes two consecutive S0 slots: a tag read, then the write of the
merged tag word, the data word of the chosen way, the valid bit and the LRU
bit. The way is an invalid one if there is one, else the LRU way. Only one
install runs at a time, so at most one tag read-modify-write is ever in flight.

Walker
~~~~~~

The walker takes line requests from the miss arbiter through a 4-entry intake
queue, and keeps up to 16 walks in flight, one per AXI4 ID (the walk slot
number). A request merges into a live walk of the same line only while that
walk is fresh and has forwarded no fill beat. Otherwise it takes a free slot,
and when all 16 are busy it waits.

The walk-cache lookup is pipelined like the slice. Stage 0 registers the new
walk and reads both SRAMs at set PA[36:30] together with the valid and LRU
bits, stage 1 compares the tag PA[51:37], and stage 2 registers the outcome. An
SRAM word holds the tag, the level-0 entry type, its GPI and the level-1 table
base. The outcome decides the walk:

.. list-table::
   :header-rows: 1

   * - Lookup result
     - Walk
   * - Line at or above the protected size
     - Uniform fill marked error, no read
   * - Hit, block entry
     - Uniform fill with the entry's GPI
   * - Hit, invalid entry
     - Uniform fill with GPI 0 (no access)
   * - Hit, table entry
     - Level-1 read of the line
   * - Miss
     - Level-0 read, then as for a hit

A level-0 read is one 8-byte beat (``arlen`` 0). The entry read is installed in
the walk cache through a 2-entry install queue, unless the read failed or the
walk carries the no-install mark, and the walk continues as for a hit. An
install writes when stage 0 leaves the SRAMs free, and the intake is held
while the queue might not take the next entry. A level-1 read is a burst of
four 16-byte beats (``arlen`` 3), and each R beat becomes one fill beat with
the walk's line, a beat number counted by the walker, the data and its own
error flag. A uniform fill is one beat with ``fill_all`` set and the GPI
repeated in all 32 fields. Every walk delivers its complete fill, stale or not,
so every line entry that waits for it is completed. An invalidation command
goes into the fill stream ahead of any waiting beat, and level-1 beats and
uniform fills take turns while both wait.

The AXI4 ports have their flops at the pins. The AR channel is one output
register that takes a new read only while it is empty, so ``axi_arready``
drives the ``axi_arvalid`` flop alone, at the cost of one read every two
cycles at most. The R channel is registered straight from the pins into a
4-entry beat buffer, whose fill level drives ``axi_rready`` from a register.
Beats of different IDs may interleave, so each fill beat carries its own line
address.

The walker's own latencies, counted in ``clk`` cycles at its ports, are:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``walk_req`` transfer, walk-cache hit on a block or invalid entry
     - ``fill_valid`` of the uniform fill
     - 7
   * - ``walk_req`` transfer, walk-cache miss
     - ``axi_arvalid`` of the level-0 read
     - 8
   * - Level-0 R beat
     - ``axi_arvalid`` of the level-1 read
     - 5
   * - Level-1 R beat
     - ``fill_valid`` of its fill beat
     - 3
   * - ``inv_cmd`` transfer
     - ``fill_valid`` with ``fill_inv``
     - 12

Top
~~~

The miss arbiter buffers two line requests for each slice and passes one a
cycle to the walker, round robin over the four slices. ``walk_req_ready``
drives only the hold select of its output register.

The broadcast stage registers the walker's fill stream, which has no ready,
onto ``bcast_*``. It keeps four register copies loaded in the same cycle, one
placed beside each slice, because the 128-bit broadcast to four slices is one
of the critical paths. With the slices' own beat registers the fan-out is
split over two register stages. Every slice sees every fill beat and every
invalidation command in the walker's order.

The invalidation engine takes one invalidation at a time. It toggles a
sequence bit (the first invalidation after reset uses 1, since every done flag
resets to 0), sends the command to the walker only, and waits until the four
slices' and the walker's ``inv_done`` all equal the sequence bit. It then raises
``inv_ack_valid`` until ``inv_ack_ready``. An empty range (``last`` below
``base``) is acknowledged without a command, and the sequence bit is left as
it was. The range register takes ``inv_req_base`` and ``inv_req_last`` through
a load enable rather than a clock gate, because it is a port register.

The fixed AR fields (burst, lock, cache, protection, QoS, the three low address
bits and the six high length bits) leave the top from its own tie cells. The
walker drives each constant value from one tie cell, so its pins of one value
are a single net inside it, and wiring them to the top's pins would join those
pins. The walker's copies of these fields are left open at the top.

Register ring and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node runs on ``ring_clk`` with one register stage. It frames six-flit
packets, forwards requests for other nodes with the hop count decreased by one,
and forwards responses unchanged. A request for this node is handed to the core
domain by a toggle with a held payload (write flag, address, data). The toggle
changes one cycle after the last payload flit, so the payload is stable before
the core can see the change. The core side sees the toggle through a
three-stage synchronizer, executes the access in one cycle, holds the response
payload and toggles an acknowledgement back through another three-stage
synchronizer. The toggle synchronizers have one stage more than the reset
synchronizers, so a reset of the other domain is always seen no later than a
toggle change that it causes.

The response is sent from a six-flit through-buffer. The node starts a response
only when the buffer is empty and no packet is partly forwarded, and packets
arriving meanwhile wait in the buffer. Passing traffic is delayed by at most six
cycles and never lost or mixed. On an idle ring the response starts 7
``ring_clk`` cycles after the last flit of its request: two cycles to the
toggle change, the core's synchronizer and access (four ``clk`` cycles, less
than one ``ring_clk`` cycle), three cycles of the acknowledge synchronizer, one
to mark the response pending and one in the output register. A late
resolution in the acknowledge synchronizer's first stage makes it 8. The rule
for a response behind passing traffic is given in *Elsinore-GPC interface*,
section "Register ring".

Special cases
-------------

Invalidation
~~~~~~~~~~~~

The acknowledgement promises two things, given in *Elsinore-GPC interface*,
section "Invalidation channel". Every older check in the range has retired, and
no check accepted after the acknowledgement uses a descriptor or level-0 entry
read before the invalidation was accepted.

The walker acts first. It compares the range against the lines of its 16 walks,
two walks a cycle over eight cycles, and holds its intake meanwhile, so no new
walk starts while the marks are being decided. Comparing all 16 in one cycle
would have cost about 5,000 cells for an event that is rare. The intake is held
for about 11 cycles per invalidation. Then, in the single cycle in which the
command enters the fill stream, the walker does the following:

- marks stale every live walk whose line overlaps the range, those still in
  its lookup pipeline included
- gives every live walk the no-install mark, in range or not
- clears the walk-cache valid bits of every set the range touches (level-0
  index PA[51:30] from ``base>>18`` to ``last>>18``, every set when the range
  covers 128 or more indices)
- drops its queued walk-cache installs

A beat that leaves before the command therefore carries the old flags, and
every beat behind it carries the new ones. The marks must not be set any
earlier. A stale beat would then run ahead of the command, every fresh line
entry would ignore it, and its checks would never get a verdict (case 5 of the
protocol models document). The walker's ``inv_done`` takes the sequence bit
once every walk it marked stale has put its last beat into the fill stream.

Each slice acts in the cycle in which the command is in its beat register. It
drops every queued install. An install write in S0 in that cycle is dropped,
and a tag read in S0 is not followed by its write. It marks stale every line
entry whose 128 granules overlap the range, so no newer miss joins it. It marks
as older every check in S0 to S3 and in the verdict queue, whatever its
granule, and every pending entry whose granule is in the range. A lookup in S0
in that cycle has read the old valid bits, and it is marked with the rest. The
40-bit compare against every pending entry is done in that one cycle. A
pending entry allocated from a marked check inherits the mark. In the next
cycle the slice clears the valid bits of every cache set the range touches
(descriptor index PA[51:16] from ``base>>4`` to ``last>>4``, every set when
the range covers 256 or more descriptors). ``inv_done`` takes the sequence bit
once the clear has finished and no marked check remains. A check retires when
its verdict handshake is done.

Consider granule g in line L, pending in slice 1 with walk W in flight. The
invalidation over g marks W stale and puts the command in the fill stream ahead
of W's remaining beats. Slice 1 marks its line entry for L stale and its
pending entry for g older. W's beats then arrive marked stale. The stale line
entry accepts them and answers the older check, and nothing is installed. A new
check of g accepted after the command misses, opens a fresh line entry and
waits for a fresh walk, because a fresh entry takes no stale beat.

Stale and no-install marks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stale mark keeps old table data away from checks that must see new data.
A stale beat answers only the pending entries of stale line entries, and is
never installed. The no-install mark goes on every walk live at an
invalidation, whatever its address. Without it, a walk outside the range
whose level-0 read sampled an old block entry for the same gigabyte could
install that entry after the walk-cache clear, and a later check of a changed
granule would hit it.

The walker's done waits for its stale walks. Without that wait, a stale walk
could outlive the acknowledgement, meet a line entry made stale by a second
invalidation, and answer a check accepted after the first acknowledgement with
data read before it.

AXI4 errors
~~~~~~~~~~~

A read error is reported per beat (``rresp`` SLVERR or DECERR). An error on a
level-0 read gives a uniform fill marked error, so every check of the line
faults, and nothing enters the walk cache. An error on one level-1 beat marks
that fill beat only. The checks of its two descriptors fault, the beat is never
installed, and the other beats of the burst are used as usual. A later check of
a granule in the failed beat misses again and walks again.

Resets
~~~~~~

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer in its own clock. Every flop resets
synchronously, because the ASAP7 scan flops have no asynchronous reset. The
core reset then passes two pipeline stages at the top. The last stage is copied
six times (one copy for each slice, one for the walker and one for the top's
own registers), so each copy can sit beside its loads while every core flop
sees the same depth. The core ports leave reset 5 to 6 ``clk`` edges after
``rst_n`` rises, inside the limit that *Elsinore-GPC interface*, section
"Clocks and resets", gives together with the ring node's release. Each reset
is also carried into the other clock by its own two-stage synchronizer, and
either reset clears both halves of the register crossing.

A core reset alone drops every check, walk and invalidation in flight and
restores the registers. The fabric side of the core ports is reset with it, and
the memory discards every outstanding read, because the walker reuses AXI IDs
from zero after reset. The ring keeps forwarding, and a request for this node
that arrives during the core reset, or whose crossing the reset cut, is
answered with status ``reset``. A ring reset alone clears the ring node and its
half of the crossing. Its cut request is lost and gets no response, and checks
go on.

The minimum length of each reset is set by the slower clock. The ring side must
see a core reset through its two-stage synchronizer and then let the
three-stage toggle synchronizer settle to its reset value, which takes 5
``ring_clk`` cycles, plus one for the unknown phase between the clocks. That is
6 ``ring_clk`` cycles, or 30 ns. The same 30 ns is 31.8 ``clk`` cycles, so the
core side needs 32 ``clk`` cycles (30.2 ns), which also covers the core's own
synchronizer and reset pipeline. Each reset must therefore be held low for at
least 6 ``ring_clk`` and 32 ``clk`` cycles. Counting the stages as built, a
core reset needs about 22 ``clk`` cycles of those 32. In ``shift`` mode both
clocks run at 10 ns, so the 32 ``clk`` cycles bind (320 ns).

While the logic behind a port is in reset, the port accepts nothing:
``chkN_req_ready`` and ``inv_req_ready`` are low. The walker's reset comes
through the synchronizer and the pipeline, 4 to 5 cycles after ``rst_n``
falls, and a read issued in that window could be answered after release on
an ID that the walker has reused. The top therefore gates ``axi_arvalid``
with ``rst_n`` itself, so the AXI4 port issues nothing while ``rst_n`` is low.
The path from ``rst_n`` to ``axi_arvalid`` keeps the one-period bound of the
reset ports, less the AXI4 output budget.

Back-pressure and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

``chk_req_ready`` comes from a register and is decided one cycle ahead. The
internal operations take the next S0 slot in a fixed order: an install write,
then the oldest resolved miss as a VERDICT operation, then an install's tag
read. A new check gets the slot only when none of them wants it, and when the
free verdict slots (queue entries and an empty S3), the free pending entries
and the free line entries each exceed the checks that will be in S0 to S2 plus
the VERDICT operations already issued. A VERDICT operation is issued only under
the same verdict-slot condition. Every check and every VERDICT that reaches S2
then finds room. With no misses, no installs and ``chk_vrd_ready`` high, the
slice accepts a check every cycle.

``chk_vrd_ready`` held low fills the verdict queue, and the credits then stop
acceptance before any check could be stranded. ``miss_ready``,
``walk_req_ready`` and ``inv_cmd_ready`` back-pressure their senders through
output registers. The walker's fill stream and ``bcast_*`` have no ready, so
every slice must take a beat in the cycle it arrives, which it does, because
beat handling needs no SRAM cycle. ``axi_rready`` falls when the walker's beat
buffer could not take the beat in its port register and one more, counted from
registered state.

Clocks, resets, modes and scan
------------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Enters at
   * - ``clk``
     - 943 ps
     - 10 ns
     - south edge, between the chk1 and invalidation groups
   * - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - west edge

The modes are ``func`` (``scan_en`` 0), ``shift`` (``scan_en`` 1, both clocks at
100 MHz) and ``func_b0``, which is the functional mode of revision b0 with its
own port budgets. The setup uncertainty is 28 ps and the hold uncertainty 8 ps
in every mode. Setup is timed at SS, 0.63 V, 100 C and hold at SS and FF, with
5% derates early and late on cells and nets and 10% on the SRAMs, whose
Liberty views are typical only.

The ``clk`` pin feeds the clock root at the centre of the top strip, from which
the top's tree drives each partition's clock pin and the top's own flops. Port
budgets count from the mean clock arrival at the registers, so insertion delay
costs them nothing, but every register on a port path must arrive close to that
mean. The top's tree is therefore balanced so that the partitions' registers
and the top's own arrive together, and port registers sit on ungated branches.
The core skew across the hierarchy is at most 100 ps, measured flat.

Scan
~~~~

Every flop is a scan flop on a chain, and each chain stays in one clock domain.
The chains follow *Elsinore-GPC interface*, section "Test ports". They are
stitched by location after global placement, so that placement sees short
scan nets, and no chain ends on the first stage of a synchronizer. Once the
clock tree is built, the tree stage links every chain again in the tree's
own order, depth first from the clock port, so that a link leaves a clock
leaf only for a sibling or a near cousin and goes from the later leaf to the
earlier one. A link between leaves needs hold delay at FF for their skew and
for the derate on the clock paths they do not share, and a link inside a
leaf needs none. Each chain keeps its domain, its length and its last flop.
The lengths below are those stitched at the first placement, and each chain
shifts through in our scan shift simulation of every layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Domain
     - Flops a chain
   * - 0 to 7
     - slices 0 to 3, chains 2N and 2N+1 in slice N
     - ``clk``
     - 1,640
   * - 8, 9
     - walker
     - ``clk``
     - 1,768
   * - 10
     - the top's core registers
     - ``clk``
     - 1,496
   * - 11
     - the top's ring registers
     - ``ring_clk``
     - 165

Clock gating
~~~~~~~~~~~~

Register banks that share a load enable sit behind a ``gpc_clock_gate``
(pending entry payloads, line addresses, install queues, verdict queue entries,
walk slot payloads, the miss arbiter's buffers, the broadcast copies, the ring
payload registers and the register file). ``scan_en`` forces every gate open.
Payload registers need no reset, and every valid or control bit has one. Port
registers are never gated. They include the walker's AR and fill registers and
the invalidation engine's range register, which load through an enable.

Floorplan
---------

Outline
~~~~~~~

The die is a rectangle of about 2.5:1 with its long edge south. From south to
north it has a port corridor, a row of partitions and a strip for the top's own
logic. The row holds, west to east, slice 0, slice 1, the walker, slice 2 and
slice 3, so each slice sits above its own check pins and the walker above the
a0 invalidation and AXI4 pins.

We size the partitions at 54% utilization (cells and macros over the core
area). The first sizing below used the architecture's estimate of 0.12
um\ :sup:`2` a cell, and every figure in it is an estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Slice content
     - 21,000 x 0.12 + 3 x (16.72 x 42.0)
     - 4,630 um\ :sup:`2`
   * - Slice area
     - 4,630 / 0.54
     - 8,570 um\ :sup:`2`, about 71 x 120 um
   * - Walker content
     - 20,000 x 0.12 + 2 x (16.72 x 21.6)
     - 3,120 um\ :sup:`2`
   * - Walker area
     - 3,120 / 0.54
     - 5,780 um\ :sup:`2`, about 48 x 120 um
   * - Row width
     - 4 x 71 + 48 + 4 channels x 10 + 2 x 3 margin
     - 378 um
   * - Die height
     - 12 corridor + 120 row + 20 strip
     - 152 um
   * - Die
     -
     - about 380 x 152 um (2.5:1)

The flow computes the partition outlines from the synthesized cell area and
macro area of each level, at the same 54%, and writes the result to its
floorplan report.

Measured sizes
~~~~~~~~~~~~~~

The first synthesis and placement at ``PENDING_ENTRIES`` = 14 gave the figures
below (run records "Sizing run: PENDING_ENTRIES" and "First placement of every
level", with the floorplan report of each level). Cell area is that of the
synthesized netlist. The SRAMs have typical-only views, so the timing of these
runs is an estimate, but the sizes are not.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Cell area (um\ :sup:`2`)
     - Macro area (um\ :sup:`2`)
     - Outline (um)
     - Utilization at floorplan
     - Placed cells
   * - ``gpc_slice``
     - 23,631
     - 3,196
     - 2,107
     - 79.1 x 134.5
     - 0.530
     - 23,474
   * - ``gpc_walker``
     - 19,438
     - 2,805
     - 722
     - 52.7 x 134.5
     - 0.536
     - 19,126
   * - ``gpc_top``
     - 5,323
     -
     -
     - 422.5 x 166.9
     -
     - 5,740

The mean cell is 0.135 um\ :sup:`2` in the slice and 0.144 um\ :sup:`2` in the
walker, larger than the estimate, and the top has fewer than half of its
estimated cells. The row height is chosen for a 2.5:1 die, which makes it
134.5 um rather than 120 um. A slice must then be 75.5 um wide for its area,
but its three SRAMs, their halos and the compare column need 76.5 um, so the
macros set its width. The walker is set by its area.

The die is 422.5 x 166.9 um (2.53:1). It has a corridor of 12.15 um, the row of
134.46 um and a strip of 20.25 um, with channels of 10.8 um and an edge margin
of 5.2 um. From the west, slice 0 starts at 5.2 um, slice 1 at 95.0 um, the
walker at 184.9 um, slice 2 at 248.4 um and slice 3 at 338.3 um.

Inside the partitions
~~~~~~~~~~~~~~~~~~~~~

A slice has its check pins on its south edge and every other signal pin
(``bcast_*``, ``miss_*``, ``inv_done``, ``cfg_enable``, clock, reset and scan)
on its north edge, where the top strip drives them. The three SRAMs stand along
the south edge, next to the request registers. From the west come way 0,
mirrored so that its pins face east, the compare column (16 um wide), and then
the tag SRAM and way 1, both with their pins facing west. The gap between the
tag SRAM and way 1 carries only way 1's pin wires and has no rows. The check
pins sit over the compare column, 79 pins at 0.203 um, and the north pins are
spread evenly over the whole edge. The pending-check buffer, miss queue and
beat register fill the north, beside the ``bcast_*`` and ``miss_*`` pins.

The walker has its two SRAMs mirrored one above the other at mid-height on its
west edge, pins facing the lookup logic to the east. Side by side across a
column they would set the walker's width, and its utilization would start well
below the target. The AXI4 logic sits below them, and the intake and fill logic
above. The AXI4 pins are on the south edge. ``fill_*``, ``walk_req_*``,
``inv_cmd_*``, ``inv_done``, ``cfg_*``, clock, reset and scan are on the north
edge, 340 pins at 0.143 um (three M5 tracks), which makes it the densest
partition edge. Partition pins are on M5.

South pins
~~~~~~~~~~

The south edge carries 620 bus pins plus ``clk`` and ``rst_n``: four check
groups of 79 (66 request and 13 verdict), the invalidation group of 84 and the
AXI4 group of 220. Their order is given in *Elsinore-GPC interface*, section
"South pin order". The pins are on M5, whose pitch is 0.048 um.

Each check pin and each AXI4 pin is placed straight below the partition pin of
its net, so those wires run north through the corridor without a turn. A check
group is therefore 15.8 um wide under its slice, and the AXI4 group takes 48.5
um under the walker at 0.22 um a pin. The invalidation group feeds the engine
in the top strip rather than a partition, so it is packed at three M5 tracks
(0.144 um, 12.1 um in all) against the west end of the AXI4 group, with
``clk`` and ``rst_n`` just west of it. They rise through the channel between
slice 1 and the walker.

The east end keeps 48.6 um free in a0. The b0 AXI4 group at four M5 tracks
(0.192 um) needs 42 um of it.

The west edge carries ``ring_in_*``, ``ring_out_*``, ``ring_clk``,
``ring_rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` (45 pins) on M6,
0.384 um apart from its north end down, beside the ring node in the strip.
North and east carry none.

Corridor and channels
~~~~~~~~~~~~~~~~~~~~~

The 12.15 um corridor has 253 horizontal M4 tracks and 189 horizontal M6
tracks. The b0 AXI4 run needs 220 of them, half of the total, before power.
The top places its own cells only in the corridor and the strip. Its ports get
no buffers from the a0 flow, because every south pin that meets a partition
lies right below its partition pin.

The channels between partitions are 10.8 um wide (at most 12 um), with 300 M3,
225 M5 and 168 M7 vertical tracks each, and their rows are cut, so they carry
wires alone. The busiest is the channel between slice 1 and the walker, which
takes ``clk``, ``rst_n`` and the 84 invalidation signals north to the strip.
The top may also route over the partitions on M7, which they leave free.

A wire that crosses the row is about 140 um long and can't be repeated on
the way. On M3 such a net reached 450 ps of slew (limit 320) from a strong
driver, and on M5 still 335 ps, so the top closes M2 to M6 in the channels
and the edge columns, reaching 1 um into each partition, whose outer tracks
its own obstructions leave free. Every crossing then runs on M7, with a third
less resistance than M5. That leaves the channels 168 M7 tracks each, less
the top's straps, and the M7 tracks over the partitions besides.

The b0 reservation
~~~~~~~~~~~~~~~~~~

In b0 the AXI4 group moves to the east end, so its wires run along the corridor
under slices 2 and 3 to the walker's south edge. On the measured die that is
about 185 um, from the group's centre near 397 um to the walker's centre near
211 um (170 um on the first estimate). The a0 floorplan keeps
the corridor's rows from the walker's east edge to the east end of the die free
of the top's cells by a soft placement blockage, which still admits the cells
that timing repair must put there. In b0 this area takes the repeaters of the
moved group. The area is ample, so the binding limit is the instance count of
the ECO, which is planned in the section "ECO plan for b0".

Power grid and IR drop
----------------------

The partitions have M1 and M2 followpin rails and straps on M5 and M6, with
their supply pins brought out on M6. The SRAMs' supply pins on M4 join the M5
straps. The top has the same rails and straps plus M7 for its own cells, and a
mesh on M8 and M9 that feeds everything. It joins the partitions' M6 pins from
M7. Power enters the block only at the top's M9 mesh.

The static IR limit is 3% of the supply on each rail. It is shared as 2.0% for
the top and 1.0% for each partition. The two drops add, because a partition
cell draws its current first through the top's mesh down to the partition's M6
pins, and then through the partition's own grid to its rail. The partition is
analysed from its pins and the top from its M9 feed to those pins, so the
cell's total drop is the sum. At 0.7 V this is 14 mV for the top and 7 mV for
each partition.

The top's grid has M7 straps of 0.544 um at 8.64 um and M8 and M9 straps of
1.6 um, a VSS and a VDD strap 2 um apart in each pair, with a pair every
21.6 um. M9 runs north. pdngen's own V6 arrays put the cuts 34 nm apart, and
the kit's deck asks for 45 nm, so the M6 to M7 arrays (in the partitions'
macro grid too) are drawn at a cut pitch of 78 nm. That leaves 46 nm between
cuts and 28 cuts at each crossing. The V7 arrays keep pdngen's own pitch, and
V8 is drawn at 114 nm.

.. list-table::
   :header-rows: 1

   * - M6 to M7 cut pitch
     - Cuts a crossing
     - V6.S.1-2-3 markers on the top's grid
   * - pdngen's own (66 nm)
     - 32
     - 189,122
   * - 78 nm
     - 28
     - 0
   * - 340 x 80 nm
     - 6
     - 0

Power reaches the die through bumps on the M9 mesh. The bumps form a
checkerboard of VDD and VSS with 16 um pads, 43.2 um apart east to west (two
strap pairs) and 27 um apart north to south, so the nearest bumps of one
supply are 51 um apart on the diagonal. Each pad is centred on a strap pair
and feeds its own supply's strap. The die has 9 columns and 6 rows, which is
27 bumps for each supply. Sign-off feeds each supply at points 2 um apart
along its strap under every pad, rather than at one point a bump, because M9
is thin (0.4 ohm a square) and a single point overstates the drop near the
bump. The points are computed from the die and the M9 straps by the bump
plan script, which writes them to the top's bump file.

A grid of this kind, with bumps of one supply 50 um apart and feed points
under 16 um pads, showed a drop of 1.3% at 1.6 W/mm\ :sup:`2`. Our bumps serve
2,330 um\ :sup:`2` each against 2,500 um\ :sup:`2` there, so we expect about
0.75% for each W/mm\ :sup:`2`. The top's limit of 2.0% then holds up to about
2.6 W/mm\ :sup:`2`, or 180 mW on the die of 0.0705 mm\ :sup:`2`. The SRAMs
alone give 0.57 W/mm\ :sup:`2`. The power of the cells is not known yet, so
this estimate is rough and must be confirmed by the drop analysis. If the drop
is too large, the rows can be set closer first.

For the analysis each 256x64 SRAM counts 3 mW and each 128x64 SRAM 2 mW, which
is 9 mW in each slice, 4 mW in the walker and 40 mW for the block. The standard
cells' power comes from the ``+test=workload`` activity on the final netlists.
On the fifth-pass layouts sign-off measured a worst static drop of 1.84% in
the top (110.6 mW), 0.33% in the slice and 0.26% in the walker (run record
"Fifth pass", *Elsinore-GPC integration notes*). Sign-off adds the SRAM power
above to each SRAM model's own, so the top's figure counts up to 40 mW more
than the block draws.

Timing budgets
--------------

Top ports
~~~~~~~~~

Budgets are outside delays as a share of the period, counted from the mean clock
arrival. What is left inside is the period less the outside delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - a0 (``func``)
     - b0 (``func_b0``)
     - Left inside, a0 / b0
   * - ``chk*``
     - 40% (377 ps)
     - 50% (472 ps)
     - 538 / 443 ps
   * - ``inv_*``
     - 40% (377 ps)
     - 40% (377 ps)
     - 538 ps
   * - ``axi_*``
     - 45% (424 ps)
     - 55% (519 ps)
     - 491 / 396 ps
   * - ``ring_*``
     - 35% of 5 ns (1,750 ps)
     - 35% of 5 ns
     - 3,222 ps
   * - every port in ``shift``
     - 40% of 10 ns
     -
     - 5,972 ps

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 5 fF.
``rst_n`` and ``ring_rst_n`` are asynchronous. Their paths into the
synchronizers, and the register crossing between the two clocks, are bounded
by a maximum delay with a written reason instead of a port budget.

Partition ports
~~~~~~~~~~~~~~~

Partition budgets are set for the harder revision from the start, so b0 needs
no change inside the partitions. A partition port may use at most 30% of the
period (283 ps) inside, so its outside delay is 70% (660 ps). The partition's
own constraints charge the uncertainty too, which leaves 943 - 660 - 28 =
255 ps for the logic behind the pin. Counting each partition at its full 30%,
a path between two partition registers leaves the top at least
943 - 2 x 283 - 28 = 349 ps for its wires and buffers. In the present design no
signal runs straight between partitions (every one passes a top register), so
the top's share of a partition-to-top path is 943 - 283 - 28 = 632 ps.

The slices' check ports use the same 70%. In b0 this covers the 472 ps outside
and leaves 660 - 472 = 188 ps for the wire through the corridor, because each
slice sits right above its pins.

The walker's AXI4 inputs take the flop's setup inside, with a buffer and the
hold delay that a flop at the pin needs, 20% in all. Their outside delay is 80%
(755 ps), which leaves 943 - 755 - 28 = 160 ps inside. In b0 the top then has
943 - 519 - 28 - 160 = 236 ps for the corridor run, which the architecture
estimates at about 125 ps for 170 um (about 185 um on the measured die, see
"The b0 reservation"). The AXI4 outputs take 84% outside (792 ps), which
leaves 943 - 792 - 28 = 123 ps inside and 943 - 519 - 28 - 123 = 273 ps for
the top's run. They keep less inside than the inputs because they need no
hold delay, and the top's b0 run from them to the east end took 258 ps, more
than the 236 ps that 80% would leave it (run record "Release 1.1: hold and
scan shift buffers recovered at their causes", section "The walker's AXI4
output budget"). In ``shift`` every partition port takes 40% of 10 ns, as at
the top.

``rst_n`` of each partition comes from the copy of the top's last reset stage
that the top keeps for that partition alone (interface, "Clocks and resets").
The top's side of that path is the copy's clock-to-output and its wire to the
pin, so the partition input takes only 30% (283 ps) outside, and the
partition's fanout to all of its registers takes the other 70%. The top's
flat timing checks the copies' wires.

The AXI4 ports have no port buffer (the ECO stage gives one to
``axi_arready``, which meets logic), and their registers are placed at the
pins, so that the flops get the whole inside share (run record "First
placement of every level"). The R inputs need their 20% at SS, because the
flop's setup and hold times, both uncertainties and the derate on the clock
insertion take most of a smaller window, and ``rst_n`` of a partition needs
its 70% inside for the fanout to every register (run record "Clock tree and
routing of the partitions"). The b0 port paths were first timed in
``func_b0`` at the trial placement (run record "b0 AXI4 pin move on the a0
placement").

Critical paths
~~~~~~~~~~~~~~

Four paths inside the partitions are known to be tight, and the fabric's
ordering rules fix the first and third, so pipelining cannot remove them.

- SRAM read to tag compare and way select. The SRAM's clock-to-output of
  218 ps, derated by 10%, leaves 943 - 240 - 28 = 675 ps for the compare, the
  field select, the world check and the S1 register's setup. The field select
  runs in parallel with the compare to keep this path short.
- The 128-bit fill broadcast to four slices. The top keeps one register copy
  beside each slice, so each copy drives only its own slice's pins.
- The single-cycle coalescing loop (line compare, free-entry pick, write).
  With 7 line entries it is a 7-way 33-bit compare and a 7-bit priority pick.
- The invalidation range compare against every pending check. The slice does
  it in one cycle, and the walker spreads its own compare over eight.

With global-route parasitics at placement, the worst paths were elsewhere:
the walker's slot phase to ``u_issue.address_base``, the slice's line entries
to the install capture, and at the top the event counters in ``u_regs``, whose
inputs come from all four check channels across the die. After the clock tree
the slice's install capture clock gate missed its gating check by 38 ps at
global route,
because the tree builder puts the gate at the root of its own subtree. These
come from the two run records above and are not final.

Vt rule
-------

LVT is the main flavour, and SLVT is meant only for paths that need it. At
most 28% of the cells may be SLVT, counted over placed standard cells at each
level and over the whole block by our own script. At the first placement the
share was 1.7% in the slice, 2.9% in the walker, under 0.1% at the top and
1.8% over the block. The share after routing is not measured yet.

Sizing parameter
----------------

``PENDING_ENTRIES`` sets the pending-check buffer of each slice (8 to 24
allowed) and, through ``LINE_ENTRIES = PENDING_ENTRIES/2``, the miss queue, so
miss overlap scales with it. It must be even. It lives in the project's package
and is not overridden by any instance.

The block's size is signoff's ``placed_cells`` (standard cells without fill,
decap or tap), counted four times for the slice, plus the walker and the top,
with the 14 SRAMs apart. The plan was 116,000, which the first estimates reach
exactly at 16 entries. The parameter is set once, from the first synthesis of
each level and the placed-to-synthesized ratio of the trial placement, to the
even value that brings the total nearest 116,000. Nothing is padded or cut to
reach it.

The trial placement placed 0.99 cells for each synthesized cell, and the
projected totals were 124,400 at 16 entries, 118,500 at 14 and 110,800 at 12.
``PENDING_ENTRIES`` is therefore 14, with 7 line entries. Placed at 14, the
block counts 118,762 cells. One entry costs about 750 placed cells in a slice,
not the 475 first estimated, mostly for its 40-bit range compare and field
select (run record "Sizing run: PENDING_ENTRIES").

The count grows after placement, by the clock trees and by hold repair, and
the planned size is therefore the routed one. The third pass routed 129,780
cells (8,112 in the top, 25,051 in each slice and 21,464 in the walker), so
the plan is 130,000 routed cells, 12% over the requirements' estimate of
116,000. The targets script holds the routed total to within 5% of 130,000
and prints the estimate beside it. ``PENDING_ENTRIES`` stays at 14, since 12
would miss the estimate by more at placement and the routed figure follows
the placed one.

From placement to the routed database (``scripts/cell_growth.tcl``, run by
``make own-checks``), release 1.0 against release 1.1 (clean build of
2026-12-27 at 43c1ba3):

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Routed
     - Clock tree cells
     - Hold buffers, functional
     - Hold buffers, scan shift
   * - gpc_slice, 1.0
     - 23,010
     - 24,948
     - 469
     - 715
     - 617
   * - gpc_slice, 1.1
     - 23,010
     - 23,882
     - 469
     - 253
     - 3
   * - gpc_walker, 1.0
     - 18,417
     - 21,518
     - 617
     - 1,236
     - 971
   * - gpc_walker, 1.1
     - 18,403
     - 20,058
     - 599
     - 774
     - 7
   * - gpc_top, 1.0
     - 6,043
     - 10,163
     - 694
     - 959
     - 1,638
   * - gpc_top, 1.1
     - 6,030
     - 8,040
     - 463
     - 669
     - 4

Release 1.0 routed 131,473 cells in all, 1.1% over the plan. Most of its
growth was hold buffers, for three reasons. The chains were stitched by
location before the tree, so about half of all scan links (1,739 of 3,278
in the slice) joined flops on different clock leaves, and almost every scan
hold buffer sat on such a link (481 of 483 in the slice). Hold repair used
only BUFx2, about a third of the delay of the kit's hold cell HB4xp67 for
the same area. And the top repaired hold to 18 ps everywhere, because the
partitions' timing models read hold into the partitions up to 17 ps better
than flat timing.

The release 1.1 flow links the chains again in the clock tree's order once
the tree is built (section "Scan"), repairs hold with the hold cells before
BUFx2, and writes partition models with the derate and the clock pin's
slew, so the top repairs to the flow's 6 ps. Release 1.1 routes 123,626 cells
(4.9% under the plan of 130,000, inside the targets script's 5%) with
2,478 hold buffers in all, against 10,132 in release 1.0 (run record
"Release 1.1: hold and scan shift buffers recovered at their causes",
section "Clean build of release 1.1"). The plan's figure of 130,000 is
kept as the sizing figure, so a further recovery of about 500 cells would
need it revised. The remaining hold buffers mostly serve input ports, whose
budgets allow a minimum input delay of 0, and links between registers on
different leaves.

Verification plan
-----------------

The specification and a Python reference model come before the RTL. The model
decodes the GPT, gives the verdict of a check for a table image, checks the
invalidation ordering rule over an event trace, and encodes ring packets. It
generates the case file for ``+test=random``.

The self-checking testbench works at the top level and tests the partitions
where they stand. Every accepted check must get exactly one verdict with the
expected result and ID within a bounded time. The AXI4 memory model has random
back-pressure, random latency, interleaving between IDs, error injection by
address, and discards every outstanding read at ``rst_n``. In ``+test=reset_core``
it also keeps ``axi_arready`` high through a run of core resets, and answers
any read that it takes with ``rst_n`` low after the release, ahead of the next
read on its ID. The port monitor fails every AR transfer at a ``clk`` edge at
which ``rst_n`` is low. All ten runs pass (``make bench``). Built as sign-off
builds it, they took 29 to 31 s together on a machine running nothing else
with the bench of release 1.0.1 (runs/release_1.0.1.rst); ``reset_core`` has
since grown from 35,129 to 40,051 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - Sustained hits on all four channels. Prints ``hit_checks_per_kcycle``
       (goal at least 4,000, measured 4,000) and ``hit_latency_cycles`` (goal
       at most 6, measured 4), and gives the activity for power.
   * - ``+test=miss``
     - Misses and coalescing on one line, timed against each fill beat, in one
       slice and across slices. Replacement and range clearing in every set
       of every slice and both ways of every walk-cache set. Range clears
       over every group of 16 slice-cache sets and through both bounds of a
       wrapping range, LRU order, valid bits and every tag bit in every
       walk-cache set, a range of over 2^21 gigabytes and one that wraps from
       set 127 to set 0, a merge on every walk slot, and a check meeting each
       fill beat in S0, S1 and S2 for every field and slice.
   * - ``+test=backpressure``
     - Verdict back-pressure with full pending buffer and miss queue, misses
       inside a hit stream, walks per descriptor, pending entries taken out of
       index order and resolved by one beat, age pairs far apart, a second
       walk's beat reaching a resolved entry, and a new line taken as soon as
       the first of seven waiting line entries is freed
   * - ``+test=inv``
     - Invalidation under traffic and under verdict back-pressure, with
       installs queued and beats in flight, an out-of-range walk with a late
       level-0 read (at four seeds), two invalidations with a stale walk
       answered late, an empty range, an invalidation under a sustained hit
       stream, a line request swept around the walker's range compare, and
       one level-1 read per line entry with every walk slot busy. A live and
       a stale walk on every AXI ID, an older check in every pending entry
       and verdict-queue slot, held later verdicts that must not hold the
       acknowledgement, marks on all seven line entries of two slices, and
       the only older check waiting behind a full walker
   * - ``+test=axi``
     - Level-0 and level-1 read errors, ``arready`` and ``rvalid``
       back-pressure, interleaved IDs, long latency, a uniform fill beside a
       stream of level-1 beats, the walker's rate on walk-cache hits, and
       every check answered within 1,500 cycles under a 3,000-cycle read
       stream with ``arready`` high one cycle in five, and within 2,000
       cycles beside a walk held for a whole stream. Eight level-0 beats back
       to back into the walk cache's install queue while lookups and other
       beats go on, uniform fills and level-1 beats taking turns from both
       sides
   * - ``+test=ring``
     - Every register, an unmapped address, back-to-back requests, passing
       packets while a response is sent, and a passing packet on every flit
       of a response started on an idle ring. Every GPT base bit set and
       cleared, and an error fill next to a walk-cache hit
   * - ``+test=reset_core``
     - ``rst_n`` alone at its minimum length, from random start states in
       mid-traffic and in each cycle of a register transfer, requests in the
       first cycle after, and a level-1 burst held across ``rst_n`` (with the
       memory that keeps its reads, a release fault). Sixteen core resets in
       a stream of misses with ``axi_arready`` held high, where a read taken
       with ``rst_n`` low would be answered after the release (with
       ``axi_arvalid`` ungated, a release fault)
   * - ``+test=reset_ring``
     - ``ring_rst_n`` alone, the same cases
   * - ``+test=reset_both``
     - Both resets together, the same cases
   * - ``+test=random``
     - Mixed traffic from the reference model's case file, every verdict
       compared with the model

Before the RTL, two Murphi models checked the protocol (``make model``, outside
CI). One covers the messages between slices, top and walker, with the walk
cache and two table versions. The other steps the slice pipeline cycle by cycle
with all its tables. Both finish without error. Their sizes, the rules they
forced and what they leave out are given in the protocol models document. The
rule that a pending entry never outlives its line entry has no assertion of its
own in the RTL, and the testbench sees a breach only as a missing verdict.

Our own scripts cover what the sign-off command does not: a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset (``make xcheck``), flat timing and core skew
across the hierarchy, the slew on clock paths, the Vt mix, the cell total,
utilization, channel widths and the outline. Each of them is shown to fail on a
damaged input. A CI script holds the placed design and the flow's settings to
the floorplan and scan targets. The ECO's disturbance is counted by the b0 ECO
script and by sign-off's frozen check. Everything else, from the bench on RTL
and netlists to DRC and LVS, is checked by ``signoff`` at each level. Every
level of both revisions has passed it (run record "Fifth pass").

ECO plan for b0
---------------

The RTL of all three levels was frozen at commit b6bbf48, after the slice's
pipeline checks were made to wait for the first reset. The top's RTL changed
once since, at fa6c047, where ``axi_arvalid`` is gated by ``rst_n`` (section
"Resets"), and every level was laid out again from it. The b0 ECO
starts from the RTL as it stands and the a0 databases that make builds from
it.

In b0 the AXI4 group moves to the east end of the south edge in the same order,
its budgets rise to 55% and the check channels' to 50%. The a0 RTL and scripts
stay as they are, so make rebuilds the a0 database, and the ECO is a script on
that database for each level that changes.

At the top the script moves the AXI4 pins to the reserved east end, buffers
the run to the walker's south edge in the reserved corridor rows, then
routes the changed nets and repairs timing in ``func_b0``. The partitions
already meet the b0 budgets, so they are expected to pass unchanged and are
signed off again as they are.

The clock tree's cells and places, every flop's leaf and all logic stay frozen,
and no flop is added. At most 5% of each level's standard-cell instances may be
added, resized or moved. The routed a0 top has 10,163 cells, so that is about
500. The a0 top buffers every port beside its pin. Moving the 199 buffered
AXI4 pins' buffers with them would use almost half of that before any
repeater, so the buffers stay beside the walker and each moved pin gets one
new repeater beside it. On the routed top one repeater was not enough for
the inputs: the a0 hold buffers behind them are removed, and the long net of
each input with less than 25 ps of slack gets a second repeater halfway. The
b0 of record changed 2.5% of the top's cells (run record "Fifth pass").

Each level is proved equivalent to the frozen RTL and signed off again with its
own configuration, which has the same limits, a ``[frozen]`` table and the b0
targets. The ECO record shows the unchanged clock tree and the disturbance
count against the 5% limit.
