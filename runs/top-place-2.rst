====================================
top-place-2: tie cells next to loads
====================================

As top-place-1, with ``repair_tie_fanout`` in the floorplan stage (244 low and 32 high tie cells added). ``make top-place THREADS=8``: 13.5 minutes. A repeat after the partition had been placed again from unchanged inputs gave the same figures, of which global placement with its two timing-driven repairs is about 10. ``scripts/check_floorplan.tcl`` passed on the placed database, and ``signoff run --early`` on it gave lock, constrained, exceptions, sdc and placement (taps) PASS.

Results
=======

::

   place: WNS 1.432 ns after global placement
   place: WNS 1.177 ns, TNS 0.000 ns at the slow corner; hold WNS -0.004 ns at the fast corner
   bands: south   3403.08 x 106.08        161620 um2 of cells,  45.9% of its rows
   bands: band_a  3265.08 x 123.64         65670 um2 of cells,  17.1% of its rows
   bands: band_b  3265.08 x 80.26         109087 um2 of cells,  45.0% of its rows
   bands: north   3265.08 x 91.82          16416 um2 of cells,   5.6% of its rows
   bands: west    218.96 x 1855.04         26036 um2 of cells,   7.2% of its rows
   bands: east    225.86 x 1855.04         19561 um2 of cells,   5.3% of its rows
   bands: 46510 cells, 372287 um2, taps left out

.. list-table:: Worst setup paths, slow corner, ideal clocks
   :header-rows: 1

   * - slack (ns)
     - start
     - end
     - stage
   * - 1.177
     - ``u_wram3/u_macro`` (``dout0``, falling edge)
     - ``u_weight_port/read_q[96]``
     - AXI weight read, port 0 read data
   * - 1.455
     - ``bc0_i``
     - ``u_bx_timing/crossing_o[1]``
     - edge 0, crossing number
   * - 1.566
     - ``u_bram3/u_macro`` (``dout1``, falling edge)
     - ``u_l1_buffer/capture_q[118]``
     - readout, buffer read data
   * - 1.801
     - ``u_wram2/u_macro`` (``dout0``)
     - ``u_weight_port/read_q[70]``
     - AXI weight read
   * - 5.726
     - ``u_core_reset/stage2``
     - ``u_axi_regs/request_word_o[2]``
     - core reset into the register domain

No path of the pipeline table comes within 1.8 ns. The SRAM paths rest on its typical-only view with a 10% derate and are estimates.

Compared with top-place-1
=========================

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - WNS, TNS (ns)
     - 1.245, 0.000
     - 1.177, 0.000
   * - slew violations
     - 34
     - 4
   * - cells, area (um2)
     - 46,420, 374,494
     - 46,510, 372,287

What is left
============

* Four slew misses: ``scan_out[6]`` and ``scan_out[7]`` (1.31 ns), driven by ``u_slice3``'s tied-low scan outputs, which have no arcs in its abstract until the chains are stitched. ``ro_data_o[2]`` and ``ro_data_o[18]`` (1.08 and 1.01 ns against 1.0), because the readout registers in ``l1_buffer`` sit in band B and the north band, far from their pins at the east end of the south edge.
* ``ghost_sort`` lies along band B, not in the east margin. Region constraints made global placement diverge (top-place-trial2).
* ``hit_stretcher`` still reaches about a third of the way up the west and east margins beside the partition row.
* Hold (-0.004 ns at the fast corner) is with ideal clocks and means nothing before the tree. No global route was run, so there is no overflow figure yet.
