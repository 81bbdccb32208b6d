====================================================
top-route-5: the top's detailed route and its repair
====================================================

The global route of top-route-3 (no overflow, -0.137 ns of setup and
-0.002 ns of hold on global-route parasitics), routed in detail with the
route capped at iteration 40 (``make top-route``), then repaired on
extracted parasitics (``make top-eco``) and streamed (``make top-final``).
The top stands on the partition views of slice-route-3
(``SLICE_VIEWS=abstract_r3``), whose LEF the partition's later routes do
not change. Eight threads, beside the partition's route at eight threads.

Detailed route
==============

The met1 shorts that top-route-3 began with went away within a few
iterations, and the route reached zero markers at iteration 11, after 33
minutes::

   [INFO DRT-0199]   Number of violations = 52040.
   [INFO DRT-0199]   Number of violations = 34847.
   [INFO DRT-0199]   Number of violations = 31516.
   [INFO DRT-0199]   Number of violations = 6566.
   [INFO DRT-0199]   Number of violations = 1123.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Two antenna rounds followed (228 nets over the ratio, then 49), each routed
back to zero markers, and 11 nets were left over the ratio. The stage took
61 minutes in all.

Repair after routing
====================

The repair stage reads the route's parasitics (OpenRCX, maximum rules),
repairs slew, capacitance, setup and hold, legalizes the new and resized
cells with every other cell locked, and routes the touched nets again.

Its first try stopped in the detailed router::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3779.59, 0.34) end=(3778.21, 757.69), layer met2 on net ro_data_o[20]

The wire of ``ro_data_o[20]`` is orthogonal in the routed database, and a
detailed route of that database read unchanged gave no error. After
extraction in the same session the wire came back as one long path with a
wire extension at a turn, which the router reads as one diagonal segment.
Extraction now runs in a session of its own (``flow/common/extract.tcl``),
and the repair reads its SPEF.

.. list-table:: The top before and after repair (slow corner setup, fast corner hold, maximum RC rules)
   :header-rows: 1

   * - figure
     - routed
     - repaired
   * - setup WNS
     - -0.275 ns
     - -0.310 ns
   * - hold WNS
     - -0.106 ns
     - +0.011 ns
   * - slew and capacitance violators
     - 276
     - 220
   * - antenna nets over the ratio
     - 11
     - 2
   * - router markers
     - 0
     - 0

Repair resized 81 cells, added 24 buffers and 182 hold buffers, and routed
697 nets again (4,804 markers at iteration 0, none at iteration 4). Two
antenna rounds (30 nets, then 4) were routed back to zero markers.

Setup repair made no change. Its 9 failing endpoints are all at
``u_slice3/cfg_min_layers_i``, and the resizer could not rebuffer their
nets (RSZ-0075). The RTL keeps one copy of ``cfg_min_layers`` and
``cfg_tmpl_en`` per partition (``slice_min_layers_q``,
``slice_tmpl_en_q``), so that each copy can sit at its partition, but
synthesis merged the four identical copies into one. The seven flops left
(``slice_min_layers_q[9]`` to ``[11]``, ``slice_tmpl_en_q[12]`` to
``[15]``) stand at about x 950 to 990 um, y 1,280 um, and drive all four
partitions, the farthest pins of ``u_slice3`` being some 2 mm away. The
copies must be kept apart in synthesis and placed at their partitions.

The worst slews after repair are on the enable nets of two hit-capture hold
gates (3.67 ns at ``u_hit_capture/g_column[3].u_hold_gate``, with eleven
antenna diodes on the net) and at ``u_slice3/hits_i[78]`` (4.31 ns). The
antenna rounds added these diodes after slew repair, so a second slew
repair after the antenna rounds is open.

GDS
===

The first stream of the top drew the six soft placement blockages between
the SRAMs on 14/0, outside the kit's map, and the GDS check failed::

   gds: layers outside the kit's map: 14/0

The final views now drop the blockages, which only steered placement. The
GDS then passed its check (via2 764,162, via3 544,742, via4 12,116 cuts).
The picture ``doc/lipari_clct_routed.png`` is drawn from this GDS.
