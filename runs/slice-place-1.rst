====================================
slice-place-1 to 5: first placements
====================================

These runs took ``clct_slice`` through our floorplan and placement stages (scan swap, 4:3 core at 50%, pins, taps, met1 and met4 grid, timing- and routability-driven global placement, ``repair_design``, detailed placement) and timed it at the slow corner with ideal clocks, 5% derates and 0.35 ns of setup uncertainty. The RTL changed between runs, from 6 templates to 4 at run 4. Every run but the third meets the placement target of -0.62 ns.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
     - hold WNS at ff (ns)
     - cells
     - place stage
   * - slice-place-1
     - first placement
     - +1.508
     - 0.000
     - -0.006
     - 46,479
     - 7.6 min
   * - slice-place-2
     - newer RTL, port buffers
     - +1.027
     - 0.000
     - +0.097
     - 43,385
     - 6.5 min
   * - slice-place-3
     - newer RTL, scan enable left free in the flow
     - -1.315
     - -126.515
     - +0.044
     - 44,808
     - 6.0 min
   * - slice-place-4
     - 4 templates, ``repair_timing`` at placement
     - -0.043
     - -0.068
     - +0.044
     - 38,598
     - 4.9 min
   * - slice-place-5
     - constants optimized across kept modules
     - +0.054
     - 0.000
     - +0.044
     - 36,580
     - 4.0 min

Run 1
=====

The worst path ran from the ghost filter's output register through ``best_two`` into the register of the second candidate, 19 cells deep and 10.35 ns long::

    Startpoint: u_ghost/results_o[599]$_SDFF_PP0_
    Endpoint: u_lower/second_o[8]$_DFF_P_
       2.489 ^ u_lower/place3125/X (sky130_fd_sc_hd__buf_4)
       5.682 ^ u_lower/_10783_/Y (sky130_fd_sc_hd__nor2_2)
      10.345 ^ u_lower/second_o[8]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
       1.508   slack (MET)

The best stage is the one that must pick the second after the best is known, so it is the deepest in the partition. No timing repair was run, and several cells on the path drive slews near 1 ns, so there is room left.

The hold miss at the fast corner was a hit input wired straight to its input register (``hits_i[233]`` to ``hits_q[233]``, 6 ps of wire against 50 ps of uncertainty). Every port also needs its own buffer for sign-off, so run 2 added ``buffer_ports`` ahead of global placement, and the hold figure became +0.097 ns.

The placer's routability mode ended at a weighted congestion of 1.17 (``Routability finished. Reverting to minimal observed routing congestion, could not reach target``). A global route of the run 2 database on met1 to met4 at the platform's 0.2 adjustment then found no overflow (met1 72%, met2 63%, met3 47%, met4 33% of the tracks, 2.36 m of wire), so the estimate is pessimistic and the 50% core is routable.

The cell map shows the data flow as intended: input registers along the south edge, the matchers and best-template units above them, the ghost filter across the middle, the two ``best_two`` units in the north half and the output register under the north pins.

Run 2
=====

With the newer RTL the worst paths are the template-enable and layer-threshold inputs, which reach the count compare of all 20 matchers through a buffer tree, 8 cells deep after the 6.0 ns input budget::

    cfg_min_layers_i[2] -> g_key[18].u_match/match_o[9]$_SDFF_PN0_/D   slack 1.027

The electrical report then showed the scan enable unbuffered, with a slew of 78 ns at each of the 3,628 scan flops. The flow read the functional mode, whose case analysis makes ``scan_en`` a constant, so neither ``buffer_ports`` nor ``repair_design`` treated it. Run 3 lifts the case analysis on ``scan_en`` and ``test_mode`` in the flow only (sign-off's modes still hold them), and gives ``buffer_ports`` an ordinary buffer, since it had picked ``clkdlybuf4s15_1`` for the ports.

Runs 3 to 5
===========

In the RTL of run 3 the layer threshold is compared inside ``best_template``, so the path from ``cfg_min_layers_i`` through the threshold select and its buffer tree into every key's best-template register became 19 cells deep and missed by 1.315 ns (TNS -126.515 ns). Nothing in the flow had repaired setup yet, so run 4 added ``repair_timing -setup`` after ``repair_design``. With 4 templates that left -0.043 ns on the same path::

    -0.043  17 cfg_min_layers_i[1] -> g_key[16].u_best/result_o[8]$_SDFF_PN0_/D
     6.379 v input2/X (sky130_fd_sc_hd__buf_2)
     6.712 ^ _15_/Y (sky130_fd_sc_hd__o21ai_4)
     7.565 ^ place3371/X (sky130_fd_sc_hd__buf_12)
    11.883 ^ g_key[16].u_best/result_o[8]$_SDFF_PN0_/D (sky130_fd_sc_hd__sdfxtp_1)

Run 4 also left 209 pins in ``u_ghost`` over the 1.5 ns slew limit (up to 1.95 ns), all on nets that OpenSTA holds constant. With 4 templates the top template bit of each key's result is 0, but every module is kept whole, so the constant stopped at ``best_template``'s boundary and the ghost filter kept the logic it fed. Such nets are not timed, and ``repair_design`` leaves them alone. Run 5 sets ``SYNTH_OPT_HIER`` so that constants cross the kept boundaries: synthesis fell from 37,141 to 35,172 cells, the slew violations went away, and setup closed at +0.054 ns.

The worst paths of run 5 are still the threshold input into ``best_template`` (edge 3 and 4 of the pipeline), 17 cells deep after the 6.0 ns input budget. The threshold is static in operation, so registering it inside the partition, or moving the compare back ahead of the match register, would take this path off the port budget.

Checks
======

The stage's own checks were each run once on a spoiled copy of the run 2 database and stopped it:

.. list-table::
   :header-rows: 1

   * - spoiled input
     - the check printed
   * - output delay on ``cand_o`` removed
     - ``There are 40 unconstrained endpoints``, then ``check: the constraints leave faults``
   * - a constraint on ``hit_i*``
     - ``[WARNING STA-0366] port 'hit_i*' not found``, then ``constraints: warnings while reading``
   * - one cell's ``VPWR`` disconnected
     - ``check: 1 supply pins are unconnected``
   * - an SRAM placed at 1 mm, 1 mm
     - ``check: macro u_stray_sram lies outside the core``

An earlier draft of the stage also failed the supply check on its own, because ``repair_design`` buffers joined no supply net, and ``global_connect`` now follows detailed placement.

A global route of the run 5 database also found no overflow (met1 70%, met4 26% of the tracks, 1.91 m of wire).

Not run: clock tree, detailed routing and extraction, so hold and the port budgets rest on ideal clocks.
