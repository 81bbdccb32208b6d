============================================================
slice-signoff-1: full sign-off of the first routed partition
============================================================

``signoff run signoff/clct_slice.toml -j 8`` on the database and GDS of
slice-route-3, first without pending rows (SIGNOFF FAIL on structure,
routing, antenna, DRC, LVS, electrical and record) and then again with the
rows of ``signoff/pending`` and ``--record``, which wrote
``runs/signoff.csv``. The structure failure of the first run was two
``[[allow]]`` entries for the scan ports that no longer matched anything
once the chains were stitched; they were removed. The second run took
about seven minutes and ended::

   SIGNOFF OPEN clct_slice (not signed off): 22 passed; open: routing, antenna, drc, lvs, electrical

Check lines of the second run::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 22 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  crossings    2 of 2 items passed, 48 s
   OPEN  antenna      0 of 1 items passed, 52 s
   PASS  equiv        5 of 5 items passed, 56 s
   PASS  bench        13 of 13 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 87 s
   PASS  parasitics   3 of 3 items passed, 87 s
   PASS  corners      12 of 12 items passed, 87 s
   OPEN  electrical   9 of 13 items passed, 87 s
   PASS  slack        30 of 30 items passed, 88 s
   PASS  exceptions   3 of 3 items passed, 140 s
   PASS  constrained  19 of 19 items passed, 140 s
   PASS  clocks       10 of 10 items passed, 140 s
   PASS  sdc          20 of 20 items passed, 141 s
   OPEN  routing      4 of 18 items passed, 186 s
   PASS  rtl          5 of 5 items passed, 191 s
   PASS  gatesim      20 of 20 items passed, 205 s
   PASS  power        3 of 3 items passed, 217 s
   PASS  ir           2 of 2 items passed, 231 s
   PASS  mutants      2 of 2 items passed, 302 s
   OPEN  lvs          8 of 9 items passed, 323 s
   OPEN  drc          3 of 15 items passed, 447 s
   N/A   levels       no macro is a hardened block with a gds and no netl
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not co

.. list-table:: Figures of the second run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +0.114 ns
   * - hold slack, worst over modes and corners
     - +0.069 ns
   * - clock latency (largest), skew
     - 2.83 ns, 0.199 ns
   * - power (workload run)
     - 31.6 mW
   * - static IR drop
     - 0.017%
   * - placed cells, cell area, utilization
     - 38,191, 273,027 um2, 56.9%
   * - wire length
     - 1.68 m

Every open item follows the detailed route that was stopped after four
iterations: 503 shorts in LVS, 3,316 m1.2 and 599 m2.2 DRC markers, 74
antenna nets that the post-route repair would have taken, and 219 slew and
38 capacitance misses that no repair after routing has looked at. The next
pass routes to the end and repairs after routing.
