==============================
Lipari-CLCT integration notes
==============================

Lipari-CLCT is delivered to the chip as one hard block, ``lipari_clct``. It holds four instances of the hardened partition ``clct_slice`` and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, all placed and routed inside it, so the chip sees a single macro with its own power grid and clock trees. Its long south edge faces the link deserializers and the pad ring, and carries every wide interface in the link block's order. Clocks, resets, AXI4-Lite and scan enter on the west edge. The supply enters from the chip's ring at the ends of the block's met5 straps on the west and east edges.

These notes give what the chip team needs to place, power, clock and time the block. Functions, registers and the link format are specified in the Lipari-CLCT specification and the Lipari-CLCT interface document. Every figure below names the run that produced it, and the runs are recorded in ``runs/``. The views are made by ``make handoff``. Release 1.0 (commit df368ae) was built, read back and put through sign-off by ``make signoff`` from a clean checkout in the release run ``release-1``, and the outline and pin tables below were read from that run's LEF (its pin listing is committed as ``runs/release-1.pins.rst``). The block is not signed off: both levels ended that run with SIGNOFF OPEN, and the README lists what is still open.

Views
=====

``make handoff`` collects the views of both levels in ``build/handoff``, one folder per level, and then reads the layout, abstract, netlist, Liberty and SPEF views back once with the tool that would use them (``scripts/handoff_check.sh``). ``make pin-listing`` writes the pin listing of both LEFs to ``build/handoff/pins.rst``.

.. list-table::
   :header-rows: 1

   * - view
     - files of ``lipari_clct``
     - read back by
   * - layout
     - ``final.gds``
     - KLayout: one top cell of the LEF's size, every instance of the netlist placed
   * - abstract
     - ``lipari_clct.lef``
     - KLayout: the macro's outline and a pin for every port of the netlist, plus ``VDD`` and ``VSS``
   * - netlist
     - ``final.v``
     - OpenSTA, linked with the partition's Liberty and the SRAM's
   * - timing model, per corner
     - ``lipari_clct_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - OpenSTA: every port of the netlist with its direction, and the same arcs at every corner
   * - parasitics, per corner
     - ``lipari_clct_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - OpenSTA on the netlist: no loaded net without parasitics
   * - constraints
     - ``lipari_clct.sdc``, ``lipari_clct_func.sdc``, ``lipari_clct_shift.sdc``, ``lipari_clct_scan.sdc``
     - present and not empty, not read

The corners are ``ss_100C_1v60`` (slow), ``tt_025C_1v80`` (typical) and ``ff_n40C_1v95`` (fast). The timing models were written by OpenROAD's ``write_timing_model`` from the extracted block. They list ``VDD`` and ``VSS`` as plain input pins, which a chip-level tool must tie or ignore. The SRAM has only a typical Liberty view, which the block's timing uses at every corner with a 10% derate (see Estimates).

The LEF of each level gives every input pin an antenna gate area of 0.06 um2 (``ANTENNAGATEAREA``), which ``write_abstract_lef`` does not write, so that the antenna check and repair of the level above count each input as a gate. That area stands for the gates behind the pin; the metal inside the block between the pin and those gates is in neither LEF, and only the block's own antenna check counts it. The output pins carry no diffusion area, so a chip-level check takes no protection from the block's drivers.

The constraint files source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which puts each port delay against the mean clock arrival at the block's registers. A chip-level session that lacks that file can use a plain ``-clock`` delay and add the mean arrivals of the clock table below.

Outline and pins
================

The block is a 2:1 rectangle with its long side to the south. Inside it the data flows from the south edge up through the partition row, the weight SRAM row and the buffer SRAM row, which the Lipari-CLCT floorplan document describes. Its LEF blocks li1 to met5 over the whole block but a strip 10.08 um high along the north edge, which holds no shapes (checked on the GDS of run ``handoff-1``), so the chip routes nothing across it. The only layers that the chip connects to are met2 and met3 at the signal pins and met5 at the supply pins.

.. list-table:: Outline (LEF of the release run ``release-1``)
   :header-rows: 1

   * - figure
     - value
   * - block size
     - 3,857.10 x 1,939.36 um
   * - core inside it
     - 3,835.02 x 1,917.60 um, 11.04 um from the west and east edges, 10.88 um from the south and north edges
   * - signal pins
     - 691 (547 south, 144 west)
   * - supply pins
     - ``VDD`` 140 shapes, ``VSS`` 142 shapes, half on each of the west and east edges

The south edge holds its pins from west to east in the link block's order: ``hits_i[0]`` to ``hits_i[479]``, then ``cand_o[0]`` to ``cand_o[31]``, ``ro_data_o[0]`` to ``ro_data_o[31]``, ``ro_valid_o``, ``l1a_i`` and ``bc0_i``. Link ``L`` carries ``hits_i[96L]`` to ``hits_i[96L+95]``, and its pins are spread over the span of the half-strips that it carries, so the link block's outputs for one link should sit under that span. ``make check-pin-order`` checks the order on the database and ``make pin-listing`` on the LEF.

.. list-table:: South edge, met2 pins 0.28 um wide and 1 um deep (LEF of run ``release-1``)
   :header-rows: 1

   * - pins
     - x from the west edge (um)
     - pitch (um)
   * - link 0, ``hits_i[0]`` to ``hits_i[95]``
     - 247.71 to 750.03
     - 5.06 to 5.52
   * - link 1, ``hits_i[96]`` to ``hits_i[191]``
     - 753.25 to 1,486.03
     - 7.36 to 7.82
   * - link 2, ``hits_i[192]`` to ``hits_i[287]``
     - 1,486.95 to 2,219.73
     - 7.36 to 7.82
   * - link 3, ``hits_i[288]`` to ``hits_i[383]``
     - 2,220.65 to 2,953.43
     - 7.36 to 7.82
   * - link 4, ``hits_i[384]`` to ``hits_i[479]``
     - 2,956.65 to 3,458.97
     - 5.06 to 5.52
   * - ``cand_o[0]`` to ``cand_o[31]``
     - 3,575.81 to 3,697.25
     -
   * - ``ro_data_o[0]`` to ``ro_data_o[31]``
     - 3,700.93 to 3,822.37
     -
   * - ``ro_valid_o``, ``l1a_i``, ``bc0_i``
     - 3,826.51, 3,830.19, 3,834.33
     -

.. list-table:: West edge, met3 pins 0.3 um wide and 1 um deep, south to north (LEF of run ``release-1``)
   :header-rows: 1

   * - pins
     - y from the south edge (um)
   * - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[11]``, ``scan_out[11]``, in pairs
     - 177.14 to 636.82
   * - ``scan_en``, ``test_mode``
     - 657.22, 676.94
   * - ``core_rst_n``, ``core_clk``, ``reg_clk``, ``reg_rst_n``
     - 759.90, 785.74, 811.58, 838.10
   * - AXI4-Lite, ``s_axi_araddr[0]`` to ``s_axi_wvalid``
     - 882.98 to 1,437.18

The pin listing gives the position of every pin. The north and east edges carry no signal pins.

Supply
======

The block has one supply, ``VDD`` at 1.8 V nominal, and its ground ``VSS``. Its met5 straps run across the whole core to the die edge, 1.6 um wide, each net every 27.2 um with the two nets 13.6 um apart (LEF of run ``release-1``). Each strap ends in a pin shape 2 um deep at both the west and the east edge. The chip's ring should join every strap end on both edges, because the drop figures below assume that every pin shape is fed. There are no other supply pins, and no supply enters through the south edge.

.. list-table:: Static IR drop and power
   :header-rows: 1

   * - figure
     - value
     - limit
     - run
   * - drop in the top's grid, worst rail
     - 0.937% (16.9 mV)
     - 2%
     - ``release-1``
   * - drop inside a partition, worst rail
     - 0.02%
     - 1%
     - ``release-1``
   * - power on the sustained workload, typical corner
     - 239.1 mW (about 133 mA at 1.8 V), estimate
     -
     - ``release-1``
   * - of which each partition
     - 32.06 mW from its own workload run
     -
     - ``release-1``
   * - of which each SRAM
     - about 4.45 mW from its Liberty, estimate
     -
     - ``top-signoff-1``

The 3% drop that the specification allows per rail is shared as 2% for the top's grid and 1% inside each partition, and the analysis assumes 4 mW for each SRAM. The activity comes from the testbench's sustained workload without cell delays, so glitch power is left out. The drop inside the chip's own grid up to the strap ends comes on top of these figures.

Clocks
======

``core_clk`` (80.16 MHz, 12.475 ns) and ``reg_clk`` (40.08 MHz, 24.95 ns) must come from the same PLL, phase aligned, so that every second ``core_clk`` rising edge coincides with a ``reg_clk`` rising edge at the pins. The block times them as synchronous clocks with a transfer between them in one core period, so any offset between the two pins counts fully against those paths. The constraints assume a 50% duty cycle and allow 0.35 ns of setup and 0.05 ns of hold uncertainty for jitter and margin. In scan shift both clocks run at 20 MHz (50 ns).

Each clock has its own tree inside the block, from a root buffer at its west pin. The chip therefore sees a clock pin with a large insertion delay, which the timing models carry as clock tree path arcs. The port budgets count from the mean arrival at the block's registers, so the chip's flops that talk to the block should be clocked at about that mean. Then a port path gets its whole budget.

.. list-table:: Clock arrival at the block's registers after the pin edge (ns)
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - run
   * - ``core_clk``, mean arrival at the top's own registers (the budgets' reference)
     - 5.475
     - 3.067
     - 2.013
     - ``release-1``
   * - ``reg_clk``, mean arrival
     - 4.419
     - 2.416
     - 1.588
     - ``release-1``
   * - largest offset of a ``core_clk`` port register from the mean
     - 0.321 (limit 0.5)
     - 0.136
     - 0.086
     - ``release-1``
   * - largest offset of a ``reg_clk`` port register from the mean
     - 0.515 (limit 0.7485)
     - 0.236
     - 0.144
     - ``release-1``
   * - insertion over all sinks of both clocks, flat across both levels (SRAM clock pins are estimates)
     - 4.167 to 6.207
     -
     - 1.498 to 2.241
     - ``release-1``
   * - skew over all sinks of both clocks, flat (estimate, as above)
     - 2.040
     -
     - 0.743
     - ``release-1``

The flat figures miss the specification's 6.0 ns of insertion (at the top's latest own registers, which lie in the south band's east end and the east margin, run ``flat-timing-10``) at the slow corner, and its 0.7 ns of skew at both corners (the SRAM pins and the reg_clk registers come early). The README carries their status.

Resets
======

Each clock domain has its own active-low reset pin, ``core_rst_n`` for ``core_clk`` and ``reg_rst_n`` for ``reg_clk``. Either may be asserted and released at any time, with no relation to its clock, because each passes through a two-flop synchronizer in its own domain that takes both the assertion and the release to a clock edge. The clock must run while the reset is held. What each reset clears and keeps is specified in the Lipari-CLCT interface document, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (49.9 ns)
     - pipelines, stretchers, crossing number, L1A queue, readout, status counters
     - SRAM contents, configuration registers
   * - ``reg_rst_n``
     - 3 ``reg_clk`` cycles (74.85 ns)
     - ``axi_regs``: configuration to its reset values, AXI responses
     - everything in the core domain

A shorter pulse may be missed or may reset part of the logic. After ``core_rst_n`` the outputs stay invalid until a ``bc0_i`` has been seen and the ``run`` bit is set, and an AXI access may start in the first ``reg_clk`` cycle after either reset pin rises. Where that reset blocks the access, its handshake waits until the synchronized reset has ended.

In functional mode each reset pin only feeds the first stage of its synchronizer, and the constraints bound that wire at 6.0 ns with no hold check. In ``test_mode`` the synchronizers are bypassed and each pin drives every flop of its domain, bounded at 25.0 ns. The tester must then hold the reset pins steady around every shift edge.

Scan
====

The block is full scan with twelve chains, each within one clock domain, so no lockup latches are needed. ``scan_en`` high selects shift, and ``test_mode`` high bypasses the reset synchronizers so that the tester controls the resets. Both are held low in functional operation. ``test_mode`` is static: the tester must set it before a test starts and hold it throughout the test, and the constraints hold it constant in each mode, so it carries no timing budget. ``scan_en`` switches between shift and capture within a test, so the shift mode times it against both clocks. Shift runs at 20 MHz on both clocks.

.. list-table:: Chains (netlist of run ``release-1``, shifted intact by its ``make test-scan``)
   :header-rows: 1

   * - chains
     - flops each
     - clock
     - where
   * - 0 to 7
     - 1,912
     - ``core_clk``
     - the partitions, chains ``2i`` and ``2i+1`` in ``u_slice<i>``
   * - 8 to 10
     - 2,079 to 2,080
     - ``core_clk``
     - the top's own flops
   * - 11
     - 180
     - ``reg_clk``
     - the top's own flops

The longest chain takes 2,080 shift cycles, about 104 us at 20 MHz. In shift mode the tester drives and samples the scan pins with 10.0 ns outside, against the mean arrival of each chain's clock. In functional mode the scan pins take the south edge's 5.0 ns.

The tester switches ``scan_en`` in the same window as the scan inputs: from 0.0 ns to 10.0 ns after a shift edge, counted from the mean arrival of either clock at the block's registers. That leaves it at least 40.0 ns to settle before the next edge, which is the first edge that must see the new value. In run ``clean-signoff-4`` the latest path from ``scan_en`` (flat, slow corner) met the next edge with 22.502 ns to spare, so the new value needs 17.5 ns to settle, and hold was met with 1.810 ns at the fast corner over all 21,727 scan enable pins.

Port budgets
============

The block was closed to the outside delays below, from the constraint files, in both modes. Each counts from the mean clock arrival at the block's registers, given in the clock table. Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output loaded with 20 fF, and no port may see more than 1.0 ns of slew.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - ``hits_i``
     - south
     - ``core_clk``
     - 5.0 ns, 0.0 ns
     -
   * - ``l1a_i``, ``bc0_i``
     - south
     - ``core_clk``
     - 5.6 ns, 0.0 ns
     -
   * - ``cand_o``
     - south
     - ``core_clk``
     -
     - 5.6 ns, 0.0 ns
   * - ``ro_data_o``, ``ro_valid_o``
     - south
     - ``core_clk``
     -
     - 5.0 ns, 0.0 ns
   * - ``s_axi_*``
     - west
     - ``reg_clk``
     - 11.2 ns, 0.0 ns
     - 11.2 ns, 0.0 ns
   * - ``scan_in``, ``scan_out``, chains 0 to 10
     - west
     - ``core_clk``
     - 5.0 ns (shift 10.0 ns), 0.0 ns
     - 5.0 ns (shift 10.0 ns), 0.0 ns
   * - ``scan_in[11]``, ``scan_out[11]``
     - west
     - ``reg_clk``
     - 5.0 ns (shift 10.0 ns), 0.0 ns
     - 5.0 ns (shift 10.0 ns), 0.0 ns
   * - ``scan_en``
     - west
     - ``core_clk`` and ``reg_clk``
     - shift 10.0 ns, 0.0 ns (held low in functional mode)
     -
   * - ``core_rst_n``, ``reg_rst_n``
     - west
     - asynchronous
     - at most 6.0 ns of wire inside (shift 25.0 ns)
     -

For example, at the slow corner the mean ``core_clk`` arrival is 5.475 ns (``release-1``), so a hit launched at a ``core_clk`` edge must be stable at its pin 5.475 + 5.0 = 10.475 ns after that edge reaches the ``core_clk`` pin. The minimum of 0.0 ns means that the next hit may not reach the pin before 5.475 ns after the next edge (2.013 ns at the fast corner). A link block flop clocked at the block's mean arrival meets both with 5.0 ns for its clock-to-output and wire. An output's 5.6 ns is the time that the chip may take from the pin to its capturing flop, setup included, against the same reference.

Estimates
=========

The SRAM has only a typical Liberty view, which the block's timing uses at every corner with a 10% derate. Every timing figure of a path that starts or ends at an SRAM pin is therefore an estimate, and so are the timing models' arcs that cross an SRAM. No port path does. In run ``top-signoff-1`` the worst setup paths at the typical and fast corners (2.710 ns and 3.641 ns, from ``u_wram3`` read data into ``weight_port``) and the SRAM's minimum period check (10.519 ns to spare) are such estimates. The arrival at an SRAM clock pin depends on the pin's load in that view, so the flat insertion and skew over all sinks, whose earliest sink is an SRAM clock pin, are estimates as well. The power and IR figures rest on the SRAM power that its Liberty and the 4 mW assumption give, and are estimates too.

Status of the views
===================

.. list-table:: Timing of the routed block on extracted parasitics
   :header-rows: 1

   * - figure
     - value
     - run
   * - worst setup, slow corner
     - +0.057 ns (met)
     - ``release-1``
   * - worst hold, all corners
     - +0.038 ns (fast corner)
     - ``release-1``
   * - flat across both levels, worst setup and hold
     - setup +0.057 ns (slow); hold +0.204 ns (slow) and +0.038 ns (fast)
     - ``release-1``

The readout output registers stand at their pins in the east margin (``top-route-9`` to ``top-eco-10``), so ``ro_data_o`` and ``ro_valid_o`` leave the block within their output budget. The per-partition budgets against flat timing are written by ``make flat-timing`` to ``build/flat/budgets.rst``, and the release run's table is committed as ``runs/release-1.budgets.rst``.

Not covered here: the SDC files were not read back by the hand-off check, and no chip-level timing of the block with a link block or pad ring has been run. The budget table measures an input at the first pin inside the partition (often the partition's own hold buffer) and against each instance's mean register arrival, so its margins lean slightly against the top. The partition's scan pins and scan enable are closed to 6.0 ns while the top gives the tester 10.0 ns, which shows as budget cells over in shift mode with much flat slack left (``scan_en``: 20.899 ns outside against 6.0 ns, with +22.502 ns of flat setup slack, run ``clean-signoff-4``). The pin listing takes the partition's pin sides from a table in its script, not from the floorplan script.
