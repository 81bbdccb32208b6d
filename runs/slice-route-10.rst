=====================================================================
slice-route-10 and slice-eco-4 to slice-eco-6: the partition's repair
=====================================================================

slice-route-9 routed the partition to zero markers, but its sign-off
(slice-signoff-2) left setup at -0.577 ns, 743 slew and 65 capacitance pins
and 69 antenna nets, and the repair stage's route began again from 39,654
markers. This record covers the global route's new order of repair and
diodes (slice-route-10), the cause of the repair stage's restart, and the
repair stage's route on it. Flow at commit 34c0369 and after, eight threads.

Why the routed partition missed slew and setup
==============================================

The slew misses of slice-signoff-2 lay on long nets that the global route
had left under the limit: ``u_input/hits_q[67]``, driven by a
``sdfxtp_1`` at (316.7, 44.7) um, runs to a gate 280 um east and to a scan
input 90 um north, and carried 16 diodes and 0.373 pF once extracted (5.71
ns of slew). The global route stage repaired first and put in the diodes
after; the diodes and their reroutes then took the global route's own WNS
from +0.061 ns (the repair's figure) to -0.198 ns, and the route to -0.586
ns. So the stage now repairs once before the diodes and again after them,
with margins of 30% on slew and capacitance and 0.35 ns on setup, and the
nets of the second repair get their own diodes:

.. list-table::
   :header-rows: 1

   * - global route stage (``grt.log``)
     - slice-route-9
     - slice-route-10
   * - WNS after the global route
     - -0.376 ns
     - -0.376 ns
   * - after the first repair and the diodes
     - -0.198 ns (final)
     - -0.023 ns
   * - after the second repair and its diodes
     -
     - +0.041 ns (hold +0.111 ns)
   * - slew / capacitance nets repaired
     - 10 / 0
     - 150 / 4, then 68 / 6
   * - diodes
     - 3,295
     - 3,318 and 98

An estimate of parasitics between the first repair and ``repair_antennas``
stopped the next estimate with EST-0104; the stage estimates again only after
the diodes.

The detailed route (one call, ``route.log``) ran 17 iterations to zero
markers in 4,491 s: 39,687 markers at iteration 0, 11,552 at 3, 1,217 at 7,
211 at 10, 16 at 13 to 15 and 0 at 16 (slice-route-9: 0 at iteration 21).
``check_antennas`` then found 52 nets over the ratio (69 in slice-route-9).

Why the repair stage's route began again
========================================

The detailed router routes every net that has a global-route guide, and the
routed database keeps the guides of every net. A probe on routed.odb of
slice-route-9 destroyed the wires of 370 nets (one net in a hundred) and
cleared the guides of the other 36,652: the router assigned tracks to 2,748
wires instead of about 250,000, began at 1,239 markers and stood at 59 after
iteration 3, in a minute and a half, with 1.74 m of wire as before. So the
repair stage's route (``flow/common/eco_route.tcl``) routes only the changed
nets, and every other net keeps its wires.

A net without a guide cannot move either. In slice-eco-4 (on slice-route-9,
711 nets routed again after repair) the route stood between 62 and 78
markers from iteration 4 to iteration 23 and was stopped. The markers lay
on met1, between a routed net and a resized or moved cell's met1
obstruction (``sdfxtp`` cells have one) or between a changed and an
unchanged net. Two ways to let the unchanged nets move were tried on
probes and on slice-eco-5 (on slice-route-10, 181 nets routed again):

.. list-table::
   :header-rows: 1

   * - nets given their guides back
     - markers by iteration
   * - the nets of every cell within 2 um of a changed cell (5,205 nets
       besides 370 changed ones, probe on slice-route-9)
     - 34,193 at iteration 0 and 13,790 at iteration 1, as a route from
       scratch; stopped
   * - after the changed nets' route (66 markers at iteration 11), the nets
       that the markers name and the nets of the cells within 1 um of them
       (125 nets, slice-eco-5)
     - 2,007 at iteration 0, 66 again at iteration 11
