=====================================================================
slice-eco-7: a repair stage that routes the partition from scratch
=====================================================================

A trial version of the partition's repair stage, run by hand in a worktree
at eight threads on the route of slice-route-11 (the top's repair trial and
later a CI dry run ran beside it). It was stopped and is not committed; the
committed repair stage is unchanged.

What it did
===========

* Repair on the route's extraction (setup -0.060 ns, hold +0.028 ns, 26
  slew and 3 capacitance pins, 74 antenna nets): 190 diodes on the routed
  wires (``repair_antennas -diode_only``, 30% margin), 57 cells resized and
  4 buffers for slew and capacitance, 2 cells resized for setup, 3 hold
  buffers; 256 cells new, resized or moved.
* In a session of its own, every signal net's wires taken out (37,991 nets),
  a new global route with the route stage's layer settings, diodes only on
  it (482 nets over the ratio with the 50% margin; 1,293 diodes in five
  iterations, one net that already had diodes left), and the router to its
  own end.

Why from scratch: the router routes every net that has a guide, and a net
without one cannot move. The committed stage's ways of routing only the
changed nets stood at 62 to 78, 66 and 245 markers (slice-eco-4 to
slice-eco-6), and a probe in which only every 50th net of a routed partition
was unrouted, with no cell changed, stood at 63 markers as well. A route
from the guides over the old wires began at 39,654 markers (slice-eco-3).

Result
======

The route began at 43,629 markers (44,621 in the route stage) and went
down as the route stage's did, but slower with the other runs beside it::

   43629 31114 29946 15155 8009 4938 3418 2505 1969 1654 599 342 222 150
   126 116 97 97 40 31 23 19 19 18 18 18 18

It stood at 18 markers from iteration 23 to 26 and was stopped in
iteration 27, about 2 h 17 min after it began, so that the sign-off runs of
the partition and the top could start in the session's time. The route stage
of slice-route-11 had needed 22 iterations and 6,399 s.

So the partition's sign-off stands on its route of slice-route-11 without
repair (slice-signoff-4). A route from scratch takes as long as the route
stage, and whether its diodes on every net that the new global route flags
leave fewer antenna nets than the route stage (74) was not seen.
