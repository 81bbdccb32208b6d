=====================================================
top-signoff-1: first full sign-off of the routed top
=====================================================

``signoff run signoff/lipari_clct.toml -j 7 -D slice_views=abstract_r3
--record`` on the top of top-route-5 (routed, repaired and streamed), with
the partition as slice-route-3 left it: its views (``abstract_r3``), its
GDS and its own sign-off run (slice-signoff-1, SIGNOFF OPEN). The run took
33 minutes, most of it in DRC (1,994 s), and ended::

   SIGNOFF FAIL lipari_clct (not signed off): 21 passed; failed: structure, crossings, antenna, drc, lvs, slack, clocks, electrical; open: levels

.. list-table:: Check lines
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, equiv, bench, coverage, grid, placement, parasitics, corners, power, routing, gatesim, macros, exceptions, constrained, sdc, ir, rtl, mutants, goals
     - pass
   * - structure
     - fail: the ``[[allow]]`` entries for the top's own scan pins (``scan_in[8]`` to ``[11]`` unread, ``scan_out[8]`` to ``[11]`` constant) match nothing once the chains are stitched
   * - crossings
     - fail: the shift-mode entry for the reset pins matches no crossing, since scan enable blocks the synchronous resets in shift mode
   * - antenna
     - fail: 2 nets, ``clknet_1_0__leaf_core_clk_leaf_wram3`` on met4 at ``u_wram3/u_macro/clk0`` (ratio 10,172 against 8,512) and ``net14895`` on met3 (403 against 400)
   * - electrical
     - fail: 209 pins over the slew limit at the slow corner (worst 4.313 ns at ``u_slice3/hits_i[78]``), 11 over their capacitance limit (worst 532.7 fF at ``u_hit_stretcher/_33390_/Y``), and 26 ports that meet logic with no buffer (``core_rst_n``, ``reg_rst_n``, ``s_axi_araddr[13]`` and others)
   * - slack
     - fail: setup -0.316 ns (``slice_tmpl_en_q[15]`` to ``u_slice3/cfg_tmpl_en_i[3]``, 8 endpoints); hold -0.040 ns at the typical corner, -0.035 ns at the fast one, one endpoint (``s_axi_arvalid`` to ``u_axi_regs/s_axi_arready``)
   * - clocks
     - fail: clock-pin slew 271.7 ps at the typical corner (limit 150 ps), 134 of 6,397 pins, the worst at ``u_axi_regs/write_data_q[5]``; port-register skew passes (0.349 ns core_clk, 0.324 ns reg_clk at the slow corner)
   * - lvs
     - error: the partition is not signed off, so nothing shows that it is clean
   * - drc
     - fail: every marker lies inside ``clct_slice`` (slice-route-3's unfinished route: 3,316 m1.2, 599 m2.2, 174 m1.7 and others); none in the top's own layout
   * - levels
     - open: the partition's own run says OPEN

IR drop passed with the supplies fed at the met5 straps' pins on the die
edge (140 VDD and 142 VSS pin shapes): 0.92% on VDD and VSS, the worst at
``u_slice2``. Power on the workload was 236.7 mW at the typical corner.

The structure and crossings entries were removed from the sign-off
configuration after this run. A run of those two checks and ``rtl`` alone on
the same database then passed.

Causes and fixes for the next top
=================================

* Setup: synthesis merged the four copies of the partition configuration
  registers (see top-route-5). The top is being rebuilt with the copies
  kept apart and placed at their partitions.
* Port buffers: the top's flow had no ``buffer_ports``. The rebuild buffers
  every input and output port before global placement, as the partition
  does.
* Clock slew: 29 of the tree's 35 leaf nets got no leaf buffers, because the
  tree builder clustered sinks by the buffers' maximum capacitance. The
  ``reg_clk`` leaf that drives ``write_data_q[5]`` spans 106 to 619 um
  with 604 um of wire for 8 sinks. The rebuild bounds the clusters at 20
  sinks and 60 um.
* Slew after repair: the repair stage resized ``u_hit_stretcher/_33390_``
  and routed its net again, which went from 517 um to 2,965 um, and its
  slew at ``u_slice3/hits_i[78]`` from 1.57 ns to 4.31 ns. No fix yet.

Flat timing
===========

``make flat-timing`` on this run and slice-signoff-1 (both modes, slow and
fast corners, 7 minutes) failed, as expected from the above:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
     - misses
   * - func, ss_100C_1v60
     - -0.875 ns (TNS -127.0 ns)
     - -0.006 ns
     - setup, hold, insertion, skew
   * - func, ff_n40C_1v95
     - met
     - -0.035 ns
     - hold
   * - shift, ss_100C_1v60
     - met
     - -0.006 ns
     - hold, insertion, skew
   * - shift, ff_n40C_1v95
     - met
     - -0.035 ns
     - hold

Flat, the worst setup path runs from ``slice_min_layers_q[9]`` through
2.5 ns of wire buffers to ``u_slice3/cfg_min_layers_i``, and then through
the partition's fan-out of the configuration bit to
``g_key[7].u_best/result_o[25]`` (-0.875 ns). The partition's abstract
hides that second half, so the top's own run saw -0.316 ns.

.. list-table:: Clock report, func at ss_100C_1v60 (ns, midpoint of early and late arrival)
   :header-rows: 1

   * - sinks
     - count
     - min
     - mean
     - max
     - skew
   * - core_clk, top's own registers
     - 6,217
     - 5.435
     - 5.747
     - 6.322
     - 0.887
   * - core_clk, ``u_slice0`` to ``u_slice3``
     - 3,824 each
     - 5.489 to 5.630
     - 5.576 to 5.718
     - 5.688 to 5.829
     - 0.199
   * - core_clk, SRAM clock pins (16)
     - 1 each
     - 5.010
     -
     - 5.656
     -
   * - reg_clk, top's own registers
     - 180
     - 5.251
     - 5.584
     - 5.804
     - 0.553
   * - both clocks, all sinks
     - 21,709
     - 5.010
     - 5.669
     - 6.322
     - 1.312

Insertion exceeds 6.0 ns only at the top's own registers (6.322 ns), and the
skew over all sinks is 1.312 ns against 0.7 ns. The partitions' own trees
are within 0.2 ns. Which top registers arrive last was not looked into yet.
