===================================================================
top-cts-trial1: first clock structure on the placed partition views
===================================================================

The first version of ``flow/lipari_clct/clock_structure.tcl`` built a
two-level H along band A and along the south band (a middle buffer, two
half buffers, four column taps, all ``clkbuf_16``), leaf buffers for each
group of sinks, and leaf trees with ``clock_tree_synthesis -clk_nets``. It
ran on the top placed with the partition's placed views (no tree in the
partition) and was stopped during repair. Three faults showed, and the
clock arrivals before repair were far off::

   clock: partitions' mean arrival 17.146 ns, target 17.162 ns at the slow corner
   cts: before repair WNS -7.725 ns, hold WNS -7.756 ns

.. list-table:: Clock path to ``u_slice0/core_clk``, slow corner
   :header-rows: 1

   * - stage
     - delay (ns)
   * - root ``clkbuf_16``
     - 0.778
   * - H middle
     - 1.081
   * - H west
     - 0.696
   * - tap
     - 0.351
   * - partition leaf ``clkbuf_8``
     - 11.536

1. The placed partition's view has no tree, so its clock pin carries the
   clock pins of all 3,824 flops (several picofarads). The top now starts
   early from the partition's views after its clock tree (``abstract_cts``),
   which carry one buffer's input there and the partition's measured
   insertion.
2. Three levels of H cost 2.1 ns before the taps, because each
   ``clkbuf_16`` drives about 0.4 to 0.6 pF of trunk wire. With the
   partition's own 2.8 ns, that leaves nothing of the 6.0 ns insertion
   limit. Each trunk is now one net from a driver at the band's west end to
   the four taps, routed on met5 (``set_routing_layers -clock met4-met5``),
   whose resistance is a ninth of met3's, so the taps stay within a few
   picoseconds of each other with one stage less.
3. The gated branches (stretcher banks of 720 flops, hold registers of 120)
   arrived 0.6 to 1.4 ns after the free flops of the same leaf, and the
   balance can only add delay. Each clock gate is now a group of its own with
   its own leaf from its tap, so that the free groups are delayed to match it.

The delay-buffer balance then added 67 to 98 buffers to every group while
chasing the wrong target. It now stops with an error beyond 40 buffers in a
group.
