# Lipari-CLCT

Lipari-CLCT is the cathode segment trigger core of a CSC chamber motherboard ASIC. Every bunch crossing it takes six layers by 160 half-strips of comparator hits from five links, stretches them, scores every key half-strip against a set of templates in four hardened partitions (`clct_slice`), fits the position of each partition's best two candidates with layer weights held in SRAM, cancels ghosts across partitions, sends the chamber's best two candidates, and buffers all candidates for 256 crossings until a Level-1 accept reads them out. It is built in sky130 with the `sky130_fd_sc_hd` cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 80.16 MHz.

![routed top lipari_clct, run top-route-11](doc/lipari_clct_routed.png)

The design is described in `doc/`: the specification (`specification.rst`), the ports and registers (`interface.rst`), the floorplan (`floorplan.rst`), the test plan (`verification.rst`), the review table (`design_review.rst`) and the integration notes (`integration.rst`). Runs and their records are in `runs/`, and the sign-off items that are still open in `signoff/pending`.

## Status

The RTL is frozen at commit 5b40f1c. Nothing is signed off yet. The figures below come from the flow at commit 078326d: the partition as routed in `slice-route-11` (its repair stage still falls back on the routed partition) and the top of `top-route-11`, built by `make signoff` in a clone that held the partition's build. Later commits change comments, records and documents only.

The top now meets setup and hold in its sign-off (`top-signoff-7`: +0.006 ns setup at the slow corner, +0.007 ns hold at the fast corner), with antennas, DRC, LVS, clocks, power and IR passing. Its global route repairs setup to a 0.4 ns margin, the slack that the route took from the readout path in earlier runs. The channels between the partitions are kept free of cells, which removed the long partition input nets that had the worst slews (5.8 ns down to 1.581 ns), and the ghost sort is placed in the east margin by rank, so that its placement no longer depends on the placer's extremes. The margins are thin. The flow repeats exactly at a fixed thread count, but a change to any input of the top's stages can move them by tenths of a nanosecond (top-route-10 against top-route-11).

Open at the top: 54 slew pins over 1 ns at the slow corner, one SRAM output over its capacitance limit, and five readout outputs (`ro_data_o[18]`, `[19]`, `[23]` to `[25]`) whose port buffers are gone after placement, for a cause not yet found. Open in the partition: 74 antenna nets and 26 slew and 3 capacitance pins, since its repair stage's route does not converge (six ways recorded). The flat clock insertion and skew still miss. The partition's repair stage now stops its passes once they stop converging (30 minutes against 89 in the clean run), but the five-hour target for `make signoff` from a clean checkout has not been run again since `clean-signoff-1` (5 h 29 min).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, partition | 12.475 ns | setup +0.137 ns, hold +0.070 ns (met) | slice-signoff-4 (slice-route-11) |
| core clock, top | 12.475 ns | setup +0.006 ns, hold +0.007 ns at the fast corner (met) | top-signoff-7 (top-route-11) |
| flat setup and hold, both levels | met with 0.35 / 0.05 ns uncertainty and 5% OCV | setup +0.006 ns, hold +0.049 ns slow and +0.001 ns fast (met, both modes) | flat-timing-7 |
| clock insertion | at most 6.0 ns | flat, extracted, slow corner: partitions 5.224 to 5.490 ns, SRAM clock pins 4.577 to 4.963 ns, reg_clk registers 4.236 to 5.205 ns, the top's own core_clk registers 4.853 to 6.188 ns (miss) | flat-timing-7 |
| clock skew | at most 0.7 ns | 1.952 ns over all 21,730 sinks of both clocks (miss), 0.225 ns inside each partition | flat-timing-7 |
| clock-pin slew | at most 150 ps at the typical corner | 120.1 ps top, 130.2 ps partition (sign-off `clocks` passes) | top-signoff-7, slice-signoff-4 |
| electrical, top | slew 1 ns, Liberty capacitance, a buffer at every port | 54 slew pins (worst 1.581 ns), 1 capacitance pin (an SRAM output, 29.18 fF against 27.56 fF), 5 outputs without a port buffer (open) | top-signoff-7 |
| electrical and antennas, partition | slew 1.5 ns, Liberty capacitance, antenna ratios | 26 slew and 3 capacitance pins, 74 antenna nets (open) | slice-signoff-4 |
| throughput | 2 cycles per frame | 2 | bench run workload |
| trigger latency | at most 18 cycles | 17 | bench run workload |
| partition cells | 16,000 planned, 32,000 ceiling; the sign-off size check's bar is 1.5 times the ceiling, 48,000 | 35,172 at synthesis (33,867 logic cells as the size check counts them) | slice-signoff-4 |
| top's own cells | 14,000 planned, 28,000 ceiling; bar 42,000 | 41,599 at synthesis, 40,528 as the size check counts them | top-signoff-7 |
| partition outline | 4:3 at 50%, met1 to met4, die 495,000 to 525,000 um2 | 811.90 x 609.28 um core, 49.95% at the floorplan; die 509,213 um2 | `make check-utilization`, slice-signoff-4 |
| top outline | 2:1, channels at most 40 um, met1 to met5, die at most 7,630,000 um2 | 3,835.02 x 1,917.60 um core, 39.56 um channels, die 7,480,305 um2 | `make check-channels`, top-signoff-7 |
| south pin order | link block's order | 547 of 547 pins in order | `make check-pin-order` (top-route-11) |
| hold buffers | under 8% of cell area | partition 1.01%, top 1.91% | `make check-hold-buffers` (slice-route-11, top-route-11) |
| static IR drop | 1% in the partition, 2% in the top | top 0.937% fed at the met5 straps' pins on the die edge, partition 0.016%; 239.1 mW on the workload | top-signoff-7, slice-signoff-4 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| mutants | 26 of 30, 14 of 20 | sign-off `mutants` passes at both levels | top-signoff-7, slice-signoff-4 |
| scan | every chain shifts intact | partition 2 chains of 1,912; top 12 chains (1,912, 2,079 to 2,080 and 180) on the final netlists | `make test-scan` (top-route-11) |
| `make signoff` from a clean checkout | within 5 hours | 5 h 29 min at eight threads per stage and two make jobs (miss), before the repair stage's passes were bounded | clean-signoff-1 |

The partition's sign-off (`slice-signoff-4`, repeated with the same figures in the runs of top-route-10 and top-route-11) is SIGNOFF OPEN with 26 checks passing. The top's sign-off of top-route-11 with `--record` (`top-signoff-7`) is SIGNOFF OPEN with 27 checks passing; electrical and levels are open. Every miss is listed in `signoff/pending` with its figure and cause, and `doc/design_review.rst` gives each finding's status.

## Tools

The project needs the machine's `signoff` command (version 1.6), which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts in `$FLOW_HOME` for synthesis, OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`, KLayout and its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog and Python 3 with pytest, and the sky130A PDK in `$PDK_ROOT`.

## Test command

    make test

This runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed partition and on the synthesized top, the floorplan and scan check, and the four-state reset simulation. The steps run as three make jobs. CI runs it through `.ci/run` from a clean checkout; the dry run on a clean clone of commit 8bc915e with an empty HOME and a bare PATH (ci-22) passed in 9 min 4 s alone on the machine, against 23 min 42 s with the steps one after the other (ci-21 on 6b1f1e4).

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
