==================================================
top-crossings-1: reset crossings on the placed top
==================================================

We ran the sign-off tool's ``structure`` and ``crossings`` checks alone on the placed top (run ``top-place-2``'s database, commit ``63aaf52``) to see how the two reset pins enter the design, since the specification now synchronizes each reset on assertion as well as release (review case R13)::

    signoff run signoff/lipari_clct.toml --only crossings,structure -j 2 --out build/signoff_me/top_cross

The crossing table shows that each raw reset pin reaches exactly one flop, the first stage of its own synchronizer, and nothing else in functional mode::

    func  core_rst_n  asynchronous  u_core_reset.stage1  core_clk  synchroniser/core_rst_n
    func  reg_rst_n   asynchronous  u_reg_reset.stage1   core_clk  synchroniser/core_rst_n

So no flop can see a reset assert between clock edges, and the half-reset request of R13 cannot arise. ``reg_clk`` is listed as ``core_clk`` because the configuration declares the two clocks related.

Both checks failed on other items, which stay open for the first full pass:

.. list-table::
   :header-rows: 1

   * - check
     - item
     - cause
   * - structure
     - ``s_axi_bresp[0]``, ``s_axi_rresp[0]`` constant
     - the slave answers only OKAY (00) and SLVERR (10), so bit 0 is always 0; needs an ``[[allow]]`` entry with that reason
   * - structure
     - ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]`` unread
     - the interface ignores address bits 1:0; needs an ``[[allow]]`` entry
   * - crossings
     - ``u_slice*.scan_out`` to ``scan_out`` unlisted
     - the partitions' scan outputs have no arcs in their abstract until the chains are stitched
   * - crossings
     - ``other/core_rst_n`` matches nothing
     - the shift-mode entry is not searched, since shift mode only shifts chains

The shift-mode and scan items are expected to change once the chains are stitched, so no entry was added yet.
