=====================================================================
top-eco-10: the late reg_clk port register one cluster buffer earlier
=====================================================================

The top's repair stage, its final and hand-off views, sign-off and flat
timing, run again on the routed top of clean-signoff-2 at commit c84f6c9,
whose repair stage moves the clock pin of one register (below) and keeps
top-eco-9's change (no fanout bound). Clone of c84f6c9 with top-eco-9's
``build/`` copied in, so that ``make top-eco top-final handoff`` ran only the
repair stage and what follows it, at eight threads, from 18:18:14 to
18:37:32 UTC on 2026-12-27 (1,158 s); then ``signoff run
signoff/lipari_clct.toml -j 8 --record`` (to 18:57:33), ``make flat-timing``
(flat-timing-9, to 19:04:35) and ``make check-targets test-scan``.

Cause and change
================

In top-eco-9 the top failed only the reg_clk port registers' skew at the
slow corner in mode func: 0.816 ns against 0.7485 ns, at
``u_axi_regs/cfg_distance_o[7]`` (5.236 ns against a mean of 4.419 ns over
the 106 port registers). That flop is a port register as the last flop of
scan chain 11 (``scan_out[11]``); it sits two cluster buffers below the AXI
register file's clock gate, and it was the worst one in top-signoff-7 too
(0.671 ns). In round 1 of the repair stage its clock pin now moves from its
lower cluster buffer's net (``clock_cluster_672``, a ``clkbuf_4``) to the net
of the cluster buffer above (``clock_cluster_674``), and both nets are routed
again with the others; hold is repaired after it as for every path. The
script stops with an error if the register or either cluster buffer is not
where it expects them.

Stage lines
===========

::

   eco: clock of u_axi_regs/cfg_distance_o\[7\]$_SDFFE_PN0P_ moved from clock_cluster_672 to clock_cluster_674
   eco: 447 nets routed again
   eco: antenna round 1, 11 nets over the ratio
   eco: antenna round 2, 3 nets over the ratio
   eco: after repair WNS 0.009 ns, hold WNS -0.005 ns      (round 1)
   eco: 45 nets routed again                                (round 2)

Verdict
=======

The sign-off with ``--record`` gave SIGNOFF FAIL with 26 checks passing, and
its only failed item was the pending row for the port skew: "nothing fails
under the pending row ...: remove the row". The port skew of reg_clk is
0.515 ns (``cfg_distance_o[7]`` at 4.934 ns), of core_clk 0.321 ns; setup
+0.057 ns at the slow corner, hold +0.038 ns at the fast corner; clock-pin
slew 116.1 ps; electrical open (94 slew pins at the slow corner, worst
2.395 ns at ``u_wram2/u_macro/addr0[6]``; 4 capacitance pins, worst
462.7 fF at ``u_bx_timing/frame_q[14]``); levels open; power 239.13 mW, IR
0.937%. The row was removed (commit 6f90729) and the top's sign-off run again
on the same layout with ``--record``: top-signoff-8, below.

Own checks: utilization, channels, hold buffers (1.01% and 1.67%) and pin
order (547 of 547) pass; scan shift passes through the 2 partition chains
and the 12 top chains, with the moved clock pin.

top-signoff-8
=============

``signoff run signoff/lipari_clct.toml -j 8 --record`` in the same clone after
it was brought to 6f90729 (``signoff/pending`` without the port skew row and
with the electrical row's new figures; the layout as above), from 19:04:37 to
19:25:02 UTC: SIGNOFF OPEN, 27 checks pass (slack, clocks, antenna, DRC, LVS,
routing, power, IR, scan-related structure and goals among them); open:
electrical and levels, both listed in ``signoff/pending``. The figures are
those above (setup +0.0568 ns, hold +0.0376 ns, 448,688 um2 of cells,
3.772 m of wire, 239.13 mW, 1,472 excepted of 31,020 timed endpoints), and
``--record`` wrote them to ``runs/signoff.csv``.

Mean clock arrival at the top's registers in mode func: core_clk 5.475,
3.067 and 2.013 ns, reg_clk 4.419, 2.416 and 1.588 ns at the slow, typical
and fast corners. Largest offset of a port register from its clock's mean:
core_clk 0.321, 0.136 and 0.086 ns; reg_clk 0.515, 0.236 and 0.144 ns.
