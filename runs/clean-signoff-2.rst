=====================================================================
clean-signoff-2: make signoff from a clean checkout of 37f6dea
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 37f6dea
with an empty ``build/`` (``FLOW_HOME=/opt/orfs/flow``,
``PDK_ROOT=/opt/pdk``), eight threads per stage, two make jobs, alone on the
machine but for short probes until 17:24, started at 14:22:59 and ended at 17:40:19 UTC on
2026-12-27: 11,840 s (3 h 17 min), against the five-hour target (met). The
target ended with an error, as it must, since the top's sign-off failed and
flat timing missed; every step ran. ``--record`` wrote each level's figures
to ``runs/signoff.csv`` in the clone.

Against clean-signoff-1, the flow has the partition's repair stage bounded
(it stops its passes once they stop converging), the channels between
partitions kept free of cells, the ghost sort mapped into the east margin by
rank, the top's global route repairing setup to a 0.4 ns margin, and the
placement putting back the port buffers that the timing-driven placement's
own repair removed.

This run is not release 1.0: the closure issue has not ended (see Verdicts).

Stages
======

Wall time of each stage, as ``flow/common/stage.sh`` printed it, with the
time it ended. The two levels ran as two make jobs: the top's stages up to
its route on the partition's views after its clock tree (``abstract_cts``),
beside the partition's global and detailed route. From 17:24 a repair stage
trial (top-eco-9, below) ran beside the top's sign-off at a lower priority.

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - synthesis
     - 50 s (14:23:50)
     - 70 s (14:24:09)
   * - floorplan, grid
     - 3 s
     - 4 s, 7 s (14:30:15)
   * - placement
     - 256 s (14:28:28)
     - 1,586 s (14:56:41)
   * - clock tree
     - 53 s (14:29:21); its views 43 s
     - 75 s (14:57:58)
   * - global route with repair
     - 784 s (14:42:25)
     - 522 s, balance included (15:06:40)
   * - detailed route
     - 6,215 s (16:26:00), zero markers at the router's last iteration, with
       the top's placement and route beside it until 15:43
     - 2,211 s (15:43:31), zero markers, two antenna rounds (173, 30 nets)
   * - repair stage
     - 1,096 s (16:44:16): round 1 and one pass, then the fall-back on the
       routed partition
     - 1,136 s (17:04:59): two rounds, -0.079 and -0.067 ns on their own
       extraction
   * - final views, GDS
     - 10 s; views per corner 97 s (16:46:03)
     - 29 s (17:05:28); hand-off views 141 s, read back and pins listed
       by 17:08:33
   * - ``signoff run``
     - 417 s (16:53:01), beside the top's repair
     - 1,315 s (17:30:28)
   * - own checks
     - check-targets 14 s, test-scan 131 s, flat-timing 435 s, test-xcheck
       11 s (17:40:19)
     -

The partition's placement, clock tree and route repeat those of
slice-route-11 and clean-signoff-1 (the same markers at every iteration of
its route, and the same sign-off figures). The critical path of the run is
the partition's chain (2 h 23 min to its views), then the top's repair,
hand-off views, sign-off and the own checks (54 min).

Verdicts
========

* ``clct_slice``: SIGNOFF OPEN, 25 checks pass (routing, DRC, LVS, slack,
  clocks, power and IR among them); open: antenna (74 nets), electrical (26
  slew, 3 capacitance pins at the slow corner). The same figures as
  slice-signoff-4: setup +0.137 ns, hold +0.070 ns, 32.06 mW, IR 0.016%,
  clock-pin slew 130.2 ps. The record check is not applicable with
  ``--record``.
* ``lipari_clct``: SIGNOFF FAIL, 25 checks pass (antenna, DRC, LVS,
  routing, power 239.16 mW, IR 0.937%, goals among them); failed: slack
  (setup -0.070 ns at the slow corner in mode func, ``u_l1_buffer/step4_q[1]``
  to ``u_l1_buffer/ro_data_o[8]``, one endpoint) and clocks (the reg_clk
  port registers' skew at the slow corner, 0.809 ns against 0.7485 ns, at
  ``u_axi_regs/cfg_distance_o[7]``, 5.229 ns against a mean of 4.42 ns; the
  clock-pin slew passes at 114.6 ps); open: electrical (99 slew pins at the
  slow corner, worst 2.397 ns at ``u_wram2/u_macro/addr0[6]``; 4
  capacitance pins, worst 458.3 fF at ``u_bx_timing/frame_q[14]``) and
  levels. Hold +0.036 ns at the fast corner. Every port now has its buffer:
  the ``port_buffers`` item passes (five readout outputs failed it in
  top-signoff-7).
* Hand-off: every view of both levels read back by KLayout and OpenSTA
  (``handoff_check: PASS``).
* Own checks: utilization, channels (39.56 um), hold buffers (1.01% and
  1.69%) and pin order (547 of 547) pass; scan shift passes (2 chains of
  1,912 in the partition; 12 chains of 1,912 to 2,080 and 180 in the top);
  the four-state reset simulation passes.
* Flat timing across both levels: setup -0.070 ns (the top's readout path
  above), hold +0.179 ns slow and +0.036 ns fast, in both modes; clock
  insertion 6.202 ns at the top's own core_clk registers (miss) and skew
  2.032 ns over all 21,730 sinks at the slow corner and 0.741 ns at the fast
  corner (misses). Partitions 5.252 to 5.499 ns, SRAM clock pins 4.613 to
  4.870 ns, reg_clk registers 4.170 to 5.233 ns, the top's core_clk
  registers 4.888 to 6.202 ns (slow corner, mode func); 14 of 240 budget
  rows over.

Causes read from this run
=========================

* Slack. The readout register ``ro_data_o[8]`` stands at its pin in the
  east margin, 683 um south of its corner buffer. Its data net carries 40
  antenna diodes from the route's and the repair stage's antenna rounds, and
  the repair stage's fanout bound (24) counted them as loads: it put two
  fanout buffers (``fanout19652``, ``fanout19651``, 0.56 ns) in front of the
  register. Sign-off itself counts diodes as capacitance and not as fanout.
  The repair stage without a fanout bound is top-eco-9 below.
* Port skew of reg_clk. The late register sits under the AXI register
  file's clock gate, two cluster buffers below it, and its branch is
  balanced by a chain of 17 ``clkbuf_2`` delay cells (``clock_delay_regate0_*``);
  in top-signoff-7 the same register was the worst at 0.671 ns. Not
  followed further in this session.
* Electrical. The worst slews are long nets in band B routed on met1 and
  met2 only: ``net15463`` in top-route-11 has 0.386 pF of wire for 476 um
  between its pins, about four times the wire of a straight route, and the
  repair sizes such nets with the average wire resistance and capacitance.
  The worst pin of this run, ``u_wram2/u_macro/addr0[6]`` (2.397 ns), is on
  ``net16461`` from a ``buf_12`` in band B: 0.457 pF of wire for 605 um
  between its pins, 69 of its 85 wire segments on met1 and met2.

Repair stage without a fanout bound
===================================

The repair stage was run again without its fanout bound on this run's
routed top, in a clone of a228fff with this run's ``build/`` copied in:
run top-eco-9, recorded in ``runs/top-eco-9.rst``. It meets setup
(+0.061 ns) and leaves the clocks failure and the open electrical row.
