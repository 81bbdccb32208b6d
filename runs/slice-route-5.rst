=====================================================
slice-route-5: the partition's capped detailed route
=====================================================

``make slice-route`` from placement, eight threads, beside the top's runs.
The place, tree and global route stages ran again because the shared scan
stitching script had changed (the top's scan regions); they took 4, 1 and 4
minutes and gave the same database as before (36,064 cells, +1.068 ns
placed, and the same 47,482 markers at the first iteration).

The detailed route repeated slice-route-4 marker for marker, and it stopped
at iteration 36 as the script now asks::

   iteration   1     5     10    15   20   25   28   32   35   36
   markers     18745 7522  1130  286  137  62   13   9    8    8
   time        10:53 11:43 12:32 13:46 14:27 14:36 14:44 14:51 14:59 15:00

The route began at 10:33, so iterations 0 to 36 took 4 h 27 min against
3 h 40 min in slice-route-4, the difference being the load of the top's
runs beside it. From iteration 11 on the router mostly ran on one thread,
with a few workers left to route.

The first antenna round found 79 nets over the ratio and inserted 106
diodes. Its route began again at 11,787 markers and fell slowly (6,711,
6,232, 5,210, 4,212, 3,376, 2,975, 2,488, 2,241), about five minutes an
iteration, and stopped at its cap of 8 iterations. The second round found
15 nets over the ratio and was routing when this record was written. The
repair stage after the route therefore repairs no antennas and reports them
only, moves cells beside markers only when at most 100 are left, and stops
its own route after iteration 8.

Why the antenna round's route starts again from thousands of markers, when
the route before it had 8, was not found out. Only one cell moved when the
diodes were legalized.
