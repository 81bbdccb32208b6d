=========================
Lipari-CLCT verification
=========================

Lipari-CLCT is verified at the top level by a self-checking testbench that drives the pins of ``lipari_clct`` from case files and compares ``cand_o``, the readout and every AXI response with the expectations in those files. The expectations come from a bit-accurate reference model in Python, written from the Lipari-CLCT specification and the Lipari-CLCT interface document and not from the RTL. The generator ``model/gen_cases.py`` lays out each case, runs the model and writes the files into ``tests/cases``, so every case file is generated and must not be edited by hand.

Reference model
===============

The model is the package ``model/lipari`` and uses only the Python 3.11 standard library. It follows the units of the specification.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``params``
     - sizes, and ``N_TEMPLATES`` read from ``rtl/clct_pkg.sv`` (6 when the package is absent)
   * - ``link``
     - link format of ``hits_i`` in phases A and B
   * - ``timing``
     - ``bx_timing``: phase, crossing number, ``phase_known`` and ``BC0_ERRORS``
   * - ``stretch``
     - the 3-bit stretch counters, kept as bit planes
   * - ``slice``
     - template windows, matching, best template, ghost filter, best two and the 40-bit candidate word
   * - ``fit``
     - weight address, weighted sum, rounding, clamping and the 32-bit candidate word
   * - ``ghost``
     - ghost cancellation over the eight words of a crossing and the chamber best two
   * - ``buffer``
     - readout header and the L1A queue with its timing bounds
   * - ``regs``
     - register map, byte strobes and AXI responses of ``axi_regs``
   * - ``chip``
     - cycle-level model of the whole chain, from the pins to ``cand_o`` and the readout requests
   * - ``case``
     - case builder, bracketed simulation and the writer of the case files

``chip`` numbers cycles as the case files do. Cycle ``n`` lies between rising edges ``n`` and ``n + 1`` of ``core_clk``, and the input register holds in cycle ``n`` what the pins carried in cycle ``n - 1``. A frame is the phase B cycle of that register once ``phase_known`` is set. The later stages of a frame in cycle ``n`` follow the pipeline table of the specification.

.. list-table::
   :header-rows: 1

   * - cycle
     - step in the model
   * - ``n``
     - stretched frame, partition best and second, L1A decision
   * - ``n + 8``, ``n + 9``
     - weight lookup of the best, then of the second
   * - ``n + 10``, ``n + 11``
     - fitted words, valid only when ``run_active`` is set in that cycle
   * - ``n + 12``, ``n + 13``
     - buffer writes of the best and second words
   * - ``n + 13``
     - ghost cancellation with the ``GHOST`` distance of that cycle
   * - ``n + 15``, ``n + 16``
     - word 0 and word 1 on ``cand_o``

For example, a straight track whose phase B hits are on the pins in cycle 503 gives word 0 on ``cand_o`` in cycle 519 and word 1 in cycle 520, a latency of 17 cycles as the specification counts it.

Timing that the specification leaves open
=========================================

Several effects have a bounded but not an exact cycle. The generator never guesses the cycle that the RTL will choose. It runs the model three times, with every such effect at the earliest, a middle and the latest cycle of its bound, and marks a ``cand_o`` cycle ``x`` wherever the three runs differ. A status register read whose value differs between the runs is expected as ``x``. The readout must agree in all three runs, and the generator stops with an error otherwise, so L1As are placed where their outcome is fixed.

.. list-table::
   :header-rows: 1

   * - effect
     - bound used by the model
   * - AXI transaction
     - at most 12 core cycles from its start, 20 for the first access after a register reset
   * - register write or weight write in the core
     - anywhere from the start of the transaction to one cycle after its bound
   * - core reset reaching the core logic
     - 2 to 4 cycles after ``core_rst_n`` falls or rises
   * - register reset reaching the core's settings
     - 2 to 8 cycles after ``reg_rst_n`` falls
   * - readout header
     - 1 to 6 cycles after the frame of its L1A, or right after the request ahead of it
   * - core status registers
     - any cycle of the read transaction, ``x`` when the value changes within it

A request is taken to stay in the L1A queue up to and including the cycle of its last word. With the header only bounded, the queue count that an L1A sees is then known to within one request, and the generator keeps only the L1As whose accept or drop decision is the same at both ends of the bound. A weight access that may have been accepted before a core reset reached ``axi_regs`` is expected with any response and unknown read data, and the word it wrote is treated as unknown until it is written again. A weight access that starts after ``core_rst_n`` has risen waits for the core and ends with OKAY.

Two rules of the specification are worth spelling out, because the cases depend on them. A late ``bc0_i`` edge adds two to ``BC0_ERRORS``, one for the missing edge at the expected place and one for the edge itself. The lookup of an invalid candidate is not used, so only the weight words of valid candidates must be loaded.

Case files
==========

Each case ``NAME`` has five files in ``tests/cases``. Each file's first line is the comment ``# generated by model/gen_cases.py, do not edit``, and the bench skips every line that starts with ``#``. All times are core cycles counted from the start of the run, and ``reg_clk`` rises together with ``core_clk`` at the start of every even cycle.

.. list-table::
   :header-rows: 1

   * - file
     - line format
     - meaning
   * - ``NAME.stim``
     - ``<hits_i, 120 hex digits> <l1a_i> <bc0_i> <core_rst_n> <reg_rst_n>``
     - pin values for one core cycle, driven shortly after the rising edge that starts it
   * - ``NAME.axi``
     - ``<start> <W|R|WR> <addr, 4 hex> <data, 8 hex> <strb, 1 hex> <OKAY|SLVERR|ANY> <rdata, 8 hex or x>``
     - one AXI4-Lite transaction, started at the first ``reg_clk`` edge at or after ``start`` or when the previous one has completed. ``WR`` presents a write and a read of one address in the same cycle. A write expects ``x`` as read data.
   * - ``NAME.cand``
     - ``<cand_o, 8 hex>`` or ``x``
     - expected ``cand_o`` in one core cycle, not checked where ``x``
   * - ``NAME.ro``
     - ``<latest cycle> <word, 8 hex>``
     - expected readout words in order. ``ro_valid_o`` is high for exactly these words, the nine words of a request are on consecutive cycles, and each word must be on the pins no later than its cycle.
   * - ``NAME.info``
     - ``key = value``
     - ``cycles`` is the run length. The workload adds the number of crossings, the first and last cycles with phase B hits and the number of L1As.

Every case starts with both resets low for 10 cycles. From the release on, it loads the weight words that its valid candidates look up, writes its settings and ``CTRL.run``, and sends ``bc0_i`` for crossing 0 24 cycles after the bound of the last of these writes. Hits follow from crossing 2. The ``bc0`` case sets ``run`` only after its first crossings. The weights of each word are random per case and add up to about 16 over the hit layers of its mask. The other layers and bits 31:30 carry random values, which the fit must ignore.

Runs
====

The bench runs each case with ``+test=NAME``. The figures below are from the generator at ``N_TEMPLATES`` = 6. Together the runs take about 50,300 core cycles, and the files take 7.1 MB.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - readouts
     - contents
     - design review
   * - ``workload``
     - 7,178
     - 111
     - 2,000 consecutive crossings with one to three random tracks each and noise hits, L1As at random in about one crossing of 16, register and weight reads in between. The bench measures ``cycles_per_frame`` and ``latency_cycles`` here.
     - R7
   * - ``boundaries``
     - 2,042
     - 0
     - tracks at keys 38 to 42 of every partition boundary and at half-strips 0, 1, 158 and 159, two tracks in one partition, and track pairs across a boundary whose positions differ by exactly ``GHOST.distance`` and by one more
     - R6
   * - ``back_to_back``
     - 3,486
     - 30
     - 150 consecutive crossings whose candidates differ, with L1As reading them back, then every stretch window from 1 to 8 with overlapping and retriggered hits
     - R8
   * - ``templates``
     - 2,770
     - 0
     - each template alone, each single template enabled, no template enabled, and ``min_layers`` at 0, 1, 4, 5, 6 and 7 against tracks of one to six layers
     -
   * - ``l1a_limits``
     - 1,806
     - 29
     - L1A bursts at ``L`` = 212 and ``L`` = 8 that fill the queue and are then dropped and counted, and ``LATENCY`` writes of 7, 213, 0 and 255 refused with SLVERR
     - R1
   * - ``orbit``
     - 15,876
     - 324
     - two full orbits with bc0 on time, L1As in the first ``L`` crossings after each wrap and every 25 crossings (so the header number wraps), then a core reset and L1As whose frame was never written
     - R2
   * - ``bc0``
     - 8,608
     - 17
     - hits and an L1A before the first bc0 and with ``run`` clear, bc0 in phase B, early, missing and late, and a core reset released in each phase followed by hits before the next bc0
     - R4
   * - ``axi``
     - 1,154
     - 0
     - a full-word weight write while the same word is looked up in every frame, partial-strobe weight writes refused, same-cycle write and read of a register and of a weight word, byte strobes, the ends of the weight windows, read-only registers and unmapped addresses
     - R5
   * - ``resets``
     - 5,444
     - 8
     - each reset alone in mid-traffic, both together at their minimum lengths and staggered, an access in the first ``reg_clk`` cycle after each reset, a core reset in each of the 12 cycles of a weight write and of a weight read, and all weights read back afterwards
     - R3
   * - ``run_toggle``
     - 1,910
     - 11
     - ``L`` = 100 with 480 crossings of tracks, ``run`` cleared and set again, and L1As whose frames lie in the cleared window, so they must read zeros and not the words that the same slots held 256 frames before
     - R4

Not covered by these runs: a register reset in the middle of an AXI transaction, because the case format has no way to state that a transaction is cut off, and a core reset while a readout is in progress, whose number of words the specification does not fix. Scan, the four-state reset check and the figures of the other review findings are covered outside these runs.

Unit tests
==========

``python3 -m pytest -q model/tests`` runs the unit tests of the model in about a second. They hold hand-worked examples for each unit, among them the window table of the specification for eight templates, a straight six-layer track at template 0 with zero offsets, the tie of two hits to the lower half-strip, the ghost filter at two and three half-strips, fit rounding of ``S`` = -1, 1 and 3, clamping at 0 and 1279, ghost cancellation at ``D`` and ``D + 1``, the buffer slot wrap, the queue overflow, the header crossing modulo 3564 and every kind of bc0 error. The partition and the stretcher are also compared with plain implementations on random inputs.

Each test was seen to fail against at least one deliberately wrong copy of the model (63 single changes such as a wrong window width, rounding, clamp, queue depth, header field or register mask). Every change was caught by some test, and none of these copies is kept.

Regenerating the cases
======================

``python3 model/gen_cases.py`` writes every case again from fixed seeds, and the same checkout always gives the same files. The cases depend on ``N_TEMPLATES``, so they must be regenerated when ``clct_pkg`` changes it. The generator stops with an error when a case would exceed its cycle limit, when a readout depends on the timing bounds above, or when the weight words that a case looks up do not settle.
