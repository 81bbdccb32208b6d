=====================================================================
slice-signoff-3: the partition of slice-route-10, without its repair
=====================================================================

``signoff run signoff/clct_slice.toml -j 8`` on the views that ``make
slice-abstract`` wrote from slice-route-10 (flow at commit 9757cf1). The
repair stage (slice-eco-6) ended at 245 route markers and so kept the routed
partition as it was (``eco.odb`` is ``routed.odb``); ``slice-final`` and the
three one-corner abstract sessions then ran through make. The run ended::

   SIGNOFF FAIL clct_slice (not signed off): 25 passed; failed: record; open: antenna, slack, electrical; not applicable: frozen, macros, rebuilt, levels, faults

``record`` failed on the changed figures (cell area 279,870 against 273,030
um2, setup -0.276 against -0.577 ns). The pending rows were rewritten with
this run's figures, and the run was repeated with ``--record`` into
``build/signoff/clct_slice.record``.

Check lines of the first run::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   N/A   macros       the layout holds no macro
   PASS  grid         7 of 7 items passed, 18 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  crossings    2 of 2 items passed, 37 s
   PASS  equiv        5 of 5 items passed, 45 s
   OPEN  antenna      0 of 1 items passed, 48 s
   PASS  parasitics   3 of 3 items passed, 91 s
   PASS  corners      12 of 12 items passed, 92 s
   OPEN  electrical   9 of 13 items passed, 92 s
   OPEN  slack        29 of 30 items passed, 92 s
   PASS  bench        13 of 13 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  routing      6 of 6 items passed, 131 s
   PASS  exceptions   3 of 3 items passed, 160 s
   PASS  constrained  19 of 19 items passed, 160 s
   PASS  clocks       10 of 10 items passed, 160 s
   PASS  sdc          20 of 20 items passed, 160 s
   PASS  rtl          5 of 5 items passed, 164 s
   PASS  gatesim      20 of 20 items passed, 173 s
   PASS  power        3 of 3 items passed, 191 s
   PASS  ir           2 of 2 items passed, 204 s
   PASS  lvs          9 of 9 items passed, 246 s
   PASS  mutants      2 of 2 items passed, 266 s
   PASS  drc          3 of 3 items passed, 390 s
   N/A   levels       no macro is a hardened block with a gds a
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       14 of 16 items passed, 0 s
   SIGNOFF FAIL clct_slice (not signed off): 25 passed; failed:

Open items:

.. list-table::
   :header-rows: 1

   * - check
     - slice-signoff-2 (slice-route-9)
     - slice-signoff-3 (slice-route-10)
   * - slack
     - setup -0.577 ns, 24 endpoints
     - setup -0.276 ns (``cfg_tmpl_en_i[3]`` to ``g_key[8].u_best/result_o[11]``), 9 of 7,649 endpoints; hold +0.063 ns
   * - electrical
     - 743 slew pins (worst 5.741 ns), 65 capacitance pins
     - 45 slew pins (worst 1.846 ns at ``u_input/_426_/B``), 1 capacitance pin (410.8 fF)
   * - antenna
     - 69 nets (worst 812.5 against 400)
     - 52 nets (worst 447.8 against 400, ``ahead[240]`` on met2)

Figures: 35,172 cells at synthesis, die 509,210 um2, core 494,670 um2, cell
area 279,870 um2, 1.743 m of wire, 31.59 mW, 15,382 timed endpoints.
Routing, DRC (390 s) and LVS pass on this route as they did on slice-route-9.

The repeat with ``--record`` (``build/signoff/clct_slice.record``) ended::

   SIGNOFF OPEN clct_slice (not signed off): 25 passed; open: antenna, slack, electrical; not applicable: frozen, macros, rebuilt, levels, faults, record

and wrote its 14 figures to ``runs/signoff.csv``.
