# Lipari-CLCT

Lipari-CLCT is the cathode segment trigger core of a CSC chamber motherboard ASIC. Every bunch crossing it takes six layers by 160 half-strips of comparator hits from five links, stretches them, scores every key half-strip against a set of templates in four hardened partitions (`clct_slice`), fits the position of each partition's best two candidates with layer weights held in SRAM, cancels ghosts across partitions, sends the chamber's best two candidates, and buffers all candidates for 256 crossings until a Level-1 accept reads them out. It is built in sky130 with the `sky130_fd_sc_hd` cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 80.16 MHz.

![routed top lipari_clct, release run release-1](doc/lipari_clct_routed.png)

The design is described in `doc/`: the specification (`specification.rst`), the ports and registers (`interface.rst`), the floorplan (`floorplan.rst`), the test plan (`verification.rst`), the review table (`design_review.rst`) and the integration notes (`integration.rst`). Runs and their records are in `runs/`, and the sign-off items that are still open in `signoff/pending`.

## Status

The top's layout at the current commit has no sign-off, and no layout of the current flow has been built to GDS. Since `clean-signoff-4`, each level's LEF gives every input pin an antenna gate area (0.06 um2), so that the top's antenna check and repair count the partitions' inputs as gates. The top's global route buffers each macro input pin that is over the ratio, and each cell input pin at seven times its limit or more, instead of giving it many diodes. In run `top-route-12` (`runs/top-route-12.rst`, 2026-12-30, commit c0541c3) the top's route stage ended at 1 marker with 16 nets over the antenna ratio, but the partition's final views came too late in the session (its route took 14,267 s on this machine), so the top's repair stage, final views, GDS and sign-off were not run at this commit. The run before it, `clean-signoff-5` (`runs/clean-signoff-5.rst`, the flow of 64c58cd), made no final top either: its repair stage was stopped by its 3,600 s time limit (now 7,200 s per round, as the route stage's). The last finished layout is that of `clean-signoff-4` (commit 7d5d7a9); the top's figures below are from it, and its antennas were checked without the partitions' input gates.

The last complete sign-off is run `clean-signoff-4` (`runs/clean-signoff-4.rst`): `make signoff` at commit 7d5d7a9 with an empty build folder, 4 h 9 min of run time, in which the shift mode of both levels times `scan_en`. Its top-level sign-off failed `crossings` in the shift mode, and after the top's configuration gained a crossing entry for the reset pins in that mode, the top's sign-off ran again on the same build as `top-signoff-9`. The layout's figures equal those of release 1.0 (commit df368ae, run `release-1`, `runs/release-1.rst`, whose `make signoff` ran whole from a clean checkout in 2 h 53 min), so the figures below are given as release-1's unless a row names another run. The RTL is frozen at commit 5b40f1c; later commits change only comments in it (the opening comment of `l1_buffer`, after `clean-signoff-4`, with the same synthesized netlist byte for byte).

Neither level is signed off. In clean-signoff-4 and top-signoff-9 the partition (`clct_slice`) is SIGNOFF OPEN with 26 checks passing, and the top (`lipari_clct`) is SIGNOFF OPEN with 28 checks passing, among them slack in both modes at both levels, clocks, crossings, DRC, LVS, power and IR (each one check more than in release-1, whose clone outside the project could not run `lock`). Flat timing across both levels meets setup and hold in both modes, but the flat clock report misses its insertion and skew targets. Because nothing may be open for it, `signoff run --release` was not run at either level. The hand-off views are built and read back from this run's routed databases (`make handoff`).

These items are open. Each is a row of `signoff/pending` with its figure and cause. Each has at least three recorded attempts, except the top's antennas: clean-signoff-5 and top-route-12 ran the flow with macro-pin buffers, and top-route-12 with cell-pin buffers as well, neither to a built layout.

| item | figure (release-1) | cause |
| --- | --- | --- |
| partition antennas | 74 nets over the ratio | most of them have no diode, since the global route's antenna repair saw them within its margin, and the repair stage's route does not converge (six ways recorded, slice-eco-3 to slice-eco-8), so the partition stands as routed |
| partition electrical | 26 slew pins over 1.5 ns (worst 3.073 ns), 3 capacitance pins | flop outputs with several diodes on long nets, left by the same repair stage |
| top electrical | 94 slew pins over 1 ns (worst 2.395 ns at `u_wram2/u_macro/addr0[6]`), 4 capacitance pins (worst 462.7 fF) | long nets in band B that the router takes mostly on met1 and met2, with about four times the wire of a straight route |
| top antennas | no figure of a built layout: the route stage of top-route-12 leaves 16 nets over the ratio before the repair stage, which was not run | nets that the detailed route takes over the ratio after the global route's repair; the route stage's two antenna rounds bring 203 to 16, and the repair stage, which has two more rounds, has not run on this flow (clean-signoff-5's was stopped by its time limit) |
| top levels | the partition is not signed off | the two partition rows |
| flat clock insertion | 6.207 ns at the top's latest core_clk registers, against 6.0 ns | the latest are the hit stretcher's column 3 registers in the south band's east end and the east margin (6.207 ns in both regions, band B at most 5.423 ns, run flat-timing-10), whose leaf trees come later than the partitions' taps (five clock structures recorded) |
| flat clock skew | 2.040 ns at the slow corner, 0.743 ns at the fast one, against 0.7 ns | the reg_clk registers and SRAM clock pins come early and the top's latest core_clk registers late |

Also not fully checked: the top's antenna check counts each partition and SRAM input pin as a gate of 0.06 um2 (the `ANTENNAGATEAREA` that each level's LEF gives its inputs); the metal inside a partition between its pin and its gates is counted only by the partition's own check, never added to the top's wire on the same net, and no check of this project reads antenna ratios from the GDS. The top's equivalence check passes, but 4 of its 21,258 compare points (bits of the ghost sort's word register) rest on 20,000 random cycles and not on a proof. Timing figures of paths at the SRAM pins are estimates, because the SRAM has only a typical timing view. In the shift mode the reset pins' paths past the bypassed synchronizers to the flops that their domains reset synchronously are listed as a crossing of the scheme `other`, which `signoff` takes on its reason and does not check in the netlist. The top's `scan_en` tree starts with six hold delay cells (7.1 ns), since the flow's clock file times `scan_en` from the clock's edge at the pin rather than from the mean register arrival; every `scan_en` path still meets setup by 22.5 ns.

| target | limit | measured (release-1 unless named) | run |
| --- | --- | --- | --- |
| core clock, partition | 12.475 ns | setup +0.137 ns, hold +0.070 ns at the fast corner (met) | release-1 |
| core clock, top | 12.475 ns | setup +0.057 ns, hold +0.038 ns at the fast corner (met) | release-1 |
| flat setup and hold, both levels | met with 0.35 / 0.05 ns uncertainty and 5% OCV | setup +0.057 ns, hold +0.204 ns slow and +0.038 ns fast (met, both modes) | release-1 (`make flat-timing`) |
| clock insertion | at most 6.0 ns | flat, extracted, slow corner: partitions 5.252 to 5.510 ns, SRAM clock pins 4.620 to 4.880 ns, reg_clk registers 4.167 to 5.260 ns, the top's own core_clk registers 4.888 to 6.207 ns (miss); by region, south band 5.391 to 6.207 ns and east margin 5.123 to 6.207 ns (miss), every other region at most 5.774 ns | release-1 (`make flat-timing`); regions flat-timing-10 |
| clock skew | at most 0.7 ns | 2.040 ns at the slow corner and 0.743 ns at the fast one over all 21,730 sinks of both clocks (miss), 0.225 ns inside each partition | release-1 (`make flat-timing`) |
| `scan_en`, shift mode (0.0 to 10.0 ns after a shift edge) | setup and hold met at every corner | partition 3,825 endpoints, setup +37.500 ns slow, hold +0.164 ns fast; top 6,431 endpoints, setup +22.916 ns slow, hold +1.810 ns fast; flat 21,727 endpoints, setup +22.502 ns slow, hold +5.682 ns slow and +1.810 ns fast (met) | clean-signoff-4, top-signoff-9 |
| port register skew (sign-off `clocks`) | 0.5 ns core_clk, 0.7485 ns reg_clk at the slow corner | 0.321 ns core_clk, 0.515 ns reg_clk (met) | release-1 |
| clock-pin slew | at most 150 ps at the typical corner | 116.1 ps top, 130.2 ps partition (met) | release-1 |
| electrical, top | slew 1 ns, Liberty capacitance, a buffer at every port | 94 slew pins (worst 2.395 ns at an SRAM address pin), 4 capacitance pins (worst 462.7 fF), every port buffered (open) | release-1 |
| antennas, top | antenna ratios, each macro input pin a gate of 0.06 um2 | not measured on a built layout (open); the route stage leaves 16 nets over the ratio before the repair stage; the layout of release-1 was checked without the partitions' input gates | top-route-12 |
| electrical and antennas, partition | slew 1.5 ns, Liberty capacitance, antenna ratios | 26 slew and 3 capacitance pins, 74 antenna nets (open) | release-1 |
| throughput | 2 cycles per frame | 2 | release-1 (bench run workload) |
| trigger latency | at most 18 cycles | 17 | release-1 (bench run workload) |
| partition cells | 16,000 planned, 32,000 ceiling; the sign-off size check's bar is 1.5 times the ceiling, 48,000 | 35,172 at synthesis (33,867 logic cells as the size check counts them) | release-1 |
| top's own cells | 14,000 planned, 28,000 ceiling; bar 42,000 | 41,599 at synthesis, 40,528 as the size check counts them | release-1 |
| partition outline | 4:3 at 50%, met1 to met4, die 495,000 to 525,000 um2 | 811.90 x 609.28 um core, 49.95% at the floorplan; die 509,213 um2 | release-1 (`make check-utilization`) |
| top outline | 2:1, channels at most 40 um, met1 to met5, die at most 7,630,000 um2 | 3,835.02 x 1,917.60 um core, 39.56 um channels, die 7,480,305 um2 | release-1 (`make check-channels`) |
| south pin order | link block's order | 547 of 547 pins in order | release-1 (`make check-pin-order`) |
| hold buffers | under 8% of cell area | partition 1.01%, top 1.67% | release-1 (`make check-hold-buffers`) |
| static IR drop | 1% in the partition, 2% in the top | top 0.937% fed at the met5 straps' pins on the die edge, partition 0.016%; 239.1 mW on the workload | release-1 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | release-1 |
| mutants | 26 of 30, 14 of 20 | 96.7% of all and 85.0% of control mutants killed in the partition, 96.7% and 95.0% in the top (pass) | release-1 |
| scan | every chain shifts intact | partition 2 chains of 1,912; top 12 chains (1,912, 2,079 to 2,080 and 180) on the final netlists | release-1 (`make test-scan`) |
| `make signoff` from a clean checkout | within 5 hours | 2 h 53 min at eight threads per stage and two make jobs (met; 3 h 17 min in clean-signoff-2, 5 h 29 min in clean-signoff-1); 4 h 9 min from an empty build folder on this session's machine, whose partition route is slower (clean-signoff-4) | release-1 |

The release run repeats the figures of the runs before it: the partition's are those of slice-signoff-4 and clean-signoff-2, and the top's and the flat ones those of top-signoff-8 and flat-timing-9, which ran the release's repair stage on clean-signoff-2's build. The generated clock report, partition budget table and pin listing of the release run are committed beside its record (`runs/release-1.clock_report.tsv`, `runs/release-1.budgets.rst`, `runs/release-1.pins.rst`). The budget table with `scan_en` timed in the shift mode is `runs/clean-signoff-4.budgets.rst`; that run's clock report equals flat-timing-10's and its pin listing release-1's. The clock report with the rows by region is `runs/flat-timing-10.clock_report.tsv`. `doc/design_review.rst` gives each finding's status.

## Tools

The project needs the machine's `signoff` command (version 1.6), which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts in `$FLOW_HOME` for synthesis, OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`, KLayout and its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog and Python 3 with pytest, and the sky130A PDK in `$PDK_ROOT`.

## Test command

    make test

This runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed partition and on the synthesized top, the floorplan and scan check, the four-state reset simulation, and the bench's fault run (`make test-bench-fault`: the bench must fail on a copy of the RTL whose register slave leaves a weight write that the core reset cuts off unanswered until the reset ends). The steps run as three make jobs. CI runs it through `.ci/run` from a clean checkout; the last dry run on a clean clone with an empty HOME and a bare PATH (ci-28, commit 0d030af; the commit after it changes records and documents only) passed in about 15 min on this session's machine with the partition's flow running beside it (ci-27 on 64c58cd: 9 min 56 s with the partition's route beside it) (ci-26 on 4c387e4 took 8 min 49 s alone on another machine), against 23 min 42 s with the steps one after the other (ci-21 on 6b1f1e4).

The tests build the top on the placed partition's views (`SLICE_VIEWS=abstract_placed`), so they need no routing.

Other targets:

| target | what it does |
| --- | --- |
| `make signoff` | both levels from a clean checkout to GDS as two make jobs (the top's stages up to its route on the partition's views after its clock tree, beside the partition's route and repair), `signoff run` at each level, then the project's own checks (targets, scan shift, flat timing, four-state reset); 2 h 53 min at eight threads in release-1; `make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv` with the run's figures |
| `make handoff` | the hand-off views of both levels under `build/handoff` (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC) |
| `make slice-abstract`, `make top-final` | one level to its views or GDS; the top's stages up to its route take the partition's views after its tree (`SLICE_PLAN_VIEWS=abstract_cts`, the default), its repair and final views the routed partition's |
| `make check-targets` | partition utilization, channel widths, hold-buffer area and south pin order; each has a `-fault` target that shows it failing |
| `make test-scan-slice`, `make test-scan-top` | scan shift through every chain of the final netlists; `make test-scan-fault` |
| `make flat-timing` | flat timing, the clock report and the partition port budget table across both levels from their sign-off runs; `make flat-timing-fault`, `make flat-budgets-fault` |
| `make handoff-check`, `make pin-listing` | read every hand-off view back with KLayout and OpenSTA, and list every pin of both LEFs; `make handoff-check-fault`, `make pin-listing-fault` |
| `make cases` | regenerates the bench's cases from the model |

`scripts/bench.sh` runs the testbench alone (`BENCH_RTL` and `BENCH_OUT` name another source and build folder).
