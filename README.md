# Lipari-CLCT

Lipari-CLCT is the cathode segment trigger core of a CSC chamber motherboard ASIC. Every bunch crossing it takes six layers by 160 half-strips of comparator hits from five links, stretches them, scores every key half-strip against a set of templates in four hardened partitions (`clct_slice`), fits the position of each partition's best two candidates with layer weights held in SRAM, cancels ghosts across partitions, sends the chamber's best two candidates, and buffers all candidates for 256 crossings until a Level-1 accept reads them out. It is built in sky130 with the `sky130_fd_sc_hd` cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 80.16 MHz.

![placed top level, run top-place-2](doc/lipari_clct_placed.png)

The design is described in `doc/`: the specification (`specification.rst`), the ports and registers (`interface.rst`), the floorplan (`floorplan.rst`), the test plan (`verification.rst`) and the review table (`design_review.rst`). Runs and their records are in `runs/`.

## Status

The RTL of both levels is complete at `N_TEMPLATES` = 4, tested against the reference model, synthesized and placed at both levels on their designed floorplans. Scan stitching, clock trees, routing, GDS and the full sign-off are not done yet, so nothing is signed off. The flow figures below come from commit 63aaf52, the bench and mutant figures from commit b9b5bf2 and the runs named in the table (records in `runs/`).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, partition | 12.475 ns | placed setup slack +0.054 ns (slow corner, ideal clocks, 5% OCV, 0.35 ns uncertainty) | slice-place-5 |
| core clock, top | 12.475 ns | placed setup slack +1.177 ns (same conditions) | top-place-2 |
| throughput | 2 cycles per frame | 2 | bench run workload |
| trigger latency | at most 18 cycles | 17 | bench run workload |
| partition cells | 16,000 planned, 32,000 ceiling | 35,172 at synthesis | slice-synth-3 |
| top's own cells | 14,000 planned, 28,000 ceiling | 41,578 at synthesis | top-synth-2 |
| partition outline | 4:3 at 50%, met1 to met4 | 811.90 x 609.28 um core | slice-place-5 |
| top outline | 2:1, channels at most 40 um, met1 to met5 | 3,709.90 x 1,855.04 um core, 39.56 um channels | top-place-2 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff `--only coverage` |
| mutants | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20; partition 29 of 30 and 17 of 20 | signoff `--only mutants` |
| clock insertion, skew | 6.0 ns, 0.7 ns | not measured, no tree yet | |
| hold buffers | under 8% of cell area | not measured, no tree yet | |
| static IR drop | 3% per rail | not analyzed | |

The design review table in `doc/design_review.rst` lists each finding's status, and `doc/verification.rst` lists every surviving mutant with what answers it or why no test can reach it.

## Tools

The project needs the machine's `signoff` command (version 1.6), which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts in `$FLOW_HOME` for synthesis, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest, and the sky130A PDK in `$PDK_ROOT`.

## Test command

    make test

This runs the model's unit tests, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed partition and on the synthesized top, the floorplan and scan check, and the four-state reset simulation. CI runs it through `.ci/run` from a clean checkout.

Other targets: `make cases` regenerates the bench's cases from the model, `make top-place` places the top, `scripts/bench.sh` runs the testbench alone.
