=========================
Lipari-CLCT specification
=========================

Lipari-CLCT finds cathode segments in one CSC chamber. Every bunch crossing (25 ns, two cycles of the 80.16 MHz core clock) it takes six layers by 160 half-strips of comparator hits from five front-end links, stretches each hit over a programmable number of crossings, scores every key half-strip against a set of templates in four hardened partitions (``clct_slice``), fits the position of each partition's best two candidates with layer weights held in SRAM, cancels ghosts across partition boundaries, sends the chamber's best two candidates on ``cand_o``, and buffers all eight fitted candidates of each crossing for 256 crossings until a Level-1 accept reads them out.

The process is sky130 with the ``sky130_fd_sc_hd`` cells and the ``sky130_sram_2kbyte_1rw1r_32x512_8`` macro. Ports and registers are specified in the Lipari-CLCT interface document. The timing targets are those of the statement of work (section Targets), and the sign-off limits of each level hold them.

Sizes
=====

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock ``core_clk``
     - 80.16 MHz, 12.475 ns
   * - register clock ``reg_clk``
     - 40.08 MHz, 24.95 ns, rising edges on every second ``core_clk`` rising edge
   * - crossing
     - two core cycles, phase A then phase B
   * - orbit
     - 3564 crossings, numbered 0 to 3563
   * - layers, half-strips
     - 6 by 160
   * - partitions
     - 4 (``u_slice0`` to ``u_slice3``), 40 key half-strips each
   * - templates ``N_TEMPLATES``
     - 4 (accepted range 4 to 8), set in ``clct_pkg``
   * - SRAMs
     - 4 weight (``u_wram0`` to ``u_wram3``), 4 buffer (``u_bram0`` to ``u_bram3``), 512 x 32 each

Planned and trial sizes
-----------------------

The statement of work estimates 16,000 cells per partition and 14,000 for the top's own logic, with 6 templates planned. The first synthesis (runs ``slice-synth-1`` and ``top-synth-1``, ABC's delay script, no adder map) disproved both, so the planned sizes are corrected here and nothing was padded or cut.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - trial synthesis
     - run
   * - ``clct_slice``, 6 templates
     - 16,000 cells
     - 45,857 cells, 265,080 um2
     - ``slice-synth-1``
   * - ``clct_slice``, 4 templates
     -
     - 40,957 cells (same RTL), 35,172 cells after constant propagation across the kept module boundaries, 223,179 um2
     - ``slice-synth-n4``, ``slice-synth-3``
   * - ``clct_slice``, 8 templates
     -
     - 53,235 cells
     - ``slice-synth-n8``
   * - ``lipari_clct`` own logic
     - 14,000 cells
     - 41,578 cells, 288,982 um2
     - ``top-synth-2``

We therefore set ``N_TEMPLATES`` to 4, which comes nearest the 16,000-cell estimate. About 23,000 cells of the partition do not scale with the template count: the two ``best_two`` units, ``ghost_filter`` and the input and output registers. In the top, ``hit_stretcher`` alone is 21,557 cells (2,880 counter flops and their next-state logic). The corrected planned sizes are 35,000 cells per partition and 42,000 for the top's own logic, both within the 1.5 times that the sign-off size check allows over the locked ceilings of 32,000 and 28,000.

Partition budgets
-----------------

The partition's port budgets count from the mean clock arrival at its registers, with a ``sky130_fd_sc_hd__buf_4`` driver and 20 fF load on each port.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (min, max)
     - output delay (min, max)
   * - ``hits_i``, ``frame_i``, ``rst_n``, ``scan_in``, ``scan_en``, ``test_mode``
     - 0.0 ns, 6.0 ns
     -
   * - ``cfg_min_layers_i``, ``cfg_tmpl_en_i``
     - 0.0 ns, 4.0 ns
     -
   * - ``cand_o``, ``scan_out``
     -
     - 0.0 ns, 6.0 ns

An input leaves a flop of the south band and passes at most an OR gate and the channel wire: about 0.8 ns of clock-to-output, 0.4 ns of gate and 0.8 ns of buffered wire at the slow corner, 2.0 ns in all, so 6.0 ns outside leaves 6.1 ns inside for the pin's buffer, wire and input register. An output leaves the two-word output register and runs through band A to the weight SRAM's lookup address and the ``fit_unit`` flops, about 2.0 ns of wire and 0.3 ns of SRAM setup. The configuration inputs come straight from the top's ``slice_min_layers_q`` and ``slice_tmpl_en_q`` registers beside the partition and feed the qualifying logic of every key, so they get 4.0 ns outside and 8.1 ns inside. With 6.0 ns they missed setup by 0.49 ns on global-route parasitics (run ``slice-route-1``). The minimum of 0.0 ns holds both ways because the top clocks its south band after the partition's input registers and its SRAM pins before the output registers.

Link format
===========

Link ``L`` (0 to 4) carries half-strips ``32L`` to ``32L+31``. In phase A bit ``hits_i[96L + 32j + s]`` is layer ``j`` and half-strip ``32L + s`` (``j`` from 0 to 2). In phase B the same bit is layer ``3 + j``.

``bc0_i`` is high for both cycles of crossing 0 of every orbit, and its rising edge marks phase A. ``l1a_i`` is high for both cycles of an accepted crossing and is sampled in phase B.

Crossing timing
===============

``bx_timing`` registers ``bc0_i`` and ``l1a_i`` in the same stage as the hits, so the registered phase and crossing number describe the hits held in the ``hit_capture`` input register. A rising edge of the registered ``bc0_i`` (high now, low in the cycle before) means that the input register holds phase A of crossing 0. The ``bc0_i`` sample register is not reset, so a ``bc0_i`` that is already high when the core reset ends is no edge.

* After a core reset the phase is unknown. The first ``bc0_i`` rising edge sets the phase to A and the crossing number to 0, and sets ``phase_known``. Nothing else clears ``phase_known`` but a core reset.
* Without a ``bc0_i`` edge the phase alternates every cycle, and the crossing number advances in every phase A cycle, from 3563 back to 0.
* A ``bc0_i`` rising edge is expected in the phase A cycle in which the crossing number wraps to 0. An edge anywhere else (early, late or in phase B) adds one to ``BC0_ERRORS`` and realigns phase and crossing number to it. A missing edge at the expected place also adds one, and the count wraps without realignment.
* ``BC0_ERRORS`` saturates at 65535. The first edge after a core reset is not an error.

A frame is the phase B cycle once ``phase_known`` is set: the input register then holds layers 3 to 5 and the phase-A hold register layers 0 to 2 of the same crossing. Frames are counted from the core reset (frame number ``f`` = 0, 1, 2, ...). Before ``phase_known`` there is no frame, the stretchers hold zero and the partitions see no ``frame_i``.

Hit stretching
==============

Each layer and half-strip has a 3-bit counter. In a frame the stretched hit is ``hit | (count != 0)``. At the end of the frame the counter loads ``W - 1`` if the hit is set, else counts down to 0. ``W`` is the ``STRETCH`` window of 1 to 8 crossings, so an isolated hit in crossing ``c`` shows in the stretched frames of crossings ``c`` to ``c + W - 1``, and a new hit restarts the window.

Partition ``i`` receives the stretched frame for half-strips ``40i - 5`` to ``40i + 44`` as ``hits_i[50l + k]`` = layer ``l``, half-strip ``40i - 5 + k``. Bits outside half-strips 0 to 159 are zero. Key ``j`` (0 to 39) of partition ``i`` is half-strip ``40i + j``, at window position ``k = j + 5``.

Templates
=========

Template ``t`` (0 to ``N_TEMPLATES - 1``) has bend width ``w = t / 2`` (integer division) and class ``p = t mod 2``: 0 is prompt, 1 is displaced. With 4 templates we have widths 0 and 1, with 6 widths 0 to 2, and with 8 widths 0 to 3.

For layer ``l`` let ``d = l - 2`` (layer 2 is the key layer). The window's half-width and centre are::

    h = min(5, 1 + ((w + 1) * |d|) / 2)       integer division
    c = 0 for prompt, c = d for displaced

and the window is the offsets ``c - h`` to ``c + h``, cut to -5 to +5. The prompt windows are centred on the key. Note that a straight track at half-strip ``h`` scores six layers with template 0 at keys ``h - 1``, ``h`` and ``h + 1``, so the lower-key rule reports it at key ``h - 1`` with offsets of +1, and the fit restores its position (``8h`` eighths). The displaced windows lean by one half-strip per layer, which suits tracks that do not point back to the interaction region.

.. list-table:: Windows for ``N_TEMPLATES = 8`` (lowest to highest offset, layers 0 to 5)
   :header-rows: 1

   * - t
     - layer 0
     - layer 1
     - layer 2
     - layer 3
     - layer 4
     - layer 5
   * - 0
     - -2..2
     - -1..1
     - -1..1
     - -1..1
     - -2..2
     - -2..2
   * - 1
     - -4..0
     - -2..0
     - -1..1
     - 0..2
     - 0..4
     - 1..5
   * - 2
     - -3..3
     - -2..2
     - -1..1
     - -2..2
     - -3..3
     - -4..4
   * - 3
     - -5..1
     - -3..1
     - -1..1
     - -1..3
     - -1..5
     - -1..5
   * - 4
     - -4..4
     - -2..2
     - -1..1
     - -2..2
     - -4..4
     - -5..5
   * - 5
     - -5..2
     - -3..1
     - -1..1
     - -1..3
     - -2..5
     - -2..5
   * - 6
     - -5..5
     - -3..3
     - -1..1
     - -3..3
     - -5..5
     - -5..5
   * - 7
     - -5..3
     - -4..2
     - -1..1
     - -2..4
     - -3..5
     - -2..5

Matching
========

For key ``j`` and template ``t`` a layer is hit when any stretched hit lies in its window. The offset kept for a hit layer is the hit nearest the window centre ``c`` (smallest ``|offset - c|``), and the lower half-strip on a tie. A layer that is not hit keeps offset 0. The template's layer count is the number of hit layers.

A template qualifies when its enable bit in ``TRIGGER.tmpl_en`` is set and its layer count is at least ``max(1, TRIGGER.min_layers)``. The key's best template is the qualifying template with the most layers, and the lowest ``t`` among equals. A key with no qualifying template is not valid.

Quality
=======

Candidates are ordered by layer count (more is better), then template (lower ``t`` is better), then key (lower half-strip is better). Keys are distinct, so this is a total order. The same order, with the chamber half-strip ``40i + j`` as the key, ranks the fitted words in ``ghost_sort``.

Ghost filter
============

A track scores at several neighbouring keys. Once all 40 keys of a frame have their best template, key ``j`` is dropped when a valid key ``m`` of the same partition with ``0 < |m - j| <= 2`` is better. A dropped key still drops its own neighbours, so the rule reads only the best templates and is not applied in sequence. Pairs across a partition boundary are left to ``ghost_sort``.

Best two
========

Among the keys that survive the filter the partition picks the best and the second by the quality order. Its candidate word on ``cand_o[39:0]`` is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39
     - valid
   * - 38:33
     - key ``j``, 0 to 39
   * - 32:30
     - template ``t``
   * - 29:24
     - layer mask, bit ``l`` set for a hit layer
   * - 23:0
     - offsets, layer ``l`` in bits ``4l+3:4l``, two's complement, -5 to +5

An invalid candidate is all zeros. The best is on ``cand_o`` in the cycle after edge 7 and the second in the cycle after edge 8 (see Pipeline).

Fit
===

``fit_unit`` ``i`` looks up the weight word of each candidate of partition ``i`` in weight SRAM ``i`` at address ``{template[2:0], layer_mask[5:0]}``. The word holds six unsigned 5-bit weights in sixteenths, layer ``l`` in bits ``5l+4:5l``. Bits 31:30 are stored and read back but not used. Software writes weights normalized over the hit layers of each mask (they add up to about 16).

With ``o_l`` the layer offsets and ``w_l`` the weights::

    S   = sum over l of w_l * o_l                  signed, sixteenths of a half-strip, |S| <= 930
    key = 40 i + j                                 chamber half-strip, 0 to 159
    pos = 8 key + floor((S + 1) / 2)               eighths of a half-strip
    pos = min(max(pos, 0), 1279)

The rounding is to the nearest eighth with halves rounded up. Non-hit layers have offset 0, so their weights do not matter.

Candidate word
==============

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid
   * - 30:28
     - template
   * - 27:25
     - layer count, 1 to 6
   * - 24:19
     - layer mask
   * - 18:8
     - position ``pos``, eighths of a half-strip, 0 to 1279
   * - 7:0
     - key half-strip over the chamber, 0 to 159

A word is valid when the partition's candidate is valid and ``run_active`` (``CTRL.run`` and ``phase_known``) is set in the cycle in which ``fit_unit`` registers the word. An invalid word is all zeros.

Ghost cancellation
==================

``ghost_sort`` collects the eight words of a crossing (partition ``i`` gives words ``2i`` for its best and ``2i + 1`` for its second). A valid word is cancelled when another valid word of the same crossing is better by the quality order and their positions differ by at most ``GHOST.distance`` eighths. A cancelled word still cancels others. The best and the second of the words left are sent on ``cand_o``: word 0 in the first cycle and word 1 in the second, zero where there is none. ``cand_o`` is zero outside these words, and whenever no frame is running.

L1 buffer and readout
=====================

Buffer SRAM ``i`` holds partition ``i``'s two words of frame ``f`` at address ``{slot, index}`` with ``slot = f mod 256`` and index 0 for the best. Every frame is written, valid or not, so a frame in which ``run_active`` was clear holds zeros.

An L1A sampled in the frame ``f`` of crossing ``c`` is ignored while ``run_active`` is clear. Otherwise it requests frame ``f - L`` and crossing ``(c - L) mod 3564``, where ``L`` is ``LATENCY`` (8 to 212). When ``f < L`` the requested frame was never written since the core reset and its eight words read as zero. The L1A queue holds 8 requests, counting the one being read out until its last word is on the pins. An L1A whose frame is the cycle of that last word still finds the request in the queue. A request that finds room is accepted: it is counted in ``L1A_ACCEPTED`` and numbered in its header. A request that finds the queue full is dropped: it is counted in ``L1A_DROPPED`` only, and takes no header number. Both counters saturate at 65535.

Each request is read out as nine words on ``ro_data_o`` with ``ro_valid_o`` high: a header and then the words of SRAM 0 index 0, SRAM 0 index 1, SRAM 1 index 0, and so on to SRAM 3 index 1. The header of a request is on the pins at most 6 cycles after its frame, or in the cycle after the last word of the request ahead of it where that is later. ``ro_data_o`` is zero when ``ro_valid_o`` is low.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - 4'hA
   * - 27:20
     - number of the accepted L1A since the core reset, mod 256 (the first is 0)
   * - 19:12
     - slot
   * - 11:0
     - crossing number ``(c - L) mod 3564``

Buffer depth
------------

A request waits at most 8 x 9 = 72 cycles (36 crossings) in the queue. Frame ``f - L`` is written about 6 crossings after its frame and is overwritten by frame ``f - L + 256``. The read must therefore come after the first and before the second: ``L >= 8`` and ``L + 36 + 6 <= 256`` with margin, which gives the accepted range of 8 to 212.

Pipeline
========

Edge 0 is the rising edge at which the input register captures phase B of crossing ``c``. Each row is one register stage.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - ``hit_capture`` input register (phase B); phase-A hold register
   * - 1
     - partition input register loads the stretched frame; stretcher counters update
   * - 2
     - keys 0 to 19 matched
   * - 3
     - keys 0 to 19 best template; keys 20 to 39 matched
   * - 4
     - keys 20 to 39 best template
   * - 5
     - ghost filter over 40 keys
   * - 6
     - best two of keys 0 to 19 and of keys 20 to 39
   * - 7
     - best and second of 40 into the two-word output register (best on ``cand_o``)
   * - 8
     - weight SRAM port 1 takes the best's address (second on ``cand_o``)
   * - 9
     - best's weight word registered; port 1 takes the second's address
   * - 10
     - best's products; second's weight word
   * - 11
     - best's candidate word; second's products
   * - 12
     - second's candidate word; best written to the buffer SRAM and to the ``ghost_sort`` collect register
   * - 13
     - second written to the buffer SRAM and to the collect register
   * - 14
     - ghost cancellation over the eight words
   * - 15
     - word 0 into the ``cand_o`` register
   * - 16
     - word 1 into the ``cand_o`` register

Latency is counted from the core cycle in which the crossing's last hit bit is at the pins (the cycle that edge 0 closes) to the cycle in which its last candidate word is at the pins (the cycle that edge 16 opens), as the difference of the two cycle numbers: 17 cycles, against the 18 that the trigger budget allows. For example, phase B of a crossing at the pins in cycle 100 gives word 0 on ``cand_o`` in cycle 116 and word 1 in cycle 117. Every stage must close at the slow corner with scan flops, clock gates, 5% OCV and 0.35 ns of uncertainty, which leaves about 10 ns of logic per stage.

Resets
======

Each clock domain has its own active-low reset pin. ``reset_sync`` samples the pin with two flops in its own domain, so both assertion and release reach the logic at a clock edge, and every flop of the domain takes the synchronized reset synchronously. In ``test_mode`` the synchronizer is bypassed and the pin drives the reset directly.

We synchronize the assertion as well as the release because a reset that asserts between clock edges can reach a request flag and its address bits on different sides of an edge, and the core would then act on a half-reset request (a wrong weight written, with no error).

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``core_rst_n``
     - pipelines, stretchers, phase and crossing number, frame and slot counts, L1A queue, readout, status counters, SRAM-window acknowledge
     - SRAM contents, configuration registers
     - 4 ``core_clk`` cycles
   * - ``reg_rst_n``
     - ``axi_regs``: configuration to reset values (``run`` cleared), SRAM-window request, AXI responses
     - everything in the core domain
     - 3 ``reg_clk`` cycles

The core reset needs two cycles for the synchronizer and must then last for at least one ``reg_clk`` edge, so that ``axi_regs`` sees it and ends a cut-off SRAM-window access with SLVERR. The register reset needs two ``reg_clk`` cycles for its synchronizer and one more to clear the request, which the core follows within a cycle.

Clocks
======

The two clocks come from one PLL and are phase aligned, so every second ``core_clk`` rising edge coincides with a ``reg_clk`` rising edge. They are timed as synchronous clocks with no groups or exceptions, and a transfer between them has one core period. Configuration registers live in ``axi_regs`` on ``reg_clk``, and the core re-registers each one every cycle next to its user, so the core follows a change or a register reset within a cycle with no handshake. A weight access is a request held in ``axi_regs`` and an acknowledge from ``weight_port``.

Clock gates (``clock_gate``, the kit's ``sdlclkp`` with its scan enable on ``scan_en``) serve only registers that load at most once per crossing: the phase-A hold register, the stretcher banks, the partition input register and the AXI register file.

Clock structure
---------------

Each clock has a root buffer at the west edge, a trunk along band A and one along the south band, and matched branches to each column. The targets hold at both levels and at every corner: insertion at most 6.0 ns to any flop or SRAM clock pin, and skew at most 0.7 ns over all sinks of both clocks, SRAM pins and the partitions' flops included.

A partition's own tree is deeper than the path to an SRAM clock pin. After the first routing its registers' mean arrival from the partition's clock pin was 2.07 ns at the slow corner and 0.83 ns at the fast one (the partition's views after its tree, ``abstract_cts``). The top therefore delivers each partition's clock pin early by that insertion and delays its SRAM pins and its own flops to the partitions' mean arrival. The ``reg_clk`` tree is matched to the same arrival.

The structure is built by ``flow/lipari_clct/clock_structure.tcl``, which finds every sink by query:

* A ``clkbuf_16`` root at each clock's west pin.
* For ``core_clk``, two trunk drivers at the west end of band A and of the south band. Each drives one net along its band to the four column taps. A three-level H of buffers took 2.1 ns before the taps and was dropped (run ``top-cts-trial1``). The taps' different distances from the driver are taken up by the delay buffers below. Clock nets route on met3 to met5. With met4 and met5 alone, global routing of the top was still removing overflow after 39 extra iterations and was stopped.
* A leaf buffer for each group of sinks: the partition's clock pin, the column's flops in the south band (with the margin flops beside the partition row), the column's flops in band A, in band B and in the north band, the weight SRAM's two clock pins, the buffer SRAM's two clock pins, and each clock gate by itself, which is first put at the centre of the flops that it gates. The flops of the west and east margins north of the partition row have a leaf each. A leaf of top flops stands at their centre and the others at their tap, so that no leaf tree spans more than one band (in run ``top-cts-1`` one leaf per column spread from 4.63 to 5.17 ns). ``reg_clk`` has one leaf for its flops and one for the register file's gate.
* Leaf trees by ``clock_tree_synthesis -clk_nets`` below the leaves and the gates, and nothing above them.
* Delay buffers (``clkbuf_2``) ahead of each leaf, added or taken out until the group's mean arrival at the slow corner is within 0.04 ns of the partitions' mean register arrival plus the group's planned offset below. A group that would need more than 40 stops the flow.

The short paths across a boundary are wire only and have about 10 ns of setup slack, so their hold is planned with arrival offsets rather than delay cells:

.. list-table::
   :header-rows: 1

   * - sinks
     - planned arrival
   * - partition flops
     - mean arrival (the reference)
   * - south band flops (``hit_capture``, ``hit_stretcher``)
     - about 0.1 ns after the partition input registers
   * - weight SRAM clock pins
     - about 0.1 ns before the partition output registers
   * - other top flops, ``reg_clk`` flops, buffer SRAM clock pins
     - mean arrival

Port budgets count from the mean clock arrival at the registers (sign-off's ``at_mean_arrival``), so the tree's insertion is not part of a port's hold requirement. Only a capture flop's offset from the mean is, which the table above keeps to about 0.1 ns. We expect about one small buffer per ``hits_i`` pin at the fast corner, and the hold-buffer area must stay under 8% of the cell area.

Scan
====

Full scan at both levels, with chains kept within one clock domain, so no lockup latches are needed. The partition's scan ports (two chains) are declared in its RTL and tied off until the flow stitches them. The flow stitches the chains right after global placement (``flow/common/scan_stitch.tcl``): the flops of a clock are put in serpentine row order and cut into equal chains. In the partition each chain then runs east along the south half of its flops and back west along the north half, so that both ends lie near the scan pins. At the top the rows are walked one region at a time (west margin, south band, band A, band B, north band, east margin), because chains that took the whole core's rows went back and forth across the partition and SRAM rows at almost every flop and overflowed global routing there (run ``top-grt-trial1``). The top has twelve chains: 0 to 7 pass through the partitions, 8 to 10 hold the top's ``core_clk`` flops and 11 its ``reg_clk`` flops. No chain ends on a synchronizer's first stage. In ``test_mode`` the reset synchronizers are bypassed so that the tester controls the resets.

Floorplan
=========

The floorplan, its band heights and its routing track budget are derived in the Lipari-CLCT floorplan document. The figures from the trial placement (runs ``slice-place-5`` and ``top-place-2``) are:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition core (4:3 at 50%)
     - 811.90 x 609.28 um, die 821.10 x 620.16 um, met1 to met4
   * - top core (2:1)
     - 3,709.90 x 1,855.04 um, die 3,731.98 x 1,876.80 um, met1 to met5
   * - channels between partitions
     - 39.56 um
   * - gaps between SRAMs
     - 177.56 um, both rows
   * - weight SRAMs, buffer SRAMs
     - MX (FS) with port 1 toward band A, R0 with port 0 toward band B
   * - south band
     - 106.08 um, 45.9% of its rows
   * - band A, band B, north band
     - 123.64 um, 80.26 um, 91.82 um
   * - west and east margins
     - 150.00 um, 156.82 um

The partitions came out wider than the plan's 665 um, so the die is about 15% wider and taller than the first estimate of 3,250 x 1,625 um, and the SRAM gaps are set by the partition pitch rather than by the 60 um minimum.

.. figure:: clct_slice_placed.png
   :width: 60%

   The placed partition (run ``slice-place-5``), cells coloured by unit: the input register along the south edge, the matchers and best-template units below the middle, the ghost filter toward the north and the best-two and output units in the middle.

RTL freeze
==========

The RTL is frozen at commit ``5b40f1c``, whose RTL the first full pass (runs ``slice-route-3`` and ``top-cts-1``) was built from. From here on an RTL change needs a reason from a report, a review or a failing test, and is recorded in ``runs/``. Coverage joins the tests at the freeze.

The die outlines follow from these measured figures:

.. list-table::
   :header-rows: 1

   * - level
     - measured
     - outline
     - run
   * - partition
     - about 247,000 um2 of cells after the scan swap, 49.95% of the core at the floorplan, 55.2% once routed
     - core 811.90 x 609.28 um (4:3), die 821.10 x 620.16 um
     - ``slice-route-3``
   * - top
     - south band 162,825 um2 of cells at 46.3% of its rows, band B at 46.1%, channels 39.56 um
     - core 3,709.90 x 1,855.04 um (2:1), die 3,731.98 x 1,876.80 um
     - ``top-cts-1``
