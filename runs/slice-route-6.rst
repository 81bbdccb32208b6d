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
with a margin of 50% on the antenna ratio (2,703 diodes and 268 jumpers,
against 1,192 diodes at 30%), and calls the detailed router once, to its
own end. An antenna round after it is kept only if it leaves no more
markers than the first call, since any later router call starts again from
thousands of markers on this partition.
