# Lipari-CLCT

Lipari-CLCT is the cathode segment trigger core of a CSC chamber motherboard ASIC. Every bunch crossing it takes six layers by 160 half-strips of comparator hits from five links, stretches them, scores every key half-strip against a set of templates in four hardened partitions (`clct_slice`), fits the position of each partition's best two candidates with layer weights held in SRAM, cancels ghosts across partitions, sends the chamber's best two candidates, and buffers all candidates for 256 crossings until a Level-1 accept reads them out. It is built in sky130 with the `sky130_fd_sc_hd` cells and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 80.16 MHz.

![routed partition clct_slice, run slice-route-3](doc/clct_slice_routed.png)

The design is described in `doc/`: the specification (`specification.rst`), the ports and registers (`interface.rst`), the floorplan (`floorplan.rst`), the test plan (`verification.rst`) and the review table (`design_review.rst`). Runs and their records are in `runs/`, and the sign-off items that are still open in `signoff/pending`.

## Status

The RTL is frozen at commit 5b40f1c (see the specification). Nothing is signed off. Both levels have been routed to GDS and through a full `signoff run` once: the partition on a detailed route stopped after four iterations (`slice-signoff-1`, SIGNOFF OPEN), and the top, routed to zero router markers and repaired after routing, on those partition views (`top-signoff-1`, SIGNOFF FAIL, each miss listed in `signoff/pending`). Flat timing and the clock report across both levels have first figures (`flat-timing-1`), which miss setup, hold, insertion and skew. The partition's second route (`slice-route-5`) reached 8 router markers at iteration 36, but the routes of its two antenna rounds began again from thousands of markers and left 4,062, and the repair stage's route after it began at 64,769 markers and was stopped (`slice-eco-1`). A rebuild of the top with the fixes that `top-signoff-1` called for (`top-route-6`: configuration copies kept apart and placed at their partitions, port buffers) placed at +0.577 ns and built its tree at +0.658 ns, but its global route had not ended after two hours and was stopped; the flow keeps those fixes. The figures below come from the runs named in the table (records in `runs/`).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, partition | 12.475 ns | setup slack +0.114 ns, hold +0.069 ns, both modes and corners, extracted parasitics, 5% OCV (sign-off `slack` passes) | slice-route-3, `signoff run` |
| core clock, top | 12.475 ns | routed and extracted: setup -0.316 ns (8 endpoints at the partition configuration pins), hold -0.040 ns (one endpoint, `s_axi_arvalid`); flat across both levels -0.875 ns setup, -0.035 ns hold | top-signoff-1, flat-timing-1 |
| throughput | 2 cycles per frame | 2 | bench run workload |
| trigger latency | at most 18 cycles | 17 | bench run workload |
| partition cells | 16,000 planned, 32,000 ceiling | 35,172 at synthesis, 36,064 placed | slice-route-3 |
| top's own cells | 14,000 planned, 28,000 ceiling | 41,578 at synthesis, 45,273 placed | top-place-3 |
| partition outline | 4:3 at 50%, met1 to met4 | 811.90 x 609.28 um core, 49.95% at the floorplan, 55.2% routed | `make check-utilization` |
| top outline | 2:1, channels at most 40 um, met1 to met5 | 3,835.02 x 1,917.60 um core, 39.56 um channels | `make check-channels` |
| south pin order | link block's order | 547 of 547 pins in order | `make check-pin-order` |
| clock insertion | at most 6.0 ns | flat, extracted, slow corner: partitions' registers 5.49 to 5.83 ns, SRAM clock pins 5.01 to 5.66 ns, top's own registers 5.44 to 6.32 ns (miss) | flat-timing-1 |
| clock skew | at most 0.7 ns | flat, extracted, slow corner: 1.312 ns over all sinks of both clocks (miss), 0.887 ns over the top's own core_clk registers, 0.199 ns in each partition | flat-timing-1 |
| hold buffers | under 8% of cell area | partition 1.10% (slice-route-3), top 2.12% after post-route repair (top-route-5) | `make check-hold-buffers` |
| static IR drop | 3% per rail (1% in the partition) | partition passes sign-off's `ir`; top 0.92% on VDD and VSS, fed at the met5 straps' pins on the die edge | slice-signoff-1, top-signoff-1 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| mutants | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20; partition 29 of 30 and 17 of 20 | `make test` |
| scan | every chain shifts intact | partition 2 chains of 1,912 (routed netlist of slice-route-3); top 12 chains on the final netlist of top-route-5 with that partition netlist (chains 8 to 10 of 2,072 to 2,073, 11 of 180) | `make test-scan-slice`, `make test-scan-top` |

The partition's sign-off run (`slice-signoff-1`) passes lock, design, size, structure, grid, placement, equivalence, bench, parasitics, corners, slack, crossings, RTL, exceptions, constrained, clocks, SDC, coverage, gate-level simulation, power, IR and mutants. It fails routing, DRC, LVS (503 shorts), antennas (74 nets) and electrical (219 slew and 38 capacitance misses), all listed with their figures in `signoff/pending`.

The top's sign-off run (`top-signoff-1`) passes lock, design, size, equivalence, bench, coverage, grid, placement, parasitics, corners, power, routing, gate-level simulation, macros, exceptions, constrained, SDC, IR, RTL and mutants. It fails slack (setup -0.316 ns, hold -0.040 ns), clocks (clock-pin slew of 271.7 ps at the typical corner against 150 ps), electrical (slew, capacitance and 26 ports without a buffer), antennas (2 nets) and DRC, whose markers all lie inside the partition's GDS. LVS stops because the partition has no passing run, and levels stays open for the same reason. Its structure and crossings misses were two stale entries of the sign-off configuration, since removed. Flat timing (`make flat-timing` on both runs) misses setup by 0.875 ns on the same configuration paths, hold by 0.035 ns on `s_axi_arvalid`, insertion (6.32 ns) and skew (1.31 ns); the records give the paths and the causes.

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
