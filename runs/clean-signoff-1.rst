=====================================================================
clean-signoff-1: make signoff from a clean checkout of 9ef9a2e
=====================================================================

``make signoff`` on a fresh clone of commit 9ef9a2e with an empty ``build/``
(``FLOW_HOME=/opt/orfs/flow``, ``PDK_ROOT=/opt/pdk``), eight threads per
stage, two make jobs, started at 01:02:12 and ended at 06:31:05 UTC on
2026-12-27: 19,733 s (5 h 29 min), against the five-hour target (miss). A
CI dry run (ci-18, about 22 minutes) ran beside it at the start. The target
ended with an error, as it must, since the top's sign-off did not pass and
flat timing missed; every step ran.

This is the first whole run of ``make signoff``. It is not release 1.0: the
closure issue has not ended (see Verdicts).

Stages
======

Wall time of each stage, as ``flow/common/stage.sh`` printed it, with the
time it ended. The two levels ran as two make jobs: the top's stages up to
its route on the partition's views after its clock tree (``abstract_cts``),
beside the partition's global and detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - synthesis
     - 44 s (01:02:56)
     - 69 s (01:03:21)
   * - floorplan, grid
     - 4 s
     - 4 s, 8 s (01:09:46)
   * - placement
     - 273 s (01:07:58)
     - 1,971 s (01:42:37)
   * - clock tree
     - 55 s (01:08:53); its views 41 s
     - 121 s (01:44:41)
   * - global route with repair
     - 899 s (01:23:52)
     - 1,031 s, balance included (02:01:52)
   * - detailed route
     - 7,758 s (03:33:10), zero markers at the router's last iteration; the
       top's placement and route ran beside it until 02:50
     - 2,905 s (02:50:17), zero markers, two antenna rounds (183, 38 nets)
   * - repair stage
     - 5,355 s (05:02:25): round 1 and three passes at 246, 213 and 266
       markers on routed nets, then the fall-back on the routed partition
     - 1,946 s (05:37:17): two rounds, -0.373 and -0.054 ns on their own
       extraction, 102 slew and 7 capacitance pins after round 2
   * - final views, GDS
     - 14 s; views per corner 132 s (05:04:51)
     - 39 s (05:37:56); hand-off views 223 s, read back and pins listed
       in 76 s (05:42:55)
   * - ``signoff run``
     - 606 s (05:14:57), beside the top's repair
     - 1,938 s (06:15:13)
   * - own checks
     - check-targets 18 s, test-scan 258 s, flat-timing 686 s,
       test-xcheck 42 s (06:31:05)
     -

The partition's logs for placement, clock tree and detailed route match
those of slice-route-11 line for line (the same markers per iteration), and
its repair stage fell back as in slice-eco-8, so its final views are those
of slice-route-11. The critical path of the run is the partition's chain
(about 4 h 2 min to its views), then the top's repair, hand-off views and
sign-off (1 h 10 min) and the own checks (16 min). The partition's repair
stage alone took 89 minutes and kept nothing; its detailed route took 129
minutes with the top's stages beside it (107 in slice-route-11).

Verdicts
========

* ``clct_slice``: SIGNOFF OPEN, 26 checks pass; open: antenna (74 nets),
  electrical (26 slew, 3 capacitance pins). The same figures as
  slice-signoff-4: setup +0.137 ns, hold +0.070 ns, 32.06 mW, IR 0.016%.
* ``lipari_clct``: SIGNOFF FAIL, 26 checks pass (antenna, DRC, LVS, clocks
  at 119.0 ps, power 238.96 mW, IR 0.940%, goals among them); failed:
  slack (setup -0.056 ns at the slow corner in mode func,
  ``u_l1_buffer/step4_q[2]`` to ``u_l1_buffer/ro_data_o[8]``, two endpoints,
  0.085 ns in all) and record (excepted endpoints 932 and wire length
  3.797 m against top-signoff-6's 1,138 and 3.716 m); open: electrical
  (102 slew pins, worst 5.545 ns at ``u_slice2/hits_i[138]``, and 7
  capacitance pins, worst 682.4 fF at ``u_hit_stretcher/_32566_/Y``) and
  levels. Hold +0.047 ns at the fast corner; hold buffers 1.53%.
* Hand-off: every view of both levels read back by KLayout and OpenSTA
  (``handoff_check: PASS``); 691 top pins (547 south, 144 west) and 356
  partition pins listed.
* Own checks: utilization, channels (39.56 um), hold buffers (1.01% and
  1.53%) and pin order (547 of 547) pass; scan shift passes (2 chains of
  1,912 in the partition; 12 chains of 1,912 to 2,080 and 180 in the top);
  the four-state reset simulation passes.
* Flat timing across both levels: setup -0.056 ns (the top's readout path
  above), hold +0.233 ns slow and +0.047 ns fast, in both modes; clock
  insertion 6.117 ns at the top's own core_clk registers (miss) and skew
  1.453 ns over all 21,730 sinks (miss). Partitions 5.448 to 5.696 ns, SRAM
  clock pins 4.663 to 4.935 ns, reg_clk registers 4.810 to 5.323 ns, the
  top's core_clk registers 5.098 to 6.117 ns (slow corner, mode func).

The failing path spends 4.3 ns in ten wire buffers between the L1 buffer's
read logic and the readout registers, which stand at their pins in the east
margin; on top-route-9 (plan views of slice-route-3) the same class of path
met by +0.033 ns. In this run the top's placement and global route were
timed on the partition's views after its clock tree, and the global route's
repair ended at +0.014 ns (top-route-9: +0.420 ns), so less margin was left
for the route; the repair stage's two rounds did not recover it. The stages'
own lines, this run against top-route-9: placement +0.466 / +0.570 ns (hold
-0.851 / -1.057 ns before the tree), clock tree +0.608 / +0.712 ns, global
route before repair -0.076 / -0.077 ns with hold -0.270 / -0.053 ns at the
fast corner, after repair +0.014 / +0.420 ns. The larger hold miss before
the global route's repair, on the partition's post-tree views (fast
insertion 0.834 ns against 0.794 ns on the routed views), is the first
difference found; it was not followed further in this session.

The top's sign-off was run again on the same layout with ``--record`` and
the pending rows updated for this run (slack and electrical); its result is
in the section below.

Recorded sign-off of the top
============================

``signoff run signoff/lipari_clct.toml -j 6 --record --out
build/signoff/lipari_clct_rec`` in the same clone after ``make signoff``
ended, with ``signoff/pending`` as committed after this run (a slack row for
the readout path, the electrical row with this run's figures): SIGNOFF OPEN,
26 checks pass; open: slack, electrical, levels; the figures (setup
-0.056 ns, hold +0.047 ns, 238.96 mW, 3.797 m of wire, 932 excepted of
30,750 timed endpoints) are written to ``runs/signoff.csv`` in place of
top-signoff-6's.

Probe: the top's plan stages on the routed partition's views
============================================================

To tell whether the post-tree views caused the top's smaller margin, the
top's floorplan to global route were run again by ``make top-grt
SLICE_PLAN_VIEWS=abstract`` at eight threads in a clone of 20e76f9, on the
partition views of this run (identical to slice-route-11's), beside a CI dry
run. Stage lines, this probe against the clean run and top-route-9:

.. list-table::
   :header-rows: 1

   * - stage
     - probe (routed views)
     - clean run (post-tree views)
     - top-route-9 (views of slice-route-3)
   * - placement, slow corner
     - +0.428 ns (hold -0.967 ns)
     - +0.466 ns (hold -0.851 ns)
     - +0.570 ns (hold -1.057 ns)
   * - clock tree, after repair
     - +0.383 ns
     - +0.608 ns
     - +0.712 ns
   * - global route, before / after repair
     - -0.305 / +0.101 ns (hold -0.247 / +0.016 ns)
     - -0.076 / +0.014 ns (hold -0.270 / -0.025 ns)
     - -0.077 / +0.420 ns (hold -0.053 / -0.100 ns)

The three sets of views give margins that differ by a few tenths of a
nanosecond at each stage with no order between them, so the post-tree views
are not shown to be the cause; the top's setup margin after its global route
is small on any of them, and the readout path to the east margin is where it
ends. The probe was stopped after its global route and is not routed.
