=========================================================
top-place-trial3: scan regions and ghost_sort moved east
=========================================================

The first pass's floorplan (band B 80.26 um) and the partition's views
after its tree, with the two fixes of top-grt-trial1: the scan chains walk
their regions one after the other, and ``ghost_sort`` is moved into the
east margin after global placement. Its cells keep the placer's
arrangement, turned a quarter turn from band B into the margin. A first try
that moved every ``ghost_sort`` cell also took its output registers away
from the ``cand_o`` pins, and the buffers that timing-driven placement had
left in band B strung the moved nets back across the die (-5.2 ns inside
``ghost_sort``). Only the cells north of the partition row move now, and
every buffer is removed before repair buffers the nets again.

::

   place: WNS -0.433 ns, TNS -0.751 ns at the slow corner; hold WNS -0.897 ns at the fast corner
   bands: band_b  3265.08 x 80.26          72528 um2 of cells,  29.9% of its rows
   bands: east    225.86 x 1855.04         67591 um2 of cells,  18.1% of its rows

The same quick global route as in top-grt-trial1 (clock nets left out,
since there is no tree yet)::

   met1            605496        205172           33.88%            35 /  3 / 16895
   met2            516717        145950           28.25%             2 / 24 / 11044
   met3            469540        140014           29.82%            28 /  1 / 9520
   met4            298961         28599            9.57%             1 / 10 / 3516
   met5             54544          9509           17.43%             4 /  1 / 842
   Total          1945258        529244           27.21%            70 / 39 / 41817

.. list-table:: Overflow, three congestion iterations
   :header-rows: 1

   * - place
     - top-grt-trial1
     - top-place-trial3
   * - total
     - 77,085
     - 41,817
   * - over partitions, vertical
     - 3,287
     - 170
   * - east margin beside the weight row, both directions
     - small
     - about 22,600

The crossings of the partition row are gone. The overflow moved into the
east margin, 226 um wide, where ``ghost_sort`` now stands at about 45% of
its rows beside the weight row, and band B still overflowed near the
western columns. Without ``ghost_sort`` a cut across band B still meets up
to 234 nets, against the 156 that its 76 um least height was planned for.

Fix for the next run: band B grows to a least height of 140 um,
(234 / 0.7 - 92) / 1.73 by the floorplan's track budget, and the 2:1
outline that follows widens the east margin from 226 to 282 um.
