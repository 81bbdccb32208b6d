=====================================================================
top-route-9: readout output registers placed at their pins
=====================================================================

The top's one setup miss, ``ro_data_o[10]`` (-1.114 ns in top-signoff-3 to
top-signoff-5), ran from a readout register in band A of column 1 through
ten repair buffers that legalization had put between y 35 and 770 um on the
way to the south-east pin. Moving the registers in the repair stage, after
routing, did not give a usable layout (top-eco-trial, top-eco-8). This run
moves them where the architecture puts them, at placement.

Change
======

``flow/lipari_clct/output_registers.tcl`` is now sourced by the place stage
after global placement, before repair, scan stitching and legalization. Each
of the 33 registers of ``ro_data_o`` and ``ro_valid_o`` (their outputs feed
only the port buffer and, until the chains are stitched, their own scan
input) moves with its port buffer to its pin in the east margin, and its
data input gets a ``buf_4`` where band A meets the east margin (y 742.6 um),
so that the long data wire runs along band A and down the east margin, with
the whole clock cycle for it instead of the output budget. A first version
counted the register's own scan input as a second load and kept all 33
registers where they were; it was stopped at the end of placement. The
repair stage no longer moves registers or buffers (the register move and the
channel buffers of top-eco-trial are gone), and is otherwise the version of
top-route-8 (two rounds, the whole top routed again from its guides).

Run
===

Trial P: the committed scripts of ec75675, run by ``make`` at eight threads
in a worktree of their own, beside the partition's repair stage, from the
synthesized netlist, floorplan and grid of the main build, with the
partition's plan views (``abstract_r3``) up to the route and the views of
slice-route-11 for the repair. The results were copied into the main build,
whose stage stamps for placement to route match the worktree's.

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-8
     - top-route-9
   * - placement, slow corner (ideal clocks)
     - +0.577 ns
     - +0.570 ns (hold -1.057 ns before the tree)
   * - global route after repair
     - -0.185 ns, hold -0.049 ns
     - +0.420 ns, hold -0.100 ns
   * - detailed route
     - 41 min, antenna rounds of 181 and 38 nets
     - 2,462 s, antenna rounds of 184 and 31 nets, 9 nets and 10 markers left
   * - repair round 1 (extracted route: -0.211 ns, hold -0.102 ns)
     - -1.152 ns, hold +0.045 ns, 177 slew / 12 capacitance pins
     - -0.005 ns, hold +0.034 ns, 116 slew / 15 capacitance pins; 483 nets
       routed again, antenna rounds of 37 and 6 nets, 0 markers
   * - repair round 2
     - -1.144 ns, hold +0.055 ns, 148 slew / 5 capacitance pins
     - +0.039 ns, hold +0.049 ns, 77 slew / 5 capacitance pins; 65 nets
       routed again, antenna rounds of 2 and 0 nets, 0 markers

The repair stage took 1,800 s for both rounds. The figures of the repair are
the stage's own, on its extraction at the maximum RC rules; sign-off's are in
top-signoff-6.

The worst slew left is on the AXI register write data (``wire19290`` driving
``u_axi_regs/request_data_o[9]`` and its diodes, 3.48 ns), then
``cand_o`` output ports (1.25 to 1.29 ns against 1.0 ns).

Trial top-eco-9: repair buffers sized for their wires
====================================================

The worst slew that top-signoff-6 left is on nets that the repair stage's
rounds made: their nets are not in the extraction that a round reads, so
their buffers were sized as if they drove no wire (``wire19290``, a
``clkbuf_1`` 680 um from its loads). A trial version of the repair stage
turns every new buffer (``buf_1`` to ``buf_4``, ``clkbuf_1`` to
``clkbuf_4``) whose output net spans more than 200 um into a ``buf_8``,
before setup and hold repair. It ran by ``make top-eco`` in the worktree of
trial P on the same routed top, beside the sign-off, CI and flat-timing runs.

.. list-table:: On the stage's own extraction
   :header-rows: 1

   * - round
     - committed stage (top-route-9)
     - trial (top-eco-9)
   * - 1
     - -0.005 ns, hold +0.034 ns, 116 slew / 15 capacitance pins
     - 14 buffers made buf_8; -0.010 ns, hold +0.043 ns, 56 slew / 4
       capacitance pins; antenna rounds of 37 and 11 nets
   * - 2
     - +0.039 ns, hold +0.049 ns, 77 slew / 5 capacitance pins, 0 antenna
       nets
     - 1 buffer made buf_8; +0.040 ns, hold +0.051 ns, 53 slew / 4
       capacitance pins (worst 1.61 ns at ``wire16055/A``), 1 net left over
       the antenna ratio after its second antenna round

The trial halves the worst slew and removes 24 slew pins, but leaves one
antenna net, and it was not signed off. It is not committed: the committed
repair stage is the one that made top-signoff-6. The remaining slew pins
are mostly inputs of older repair buffers (``wire16055``, ``wire16576``) and
``cand_o`` output ports (1.25 to 1.29 ns against 1.0 ns).
