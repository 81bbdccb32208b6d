=====================================================
top-route-8: leaf branches and a balance after routing
=====================================================

The top of top-route-7 clocked its own registers about 0.6 ns after the
partitions' on extracted parasitics (flat-timing-2: 5.74 to 6.69 ns against
5.47 to 5.69 ns), although the tree stage had put every group within
0.53 ns of plan. This run reads the cause off the global route of
top-route-7 and changes the structure and the balance.

Cause
=====

A probe on the global route's database of top-route-7 walked back from the
latest register of each group (slow corner, global route parasitics):

* a column tap drove the wires to five or six leaf drivers, each at the
  centre of its group, and took 0.92 ns with a slew of 0.92 to 0.96 ns at
  their inputs; the first delay buffer behind it then took 0.5 ns, the
  others 0.19 ns each;
* the clkbuf_8 leaf drivers took 0.47 to 0.90 ns and the upper cluster
  buffers (clkbuf_8) up to 0.67 ns;
* the SRAM leaves stood by their taps, so that ``clock_leaf_bram1`` drove
  the whole wire to the SRAM and its diodes (1.08 ns, slew 1.27 ns).

Group means on the tree stage's estimate were 5.12 to 5.35 ns; on the
global route 5.84 to 7.02 ns, the partitions' clock pins 3.54 ns (5.70 ns
with their own insertion).

Changes
=======

* ``clock_structure.tcl``: a branch buffer (clkbuf_16) beside the tap for
  each group drives the wire to the group's leaf driver, so that a tap
  drives only short wires; every leaf driver, SRAM groups included, stands
  at the centre of its sinks; leaf drivers and the upper cluster buffers
  are clkbuf_16.
* ``clock_balance.tcl`` and ``clock_rebalance.tcl``: in a session of its own
  before the global route stage, the design is routed globally, each
  group's mean register arrival at the slow corner is read on the global
  route's parasitics, and delay buffers come out of (or go into) the chain
  in front of its leaf driver until the group lies at the partitions' mean
  plus its planned offset (south band and south gates +0.1 ns, weight SRAMs
  -0.1 ns; a step of 0.19 ns, a tolerance of 0.1 ns). In the global route
  stage's own session the changed nets stopped the repair (EST-0104), and
  the resizer's ``remove_buffers`` crashed in the global router's
  ``removeNet``, so the changes are made in the database and written out.
* ``grt_layers.tcl`` holds the layer settings that both sessions use.

Figures
=======

.. list-table:: Clock groups at the slow corner (ns)
   :header-rows: 1

   * - step
     - top's groups, min to max of group means
     - sinks, min to max
     - partitions
   * - top-route-7, global route
     - 5.84 to 7.02
     - to 7.26
     - 5.70
   * - top-route-8, first global route, before the balance
     - 5.59 to 6.40
     - 5.58 to 6.55
     - 5.58 to 5.59
   * - top-route-8, final global route, after the balance (72 delay buffers out)
     - 5.50 to 6.30
     - 5.42 to 6.38
     - 5.69 to 5.70

After the balance every group mean lies within 0.3 ns of the partitions'
except ``gate0`` (6.30 ns), a hit capture clock gate with no delay buffer
left to take out. The tables are ``reports/grt.clock_groups_first.tsv`` and
``reports/grt.clock_groups.tsv`` of the run.

The detailed route took 41 minutes (two antenna rounds: 181 and 38 nets).

Repair after routing
====================

The repair stage ran on the final views of the partition (slice-route-9,
see slice-signoff-2), in two rounds: the second reads the first's own
extraction and runs only when the first leaves a miss. Tie cells now stay
free in its legalization (a trial of round 2 had stopped on a diode beside
``u_slice3_44``, DPL-0033).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
     - slew / capacitance pins over
   * - extracted route
     - -1.375 ns
     - -0.201 ns
     -
   * - after round 1 (636 nets routed again, antenna rounds 31 and 10 nets)
     - -1.152 ns
     - +0.045 ns
     - 177 / 12
   * - after round 2 (48 nets routed again, antenna rounds 7 and 3 nets)
     - -1.144 ns
     - +0.055 ns
     - 148 / 5

The setup miss is one output path, ``ro_data_o[10]`` (top-signoff-3 gives
the cause). Sign-off of the result: top-signoff-3; flat timing and the clock
report: flat-timing-3.
