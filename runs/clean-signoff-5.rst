================================================================================
clean-signoff-5: the flow with antenna gate area at the macro inputs (64c58cd)
================================================================================

The flow files of commit 64c58cd, run in the project's checkout on a new
machine with an empty ``build/`` (a link to a folder under ``/var/cache``),
``FLOW_HOME=/opt/orfs/flow``, ``PDK_ROOT=/opt/pdk`` and eight threads per
stage, on 2026-12-29 (UTC). The top's global-route file was committed as
64c58cd after its stage had run, unchanged. The stages ran as four commands:

* ``make -j 2 slice-abstract top-cts``: 15:04 to 18:11, the partition
  from synthesis to its final views, and the top up to its clock tree on
  the partition's views after its clock tree;
* ``make top-grt``: 15:45 to 16:11, its stage from 15:57;
* ``make top-route``: 16:17 to 17:23;
* ``make signoff SIGNOFF_FLAGS=--record``: from 18:11. It ran the
  partition's sign-off and the top's repair stage side by side, and ended
  with an error at 19:13, when the top's repair stage was stopped by its
  time limit.

Against clean-signoff-4 (7d5d7a9), the inputs of the layout change in
three places: the partition's abstract LEF and the top's hand-off LEF give
every input pin an antenna gate area of 0.06 um2 (``flow/common/lef_antenna.tcl``),
the top's global route buffers each partition or SRAM input pin that is
over the antenna ratio on its first route, and the top's setup repair at
global route removes no buffer. The partition's layout takes none of them.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - synthesis
     - 62 s
     - 40 s
   * - floorplan, grid
     - 4 s
     - 3 s, 7 s
   * - placement
     - 313 s
     - 1,826 s
   * - clock tree
     - 55 s; its views 43 s
     - 109 s
   * - global route with repair
     - 795 s
     - 852 s, balance included (16:11)
   * - detailed route
     - 8,424 s (17:45)
     - 3,893 s (17:23)
   * - repair stage
     - 1,399 s (18:08)
     - stopped by its 3,600 s time limit (about 19:13)
   * - final views, GDS
     - 11 s; views per corner 116 s (18:11)
     - not run

Partition
=========

The partition came out as in clean-signoff-4: its repair stage again left
26 slew and 3 capacitance violations and 74 antenna nets, and kept the
routed partition since its routing passes did not converge. Its sign-off
(``signoff run signoff/clct_slice.toml -j 8 --record``, inside ``make
signoff``) gave SIGNOFF OPEN with 26 checks passing, open antenna (74 nets)
and electrical (26 slew and 3 capacitance pins), setup +0.137 ns and hold
+0.070 ns; ``--record`` left ``runs/signoff.csv`` unchanged. Its abstract
LEF gives all 314 input pins ``ANTENNAGATEAREA 0.06``.

Top: global route
=================

From ``build/lipari_clct/grt.log``:

* The first global route (30 congestion iterations, no overflow on any
  layer, 4,553,130 um) had 1,693 nets over the antenna ratio (1,875 pins).
* 752 of those pins are on partitions or SRAMs; each got a
  ``sky130_fd_sc_hd__buf_8`` 4 um outside the macro's nearest edge. After
  legalization (largest move 19.4 um) the design was routed again.
* Slack on that route's parasitics, before repair: -0.789 ns setup at the
  slow corner, -0.195 ns hold at the fast corner.
* After repair and the third global route, the antenna repair
  (``repair_antennas -iterations 5 -ratio_margin 30``) took 1,737
  violations to 25 before its last 159 diodes, with 4,692 diodes and 1,838
  jumpers in all. All 752 buffers stood after repair.
* Slack after repair on global-route parasitics: +0.194 ns setup (slow),
  +0.024 ns hold (fast).

Top: detailed route
===================

From ``build/lipari_clct/route.log``: the route went from 47,826 markers at
iteration 0 to 0 at iteration 12. ``check_antennas`` then found 225 nets
over the ratio. The first antenna round put in 705 diodes and routed again
for 8 iterations (13,954 markers at its iteration 0, 55 at its end), after
which 42 nets were over the ratio; the second put in 152 diodes and ended
at 55 markers and 10 nets over the ratio.

Top: repair stage
=================

From ``build/lipari_clct/eco.log``: on the extracted routed top with the
final partition views, before repair, setup -0.230 ns (slow) and hold
-0.058 ns (fast). The stage padded 68 cells beside the 55 route markers,
named 22 nets and routed 542 nets again. That detailed route went from
10,049 markers at iteration 0 to 492 after iteration 10, at about five
minutes an iteration from iteration 7 on, and the time limit of the stage
(3,600 s) stopped it during iteration 11. No repaired database, final top,
GDS or hand-off views were made, and the top's sign-off and the own checks
(``check-targets``, ``test-scan``, ``flat-timing``, ``test-xcheck``) did not
run.

Probe top-antenna-probe-1
=========================

To read the top's antenna figure as sign-off counts it, a copy of this
build (outside the checkout) took the route stage's ``routed.odb`` in place
of the repair stage's database; ``flow/lipari_clct/final.tcl`` and
``flow/common/gds.sh`` ran on it by hand, and then ``signoff run
signoff/lipari_clct.toml -j 8 --only antenna,routing`` (19:29 to 19:34).
This is the routed top without the repair stage, not a result of the flow.

* antenna: FAIL, 10 nets over the ratio (the same 10 nets as the route
  stage's last ``check_antennas``):

  .. list-table::
     :header-rows: 1

     * - net
       - pin
       - layer
       - ratio
       - limit
     * - ``u_wram1/net19543``
       - ``u_wram1/u_macro/addr1[2]``
       - met5
       - 9,492.80
       - 7,850.96
     * - ``stretched[945]``
       - ``u_slice3/hits_i[280]``
       - met5
       - 7,604.80
       - 7,039.88
     * - ``stretched[751]``
       - ``u_slice2/hits_i[236]``
       - met3
       - 6,721.87
       - 6,518.24
     * - ``u_hit_capture/net17571``
       - ``u_hit_capture/g_column[3].u_hold_gate/u_cell/GATE``
       - met3
       - 6,602.01
       - 6,599.24
     * - ``u_wram1/net16583``
       - ``u_wram1/u_macro/addr1[6]``
       - met3
       - 6,139.33
       - 5,221.16
     * - ``net17124``
       - ``u_fit1/pair_q[21]$_DFF_P_/SCD``
       - met3
       - 6,104.35
       - 6,103.52
     * - ``u_wram1/net16587``
       - ``u_wram1/u_macro/addr1[4]``
       - met3
       - 5,734.67
       - 5,208.20
     * - ``u_axi_regs/net15131``
       - ``u_axi_regs/fanout15131/A`` and three more gates
       - met3
       - 979.49
       - 400.00
     * - ``net7609``
       - ``u_ghost_sort/word_q[174]$_DFFE_PP_/SCD``
       - met1
       - 590.58
       - 400.00
     * - ``net14322``
       - ``wire18119/A``
       - met3
       - 518.55
       - 400.00

  The two partition pins had no buffer: they were within the ratio on the
  first global route and went over it in the detailed route.
* routing: PASS, 6 of 6 items (wire length 3.7846e+06 um).

Not run: every other check of the top, on this probe or in the run.

Probe top-eco-probe-1
=====================

The top's repair stage, round 1, started again at 19:36 on the same copy of
the build, with ``-drc_report_iter_step 1`` added to its detailed routes in
that copy only, so that each iteration writes its markers; it repeated the
stage's figures (10,049 markers at iteration 0, 4,460 at iteration 1). Of
the 4,015 markers of iteration 2, 3,061 are on met1 and 2,336 lie in one
200 x 200 um square at x 3,400 to 3,600 um, y 0 to 200 um: the south band's
east end, where the first global route before the antenna buffers already
met its one congested spot (x 3,443 um on met3). On the route stage's
database, streamed as the probe top-antenna-probe-1's DEF, that square holds
1,444 logic cells (3.0% of 48,197), 353 antenna diodes (6.4% of 5,549) and
35 of the 752 antenna buffers, in 0.5% of the die. The probe was ended
before the stage finished.
