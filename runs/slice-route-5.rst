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
15 nets over the ratio, and its route again began from thousands of markers
(6,491 at iteration 0) and ended at 4,062 (2,045 met1 and 564 met2 shorts,
1,017 met1 and 329 met2 spacing, the rest on met3). Five nets were still
over the antenna ratio. The stage took 5 h 40 min.

Each call of the detailed router after the first began again from thousands
of markers, although the route before it had 8 and only one cell moved when
the diodes were legalized. Why was not found out. On the top the same
rounds went back to zero markers within six iterations (top-route-5). The
antenna rounds cost the partition its clean route, so the next route should
take the first call's result and repair the few antenna nets in another way.
The repair stage after the route repairs no antennas and reports them only,
moves cells beside markers only when at most 100 are left, and stops its own
route after iteration 8.

Repair stage
============

``make slice-abstract`` then ran the repair stage on this route. With 4,062
markers it moved no cells, repaired on extracted parasitics (+0.095 ns setup
and +0.098 ns hold before repair) and routed 289 nets again. Its detailed
route began at 64,769 markers and had 39,911 after iteration 1, worse than
the partition's first route from scratch (47,482), at about ten minutes an
iteration. It was stopped there, at the end of the session, without a
database, so no final views or second partition sign-off were made.
