=======================================================
slice-route-3: first routed partition, to GDS and views
=======================================================

Placement at a target density of 0.55, the tree with the gate branch
balanced by two delay buffers, global routing with adjustments of 0.25,
0.25, 0.1 and 0.05, and detailed routing stopped after iterations 0 to 3.

::

   place: setup_wns 1.068 setup_tns 0.000 hold_wns 0.027 cells 36064 cell_area 254091
   cts: setup_wns 0.767 setup_tns 0.000 hold_wns_fast 0.068 hold_wns_slow 0.237
   route: after repair WNS 0.219 ns, hold WNS 0.042 ns
   Total           363758        228562           62.83%             0 /  0 /  0

.. list-table:: Detailed routing, eight threads
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0
     - 47,482
     - 10
   * - 1
     - 42,791
     - 9
   * - 2
     - 40,362
     - 9
   * - 3
     - 19,413
     - 15

Spreading the placement moved wire from met1 to met4 (met1 70% and met4 52%
of global routing capacity, against 76% and 35% before) but did not change
the first three iterations, which follow the same pattern as in
slice-route-2. The markers are spread over the whole core, mostly short
met1 pieces between two signal nets at cell pins, with the ghost filter and
the template matchers the densest. Iteration 3, the first with a larger
rip-up, halved them. The stage took 45 minutes, so this pass keeps the
database at that point and streams it.

The GDS check first failed on layer 236/0, which the kit's cells carry and
the platform's map lacks. It now judges only what the DEF brought (the top
cell and its vias): 156,802 via1, 40,410 via2 and 22,323 via3 cuts. The
check was seen to fail on a copy without via1 and via2 cuts
(``make check-gds-fault``).

The full ``signoff run`` on this database (results in the README and
``signoff/pending``) passed slack in both modes at both corners on extracted
parasitics (setup +0.114 ns, hold +0.069 ns), clocks, IR drop, equivalence,
gate-level simulation and crossings, and failed routing, DRC, LVS, antennas
and electrical, all of which follow the unfinished detailed route. The
partition's registers see a mean clock arrival of 2.157 ns at the slow
corner and 0.804 ns at the fast one from its clock pin.

Not done in this pass: detailed routing to the end, the antenna repair after
it, and repair of the 219 slew and 38 capacitance misses on extracted
parasitics.
