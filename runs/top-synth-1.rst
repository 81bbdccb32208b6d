================================
top-synth-1: top-level synthesis
================================

``lipari_clct`` was synthesized with the shared settings, ``clct_slice`` as a black box and the SRAM from the run-time copy of its Liberty, in 39 s on one thread. Counted without the four partitions and the eight SRAM macros (8 x 284,540 um2), the top's own logic is 41,643 cells and 288,828 um2, against the 14,000 cells of the plan:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``hit_stretcher``
     - 21,567
     - 135,000
   * - ``fit_unit`` (4)
     - 8,663
     - 56,100
   * - ``ghost_sort``
     - 7,062
     - 43,300
   * - ``l1_buffer``
     - 1,737
     - 18,900
   * - ``hit_capture``
     - 960
     - 19,200
   * - ``axi_regs``, ``weight_port``, ``bx_timing``, resets and glue
     - 1,654
     - 16,300

The stretcher alone (960 three-bit counters with their reload logic) is half of it. The count is under the size check's 42,000 cells (1.5 times the limits' 28,000) by less than the buffers that placement will add, since those are left out of that check.

The first netlist did not load in OpenSTA (``[ERROR STA-0171] build/lipari_clct/synth.v line 267085, syntax error``): Yosys had written the black box's own local parameters (``LOAD_EDGE``, ``key``, ``layer``) onto each ``clct_slice`` instance. The synthesis script now writes black-box instances without parameters, which is what the hardened block takes.

With constants carried across the kept module boundaries (run top-synth-2) the top's own logic is 41,578 cells and 288,982 um2, in 45 s.

Not run here: placement of the top, and timing of its netlist.
