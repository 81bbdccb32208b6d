==================================================================
top-signoff-3: the top of top-route-8 on the partition of slice-route-9
==================================================================

``signoff run signoff/lipari_clct.toml -j 8`` on the top of top-route-8,
repaired in two rounds on the final views of the partition (the views of
slice-route-9's routed database, see slice-signoff-2) and streamed with the
partition's new GDS. ``make top-final`` ran with ``-o slice-final``, since
the partition's repair stage had not ended and its final views had been
written by hand. The run took about 25 minutes; DRC ran longest and ended at 1,518 s::

   SIGNOFF FAIL lipari_clct (not signed off): 23 passed; failed: drc, lvs, slack, clocks, record; open: antenna, electrical, levels

DRC, LVS and clocks failed only on their pending rows ("nothing fails under
the pending row"): every other item of those checks passed, DRC with the
partition's GDS inside the top's now clean. The rows were removed, a slack
row was added, and ``--only slack,clocks,record --record`` was run into its
own folder (``build/signoff/lipari_clct.record``) to write the new figures.

Check lines::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  bench        14 of 14 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 133 s
   PASS  crossings    3 of 3 items passed, 133 s
   OPEN  antenna      0 of 1 items passed, 158 s
   PASS  placement    4 of 4 items passed, 159 s
   PASS  parasitics   3 of 3 items passed, 197 s
   OPEN  electrical   7 of 19 items passed, 198 s
   PASS  corners      12 of 12 items passed, 203 s
   FAIL  slack        35 of 36 items passed, 203 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  gatesim      20 of 20 items passed, 292 s
   PASS  power        4 of 4 items passed, 297 s
   PASS  macros       11 of 11 items passed, 310 s
   PASS  routing      6 of 6 items passed, 322 s
   PASS  exceptions   3 of 3 items passed, 360 s
   FAIL  clocks       16 of 17 items passed, 368 s
   PASS  constrained  19 of 19 items passed, 370 s
   PASS  sdc          21 of 21 items passed, 402 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  rtl          7 of 7 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 636 s
   FAIL  lvs          11 of 12 items passed, 866 s
   FAIL  drc          3 of 4 items passed, 1518 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       15 of 17 items passed, 0 s

.. list-table:: Against top-signoff-2
   :header-rows: 1

   * - check
     - top-signoff-2 (top-route-7, partition of slice-route-3)
     - top-signoff-3
   * - slack
     - setup +0.169 ns, hold +0.015 ns
     - setup -1.114 ns at one output (``ro_data_o[10]``), hold +0.045 ns
   * - clocks
     - port register skew 0.5053 ns against 0.5 ns
     - passes (core_clk port register skew 0.414 ns against 0.5 ns, reg_clk 0.492 ns against 0.7485 ns, clock-pin slew 124 ps)
   * - electrical
     - 296 slew, 14 capacitance
     - 148 slew (worst 3.941 ns), 5 capacitance
   * - antenna
     - 3 nets on met5
     - 2 nets on met1
   * - drc
     - markers inside the partition's GDS of slice-route-3
     - passes
   * - lvs
     - 11 of 12, the partition not signed off
     - passes
   * - levels
     - open
     - open: the partition is not signed off (slice-signoff-2)

Other figures: 52,350 placed cells, 452,199 um2 of cells (65.5% of the core
by the check's count), 3.929 m of wire, 237.7 mW on the workload with each
partition at 31.58 mW, IR 0.93% on VDD fed at the 140 met5 pin shapes.

The one setup miss is the path from ``u_l1_buffer/ro_data_o[10]`` to its
pin. The register stands in band A of column 1, north of the partition row,
and the ten repair buffers on its way to the south-east pin stand between
y 35 and 770 um: the repair placed them on the straight line across the
partitions, and legalization moved them into the channels and bands, so
the path runs south, east, north and south again (one segment of 0.663 pF).
The repair stage's second round found the same endpoint and could not
rebuffer it (RSZ-0075). The same placement of buffers explains the slew
misses on long nets (review finding F4). In top-route-7 the same path met
timing by +0.183 ns after repair; its route had taken a shorter way.
