=================================================
top-cts-1: designed clock structure at the top
=================================================

The top placed with stitched scan chains (chains 8 to 10 of 2,072 to 2,073
flops, chain 11 of 180) on the partition's views after its tree
(``abstract_cts``, mean register arrival 2.07 ns slow and 0.83 ns fast from
its clock pin), then ``flow/lipari_clct/clock_structure.tcl`` and repair.
This is the structure described in the specification: west roots, one
trunk net along band A and one along the south band, a leaf per group and
per clock gate, leaf trees by the tree builder, and delay buffers ahead of
the leaves. Two faults of the first try were fixed before this run: the
delay buffers were balanced before legalization spread them (groups came
out up to 0.32 ns late), and buffers could only be added.

::

   place: WNS 1.075 ns, TNS 0.000 ns at the slow corner; hold WNS -0.898 ns at the fast corner
   clock: partitions' mean arrival 4.417 ns, target 5.103 ns at the slow corner
   cts: before repair WNS 0.976 ns, hold WNS -1.912 ns
   cts: setup_wns 0.993 setup_tns 0.000 hold_wns_fast 0.015 hold_wns_slow 0.111

The target lies 0.69 ns above the partitions' own mean, since it is set by
the latest group at the first measurement (one that cannot be made earlier)
and every other group, the partitions included, is delayed to it. Group arrivals after repair (ns, placement
parasitics; a partition's figure is its pin arrival plus its own mean
insertion)::

   group    delays  planned     slow      min      max     fast
   bram0        14    5.103    5.100    5.031    5.169    1.922
   bram1        13    5.103    5.105    5.036    5.174    1.954
   bram2        13    5.103    5.081    5.011    5.151    1.958
   bram3        13    5.103    5.030    4.960    5.100    1.943
   gate0         0    5.103    5.088    4.766    5.287    1.987
   gate1         2    5.103    5.059    4.973    5.143    1.969
   gate2         9    5.203    5.274    5.182    5.356    2.011
   gate3        10    5.203    5.183    5.102    5.236    1.954
   gate4         7    5.103    5.057    5.031    5.090    1.956
   gate5         6    5.103    5.131    5.093    5.162    1.995
   gate6         7    5.103    5.030    4.991    5.058    1.932
   gate7        11    5.203    5.128    5.098    5.157    1.918
   reg          20    5.103    5.024    4.965    5.170    1.867
   regate0      20    5.103    5.138    5.133    5.141    1.893
   slice0        4    5.103    5.059    5.059    5.059    1.978
   slice1        4    5.103    5.052    5.052    5.052    2.000
   slice2        4    5.103    5.085    5.085    5.085    2.026
   slice3        4    5.103    5.088    5.088    5.088    2.032
   south0       14    5.203    5.242    5.177    5.300    1.964
   south1       15    5.203    5.273    5.256    5.289    2.001
   south2       15    5.203    5.222    5.196    5.239    1.994
   south3       13    5.203    5.193    5.120    5.281    1.993
   top0          9    5.103    5.180    4.927    5.358    1.982
   top1          7    5.103    5.051    4.878    5.239    1.968
   top2          7    5.103    5.080    4.629    5.167    1.983
   top3          9    5.103    5.020    4.940    5.089    1.958
   wram0        13    5.003    5.052    4.985    5.119    1.904
   wram1        12    5.003    5.061    4.992    5.130    1.937
   wram2        13    5.003    5.023    4.956    5.089    1.929
   wram3        12    5.003    4.931    4.863    4.999    1.904

Over all groups the sinks span 4.63 to 5.36 ns at the slow corner (0.73 ns,
against the 0.7 ns target) and 1.82 to 2.08 ns at the fast one. The spread
comes from inside the leaf trees of the larger groups (``top2`` 4.63 to 5.17
ns), not from the group means, which lie within 0.08 ns of plan. Hold
repair inserted 769 buffers, 1.83% of the top's cell area
(``make check-hold-buffers``).

Not yet checked: the same figures on extracted parasitics and flat across
both levels, which need the routed top.
