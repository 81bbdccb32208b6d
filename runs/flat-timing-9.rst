======================================================================
flat-timing-9: both levels flat, top-eco-10 and slice-route-11
======================================================================

``make flat-timing`` on top-eco-10's sign-off of the top and clean-signoff-2's
sign-off of the partition (whose views equal slice-route-11's): four
sessions (func and shift, ss_100C_1v60 and ff_n40C_1v95), each reading both
final netlists and their extracted parasitics, from 18:57:33 to 19:04:35 UTC
on 2026-12-27. It ended::

   flat_budgets: 240 rows, 14 over budget, 0 not measured, table in build/flat/budgets.rst
   flat_timing: FAIL in func:slow func:fast shift:slow shift:fast

The generated budget table is committed beside this record
(``flat-timing-9.budgets.rst``). The top's sign-off that it read was run
again on the same layout as top-signoff-8, with the pending list that
followed it; the layout, netlists and parasitics are the same.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - flat-timing-8 (top-eco-9)
     - flat-timing-9 (top-eco-10)
   * - setup, worst
     - +0.061 ns
     - +0.057 ns (met)
   * - hold, worst
     - +0.194 ns slow, +0.033 ns fast
     - +0.204 ns slow, +0.038 ns fast (met)
   * - the top's own core_clk registers
     - 4.888 to 6.208 ns
     - 4.888 to 6.207 ns (miss over 6.0 ns)
   * - reg_clk registers
     - 4.168 to 5.240 ns
     - 4.167 to 5.260 ns
   * - partitions
     - 5.252 to 5.510 ns
     - 5.252 to 5.510 ns, 0.225 ns inside each
   * - SRAM clock pins
     - 4.620 to 4.882 ns
     - 4.620 to 4.880 ns
   * - skew over all 21,730 sinks
     - 2.040 ns, 0.744 ns fast
     - 2.040 ns, 0.743 ns fast (miss over 0.7 ns)

Setup and hold meet in both modes. The moved clock pin of top-eco-10 changes
the flat clock figures by no more than 0.02 ns; insertion and skew miss as in
flat-timing-8.
