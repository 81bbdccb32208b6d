======================================================
top-route-6: the top rebuilt with top-signoff-1's fixes
======================================================

A rebuild of the top from synthesis, on the same partition views
(``SLICE_VIEWS=abstract_r3``), in a separate work tree so that the sign-off
of top-route-5 kept its files. Eight threads, beside the partition's route.
Three changes went in:

* Synthesis keeps the four copies of the partition configuration registers
  (``flow/lipari_clct/synth_keep.tcl``): 28 flops instead of 7, synthesis
  itself taking 45 s.
* Placement buffers every port before global placement, and moves each
  configuration copy just below its partition's configuration pins after
  global placement ("28 configuration flops moved beside their partition
  pins").
* The leaf trees were built with sink clusters bounded at 20 sinks and
  60 um, for the clock-pin slew miss.

.. list-table:: Against top-route-5's database at the same stages (slow corner setup, fast corner hold)
   :header-rows: 1

   * - stage
     - top-place-3, top-cts-3
     - top-route-6
   * - placed setup WNS
     - +0.501 ns
     - +0.577 ns
   * - after the tree, setup and hold WNS
     - +0.469 ns, +0.024 ns
     - +0.658 ns, +0.016 ns
   * - clock groups at the slow corner, earliest to latest register
     - 4.737 to 5.215 ns (0.478 ns)
     - 4.385 to 5.313 ns (0.928 ns)
   * - leaf nets of the tree without leaf buffers
     - 29 of 35
     - 28 of 35
   * - first global route, setup and hold WNS before repair
     - -1.876 ns, -0.317 ns
     - -0.548 ns, -0.165 ns

The bounded clusters did not give the small groups leaf buffers, and they
widened the spread of the groups' arrivals to 0.928 ns, so that change was
taken out of the flow again. The clock-pin slew needs another fix.

On the first route's parasitics the global routing stage resized 586
cells and inserted 457 buffers and 143 hold buffers, and then spent over two hours
on one thread in its second global route, which had written no line to its
log by the time the session had to land. It was stopped without a
database. Whether the port buffers of the 547 south pins made that route congested
was not found out.
