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
   * - after the changed nets' route, every net's guides back and a route
       to the router's end in the same session (slice-eco-6 on
       slice-route-10: 152 diodes from the routed wires, 50 resized cells,
       3 buffers and 4 hold buffers, 286 nets routed again)
     - the changed nets: 245 markers after iteration 5; then 2,334 at
       iteration 0, 934 at 3, 319 at 12, 245 at 15 and 245 through
       iteration 63, where the router stopped (64 iterations, 66 min)

The first same-session call of slice-eco-6 had been given
``-droute_end_iter 12``, and the router kept that limit for the second
call, which stopped at 165 markers after iteration 12; the stage now gives
the second call the router's default of 64 again.

The repair stage on slice-route-10
==================================

On the extraction of slice-route-10 (``eco.log``), before repair: setup
-0.293 ns, hold +0.021 ns, 41 slew and 1 capacitance violations, 52 antenna
nets and no route markers (slice-route-9: -0.586 ns, 735 and 65, 69). The
repair put 152 diodes on the routed wires (115 violations found with a 30%
margin), resized 50 cells, inserted 3 buffers for 55 slew and 5 capacitance
violations, repaired setup to +0.045 ns and hold to +0.051 ns on its own
estimate, and routed 286 nets again. Its route ended at 245 markers on met1
(177) and met2 (60), mostly shorts between nets of the best-two sort's upper
half (``u_upper``) and the nets beside them, so the stage kept the routed
partition as it was (its rule: a repair whose route leaves more markers than
the route is dropped), and the partition's final views and sign-off
(slice-signoff-3) stand on slice-route-10 without repair.

What is open
============

A repair stage whose route ends clean on this partition has not been found.
Three ways were run: the route of every net from the guides in a new session
(slice-eco-2 and slice-eco-3, which began again at 39,654 markers and stood
at 13,892 after 75 minutes), the changed nets alone (slice-eco-4 and
slice-eco-5, 62 to 78 and 66 markers left), and those followed by a route of
every net in the same session (slice-eco-6, 245 markers left). A route from
scratch on the repaired placement, which the partition's own route shows to
end clean in about 75 minutes, has not been run as a repair stage. The
global route's margins took the routed partition from -0.586 to -0.293 ns,
from 735 to 41 slew pins and from 69 to 52 antenna nets, so the next step is
more of that: larger setup and slew margins and a larger antenna margin in
the global route, or the repair and one antenna round in the route stage's
own session before its single call of the router ends.
