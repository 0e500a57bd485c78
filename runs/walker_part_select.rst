Walker invalidation marks in the mutant build
=============================================

While better tests were written for the walker's surviving mutants, one case
failed on signoff's mutant build of the unchanged walker and passed on the RTL
simulation. A walk held behind its AXI4 read was marked stale by an
invalidation over part of its line, and the walker raised ``inv_done`` without
waiting for that walk's last beat. Checks accepted after the acknowledgement
then got verdicts from the old table, for example channel 1 ID 294 at
0x641ec0000, world 1, allowed where the table now faults it.

Cause
-----

The walker compares the range against its walk slots two a cycle, and writes
the result with a variable part-select::

   in_range[int'(group) * COMPARES +: COMPARES] <= overlap;

``read_slang`` turns this into a ``$shiftx`` by minus twice the group, which is
correct, and ``write_verilog`` prints it as a part-select that starts at a
negative index::

   assign _02397_ = - { _02686_, 1'h0 };
   assign _02398_ = _12008_[$signed(_02397_) +: 16];

The language keeps the in-range bits of a partly out-of-range select and reads
only the others as unknown. Verilator 5.046 shifts by the index modulo the
width instead, so in that simulation only group 0's bits of ``in_range`` were
ever set. An eight-bit example shows it: ``d[i +: 8]`` of 0xA5 for i = -6 to 2
gives 29 0a 02 a5 29 in Verilator and Xx 5x 9X a5 X9 in Icarus. The mapped
netlist from our synthesis turns the ``$shiftx`` into gates and was not
affected, but every Verilator run of Yosys's Verilog was.

Fix and result
--------------

The write is now a loop over the eight groups with a constant slice each
(commit 33762fa), which changes no function. Side by side in 200,000 random
cycles the module's Yosys output and its RTL differed in 192,061 cycles before
the fix and in none after. The failing bench case passes on a fresh mutant
build, all ten runs pass on the RTL, and the case now runs by default in
``+test=inv``.

The top's earlier mutant build held the same select. Other variable
part-select reads remain in the Yosys output of the slice and top (19 and 77);
none was found to reach past the top of its vector, but that was not checked
one by one.
