# Lipari-CLCT

Lipari-CLCT is the cathode segment trigger core of a CSC chamber motherboard ASIC. Every bunch crossing it takes six layers by 160 half-strips of comparator hits from five links, stretches them, scores every key half-strip against a set of templates in four hardened partitions (`clct_slice`), fits the position of each partition's best two candidates with layer weights held in SRAM, cancels ghosts across partitions, sends the chamber's best two candidates, and buffers all candidates for 256 crossings until a Level-1 accept reads them out. It is built in sky130 with the `sky130_fd_sc_hd` cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 80.16 MHz.

![routed partition clct_slice, run slice-route-3](doc/clct_slice_routed.png)

The design is described in `doc/`: the specification (`specification.rst`), the ports and registers (`interface.rst`), the floorplan (`floorplan.rst`), the test plan (`verification.rst`) and the review table (`design_review.rst`). Runs and their records are in `runs/`, and the sign-off items that are still open in `signoff/pending`.

## Status

The RTL is frozen at commit 5b40f1c (see the specification). Nothing is signed off. The partition has been through scan stitching, its clock tree, routing, GDS and a full `signoff run` once (`slice-signoff-1`, SIGNOFF OPEN), on a detailed route that was stopped after four iterations. Its second detailed route (`slice-route-4`) came down to 8 router markers by iteration 35 but had not ended when the session stopped, so it left no database, and the flow now stops it after iteration 36. The top has been placed on a widened floorplan, built its designed clock structure and routed globally without overflow (runs `top-place-3`, `top-cts-3`, `top-route-3`); its detailed route was tried for two iterations only, and it has no GDS or full sign-off yet. The figures below come from the runs named in the table (records in `runs/`).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, partition | 12.475 ns | setup slack +0.114 ns, hold +0.069 ns, both modes and corners, extracted parasitics, 5% OCV (sign-off `slack` passes) | slice-route-3, `signoff run` |
| core clock, top | 12.475 ns | setup slack +0.469 ns, hold +0.024 ns after the clock tree (placement parasitics); -0.137 ns and -0.002 ns after repair on global-route parasitics | top-cts-3, top-route-3 |
| throughput | 2 cycles per frame | 2 | bench run workload |
| trigger latency | at most 18 cycles | 17 | bench run workload |
| partition cells | 16,000 planned, 32,000 ceiling | 35,172 at synthesis, 36,064 placed | slice-route-3 |
| top's own cells | 14,000 planned, 28,000 ceiling | 41,578 at synthesis, 45,273 placed | top-place-3 |
| partition outline | 4:3 at 50%, met1 to met4 | 811.90 x 609.28 um core, 49.95% at the floorplan, 55.2% routed | `make check-utilization` |
| top outline | 2:1, channels at most 40 um, met1 to met5 | 3,835.02 x 1,917.60 um core, 39.56 um channels | `make check-channels` |
| south pin order | link block's order | 547 of 547 pins in order | `make check-pin-order` |
| clock insertion | at most 6.0 ns | partition alone: 2.16 ns mean at the slow corner, 0.80 ns at the fast one; top groups after the tree: 4.74 to 5.22 ns (slow), 1.80 to 2.02 ns (fast), counting the partition's own tree; flat extracted figures not yet measured | slice-route-3, top-cts-3 |
| clock skew | at most 0.7 ns | top groups after the tree: 0.48 ns (slow), 0.23 ns (fast) on placement parasitics, planned offsets included; flat extracted figures not yet measured | top-cts-3 |
| hold buffers | under 8% of cell area | partition 1.10% (routed), top 1.74% (after global-route repair) | `make check-hold-buffers` |
| static IR drop | 3% per rail (1% in the partition) | partition passes sign-off's `ir` | slice-route-3, `signoff run` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| mutants | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20; partition 29 of 30 and 17 of 20 | `make test` |
| scan | every chain shifts intact | partition 2 chains of 1,912 (routed netlist of slice-route-3); top 12 chains on the netlist of top-cts-3, chains walked by region | `make test-scan-slice`, `make test-scan-top` |

The partition's sign-off run (`slice-signoff-1`) passes lock, design, size, structure, grid, placement, equivalence, bench, parasitics, corners, slack, crossings, RTL, exceptions, constrained, clocks, SDC, coverage, gate-level simulation, power, IR and mutants. It fails routing, DRC, LVS (503 shorts), antennas (74 nets) and electrical (219 slew and 38 capacitance misses), all listed with their figures in `signoff/pending`. Flat timing across both levels needs the top's sign-off run and has not been run.

The design review table in `doc/design_review.rst` lists each finding's status, and `doc/verification.rst` lists every surviving mutant with what answers it or why no test can reach it.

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
| `make slice-abstract`, `make top-final` | one level to its views or GDS; `SLICE_VIEWS=abstract_cts` starts the top from the partition's views after its tree |
| `make check-targets` | partition utilization, channel widths, hold-buffer area and south pin order; each has a `-fault` target that shows it failing |
| `make test-scan-slice`, `make test-scan-top` | scan shift through every chain of the final netlists; `make test-scan-fault` |
| `make flat-timing` | flat timing and the clock report across both levels from their sign-off runs; `make flat-timing-fault` |
| `make cases` | regenerates the bench's cases from the model |

`scripts/bench.sh` runs the testbench alone.
