=====================================================================
release-1: release 1.0, make signoff from a clean checkout of df368ae
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit df368ae
with an empty ``build/`` (``FLOW_HOME=/opt/orfs/flow``,
``PDK_ROOT=/opt/pdk``), eight threads per stage, two make jobs, alone on the
machine, started at 19:44:24 and ended at 22:37:00 UTC on 2026-12-27:
10,356 s (2 h 53 min), against the five-hour target (met). The target ended
with an error, as it must, since neither level reaches SIGNOFF PASS and flat
timing misses its clock targets; every step ran. ``--record`` wrote each
level's figures to ``runs/signoff.csv`` in the clone, and the file came out
equal to the committed one.

This is the release run of release 1.0. Against clean-signoff-2 (37f6dea),
the flow holds the two changes of the top's repair stage that top-eco-9 and
top-eco-10 ran on that run's build: no fanout bound after routing, and the
late reg_clk port register's clock pin moved up one cluster buffer. The only
other change to an input of ``make signoff`` is the two project rows for the
flat clock misses in ``signoff/pending``.

Neither level is signed off, so ``signoff run --release`` was not run at
either level. Its bars require that nothing is open.

Stages
======

Wall time of each stage, as ``flow/common/stage.sh`` printed it, with the
time it ended. The top's stages up to its route ran on the partition's views
after its clock tree (``abstract_cts``), beside the partition's global and
detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - synthesis
     - 33 s (19:44:58)
     - 50 s (19:45:14)
   * - floorplan, grid
     - 2 s
     - 2 s, 4 s (19:49:24)
   * - placement
     - 177 s (19:48:13)
     - 1,190 s (20:09:14)
   * - clock tree
     - 37 s (19:48:50); its views 28 s
     - 74 s (20:10:30)
   * - global route with repair
     - 573 s (19:58:23)
     - 492 s, balance included (20:18:42)
   * - detailed route
     - 5,410 s (21:28:33), zero markers at the router's last iteration, with
       the top's placement and route beside it until 20:49
     - 1,860 s (20:49:42), zero markers
   * - repair stage
     - 982 s (21:44:55): round 1 and one pass, then the fall-back on the
       routed partition
     - 970 s (22:02:53): two rounds, WNS +0.009 ns and hold -0.005 ns on its
       own extraction
   * - final views, GDS
     - 10 s; views per corner 98 s (21:46:43)
     - 26 s (22:03:19); hand-off views 148 s, read back and pins listed by
       22:06:35
   * - ``signoff run``
     - 360 s (21:52:43), beside the top's repair
     - 1,251 s (22:27:26)
   * - own checks
     - check-targets 11 s, test-scan 133 s, flat-timing 414 s, test-xcheck
       10 s (22:37:00)
     -

Both routes reached the same markers at every iteration as in
clean-signoff-2 (the partition's from 44,621 after the first pass to zero at
iteration 22, the top's to zero in its main call and in both antenna
rounds), and the partition's repair stage stopped at the same
point (129 nets still in markers after the pass, so the routed partition is
kept). The top's repair stage printed the same lines as top-eco-10, and the
routed pictures drawn from this run's GDS (``make routed-pictures``) are
equal byte for byte to the committed ones (the top's was drawn from
top-eco-10). The critical path is the partition's chain
(2 h 2 min to its views), then the top's repair, hand-off views, sign-off and
the own checks (50 min).

Verdicts
========

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - passed
     - open
     - not applicable
   * - ``clct_slice``
     - SIGNOFF OPEN
     - 25
     - antenna, electrical
     - lock, frozen, macros, rebuilt, levels, faults, record
   * - ``lipari_clct``
     - SIGNOFF OPEN
     - 27
     - electrical, levels
     - lock, frozen, rebuilt, faults, record

``lock`` has nothing to compare in a clone outside the project's own
folder, and ``record`` does not apply with ``--record``. In the working
checkout at df368ae, ``signoff run signoff/lipari_clct.toml --only lock``
passed (2 of 2 items).

.. list-table:: Figures of the sign-off runs
   :header-rows: 1

   * - figure
     - ``clct_slice``
     - ``lipari_clct``
   * - setup, worst (slow corner)
     - +0.137 ns
     - +0.057 ns
   * - hold, worst
     - +0.070 ns (fast corner)
     - +0.038 ns (fast corner), +0.204 ns slow
   * - port register skew, slow corner
     - 0.135 ns
     - core_clk 0.321 ns (bar 0.5), reg_clk 0.515 ns (bar 0.7485)
   * - clock-pin slew, typical corner
     - 130.2 ps
     - 116.1 ps
   * - electrical, slow corner
     - 26 slew pins (worst 3.073 ns at ``u_input/_531_/B``), 3 capacitance
       pins (worst 388.1 fF at ``u_input/hits_q[266]``)
     - 94 slew pins (worst 2.395 ns at ``u_wram2/u_macro/addr0[6]``), 4
       capacitance pins (worst 462.7 fF at ``u_bx_timing/frame_q[14]``)
   * - antenna
     - 74 nets over the ratio (among them ``ahead[258]`` on met3, 578.9
       against 400)
     - pass
   * - router markers, DRC
     - 0, 0
     - 0, 0
   * - power on the workload, static IR drop
     - 32.06 mW, 0.016%
     - 239.13 mW, 0.937%
   * - placed cells, cell area
     - 42,150, 295,377 um2
     - 52,495, 448,688 um2
   * - wire length
     - 1.814 m
     - 3.772 m
   * - coverage, mutants
     - 100% lines and branches, 96.7% and 85.0% killed
     - 100% lines and branches, 96.7% and 95.0% killed

Sign-off's equivalence check at the top passes, with a note that 4 of its
21,258 compare points (``u_ghost_sort.word_q[38]``, ``word_q[39]``,
``word_q[6]`` and one more) rest on 20,000 random cycles and not on a full
proof. Every partition LVS and timing figure at the top rests on the
partition's own views, as its notes say.

Own checks
==========

* Hand-off: every view of both levels read back by KLayout and OpenSTA
  (``handoff_check: PASS``); the pin listing holds 691 signal pins of the top
  (547 south, 144 west) and 356 of the partition. It is committed as
  ``runs/release-1.pins.rst``.
* Targets: partition outline 811.90 x 609.28 um at 49.95%, channels 39.56 um,
  hold buffers 1.01% and 1.67% of cell area, south pin order 547 of 547
  (all pass).
* Scan shift: 2 chains of 1,912 in the partition and 12 chains (8 of 1,912,
  2 of 2,079, one of 2,080 and one of 180) in the top shift intact from every
  start state (pass).
* Four-state reset simulation: no control output unknown after reset
  (``XCHECK PASS``).
* Flat timing across both levels (fail on the clock targets): setup
  +0.057 ns, hold +0.204 ns slow and +0.038 ns fast in both modes (met). The
  clock report misses insertion at the top's own core_clk registers
  (6.207 ns against 6.0 ns) and skew over all 21,730 sinks (2.040 ns slow,
  0.743 ns fast, against 0.7 ns). Partitions 5.252 to 5.510 ns (0.225 ns
  inside each), SRAM clock pins 4.620 to 4.880 ns, reg_clk registers 4.167
  to 5.260 ns, the top's core_clk registers 4.888 to 6.207 ns (slow corner,
  mode func). 14 of the 240 budget rows are over, all of them scan pins (see
  the integration notes, section "Status of the views"). The generated
  clock report and budget table are committed as
  ``runs/release-1.clock_report.tsv`` (``build/flat/clock_report.tsv``,
  written by ``scripts/flat_timing.sh``) and ``runs/release-1.budgets.rst``.
  Both are equal to those of flat-timing-9.

Open after the release
======================

Each of these is a row of ``signoff/pending`` with its figure and cause, and
each has at least three recorded attempts.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - partition antenna
     - 74 nets
     - most have no diode, since the global route's antenna repair saw them
       within its margin; the repair stage's route from scratch does not
       converge (slice-eco-3 to slice-eco-8)
   * - partition electrical
     - 26 slew, 3 capacitance pins
     - flop outputs loaded with diodes on long nets, left by the same
       non-converging repair route
   * - top electrical
     - 94 slew, 4 capacitance pins
     - long nets in band B routed mostly on met1 and met2 with about four
       times the wire of a straight route
   * - top levels
     - partition not signed off
     - the two partition rows above
   * - flat clock insertion
     - 6.207 ns
     - the top's latest core_clk leaf trees in band B
   * - flat clock skew
     - 2.040 ns slow, 0.743 ns fast
     - early reg_clk registers and SRAM clock pins against the latest core_clk
       registers
