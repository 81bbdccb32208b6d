======================================================================
flat-timing-6: both levels flat, top-route-9 and slice-route-11
======================================================================

``make flat-timing`` on the sign-off runs top-signoff-6 and slice-signoff-4
(``build/signoff/lipari_clct``, ``build/signoff/clct_slice``): four sessions
(func and shift, ss_100C_1v60 and ff_n40C_1v95), each reading both final
netlists and their extracted parasitics, in about 8 minutes beside the
hand-off run. It ended::

   flat_timing: FAIL in func:slow shift:slow
   flat_budgets: 240 rows, 14 over budget, 0 not measured, table in build/flat/budgets.rst

The generated budget table is committed beside this record
(``flat-timing-6.budgets.rst``).

.. list-table:: Against flat-timing-5
   :header-rows: 1

   * - figure (slow corner unless named)
     - flat-timing-5 (top-route-8)
     - flat-timing-6 (top-route-9)
   * - setup, worst
     - -1.185 ns (``ro_data_o[10]``)
     - +0.033 ns (met)
   * - hold, worst
     - +0.147 ns slow, +0.045 ns fast
     - +0.159 ns slow, +0.020 ns fast (met)
   * - the top's own core_clk registers
     - 5.263 to 6.370 ns, mean 5.788 ns
     - 5.185 to 6.126 ns, mean 5.739 ns
   * - partitions' registers
     - 5.551 to 5.791 ns (skew 0.225 ns in each)
     - 5.407 to 5.646 ns (skew 0.225 ns in each)
   * - SRAM clock pins
     - 4.900 to 5.133 ns
     - 4.751 to 5.218 ns
   * - reg_clk registers
     - 4.776 to 5.474 ns
     - 5.058 to 5.452 ns
   * - insertion, worst sink (target 6.0 ns)
     - 6.370 ns (miss)
     - 6.126 ns (miss)
   * - skew over all 21,730 sinks (target 0.7 ns)
     - 1.594 ns (miss)
     - 1.375 ns (miss)

Setup and hold now meet across both levels in both modes. Insertion and
skew stay open: the top's tree is new (top-route-9 built and balanced it on
its own placement with the structure of top-route-8), and its spread on
extracted parasitics is 0.940 ns over the top's own core_clk registers,
with the SRAM pins as early as 4.751 ns; the partitions' registers did not
move against each other.
