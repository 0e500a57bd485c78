Sizing run: PENDING_ENTRIES
===========================

The parameter was set once, from the first synthesis of each level and the
placed-to-synthesised ratio of the trial placement, to bring the total of
placed cells (four slices, the walker and the top's own cells) nearest
116,000.

First synthesis (flow/synth/synth.tcl, LVT at SS), commit 71b3a38, slice
resynthesised at three sizes:

.. list-table::
   :header-rows: 1

   * - Level
     - PENDING_ENTRIES
     - Synthesised cells
     - Flops
   * - gpc_slice
     - 16
     - 25,134
     - 3,470
   * - gpc_slice
     - 14
     - 23,634
     - 3,280
   * - gpc_slice
     - 12
     - 21,671
     - 3,094
   * - gpc_walker
     -
     - 19,438
     - 3,536
   * - gpc_top (own cells)
     -
     - 5,323
     - 1,661

Trial placement at 16 entries (flow/pnr, 3_place stage): the slice placed
24,783 cells for 25,131 synthesised and the walker 19,311 for 19,438, a ratio
of 0.99, because repair removes about as many synthesis buffers as it adds.
The top had not been placed, so its count is the synthesised one plus an
allowance of about 700 port and corridor buffers (an estimate).

.. list-table:: Projected placed total
   :header-rows: 1

   * - PENDING_ENTRIES
     - Four slices
     - Walker and top
     - Total
   * - 16
     - 99,100
     - 25,300
     - 124,400
   * - 14
     - 93,200
     - 25,300
     - 118,500
   * - 12
     - 85,500
     - 25,300
     - 110,800

14 comes nearest, so PENDING_ENTRIES is 14 and the miss queue has 7 line
entries. All ten bench runs passed at 14 before the change was committed
(make bench, hit throughput 4000 checks per 1,000 cycles, hit latency 4).
One pending entry costs about 950 placed cells in a slice, twice the
architecture's estimate of 475, mostly the 40-bit range compare and the field
select of each entry. The clock tree and hold repair will add to the total.

Measured after the change (placement at 14 entries, commit 278c0f9): the
slice placed 23,474 cells, the walker 19,126 and the top 5,740 of its own,
118,762 in all, against the projected 118,500. One entry cost about 750
placed cells a slice in that run. An odd value was not considered, because
the miss queue is sized as exactly half the pending-check buffer; 13 entries
would have given about 115,800 before the clock tree and hold buffers, and 12
about 112,800. The clock tree and hold repair raise every total, so the
final figure is taken from the routed levels and stated in the README.
