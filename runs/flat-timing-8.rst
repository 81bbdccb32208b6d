======================================================================
flat-timing-8: both levels flat, top-eco-9 and slice-route-11
======================================================================

``make flat-timing`` on top-eco-9's sign-off of the top and clean-signoff-2's
sign-off of the partition (whose views equal slice-route-11's): four
sessions (func and shift, ss_100C_1v60 and ff_n40C_1v95), each reading both
final netlists and their extracted parasitics, from 18:05:57 to 18:13:02 UTC
on 2026-12-27. It ended::

   flat_budgets: 240 rows, 14 over budget, 0 not measured, table in build/flat/budgets.rst
   flat_timing: FAIL in func:slow func:fast shift:slow shift:fast

The generated budget table is committed beside this record
(``flat-timing-8.budgets.rst``).

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - flat-timing-7 (top-route-11)
     - clean-signoff-2
     - flat-timing-8 (top-eco-9)
   * - setup, worst
     - +0.006 ns
     - -0.070 ns (miss)
     - +0.061 ns (met)
   * - hold, worst
     - +0.049 ns slow, +0.001 ns fast
     - +0.179 ns slow, +0.036 ns fast
     - +0.194 ns slow, +0.033 ns fast (met)
   * - the top's own core_clk registers
     - 4.853 to 6.188 ns
     - 4.888 to 6.202 ns
     - 4.888 to 6.208 ns (miss over 6.0 ns)
   * - reg_clk registers
     - 4.236 to 5.205 ns
     - 4.170 to 5.233 ns
     - 4.168 to 5.240 ns
   * - partitions
     - 5.224 to 5.490 ns
     - 5.252 to 5.499 ns
     - 5.252 to 5.510 ns, 0.225 ns inside each
   * - SRAM clock pins
     - 4.577 to 4.963 ns
     - 4.613 to 4.870 ns
     - 4.620 to 4.882 ns
   * - skew over all 21,730 sinks
     - 1.952 ns
     - 2.032 ns, 0.741 ns fast
     - 2.040 ns, 0.744 ns fast (miss over 0.7 ns)

Setup and hold meet in both modes. Insertion misses at the top's own
core_clk registers and skew misses at both corners, for the causes of
flat-timing-7: the reg_clk registers and SRAM clock pins come early and the
latest core_clk registers of the top late. The skew at the fast corner now
also misses, by 0.044 ns.
