=====================================================================
slice-eco-8: diodes into free sites and routing passes of changed nets
=====================================================================

Probes on the routed partition of slice-route-11 (``routed.odb``, 74 nets
over the antenna ratio, 26 slew and 3 capacitance pins over their limits),
run by hand at four to six threads beside the top's trial P, and the repair
stage built from them.

What the router's markers are
=============================

The committed repair stage routed only its changed nets and, judged by the
router's own count, stood at 62 to 78, 66 and 245 markers (slice-eco-4 to
slice-eco-6); a probe with every 50th net unrouted and no cell changed stood
at 63 (slice-eco-7). The probes here read the markers themselves:

* Probe 1: every placed cell locked, ``repair_antennas -ratio_margin 10`` on
  the routed wires (86 nets, 110 diodes), legalization, which moved none of
  the old cells, and the 86 nets routed again with every other net keeping
  its wires. The router went from 2,597 markers to 66 after 20 iterations
  (2,597, 787, 274, 171, 122, 108, 101, ... 68, 71, 66).
* Of those 66 markers, 54 named none of the routed nets: spacing to the
  clock nets (``clknet_0_core_clk_regs`` in 19, ``core_clk`` in 9), a port
  pin (``hits_i[24]``) and shorts between untouched neighbours. A route of
  one unrelated net (``u_lower/_2000_``) on ``routed.odb`` itself reported 47
  markers. The router thus sees about 50 markers between wires that it keeps
  and cannot move, in the routed partition whose DRC passes at sign-off
  (slice-signoff-4). The earlier stages counted them as their own.
* Probe 2, in a new session on probe 1's database: the 16 nets named by the
  12 markers that did involve a routed net were routed again, and the router
  ended at exactly the 54 markers of probe 1 that named no routed net.
* Probe 3, in a new session on probe 2's database and its own extraction
  (setup -0.056 ns, hold +0.028 ns, 19 slew and 2 capacitance pins over):
  ``repair_design`` with 10% margins changed 8 cells, unchanged cells locked
  in legalization, and the 28 nets touched were routed again: 44 markers,
  none naming a routed net.

Those probes were not clean, though: their databases had 33 (probe 1) and
42 (probe 2) signal nets without any wire. The global router's incremental
end takes the wires of the nets that it routes anew beyond the changed ones
(33 in probe 1, among them ``clknet_leaf_47_core_clk_regs``), and the router
leaves a net without a guide and without a wire unrouted and reports no
marker for it; the probes had cleared the guides of every net that they did
not list. A first run of the new stage in the main build (first pass of 118
nets) left 64 nets unrouted in the same way, and one in which the passes
shared a session grew its markers with each call of the router (93, 149,
290); both were stopped, and no database of either was used.

The repair stage
================

* ``flow/clct_slice/eco.tcl``: the antenna diodes go in first, one
  ``diode_2`` beside each gate pin that ``check_antennas`` reports over the
  ratio (``eco_diodes.tcl``), since ``repair_antennas`` on the routed
  partition had also taken the wires of 33 nets that it gave no diode; slew and capacitance are repaired with 10% margins, setup and
  hold only where the route misses; only new and resized cells are
  legalized; the touched nets are routed once. Round 2 (``ECO_ROUND=2``)
  repairs round 1's result on its own extraction.
* ``flow/common/eco_route.tcl``: every net without a wire is routed with the
  changed ones; the other nets' guides are taken out for the router's call
  and put back after it; a net to be routed without a guide stops the stage;
  only markers that name a routed net count, and the nets that they name are
  routed again in the next pass.
* ``flow/clct_slice/eco_pass.tcl``: one pass a session, or, with no such
  marker left, diodes on the pins over the antenna ratio (at most two
  rounds), routed the same way. The Makefile runs at most three passes
  after the first, and round 2 only after a round 1 that was kept.
* ``flow/clct_slice/eco_final.tcl``: a round that leaves a marker on a
  routed net, or any net without a wire, is dropped (round 1 falls back on
  the routed partition, round 2 on round 1's result); otherwise the repaired
  database, its antenna report and its extraction are written.

Trial of the stage
==================

The stage's scripts, run by hand one session at a time (the commands of
``make slice-eco``) at eight threads in a worktree on a copy of
``routed.odb``, beside the top's sign-off:

* Round 1: 92 diodes beside the 92 pins of the 74 nets over the ratio;
  ``repair_design`` resized 9 cells (9 slew and 1 capacitance violation on
  its estimate, with 10% margins); setup and hold were not repaired, since
  the route's extraction gave -0.060 ns for setup on the flow's constraints.
  104 nets changed, and 15 more had lost their wires.
* First pass, 119 nets: 299 markers after ten iterations, 252 of them on
  routed nets. Second pass, the 129 nets that those markers name: 293
  markers, 246 on routed nets. Third pass, 117 nets: 260 markers, 213 on
  routed nets; the trial was stopped there (each pass took about 12
  minutes).

The markers on routed nets of the second pass are met1 shorts (184) and
spacing (62), 147 of them between y 200 and 250 um and 208 between x 400 and
600 um, the region where the nets between the key matchers, the ghost filter
and the best-two sort cross; the nets named most are long nets of the lower
best-two sort (``u_lower/net1675`` with 18 pins, ``u_lower/net2157``), which
the repair's global route had taken the wires of. Routing those nets again
with their neighbours' wires held converges too slowly to end clean within
the stage's passes (252, 246, 213), so the stage falls back
on the routed partition after its passes, and the partition keeps its
misses (74 antenna nets, 26 slew and 3 capacitance pins at sign-off,
slice-signoff-4). This is the fourth way of repairing the routed partition
that did not end clean (slice-eco-3 to slice-eco-7 and this one).
