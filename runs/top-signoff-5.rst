=====================================================================
top-signoff-5: the top of top-route-8 on the partition of slice-route-11
=====================================================================

``signoff run signoff/lipari_clct.toml -j 8 --record`` in the main build
(log ``build/signoff_top_s15b.log``), on the final views of top-route-8's
repair (those of top-signoff-4) with the partition views of slice-route-11
(slice-signoff-4). The top's GDS was written again by ``flow/common/gds.sh``,
the command of ``make top-final``, with the partition's new GDS and LEF; it
passes the script's layer and via check. The top's repair-stage database of
that session had been overwritten by the stopped run top-eco-8, so the
top's final and hand-off stages have no stamp and ``make`` runs them again.

A first run (log ``build/signoff_top_s15.log``) started while the
partition's sign-off run was still writing its folder: its LVS check found
no sign-off of the partition (``inside/clct_slice``: "nothing shows that
this macro is clean") and its power check left the partitions out (111.4 mW,
IR 0.43%), so it ended with SIGNOFF FAIL on LVS. It was run again whole once
the partition's run had ended; the figures below come from that second run,
whose recorded figures replaced the first's.

Verdict: SIGNOFF OPEN, 26 checks pass, DRC, LVS and clocks among them; open:
slack, electrical, antenna and levels, each in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-4
     - top-signoff-5
   * - setup / hold slack
     - -1.114 / +0.045 ns
     - -1.114 ns at ``ro_data_o[10]`` (1 of 116 output endpoints) / +0.045 ns
   * - slew / capacitance pins over, slow corner
     - 148 / 5
     - 148 (worst 3.941 ns at ``wire14883/A``) / 5
   * - nets over the antenna ratio
     - 2
     - 2 (``u_bx_timing/bc0_q``, 471.9; a stretcher count bit, 839.9)
   * - clock-pin slew, typical corner
     - passes
     - 123.9 ps (at most 150)
   * - port register skew, core_clk / reg_clk, slow corner
     - passes
     - 0.414 / 0.492 ns (at most 0.5 / 0.7485)
   * - power on the workload
     - 237.8 mW
     - 239.7 mW
   * - IR drop, VDD / VSS
     - 0.93% on VDD
     - 0.944% / 0.938% (at most 2%)
   * - cell area
     - 452,200 um2
     - 452,200 um2 (wire length 3.929 m)

Levels stays open because the partition is not signed off (slice-signoff-4:
antenna and electrical open). Nothing in the top's own layout changed since
top-signoff-4, so its slack, electrical and antenna rows are as they were.
