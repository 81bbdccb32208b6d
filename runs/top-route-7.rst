=================================================
top-route-7: the top's clock structure rebuilt
=================================================

The top rebuilt from synthesis with the fixes of top-signoff-1 (configuration
copies kept apart and placed at their partitions, port buffers) and a new
clock structure, on the partition views of slice-route-3
(``SLICE_PLAN_VIEWS=abstract_r3``; the views' LEF obstructions widened to the
die as the abstract stage now writes them). Synthesis gave 41,611 cells
(41,578 before the copies were kept), 389 under the sign-off size check's
bar of 42,000.

Clock structure
===============

The first full pass missed skew (1.312 ns), insertion (6.322 ns) and the
clock-pin slew (271.7 ps at the typical corner). Its trunks were single nets
from each band's west end to the four column taps, the tree builder left 29
of 35 leaf nets without leaf buffers (some 600 um long), and delay-buffer
chains of up to 40 cells matched the groups.

The new structure (``flow/lipari_clct/clock_structure.tcl``):

* Each band's trunk runs from a driver in the west margin through a
  repeater to a hub at the band's centre, then one buffer halfway to each
  pair of columns, then the column taps, so that every tap sees the same
  stages and wire.
* Each partition's clock pin has a tap of its own beside the band A column
  tap, driven by the same half buffer.
* Leaf trees are built by median splits: clusters of at most 16 sinks
  within 80 um, each with a buffer at its centre, then groups of at most 8
  cluster buffers within 400 um, until the leaf driver has at most 8 loads.
* Clock gates take the strongest drive (``sdlclkp_4``) and drive their tree
  through a ``clkbuf_16`` beside them: with the weakest gate the stretcher
  banks' trees had slews of 0.7 to 1.5 ns.

Two trials came first. Repeaters every 700 um along each band put the
partition pins at 3.8 to 4.1 ns at the slow corner (placement estimate), and
a spine buffer in the channel between the middle partitions, feeding a hub
in each band, brought them to 3.08 ns at the tree stage. But the spine's
nets crossed a partition, where only met5 is free, and the global route
made them three to four times as long as the distance: the spine drove
0.601 pF with a slew of 0.906 ns, and the first global route's worst path
had its launch clock at 7.156 ns (``reports/grt.first_setup.rpt``).

.. list-table:: Clock groups at the slow corner, placement estimate after the tree
   :header-rows: 1

   * - structure
     - earliest to latest register or pin
     - partitions' pins plus their own tree
   * - top-cts-3 (first full pass)
     - 4.385 to 5.313 ns, 0.887 ns inside the top's own groups
     - 4.737 to 5.215 ns
   * - spine in the channel
     - 4.778 to 5.304 ns
     - 5.092 ns in all four
   * - trunks along the bands (taken)
     - 4.689 to 5.215 ns
     - 4.995 ns

Global route
============

With the port buffers, the first global route kept 205 edges over capacity
after 100 congestion iterations, all in one spot of the south band (x 3,443
um, y 35 to 41 um, 178 of them on met3), among the stretcher's nets of
column 3. The antenna repair's route after it then stopped with GRT-0232.
Both global routes now stop after 30 iterations and allow the spot, and so
does the antenna repair, which leaves it to the detailed router.

.. list-table:: Setup and hold after the first global route and after repair (slow and fast corners)
   :header-rows: 1

   * - run
     - after the first route
     - after repair
   * - top-route-6 (first full pass structure)
     - -0.548 ns, -0.165 ns
     - not reached
   * - spine in the channel
     - -3.914 ns, -0.648 ns
     - -0.371 ns, -0.085 ns
   * - trunks along the bands
     - +0.410 ns, -0.276 ns
     - +0.355 ns, -0.167 ns

Detailed route and repair
=========================

The detailed route took 40 minutes at eight threads: its first call ended at
2 markers after 36 iterations (50,908 at iteration 0), and two antenna
rounds (276, then 56 nets) left 13 antenna nets and 7 markers.

The repair stage (extraction at the maximum RC rules in a session of its
own) found setup at -1.123 ns and hold at -0.140 ns. The worst setup path
was ``ro_data_o[5]``: one wire buffer of the electrical repair before
routing drove 0.825 pF and took 3.78 ns. A first repair left -0.550 ns at
the enable of a hit capture clock gate, through a fanout buffer for which
the electrical repair had taken the delay cell ``clkdlybuf4s15_1`` (0.302 pF
at 4.46 ns slew); setup repair does not treat a gating check as an endpoint.
The stage now swaps such fanout buffers for ``buf_8`` (26 of them). After
repair (85 cells resized, 47 buffers, 105 hold buffers, 621 nets routed
again, two antenna rounds of 36 and 4 nets):

.. list-table:: Repair after routing, on the partition views of slice-route-3
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS (slow corner, maximum RC)
     - -1.123 ns
     - +0.183 ns
   * - hold WNS (fast corner, maximum RC)
     - -0.140 ns
     - +0.050 ns
   * - pins over the slew limit
     - 415
     - 296
   * - pins over the capacitance limit
     - 7
     - 14

The slew misses after repair are long routed wires between repair buffers
(up to 4.75 ns at the scan inputs of stretcher flops, 3.5 ns in
``u_axi_regs``). Their cause, routes that leave the placement's estimate
far behind, was not worked out in this run.

On the extracted parasitics the clock trunks are much slower than the
tree stage's estimate: the band A hub, halves and column taps took 0.73 to
0.78 ns each at the slow corner, against about 0.5 ns estimated, and the
leaf driver of ``topa1`` (``clkbuf_8``) drove 0.400 pF at 0.96 ns. The
registers of the top sat at about 6.5 ns at the slow corner, so insertion
misses its 6.0 ns again; the trunk and leaf drivers need more drive or
shorter wire.
