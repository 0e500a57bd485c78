Elsinore-GPC interface
======================

Elsinore-GPC checks every request of one memory-side fabric port against the
granule protection table (GPT). A requester sends a physical address, its world
and an ID on one of four check channels, and gets back allow or fault with the
same ID. This page specifies what is seen at the ports and registers, fully
enough to build a testbench from it. The internal partition ports are given at
the end for integration.

All signals are active high unless the name ends in ``_n``. Every channel with
``valid`` and ``ready`` transfers in a cycle where both are high, and a sender
holds ``valid`` and its payload until that cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 943 ps (1.06 GHz). Every port except the ring and
       ``ring_rst_n`` is sampled on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks. Synchronised
       inside, so it takes effect 4 to 5 ``clk`` cycles after it falls.
   * - ``ring_clk``
     - in
     - Register ring clock, 5 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous to both clocks. Synchronised
       inside, so it takes effect 2 to 3 ``ring_clk`` cycles after it falls.

Each reset must be held low for at least 6 ``ring_clk`` cycles and at least 32
``clk`` cycles, whichever is longer (30.2 ns at the nominal clocks). This covers
the two-stage synchroniser of each reset in its own clock, the synchroniser
that carries it into the other clock, the core's reset pipeline of 4 cycles and
the three-stage toggle synchronisers of the register crossing, which must
settle to their reset value on both sides before either side leaves reset.

``rst_n`` resets the fabric's side of the core ports as well. The memory system
behind the AXI4 read port must discard every read that is outstanding when
``rst_n`` is asserted, and must not return a beat for it after release,
because the walker reuses AXI IDs from zero after reset. A check or
invalidation that was accepted before the reset gets no answer.

While the logic behind a port is in reset, the port accepts nothing:
``chkN_req_ready`` and ``inv_req_ready`` are low, and no verdict,
acknowledgement or ring response from before the reset is delivered. Because
the resets act through synchronisers, a check or invalidation channel can
still accept a transfer in the 4 to 5 ``clk`` cycles after ``rst_n`` falls.
Such a transfer is dropped with the rest.

``axi_arvalid`` is gated by ``rst_n`` itself, so it is low at every ``clk``
edge at which ``rst_n`` is low, and no AR transfer completes while the AXI4
port is in reset. Since ``rst_n`` is asynchronous, an edge less than one
``clk`` period after its fall may still see ``axi_arvalid`` high. A read
accepted at that edge counts as outstanding at the assertion. The core ports come out of reset at most 8 ``clk``
cycles after ``rst_n`` rises. A request presented in the first cycle after
release simply waits for its ready.

The ring has no ready. The ring node leaves reset 2 to 3 ``ring_clk`` cycles
after ``ring_rst_n`` rises, and a packet whose first flit arrives before that
is dropped whole, up to the next idle cycle. The ring's controller, which is
reset by the same ``ring_rst_n``, must send nothing for 4 ``ring_clk`` cycles
after release. The ring side sees the core leave reset between about 8 and 20
ns after ``rst_n`` rises (at least 3 ``clk`` plus 1 ``ring_clk`` cycle, and at
most 5 ``clk`` plus 3 ``ring_clk`` cycles when both synchronisers resolve
late), and until then it answers requests for this node with status
``reset``. A request that arrives between those times may get either status.

A reset of one domain alone leaves the other running:

- ``rst_n`` alone: every check, walk and invalidation in flight is dropped and
  the registers return to their reset values. The ring keeps forwarding
  packets. A register request addressed to this node while the core is in
  reset, and a request whose crossing was cut by the reset, is answered with
  status ``reset``.
- ``ring_rst_n`` alone: the ring node and its half of the crossing are cleared.
  A register request cut by it gets no response. Checks, walks and
  invalidations carry on, and no register is written by the cut request after
  the reset.

Check channels
--------------

There are four independent check channels, ``chk0`` to ``chk3``. Channel N is
served by check slice N.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``chkN_req_valid``
     - in
     - 1
     - Check request valid
   * - ``chkN_req_ready``
     - out
     - 1
     - Slice can accept a check
   * - ``chkN_req_addr``
     - in
     - 52
     - Physical address to check. Only bits 51 to 12 (the granule) are used.
   * - ``chkN_req_world``
     - in
     - 2
     - Requester world: 0 secure, 1 non-secure, 2 root, 3 realm
   * - ``chkN_req_id``
     - in
     - 10
     - Request ID, returned with the verdict
   * - ``chkN_vrd_valid``
     - out
     - 1
     - Verdict valid
   * - ``chkN_vrd_ready``
     - in
     - 1
     - Receiver takes the verdict
   * - ``chkN_vrd_allow``
     - out
     - 1
     - 1 allow, 0 fault
   * - ``chkN_vrd_id``
     - out
     - 10
     - ID of the check that this verdict answers

Every accepted check gets exactly one verdict on the same channel. Verdicts can
leave out of acceptance order, and the receiver matches them by ID. An ID may
be reused once its verdict has been taken. Two checks in flight with the same
ID on one channel are allowed, and their verdicts are then told apart by
nothing but order, which is free.

Timing. The cycle in which a check is accepted is cycle 0. A check that hits in
the slice's descriptor cache, with ``chkN_vrd_ready`` held high and no resolved
miss waiting, has its verdict valid in cycle 4. The specification's limit is
6. With every check a hit and ``chkN_vrd_ready`` high, each slice accepts one
check every cycle.

``chkN_req_ready`` is driven by a register. It is low while the slice could not
hold one more check (verdict queue slots, pending-check entries or miss queue
line entries), and for single cycles when a resolved miss or a cache fill needs
the lookup pipeline.

Verdict. With the unit enabled (``CTRL.enable`` = 1), a check is allowed when
the GPI of its granule is ``0xF`` (all access) or equals ``0x8 + world``.
Every other GPI faults, as does every granule at or above the protected size
and every granule whose table read returned an AXI4 error. With the unit
disabled, every check is allowed without a table read.

Invalidation channel
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``inv_req_valid``
     - in
     - 1
     - Range invalidation request
   * - ``inv_req_ready``
     - out
     - 1
     - The engine is idle and takes the request
   * - ``inv_req_base``
     - in
     - 40
     - First granule of the range (PA[51:12])
   * - ``inv_req_last``
     - in
     - 40
     - Last granule of the range, inclusive. ``last`` below ``base`` is an
       empty range, which is acknowledged without effect on ordering.
   * - ``inv_ack_valid``
     - out
     - 1
     - The invalidation is complete
   * - ``inv_ack_ready``
     - in
     - 1
     - Receiver takes the acknowledgement

One invalidation is handled at a time. ``inv_req_ready`` stays low from
acceptance until the acknowledgement has been taken.

The acknowledgement means two things. Every check that was accepted before the
invalidation was accepted, and whose granule lies in the range, has had its
verdict taken. And every check accepted after the acknowledgement was taken
uses GPT contents read after the invalidation was accepted, for every granule
in the range. A table read counts as made at its AR transfer, so a read whose
AR transfer is in the cycle of the acceptance or later is after it. Checks
accepted between the two may see either old or new contents. Software changes
the table, then invalidates the changed range.

Checks outside the range are not ordered by an invalidation. The engine may
wait for some of them anyway (for example every check that was in a slice's
lookup pipeline when the invalidation arrived), so the time to the
acknowledgement is not bounded by the range alone.

AXI4 read port
--------------

The walker reads the GPT through an AXI4 read port with 128-bit data. Write
channels are absent.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Value or meaning
   * - ``axi_arvalid``
     - out
     - 1
     -
   * - ``axi_arready``
     - in
     - 1
     -
   * - ``axi_araddr``
     - out
     - 52
     - Byte address
   * - ``axi_arid``
     - out
     - 4
     - Walk number, 0 to 15. One read per ID is outstanding at a time.
   * - ``axi_arlen``
     - out
     - 8
     - 0 for a level-0 read, 3 for a level-1 line
   * - ``axi_arsize``
     - out
     - 3
     - 3 (8 bytes) for level 0, 4 (16 bytes) for level 1
   * - ``axi_arburst``
     - out
     - 2
     - 1 (INCR)
   * - ``axi_arlock``
     - out
     - 1
     - 0
   * - ``axi_arcache``
     - out
     - 4
     - 4'b0010 (normal, non-cacheable, non-bufferable)
   * - ``axi_arprot``
     - out
     - 3
     - 3'b001 (privileged, secure, data)
   * - ``axi_arqos``
     - out
     - 4
     - 0
   * - ``axi_rvalid``
     - in
     - 1
     -
   * - ``axi_rready``
     - out
     - 1
     - Driven by a register. May be low when the walker's beat buffer is full.
   * - ``axi_rdata``
     - in
     - 128
     -
   * - ``axi_rid``
     - in
     - 4
     -
   * - ``axi_rresp``
     - in
     - 2
     - OKAY (0) or EXOKAY (1) is success. SLVERR (2) or DECERR (3) is an
       error for that beat.
   * - ``axi_rlast``
     - in
     - 1
     - Taken as given. The walker counts beats itself.

Beats of different IDs may interleave. Beats of one ID arrive in address order.

GPT formats
-----------

A granule is 4 KB, numbered by PA[51:12]. The table has two levels.

Level 0 is an array of 64-bit entries, one for each gigabyte, at
``GPT_BASE`` (a 4 KB-aligned byte address) plus ``PA[51:30] * 8``. The walker
reads one entry with a single 8-byte read. On the 128-bit bus the entry is in
bits 63:0 when address bit 3 is 0 and in bits 127:64 when it is 1.

.. list-table:: Level-0 entry
   :header-rows: 1

   * - Bits 3:0
     - Type
     - Other fields
   * - ``0001``
     - Block: one GPI for the whole gigabyte
     - Bits 7:4 hold the GPI
   * - ``0011``
     - Table: points to a level-1 table
     - Bits 51:12 hold the table's 4 KB-aligned base address PA[51:12]
   * - any other
     - Invalid: every granule of the gigabyte faults
     -

A level-1 table holds 16,384 descriptors of 64 bits, one for each 64 KB. The
descriptor of an address is at ``table base + PA[29:16] * 8``. Descriptor bits
``4*i+3`` to ``4*i`` hold the GPI of granule ``i`` = PA[15:12]. The walker
reads the whole 64-byte line that holds the descriptor (line address PA[51:19],
eight descriptors) as a burst of four 16-byte beats. Beat ``b`` holds
descriptors ``2b`` (bits 63:0) and ``2b+1`` (bits 127:64), so the beat and half
of an address are PA[18:17] and PA[16].

.. list-table:: GPI values
   :header-rows: 1

   * - GPI
     - Meaning
   * - ``0x0``
     - No access
   * - ``0x8``
     - Secure only (world 0)
   * - ``0x9``
     - Non-secure only (world 1)
   * - ``0xA``
     - Root only (world 2)
   * - ``0xB``
     - Realm only (world 3)
   * - ``0xF``
     - All access
   * - any other
     - Reserved, faults

The protected size is ``2^PPS`` bytes. A granule at or above it faults with no
table read.

Register ring
-------------

The register ring is a chain of nodes with one register stage each, clocked by
``ring_clk``. It carries 8-bit flits with a valid bit and has no ready.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``ring_in_valid``
     - in
     - 1
   * - ``ring_in_data``
     - in
     - 8
   * - ``ring_out_valid``
     - out
     - 1
   * - ``ring_out_data``
     - out
     - 8

A packet is six flits on consecutive cycles. Idle cycles may stand between
packets. A valid flit after an idle cycle always starts a packet.

.. list-table:: Packet flits
   :header-rows: 1

   * - Flit
     - Request
     - Response
   * - 0
     - Header: bit 7 = 0, bit 6 write, bits 5:4 = 0, bits 3:0 hop count
     - Header: bit 7 = 1, bit 6 write, bits 5:4 status, bits 3:0 = 0
   * - 1
     - Register address
     - Register address of the request
   * - 2 to 5
     - Write data, bits 7:0 first (ignored for a read)
     - Read data, bits 7:0 first (zero for a write or an error)

A node takes a request whose hop count is 0 and forwards every other request
with the hop count decreased by one. Responses pass every node unchanged, so
they reach the ring's controller at its input.

Status: 0 OK, 1 busy (a request of this node was still outstanding), 2 reset
(the core was in reset, or a reset cut the request), 3 no such register. A
request that meets both busy and reset is answered reset.

The node has one request outstanding at a time. A request for it that arrives
while one is outstanding, or while the core is in reset, is turned into a busy
or reset response in place, in the same ring slots. A request stays
outstanding until the last flit of its response is on ``ring_out_data``.

On an idle ring a response starts 7 or 8 ``ring_clk`` cycles after the last
flit of its request. Otherwise it starts at the first cycle after that in which
no packet is partly forwarded and the node's six-flit through-buffer is empty.
The buffer empties by one flit in each cycle without a passing flit. Packets
that arrive while the node is sending wait in that buffer, so passing traffic
is delayed by up to six cycles and never lost or mixed. Flits are never
reordered within the ring, but a response may overtake nothing: it leaves
after every flit that was already in the node.

A write takes effect in the core clock domain before its response leaves the
node. A read returns the register's value at one core clock edge between the
request's arrival and its response.

Registers
---------

Registers are 32 bits wide and live in the core clock domain. Addresses are
register numbers, not byte offsets. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x47504301
     - Block identification
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``enable``: 1 checks against the GPT, 0 allows every check
   * - 0x02
     - ``PPS``
     - RW
     - 52
     - Bits 5:0: protected size as a power of two in bytes, 32 to 52.
       Values outside are taken as 52 but read back as written.
   * - 0x03
     - ``GPT_BASE_LO``
     - RW
     - 0
     - Bits 31:0: GPT base address bits 43:12
   * - 0x04
     - ``GPT_BASE_HI``
     - RW
     - 0
     - Bits 7:0: GPT base address bits 51:44
   * - 0x05
     - ``FAULT_COUNT``
     - RO, write clears
     - 0
     - Fault verdicts taken, all channels, saturating
   * - 0x06
     - ``FAULT_LAST``
     - RO, write clears
     - 0
     - Last fault taken: bit 31 valid, bits 13:12 channel, bits 9:0 ID.
       With faults on several channels in one cycle, the highest channel
       is recorded.
   * - 0x08 to 0x0B
     - ``CHECK_COUNT0`` to ``3``
     - RO, write clears
     - 0
     - Verdicts taken on channel N, saturating
   * - 0x0C
     - ``WALK_COUNT``
     - RO, write clears
     - 0
     - Line requests sent to the walker, saturating
   * - 0x0D
     - ``INV_COUNT``
     - RO, write clears
     - 0
     - Acknowledgements taken, saturating

Any other address answers status 3 and changes nothing. A counter or
``FAULT_LAST`` includes a handshake from the second ``clk`` edge after it.

``CTRL``, ``PPS`` and the GPT base are static configuration. Software changes
them only while no check is in flight, and then invalidates the whole range
(``base`` 0, ``last`` all ones) before the next check. A check in flight across
such a change may see the old or the new setting, and across a change of
``GPT_BASE_LO`` and ``GPT_BASE_HI`` it may use the old or the new value of
each.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also forces every clock gate open.
   * - ``scan_in``
     - in
     - 12
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - Scan chain outputs

Chains 0 to 7 run through slices 0 to 3 (two each, slice N has chains 2N and
2N+1), chains 8 and 9 through the walker, chain 10 through the top's own
core-clock registers and chain 11 through its ring-clock registers. Each chain
stays in one clock domain. ``scan_en`` is 0 in functional operation. The RTL
ties ``scan_out`` low, and the chains are stitched in the layout.

Where requests meet
-------------------

Two checks on one line, in one slice. The first miss opens a line entry and
sends one line request. A second miss joins that entry while the entry has
received no fill beat and no invalidation has marked it. Otherwise it opens a
second line entry with a request of its own. Both get verdicts from the first
fill beat that holds their descriptor, whichever walk it comes from. The order
of their verdicts is free.

Two checks on one line, in different slices. Each slice sends its own request.
The walker joins the second request to the first walk while that walk has
forwarded no beat. Every slice sees every fill beat, so either walk can answer
either slice.

A check and a fill of its line. Counting the cycle of a level-1 beat's R
transfer as cycle 0, the beat is broadcast to the slices (``bcast_valid``) in
cycle 4 when nothing else waits in the walker. It is broadcast in cycle 10 at
the latest, behind at most three beats ahead of it in the walker's beat buffer,
uniform fills taking turns with those beats, and an invalidation command. The
time of a uniform fill's broadcast is free. A check accepted in the cycle of
the broadcast or earlier, and not answered by a cache hit, takes its verdict
from the beat holding its descriptor. Only descriptors that resolved a check
are installed, at most two from each beat, and an install can be dropped. A
later check hits if its cache read came after its own descriptor was installed
in its slice. Any other later check misses, as if the beat had not come, and
waits for another walk of the line. This includes a check whose cache read
falls between the broadcast and the install.

A fill and an invalidation. A walk that covers the range and was live in the
walker when the invalidation reached it delivers its fill marked stale. A stale
beat answers only checks accepted before the invalidation, and is never
installed in a cache. No walk that was live at an invalidation installs its
level-0 entry in the walk cache, whatever its address, because the entry may
have been read before the table changed.

Two invalidations. The second waits for the first's acknowledgement. The
walker acknowledges an invalidation only after every walk that it marked stale
has delivered its last beat, so no stale data survives into the next
invalidation.

A register access during reset. A request to this node during a core reset is
answered with status ``reset``. A request cut by a core reset gets status
``reset`` once the reset has reached the ring side. A ring reset loses the cut
request and its response.

Two register requests to this node back to back. The first is taken. The second
arrives while the first is outstanding and is answered busy in place.

An AXI4 error. An error on a level-1 beat faults the checks that take their
verdict from that beat, which covers its two descriptors only, and the beat is
not installed. Other beats of the burst are used. An error on a level-0 read
gives one uniform fill of the line marked error, which faults every check that
takes its verdict from it. In both cases a check of those granules accepted
after the broadcast misses and walks again.

Partition ports
---------------

These ports join the partitions inside the top. Every partition input goes
to a register through at most a buffer and the register's own hold or load
select, every output comes from a register, and no path runs from an input to
an output. The clock, reset and scan ports are common:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core reset, already synchronised and pipelined by the top, active low,
       sampled synchronously. It comes straight from a copy of the top's last
       reset stage kept for this partition alone. It is the one input that
       fans out to logic before its registers, so it takes 70% of the period
       inside and the top's copy and wire 30%.
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     -
     -
     - Two chains for each partition

Check slice (``gpc_slice``), in addition to ``chk_req_*`` and ``chk_vrd_*``
with the names and widths of the top's channel:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1, 1
     - Line request to the top
   * - ``miss_line``
     - out
     - 33
     - Line address PA[51:19]
   * - ``bcast_valid``
     - in
     - 1
     - A fill beat or an invalidation command, every slice in the same cycle
   * - ``bcast_inv``
     - in
     - 1
     - 1: invalidation command. ``bcast_data`` bits 39:0 hold ``base``,
       79:40 ``last`` and bit 80 the sequence bit.
   * - ``bcast_line``
     - in
     - 33
     - Line address of the beat
   * - ``bcast_beat``
     - in
     - 2
     - Beat number, 0 to 3
   * - ``bcast_all``
     - in
     - 1
     - Uniform fill: this beat's data stands for all four beats of the line
   * - ``bcast_error``
     - in
     - 1
     - The data is unusable. Every check it covers faults, and it is not
       installed.
   * - ``bcast_stale``
     - in
     - 1
     - The walk was live at an invalidation covering its line. Answers only
       marked checks, and is not installed.
   * - ``bcast_data``
     - in
     - 128
     - Two descriptors. A uniform fill repeats one GPI in all 32 fields.
   * - ``inv_done``
     - out
     - 1
     - Sequence bit of the last invalidation this slice has completed
   * - ``cfg_enable``
     - in
     - 1
     - ``CTRL.enable``

Walker (``gpc_walker``), in addition to the ``axi_*`` ports of the top:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``walk_req_valid``, ``walk_req_ready``
     - in, out
     - 1, 1
     - Line request from the miss arbiter
   * - ``walk_req_line``
     - in
     - 33
     - Line address PA[51:19]
   * - ``fill_valid``, ``fill_inv``, ``fill_line``, ``fill_beat``,
       ``fill_all``, ``fill_error``, ``fill_stale``, ``fill_data``
     - out
     -
     - The fill stream, with the fields of ``bcast_*``. It has no ready:
       the top registers it every cycle.
   * - ``inv_cmd_valid``, ``inv_cmd_ready``
     - in, out
     - 1, 1
     - Invalidation command from the engine
   * - ``inv_cmd_base``, ``inv_cmd_last``
     - in
     - 40, 40
     - Range in granules, inclusive
   * - ``inv_cmd_seq``
     - in
     - 1
     - Sequence bit
   * - ``inv_done``
     - out
     - 1
     - Sequence bit of the last invalidation the walker has completed
   * - ``cfg_gpt_base``
     - in
     - 40
     - GPT base address bits 51:12
   * - ``cfg_pps``
     - in
     - 6
     - Protected size, already limited to 32 to 52

South pin order
---------------

The south edge carries, from west to east: chk0 (request then verdict), chk1,
``clk`` and ``rst_n``, the invalidation channel, the AXI4 read port, chk2 and
chk3. Inside a group the order is the order of the tables above, and the bits
of a bus run from bit 0 in the west. The east end of the edge is left free in
revision a0. In revision b0 the AXI4 group moves there, in the same order.
