=================================================================
flat-timing-10: the flat clock report with the top's rows by region
=================================================================

``scripts/flat_timing.sh`` at commit bba2abf, which adds the rows by region,
on the sign-off runs of ``clean-signoff-3`` (a clean rebuild of the release's
inputs), run from the working checkout with four threads a session::

    FLAT_KIT=<clean-signoff-3>/build/kit scripts/flat_timing.sh \
      <clean-signoff-3>/build/signoff/clct_slice \
      <clean-signoff-3>/build/signoff/lipari_clct <out>

This is ``make flat-timing`` with its folders named. The four sessions took
11 min 32 s, beside the own checks of ``clean-signoff-3``.

Result
======

Every row that ``release-1`` has is equal to it: the generated
``clock_report.tsv``, with the rows by region taken out, equals
``runs/release-1.clock_report.tsv``, and the budget table equals
``runs/release-1.budgets.rst`` apart from the folder names in its header.
The check fails on the same clock targets (insertion 6.207 ns, skew
2.040 ns slow and 0.743 ns fast) and meets setup (+0.057 ns) and hold
(+0.204 ns slow, +0.038 ns fast) in both modes. The generated clock report
is committed as ``runs/flat-timing-10.clock_report.tsv``.

The region edges come from the macros in the top's final DEF (um):

.. list-table::
   :header-rows: 1

   * - region
     - west
     - east
     - south
     - north
   * - south band
     - 161.00
     - 3,564.08
     - die edge
     - 116.96
   * - partition row
     - 161.00
     - 3,564.08
     - 116.96
     - 737.12
   * - band A
     - 161.00
     - 3,564.08
     - 737.12
     - 860.76
   * - weight SRAM row
     - 161.00
     - 3,564.08
     - 860.76
     - 1,277.30
   * - band B
     - 161.00
     - 3,564.08
     - 1,277.30
     - 1,419.66
   * - buffer SRAM row
     - 161.00
     - 3,564.08
     - 1,419.66
     - 1,836.20
   * - north band
     - 161.00
     - 3,564.08
     - 1,836.20
     - die edge
   * - west margin
     - die edge
     - 161.00
     - die edge
     - die edge
   * - east margin
     - 3,564.08
     - die edge
     - die edge
     - die edge

The top's own registers by region, mode ``func`` (``shift`` gives the same
rows), arrival in ns:

.. list-table::
   :header-rows: 1

   * - clock, region
     - registers
     - slow corner, min to max
     - skew
     - fast corner, min to max
   * - core_clk, all of the top's
     - 6,238
     - 4.888 to 6.207 (miss)
     - 1.319
     - 1.826 to 2.241
   * - core_clk, south band
     - 3,145
     - 5.391 to 6.207 (miss)
     - 0.817
     - 1.960 to 2.241
   * - core_clk, band A
     - 762
     - 4.888 to 5.247
     - 0.359
     - 1.826 to 1.973
   * - core_clk, weight SRAM row
     - 176
     - 4.979 to 5.221
     - 0.243
     - 1.855 to 1.958
   * - core_clk, band B
     - 977
     - 5.029 to 5.423
     - 0.394
     - 1.875 to 2.018
   * - core_clk, buffer SRAM row
     - 10
     - 5.154 to 5.199
     - 0.045
     - 1.937 to 1.952
   * - core_clk, north band
     - 133
     - 5.072 to 5.272
     - 0.201
     - 1.877 to 1.954
   * - core_clk, west margin
     - 315
     - 4.996 to 5.774
     - 0.777
     - 1.863 to 2.106
   * - core_clk, east margin
     - 720
     - 5.123 to 6.207 (miss)
     - 1.084
     - 1.922 to 2.241
   * - reg_clk, all of the top's
     - 180
     - 4.167 to 5.260
     - 1.093
     - 1.498 to 1.851
   * - reg_clk, weight SRAM row
     - 4
     - 4.169 to 4.282
     - 0.113
     - 1.498 to 1.544
   * - reg_clk, band B
     - 77
     - 4.167 to 5.260
     - 1.093
     - 1.498 to 1.851
   * - reg_clk, west margin
     - 99
     - 4.215 to 4.309
     - 0.094
     - 1.517 to 1.555

The partition row has none of the top's registers, since the channels
between the partitions are at most 40 um wide.

Reading
=======

The insertion miss is not in band B, as the earlier records and the pending
row had it, but in the south band and the east margin. A probe, not
committed, ran the func session at the slow corner once more with a copy of
``scripts/flat_timing.tcl`` that listed every register of the top over
5.9 ns with its DEF position: 574 registers are over 6.0 ns, all of them
``u_hit_stretcher/g_column[3]`` counters, 263 in the south band's east end
and 311 in the east margin, between x = 3,490 and 3,612 um and y = 100 and
206 um (the south-east corner). The latest is
``u_hit_stretcher/g_column[3].g_layer[1].g_strip[25].count_q[2]`` at
6.207 ns. ``signoff/pending``, the README, the review row F2 and the
integration notes now give these regions as the place of the miss; the
misses and their figures are unchanged.

``make flat-timing-fault`` on the placed databases of ``clean-signoff-3``
failed on all three faulty inputs as required (no clock tree, the
partition's parasitics cut after 1,000 nets, the top's DEF without its
first register); the last reported ``MISS clock report: ... does not place
1 of the top's registers, such as slice_min_layers_q[0]$_DFF_P_``.
