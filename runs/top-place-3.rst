========================================================
top-place-3: band B at 142 um, ghost_sort in the east margin
========================================================

The floorplan with band B's least height raised from 76 to 140 um (142.36
um after the SRAM row rule), scan chains walked by region and
``ghost_sort`` moved into the east margin after global placement. The 2:1
outline grows with band B, and the east margin beside the SRAM rows from
226 to 351 um. Built on the partition's views of slice-route-3, whose LEF
the final route does not change (``make top-place SLICE_VIEWS=abstract_r3``
on a copy of those views, so that the partition's new views could be
written while the top ran).

::

   floorplan: die 3857.10 x 1939.36, core 3835.02 x 1917.60
   floorplan: bands south 106.08 A 123.64 B 142.36 north 92.28, margins west 150.00 east 281.94
   place: 6608 ghost_sort cells moved into the east margin (3499.1 to 3838.1 um, 741.1 to 1415.7 um)
   place: WNS 0.501 ns, TNS 0.000 ns at the slow corner; hold WNS -1.052 ns at the fast corner
   check_floorplan: channels 39.56 39.56 39.56 um, weight gaps 177.56 177.56 177.56 um, buffer gaps 177.56 177.56 177.56 um

.. list-table:: Band utilization, cells over rows
   :header-rows: 1

   * - band
     - top-cts-1
     - top-place-3
   * - south band
     - 46.3%
     - 47.2%
   * - band A
     - 17.1%
     - 18.1%
   * - band B
     - 46.1%
     - 17.0%
   * - east margin
     - 5.3%
     - 12.1%

The same placement, made first in a scratch folder, went through the quick
global route of top-grt-trial1 (three congestion iterations, clock nets
left out)::

   met1            717772        190077           26.48%             4 /  2 / 452
   met2            608697        119715           19.67%             1 /  3 / 1500
   met3            553584        124544           22.50%             4 /  0 / 247
   met4            352493         23061            6.54%             1 /  2 / 1226
   met5             64622          8553           13.24%             1 /  0 / 11
   Total          2297168        465950           20.28%            11 /  7 / 3436

What is left (3,436 against 77,085 in top-grt-trial1) is single nets that
the first pattern routes took straight over the weight SRAMs and the
partitions, which the congestion iterations of the flow's own global route
move into the gaps and channels.
