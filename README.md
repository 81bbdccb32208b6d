# Lipari-CLCT

Lipari-CLCT is the cathode segment trigger core of a CSC chamber motherboard ASIC. Every bunch crossing it takes six layers by 160 half-strips of comparator hits from five links, stretches them, scores every key half-strip against a set of templates in four hardened partitions (`clct_slice`), fits the position of each partition's best two candidates with layer weights held in SRAM, cancels ghosts across partitions, sends the chamber's best two candidates, and buffers all candidates for 256 crossings until a Level-1 accept reads them out. It is built in sky130 with the `sky130_fd_sc_hd` cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 80.16 MHz.

![routed top lipari_clct, run top-route-9](doc/lipari_clct_routed.png)

The design is described in `doc/`: the specification (`specification.rst`), the ports and registers (`interface.rst`), the floorplan (`floorplan.rst`), the test plan (`verification.rst`) and the review table (`design_review.rst`). Runs and their records are in `runs/`, and the sign-off items that are still open in `signoff/pending`.

## Status

The RTL is frozen at commit 5b40f1c (see the specification). Nothing is signed off. The partition's figures come from the flow at commit 04beafb (`slice-route-11`, signed off as `slice-signoff-4`); the top's layout from commit ec75675 (`top-route-9`), signed off as `top-signoff-6` on the partition of slice-route-11. Each figure names its run (records in `runs/`).

The first whole run of `make signoff` from a clean checkout (`clean-signoff-1`, commit 9ef9a2e) took 5 h 29 min against the five-hour target. The partition came out identical to slice-route-11 and its sign-off is SIGNOFF OPEN as in slice-signoff-4 (antenna and electrical open). The top, whose stages up to its route now take the partition's views after its clock tree so that they run beside the partition's route, came out worse than top-route-9: SIGNOFF FAIL on slack (-0.056 ns at the slow corner on the readout path `u_l1_buffer/step4_q[2]` to `ro_data_o[8]`, which spends 4.3 ns in ten wire buffers on its way to the east margin), with 102 slew and 7 capacitance pins over (worst 5.545 ns at `u_slice2/hits_i[138]`); antennas, DRC, LVS, clocks, power and IR pass. Flat, hold meets in both modes, and setup misses by the same path; insertion is 6.117 ns and skew 1.453 ns. The partition's repair stage took 89 minutes and kept nothing. Run again with `--record` and pending rows for its slack and electrical misses, the top's sign-off of that layout is SIGNOFF OPEN (26 checks pass), and `runs/signoff.csv` now holds its figures. This run is not release 1.0, since the closure issue has not ended (`runs/clean-signoff-1.rst`).

The top's placement now moves the 33 readout output registers (`ro_data_o`, `ro_valid_o`) to their pins in the east margin, with a buffer on each data input where band A meets the margin, so that the long wire runs where no partition stands and has the whole cycle (`runs/top-route-9.rst`). Its one setup miss, `ro_data_o[10]` at -1.114 ns, is gone: the top's sign-off passes slack, antennas, DRC and LVS, and its electrical misses fell from 148 slew and 5 capacitance pins to 77 and 5 (`top-signoff-6`). The worst are AXI write data nets driven by small buffers that the repair stage's rounds made: `wire19290`, a `clkbuf_1` 680 um from its loads, 3.478 ns. The nets that a round makes are not in the extraction that it reads, so their buffers are sized without their wires. Flat across both levels, setup and hold meet; the clock's insertion and skew still miss (`flat-timing-6`).

The partition is unchanged: its route of `slice-route-11` reaches zero markers in one router call, and its sign-off (`slice-signoff-4`) is SIGNOFF OPEN with 26 checks passing, setup (+0.137 ns) and hold (+0.070 ns) among them; electrical (26 slew and 3 capacitance pins) and antennas (74 nets) are open. The repair stage was rebuilt (`runs/slice-eco-8.rst`): probes showed that about 50 of the router's markers after any repair lie between wires that it keeps and had been counted as the stage's own, and that `repair_antennas` and the incremental global route take the wires of nets that the stage did not list, which the router then left unrouted without a marker. The new stage puts a diode beside each pin over the ratio, counts only markers on routed nets, routes every net without a wire, runs each routing pass in a session of its own, and falls back on the routed partition when a pass leaves a marker or an unrouted net. On slice-route-11 its passes stood at 252, 246 and 213 markers on routed nets (met1 shorts in the lower best-two sort), so the partition's final views are still those of the routed partition, written by the commands of `make slice-final` and `make slice-abstract` run by hand; `make` runs the stages again.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, partition | 12.475 ns | setup +0.137 ns, hold +0.070 ns (met), on the routed partition without repair | slice-signoff-4 (slice-route-11) |
| core clock, top | 12.475 ns | setup +0.033 ns, hold +0.020 ns (met) on top-route-9; setup -0.056 ns (miss), hold +0.047 ns in the clean run | top-signoff-6 (top-route-9), clean-signoff-1 |
| flat setup and hold, both levels | met with 0.35 / 0.05 ns uncertainty and 5% OCV | setup +0.033 ns, hold +0.159 ns slow and +0.020 ns fast (met, both modes) on top-route-9; in the clean run setup -0.056 ns (miss), hold +0.233 / +0.047 ns | flat-timing-6, clean-signoff-1 |
| clock insertion | at most 6.0 ns | flat, extracted, slow corner: partitions' registers 5.41 to 5.65 ns, SRAM clock pins 4.75 to 5.22 ns, reg_clk registers 5.06 to 5.45 ns, top's own core_clk registers 5.19 to 6.13 ns (miss) | flat-timing-6 |
| clock skew | at most 0.7 ns | 1.375 ns over all 21,730 sinks of both clocks (miss): SRAM pins from 4.75 ns, the top's latest core_clk registers at 6.13 ns; 0.940 ns over the top's own core_clk registers, 0.225 ns in each partition; in the clean run 1.453 ns (insertion 6.117 ns) | flat-timing-6, clean-signoff-1 |
| clock-pin slew | at most 150 ps at the typical corner | sign-off `clocks` passes at both levels (116.9 ps top, 130.2 ps partition) | top-signoff-6, slice-signoff-4 |
| throughput | 2 cycles per frame | 2 | bench run workload |
| trigger latency | at most 18 cycles | 17 | bench run workload |
| partition cells | 16,000 planned, 32,000 ceiling; the sign-off size check's bar is 1.5 times the ceiling, 48,000 | 35,172 at synthesis (33,867 logic cells as the size check counts them); 42,150 placed besides fill, decap and taps, 3,811 of them diodes | slice-signoff-4 |
| top's own cells | 14,000 planned, 28,000 ceiling; bar 42,000 | 41,599 at synthesis as the size check counts them (41,611 in the synthesis statistics), 401 under the bar | top-signoff-6 |
| partition outline | 4:3 at 50%, met1 to met4, die 495,000 to 525,000 um2 | 811.90 x 609.28 um core, 49.95% at the floorplan, 59.71% routed; die 509,213 um2 (sign-off `goals` passes) | `make check-utilization`, slice-signoff-4 |
| top outline | 2:1, channels at most 40 um, met1 to met5, die at most 7,630,000 um2 | 3,835.02 x 1,917.60 um core, 39.56 um channels, die 7,480,305 um2 (sign-off `goals` passes) | `make check-channels`, top-signoff-6 |
| south pin order | link block's order | 547 of 547 pins in order | `make check-pin-order` on top-route-9 |
| hold buffers | under 8% of cell area | partition 1.01% (slice-route-11), top 1.42% (top-route-9) | `make check-hold-buffers` |
| static IR drop | 1% in the partition, 2% in the top | both pass; top 0.939%, fed at the met5 straps' pins on the die edge, partition 0.016%; 238.8 mW on the workload | slice-signoff-4, top-signoff-6 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| mutants | 26 of 30, 14 of 20 | sign-off `mutants` passes at both levels | top-signoff-6, slice-signoff-4 |
| scan | every chain shifts intact | partition 2 chains of 1,912; top 12 chains (2,079 to 2,080 and 180) on the final netlists of slice-route-11 and top-route-9 | `make test-scan` (scan-shift-8) |
| `make signoff` from a clean checkout | within 5 hours | 5 h 29 min at eight threads per stage and two make jobs (miss): the partition's chain to its views 4 h 2 min (detailed route 129 min with the top's stages beside it, repair stage 89 min that fell back), then the top's repair, views and sign-off 1 h 10 min and the own checks 16 min | clean-signoff-1 |

The top's sign-off run (`top-signoff-6`) passes 28 checks, slack, antennas, DRC, LVS, clocks, power and IR among them; electrical (77 slew and 5 capacitance pins) and levels (the partition is not signed off) are open. The partition's run (`slice-signoff-4`) passes 26 checks; electrical and antennas are open. Every miss is listed in `signoff/pending` with its figure and cause. A first run of the top in this session failed LVS and left the partitions out of its power, because the partition's GDS had been written again from the same database after a stopped repair trial and no longer matched the signed-off one; the signed-off GDS was put back and the run repeated (`runs/top-signoff-6.rst`).

The hand-off views were rebuilt on these runs (`handoff-6`: every view of both levels read back by KLayout and OpenSTA, 691 top and 356 partition pins listed), and the integration notes in `doc/integration.rst` carry the figures of top-signoff-6, slice-signoff-4 and flat-timing-6. Flat across both levels, setup and hold now meet in both modes (`flat-timing-6`); clock insertion (6.126 ns) and skew (1.375 ns) still miss.

The design review table in `doc/design_review.rst` lists each finding's status, and `doc/verification.rst` lists every surviving mutant with what answers it or why no test can reach it. The integration notes for the chip are in `doc/integration.rst`.

## Tools

The project needs the machine's `signoff` command (version 1.6), which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts in `$FLOW_HOME` for synthesis, OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`, KLayout and its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog and Python 3 with pytest, and the sky130A PDK in `$PDK_ROOT`.

## Test command

    make test

This runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed partition and on the synthesized top, the floorplan and scan check, and the four-state reset simulation. CI runs it through `.ci/run` from a clean checkout; the last dry run on a clean clone with an empty HOME and a bare PATH (ci-19, commit 20e76f9; later commits change records and documents only) passed in 22 min 47 s, with a probe of the top at eight threads beside it (ci-17 on f231769 took 19 min 52 s).

The tests build the top on the placed partition's views (`SLICE_VIEWS=abstract_placed`), so they need no routing.

Other targets:

| target | what it does |
| --- | --- |
| `make signoff` | both levels from a clean checkout to GDS as two make jobs (the top's stages up to its route on the partition's views after its clock tree, beside the partition's route and repair), `signoff run` at each level, then the project's own checks (targets, scan shift, flat timing, four-state reset); takes hours |
| `make handoff` | the hand-off views of both levels under `build/handoff` (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC) |
| `make slice-abstract`, `make top-final` | one level to its views or GDS; the top's stages up to its route take the partition's views after its tree (`SLICE_PLAN_VIEWS=abstract_cts`, the default), its repair and final views the routed partition's |
| `make check-targets` | partition utilization, channel widths, hold-buffer area and south pin order; each has a `-fault` target that shows it failing |
| `make test-scan-slice`, `make test-scan-top` | scan shift through every chain of the final netlists; `make test-scan-fault` |
| `make flat-timing` | flat timing, the clock report and the partition port budget table across both levels from their sign-off runs; `make flat-timing-fault`, `make flat-budgets-fault` |
| `make handoff-check`, `make pin-listing` | read every hand-off view back with KLayout and OpenSTA, and list every pin of both LEFs; `make handoff-check-fault`, `make pin-listing-fault` |
| `make cases` | regenerates the bench's cases from the model |

`scripts/bench.sh` runs the testbench alone.
