========================================================
slice-route-2: clean global route, slow detailed routing
========================================================

With the configuration inputs at 4.0 ns outside and layer adjustments of
0.25, 0.25, 0.1 and 0.1, the partition routed globally without overflow and
with positive slack on global-route parasitics::

   route: after global route WNS 0.335 ns, hold WNS 0.023 ns
   route: after repair WNS 0.212 ns, hold WNS 0.041 ns
   Total           363638        228524           62.84%             0 /  0 /  0

Detailed routing then converged far too slowly, at about nine minutes an
iteration on eight threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 47,579
   * - 1
     - 38,753
   * - 2
     - 37,589

Of the 37,589, 26,844 were met1 shorts and 5,900 met1 spacing, while met4
carried only 215 mm of the 1.67 m of wire. The cells' pins are on li1, so
every pin takes an mcon and a piece of met1 that the global router does not
count, and the placer had packed cells to its target density of 0.60 in
places although the core is at 50%. The run was stopped in its fourth
iteration.

The next run places at a target density of 0.55, so that cells spread
evenly, and keeps more of met1 and met2 in reserve for the global router
(adjustments 0.5, 0.35, 0.1 and 0.05), so that met3 and met4 take more of the
wire.
