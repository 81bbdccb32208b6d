=====================================================================
top-eco-trial: readout registers at their pins, buffers in the channels
=====================================================================

Three changes to the top's repair stage (``flow/lipari_clct/eco.tcl``) for
the misses of top-signoff-3, each tried on the routed top of top-route-8:

* ``output_registers.tcl``: the 32 ``ro_data_o`` registers whose outputs
  feed nothing else move from band A and the channels (22 of them stood in
  the channels inside the partition row) to their pins in the east margin,
  clocked from the leaf of the candidate output registers beside the next
  pins (``clock_cluster_523_net``, checked to come from ``core_clk`` through
  buffers only), and each data input gets a ``buf_4`` where band A meets the
  east margin (y 742.6 um). ``ro_data_o[20]`` and ``ro_valid_o`` keep their
  registers, whose outputs also feed other logic.
* ``channel_buffers.tcl``: a buffer above the partition row whose driver and
  loads all lie below it or in a channel (or the reverse) moves into the
  nearest channel at their mean height (review finding F4). On the repaired
  top of top-route-8 it found 88 such buffers, among them ``wire19240``
  (y 783 um, between loads at y 38 and 108 um) and ``wire19169``.
* the incremental route of the partition's repair stage (``eco_route.tcl``).

Runs, all on the partition views of slice-route-9 except the last, with the
repair stage's first round only (``ECO_ROUND`` 1, run by hand in a worktree
or by make in the main build):

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - trial 1 to 3
     - first versions of the register move
     - stopped with messages: a diode counted as a second load; a port
       buffer is a ``clkbuf_4``; the moved registers were locked in
       legalization (site alignment failed for 64 cells)
   * - trial 4 to 7
     - the register move (32 registers, 166 repair buffers and 192 diodes
       destroyed), 56 buffers into the channels, repair
     - before repair -1.375 ns setup and -0.201 ns hold on the route's
       extraction; repair found 130 slew, 18 capacitance and 22 fanout
       violations (51 cells resized, 33 buffers), no setup violation and
       238 hold endpoints (223 hold buffers). The changed nets alone (858)
       stood at 202 to 229 markers after 16 iterations, and the route of
       every net from the same session after them at 338 to 662 from
       iteration 9 to 12; stopped
   * - main build, ``make top-eco``
     - the same, with the top routed again from every guide in a new
       session as in its route stage (``-droute_end_iter 16``)
     - 14,260 markers at iteration 0, 152 after iteration 16, then 138 nets
       over the antenna ratio; the session ended during the antenna round
       without a message and left no database, so the top's sign-off
       (top-signoff-4) stands on the repair of top-route-8
   * - trial 8
     - the register move without destroying anything (the 198 buffers of
       the chains and their diodes move with the registers), on the
       partition views of slice-route-10, the committed stage
     - repair found 139 slew and 18 capacitance violations (53 cells
       resized, 33 buffers) and 2 setup endpoints, and left
       ``ro_data_o[10]`` at -1.526 ns on its own estimate (RSZ-0062): the
       moved chain keeps its ten buffers' delay and repair took none out.
       Route: 14,282 markers at iteration 0, 107 after iteration 16; the
       first antenna round (131 nets, 739 diodes) ran, its route stood at
       457 markers after iteration 9 when this record was written

So the register move with the chain destroyed met setup on the repair's
estimate but its session ended without a message in the antenna round, and
the move that keeps the chain runs on but leaves the output path failing.
The next step is to take the chain out through the resizer (which keeps the
global router's incremental session in step) or before that session starts,
and then to route the top from scratch as its route stage does. No routed
top with either version has been signed off; top-signoff-4 stands on the
repair of top-route-8.

Trial T2 (session of 2026-12-26, six threads, by hand in a worktree)
===================================================================

On top-route-8 with the partition views of slice-route-10, round 1 only:

* The chain buffers between each moved register and its port buffer are
  given to the resizer (``remove_buffers``, one name an argument: given one
  list it found no instance and would have taken out every buffer). Inside
  the global router's incremental session the removal stopped the router
  with GRT-0703 (no segment at a moved pin), so the register move now runs
  before that session: 166 chain buffers went, none was left.
* The moved registers left 14 leaf clock buffers without a sink
  (``clock_cluster_196`` had had one sink, ``ro_data_o[25]``'s register),
  and the router stopped on their outputs with DRT-0222 (a pin outside every
  guide). They are now taken out with their nets, up the tree while a buffer
  is left without a sink.
* Repair on the route's extraction found no setup violation on its estimate
  and put in 223 hold buffers (33 buffers and 53 resized cells for slew,
  capacitance and fanout).
* The route ran from scratch in a session of its own: every signal net's
  wires taken out, a new global route as in the global route stage, the
  router to its end. Zero markers at iteration 10 (52,272 at iteration 0).
  But the new global route had no antenna repair, so 621 nets were over the
  ratio; the round's 2,342 diodes made the route begin again at 33,789
  markers, zero at its iteration 16, and a second round (124 nets, 608
  diodes) stood at 99 markers after iteration 9, where the trial was
  stopped for the committed version: diodes (only) after the new global
  route with the stage's 30% margin, and antenna rounds of up to 30
  iterations (``top-eco-8``).

top-eco-8 (stopped; not kept)
=============================

``make top-eco`` in the main build at eight threads with trial T2's
changes, the route of its own session given diodes after the new global
route (``repair_antennas -diode_only``, 30% margin, five iterations) and
antenna rounds of up to 30 iterations, on top-route-8 with the partition
views of slice-route-10, beside the partition's repair stage:

* The pre-route diode pass put in 8,028 diodes (4,179, 1,793, 1,066, 568,
  422). The route went from 50,311 markers to zero at iteration 11; the
  antenna rounds (78 nets, 267 diodes; 10 nets, 61 diodes) began at 4,048
  and 639 markers and ended at zero; 5 nets were left over the ratio.
* On its extraction: setup -9.364 ns, hold +0.033 ns, 2,712 slew and 38
  capacitance pins over. The worst slew, 11.56 ns, is on the scan input of
  the moved ``ro_data_o[13]`` register, a net that came from band A with
  dozens of diodes and no buffer.

Cause: the repair ran on the route's extraction, where the nets of the
moved registers keep their old, short parasitics, and nets without any
(new ones) fall back to wire load models (EST-0027), so it buffered none of
the long scan and data nets that the move made; without jumpers the diode
pass then loaded them with diodes. Round 2 was stopped when round 1's
summary was read. The stage's committed version is unchanged by this run
(the register move with the chains kept, the whole top routed again from
its guides; ``07e7c1f``), and the top's layout stays that of top-route-8's
repair. The next version has to estimate the changed nets' parasitics on a
global route before repairing them, and keep the global route's jumpers.
