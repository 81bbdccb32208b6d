=====================================================================
slice-signoff-4: the partition on its route of slice-route-11
=====================================================================

``signoff run signoff/clct_slice.toml -j 8 --record`` in the main build
(log ``build/signoff_slice_s15.log``). The final views were written by the
commands of ``make slice-final`` and ``make slice-abstract`` (fill, DEF,
netlist, GDS, and the views per corner, each corner in a session of its
own), run by hand on the routed database of slice-route-11 taken as the
repair stage's result, since the repair stage was not run on this route (its
committed version kept the routed partition on slice-route-10, and a trial
that routes again from scratch was stopped, slice-eco-7). The stamps of the
global route and route stages were written for the copied results, whose
scripts are those committed at 04beafb; the repair, final and view stages
have no stamp, so ``make`` runs them again.

Verdict: SIGNOFF OPEN, 26 checks pass; antenna and electrical are open and
listed in ``signoff/pending``. The stale pending row for slack was removed
before the run (a first run on the same views in a worktree, without the
lock, failed slack only on that row: "nothing fails under the pending row").

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-3 (slice-route-10)
     - slice-signoff-4 (slice-route-11)
   * - setup / hold slack
     - -0.276 / +0.063 ns
     - +0.137 / +0.070 ns (slack passes, 30 of 30 items)
   * - slew pins over at the slow corner (limit 1.5 ns)
     - 45 (worst 1.846 ns)
     - 26 (worst 3.073 ns at ``u_input/_531_/B``, net ``u_input/hits_q[266]``)
   * - capacitance pins over
     - 1
     - 3 (worst 388.1 fF at ``u_input/hits_q[266]``, limit 194.1 fF)
   * - nets over the antenna ratio
     - 52
     - 74 (among them ``ahead[258]`` on met3, 578.9 against 400)
   * - clock-pin slew at the typical corner
     - passes
     - 130.2 ps (at most 150)
   * - port register skew, slow corner
     - passes
     - 0.135 ns (at most 0.3)
   * - cell area / wire length
     - 279,870 um2 / 1.743 m
     - 295,380 um2 / 1.814 m
   * - power on the workload
     - 31.59 mW
     - 32.06 mW
   * - IR drop, VDD / VSS
     - passes
     - 0.016% / 0.013% (at most 1%)
   * - logic cells (size check)
     - 33,867 of 48,000
     - 33,867 of 48,000

Routing, DRC (524 s) and LVS pass on the new route. The mutants check passes
its draw; its notes list survivors 26, 90, 97 and 101 in
``rtl/template_match.sv``, as ``doc/verification.rst`` lists them.
