# Lipari-CLCT

Lipari-CLCT is the cathode segment trigger core of a CSC chamber motherboard ASIC. Every bunch crossing it takes six layers by 160 half-strips of comparator hits from five links, stretches them, scores every key half-strip against a set of templates in four hardened partitions (`clct_slice`), fits the position of each partition's best two candidates with layer weights held in SRAM, cancels ghosts across partitions, sends the chamber's best two candidates, and buffers all candidates for 256 crossings until a Level-1 accept reads them out. It is built in sky130 with the `sky130_fd_sc_hd` cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 80.16 MHz.

![routed top lipari_clct, run top-route-8](doc/lipari_clct_routed.png)

The design is described in `doc/`: the specification (`specification.rst`), the ports and registers (`interface.rst`), the floorplan (`floorplan.rst`), the test plan (`verification.rst`) and the review table (`design_review.rst`). Runs and their records are in `runs/`, and the sign-off items that are still open in `signoff/pending`.

## Status

The RTL is frozen at commit 5b40f1c (see the specification). Nothing is signed off. The partition's figures come from the flow at commit 34c0369 (slice-route-10) and 9757cf1 (its repair stage, slice-eco-6); the top's layout from 0157dcc (top-route-8), signed off again on the partition's new views. Each figure names its run (records in `runs/`).

The partition routes to zero markers in one router call (iteration 16, 75 minutes at eight threads, `slice-route-10`), now that its global route repairs before and again after the diodes with margins: setup on the routed partition went from -0.586 to -0.293 ns, slew misses from 735 to 41 pins and antenna nets from 69 to 52. Its repair stage's route does not end clean: the router routes every net that has a guide, so a route of the repaired partition from a new session begins again from scratch, and the two ways tried to route only the changed nets, alone or followed by every net in the same session, stopped at 66 and 245 markers (`slice-eco-4` to `slice-eco-6`, `runs/slice-route-10.rst`). The stage therefore keeps the routed partition, and its sign-off (`slice-signoff-3`) is SIGNOFF OPEN: 25 checks pass, among them routing, DRC and LVS; slack (setup -0.276 ns), electrical (45 slew and 1 capacitance pins) and antennas (52 nets) are open.

The top's layout is that of `top-route-8`; its sign-off was run again on the partition's new views (`top-signoff-4`). A new repair stage that moves the readout registers to their pins in the east margin and repair buffers that detour across the partition row into the channels was tried on it (`top-eco-trial`): its repair met setup on its own estimate, but its route ended at 152 markers and the session then ended in the antenna round without a message, so no layout with it has been signed off.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, partition | 12.475 ns | setup -0.577 ns (`cfg_min_layers_i` to a key's result register, 24 endpoints), hold +0.075 ns, on the routed partition before its repair | slice-signoff-2 (slice-route-9) |
| core clock, top | 12.475 ns | setup -1.114 ns at `ro_data_o[10]` (1 of 116 output endpoints; every other path meets), hold +0.045 ns | top-signoff-3 (top-route-8) |
| flat setup and hold, both levels | met with 0.35 / 0.05 ns uncertainty and 5% OCV | setup -1.205 ns (`ro_data_o[10]`); hold met, +0.147 ns slow and +0.045 ns fast; configuration paths +2.24 ns | flat-timing-3 |
| clock insertion | at most 6.0 ns | flat, extracted, slow corner: partitions' registers 5.53 to 5.75 ns, SRAM clock pins 4.88 to 5.13 ns, top's own core_clk registers 5.26 to 6.37 ns (miss) | flat-timing-3 |
| clock skew | at most 0.7 ns | 1.594 ns over all 21,730 sinks of both clocks (miss): reg_clk registers from 4.78 ns and SRAM pins early, one hit capture gate late; 1.107 ns over the top's own core_clk registers, 0.209 ns in each partition | flat-timing-3 |
| clock-pin slew | at most 150 ps at the typical corner | sign-off `clocks` passes at both levels (124 ps at the top, 131 ps in the partition; port register skew 0.492 ns) | top-signoff-3, slice-signoff-2 |
| throughput | 2 cycles per frame | 2 | bench run workload |
| trigger latency | at most 18 cycles | 17 | bench run workload |
| partition cells | 16,000 planned, 32,000 ceiling; the sign-off size check's bar is 1.5 times the ceiling, 48,000 | 35,172 at synthesis, 40,329 placed with taps, diodes and repair | slice-signoff-2 |
| top's own cells | 14,000 planned, 28,000 ceiling; bar 42,000 | 41,599 at synthesis as the size check counts them (41,611 in the synthesis statistics), 401 under the bar | top-signoff-3 |
| partition outline | 4:3 at 50%, met1 to met4, die 495,000 to 525,000 um2 | 811.90 x 609.28 um core, 49.95% at the floorplan, 56.25% routed; die 509,213 um2 (sign-off `goals` passes) | `make check-utilization`, slice-signoff-2 |
| top outline | 2:1, channels at most 40 um, met1 to met5, die at most 7,630,000 um2 | 3,835.02 x 1,917.60 um core, 39.56 um channels, die 7,480,305 um2 (sign-off `goals` passes) | `make check-channels`, top-signoff-3 |
| south pin order | link block's order | 547 of 547 pins in order | `make check-pin-order` on top-route-8 |
| hold buffers | under 8% of cell area | partition 1.08% (slice-route-9), top 1.84% (top-route-8) | `make check-hold-buffers` |
| static IR drop | 1% in the partition, 2% in the top | partition 0.016%; top 0.93% on VDD, fed at the met5 straps' pins on the die edge; 237.7 mW on the workload | slice-signoff-2, top-signoff-3 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| mutants | 26 of 30, 14 of 20 | sign-off `mutants` passes at both levels | top-signoff-3, slice-signoff-2 |
| scan | every chain shifts intact | partition 2 chains of 1,912; top 12 chains (2,079 to 2,080 and 180) on the final netlists of slice-route-9 and top-route-8 | `make test-scan` (scan-shift-5) |
| `make signoff` from a clean checkout | within 5 hours | not run: the partition's repair stage has not yet run to its end | |

The top's sign-off run (`top-signoff-3`) passes lock, design, size, equivalence, structure, bench, coverage, crossings, placement, parasitics, corners, grid, gate-level simulation, power, macros, routing, exceptions, constrained, SDC, IR, RTL, mutants and goals; DRC, LVS and clocks fail only on their stale pending rows (every other item of theirs passes) and those rows were removed. It fails slack (`ro_data_o[10]`) and leaves electrical (148 slew and 5 capacitance pins), antennas (2 nets on met1) and levels open. The partition's run (`slice-signoff-2`) passes 22 checks, and routing, DRC and LVS once their stale rows were removed (confirmed by an `--only` run with `--record`); slack, electrical and antennas are open. Every miss is listed in `signoff/pending` with its figure and cause.

The hand-off views were rebuilt on these runs (`handoff-3`: every view of both levels read back by KLayout and OpenSTA, 691 top and 356 partition pins listed), and the integration notes in `doc/integration.rst` carry the figures of top-signoff-3 and flat-timing-3.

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
