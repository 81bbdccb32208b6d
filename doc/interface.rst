=====================
Lipari-CLCT interface
=====================

This document gives what is seen at the ports and registers of ``lipari_clct`` and its partition ``clct_slice``. Data formats (link bits, candidate words, readout words) are defined in the Lipari-CLCT specification.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``hits_i``
     - in
     - 480
     - ``core_clk``
     - south, link 0 at the west
     - comparator hits, link format
   * - ``cand_o``
     - out
     - 32
     - ``core_clk``
     - south, after the hits
     - chamber best two, word 0 then word 1 of each crossing
   * - ``ro_data_o``, ``ro_valid_o``
     - out
     - 32, 1
     - ``core_clk``
     - south, after ``cand_o``
     - readout words
   * - ``l1a_i``, ``bc0_i``
     - in
     - 1, 1
     - ``core_clk``
     - south, east end
     - Level-1 accept, crossing zero
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 16, 1, 1
     - ``reg_clk``
     - west
     - write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``reg_clk``
     - west
     - write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``reg_clk``
     - west
     - write response
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 16, 1, 1
     - ``reg_clk``
     - west
     - read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``reg_clk``
     - west
     - read data
   * - ``core_clk``, ``reg_clk``
     - in
     - 1, 1
     -
     - west
     - 80.16 MHz and 40.08 MHz, phase aligned
   * - ``core_rst_n``, ``reg_rst_n``
     - in
     - 1, 1
     - asynchronous
     - west
     - active-low resets, one per clock domain
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - west
     - scan shift enable, test mode (reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     -
     - west
     - chains 0 to 7 pass through the partitions (partition ``i`` has chains ``2i`` and ``2i+1``), chains 8 to 10 hold the top's ``core_clk`` flops and chain 11 its ``reg_clk`` flops

The south edge carries its pins in the link block's order: ``hits_i[0]`` to ``hits_i[479]`` from west to east, then ``cand_o[0]`` to ``cand_o[31]``, ``ro_data_o[0]`` to ``ro_data_o[31]``, ``ro_valid_o``, ``l1a_i`` and ``bc0_i``.

Partition ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``hits_i``
     - in
     - 300
     - south, in strip order
     - stretched window, bit ``50l + k`` is layer ``l``, half-strip ``40i - 5 + k``
   * - ``frame_i``
     - in
     - 1
     - south
     - high in the cycle in which a new window is presented
   * - ``cfg_min_layers_i``
     - in
     - 3
     - south
     - layer threshold
   * - ``cfg_tmpl_en_i``
     - in
     - ``N_TEMPLATES``
     - south
     - template enables
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, registered in the top
   * - ``cand_o``
     - out
     - 40
     - north
     - best then second candidate
   * - ``core_clk``
     - in
     - 1
     - north, middle
     -
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - west
     - declared in the RTL, ``scan_out`` tied low until the flow stitches the chains

Register map
============

All registers are 32 bits wide and live in ``axi_regs`` on ``reg_clk``. Address bits 1:0 are ignored. Unused bits read as zero and ignore writes. Byte strobes apply to the plain registers byte by byte.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C43_0100
     - identification and version
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - bit 0 ``run``
   * - 0x0008
     - ``LATENCY``
     - RW
     - 0x0000_0064
     - bits 7:0 ``L``, 8 to 212 crossings (reset 100)
   * - 0x000C
     - ``STRETCH``
     - RW
     - 0x0000_0002
     - bits 2:0 window minus one (reset: window of 3 crossings)
   * - 0x0010
     - ``TRIGGER``
     - RW
     - 0x0000_xx04
     - bits 2:0 ``min_layers`` (reset 4), bits ``8 + N_TEMPLATES - 1``:8 ``tmpl_en`` (reset all ones)
   * - 0x0014
     - ``GHOST``
     - RW
     - 0x0000_0010
     - bits 7:0 ``distance`` in eighths of a half-strip (reset 16, two half-strips)
   * - 0x0018
     - ``STATUS``
     - RO
     - 
     - bit 0 ``phase_known``, bit 1 ``run_active``, bit 2 core in reset, bits 7:4 L1A queue occupancy (0 to 8)
   * - 0x001C
     - ``BC0_ERRORS``
     - RO
     - 0
     - bits 15:0, saturating, cleared by the core reset
   * - 0x0020
     - ``L1A_ACCEPTED``
     - RO
     - 0
     - bits 15:0, saturating, cleared by the core reset
   * - 0x0024
     - ``L1A_DROPPED``
     - RO
     - 0
     - bits 15:0, saturating, cleared by the core reset
   * - 0x0028
     - ``CROSSING``
     - RO
     - 0
     - bits 11:0 crossing number of the data in the input register
   * - 0x002C
     - ``CONFIG``
     - RO
     - 
     - bits 3:0 ``N_TEMPLATES``
   * - 0x2000 + 0x800 i + 4 a
     - ``WEIGHT[i][a]``
     - RW, full words only
     - not reset
     - weight SRAM ``i`` (0 to 3), word ``a`` (0 to 511)

Responses
=========

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - read or write of a plain register
     - OKAY
   * - write to a read-only register
     - SLVERR, no effect
   * - write of ``LATENCY`` whose new ``L`` lies outside 8 to 212
     - SLVERR, ``L`` unchanged
   * - write of ``LATENCY`` with ``s_axi_wstrb[0]`` clear
     - OKAY, ``L`` unchanged
   * - weight write with ``s_axi_wstrb`` other than 4'b1111
     - SLVERR, word unchanged
   * - weight access cut off by a core reset, whether or not it had reached the core
     - SLVERR (a write may or may not have reached the word; a read returns 0)
   * - any access to an unmapped address
     - SLVERR, read data 0

Ordering and collisions
=======================

* The slave takes one write (address and data together) and one read at a time. ``s_axi_awready`` and ``s_axi_wready`` are registered and rise together, one ``reg_clk`` cycle after both valids are high, when no write response is waiting. ``s_axi_arready`` is registered in the same way. A plain register access is answered in the second ``reg_clk`` cycle after its handshake: a handshake in cycle n gives ``s_axi_bvalid`` or ``s_axi_rvalid`` from cycle n+2. ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high until taken.
* A read and a write of the same plain register accepted in the same cycle: the read returns the value from before the write.
* Weight accesses go to the core one at a time. A read and a write accepted in the same cycle are served write first, so a read of the same word returns the new value.
* A weight write and a lookup of the same word in the same core cycle: the lookup returns the new word (bypass).
* An L1A that finds the queue full is dropped and counted. The readout is not disturbed.
* ``LATENCY`` at 8 or at 212 is accepted and served like any other value.
* ``bc0_i`` in the wrong phase, early or late: counted in ``BC0_ERRORS`` and the phase and crossing number realign to it. Missing: counted, no realignment.
* A configuration register written while frames run takes effect in the core from the core cycle after the one in which its ``s_axi_bvalid`` rises. A crossing in flight may see the old value in earlier stages and the new one in later stages.

Resets
======

* While ``reg_rst_n`` is in effect every AXI ready and valid output is low, so no transfer is accepted. After it ends the registers hold their reset values, ``run`` is clear, and the core carries on with these values.
* While ``core_rst_n`` is in effect hits and L1As are ignored, ``cand_o`` and ``ro_*`` are zero, and a weight access is not accepted: its address handshake waits until the core reset has ended. A weight access in progress when the core reset asserts ends with SLVERR. Plain registers stay accessible.
* After a core reset ``phase_known`` is clear until the next ``bc0_i`` edge, and ``run_active`` needs both ``phase_known`` and ``run``. Until then candidate words are invalid and L1As are ignored (not counted).
* An access may start in the first ``reg_clk`` cycle after either reset pin rises. Where that reset blocks the access, its handshake waits until the synchronized reset has ended.
* Minimum lengths: ``core_rst_n`` low for 4 ``core_clk`` cycles, ``reg_rst_n`` low for 3 ``reg_clk`` cycles. A shorter pulse may be missed or may reset part of the logic.
