=====================================================================
top-signoff-6: the top of top-route-9 on the partition of slice-route-11
=====================================================================

``signoff run signoff/lipari_clct.toml -j 7 --record`` in the main build
(log ``build/signoff_top_s16.log``), on the final views of top-route-9
(``make top-final`` on the repair stage's result) with the partition views of
slice-route-11 (slice-signoff-4), beside a CI dry run.

Two earlier runs of this session are not the record:

* The first (without ``--record``) ended with SIGNOFF FAIL: the pending rows
  for the top's slack and antennas had nothing left under them, its LVS found
  no sign-off of the partition's GDS (``inside/clct_slice``), and its power
  left the partitions out (110.59 mW). The partition's final views had been
  written again by hand from ``routed.odb`` after a stopped repair trial, and
  the new GDS differed from the one signed off in slice-signoff-4 (their
  SHA-256 differ; the layout source is the same). The signed-off GDS was put
  back, the top's GDS written again with it by ``flow/common/gds.sh``, and
  the two pending rows removed.
* The second was stopped after a few minutes, since it lacked ``--record``.

Verdict: SIGNOFF OPEN, 28 checks pass, slack, antennas, DRC, LVS, clocks
and power among them; open: electrical and levels, each in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-5 (top-route-8)
     - top-signoff-6 (top-route-9)
   * - setup / hold slack
     - -1.114 ns (``ro_data_o[10]``) / +0.045 ns
     - +0.033 ns (slow) / +0.020 ns (fast)
   * - slew / capacitance pins over, slow corner
     - 148 / 5
     - 77 (worst 3.478 ns at ``u_axi_regs/_0922_/B``) / 5 (worst 189.1 fF at
       ``wire19290/X``)
   * - nets over the antenna ratio
     - 2
     - 0
   * - clock-pin slew, typical corner
     - 123.9 ps
     - 116.9 ps (at most 150)
   * - port register skew, slow corner
     - 0.414 / 0.492 ns
     - 0.457 ns
   * - power on the workload
     - 239.7 mW
     - 238.8 mW
   * - IR drop
     - 0.944%
     - 0.939% (16.9 mV; at most 2%)
   * - cell area, wire length
     - 452,200 um2, 3.929 m
     - 445,630 um2, 3.716 m

The worst slew is on AXI write data nets: ``wire19290`` is a ``clkbuf_1``
made by the repair stage's second round, 680 um from its loads
(``u_axi_regs/request_data_o[9]`` and ``u_axi_regs/_0922_``, with two
diodes). Round 1 had made ``wire19229`` to ``wire19232`` for the same nets,
which its own extraction showed at 3.3 to 3.8 ns. The nets that a round
makes are not in the extraction that it reads.

Levels stays open because the partition is not signed off (slice-signoff-4:
antenna and electrical open).

After this record was written, a dry run of ``make signoff`` (``make -n``)
executed the target's sign-off line, since that line called the checks
through the MAKE variable, which make runs even in a dry run: the
partition's sign-off ran again on the same views (SIGNOFF OPEN, setup
+0.137 ns and hold +0.070 ns, as slice-signoff-4) and the top's was stopped
after a few minutes, which emptied ``build/signoff/lipari_clct``. The
figures above come from the log (``build/signoff_top_s16.log``) and
``runs/signoff.csv``, which that run had written; flat-timing-6 and
handoff-6 had already read the folder. The Makefile now calls the checks as
plain make.
