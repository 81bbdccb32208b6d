======================================================
top-cts-2: clock leaves by band, on the widened floorplan
======================================================

The clock structure of top-cts-1 on the placement of top-place-3, with the
top's own flops split into one leaf for each band of a column (band A, band
B, north band) and one for each margin, each leaf driver at the centre of
its flops. In top-cts-1 one leaf per column took every top flop north of the
partition row, and its tree spread from 4.63 to 5.17 ns. Margin flops beside
the partition row now join the south band's groups, since they feed the
partitions' hits like the south band.

::

   clock: partitions' mean arrival 4.760 ns, target 4.959 ns at the slow corner
   cts: before repair WNS 0.426 ns, hold WNS -1.518 ns
   [INFO RSZ-0032] Inserted 650 hold buffers.
   cts: setup_wns 0.465 setup_tns 0.000 hold_wns_fast 0.016 hold_wns_slow 0.046

.. list-table:: Sink arrivals over all groups, placement parasitics
   :header-rows: 1

   * - figure
     - top-cts-1
     - top-cts-2
   * - slow corner, earliest to latest
     - 4.63 to 5.36 ns (0.73 ns)
     - 4.74 to 5.30 ns (0.56 ns)
   * - fast corner, earliest to latest
     - 1.82 to 2.08 ns
     - 1.80 to 2.05 ns
   * - largest spread inside one group, slow
     - 0.54 ns (``top2``)
     - 0.38 ns (``gate0``)
   * - hold buffers
     - 769
     - 650

The spans include the planned offsets (south band +0.1 ns, weight SRAMs
-0.1 ns). Group means lie within 0.08 ns of plan (``south2`` 5.137 against
5.059, ``east`` 5.030 against 4.959). The table of every group is in
``build/lipari_clct/reports/clock_groups.tsv``. These are placement
parasitics on the partition views of slice-route-3; the extracted and flat
figures come from the routed top.
