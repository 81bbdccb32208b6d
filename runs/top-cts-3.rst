=========================================
top-cts-3: clock gates at their flops
=========================================

The clock structure of top-cts-2 with each clock gate put at the centre of
the flops that it gates before its tap is chosen (top-route-1 found the hit
gates' leaves coming from band A's taps of the wrong columns). Every hit
gate's leaf now comes from the south trunk's tap of its own column.

::

   clock: partitions' mean arrival 4.751 ns, target 4.941 ns at the slow corner
   cts: before repair WNS 0.428 ns, hold WNS -1.518 ns
   [INFO RSZ-0032] Inserted 600 hold buffers.
   cts: setup_wns 0.469 setup_tns 0.000 hold_wns_fast 0.024 hold_wns_slow 0.107

.. list-table:: Sink arrivals over all groups, placement parasitics
   :header-rows: 1

   * - figure
     - top-cts-2
     - top-cts-3
   * - slow corner, earliest to latest
     - 4.74 to 5.30 ns
     - 4.74 to 5.22 ns (0.48 ns)
   * - fast corner, earliest to latest
     - 1.80 to 2.05 ns
     - 1.80 to 2.02 ns
   * - hold buffers
     - 650
     - 600
