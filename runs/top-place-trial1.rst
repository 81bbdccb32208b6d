=====================================
top-place-trial1: first top placement
=====================================

The first placement of ``lipari_clct`` ran on a netlist synthesized from the RTL at ``N_TEMPLATES = 6`` with the project's synthesis settings, in a scratch folder, before the build had its own top netlist. The partition's abstract was the one of that size (887.34 x 669.12 um). The scripts were those of this commit except for the changes listed under "Fix". Threads: 8.

Floorplan: die 3940.36 x 1980.16 um, south band 103.36 um, band A 111.90 um, band B 59.56 um, north band 181.38 um, channels 39.56 um, SRAM gaps 243.8 um. Global placement at a target density of 0.50, timing driven, then ``repair_design`` and legalization: 17 minutes.

Results
=======

::

   place: WNS 0.856 ns, TNS 0.000 ns at the slow corner; hold WNS -0.003 ns at the fast corner
   bands: south   3668.04 x 103.36        134064 um2 of cells,  36.3% of its rows
   bands: band_a  3463.80 x 111.90         66220 um2 of cells,  17.9% of its rows
   bands: band_b  3463.80 x 59.56          57211 um2 of cells,  31.3% of its rows
   bands: north   3463.80 x 181.38         76701 um2 of cells,  12.5% of its rows

The worst setup path runs from ``u_wram3/u_macro/dout0`` to ``u_weight_port/read_q[118]``: the SRAM's read data after the falling edge (0.51 ns into 6.24 ns), then 2.6 mm of buffered wire (3.3 ns, 13 buffers) to ``weight_port``, which the placer put at the west end of band B. The next paths are the buffer read data into ``l1_buffer`` (1.28 ns) and ``bc0_i`` into ``bx_timing`` (1.41 ns). These rest on the SRAM's typical-only view and are estimates.

Diagnosis
=========

* The electrical report listed 6,490 violations, nearly all on ``scan_en``, which was left unbuffered: a 531 ns slew at the SCE pins. The flow read the functional constraints, whose case analysis holds ``scan_en`` at 0, and ``repair_design`` leaves a constant net alone.
* The picture showed ``hit_stretcher`` cells spilling out of the south band into the west and east margins and up the channels between the partitions. The band was sized for its cells at 50%, and with taps and repair buffers on top a target density of 0.50 could not hold them.
* ``ghost_sort`` was placed in the north band and band B rather than in the east margin.
* The track budgets showed band A at 112 um and band B at 60 um too low for the nets along them.

Fix
===

The flow got its own clock file (``constraints/lipari_clct_flow.sdc``) that leaves ``scan_en`` and ``test_mode`` free, the target density went to 0.65, and bands A and B and the north band got least heights of 120, 76 and 90 um from their track budgets. A region for ``ghost_sort`` in the east margin followed in the next trial.
