==================================================
slice-route-6: the partition's global route layers
==================================================

The partition's detailed route had needed 36 iterations and over four hours
from 47,482 markers (slice-route-4 and slice-route-5), while the top routed
to zero in 61 minutes. This run looked for the cause at iteration 0 and
changed the global route.

Cause
=====

The first iterations' markers were spread over the whole partition, about
nine in ten of them met1 shorts and met1 spacing at cell pins (iteration 1
of the repair stage's route: 8,836 met1 shorts, 6,877 met1 spacing, 1,366
met2 spacing, 995 met2 shorts of 18,745). The global route had put most of
its demand on the two lowest layers and left the upper two half empty::

   Layer         Resource        Demand        Usage (%)
   met1            102774         72393           70.44%
   met2            106617         77620           72.80%
   met3             92327         46200           50.04%
   met4             62040         32349           52.14%

With adjustments of 0.25, 0.25, 0.1 and 0.05 the global router believed
that three quarters of met1's tracks were free, but every cell pin of the
partition's 36,000 cells needs met1 for its access, so the detailed router
met the global route's met1 wires at the pins. The placement was not the
cause: the same placement without timing-driven mode gave 12% more wire,
and cell padding of one site with a density of 0.62 gave 5% to 74% more
(probes p1 to p3 against the placed database's 1,297,891 um), and the
net-by-net wire was spread over the ghost filter, the input register and
the 20 key matchers with no single hot spot.

Global route probes
===================

Each probe routed the database after the clock tree (``cts.odb`` of
slice-route-3) globally with the given adjustments on met1 to met4.

.. list-table::
   :header-rows: 1

   * - adjustments
     - overflow
     - wire
     - met1 demand
   * - 0.25, 0.25, 0.1, 0.05 (flow until now)
     - 0
     - 2.185 m
     - 72,393
   * - 0.6, 0.3, 0.1, 0.05
     - 3,133 after 60 iterations
     - 2.526 m
     -
   * - 0.75, 0.35, 0.05, 0.05
     - 12,048 after 60 iterations
     - 2.548 m
     -
   * - 0.5, 0.25, 0.1, 0.05
     - 25 after 100 iterations
     - 2.386 m
     - 56,003
   * - 0.5, 0.2, 0.0, 0.0 (taken)
     - 0
     - 2.204 m
     - 54,107
   * - 0.25, 0.25, 0.1, 0.05 with the CUGR router
     - 42,305
     - 2.398 m
     -

A detailed route of the probe with 0.5, 0.25, 0.1 and 0.05 (no repair and
no diodes, eight threads) gave 32,930, 21,992, 21,097, 8,943 and 4,265
markers at iterations 0 to 4, against 47,482, 42,791, 40,362, 19,413 and
11,035 in slice-route-4.

The route
=========

The flow now routes globally with 0.5, 0.2, 0.0 and 0.0, puts diodes in
with a margin of 50% on the antenna ratio (2,705 diodes and 268 jumpers,
against 1,192 diodes at 30%), and calls the detailed router once, to its
own end. An antenna round after it is kept only if it leaves no more
markers than the first call, since any later router call starts again from
thousands of markers on this partition.

.. list-table:: Router markers by iteration, eight threads
   :header-rows: 1

   * - iteration
     - slice-route-4
     - slice-route-6
   * - 0 / 1 / 2 / 3
     - 47,482 / 42,791 / 40,362 / 19,413
     - 40,702 / 30,231 / 29,680 / 16,079
   * - 4 / 5 / 6 / 7
     - 11,035 / 7,522 / 5,705 / 4,418
     - 8,969 / 6,205 / 4,999 / 4,032
   * - 8 / 9 / 10 / 11
     - 3,396 / 2,852 / 1,130 / 732
     - 3,049 / 2,309 / 1,013 / 725
   * - 12 / 13 / 14 / 15
     - 522 / 367 / 329 / 286
     - 568 / 533 / 469 / 433
   * - 16 / 17 / 18 / 19
     - 274 / 410 / 166 / 149
     - 354 / 841 / 346 / 206

The diodes cost part of the probe's gain (40,702 at iteration 0 against the
probe's 32,930 without them), and the route kept 10% to 29% fewer markers
than slice-route-4 up to iteration 10 and drew level at iteration 11. From
iteration 12 on it fell behind:
each iteration took 11 to 29 minutes, most of it on one thread while the
other seven waited for the last worker, and the markers stopped falling
quickly. At iteration 15 all 433 markers lay in one region (x 300 to
650 um, y 250 to 550 um), 85% of them met1 shorts and spacing, and their
nets belong to the ghost filter (315), the best-two sort (284) and its
survivors (56). The placed database has its densest pin bins there: the
ghost filter's 20 um bins hold a median of 270 cell pins against 211 over
the partition, and the densest bin (421) is one of them.

The route stage's time limit had been set at three hours, and the router
would have been stopped before its end, so that limit's ``timeout`` was
ended by hand at 1 h 55 min and the router left to run on. The limit is now
five hours. The router was stopped at the end of the session, after
iteration 19 (206 markers) and 4 h 12 min (its log is buffered; the
per-iteration reports ``route.drc.rpt-N.rpt`` gave the figures), so there
is no routed database from this run, no repair stage, no new partition
views and no second partition sign-off. The top of
top-route-7 stands on the views of slice-route-3.

A placement probe with one site of padding on the ghost filter's 9,012
cells (density 0.60) gave 1.4% more wire, lowered the densest bin from 421
to 372 pins but left the ghost filter's median at 277, and routed globally
without overflow (2.147 m). Whether it shortens the route's tail was not
tried. The next partition route should act on that region before routing:
spread the ghost filter and the best-two sort, and judge the result by
the markers in that region at iterations 10 to 15.
