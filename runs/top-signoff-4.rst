=====================================================================
top-signoff-4: the top of top-route-8 on the partition of slice-route-10
=====================================================================

The partition's views changed (slice-route-10, slice-signoff-3), so the top
was signed off again on them. The top's repair stage with the new readout
register move (top-eco-trial) ended without a database, and its stage stamp
with it, so the top's final views were written by running the commands of
``make top-final`` by hand (``final.tcl`` and ``flow/common/gds.sh`` with the
partition's new GDS and LEF) on ``eco.odb`` of top-route-8. The GDS check
passed (12,296 via4 cuts). ``signoff run signoff/lipari_clct.toml -j 8``
then ended::

   SIGNOFF FAIL lipari_clct (not signed off): 26 passed; failed: record; open: antenna, slack, electrical, levels; not applicable: frozen, rebuilt, faults

``record`` failed on one figure, 758 excepted endpoints against 866 (the
partition's new views). The levels row was rewritten, and
``--only exceptions,constrained,slack,levels,record --record`` into
``build/signoff/lipari_clct.record`` wrote its 7 figures to
``runs/signoff.csv``.

Check lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 53 s
   PASS  crossings    3 of 3 items passed, 67 s
   PASS  bench        14 of 14 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  grid         7 of 7 items passed, 144 s
   OPEN  antenna      0 of 1 items passed, 155 s
   PASS  placement    4 of 4 items passed, 162 s
   PASS  parasitics   3 of 3 items passed, 171 s
   OPEN  electrical   7 of 19 items passed, 172 s
   OPEN  slack        35 of 36 items passed, 173 s
   PASS  corners      12 of 12 items passed, 174 s
   PASS  macros       11 of 11 items passed, 277 s
   PASS  gatesim      20 of 20 items passed, 308 s
   PASS  clocks       16 of 16 items passed, 317 s
   PASS  constrained  19 of 19 items passed, 317 s
   PASS  exceptions   3 of 3 items passed, 317 s
   PASS  sdc          21 of 21 items passed, 319 s
   PASS  routing      6 of 6 items passed, 395 s
   PASS  power        4 of 4 items passed, 435 s
   PASS  rtl          7 of 7 items passed, 636 s
   PASS  ir           2 of 2 items passed, 643 s
   PASS  mutants      2 of 2 items passed, 695 s
   PASS  lvs          11 of 11 items passed, 901 s
   PASS  drc          3 of 3 items passed, 1490 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       16 of 17 items passed, 0 s

The open items are those of top-signoff-3, with the same figures, since the
top's layout is the same: setup -1.114 ns at ``ro_data_o[10]`` (hold +0.045
ns), 148 slew and 5 capacitance pins, 2 antenna nets on met1; levels is open
because the partition is not signed off. DRC (1,490 s), LVS, clocks, power
(237.77 mW), IR and the 22 other checks pass. Cell area 452,200 um2, 3.929 m
of wire, 30,663 timed endpoints.
