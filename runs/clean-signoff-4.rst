================================================================================
clean-signoff-4: make signoff with scan_en timed in the shift mode (7d5d7a9)
================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in the project's checkout at commit
7d5d7a9 on a new machine, with an empty ``build/`` (a link to a folder under
``/var/cache``), ``FLOW_HOME=/opt/orfs/flow``, ``PDK_ROOT=/opt/pdk``, eight
threads per stage and two make jobs. The partition's synthesis, placement and
clock tree with its views, and the top's synthesis, ran first as ``make -j 2
slice-abstract-cts synth-top`` (16:01:44 to 16:09:28 UTC on 2026-12-28);
``make signoff`` then found them up to date and ran from 16:19:20 to
20:21:17 UTC. Run time 4 h 9 min in all (4 h 20 min of wall time with the
10 min between the two commands), against the five-hour target (met). The
own checks' flat timing ran the scripts of 740895a, which add the paths from
the test pins to its reports and call a port that a mode holds "held" in the
budget table.

Against release-1 (df368ae), 7d5d7a9 changes the sign-off constraints and no
input of the layout but comments and one unused variable in the flow's clock
file: in the shift mode of both levels ``scan_en`` is no longer held by case
analysis. The top gives it the scan pins' tester window (0.0 to 10.0 ns after
the mean clock arrival) against ``core_clk`` and ``reg_clk``, and the
partition its port budget (0.0 to 6.0 ns). ``test_mode`` stays held at 1 in
the shift mode and at 0 in the functional mode. The layout came out with
release-1's figures (below).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - synthesis
     - 79 s
     - 56 s
   * - floorplan, grid
     - 4 s
     - 3 s, 5 s
   * - placement
     - 300 s
     - 1,689 s (16:47:37)
   * - clock tree
     - 49 s; its views 32 s (16:09:28)
     - 86 s
   * - global route with repair
     - 702 s (16:31:02)
     - 634 s, balance included (16:59:39)
   * - detailed route
     - 8,199 s (18:47:41)
     - 2,570 s (17:42:29)
   * - repair stage
     - 1,432 s (19:11:33)
     - 1,248 s (19:34:32)
   * - final views, GDS
     - 14 s; views per corner 116 s (19:13:43)
     - 33 s; hand-off views 180 s (19:38:05)

The partition's route (8,199 s) again sets the critical path, as in
clean-signoff-3 (8,173 s on the same kind of machine).

Verdicts
========

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - passed
     - open or failed
     - not applicable
   * - ``clct_slice``
     - SIGNOFF OPEN
     - 26
     - open: antenna, electrical
     - frozen, macros, rebuilt, levels, faults, record
   * - ``lipari_clct`` in ``make signoff``
     - SIGNOFF FAIL
     - 27
     - failed: crossings; open: electrical, levels
     - frozen, rebuilt, faults, record
   * - ``lipari_clct``, run ``top-signoff-9``
     - SIGNOFF OPEN
     - 28
     - open: electrical, levels
     - frozen, rebuilt, faults, record

With ``scan_en`` free in the shift mode, the top's capture paths from the
reset pins, which ``test_mode`` connects past their synchronizers, reached
the data pins of the 379 flops that their domains reset synchronously
(``u_axi_regs`` and others), and ``crossings`` found no scheme for them in
that mode (300 from ``core_rst_n``, 79 from ``reg_rst_n``). The top's
sign-off configuration then gained a crossing entry of the scheme ``other``
for both reset pins in the shift mode, with its reason: the tester drives the
pins as data, steady around every shift edge, and the shift mode bounds
their paths at 25.0 ns. ``signoff run signoff/lipari_clct.toml -j 8
--record --out /var/cache/lipari/top-signoff-s2`` on the same build (run
``top-signoff-9``, 20:13 to 20:40) passed ``crossings`` (6 of 6) and gave
SIGNOFF OPEN with 28 checks passing. signoff prints a scheme ``other`` as
taken on its reason and not verified in the netlist.

Every other figure of both levels equals release-1's: setup +0.137 ns and
hold +0.070 ns in the partition, setup +0.057 ns and hold +0.038 ns at the
top, the same electrical pins (partition 26 slew and 3 capacitance, top 94
slew and 4 capacitance) and antenna nets (74), cell area, power and drop.
``--record`` changed only four rows of ``runs/signoff.csv``: the partition's
exceptions from 4 to 3 and its timed endpoints from 15,382 to 19,207, the
top's exceptions from 8 to 7 and its timed endpoints from 31,020 to 37,451.

scan_en
=======

Worst slack of the paths that start at ``scan_en`` in the shift mode, read
from the rows of each sign-off run's ``timing/shift/CORNER/sta.tsv`` whose
startpoint is ``scan_en`` (the endpoints whose worst path starts there), and
from the flat sessions of ``make flat-timing`` (``build/flat/shift_*.rpt``,
section "Paths from the test pins"). Flat timing runs the slow and fast
corners only.

.. list-table::
   :header-rows: 1

   * - level
     - endpoints
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - ``clct_slice`` (sign-off)
     - 3,825
     - +37.500 / +40.271 / +41.529
     - +0.727 / +0.286 / +0.164
   * - ``lipari_clct`` (``top-signoff-9``, partitions by their views)
     - 6,431
     - +22.916 / +30.629 / +33.752
     - +5.682 / +2.778 / +1.810
   * - flat, both levels
     - 21,727
     - +22.502 / not run / not timed
     - +5.682 / not run / +1.810

The worst flat setup path ends at ``u_slice3/u_input/hits_q[178]`` (SCE):
the tester's 10.0 ns after the mean arrival (5.69 ns), then 16.15 ns from the
pin to the scan enable, of which 7.1 ns are six ``dlygate4sd3_1`` cells that
the top's hold repair put in front of the tree. The flow's clock file times
``scan_en`` from the clock's edge at the pin, not from the mean arrival, so
its hold repair made the net about one clock insertion late. Every path
still meets setup with 22.5 ns to spare, so a switch of ``scan_en`` as late as
32.5 ns after a shift edge works at the slow corner, and the new value must
settle for 17.5 ns before the next edge. The worst hold paths end at the
core reset synchronizer's flops beside the west pins. In the functional mode
both reports list ``scan_en`` and ``test_mode`` as held at 0.

The budget table (``runs/clean-signoff-4.budgets.rst``, generated by
``scripts/flat_budgets.py``) gives the partition's ``scan_en`` as timed in
the shift mode: the top's path takes 20.899 ns outside against the
partition's 6.0 ns budget, over by 12.891 to 14.899 ns on the four instances
with flat setup slack of +22.502 to +24.676 ns, and within at hold (+2.068 ns
and more at the fast corner). It lists ``scan_en`` in the functional mode and
``test_mode`` in both modes as held. 18 of its 240 cells are over, all of
them scan pins (in both modes) and the scan enable (in the shift mode).

Own checks
==========

* Targets: partition outline 811.90 x 609.28 um at 49.95%, channels
  39.56 um, hold buffers and south pin order as in release-1 (all pass).
* Scan shift: 2 chains in the partition and 12 in the top shift intact from
  every start state (pass).
* Four-state reset simulation: ``XCHECK PASS``.
* Flat timing: setup +0.057 ns, hold +0.204 ns slow and +0.038 ns fast in
  the functional mode; in the shift mode setup +14.553 ns and hold +0.204 ns
  slow and +0.038 ns fast (met). The clock report misses insertion
  (6.207 ns) and skew (2.040 ns slow, 0.743 ns fast) as before; its table
  ``build/flat/clock_report.tsv`` equals ``runs/flat-timing-10.clock_report.tsv``.
* Hand-off, run by hand after the target: ``make handoff-check pin-listing``
  passed, and the pin listing equals ``runs/release-1.pins.rst``.

``make signoff`` ended with an error, as it must, since neither level
reaches SIGNOFF PASS, the top's run in it failed ``crossings``, and flat
timing misses its clock targets. Every step ran.
