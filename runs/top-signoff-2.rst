==================================================
top-signoff-2: sign-off and flat timing of top-route-7
==================================================

``signoff run signoff/lipari_clct.toml -j 8 -D slice_views=abstract_r3`` on
the final database and GDS of top-route-7 (partition views and GDS of
slice-route-3), 28 minutes. Then ``make flat-timing`` with the partition's
run slice-signoff-1 (flat-timing-2, about 8 minutes) and ``make
test-scan-top``.

.. list-table:: Verdicts (SIGNOFF FAIL)
   :header-rows: 1

   * - check
     - top-signoff-1 (top-route-5)
     - top-signoff-2 (top-route-7)
   * - slack
     - fail: setup -0.316 ns, hold -0.040 ns
     - setup +0.169 ns, hold +0.015 ns; failed only on its stale pending row, and passes in the recording run after the row was removed
   * - clocks
     - fail: clock-pin slew 271.7 ps at the typical corner
     - open: clock-pin slew passes; port register skew 0.5053 ns against 0.5 ns (``u_l1_buffer/ro_data_o[18]`` at 6.646 ns, mean 6.141 ns)
   * - electrical
     - fail: 209 slew, 11 capacitance, 26 ports without a buffer
     - open: 296 slew (worst 4.769 ns), 14 capacitance (worst 552.8 fF); every port has a buffer
   * - antenna
     - 2 nets
     - 3 nets on met5, the worst at ``u_bram3/u_macro/csb1``
   * - drc
     - markers inside the partition only
     - the same (3,316 m1.2, 599 m2.2, 174 m1.7 and others, all in ``clct_slice``)
   * - lvs
     - error: partition not signed off
     - 11 of 12 items pass; the partition is not signed off
   * - levels
     - open
     - open
   * - record
     - pass
     - failed on the moved figures (setup slack -0.316 to +0.169 ns, wire 3.71 to 3.91 m, 772 to 866 excepted endpoints); recorded again with ``--record --only exceptions,slack,routing,record``

Every other check passes, among them power (235.3 mW on the workload) and
IR (0.93% on VDD, fed at the 140 and 142 met5 pin shapes on the die edge),
gate-level simulation, equivalence, RTL and mutants. The scan shift passes
all 12 chains on the final netlist (chains of 2,079 to 2,080 and 180).

.. list-table:: Flat timing (flat-timing-2 against flat-timing-1)
   :header-rows: 1

   * - figure
     - flat-timing-1
     - flat-timing-2
   * - setup WNS, slow corner
     - -0.875 ns (configuration paths)
     - -0.253 ns (``ro_data_o[23]`` output budget); configuration paths +2.3 ns
   * - hold WNS, slow and fast corners
     - -0.006 ns, -0.035 ns
     - -0.157 ns, -0.057 ns (``hits_i`` to ``u_hit_capture/input_q``)
   * - insertion, top's own core_clk registers
     - 5.435 to 6.322 ns
     - 5.739 to 6.687 ns
   * - insertion, partitions' registers
     - 5.489 to 5.829 ns
     - 5.466 to 5.691 ns
   * - skew over all sinks of both clocks
     - 1.312 ns
     - 1.554 ns

The partitions are now balanced with one another, but the top's own
registers came out about 0.6 ns later than the partitions' on extracted
parasitics, although the tree stage had placed every group within 0.53 ns
on its estimate. The trunk and leaf drivers see far more wire load after
routing than the estimate gave them (a hub stage of 0.78 ns and a leaf
driver at 0.96 ns). The balance should be taken on the global route's
parasitics, or corrected in the repair stage, and the leaf drivers need more
drive. The hold misses at the ``hits_i`` capture registers follow from the
same lateness of the top's registers against the mean arrival that the
port budgets count from.

A check after the run on the global route's database of top-route-7
(OpenSTA at the slow corner, ``arrival_max_rise`` at the CLK pins of the
top's 5,661 scan flops and at the partitions' clock pins, plus the
partitions' own 2.157 ns):

.. list-table:: The top's registers against the partitions', by parasitics
   :header-rows: 1

   * - parasitics
     - top's registers, mean (min to max)
     - partitions' registers
     - gap
   * - placement estimate, clock wires as met4 (the tree stage's)
     - 5.310 ns (4.934 to 5.493)
     - 5.135 ns
     - +0.18 ns
   * - global route
     - 6.326 ns (5.825 to 7.219)
     - 5.70 ns
     - +0.63 ns
   * - extracted (flat-timing-2)
     - 6.141 ns (5.739 to 6.687)
     - 5.47 to 5.69 ns
     - about +0.57 ns

The global route's parasitics foresee the gap that extraction shows, while
the tree stage's estimate hides it, so a balance taken again after the first
global route (delay buffers out of the top's groups) should close most of it.
