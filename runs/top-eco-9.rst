=====================================================================
top-eco-9: the top's repair stage without a fanout bound
=====================================================================

The top's repair stage, its final views, hand-off views, sign-off and flat
timing, run again on the routed top of clean-signoff-2 after the repair
stage's fanout bound was removed (``flow/lipari_clct/eco.tcl``). Clone of
a228fff with the changed ``eco.tcl`` and clean-signoff-2's ``build/``
copied in, so that ``make top-eco top-final handoff`` ran only the repair
stage and what follows it (every earlier stage was up to date by its hash),
at eight threads and a lower priority beside the end of clean-signoff-2's
sign-off, from 17:24:32 to 17:41:24 UTC on 2026-12-27; then ``signoff run
signoff/lipari_clct.toml -j 8 --record`` (17:44:51 to 18:05:57), ``make
flat-timing`` (to 18:13:02), ``make check-targets test-scan``. The file as
committed differs from the one that ran only in its comment, which names
this run's source as clean-signoff-2 and is wrapped again.

Cause and change
================

In clean-signoff-2 the only setup miss was the readout register
``u_l1_buffer/ro_data_o[8]`` (-0.070 ns at sign-off). Its data net runs
683 um down the east margin from its corner buffer and carries 40 antenna
diodes from the route's and the repair stage's antenna rounds; the repair
stage's fanout bound (24) counted the diodes as loads and put two fanout
buffers in front of the register (0.56 ns). The bound had been set in the
repair stage as in the placement, where it builds scan_en as a tree; after
routing the loads it counts are mostly diodes, and sign-off itself counts
diodes as capacitance and not as fanout. The repair stage now sets no fanout
bound; slew and capacitance repair still see the diodes' load.

Stage lines
===========

.. list-table::
   :header-rows: 1

   * - line
     - clean-signoff-2
     - top-eco-9
   * - round 1, before repair
     - -0.022 ns, hold -0.112 ns
     - the same
   * - round 1, repair
     - 44 delay cells used as fanout buffers swapped; 527 nets routed again;
       antenna rounds 9 and 4 nets
     - 128 slew and 16 capacitance violations found, no fanout violations;
       445 nets routed again; antenna rounds 11 and 3 nets
   * - round 1, after
     - -0.079 ns, hold -0.005 ns
     - +0.012 ns, hold -0.012 ns
   * - round 2, after
     - -0.067 ns, hold +0.050 ns (65 nets routed again)
     - +0.064 ns, hold +0.051 ns (48 nets routed again)
   * - stage time
     - 1,136 s
     - 851 s

Verdict
=======

``lipari_clct``: SIGNOFF FAIL, 26 checks pass (slack, antenna, DRC, LVS,
routing, power 239.13 mW, IR 0.937%, goals among them); failed: clocks (the
reg_clk port registers' skew at the slow corner in mode func, 0.816 ns
against 0.7485 ns, at ``u_axi_regs/cfg_distance_o[7]``, 5.236 ns against a
mean of 4.419 ns; clock-pin slew 117.4 ps passes); open: electrical (95 slew
pins at the slow corner, worst 2.395 ns at ``u_wram2/u_macro/addr0[6]``; 4
capacitance pins, worst 457 fF at ``u_bx_timing/frame_q[14]``) and levels.
Setup +0.061 ns at the slow corner, hold +0.033 ns at the fast corner; every
port has its buffer. ``--record`` wrote the figures to ``runs/signoff.csv``
(setup +0.0608 ns, hold +0.0328 ns, 448,700 um2 of cells, 3.772 m of wire,
1,472 excepted of 31,020 timed endpoints).

The failed clocks item was then listed in ``signoff/pending`` with its figure
and cause, so that a sign-off of this layout with the committed pending list
reads SIGNOFF OPEN; that run was not made.

Own checks: utilization, channels, hold buffers (1.01% and 1.67%) and pin
order (547 of 547) pass; scan shift passes through the 2 partition chains
and the 12 top chains. Flat timing: flat-timing-8.

The late port register
======================

``u_axi_regs/cfg_distance_o[7]`` is a port register because it is the last
flop of scan chain 11 (``scan_out[11]``). Its clock comes through the AXI
register file's clock gate, whose branch is balanced by a chain of 17
``clkbuf_2`` delay cells (``clock_delay_regate0_*``), and two cluster buffers
below the gate (``clock_cluster_674``, ``clock_cluster_672``). In
top-signoff-7 it was the worst reg_clk port register as well, at 0.671 ns.
Two ways are open and not yet tried: end chain 11 at a flop outside the gated
branch, or balance the gated branch's registers among themselves rather than
by one delay chain for the branch.
