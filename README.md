# Lipari-CLCT

Lipari-CLCT is the cathode segment trigger core of a CSC chamber motherboard ASIC. Every bunch crossing it takes six layers by 160 half-strips of comparator hits from five links, stretches them, scores every key half-strip against a set of templates in four hardened partitions (`clct_slice`), fits the position of each partition's best two candidates with layer weights held in SRAM, cancels ghosts across partitions, sends the chamber's best two candidates, and buffers all candidates for 256 crossings until a Level-1 accept reads them out. It is built in sky130 with the `sky130_fd_sc_hd` cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 80.16 MHz.

![routed top lipari_clct, run top-route-7](doc/lipari_clct_routed.png)

The design is described in `doc/`: the specification (`specification.rst`), the ports and registers (`interface.rst`), the floorplan (`floorplan.rst`), the test plan (`verification.rst`) and the review table (`design_review.rst`). Runs and their records are in `runs/`, and the sign-off items that are still open in `signoff/pending`.

## Status

The RTL is frozen at commit 5b40f1c (see the specification). Nothing is signed off. The top's figures below come from its flow at commit de5ebe3, the partition's from slice-route-3, each from the run named in the table (records in `runs/`).

The top was rebuilt with a new clock structure, kept configuration copies and port buffers (`top-route-7`), routed, repaired after routing, streamed and signed off again (`top-signoff-2`, SIGNOFF FAIL). It stands on the partition views of `slice-route-3` (`SLICE_VIEWS=abstract_r3` and `SLICE_PLAN_VIEWS=abstract_r3`), because the partition's new route had not ended. Setup and hold now pass at the top, as do the clock-pin slew and the port buffers. The partition's route (`slice-route-6`) has a new global route that left the router 10% to 29% fewer markers than before over its first ten iterations, but from iteration 12 on it slowed in one region of the ghost filter and the best-two sort (433 markers at iteration 15, 206 at iteration 19) and was stopped at the end of the session after iteration 19, so the partition's figures are still those of `slice-route-3`, a route stopped at 19,413 markers with 503 shorts.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, partition | 12.475 ns | setup +0.114 ns, hold +0.069 ns on a route stopped at 19,413 markers with 503 shorts, so not a figure of a finished layout | slice-signoff-1 (slice-route-3) |
| core clock, top | 12.475 ns | setup +0.169 ns, hold +0.015 ns, both modes and corners, extracted (sign-off `slack` passes) | top-signoff-2 (top-route-7) |
| flat setup and hold, both levels | met with 0.35 / 0.05 ns uncertainty and 5% OCV | setup -0.253 ns (`ro_data_o` output budget), hold -0.157 ns at the slow and -0.057 ns at the fast corner (`hits_i` to the capture registers); the configuration paths now have +2.3 ns | flat-timing-2 |
| clock insertion | at most 6.0 ns | flat, extracted, slow corner: partitions' registers 5.47 to 5.69 ns, SRAM clock pins 5.19 to 5.97 ns, top's own core_clk registers 5.74 to 6.69 ns (miss) | flat-timing-2 |
| clock skew | at most 0.7 ns | 1.554 ns over all 21,730 sinks of both clocks (miss); 0.947 ns over the top's own core_clk registers, 0.199 ns in each partition | flat-timing-2 |
| clock-pin slew | at most 150 ps at the typical corner | passes; the sign-off `clocks` check misses only on port register skew (0.5053 ns against 0.5 ns) | top-signoff-2 |
| throughput | 2 cycles per frame | 2 | bench run workload |
| trigger latency | at most 18 cycles | 17 | bench run workload |
| partition cells | 16,000 planned, 32,000 ceiling; the sign-off size check's bar is 1.5 times the ceiling, 48,000 | 35,172 at synthesis, 36,064 placed | slice-route-3 |
| top's own cells | 14,000 planned, 28,000 ceiling; bar 42,000 | 41,599 at synthesis as the size check counts them (41,611 in the synthesis statistics), 401 under the bar | top-signoff-2 |
| partition outline | 4:3 at 50%, met1 to met4, die 495,000 to 525,000 um2 | 811.90 x 609.28 um core, 49.95% at the floorplan, 55.19% routed; die 509,213 um2 | `make check-utilization` on slice-route-3 |
| top outline | 2:1, channels at most 40 um, met1 to met5, die at most 7,630,000 um2 | 3,835.02 x 1,917.60 um core, 39.56 um channels, die 7,480,305 um2 (sign-off `goals` passes) | `make check-channels`, top-signoff-2 |
| south pin order | link block's order | 547 of 547 pins in order | `make check-pin-order` on top-route-7 |
| hold buffers | under 8% of cell area | partition 1.10% (slice-route-3), top 1.57% (top-route-7) | `make check-hold-buffers` |
| static IR drop | 1% in the partition, 2% in the top | partition passes (slice-signoff-1); top 0.93% on VDD, fed at the met5 straps' pins on the die edge, 235.3 mW | slice-signoff-1, top-signoff-2 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| mutants | 26 of 30, 14 of 20 | sign-off `mutants` passes at both levels | top-signoff-2, `make test` |
| scan | every chain shifts intact | partition 2 chains of 1,912 (slice-route-3); top 12 chains on the final netlist of top-route-7 with that partition netlist (2,079 to 2,080 and 180) | `make test-scan-slice`, `make test-scan-top` |
| `make signoff` from a clean checkout | within 5 hours | not run: the partition's route alone has not finished in under three hours | |

The top's sign-off run (`top-signoff-2`) passes lock, design, size, structure, equivalence, crossings, bench, coverage, grid, placement, parasitics, corners, macros, power, gate-level simulation, routing, exceptions, constrained, SDC, IR, RTL, mutants and goals, and `slack` and `record` pass once the stale pending row is removed and the figures are recorded (both done after the run). It misses clocks (port register skew 0.5053 ns), electrical (296 slew and 14 capacitance misses on long routed wires between repair buffers), antennas (3 nets on met5) and DRC, whose markers all lie inside the partition's GDS of slice-route-3. LVS passes 11 of 12 items and waits, with levels, for a passing partition. The partition's sign-off run is still `slice-signoff-1`: it fails routing, DRC, LVS (503 shorts), antennas (74 nets) and electrical. Every miss is listed in `signoff/pending` with its figure.

The design review table in `doc/design_review.rst` lists each finding's status, and `doc/verification.rst` lists every surviving mutant with what answers it or why no test can reach it. The integration notes for the chip are in `doc/integration.rst`.

## Tools

The project needs the machine's `signoff` command (version 1.6), which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts in `$FLOW_HOME` for synthesis, OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`, KLayout and its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog and Python 3 with pytest, and the sky130A PDK in `$PDK_ROOT`.

## Test command

    make test

This runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed partition and on the synthesized top, the floorplan and scan check, and the four-state reset simulation. CI runs it through `.ci/run` from a clean checkout.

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
