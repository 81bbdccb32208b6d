=========================================
top-place-1: first placement in the build
=========================================

``make top-place THREADS=8`` on the build's own top netlist and the partition's abstract at ``N_TEMPLATES = 4`` (821.10 x 620.16 um), with the fixes of both trials: test pins free in the flow, a target density of 0.65, band heights from the track budgets and a fanout bound of 24 for repair. Floorplan, grid and placement took 13 minutes.

Floorplan: die 3,731.98 x 1,876.80 um, core 3,709.90 x 1,855.04 um, south band 106.08 um, band A 123.64 um, band B 80.26 um, north band 91.82 um, margins 150.00 and 156.82 um, channels 39.56 um, SRAM gaps 177.56 um. ``scripts/check_floorplan.tcl`` passed on the placed database.

Results
=======

::

   place: WNS 1.756 ns after global placement
   place: WNS 1.245 ns, TNS 0.000 ns at the slow corner; hold WNS -0.004 ns at the fast corner
   bands: south   3403.08 x 106.08        162272 um2 of cells,  46.1% of its rows
   bands: band_a  3265.08 x 123.64         64900 um2 of cells,  16.9% of its rows
   bands: band_b  3265.08 x 80.26         110883 um2 of cells,  45.7% of its rows
   bands: north   3265.08 x 91.82          16468 um2 of cells,   5.6% of its rows
   bands: 46420 cells, 374494 um2, taps left out

The worst path is still the weight read into ``weight_port``: ``u_wram3/u_macro/dout0[10]`` 0.43 ns after the falling edge, then 3.2 ns of buffered wire along band B to ``u_weight_port/read_q[106]`` (a ``sedfxtp_1`` with 0.98 ns of setup). The buffer read data into ``l1_buffer/capture_q`` follow at 1.65 ns. Both rest on the SRAM's typical-only view, so they are estimates.

Diagnosis
=========

The electrical report listed 34 slew violations. 30 are ``u_slice3/hits_i`` bits 45 to 49 of each layer, the half-strips beyond the chamber's east edge, which one ``conb_1`` drove across the die (2.96 ns). Two more are ``ghost_sort/collect`` bits on a shared constant (2.54 ns). ``repair_design`` leaves tie nets alone. The last two are ``scan_out[6]`` and ``scan_out[7]`` (1.31 ns), driven by the partition's tied-low scan outputs until the chains are stitched.

Fix
===

The floorplan stage runs ``repair_tie_fanout`` for both tie outputs, so that every constant input has its own tie cell next to it (244 low and 32 high).
