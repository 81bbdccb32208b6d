# Lipari-CLCT

Lipari-CLCT is the cathode segment trigger core of a CSC chamber motherboard ASIC. Every bunch crossing it takes six layers by 160 half-strips of comparator hits from five links, stretches them, scores every key half-strip against a set of templates in four hardened partitions (`clct_slice`), fits the position of each partition's best two candidates with layer weights held in SRAM, cancels ghosts across partitions, sends the chamber's best two candidates, and buffers all candidates for 256 crossings until a Level-1 accept reads them out. It is built in sky130 with the `sky130_fd_sc_hd` cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 80.16 MHz.

![routed top lipari_clct, run top-route-8](doc/lipari_clct_routed.png)

The design is described in `doc/`: the specification (`specification.rst`), the ports and registers (`interface.rst`), the floorplan (`floorplan.rst`), the test plan (`verification.rst`) and the review table (`design_review.rst`). Runs and their records are in `runs/`, and the sign-off items that are still open in `signoff/pending`.

## Status

The RTL is frozen at commit 5b40f1c (see the specification). Nothing is signed off. The partition's figures come from the flow at commit 04beafb (`slice-route-11`); the top's layout from 0157dcc (`top-route-8`), signed off again on the partition's new views (`top-signoff-5`). Each figure names its run (records in `runs/`).

The partition's global route now also holds every net to 24 loads and every wire to 600 um: the setup miss of `slice-route-10` ran through one buffer that drove 36 loads, and its slew misses were long nets loaded with diodes instead of buffers (`runs/slice-route-11.rst`). One router call routes it to zero markers (iteration 22, 107 minutes at eight threads with another run beside it), and its sign-off (`slice-signoff-4`) is SIGNOFF OPEN: 26 checks pass, setup (+0.137 ns) and hold (+0.070 ns) among them; electrical (26 slew and 3 capacitance pins) and antennas (74 nets) are open. Most nets over the antenna ratio have no diode, although the global route's antenna repair counted them within its 50% margin. The repair stage does not fix them on this partition: every way of routing only the changed nets stalls (62 to 245 markers, `slice-eco-4` to `slice-eco-6`), and a trial that routes the repaired partition again from scratch stood at 18 markers after 26 iterations (`slice-eco-7`). The partition's final views were therefore written by the commands of `make slice-final` and `make slice-abstract`, run by hand on the routed database, as the committed repair stage does when its route ends worse; `make` runs those stages again.

The top's layout is that of `top-route-8` with its repair of that session; its GDS was written again with the partition's new GDS, and it was signed off on the partition's new views (`top-signoff-5`). Two versions of a new repair stage were tried on it and neither was kept (`runs/top-eco-trial.rst`): with the readout registers moved to their pins and their buffer chains taken out by the resizer, the top routed again from scratch to zero markers (`top-eco-8`), but the repair had seen the moved registers' long nets with their old parasitics and left them unbuffered, and diodes alone then loaded them: setup -9.364 ns and 2,712 slew pins on its extraction. The committed repair stage is that of 07e7c1f and has not made a signed-off layout.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, partition | 12.475 ns | setup +0.137 ns, hold +0.070 ns (met), on the routed partition without repair | slice-signoff-4 (slice-route-11) |
| core clock, top | 12.475 ns | setup -1.114 ns at `ro_data_o[10]` (1 of 116 output endpoints; every other path meets), hold +0.045 ns | top-signoff-5 (top-route-8) |
| flat setup and hold, both levels | met with 0.35 / 0.05 ns uncertainty and 5% OCV | setup -1.185 ns (`ro_data_o[10]`); hold met, +0.147 ns slow and +0.045 ns fast | flat-timing-5 |
| clock insertion | at most 6.0 ns | flat, extracted, slow corner: partitions' registers 5.55 to 5.79 ns, SRAM clock pins 4.90 to 5.13 ns, top's own core_clk registers 5.26 to 6.37 ns (miss) | flat-timing-5 |
| clock skew | at most 0.7 ns | 1.594 ns over all 21,730 sinks of both clocks (miss): reg_clk registers from 4.78 ns and SRAM pins early, one hit capture gate late; 1.107 ns over the top's own core_clk registers, 0.225 ns in each partition | flat-timing-5 |
| clock-pin slew | at most 150 ps at the typical corner | sign-off `clocks` passes at both levels (123.9 ps top, 130.2 ps partition) | top-signoff-5, slice-signoff-4 |
| throughput | 2 cycles per frame | 2 | bench run workload |
| trigger latency | at most 18 cycles | 17 | bench run workload |
| partition cells | 16,000 planned, 32,000 ceiling; the sign-off size check's bar is 1.5 times the ceiling, 48,000 | 35,172 at synthesis (33,867 logic cells as the size check counts them); 42,150 placed besides fill, decap and taps, 3,811 of them diodes | slice-signoff-4 |
| top's own cells | 14,000 planned, 28,000 ceiling; bar 42,000 | 41,599 at synthesis as the size check counts them (41,611 in the synthesis statistics), 401 under the bar | top-signoff-5 |
| partition outline | 4:3 at 50%, met1 to met4, die 495,000 to 525,000 um2 | 811.90 x 609.28 um core, 49.95% at the floorplan, 59.71% routed; die 509,213 um2 (sign-off `goals` passes) | `make check-utilization`, slice-signoff-4 |
| top outline | 2:1, channels at most 40 um, met1 to met5, die at most 7,630,000 um2 | 3,835.02 x 1,917.60 um core, 39.56 um channels, die 7,480,305 um2 (sign-off `goals` passes) | `make check-channels`, top-signoff-5 |
| south pin order | link block's order | 547 of 547 pins in order | `make check-pin-order` on top-route-8 |
| hold buffers | under 8% of cell area | partition 1.01% (slice-route-11), top 1.84% (top-route-8) | `make check-hold-buffers` |
| static IR drop | 1% in the partition, 2% in the top | both pass; top 0.944% on VDD, fed at the met5 straps' pins on the die edge, partition 0.016%; 239.7 mW on the workload | slice-signoff-4, top-signoff-5 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| mutants | 26 of 30, 14 of 20 | sign-off `mutants` passes at both levels | top-signoff-5, slice-signoff-4 |
| scan | every chain shifts intact | partition 2 chains of 1,912; top 12 chains (2,079 to 2,080 and 180) on the final netlists of slice-route-11 and top-route-8 | `make test-scan` (scan-shift-7) |
| `make signoff` from a clean checkout | within 5 hours | not run: the partition's route stage alone took 107 minutes (slice-route-11), and its committed repair stage ran 66 minutes more before it kept the route (slice-eco-6); the top's route took 41 minutes and each of its repair rounds about an hour (top-route-8, top-eco-8) | |

The top's sign-off run (`top-signoff-5`) passes lock, design, size, equivalence, structure, bench, coverage, crossings, placement, parasitics, corners, grid, gate-level simulation, power, macros, routing, exceptions, constrained, SDC, IR, RTL, mutants, goals, DRC, LVS and clocks; slack (`ro_data_o[10]`), electrical (148 slew and 5 capacitance pins), antennas (2 nets on met1) and levels (the partition is not signed off) are open. The partition's run (`slice-signoff-4`) passes 26 checks; electrical and antennas are open. Every miss is listed in `signoff/pending` with its figure and cause. A first run of the top beside the partition's run failed LVS and left the partitions out of its power, since the partition's run was still writing its folder; the top's run was repeated alone (`runs/top-signoff-5.rst`).

The hand-off views were rebuilt on these runs (`handoff-5`: every view of both levels read back by KLayout and OpenSTA, 691 top and 356 partition pins listed), and the integration notes in `doc/integration.rst` carry the figures of top-signoff-5, slice-signoff-4 and flat-timing-5.

The design review table in `doc/design_review.rst` lists each finding's status, and `doc/verification.rst` lists every surviving mutant with what answers it or why no test can reach it. The integration notes for the chip are in `doc/integration.rst`.

## Tools

The project needs the machine's `signoff` command (version 1.6), which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts in `$FLOW_HOME` for synthesis, OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`, KLayout and its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog and Python 3 with pytest, and the sky130A PDK in `$PDK_ROOT`.

## Test command

    make test

This runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed partition and on the synthesized top, the floorplan and scan check, and the four-state reset simulation. CI runs it through `.ci/run` from a clean checkout; the last dry run on a clean clone with an empty HOME and a bare PATH (ci-15, commit b993040; later commits change records, documents and the pending list only) passed in 17 min 45 s.

The tests build the top on the placed partition's views (`SLICE_VIEWS=abstract_placed`), so they need no routing.

Other targets:

| target | what it does |
| --- | --- |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then the project's own checks (targets, scan shift, flat timing, four-state reset); takes hours |
| `make handoff` | the hand-off views of both levels under `build/handoff` (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC) |
| `make slice-abstract`, `make top-final` | one level to its views or GDS; `SLICE_PLAN_VIEWS=abstract_cts` builds the top up to its route on the partition's views after its tree |
| `make check-targets` | partition utilization, channel widths, hold-buffer area and south pin order; each has a `-fault` target that shows it failing |
| `make test-scan-slice`, `make test-scan-top` | scan shift through every chain of the final netlists; `make test-scan-fault` |
| `make flat-timing` | flat timing, the clock report and the partition port budget table across both levels from their sign-off runs; `make flat-timing-fault`, `make flat-budgets-fault` |
| `make handoff-check`, `make pin-listing` | read every hand-off view back with KLayout and OpenSTA, and list every pin of both LEFs; `make handoff-check-fault`, `make pin-listing-fault` |
| `make cases` | regenerates the bench's cases from the model |

`scripts/bench.sh` runs the testbench alone.
