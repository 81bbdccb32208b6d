====================================================================
slice-route-7 to slice-route-9: the partition's placement and its tail
====================================================================

The partition's detailed route of slice-route-6 had slowed from iteration
12 on in one region (x 300 to 650 um, y 250 to 550 um), with met1 shorts
between nets of the best-two sort (``u_upper``, ``u_lower``), its output
stage and the ghost filter. Three placements were routed side by side on
the same synthesis and floorplan, each through its own clock tree, global
route (met1 0.5, met2 0.2, met3 0.0, met4 0.0, diodes with a margin of 50%)
and one call of the detailed router at eight threads. Each ran in a
worktree of its own, from commit bc8e323 with only ``place.tcl`` changed.

What the region holds
=====================

The sort's halves hold 1.45 cell pins per um2 against 1.0 in the key
matchers and 0.88 in the ghost filter (placed database of slice-route-6).
Over the region as a whole, however, the placement was even: 0.507 of its
area in cells and 0.535 pins per um2, against 0.520 and 0.539 outside it.
The region is where the nets between the key matchers, the ghost filter and
the sort cross, so its wiring, not its pins, ran short.

The trials
==========

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - region / outside, cells per area
     - global route wire
   * - slice-route-6
     - density 0.55, timing and routability driven
     - 0.507 / 0.520
     - 2.204 m
   * - slice-route-7 (variant A)
     - as slice-route-6, and one site of padding either side of the sort's
       and output stage's 7,691 cells in detailed placement (the global
       placer reads no padding of single cells: its area was unchanged)
     - about as slice-route-6
     - 2.215 m
   * - slice-route-8 (variant B)
     - a site of padding right of every cell in global and detailed
       placement, the sort's cells padded as in A, density 0.65
     - 0.510 / 0.516
     - 2.228 m
   * - slice-route-9 (variant C, taken)
     - a partial blockage over x 120 to 740 um, y 230 to 600 um that leaves
       70% of its sites to the global placer, removed before legalization;
       density 0.62; the sort's cells padded as in A
     - 0.426 / 0.591
     - 2.258 m

Router markers by iteration (the counts of the router's per-iteration
reports, ``route.drc.rpt-N.rpt``; slice-route-6's from the same files):

.. list-table::
   :header-rows: 1

   * - iteration
     - slice-route-6
     - slice-route-7
     - slice-route-8
     - slice-route-9
   * - 1 / 2 / 3 / 4
     - 16,803 / 16,352 / 14,999 / 8,969
     - 16,662 / 16,344 / 14,954 / 8,762
     - 15,710 / 15,264 / 12,258 / 7,635
     - 16,339 / 15,644 / 11,646 / 4,833
   * - 6 / 8 / 10
     - 4,999 / 3,049 / 1,013
     - 4,613 / 3,137 / 1,225
     - 4,238 / 2,603 / 987
     - 1,381 / 731 / 265
   * - 12 / 14 / 16
     - 568 / 469 / 354
     - 565 / - / -
     - 564 / 273 / 255
     - 62 / 21 / 4
   * - last
     - 206 at 19, stopped (4 h 12 min)
     - 565 at 12, stopped for C
     - 255 at 17, stopped once C had ended (3 h 26 min)
     - 0 at 21 (about 60 min)

The padding alone (A) changed nothing; padding every cell (B) gave 10% to
20% fewer markers early but the same tail. Lowering the cell density in the
crossing region by a sixth (C) left the router about half of slice-route-6's
markers at iteration 4 and a quarter at iteration 10, and the route ended
clean at iteration 21, about an hour after it began, while B's and the
clock trials of the top ran on the same machine.

The cost is timing and wire: the global route grew 2.4%, and the setup
slack on the global route's parasitics was -0.376 ns before and -0.198 ns
after the stage's repair (slice-route-6: +0.115 ns). The detailed route left
69 nets over the antenna ratio. Both go to the repair stage
(slice-eco-2).

The repair stage
================

The repair stage on slice-route-9 (extracted parasitics: setup -0.586 ns,
735 slew and 65 capacitance pins, 69 antenna nets) resized and buffered,
routed 387 nets again and called the router. Its route does not keep the
other nets' wires: it began at 39,654 markers, as a route from scratch does.

* slice-eco-2, with the route capped at eight iterations, stood at 22,041
  markers after iteration 2 and was stopped, since it could only end with
  more markers than the route and fall back to it.
* slice-eco-3, with the route left to its own end (the committed stage),
  gave 39,654, 24,771, 22,041, 18,161, 15,903, 14,728 and 13,892 markers at
  iterations 0 to 6 in about 75 minutes, against 1,381 at iteration 6 for
  the first route of the same placement, and was stopped at the end of the
  session. Its repair puts buffers into the region that the placement had
  thinned, and the global route of the repair runs incrementally over the
  old guides; which of the two makes the route this much harder was not
  found.

So the partition's views of this session were written from the routed
database without repair (slice-signoff-2).
