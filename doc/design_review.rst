=============
Design review
=============

The plan of Lipari-CLCT was reviewed against the statement of work before any design work, by working concrete cases through it: ordinary operation, limits and mode changes, and the area, timing, clock and power budgets. Each fault that could be shown with a failing case is listed below with the fix that the specification now holds and the test or run that covers it. A row stays open until its test or run exists and passes. The status column names the run that last showed it. The release run ``release-1`` (release 1.0) ran every bench run named below again, on the RTL and on the final netlists of both levels, and each passed.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 24 22 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - ``L`` = 250 and L1As on 8 to 11 consecutive crossings: the last request waits 63 to 72 cycles and reads slots that crossing ``c + 256`` has already rewritten. ``L`` of 6 or less reads a slot not yet written.
     - high
     - The buffer depth covers the latency plus the longest queue wait of 36 crossings, so ``L`` is accepted from 8 to 212 and other values are refused with SLVERR.
     - bench run ``l1a_limits``: bursts that fill the queue at ``L`` = 212 and 8, one more L1A dropped and counted, writes of 0, 7, 213 and 255 refused
     - passes (bench run ``l1a_limits``)
   * - R2
     - The buffer slot was taken from the orbit counter. With ``L`` = 100 an L1A at crossing 20 reads the slot of crossing 3504 instead of 3484, because 3564 is not a multiple of 256.
     - high
     - A free-running frame count gives the slot. The queue stores the slot, and the header carries ``(c - L) mod 3564``.
     - bench run ``orbit``: L1As in the first ``L`` crossings of an orbit, across several orbit wraps, and after a core reset with ``L`` reaching frames never written
     - passes (bench run ``orbit``)
   * - R3
     - A register reset after an even number of configuration writes left the core's copy unchanged. A core reset during a weight write cleared the acknowledge, so AXI answered OKAY for a write that never happened.
     - high
     - The core re-registers the configuration every cycle. Either reset clears both ends of a weight access, and a cut-off access answers SLVERR. All flops take their domain's synchronized reset synchronously.
     - bench run ``resets``: each reset alone and both together, in every cycle of a weight write and read, an access in the first cycle after each reset, weights read back; a weight access that a core reset cuts off, judged from the pins, must answer SLVERR (12 such accesses); ``make test-bench-fault`` runs ``resets`` on a copy of the RTL whose register slave answers such a write OKAY once the reset ends
     - passes (bench run ``resets``); the bench fails on the faulty copy, as required (6 writes)
   * - R4
     - After a core reset the phase restarts at A and is wrong half the time until the next bc0, so a six-layer track is split into two three-layer candidates. Weights are unknown until loaded.
     - high
     - Candidate words, buffer contents and L1A acceptance wait for ``phase_known`` and ``run``, both readable in ``STATUS``.
     - bench run ``bc0`` (core reset released in each phase), four-state reset simulation with no X on any control output
     - passes (bench run ``bc0``, four-state reset check)
   * - R5
     - A partial-strobe weight write in the cycle of a lookup of the same word: the bypass would need old bytes that only the colliding read can give.
     - high
     - Weight windows take only full-word writes. Others answer SLVERR.
     - bench run ``axi``: partial-strobe write refused, full-word write during lookups of the same word returns the new word
     - passes (bench run ``axi``)
   * - R6
     - A straight six-layer track at half-strip 40 scores six layers at keys 40 and 41, which outrank a second five-layer track at key 60. Both fit to 40.0 and the track at 60 is lost.
     - high
     - ``ghost_filter`` drops a key when a better key within two half-strips of the same partition exists, before ``best_two``. Pairs across partitions stay with ``ghost_sort``.
     - bench run ``boundaries``: two tracks in one partition, tracks across each partition boundary
     - passes (bench run ``boundaries``)
   * - R7
     - Counted pin cycle to pin cycle the old table gave 18 cycles, with no spare, and its stage budget was about 1 ns too generous. A compare tree for the best two of 20 needs about 13 ns.
     - high
     - The stretched-frame register and the separate output stage were dropped (17 cycles). The stage budget is 10 ns, and the best two are found by all-pairs ranking.
     - bench figure ``latency_cycles`` (at most 18); placed timing at the slow corner with scan, gates, OCV and uncertainty
     - latency 17 (bench run ``workload``), placed slack +0.054 ns (``slice-place-5``) and +1.177 ns (``top-place-2``)
   * - R8
     - The second of 40 was picked after its half had been overwritten by the next crossing, so key 12 of crossing ``c`` was replaced by key 3 of crossing ``c + 1``. The transport register in ``ghost_sort`` held the best words for one cycle only.
     - medium
     - Best and second are chosen together into a two-word output register, and ``ghost_sort`` has a collect register for all eight words.
     - bench run ``back_to_back``: consecutive crossings whose candidates differ
     - passes (bench run ``back_to_back``)
   * - R9
     - 3,400 to 3,900 scan flops plus about 7,000 gates fill a 70 um south band to 75 to 87% before buffers, taps and the trunk.
     - medium
     - The south band is sized from the trial's cell area at about 50%, and the die from the trial.
     - placed utilization per band from the trial placement, cell count at the first synthesis
     - south band at 47.2% of its rows with scan chains stitched (``top-place-3``), 46.3% in the first pass (``top-cts-1``)
   * - R10
     - At a 705 um column pitch the gap between SRAMs is 22 um (about 70 tracks) against about 66 nets, and in FS the lookup address pins lie 320 to 416 um from band A.
     - medium
     - Gaps of at least 60 um, corrected pin facts, a track budget for each gap and band before the orientation is final.
     - global route of the top with no overflow; floorplan check of gap widths and macro orientation in CI
     - gaps of 177.6 um and orientations held by the floorplan check and ``make check-channels``; the top's global route has no overflow once band B was widened to 142.36 um and ``ghost_sort`` moved to the east margin (``top-route-3``), and its detailed route ends with no marker (``top-route-5``)
   * - R11
     - With the top's flops at the partitions' mean arrival, a partition input register late by 0.24 ns at the fast corner needs about two delay cells on each of 1,200 nets, about 21,000 um2 against the 8% limit.
     - medium
     - Planned arrival offsets: south band flops about 0.1 ns after the partition input registers, SRAM clock pins about 0.1 ns before the partition output registers, within the 0.7 ns skew.
     - flat clock report and hold-buffer area after the first full pass
     - tree built with the offsets (``top-cts-3``): group means within 0.08 ns of plan. In the release run ``release-1`` flat hold across both levels is met (+0.038 ns at the fast corner), hold buffers are 1.67% of the routed top's cell area and 1.01% of the partition's (``make check-targets``), and the flat clock report misses: 2.040 ns of skew over all sinks at the slow corner and 6.207 ns of insertion at the top's own ``core_clk`` registers, with the partitions' registers at 5.252 to 5.510 ns; open, as the README's Status section lists

Checked by the review and found sound: the link bit mapping and the 300-bit windows, one frame per crossing through every unit, the weight address width at 8 templates, the SRAM read path into a flop (about 4.9 ns spare), clock insertion (about 4 to 4.5 ns), the IR budget on a met5 grid fed from the edge, and pin counts on each edge. No finding eased a requirement.

Later cases
===========

A second reading of the plan found three more cases. Each is given with what the design now does.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R12
     - With ``L`` = 100 and more than 256 frames run, ``run`` is cleared at crossing 1000 and set again at 1050. Buffer writes had stopped while the slot count went on, so an L1A at 1120 requesting crossing 1020 read the words of crossing 764 under the new header. Tests that start from a core reset pass.
     - high
     - The buffer is written in every frame once the phase is known, with zero words while ``run_active`` is clear. The count of frames since the core reset still marks frames never written.
     - bench run ``run_toggle``
     - passes (bench run ``run_toggle``)
   * - R13
     - A reset that asserts between clock edges reaches a request flag and its address bits inside their setup window: the flag loads while address bit 8 does not, and the core writes weight 0x0FF for 0x1FF with no error. STA does not time an asynchronous assertion and a zero-delay simulation resets all bits together.
     - high
     - Each domain's reset is synchronized on assertion as well as release, and every flop takes it synchronously, so a reset takes effect at a clock edge. The minimum reset lengths include the two synchronizer cycles.
     - sign-off check ``crossings`` (each reset pin reaches only its synchronizer's first stage), reset-to-flop paths timed as synchronous paths in ``slack``
     - each reset pin reaches only its synchronizer (``top-crossings-1``); the partition's full sign-off passes ``crossings`` and ``slack`` (``slice-route-3``); the top's first full sign-off (``top-signoff-1``) failed ``crossings`` only on a shift-mode entry that matched nothing, and passes once it was removed
   * - R14
     - With a minimum input delay of 0.0 ns counted from the clock at the port, hit capture flops clocked about 4 ns later need about 4 ns of delay on each of 480 paths, about 30,000 um2 of delay cells against the 8% limit.
     - medium
     - Port budgets count from the mean clock arrival at the registers, not from the port, so the tree's insertion does not appear in the hold requirement. Only a capture flop's offset from the mean does, which the clock plan keeps to about 0.1 ns, so the hold need is about one small buffer per pin. Falling-edge capture was not needed.
     - hold slack at ``hits_i`` at the fast corner and hold-buffer area after the clock tree is built
     - after the tree the top has no hold miss at the fast corner on placement parasitics (+0.024 ns worst, ``top-cts-3``). In the release run ``release-1`` the routed top has no hold miss on its extracted parasitics (+0.038 ns worst, fast corner), flat hold across both levels is met in both modes, and hold buffers are 1.67% of the top's cell area

Findings from the first full pass
=================================

Reading the first full pass (RTL frozen at 5b40f1c) gave six more findings. Each is covered by a run recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - The partition's detailed route began at 47,482 markers, mostly met1 shorts at cell pins, and took 36 iterations and over four hours, and every later router call began again from thousands of markers. The global route had put 72,393 of its demand on met1 and left met3 and met4 half empty.
     - high
     - The global route holds met1 to half its tracks and offers met3 and met4 whole (0.5, 0.2, 0.0, 0.0), repairs before and again after the diodes with margins of 30% on slew and capacitance and 0.35 ns on setup, holding every net to 24 loads and every wire to 600 um, and the router is called once. The global placer leaves 70% of the sites over the region where the nets between the key matchers, the ghost filter and the best-two sort cross (a partial blockage, taken away before legalization). The repair stage routes the changed nets alone first (every other net keeps its wires and loses its guides, since the router routes every net that has one), then every net from the same session.
     - the partition's route, repair stage and sign-off (``slice-route-7`` to ``slice-route-11``, ``slice-eco-2`` to ``slice-eco-7``, ``slice-signoff-3``, ``slice-signoff-4``), and the clean runs of ``make signoff`` (``clean-signoff-1``, ``clean-signoff-2``), and the release run (``release-1``)
     - closed for the route: one router call to zero markers (iteration 16 in 75 minutes at eight threads, ``slice-route-10``; iteration 22 in 107 minutes with another run beside it, ``slice-route-11``), and sign-off passes routing, DRC, LVS and, on slice-route-11, slack (+0.137 ns setup, +0.070 ns hold, ``slice-signoff-4``). Open: the repair stage's route does not end clean after five ways (slice-eco-3 to slice-eco-8). Probes of ``slice-eco-8`` found that about 50 of the router's markers lie between wires that it keeps (clock spacing, port pins) and had been counted as the stage's own, and that ``repair_antennas`` and the incremental global route take the wires of nets that the stage did not list; with both fixed, routing the changed nets still stands at 213 markers on routed nets (met1 shorts in the lower best-two sort) after three passes, so the routed partition stands with 26 slew and 3 capacitance pins and 74 antenna nets open. The first whole ``make signoff`` from a clean checkout (``clean-signoff-1``) reproduced slice-route-11 line for line, its route taking 129 minutes with the top's stages beside it and the repair stage 89 minutes before it fell back; the run took 5 h 29 min against five hours. The repair stage now stops its passes when a pass leaves more than half as many nets to route again as it routed; on the same partition it stopped after the first pass and fell back in 30 minutes (``top-route-10``). The second whole ``make signoff`` from a clean checkout (``clean-signoff-2``, commit 37f6dea) took 3 h 17 min at eight threads and two make jobs, within five hours: the partition's route 104 minutes with the top's stages beside it and its repair stage 18 minutes before it fell back, with the same figures as slice-route-11. The release run of ``make signoff`` (``release-1``, commit df368ae) took 2 h 53 min alone on the machine, the partition's route 90 minutes with the same markers at every iteration and its repair stage falling back as before, with the same figures
   * - F2
     - The top's clock missed skew (1.312 ns), insertion (6.322 ns) and clock-pin slew (271.7 ps): single-net trunks, 29 of 35 leaf nets without leaf buffers, groups matched by delay-buffer chains.
     - high
     - Balanced trunks along each band (hub, halves, taps), a tap of its own for each partition pin, leaf trees built by median splits with a buffer per cluster, gates at the strongest drive with a strong buffer after them.
     - clock groups at the tree stage and on the global route, and the flat clock report (``top-route-7``, ``top-route-8``, ``flat-timing-9``); port register skew at sign-off (``top-signoff-8``), and the release run (``release-1``)
     - open: a branch buffer beside each tap, leaf drivers at their sinks' centre with the strongest drive, and a balance on the first global route's parasitics (``top-route-8``) brought the top's own registers to a mean of 5.79 ns against the partitions' 5.66 ns and the worst insertion from 6.687 to 6.370 ns; clock-pin slew and port register skew pass (``top-signoff-3``). Skew over all sinks is 1.594 ns: the SRAM pins and reg_clk registers come out 0.2 to 0.9 ns early on extracted parasitics, and one hit capture gate late (``flat-timing-3``; unchanged in ``flat-timing-4`` and ``flat-timing-5`` on the partitions of slice-route-10 and slice-route-11). On the new placement of ``top-route-9``, built and balanced with the same structure, the worst insertion is 6.126 ns and skew over all sinks 1.375 ns (SRAM pins from 4.751 ns, the top's own core_clk registers 5.185 to 6.126 ns, ``flat-timing-6``); in the clean run of ``make signoff`` the worst insertion is 6.117 ns and skew 1.453 ns (SRAM pins from 4.663 ns, ``clean-signoff-1``); on the placement with the channels kept free the reg_clk registers come earlier (4.236 ns, ``flat-timing-7``), and on the placement of ``clean-signoff-2`` the worst insertion is 6.207 ns and skew 2.040 ns at the slow corner and 0.743 ns at the fast one (``flat-timing-9``, top-eco-10). The top's reg_clk port registers missed their skew bar there by one register, the last flop of scan chain 11 under the AXI register file's clock gate (0.816 ns against 0.7485 ns, ``top-eco-9``); the repair stage now moves its clock pin up one cluster buffer, and the port skew is 0.515 ns (``top-signoff-8``). The release run repeats these figures: insertion 6.207 ns and skew 2.040 ns slow and 0.743 ns fast, port skew 0.515 ns (``release-1``). The clock report's rows by region (``flat-timing-10``, on the sign-off runs of a clean rebuild equal to ``release-1``) put the latest core_clk registers in the south band and the east margin (6.207 ns in both), while band B's reach 5.423 ns at most
   * - F3
     - Flat setup missed by 0.875 ns on the configuration paths: synthesis had merged the four copies of the configuration registers, 2 mm from the far partition. Hold missed by 0.035 ns at ``s_axi_arvalid``.
     - high
     - The copies are kept by a synthesis attribute and placed beside each partition's pins; every port has a buffer.
     - routed flat timing (``top-route-7``, ``flat-timing-9``) and the top's sign-off (``top-signoff-8``), and the release run (``release-1``)
     - closed for the configuration paths (+2.24 ns flat at the worst instance, ``flat-timing-3``) and for hold (+0.147 ns slow, +0.045 ns fast, ``flat-timing-3``); the last setup miss, ``ro_data_o[10]`` (-1.114 ns at the top, ``top-signoff-5``), is gone since the readout registers stand at their pins from placement on (``top-route-9``); flat setup +0.033 ns and hold +0.159 ns (slow) and +0.020 ns (fast) in both modes (``flat-timing-6``). Open again: in the clean run of ``make signoff`` the readout path ``u_l1_buffer/step4_q[2]`` to ``ro_data_o[8]`` misses setup by 0.056 ns at the top and flat (4.3 ns in ten wire buffers to the east margin; hold met, ``clean-signoff-1``). The top's global route now repairs setup to a 0.4 ns margin, the slack that the route and repair stage took from that path, and the top meets setup at +0.052 ns (``top-route-10``) and with the channels kept free and the ghost sort mapped by rank (``top-route-11``). Moving the readout multiplexer into the east margin was tried and not kept (615 mm more wire, ``top-place-trial4``). Found on the way: the ghost sort's move into the east margin by the extremes of its placed arrangement cost over 2 ns on its paths when the global placement changed (``top-place-trial5``); it is now mapped by rank. In ``clean-signoff-2`` the readout register ``ro_data_o[8]`` missed by 0.070 ns because the repair stage's fanout bound counted 40 antenna diodes on its data net and put two fanout buffers before it; without the bound the top meets setup at +0.061 ns and hold at +0.033 ns, flat as well (``top-eco-9``, ``flat-timing-8``), and +0.057 ns and +0.038 ns with the moved clock pin (``top-signoff-8``, ``flat-timing-9``). The release run repeats them: setup +0.057 ns, hold +0.038 ns fast, at the top and flat (``release-1``)
   * - F4
     - The top's repair after routing rerouted ``u_slice3/hits_i[78]`` from 517 to 2,965 um (4.31 ns slew), and the top had 209 slew and 11 capacitance misses.
     - medium
     - The repair stage swaps delay cells that electrical repair had taken as fanout buffers for real buffers, and runs a second round on its own extraction. Cause found in ``top-route-8``: repair places buffers of a net that crosses the partition row on the straight line across the partitions, and legalization moves them into the channels and bands hundreds of um away, so the net zigzags (``ro_data_o[10]``: ten buffers between y 35 and 770 um). The readout registers are placed at their pins in the east margin from placement on, as the architecture plans, with a buffer where band A meets the margin on each data input (``top-route-9``); moving buffers into the channels after routing was tried and not kept (``top-eco-trial``).
     - the top's electrical check after repair (``top-route-7``, ``top-route-8``, ``top-eco-trial``, ``top-route-9``, ``top-signoff-6``, ``clean-signoff-2``, ``top-signoff-8``, ``release-1``)
     - open, narrowed: the readout registers now move to their pins at placement (``top-route-9``), which closed ``ro_data_o[10]`` (top slack +0.033 ns, ``top-signoff-6``), and the repair stage no longer moves registers or buffers after routing (the versions of ``top-eco-trial`` and ``top-eco-8`` are recorded and were not kept). The top's electrical misses fell from 148 slew and 5 capacitance pins to 77 and 5 (``top-signoff-6``); the worst are AXI write data nets whose repair buffers the rounds made for nets that are not in the extraction they read (``wire19290``, a ``clkbuf_1`` 680 um from its loads, 3.478 ns), and nets that cross the partition row still zigzag through the channels. In the clean run of ``make signoff`` (``clean-signoff-1``), whose top was placed and routed on the partition's views after its clock tree, the top has 102 slew and 7 capacitance pins over (worst 5.545 ns at ``u_slice2/hits_i[138]``) and misses setup by 0.056 ns on the readout path to ``ro_data_o[8]``. Keeping the channels between partitions free of cells (soft blockages) removed the long partition input nets from cells there: 54 slew pins, worst 1.581 ns, and one capacitance pin (an SRAM output, 29.18 fF against 27.56 fF) in ``top-route-11``, against 134 and 8 (worst 5.802 ns) in ``top-route-10``. Five readout outputs had reached their pins without a port buffer (``ro_data_o[18]``, ``[19]``, ``[23]`` to ``[25]``): the timing-driven placement's own repair removes buffers, port buffers among them, and the placement now puts a buffer back on every port left without one (43 outputs at that step in ``clean-signoff-2``, whose sign-off passes ``port_buffers``). On that placement the top has 94 slew pins over 1 ns (worst 2.395 ns at an SRAM address pin) and 4 capacitance pins (``top-signoff-8``); the worst are long nets in band B routed mostly on met1 and met2 with about four times the wire of a straight route, which the repair sizes with the average wire resistance and capacitance. The release run has the same 94 slew and 4 capacitance pins (``release-1``) (open)
   * - F5
     - The top's second global route ran for over two hours without a log line (``top-route-6``).
     - medium
     - Both global routes stop after 30 congestion iterations and leave the last spot to the detailed router, and every stage has a time limit that stops it with a message.
     - the top's global route stage (``top-route-7``)
     - closed: both global routes ended, in 12.5 minutes for the whole stage, with 245 overflow edges left to the detailed router, which routed to 7 markers (``top-route-7``)
   * - F6
     - The README's partition timing came from a route stopped at 19,413 markers, and its size rows gave the ceilings rather than the sign-off bar.
     - low
     - The README names the run of every figure, states the bar (1.5 times the ceilings: 48,000 and 42,000 cells) and the top's synthesized count (41,599 as the size check counts them at ``top-signoff-2``, 401 under its bar).
     - README
     - closed
