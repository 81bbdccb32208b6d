=====================================================================
slice-signoff-2: the first clean partition route, before its repair
=====================================================================

``signoff run signoff/clct_slice.toml -j 8`` on the views of slice-route-9
as the route left them: ``routed.odb`` was copied to ``eco.odb`` and
``final.tcl``, the GDS script and the three one-corner abstract sessions
were run on it by hand, since the repair stage (slice-eco-2) had been
stopped (its route began again at 39,654 markers) and its longer successor
(slice-eco-3) could not end within the session. The run ended::

   SIGNOFF FAIL clct_slice (not signed off): 22 passed; failed: routing, drc, lvs, slack, record; open: antenna, electrical

Routing, DRC and LVS failed only on their pending rows from slice-route-3
("nothing fails under the pending row"). The rows were removed, a slack row
was added, and ``--only slack,routing,drc,lvs,antenna,electrical,record
--record`` was run again into its own folder
(``build/signoff/clct_slice.record``)::

   PASS  routing      6 of 6 items passed, 106 s
   PASS  lvs          9 of 9 items passed, 224 s
   PASS  drc          3 of 3 items passed, 363 s
   OPEN  antenna, slack, electrical (pending rows)
   N/A   record       4 figures were written to runs/signoff.csv, not compared

Check lines of the full run::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 18 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  crossings    2 of 2 items passed, 39 s
   PASS  equiv        5 of 5 items passed, 45 s
   OPEN  antenna      0 of 1 items passed, 70 s
   PASS  parasitics   3 of 3 items passed, 81 s
   OPEN  electrical   1 of 13 items passed, 81 s
   PASS  corners      12 of 12 items passed, 82 s
   FAIL  slack        29 of 30 items passed, 85 s
   PASS  exceptions   3 of 3 items passed, 254 s
   PASS  constrained  19 of 19 items passed, 254 s
   PASS  clocks       10 of 10 items passed, 254 s
   PASS  sdc          20 of 20 items passed, 255 s
   PASS  bench        13 of 13 items passed, 259 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  rtl          5 of 5 items passed, 280 s
   FAIL  routing      6 of 7 items passed, 306 s
   PASS  gatesim      20 of 20 items passed, 311 s
   PASS  power        3 of 3 items passed, 320 s
   PASS  ir           2 of 2 items passed, 334 s
   FAIL  lvs          9 of 10 items passed, 392 s
   PASS  mutants      2 of 2 items passed, 421 s
   FAIL  drc          3 of 4 items passed, 509 s
   N/A   levels       no macro is a hardened block with a gds and no netl
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       14 of 16 items passed, 0 s

.. list-table:: Figures of the full run
   :header-rows: 1

   * - figure
     - value
   * - router markers, DRC markers
     - 0, 0
   * - wire
     - 1.739 m (met1 0.470, met2 0.595, met3 0.431, met4 0.243)
   * - cells, cell area, utilization
     - 40,329 placed, 278,273 um2, 57.9%
   * - setup slack, slow corner, func
     - -0.577 ns (``cfg_min_layers_i[1]`` to ``g_key[7].u_best/result_o[28]``; 24 of 7,649 endpoints)
   * - hold slack
     - +0.075 ns (fast corner)
   * - slew and capacitance at the slow corner
     - 743 and 65 pins over their limits (worst 5.741 ns at ``u_input/_621_/B``, 393 fF at ``u_input/hits_q[67]/Q``)
   * - antenna
     - 69 nets over the ratio
   * - clock skew, clock-pin slew
     - 0.209 ns, 131 ps
   * - power, IR
     - 31.58 mW on the workload, 0.016%

The slack, slew, capacitance and antenna misses are those that the repair
stage is there for: the route was judged on the global route's parasitics
(-0.198 ns after repair there), and the wider placement of slice-route-9
lengthened the nets out of the input register and into the key matchers.
