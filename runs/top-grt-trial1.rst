===================================================
top-grt-trial1: where the top's global route overflows
===================================================

The top's global route of the first pass (on the database of top-cts-1) had
not removed its overflow after hours of extra iterations. To find the cause
we ran the global router alone on that database, without pin access and
with three congestion iterations, and binned the overflow of its congestion
report by place. One run takes under a minute.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            605190        203579           33.64%             6 /  1 / 32563
   met2            516721        180769           34.98%             1 /  5 / 27741
   met3            469548        117790           25.09%             6 /  1 / 8263
   met4            298969         34569           11.56%             1 /  4 / 6089
   met5             54544          9664           17.72%             2 /  1 / 2429
   Total          1944972        546371           28.09%            16 / 12 / 77085

Nearly all overflow (29,196 of 33,135 in the report's edges) lay in gcells
without capacity, over the SRAMs and the partitions, whose obstructions
cover met1 to met4. Two causes stood out.

* Scan chains. Stitched by rows of the whole core and split in halves by
  height, each top chain ran east through the south band and band A at
  once, so consecutive flops alternated between the two bands and most
  scan data nets crossed the partition row (about 40 gcells of vertical
  overflow each, for example ``u_fit3/offsets_a_q[9]`` fed from a buffer at
  y = 111 um). Band B and the north band did the same across the buffer
  SRAM row.
* Band B. ``ghost_sort`` (49,436 um2) had been placed along band B, and a
  cut across band B between the SRAM gaps met up to 390 nets with all pins
  inside it (97 of them inside ``ghost_sort``), against about 250
  horizontal tracks there. Horizontal overflow peaked at band B and spread
  300 um over both SRAM rows.

.. list-table:: Horizontal and vertical overflow by place (report edges)
   :header-rows: 1

   * - place
     - horizontal
     - vertical
   * - over buffer SRAMs
     - 7,811
     - 4,879
   * - over weight SRAMs
     - 6,832
     - 4,368
   * - free rows
     - 3,870
     - 41
   * - over partitions
     - 5
     - 3,287

Fixes for the next run: scan regions (west margin, south band, band A,
band B, north band, east margin) walked one after the other, and
``ghost_sort`` in the east margin, where the plan puts it (run
top-place-trial3).
