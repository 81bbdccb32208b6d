=====================================================================
slice-route-11: fanout and wire length limits at the global route
=====================================================================

The partition's global route stage (``flow/clct_slice/grt.tcl``) and its
route stage, run by hand with the committed scripts in a worktree at eight
threads from the clock tree of slice-route-10 (the place and tree stages had
not changed). A top repair trial ran at six threads beside it.

Cause
=====

A probe on the routed partition of slice-route-10 read the worst paths and
nets on the global route's estimate and on the route's extraction:

* The setup miss (-0.293 ns extracted, +0.041 ns on the estimate) ran from
  ``cfg_tmpl_en_i[3]`` through one ``buf_12`` (``place3051``) that drove
  36 loads and 0.646 pF with a slew of 1.04 ns; the next gate took 1.30 ns.
  Both launch and capture clocks came out about 0.27 ns later on the
  extraction, so the miss was in the data path. 72 nets had 40 to 85 loads.
* The slew and capacitance misses were long nets loaded with diodes instead
  of buffers: ``u_input/hits_q[220]`` ran 665 um (half perimeter) with 15
  diodes (0.41 pF, 1.81 ns), and single-load nets of 400 to 720 um carried up
  to 33 diodes.
* Wire capacitance itself matched: over 629 sampled nets the extracted
  capacitance was 0.93 of the estimate (median; 0.64 to 1.20 from the tenth
  to the ninetieth percentile).

Fix
===

The stage's repairs also hold every net to 24 loads (``set_max_fanout``, as
the top does) and every wire to 600 um (``repair_design -max_wire_length``).
A first try with 300 um put 2,029 buffers (8.5% of the area) into 1,138 nets
and took the first repair from -0.376 ns to -3.389 ns; it was stopped and
not routed.

Result
======

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-10
     - slice-route-11
   * - first repair
     - 14 buffers in 14 nets
     - 861 buffers in 236 nets (150 slew, 152 fanout, 84 long wire), 149 cells resized
   * - diodes and jumpers at the global route
     - 3,417 and 269
     - 3,811 and 273
   * - WNS before routing (estimate, 0.35 ns setup margin asked)
     - +0.041 ns
     - +0.134 ns
   * - markers at iteration 0
     - 39,687
     - 44,621
   * - zero markers at
     - iteration 16, 4,491 s
     - iteration 22, 6,399 s (with the six-thread trial beside it)
   * - setup on the route's extraction
     - -0.293 ns
     - -0.060 ns
   * - hold
     - +0.021 ns
     - +0.028 ns
   * - slew / capacitance pins over
     - 41 / 1
     - 26 / 3
   * - nets over the antenna ratio
     - 52
     - 74

The markers at iteration 0 to 22 were::

   44621 32275 30305 14739 7743 4395 2700 2030 1632 1244 525 226 182 125
   121 107 80 ... 5 3 3 0

The worst slew (3.07 ns) is on ``u_input/hits_q[266]``, a flop output with
eight diodes (0.39 pF). The antenna misses are of the kind found in
slice-route-10: of its 52 nets over the ratio, 56 of the 67 misses were on
met3 and 47 nets had no diode, although the global route's repair reported
every net within its 50% margin. A repair stage that puts diodes on them and
routes the partition again from scratch was tried and stopped at 18 markers
(``slice-eco-7``), so the partition's sign-off stands on this route
(``slice-signoff-4``).
