# Lipari-CLCT

Lipari-CLCT is the cathode segment trigger core of a CSC chamber motherboard ASIC. Every bunch crossing it takes six layers by 160 half-strips of comparator hits from five links, stretches them, scores every key half-strip against a set of templates in four hardened partitions (`clct_slice`), fits the position of each partition's best two candidates with layer weights held in SRAM, cancels ghosts across partitions, sends the chamber's best two candidates, and buffers all candidates for 256 crossings until a Level-1 accept reads them out. It is built in sky130 with the `sky130_fd_sc_hd` cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 80.16 MHz.

![placed top level](doc/lipari_clct_placed.png)

The design is described in `doc/`: the specification (`specification.rst`), the ports and registers (`interface.rst`), the floorplan (`floorplan.rst`), the test plan (`verification.rst`) and the review table (`design_review.rst`). Runs and their records are in `runs/`.

## Status

The RTL of both levels is complete at `N_TEMPLATES` = 4, tested against the reference model, synthesized and placed at both levels on their designed floorplans. Clock trees, routing, GDS and the full sign-off are not done yet, so nothing is signed off. Figures below come from commit FIGURES_COMMIT and the runs named in the table.

| target (statement of work) | limit | measured | run |
| --- | --- | --- | --- |
| core clock | 12.475 ns | placed WNS, partition: +0.054 ns; top: +1.245 ns (slow corner, ideal clocks) | slice-place-5, top-place-TOP_RUN |
| throughput | 2 cycles per frame | 2 | bench run workload |
| trigger latency | at most 18 cycles | 17 | bench run workload |
| partition cells | 16,000 planned, 32,000 ceiling | 35,172 at synthesis (`N_TEMPLATES` = 4) | slice-synth-3 |
| top's own cells | 14,000 planned, 28,000 ceiling | 41,578 at synthesis | top-synth-2 |
| partition outline | 4:3 at 50% | 811.90 x 609.28 um core | slice-place-5 |
| clock insertion, skew | 6.0 ns, 0.7 ns | not measured (no tree yet) | |
| hold buffers | under 8% of cell area | not measured (no tree yet) | |
| static IR drop | 3% per rail | not measured | |

## Tools

The project needs the machine's `signoff` command (version 1.6), which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts in `$FLOW_HOME` for synthesis, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest, and the sky130A PDK in `$PDK_ROOT`.

## Test command

    make test

This runs the model's unit tests, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed partition and on the synthesized top, the floorplan and scan check, and the four-state reset simulation. CI runs it through `.ci/run` from a clean checkout.

Other targets: `make cases` regenerates the bench's cases from the model, `make top-place` places the top, `scripts/bench.sh` runs the testbench alone.
