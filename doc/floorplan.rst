=====================
Lipari-CLCT floorplan
=====================

The top level ``lipari_clct`` is a 2:1 core with its long side to the south, where the link deserializers and the pad ring sit. Data flows from south to north. The hits enter on the south edge, are captured and stretched in the south band, and go up into the four partitions, which sit in a row in strip order. Candidates leave each partition's north edge into band A, where ``fit_unit`` looks up its weights in the weight SRAM above. Fitted words go east along band A to ``ghost_sort`` and up through the gaps between the weight SRAMs into the buffer SRAMs, whose read data leave along the north band to the readout in the east margin.

.. figure:: lipari_clct_placed.png
   :width: 100%

   The placed top (run ``top-place-3``, drawn by ``make top-picture``). Macros are grey and keep-outs yellow. Cells have one colour per unit (south band at the bottom, ``fit_unit`` in band A, ``l1_buffer`` along band B, ``ghost_sort`` in the east margin), and repair buffers are grey.

The floorplan is computed by ``flow/lipari_clct/floorplan.tcl`` from the partition's abstract, the SRAM's LEF and the synthesized netlist, so a change of ``N_TEMPLATES`` or of the partition's size moves every band and pin with it. The figures below are those of run ``top-place-3``.

Stack from south to north
=========================

.. list-table::
   :header-rows: 1

   * - band
     - height (um)
     - contents
     - how the height is set
   * - south band
     - 106.08
     - ``hit_capture``, ``hit_stretcher``
     - their cell area after the scan swap at 50% over the partition row's width
   * - partition row
     - 620.16
     - ``u_slice0`` to ``u_slice3``, R0
     - the partition's abstract
   * - band A
     - 123.64
     - ``fit_unit`` of each column, lookup addresses, clock trunk
     - track budget, at least 120 um, then the SRAM row rule
   * - weight SRAM row
     - 416.54
     - ``u_wram0`` to ``u_wram3``, MX (FS)
     - the macro
   * - band B
     - 142.36
     - ``weight_port``, buffer write addresses
     - track budget, at least 140 um, then the SRAM row rule
   * - buffer SRAM row
     - 416.54
     - ``u_bram0`` to ``u_bram3``, R0
     - the macro
   * - north band
     - 92.28
     - buffer read data registers of ``l1_buffer``
     - track budget, at least 90 um, then the 2:1 outline

The south band of run top-place-3 holds 178,029 um2 of ``hit_capture`` and ``hit_stretcher`` cells after the scan swap. At 50% over the partition row's 3,403.08 um that needs 104.6 um, which rounds up to 39 rows (106.08 um).

Both SRAM rows have their top edge 0.8 um above a multiple of 6.9 um. The sign-off tool's notes on closing (section "sky130hd at size") report that this macro routed with its top edge at that offset and overflowed at 2.5 and 3.6 um, so bands A and B grow from their least height to the next such place. For the weight row this gives a top edge at 1,277.30 um in the die (6.9 x 185 + 0.8) and band A 123.64 um, and for the buffer row a top edge at 1,836.20 um (6.9 x 266 + 0.8) and band B 142.36 um.

Columns
=======

Each weight and buffer SRAM sits over its partition, so that a column's lookup, fit and buffer write stay within its own width. The column pitch is the larger of two: a partition plus the 40 um channel that the specification allows, and an SRAM plus the 60 um gap that its pins need. With the current abstract the partition is 821.10 um wide, so the partition pitch (860.66 um) is the larger, the SRAMs are centred over their partitions, and the gaps between them are 177.56 um wide. A partition narrower than 703 um would turn this around: the SRAMs would keep 60 um gaps and the partitions would be centred under them with 40 um channels.

The west margin is 150 um wide and holds the clock roots, the reset synchronizers, ``axi_regs`` and the scan and AXI pins. The east margin holds ``ghost_sort``, the L1A queue, the readout sequencer and the output registers next to their pins, and takes what the 2:1 outline leaves, at least 100 um.

Each partition's copy of the configuration registers (``slice_min_layers_q`` and ``slice_tmpl_en_q``) stands in the south band just below the partition's configuration pins, which lie at the east end of its south edge. Synthesis keeps the four copies apart, and placement moves each copy there after global placement. In the first routed top the copies had been merged into one set near the middle of the die, 2 mm from the far partition's pins, and eight paths missed setup by up to 0.32 ns (run ``top-signoff-1``).

The core's height is the sum of the stack, 1,917.60 um, and its width twice that, 3,835.02 um on the site grid. The partition row takes 3,403.08 um of it (four partitions and three channels), the west margin 150 um, and the east margin the remaining 281.94 um. Beside the SRAM rows the east margin is 350.98 um wide, and ``ghost_sort`` stands there.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3,857.10 x 1,939.36 um
   * - core
     - 3,835.02 x 1,917.60 um (2:1)
   * - core offset in the die
     - 11.04 um (24 sites) west and east, 10.88 um (4 rows) south and north
   * - channels between partitions
     - 39.56 um (three)
   * - gaps between SRAMs
     - 177.56 um (three in each row)
   * - west margin, east margin
     - 150.00 um, 281.94 um

Orientation and track budget
============================

The SRAM's pins, read from its LEF in R0, are listed below. Its met1 to met4 are blocked over the whole macro, and the partitions block met1 to met4 as well, so signals cross a macro row only on met5 or through the gaps and channels.

.. list-table::
   :header-rows: 1

   * - port
     - pins on the top edge
     - pins on the east or west edge
     - pins on the bottom edge
   * - port 0 (read and write)
     -
     - west: ``addr0[8:2]`` 141 to 185 um up, ``csb0``, ``clk0``, ``web0`` 40 to 50 um up
     - ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``
   * - port 1 (read)
     - ``dout1``, ``addr1[1:0]``, ``clk1``
     - east: ``addr1[6:2]`` 68 to 97 um up, ``csb1`` 396 um up
     - ``addr1[8:7]``

The weight row is mirrored (MX, DEF's FS) so that the 32 ``dout1`` pins, ``addr1[1:0]`` and ``clk1`` face band A and the fit units. The cost is that ``addr1[6:2]`` and ``addr1[8:7]`` lie 320 to 416 um up on the east side, so seven lookup address bits per column climb the gap east of their SRAM. In R0 the 32 read data bits would have to make that climb instead. The buffer row stays R0: its port 0 (``din0`` from the fit word register, write address) faces band B, and ``dout1`` faces the north band and the readout.

The budget counts the nets that run along a band or through a gap and sets them against the tracks there. Along a band the through tracks are met3 (0.68 um pitch) and met5 (3.4 um pitch, less the power straps, about 12%), 1.73 tracks per um of height. met1 and met2 serve the cells' own pins. Through a gap they are met2 (0.46 um) and met4 (0.92 um, less its straps, about 12%), 3.1 tracks per um of width. We plan for 70% of the tracks, and count met5 over the SRAM row beside a band at half its 92 free tracks, since two bands share it. The least heights in the floorplan script follow from that: band A needs (178 / 0.7 - 46) / 1.73 = 120 um and the north band (140 / 0.7 - 46) / 1.73 = 90 um. Band B was first planned for about 156 nets (76 um), but a cut across the placed band B met up to 234 nets even with ``ghost_sort`` out of it (run ``top-place-trial3``), and its global route overflowed. Its least height is now (234 / 0.7 - 92) / 1.73 = 140 um.

.. list-table::
   :header-rows: 1

   * - place
     - nets at the busiest cut
     - tracks
     - use
   * - band A, at the east end
     - 128 fit words to ``ghost_sort``, 42 weight bypass (port-0 address, data and write), about 8 control: 178
     - 214 in the band, 46 over the weight row
     - 68%
   * - band B, beside ``weight_port``
     - 42 weight port-0 bus, 64 of the 128 weight read data, 10 buffer write address and select, 40 buffer read addresses and selects: about 156 planned, 234 counted on the placed top with the fit words to ``ghost_sort`` and their buffers
     - 246 in the band, 92 over both SRAM rows
     - 69%
   * - north band
     - 128 buffer read data, 8 ``addr1[1:0]``, 4 ``csb1``: 140
     - 159 in the band, 46 over the buffer row
     - 68%
   * - weight gap
     - 7 lookup addresses, 32 buffer write data, 9 port-0 address and controls of the next SRAM, 42 weight bypass in one of the three gaps, clock: at most 91
     - 556 (177.56 um)
     - 16%
   * - buffer gap
     - 5 read addresses, 9 write address and controls, ``csb1``, clock: about 17
     - 556 (177.56 um)
     - under 5%
   * - channel between partitions
     - clock and a few controls from band A to the south band
     - 124 (40 um)
     - under 10%

Pins
====

The south edge carries the link block's order from west to east: ``hits_i[0]`` to ``hits_i[479]``, then ``cand_o[0]`` to ``cand_o[31]``, ``ro_data_o[0]`` to ``ro_data_o[31]``, ``ro_valid_o``, ``l1a_i`` and ``bc0_i``. Each link's 96 pins are spread evenly over the span of the 32 half-strips that it carries. A half-strip's place is the mean of the six partition pins that take it as a key, so link 1 (half-strips 32 to 63) starts under key 32 of ``u_slice0`` and ends under key 23 of ``u_slice1``, and its hits reach both partitions with no run along the edge. The candidate, readout and trigger pins lie east of the partition row, under the east margin where their registers are. All south pins are met2.

The west edge carries, from south to north: the scan pins beside the partition row, the resets and clocks at band A's height where the clock trunks start, and the AXI pins from the weight row to band B, next to ``axi_regs``. All west pins are met3.

Clock structure
===============

Each clock has a root buffer at its west pin. ``core_clk`` runs on two trunks, one along band A and one along the south band, each from a driver in the west margin through repeaters to a hub at the band's centre, then to a buffer between each pair of columns and to the four column taps. Each partition's clock pin has a tap of its own beside its band A column tap. Every other group of sinks (a band's flops in one column, a margin, an SRAM's two clock pins, a clock gate) has a branch buffer beside its tap and a leaf driver at the centre of its sinks, and its leaf tree is built by median splits, with a buffer for each cluster. Delay buffers in front of each leaf driver bring every group to the partitions' mean register arrival plus its planned offset on the placement estimate, and the global route stage balances them again on its own parasitics. The script that builds it (``flow/lipari_clct/clock_structure.tcl``) keeps the header of the build that made the top's stored tree (top-route-8), which describes the trunks as single nets; this section describes the structure as built.

Power grid
==========

The grid has met1 rails on every row, met4 straps (1.6 um every 27.14 um) between the macros and met5 straps (1.6 um every 27.2 um) across the whole core, joined met1 to met4 and met4 to met5. The SRAMs' ``vccd1`` and ``vssd1`` rings and the partitions' met4 straps are joined from the met5 straps by a macro grid. The met5 straps run to the die edge, and each has a supply pin at both ends (``VDD`` and ``VSS``), since the supply enters there from the chip's ring. No other shape is a supply pin, so the drop analysis feeds the grid only at the edge.

A first estimate of the static drop: a met5 strap is fed from both ends, so its middle is about 1,860 um from a feed, and the supply current of about 60 mA (four partitions, eight SRAMs at 4 mW and the top's own logic) is shared by about 68 straps of each net. With met5 at about 0.03 ohm per square a strap drops about 7 mV at its middle, 0.4% of 1.8 V, and the met4 straps in parallel lower that further. This is against the 2% that the specification gives the top's grid. Sign-off's drop analysis of the routed top in the release run ``release-1``, fed only at the strap pins on the die edge, gave 0.937% at the worst rail, and 0.016% inside the partition.

Keep-outs, rows and taps
========================

Left free, the placer fills the gaps between SRAMs with logic, and global routing then overflows at their mouths (the sign-off tool's closing notes report this for this kit), so every gap in both SRAM rows is covered by a soft placement blockage. Rows stop 2 um short of every macro, so that its edge pins keep their access. No row beside a macro is shorter than 14 um, since such a row gets no tap. Taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) stand every 14 um along each row.

Placement results
=================

The figures come from run top-place-3 (``make top-place``), with ideal clocks at the slow corner (``ss_100C_1v60``, the partition's slow abstract, the SRAM's typical view with its 10% derate), 5% OCV and 0.35 ns of uncertainty. Timing through the SRAMs rests on their typical-only view and is an estimate. Utilization counts cells and taps over the rows that lie wholly inside a band, each cell where its centre lies.

.. list-table::
   :header-rows: 1

   * - place
     - size (um)
     - cell area (um2)
     - utilization
   * - south band
     - 3,403.08 x 106.08
     - 166,256
     - 47.2%
   * - band A
     - 3,265.08 x 123.64
     - 69,539
     - 18.1%
   * - band B
     - 3,265.08 x 142.36
     - 75,801
     - 17.0%
   * - north band
     - 3,265.08 x 92.28
     - 16,839
     - 5.7%
   * - west margin
     - 218.96 x 1,917.60
     - 24,211
     - 6.5%
   * - east margin
     - 350.98 x 1,917.60
     - 76,032
     - 12.1%

The west and east margins here run from the core's edge to the SRAM rows, so they include the strips beside the partition row. The top holds 45,273 placed cells (398,480 um2) besides its taps, 6,397 of them scan flops and 9 clock gates from the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, total negative slack
     - 0.501 ns, 0.000 ns
   * - worst path
     - ``u_wram3/u_macro`` port 0 read data to ``u_weight_port/read_q``, along band B
   * - slew and capacitance violations
     - none

``ghost_sort`` is in the east margin, where the plan puts it, but not by a region: a region that held it there made global placement diverge (run ``top-place-trial2``). The placement script moves its cells there once placed, keeping the placer's arrangement turned a quarter turn from band B into the margin, and repair then buffers the nets again. The readout registers of ``l1_buffer`` sit in band B and the north band, away from their pins.
