======================================================
slice-route-1: global routing overflow on met1 to met4
======================================================

First global route of the partition after its clock tree (stitched scan
chains, gate branch balanced), with layer adjustments of 0.6, 0.45, 0.2 and
0.15 on met1 to met4 in ``flow/clct_slice/route.tcl``. The router ran its 100
extra iterations and stopped::

   Total           264303        247798           93.76%            28 / 17 / 19209
   [INFO GRT-0018] Total wirelength: 2528553 um
   [ERROR GRT-0116] Global routing finished with congestion.

The adjustments took 65% of met1 and 47% of met2 away, which leaves 264,000
edges for a netlist that needs about 235,000. The partition is wire-bound: each
hit reaches the templates of eleven keys, and the placed netlist already had
1.30 m of half-perimeter wire in 0.49 mm2.

A global route alone on the same database (scratch run, 4 threads) with 0.3,
0.25, 0.15 and 0.1 left 58 single-edge overflows on met3 and met1, scattered
over the core, at 68% usage:

.. list-table::
   :header-rows: 1

   * - adjustments met1 to met4
     - capacity (edges)
     - usage
     - overflow
   * - 0.6, 0.45, 0.2, 0.15
     - 264,303
     - 93.8%
     - 19,209
   * - 0.3, 0.25, 0.15, 0.1
     - 346,079
     - 68.0%
     - 58
   * - 0.25, 0.25, 0.1, 0.1
     - 363,883
     - 61.4%
     - 0

The flow then used the last set. It routed globally without overflow in 2.15 m
of wire (run slice-route-1b). Setup slack fell from -0.003 ns after the tree to
-0.723 ns on global-route parasitics and -0.491 ns after repair, all of it on
paths from ``cfg_min_layers_i`` to the ``best_template`` result registers at
the 6.0 ns input budget, which is now 4.0 ns (see the partition budgets in
the specification). The detailed route of that run stopped at once, since this
OpenROAD build no longer takes ``-bottom_routing_layer`` (DRT-0509); the
layers now come from ``set_routing_layers`` alone, and global and detailed
routing are separate stages.
