======================================================================
flat-timing-5: both levels flat, top-route-8 and slice-route-11
======================================================================

``make flat-timing`` on the sign-off runs top-signoff-5 and slice-signoff-4
(``build/signoff/lipari_clct``, ``build/signoff/clct_slice``): four sessions
(func and shift, ss_100C_1v60 and ff_n40C_1v95), each reading both final
netlists and their extracted parasitics, in 7 min 34 s. It ended::

   flat_timing: FAIL in func:slow shift:slow
   flat_budgets: 240 rows, 14 over budget, 0 not measured, table in build/flat/budgets.rst

The generated budget table is committed beside this record
(``flat-timing-5.budgets.rst``).

.. list-table:: Against flat-timing-4
   :header-rows: 1

   * - figure (slow corner unless named)
     - flat-timing-4 (slice-route-10)
     - flat-timing-5 (slice-route-11)
   * - setup, worst
     - -1.206 ns (``ro_data_o[10]``), TNS -1.223 ns
     - -1.185 ns (``ro_data_o[10]``), TNS -1.185 ns
   * - hold, worst
     - +0.147 ns slow, +0.045 ns fast
     - +0.147 ns slow, +0.045 ns fast
   * - the top's own core_clk registers
     - 5.263 to 6.370 ns, mean 5.788 ns
     - 5.263 to 6.370 ns, mean 5.788 ns
   * - partitions' registers
     - 5.513 to 5.734 ns (skew 0.207 ns in each)
     - 5.551 to 5.791 ns (skew 0.225 ns in each)
   * - SRAM clock pins
     - 4.875 to 5.133 ns
     - 4.900 to 5.133 ns
   * - reg_clk registers
     - 4.776 to 5.474 ns
     - 4.776 to 5.474 ns
   * - insertion, worst sink (target 6.0 ns)
     - 6.370 ns (miss)
     - 6.370 ns (miss)
   * - skew over all 21,730 sinks (target 0.7 ns)
     - 1.594 ns (miss)
     - 1.594 ns (miss)

The top's layout is unchanged, so only the partitions' figures moved (their
tree is 0.04 to 0.06 ns later). Setup, insertion and skew stay open for the
causes given in flat-timing-3: the output path of ``ro_data_o[10]``, and
the balance on the global route, which left the SRAM pins and reg_clk
registers early and the hit capture gate ``gate0`` late.
