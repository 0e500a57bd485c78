Runs
====

One row per level and run that decided something. Slack is setup at SS with
the functional constraints unless the row says otherwise, hold is the worst of
SS and FF where both were timed. Every figure before routing is an estimate
(placement or global-route parasitics, SRAMs on typical-only views). The
records beside this table give the tool's lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - First placement, 16 entries
     - 8d0effb
     - gpc_slice
     - detailed placement
     - -14
     - -149
     - -6 (ideal clock)
     - 0
     - not run
     - 3,414
   * - First placement, 16 entries
     - 8d0effb
     - gpc_walker
     - detailed placement
     - +12
     - 0
     - -10 (ideal clock)
     - 0
     - not run
     - 2,839
   * - First placement, 16 entries
     - 8d0effb
     - gpc_top
     - detailed placement on abstracts
     - +42
     - 0
     - -8 (ideal clock)
     - 0
     - not run
     - 969
   * - Sizing (PENDING_ENTRIES 14)
     - 278c0f9
     - gpc_slice
     - detailed placement
     - +3
     - 0
     - -6 (ideal clock)
     - 0
     - not run
     - not recorded
   * - Sizing (PENDING_ENTRIES 14)
     - 278c0f9
     - gpc_walker
     - detailed placement
     - +11
     - 0
     - -9 (ideal clock)
     - 0
     - not run
     - not recorded
   * - Routing, after global-route repair
     - c8424b8
     - gpc_slice
     - global route
     - -38
     - -5,788
     - +6
     - 0
     - not run
     - not recorded
   * - Routing, after global-route repair
     - c8424b8
     - gpc_walker
     - global route
     - -23
     - -1,640
     - -34
     - 0
     - not run
     - not recorded
   * - b0 trial, func_b0 port paths
     - 85dbd2a
     - gpc_top
     - placement, AXI4 pins moved
     - +64 (chk3 input, global route)
     - 0
     - not timed
     - 0
     - not run
     - unchanged

   * - First full pass, routed and ECO'd
     - 073cf83
     - gpc_slice
     - GDS, SIGNOFF PASS
     - +2.8
     - 0
     - +5.6
     - 0
     - passed (sign-off)
     - 3,481
   * - First full pass, routed and ECO'd
     - 073cf83
     - gpc_walker
     - GDS, SIGNOFF OPEN (gatesim)
     - +6.7
     - 0
     - +5.3
     - 0
     - passed (sign-off)
     - 3,116
   * - First full pass, routed and ECO'd
     - 073cf83
     - gpc_top
     - GDS, not judged
     - -37 (flow's extraction)
     - -73
     - +6
     - 0
     - not run
     - not recorded
   * - Second pass, first top sign-off run (all but drc)
     - 49318d5
     - gpc_top
     - GDS, judged
     - -37
     - -75
     - +6
     - 0
     - not run
     - not recorded
   * - Second pass, top with the first fixes
     - 12ef43f
     - gpc_top
     - GDS, full sign-off (FAIL)
     - +13.6
     - 0
     - +2.0
     - 0
     - passed (sign-off)
     - 1,222
   * - Second pass, slice laid out again
     - b6bbf48
     - gpc_slice
     - GDS, sign-off FAIL (clocks)
     - +13 (flow's extraction)
     - 0
     - +5 (flow's extraction)
     - 0
     - passed (sign-off)
     - 3,425
   * - Second pass, walker judged again
     - b6bbf48
     - gpc_walker
     - GDS, SIGNOFF PASS
     - +6.7
     - 0
     - +5.3
     - 0
     - passed (sign-off)
     - 3,116
   * - Third pass, slice with moved clock leaves
     - 3e35417
     - gpc_slice
     - detailed route, ECO stage stopped (DRT-1231)
     - +10 (flow's extraction)
     - 0
     - -1 (flow's extraction)
     - 0
     - 0 at detailed route
     - not recorded
   * - Third pass, top with M2 to M6 closed beside the partitions
     - 9596d88
     - gpc_top
     - GDS, full sign-off (OPEN)
     - +10.2 (flat)
     - 0
     - +2.7 (flat)
     - 0
     - passed (sign-off)
     - 1,247
   * - b0 ECO on the third-pass top, first trial
     - e75460a
     - gpc_top
     - ECO routed, sign-off of logic, timing and routing (OPEN)
     - +6.7 (func_b0)
     - 0
     - +0.2 (func_b0)
     - not reported (incremental)
     - passed (sign-off's routing check)
     - 1,285
   * - b0 ECO on the third-pass top, second trial (150 um repeaters)
     - 61e7c79
     - gpc_top
     - ECO routed, stopped before writing its database
     - -14 (flow's extraction)
     - -16
     - 0 (flow's extraction)
     - not reported (incremental)
     - 0 at detailed route
     - not recorded
   * - Fourth pass
     - 17e6538
     - gpc_slice
     - signed off (SIGNOFF PASS)
     - +10.7
     - 0
     - +6.0
     - 0
     - passed (sign-off)
     - 3,419
   * - Fourth pass
     - 17e6538
     - gpc_walker
     - signed off (SIGNOFF PASS)
     - +5.0
     - 0
     - +6.0
     - 0
     - passed (sign-off)
     - 3,110
   * - Fourth pass
     - 17e6538
     - gpc_top
     - full sign-off run, FAIL on clocks and electrical
     - +8.9
     - 0
     - +5.3
     - 0
     - passed (sign-off)
     - 1,326
   * - Fourth pass, top ECO run again
     - 811c52d
     - gpc_top
     - signed off (SIGNOFF PASS)
     - +21.4
     - 0
     - +3.2
     - 0
     - passed (sign-off)
     - 1,327
   * - Fifth pass, top ECO with flat-timing margins
     - 6c266b6
     - gpc_top
     - signed off (SIGNOFF PASS), flat timing passes
     - +21.1
     - 0
     - +13.2
     - 0
     - passed (sign-off)
     - 1,438
   * - Fifth pass, b0 of the partitions (a0 layouts)
     - 2f5c8b6
     - gpc_slice, gpc_walker
     - signed off (SIGNOFF PASS), b0
     - +10.7, +5.0
     - 0
     - +6.0, +6.0
     - 0
     - passed (sign-off)
     - 3,419, 3,110
   * - Fifth pass, b0 ECO of the top, first run
     - 2f5c8b6
     - gpc_top
     - ECO stage, func_b0
     - -36.3
     - -449
     - +12
     - 0
     - 0 router violations
     - not run
   * - Fifth pass, b0 ECO of the top
     - 3337bd3
     - gpc_top
     - signed off (SIGNOFF PASS), b0
     - +14.7
     - 0
     - +11.4
     - 0
     - passed (sign-off)
     - 1,485
   * - Trial, top hold margin on partition inputs only
     - 5e49d22
     - gpc_top
     - ECO stage, flat timing, sign-off timing group
     - +37.1
     - 0
     - +3.1
     - 0
     - 0 router violations
     - not read
   * - Clean build, make -j3 signoff, a0
     - 7f0ee5a
     - gpc_slice, gpc_walker, gpc_top
     - signed off (SIGNOFF PASS); a0 scan simulation failed (own script's race)
     - +10.7, +5.0, +21.1
     - 0
     - +6.0, +6.0, +13.2
     - 0
     - passed (sign-off)
     - 3,419, 3,110, 1,438
   * - Clean build, make -j3 signoff, b0
     - 7f0ee5a
     - gpc_slice, gpc_walker, gpc_top
     - signed off (SIGNOFF PASS), b0 own checks pass
     - +10.7, +5.0, +14.7
     - 0
     - +6.0, +6.0, +11.4
     - 0
     - passed (sign-off)
     - 3,419, 3,110, 1,485
   * - Clean clone, make -j3 signoff again (layouts unchanged)
     - 747e4c6
     - all six level runs
     - signed off (SIGNOFF PASS), every own check passes
     - as above
     - 0
     - as above
     - 0
     - passed (sign-off)
     - as above
   * - Release 1.0, make -j3 signoff from an empty build folder
     - a20f419
     - all six level runs
     - signed off (SIGNOFF PASS), every own check passes, exit 0
     - +10.7, +5.0, +21.1; b0 top +14.7
     - 0
     - +6.0, +6.0, +13.2; b0 top +11.4
     - 0
     - passed (sign-off)
     - 3,419, 3,110, 1,438; b0 top 1,485
   * - Release 1.1 work, partitions laid out again (2026-12-27)
     - 12a5907
     - gpc_slice, gpc_walker (a0 and b0 runs)
     - signed off (SIGNOFF PASS, ``--record``), not a clean build
     - +7.4, +5.2
     - 0
     - +6.1, +6.0
     - 0
     - passed (sign-off)
     - 3,349, 3,017
   * - Release 1.1 work, first top on the new partitions (2026-12-27)
     - 12a5907
     - gpc_top
     - routed and repaired (flow's final summary), not signed off
     - -49
     - -70
     - +7
     - 0
     - 0 router violations
     - not read
   * - Release 1.1 work, second top (double spacing on the clock runs), a0
     - 316ad96
     - gpc_top
     - signed off (SIGNOFF PASS, ``--record``), not a clean build
     - +28.0
     - 0
     - +6.1
     - 0
     - passed (sign-off)
     - 1,273
   * - Release 1.1 work, b0 ECO, third run (40 ps margin)
     - 43c1ba3
     - gpc_top
     - ECO summary and flat timing (func_b0 met); no full sign-off in this build
     - +11
     - 0
     - +6
     - 0
     - 0 router violations
     - not read
   * - Release 1.1, make -j3 signoff-all from an empty build folder
     - fb29f3c (inputs of 43c1ba3)
     - all six level runs, full and release
     - signed off (SIGNOFF PASS, twelve runs), every own check passes, exit 0
     - +7.4, +5.2, +28.0; b0 top +12.4
     - 0
     - +6.1, +6.0, +6.1; b0 top +6.3
     - 0
     - passed (sign-off)
     - 3,349, 3,017, 1,273; b0 top 1,298
   * - Release 1.2 clean build (in progress), partitions
     - 93c705d, moved to 1f13c07 before any sign-off run
     - gpc_slice, gpc_walker
     - a0 full sign-off (SIGNOFF PASS, 28 checks each); 23,882 and 20,058 routed cells, as in release 1.1
     - +7, +5
     - 0
     - +6, +6
     - 0
     - 0 router violations
     - not read
   * - Release 1.2 clean build (in progress), a0 top
     - 93c705d (layout inputs equal 1f13c07's)
     - gpc_top
     - detailed route, before the ECO stage (flow summary); 7,918 cells
     - +2
     - 0
     - -2 (FF)
     - 0
     - 0 router violations
     - not read

Records: *Sizing run* (PENDING_ENTRIES), *First placement of every level*,
*Clock tree and routing of the partitions*, *b0 AXI4 pin move on the a0
placement*, *First full pass of the partitions, and the top's clock tree*, *Second pass: the top's first sign-off runs, the slice laid out again*, *Third pass: review cases, the slice's clock leaves, nets across the row*, *b0 ECO trial on the third-pass databases*, *Fourth pass: every level laid out again for sign-off*, *Fifth pass: flat timing closed, revision b0 of record*, *Trial: the top's hold margin on partition inputs only*, *Clean build: one make signoff from an empty build folder*, *Release 1.0: one make signoff from an empty build folder, every check passing*, *Release 1.1: hold and scan shift buffers recovered at their causes*, *Top hold through the partitions' timing models*, *Release 1.2: the AXI4 port issues no read while rst_n is low*. The layout pictures and report excerpts of each level are in the
folder of its name.

Each pass is named by the date and the commits of its record:

.. list-table::
   :header-rows: 1

   * - Pass
     - Record written on
     - Record commits
   * - First full pass
     - 2026-12-24
     - 073cf83
   * - Second pass
     - 2026-12-24
     - e0eec5a to 9489249
   * - Third pass
     - 2026-12-25
     - 1220867
   * - Fourth pass
     - 2026-12-25
     - c1c3d07 to b53de2c
   * - Fifth pass
     - 2026-12-25
     - ebcd49c to eaa672f
