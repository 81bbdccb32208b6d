==============================================================
top-route-1: first global routes of the widened top
==============================================================

Global routing of top-cts-2 (``make top-grt``), twice.

The first try removed its overflow in 40 congestion iterations and then
stopped inside repair's incremental routing::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ...
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (147, 108) usage=65535 limit=2200

The router had dropped the tree's double-spacing rule from some clock nets
to relieve congestion, and an edge usage of 65535 is a count that went below
zero. The global routing script now takes the non-default rule off every
net before routing (70 nets), and the second try ran through::

   Total          2297217        530646           23.10%             0 /  0 /  0
   route: after global route WNS -1.724 ns, hold WNS -0.588 ns
   route: after repair WNS -0.894 ns, hold WNS -0.981 ns

Both misses came from the clock gates. The placer had left the hit gates in
the channels between the partitions, where the clock structure gave each
the band A tap of the channel's column; after the tree they stood by their
flops in the south band, up to 970 um from their leaf driver. The worst hold
path (-0.981 ns at the fast corner) is captured behind
``u_hit_stretcher/g_column[2].u_bank_gate``, whose leaf net ran from band
A's tap of column 1 down to the south band of column 2 (0.90 pF with 19
antenna diodes, 1.32 ns through the gate). The worst setup path (-0.897 ns)
starts at a gated configuration register clocked 1.5 ns after plan and
ends at ``u_slice3/cfg_min_layers_i[1]``. Hold repair inserted no buffer on
the global-route parasitics.

.. list-table:: Clock gates and their leaf drivers after the tree (um)
   :header-rows: 1

   * - group
     - leaf driver
     - gate
   * - gate1
     - 1,432.9, 745.3
     - 2,401.7, 108.8
   * - gate2
     - 2,293.1, 742.6
     - 1,442.6, 108.8
   * - gate5
     - 3,152.4, 739.8
     - 2,398.9, 92.5

Fix for the next run: the clock structure puts every gate at the centre of
the flops that it gates before it chooses the gate's tap.

top-route-2
===========

With the gates at their flops (run top-cts-3), the same global route went
without overflow and read -1.876 ns of setup and -0.317 ns of hold before
repair, but repair stopped again with GRT-0229 at the same gcell (147, 108),
with the non-default rules already off. Repair now runs on the first
route's parasitics outside incremental routing, and the design is routed
globally once more after legalization.

top-route-3
===========

Repair outside incremental routing worked: after the second global route
and antenna repair the top read -0.137 ns of setup and -0.002 ns of hold on
global-route parasitics, with no overflow (23% of the tracks used). Its
detailed route was stopped after two iterations::

   [INFO DRT-0199]   Number of violations = 52040.
   [INFO DRT-0199]   Number of violations = 34847.
   Short                0  24077      0    996   1341     33      0     34

.. list-table:: Markers of iteration 1 by place (met1)
   :header-rows: 1

   * - place
     - markers
   * - south band
     - 6,755
   * - band A
     - 2,652
   * - band B
     - 2,496
   * - east margin beside the weight row (``ghost_sort``)
     - 2,426

At 5 minutes an iteration and with the partition's route as a guide (30 to
35 iterations to reach a few markers), this route would not have ended in
the session. The global route now adjusts met1 to met4 by 0.6, 0.45, 0.2
and 0.15, which the top's free tracks allow, to keep the guides off the
cells' pin layers.

top-route-4
===========

The global route of top-route-3 with adjustments of 0.6, 0.45, 0.2 and 0.15
on met1 to met4 was still removing overflow after an hour and was stopped.
Quick global routes of the same database (no pin access, ten congestion
iterations, overflow summed over the congestion report) compare the
settings:

.. list-table::
   :header-rows: 1

   * - met1, met2, met3, met4
     - overflow
     - where most of it lies
   * - 0.6, 0.45, 0.2, 0.15
     - 9,258
     - band B of columns 1 and 2, south band of columns 2 and 3
   * - 0.4, 0.35, 0.15, 0.1
     - 1,148
     - band B of columns 1 and 2
   * - 0.25, 0.25, 0.1, 0.1
     - 59
     - spread

The flow keeps 0.25, 0.25, 0.1 and 0.1, which route without overflow. The
detailed route's met1 shorts at cell pins in the south band and bands A and
B remain the open problem of the top's routing.
