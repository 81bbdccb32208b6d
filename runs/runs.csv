run,date,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,notes
slice-synth-1,2026-12-24,clct_slice,synthesis,,,,,,265080,45857,"first synthesis at N_TEMPLATES = 6 (ABC delay script, no adder map, -noabc)"
slice-synth-n4,2026-12-24,clct_slice,synthesis,,,,,,239994,40957,"copy of the same RTL with N_TEMPLATES = 4"
slice-synth-n8,2026-12-24,clct_slice,synthesis,,,,,,299147,53235,"copy of the same RTL with N_TEMPLATES = 8; over the size check's 48,000 cells"
slice-synth-stock,2026-12-24,clct_slice,synthesis,,,,,,231000,27076,"N_TEMPLATES = 6 with the stock ABC script and adder map"
slice-place-1,2026-12-24,clct_slice,placement,1.508,0.000,-0.006,1.17,,302818,46479,"ideal clocks, repair_design only; overflow column is the placer's congestion estimate"
slice-place-stock,2026-12-24,clct_slice,placement,-0.544,-5.657,-0.006,1.22,,281797,,"stock synthesis settings, same flow as slice-place-1"
slice-place-2,2026-12-24,clct_slice,placement,1.027,0.000,0.097,0,,291198,43385,"newer RTL, port buffers; global route of this database: no overflow; scan enable found unbuffered"
slice-place-3,2026-12-24,clct_slice,placement,-1.315,-126.515,0.044,,,302670,44808,"newer RTL (42,010 cells at synthesis), scan enable free in the flow; layer threshold now reaches best_template from the port"
top-synth-1,2026-12-24,lipari_clct,synthesis,,,,,,288828,41643,"own logic only, partitions as black boxes, SRAMs excluded"
slice-synth-2,2026-12-24,clct_slice,synthesis,,,,,,233000,37141,"N_TEMPLATES = 4 in the RTL"
slice-place-4,2026-12-24,clct_slice,placement,-0.043,-0.068,0.044,,,268309,38598,"N_TEMPLATES = 4, repair_timing at placement; 209 pins over the slew limit in constant ghost-filter cones"
slice-synth-3,2026-12-24,clct_slice,synthesis,,,,,,223179,35172,"N_TEMPLATES = 4, constants optimized across the kept boundaries"
slice-place-5,2026-12-24,clct_slice,placement,0.054,0.000,0.044,0,,257419,36580,"N_TEMPLATES = 4; 3,824 scan flops, 1 clock gate, core 811.90 x 609.28 um; no slew, capacitance or fanout violation; global route on met1 to met4 without overflow, 1.91 m"
top-synth-2,2026-12-24,lipari_clct,synthesis,,,,,,288982,41578,"own logic only, constants optimized across the kept boundaries"
top-place-trial1,2026-12-24,lipari_clct,placement,0.856,0.000,-0.003,,,379516,45329,"scratch netlist at N_TEMPLATES = 6, ideal clocks, density 0.50, functional SDC in the flow; scan_en left unbuffered, south band spilled"
top-place-trial2,2026-12-24,lipari_clct,placement,-5.901,-5291.764,-0.004,,,383917,45338,"density 0.65, test pins free in the flow: scan_en strung into a chain of 40 buffers; ghost_sort region diverged (GPL-0305)"
top-place-1,2026-12-24,lipari_clct,placement,1.245,0.000,-0.004,,,374494,46420,"build netlist at N_TEMPLATES = 4, fanout bound 24, on top of 80ecb00; 34 slew misses on shared tie cells"
top-place-2,2026-12-24,lipari_clct,placement,1.177,0.000,-0.004,,,372287,46510,"tie cells repaired; 4 slew misses left (scan_out[6:7] until stitching, ro_data_o[2] and [18] by 80 ps)"
top-crossings-1,2026-12-24,lipari_clct,placement,,,,,,,,"crossings and structure alone on the placed top: both reset pins reach only their synchronizer's first stage; scan and AXI constant-bit items open"
slice-route-1,2026-12-24,clct_slice,global route,-0.723,,0.111,19209,,,,"first global route after the tree, adjustments 0.6/0.45/0.2/0.15: 93.8% usage, GRT-0116; detailed route stopped on DRT-0509"
slice-grt-trial,2026-12-24,clct_slice,global route,,,,58,,,,"scratch global route only, adjustments 0.3/0.25/0.15/0.1: 68.0% usage, single-edge overflows on met3 and met1"
slice-route-1b,2026-12-24,clct_slice,global route,-0.491,,0.115,0,,,,"adjustments 0.25/0.25/0.1/0.1: no overflow, 2.15 m; all misses from cfg_min_layers_i into best_template at the 6.0 ns budget"
top-cts-trial1,2026-12-24,lipari_clct,clock tree,-7.725,,-7.756,,,,,"three-level H trunks on the placed partition views: 11.5 ns leaf into the untreed partition pin, 2.1 ns before the taps, gated branches 0.6 to 1.4 ns late; stopped"
slice-route-2,2026-12-24,clct_slice,detailed route (stopped),0.212,0.000,0.041,0,37589,,,"configuration inputs at 4.0 ns; global route clean at 62.8%; detailed route 47,579 / 38,753 / 37,589 violations in iterations 0 to 2, 26,844 met1 shorts; stopped"
top-cts-1,2026-12-24,lipari_clct,clock tree,0.993,0.000,0.015,,,,,"met5 trunks, gate groups, balance with legalization: group means within 0.08 ns of plan; sinks 4.63 to 5.36 ns slow, 1.82 to 2.08 ns fast; 769 hold buffers; on the partition's views after its tree"
slice-route-3,2026-12-25,clct_slice,GDS,0.219,0.000,0.042,0,19413,254091,36064,"density 0.55, adjustments 0.25/0.25/0.1/0.05, detailed route stopped after iterations 0 to 3; WNS and hold from global route, DRC column is the router's markers"
slice-signoff-1,2026-12-25,clct_slice,sign-off,0.114,0.000,0.069,0,3316,273030,,"full signoff run on slice-route-3: routing, DRC, LVS (503 shorts), antenna (74 nets) and electrical fail; slack, clocks, IR, equivalence, gate-level simulation pass; with those rows in signoff/pending and --record, SIGNOFF OPEN; DRC column is m1.2 markers"
scan-shift-1,2026-12-25,both,scan shift,,,,,,,,"make test-scan-slice on the routed partition netlist: 2 chains of 1,912 pass; make test-scan-top on the top's netlist after the tree with the routed partition: 12 chains pass"
top-early-cts,2026-12-25,lipari_clct,clock tree,,,,,,,,"signoff --early on the top after its tree (partition views after its tree): lock, exceptions, constrained, sdc and placement pass"
top-grt-trial1,2026-12-25,lipari_clct,global route,,,,77085,,,,"quick global route (3 congestion iterations, no pin access) of top-cts-1's database: overflow over the SRAM rows from band B and over the partitions from scan chains"
top-place-trial3,2026-12-25,lipari_clct,placement,-0.433,-0.751,-0.897,41817,,,,"scan chains by region and ghost_sort moved to the east margin on the first pass's floorplan; overflow from the same quick global route, now in the 226 um east margin and band B"
top-place-3,2026-12-25,lipari_clct,placement,0.501,0.000,-1.052,3436,,398480,45273,"band B 142.36 um, die 3857.10 x 1939.36 um, east margin 351 um beside the SRAM rows; overflow from the quick global route of a scratch copy of the same placement"
top-cts-2,2026-12-25,lipari_clct,clock tree,0.465,0.000,0.016,,,,,"leaves by band and margin, each at its flops' centre: sinks 4.74 to 5.30 ns slow, 1.80 to 2.05 ns fast; 650 hold buffers"
top-route-1,2026-12-25,lipari_clct,global route,-0.894,,-0.981,0,,,,"global route of top-cts-2 without overflow; first try stopped with GRT-0229 in repair, second with non-default rules off; misses from clock gates whose leaves came from the wrong taps"
top-cts-3,2026-12-25,lipari_clct,clock tree,0.469,0.000,0.024,,,,,"clock gates at the centre of their flops before their taps are chosen: sinks 4.74 to 5.22 ns slow, 1.80 to 2.02 ns fast; 600 hold buffers"
top-route-2,2026-12-25,lipari_clct,global route,-1.876,,-0.317,0,,,,"global route of top-cts-3 without overflow; repair stopped with GRT-0229 inside incremental routing again; figures before repair"
top-route-3,2026-12-25,lipari_clct,global route,-0.137,,-0.002,0,,441540,,"repair outside incremental routing and a second full global route: no overflow, 23% of tracks; 770 hold buffers (1.74%); detailed route stopped after iterations 0 and 1 (52,040 and 34,847 markers, 24,077 met1 shorts)"
scan-shift-2,2026-12-25,lipari_clct,scan shift,,,,,,,,"make test-scan-top on the netlist of top-cts-3 (chains walked by region) with the partition netlist of slice-route-3: 12 chains pass"
top-route-4,2026-12-25,lipari_clct,global route,,,,9258,,,,"adjustments 0.6/0.45/0.2/0.15 on met1 to met4: stopped after an hour of congestion iterations; quick routes with ten iterations: 9,258 overflow, 1,148 with 0.4/0.35/0.15/0.1, 59 with 0.25/0.25/0.1/0.1"
slice-route-4,2026-12-25,clct_slice,detailed route,,,,0,8,,,"detailed route of slice-route-3's global route to the router's end: 8 markers from iteration 35, stopped in iteration 53 at the session's end without a database"
top-route-5,2026-12-25,lipari_clct,detailed route and repair,-0.310,,0.011,0,0,,,"detailed route to zero markers at iteration 11 (61 min with two antenna rounds); post-route repair on extracted parasitics: setup -0.275 to -0.310 ns, hold -0.106 to +0.011 ns, 182 hold buffers, 2 antenna nets left; GDS passes its check; on the partition views of slice-route-3"
top-signoff-1,2026-12-25,lipari_clct,sign-off,-0.316,,-0.040,0,,446334,,"full signoff run on top-route-5 with the partition of slice-route-3: SIGNOFF FAIL on structure, crossings, antenna, DRC (all inside the partition), LVS (partition not signed off), slack, clocks, electrical; levels open"
flat-timing-1,2026-12-25,both,flat timing,-0.875,-127.011,-0.035,,,,,"make flat-timing on top-signoff-1 and slice-signoff-1: insertion 6.322 ns at the top's own registers, skew 1.312 ns over all sinks; partitions within 0.2 ns"
mutants-seed2-1,2026-12-25,lipari_clct,mutants,,,,,,,,"signoff --only mutants --seed 2 on the trial placement's partition views after the new cases: 29 of 30 and 18 of 20, the three left unreachable"
scan-shift-3,2026-12-25,lipari_clct,scan shift,,,,,,,,"make test-scan-top on the final netlist of top-route-5 with the partition netlist of slice-route-3: 12 chains pass"
handoff-1,2026-12-25,both,hand-off views,,,,,,,,"make handoff on top-route-5 (partition views of slice-route-3): GDS, LEF, Liberty and SPEF per corner, netlist and SDC of both levels under build/handoff; top LEF 3857.1 x 1939.36 um with 693 pins"
slice-route-5,2026-12-25,clct_slice,detailed route,,,,0,4062,,,"same database as slice-route-4; 8 markers at iteration 36 (4 h 27 min under load), then two antenna rounds (79 and 15 nets) whose routes restarted from thousands of markers and ended at 4,062; 5 antenna nets left; 5 h 40 min"
slice-eco-1,2026-12-25,clct_slice,post-route repair (stopped),0.095,,0.098,,39911,,,"repair stage on slice-route-5: 289 nets routed again, but the detailed route restarted at 64,769 markers (39,911 after iteration 1); stopped without a database"
slice-route-6,2026-12-25,clct_slice,detailed route (stopped after iteration 19),,,,0,206,,,"global route with met1 0.5, met2 0.2, met3 0.0, met4 0.0 (no overflow, 2.204 m); 2,705 diodes and 268 jumpers before routing; markers 40,702 at iteration 0, 568 at 12, 206 at 19, in the ghost filter and best-two region; no database yet"
top-synth-7,2026-12-25,lipari_clct,synthesis,,,,,,,41611,"configuration copies kept by synth_keep.tcl; 389 cells under the size check's bar of 42,000"
top-route-7-cts,2026-12-25,lipari_clct,clock structure,0.834,0.000,0.033,,,,,"trunks along the bands, median-split leaf trees; groups 4.689 to 5.215 ns at the slow corner on the placement estimate; 562 hold buffers"
top-route-7-grt,2026-12-25,lipari_clct,global route,0.355,,-0.167,245,,,,"30 congestion iterations, congestion allowed; spot in the south band at x 3,443 um"
top-route-7,2026-12-25,lipari_clct,detailed route,,,,,7,,,"36 iterations to 2 markers, two antenna rounds (276, 56 nets), 13 antenna nets and 7 markers left; 40 min"
top-eco-7,2026-12-25,lipari_clct,post-route repair,0.183,,0.050,,,,,"on the partition views of slice-route-3; 26 fanout delay cells swapped for buf_8; 296 slew and 14 capacitance pins over their limits after repair"
top-signoff-2,2026-12-25,lipari_clct,sign-off,0.169,,0.015,,,448640,41599,"SIGNOFF FAIL: clocks (port register skew 0.5053 ns), electrical (296 slew, 14 capacitance), antenna (3 nets), drc (inside the partition), lvs and levels wait for the partition; slack passes once its stale pending row was removed"
flat-timing-2,2026-12-25,both,flat timing,-0.253,-0.622,-0.157,,,,,"insertion 6.687 ns at the top's own registers, skew 1.554 ns over all sinks; partitions 5.47 to 5.69 ns"
scan-shift-4,2026-12-25,lipari_clct,scan shift,,,,,,,,"make test-scan-top on the final netlist of top-route-7 with the partition netlist of slice-route-3: 12 chains pass"
ci-9,2026-12-25,both,CI dry run,,,,,,,,".ci/run on a clean clone of 2d43ffd with an empty HOME: passed in 18 min 10 s"
handoff-2,2026-12-25,both,hand-off views,,,,,,,,"make handoff on top-route-7 (partition views and GDS of slice-route-3): views of both levels under build/handoff, every view read back by KLayout and OpenSTA (handoff_check PASS), pin listing of 691 top and 356 partition pins"
ci-9b,2026-12-25,both,CI dry run,,,,,,,,".ci/run on a clean clone of 1d46120 with an empty HOME: passed in 15 min 59 s"
slice-route-7,2026-12-25,clct_slice,"detailed route (trial A, stopped)",,,,0,565,,,"one site of padding either side of the sort's cells in detailed placement only; markers as slice-route-6 (565 at iteration 12); stopped for slice-route-9"
slice-route-8,2026-12-25,clct_slice,"detailed route (trial B, stopped)",,,,0,255,,,"a site of padding right of every cell in global and detailed placement, density 0.65; 10% to 20% fewer markers early, the same tail (255 at iterations 16 and 17); stopped after 3 h 26 min"
slice-route-9,2026-12-26,clct_slice,detailed route,-0.198,,0.122,0,0,,,"partial blockage (70% of sites) over the crossing region during global placement, density 0.62; global route 2.258 m without overflow; zero markers at iteration 21, about 60 min at 8 threads; 69 antenna nets left"
slice-eco-2,2026-12-26,clct_slice,post-route repair (stopped),-0.586,,0.038,,22041,,,"repair on extracted parasitics of slice-route-9 (735 slew, 65 capacitance, 69 antenna nets): its capped route began again at 39,654 markers and stood at 22,041 after iteration 2; stopped"
slice-signoff-2,2026-12-26,clct_slice,sign-off,-0.577,,0.075,0,0,278273,40329,"full signoff run on the routed partition of slice-route-9 without its repair: routing, DRC and LVS pass (once their stale pending rows were removed, confirmed by an --only run with --record); open: slack, electrical (743 slew, 65 capacitance), antenna (69 nets)"
ci-10,2026-12-26,both,CI dry run,,,,,,,,"clean clone of 3c9cd24 with an empty HOME and a bare PATH: .ci/run installed pytest from Debian's package and passed in 16 min 15 s"
top-route-8,2026-12-26,lipari_clct,clock tree to repair,-1.144,,0.055,,0,,,"branch buffer at each tap, leaf drivers at their sinks' centre, clkbuf_16 leaves; balance on the first global route in a session of its own (72 delay buffers out); global route group means 5.50 to 6.30 ns against the partitions' 5.70 ns; detailed route 41 min; two repair rounds on the partition views of slice-route-9: 148 slew and 5 capacitance pins over"
top-signoff-3,2026-12-26,lipari_clct,sign-off,-1.114,,0.045,0,0,452199,52350,"full signoff run: DRC, LVS and clocks pass once their stale pending rows are removed; slack fails on ro_data_o[10] (-1.114 ns); open: electrical (148 slew, 5 capacitance), antenna (2 nets), levels (partition not signed off); 237.7 mW, IR 0.93%"
flat-timing-3,2026-12-26,both,flat timing,-1.205,-1.220,0.045,,,,,"make flat-timing on top-signoff-3 and slice-signoff-2: hold met (+0.147 slow, +0.045 fast); insertion 6.370 ns at the top's own registers; skew 1.594 ns over all sinks (SRAM pins and reg_clk registers early, 4.78 to 5.13 ns)"
scan-shift-5,2026-12-26,both,scan shift,,,,,,,,"make test-scan on the final netlists of slice-route-9 and top-route-8: partition 2 chains of 1,912, top 12 chains (2,079 to 2,080 and 180) pass"
handoff-3,2026-12-26,both,hand-off views,,,,,,,,"make handoff on top-route-8 and the partition views of slice-route-9 (written by hand from its routed database): views of both levels under build/handoff, every view read back (handoff_check PASS), pin listing of 691 top and 356 partition pins"
slice-eco-3,2026-12-26,clct_slice,post-route repair (stopped),-0.586,,0.038,,13892,,,"the committed repair stage (route to its own end) on slice-route-9: 39,654 markers at iteration 0, 13,892 at iteration 6 after about 75 min (the first route: 1,381 at iteration 6); stopped at the end of the session"
slice-route-10,2026-12-26,clct_slice,global and detailed route,-0.293,,0.021,0,0,279870,,"global route repairs before and after the diodes (30% slew and capacitance, 0.35 ns setup margins): +0.041 ns before routing (-0.198 in slice-route-9); one router call to zero markers at iteration 16 in 4,491 s; 52 antenna nets; figures on the route's extraction"
slice-eco-4,2026-12-26,clct_slice,post-route repair (stopped),-0.586,,0.038,,62,,,"on slice-route-9: 711 changed nets routed with the other nets' guides cleared; 62 to 78 markers from iteration 4 to 23; stopped"
slice-eco-5,2026-12-26,clct_slice,post-route repair (stopped),-0.293,,0.021,,66,,,"on slice-route-10: 181 changed nets, then the nets named by the markers and those of the cells beside them (125 nets); 66 markers left; stopped"
slice-eco-6,2026-12-26,clct_slice,post-route repair,-0.293,,0.021,,245,,,"on slice-route-10: 152 diodes on the routed wires, repair, 286 changed nets, then every net from the same session: 245 markers after 64 iterations (66 min); the routed partition was kept"
slice-signoff-3,2026-12-26,clct_slice,sign-off,-0.276,,0.063,0,0,279870,,"SIGNOFF OPEN: 25 checks pass; open: slack (9 endpoints), electrical (45 slew, 1 capacitance), antenna (52 nets); recorded"
top-eco-trial,2026-12-26,lipari_clct,post-route repair (stopped),-1.375,,-0.201,,152,,,"on top-route-8: readout registers to their pins, 56 buffers into the channels, repair with no setup violation on its estimate; the incremental route stood at 202 to 662 markers, the route from every guide at 152 after 16 iterations, and the session ended in the antenna round without a message"
top-signoff-4,2026-12-26,lipari_clct,sign-off,-1.114,,0.045,0,0,452200,,"full signoff run on top-route-8's repair with the partition views of slice-route-10 (final views written by the commands of make top-final, run by hand): 26 checks pass, DRC 1,490 s; open: slack (ro_data_o[10]), electrical (148 slew, 5 capacitance), antenna (2 nets), levels; recorded"
flat-timing-4,2026-12-26,both,flat timing,-1.206,-1.223,0.045,,,,,"make flat-timing on top-signoff-4 and slice-signoff-3: hold met (+0.147 slow, +0.045 fast); insertion 6.370 ns and skew 1.594 ns as before; partitions 5.513 to 5.734 ns"
scan-shift-6,2026-12-26,both,scan shift,,,,,,,,"make test-scan-slice and test-scan-top on the final netlists of slice-route-10 and top-route-8: partition 2 chains of 1,912, top 12 chains pass"
handoff-4,2026-12-26,both,hand-off views,,,,,,,,"make handoff handoff-check pin-listing (with -o for the level stages, whose stamps name earlier runs) on top-route-8 and slice-route-10: every view read back (handoff_check PASS), 691 top and 356 partition pins listed"
ci-14,2026-12-26,both,CI dry run,,,,,,,,"clean clone of decb5a4 with an empty HOME and a bare PATH: .ci/run passed in 18 min 23 s (the machine also ran a top repair trial at eight threads)"
slice-route-11,2026-12-26,clct_slice,global and detailed route,-0.060,,0.028,0,0,,,"repairs at the global route also hold nets to 24 loads and wires to 600 um: +0.134 ns before routing; one router call to zero markers at iteration 22 in 6,399 s; on its extraction 26 slew and 3 capacitance pins over, 74 antenna nets"
top-eco-8,2026-12-26,lipari_clct,post-route repair (stopped),-9.364,,0.033,,0,,,"on top-route-8: registers moved with their chains taken out by the resizer, route from scratch with 8,028 diodes only after a new global route; zero markers, but the moved registers' nets kept stale parasitics in repair and got diodes instead of buffers: 2,712 slew and 38 capacitance pins over; not kept"
ci-15,2026-12-26,both,CI dry run,,,,,,,,".ci/run on a clean clone of b993040 with an empty HOME and a bare PATH: passed in 17 min 45 s (the partition's repair stage ran at eight threads beside it)"
slice-eco-7,2026-12-26,clct_slice,post-route repair (trial; stopped),-0.060,,0.028,,18,,,"on slice-route-11, by hand: 190 diodes on the routed wires and repair, then every net routed again from scratch after a new global route with 1,293 diodes only: 43,629 markers at iteration 0, 18 from iteration 23 to 26; stopped, not committed"
slice-signoff-4,2026-12-26,clct_slice,sign-off,0.137,,0.070,0,0,295380,,"SIGNOFF OPEN on slice-route-11 (final views by hand, no repair): 26 checks pass, slack among them; open: electrical (26 slew, 3 capacitance pins), antenna (74 nets); recorded"
scan-shift-7,2026-12-26,both,scan shift,,,,,,,,"make test-scan on the final netlists of slice-route-11 and top-route-8: partition 2 chains of 1,912, top 12 chains pass"
handoff-5,2026-12-26,both,hand-off views,,,,,,,,"the commands of make top-handoff run by hand per corner, then make handoff (with -o for the level stages, whose stamps were removed or name earlier runs) on top-route-8 and slice-route-11: every view read back (handoff_check PASS), 691 top and 356 partition pins listed"
top-signoff-5,2026-12-26,lipari_clct,sign-off,-1.114,,0.045,0,0,452200,41599,"SIGNOFF OPEN on top-route-8 with the partition views of slice-route-11 (GDS written again): 26 checks pass; open: slack (ro_data_o[10]), electrical (148 slew, 5 capacitance), antenna (2 nets), levels; 239.7 mW, IR 0.944%; recorded (a first run beside the partition's sign-off failed LVS and left the partitions out of power)"
flat-timing-5,2026-12-26,both,flat timing,-1.185,-1.185,0.045,,,,,"make flat-timing on top-signoff-5 and slice-signoff-4: hold met (+0.147 slow, +0.045 fast); insertion 6.370 ns and skew 1.594 ns as before; partitions 5.551 to 5.791 ns"
top-route-9,2026-12-26,lipari_clct,placement to post-route repair,0.039,,0.049,,0,,,"readout output registers moved to their pins at placement (trial P, ec75675, in a worktree at eight threads); global route +0.420 ns; route 2,462 s; repair round 1 -0.005 ns (116 slew, 15 capacitance pins), round 2 +0.039 ns, hold +0.049 ns, 77 slew and 5 capacitance pins, 0 markers, 0 antenna nets on the stage's own extraction"
slice-eco-8,2026-12-26,clct_slice,post-route repair (probes and trial; not kept),-0.060,,0.028,,246,,,"on slice-route-11: the router's ~50 markers between kept wires (clock spacing, port pins) named no routed net and had been counted as the stage's own; repair_antennas and the global route's incremental end took the wires of 33 and 15 unlisted nets; new stage with own diodes and passes in sessions of their own: 252, 246 and 213 markers on routed nets after the first three passes (met1 shorts in the lower best-two sort), so the routed partition is kept"
ci-16,2026-12-26,both,CI dry run,,,,,,,,".ci/run on a clean clone of a43d555 with an empty HOME and a bare PATH: passed in 19 min 16 s (the top's sign-off ran beside it at seven jobs)"
scan-shift-8,2026-12-26,both,scan shift,,,,,,,,"make test-scan on the final netlists of slice-route-11 and top-route-9: partition 2 chains of 1,912, top 12 chains (2,079 to 2,080 and 180) pass; make check-targets: top hold buffers 1.42%, 547 of 547 south pins in order"
top-signoff-6,2026-12-26,lipari_clct,sign-off,0.033,,0.020,0,0,445630,41599,"SIGNOFF OPEN on top-route-9 with the partition views of slice-route-11: 28 checks pass, slack, antennas, DRC and LVS among them; open: electrical (77 slew, 5 capacitance pins), levels; 238.8 mW, IR 0.939%; recorded (a first run failed on stale pending rows and a partition GDS written again; see the record)"
flat-timing-6,2026-12-26,both,flat timing,0.033,0.000,0.020,,,,,"make flat-timing on top-signoff-6 and slice-signoff-4: setup +0.033 ns and hold (+0.159 slow, +0.020 fast) met in both modes; insertion 6.126 ns and skew 1.375 ns still miss; partitions 5.407 to 5.646 ns"
handoff-6,2026-12-26,both,hand-off views,,,,,,,,"make handoff (with -o for the partition's stages, whose results were written by hand) on top-route-9 and slice-route-11: every view read back (handoff_check PASS), 691 top and 356 partition pins listed"
top-eco-9,2026-12-27,lipari_clct,post-route repair (trial; not kept),0.040,,0.051,,,,,"on top-route-9: new repair buffers whose nets span more than 200 um made buf_8 (14 in round 1, 1 in round 2): 53 slew and 4 capacitance pins (worst 1.61 ns) against 77 and 5 on the stage's own extraction, but one antenna net left; not signed off, not committed"
ci-17,2026-12-27,both,CI dry run,,,,,,,,".ci/run on a clean clone of f231769 with an empty HOME and a bare PATH: passed in 19 min 52 s (the top's sign-off ran beside it at eight jobs)"
ci-18,2026-12-27,both,CI dry run,,,,,,,,".ci/run on a clean clone of 9ef9a2e with an empty HOME and a bare PATH: passed in 22 min 18 s (the release run of make signoff ran beside it at two jobs of eight threads)"
clean-signoff-1,2026-12-27,both,make signoff from a clean checkout,-0.056,-0.085,0.047,,0,445915,,"make signoff on a clean clone of 9ef9a2e, two make jobs at eight threads: 5 h 29 min (miss); partition identical to slice-route-11 (SIGNOFF OPEN, antenna and electrical open; its repair stage fell back after 89 min); top SIGNOFF FAIL on slack (-0.056 ns, readout path to ro_data_o[8]) with 102 slew and 7 capacitance pins; flat insertion 6.117 ns, skew 1.453 ns"
ci-19,2026-12-27,both,CI dry run,,,,,,,,".ci/run on a clean clone of 20e76f9 with an empty HOME and a bare PATH: passed in 22 min 47 s (a probe of the top's plan stages ran beside it at eight threads)"
top-place-trial4,2026-12-27,lipari_clct,readout multiplexer moved into the east margin (make signoff on a clean clone of c85c020),-2.343,,,,,,,"stopped after the top's clock tree: the multiplexer's move added 615 mm of wire and the ghost sort's 250 mm; placement -2.343 ns, tree -1.563 ns; the balance's global route ran over 30 minutes"
top-place-trial5,2026-12-27,lipari_clct,channel keep-outs alone (397645d with them),-2.310,,,,,,,"stopped after the top's clock tree: the keep-outs changed the global placement, and the ghost sort's move by the extremes squeezed it into half the east margin; placement -2.310 ns, tree -1.201 ns"
top-route-10,2026-12-27,lipari_clct,0.4 ns setup margin at the global route (72d3cf2),0.052,,0.041,,0,,,"make signoff in a clone holding clean-signoff-1's build: partition repair stage stopped after its first pass and fell back in 1,796 s; top global route +0.388 ns after repair, repair stage +0.053 ns; sign-off meets setup and hold, 134 slew and 8 capacitance pins, 2 outputs without a port buffer"
top-route-11,2026-12-27,lipari_clct,channels kept free and the ghost sort mapped by rank (078326d),0.006,,0.007,,0,,,"make signoff in a clone holding top-route-10's partition build: placement +0.502 ns, global route +0.333 ns after repair, repair stage +0.010 ns; sign-off meets setup and hold, 54 slew pins (worst 1.581 ns), 1 capacitance pin, 5 outputs without a port buffer; hold buffers 1.91%"
ci-20,2026-12-27,both,CI dry run,,,,,,,,".ci/run on a clean clone of 078326d with an empty HOME and a bare PATH: passed in 24 min 50 s (the sign-off of top-route-11 and its checks ran beside it)"
top-signoff-7,2026-12-27,lipari_clct,signoff run --record on top-route-11,0.006,,0.007,,0,448458,,"SIGNOFF OPEN, 27 checks pass; open: electrical (54 slew pins, 1 capacitance pin, 5 outputs without a port buffer), levels; figures written to runs/signoff.csv"
ci-21,2026-12-27,both,CI dry run,,,,,,,,".ci/run on a clean clone of 6b1f1e4 with an empty HOME and a bare PATH: passed in 23 min 42 s, alone on the machine"
ci-22,2026-12-27,both,CI dry run,,,,,,,,".ci/run on a clean clone of 8bc915e with an empty HOME and a bare PATH, the test steps as three make jobs: passed in 9 min 4 s (544 s), alone on the machine; every step ran (model tests, benches, coverage, mutants, four-state reset, the partition through placement, both early runs, the floorplan check)"
clean-signoff-2,2026-12-27,both,make signoff from a clean checkout,-0.070,-0.070,0.036,,0,449442,,"make signoff SIGNOFF_FLAGS=--record on a clean clone of 37f6dea, two make jobs at eight threads: 3 h 17 min (met); partition identical to slice-route-11 (SIGNOFF OPEN: antenna 74 nets, electrical 26 slew and 3 capacitance pins); top SIGNOFF FAIL: slack (ro_data_o[8], fanout buffers for 40 antenna diodes), clocks (reg_clk port skew 0.809 ns), electrical 99 slew and 4 capacitance pins open; every port buffered; flat insertion 6.202 ns and skew 2.032 ns"
top-eco-9,2026-12-27,lipari_clct,repair stage without a fanout bound on clean-signoff-2's routed top,0.061,,0.033,,0,448700,,"make top-eco top-final handoff, signoff run --record, flat-timing, check-targets, test-scan in a clone of a228fff with the changed eco.tcl and clean-signoff-2's build: SIGNOFF FAIL, 26 checks pass; failed: clocks (reg_clk port skew 0.816 ns at u_axi_regs/cfg_distance_o[7], the last flop of scan chain 11); open: electrical (95 slew, 4 capacitance pins), levels; figures written to runs/signoff.csv"
flat-timing-8,2026-12-27,both,flat timing on top-eco-9,0.061,,0.033,,,,,"setup and hold met in both modes; insertion 6.208 ns at the top's own core_clk registers (miss), skew 2.040 ns slow and 0.744 ns fast over all 21,730 sinks (miss); 14 of 240 budget rows over"
top-eco-10,2026-12-27,lipari_clct,repair stage moves the late reg_clk port register's clock up one cluster buffer (c84f6c9),0.057,,0.038,,0,448688,,"make top-eco top-final handoff, signoff run --record, flat-timing, check-targets, test-scan on top-eco-9's build: reg_clk port skew 0.515 ns (0.816 ns before); the sign-off's only failure was the pending row that no longer had anything under it, which was then removed"
flat-timing-9,2026-12-27,both,flat timing on top-eco-10,0.057,,0.038,,,,,"setup and hold met in both modes (hold +0.204 ns slow, +0.038 ns fast); insertion 6.207 ns at the top's own core_clk registers (miss), skew 2.040 ns slow and 0.743 ns fast over all 21,730 sinks (miss); 14 of 240 budget rows over"
top-signoff-8,2026-12-27,lipari_clct,signoff run --record on top-eco-10 at 6f90729,0.057,,0.038,,0,448688,,"SIGNOFF OPEN, 27 checks pass (slack and clocks among them); open: electrical (94 slew, 4 capacitance pins), levels; figures written to runs/signoff.csv"
ci-23,2026-12-27,both,CI dry run,,,,,,,,".ci/run on a clean clone of 6f90729 with an empty HOME and a bare PATH: passed in 6 min 22 s (382 s), beside the end of top-signoff-8; every step ran"
ci-24,2026-12-27,both,CI dry run,,,,,,,,".ci/run on a clean clone of 805282d with an empty HOME and a bare PATH: passed in 6 min 17 s (377 s), alone on the machine; every step ran"
release-1,2026-12-27,both,make signoff from a clean checkout (release 1.0),0.057,,0.038,,0,448688,,"release run: make signoff SIGNOFF_FLAGS=--record on a clean clone of df368ae, two make jobs at eight threads, alone: 2 h 53 min (met); partition SIGNOFF OPEN, 25 pass (antenna 74 nets, electrical 26 slew and 3 capacitance pins open); top SIGNOFF OPEN, 27 pass (electrical 94 slew and 4 capacitance pins, levels open); flat setup and hold met, insertion 6.207 ns and skew 2.040 ns slow and 0.743 ns fast miss; runs/signoff.csv unchanged"
clean-signoff-3,2026-12-28,both,make signoff from a clean checkout (rebuild of the release inputs),0.057,,0.038,,0,448688,,"make signoff on a clean clone of f8ed2c2 on a new machine, two make jobs at eight threads: 4 h 24 min (met; partition route 8,173 s); partition SIGNOFF OPEN 26 pass, top SIGNOFF OPEN 28 pass (record check equal to runs/signoff.csv at both levels); own checks and clock report equal to release-1"
flat-timing-10,2026-12-28,both,flat timing with the clock report by region (bba2abf) on clean-signoff-3,0.057,,0.038,,,,,"rows of release-1 unchanged; latest core_clk registers in the south band (5.391 to 6.207 ns) and the east margin (5.123 to 6.207 ns), band B at most 5.423 ns; a probe found 574 registers over 6.0 ns, all hit stretcher column 3 at the south-east corner; make flat-timing-fault failed on all three faults"
ci-25,2026-12-28,both,CI dry run,,,,,,,,".ci/run on a clean clone of 051681e with an empty HOME and a bare PATH on this session's machine: passed in 10 min 29 s (629 s), alone on the machine; every step ran (pip refused the system Python and pytest came from Debian's package, as the script provides)"
flat-timing-fault-1,2026-12-28,both,make flat-timing-fault (SLICE_VIEWS=abstract_cts) on the placed databases of this session's build of 7d5d7a9,,,,,,,,"the five faulty inputs failed as required: no clock tree (insertion and skew in every session), partition parasitics cut after 1,000 nets, a top DEF without one register, shift constraints holding scan_en at 1 (test pins miss), and shift constraints leaving scan_en free without an input delay (no setup or hold path from it); on the placed views the shift sessions list scan_en as timed to 21,727 endpoints, func as held at 0; 10 min 40 s at four threads beside the flow"
clean-signoff-4,2026-12-28,both,make signoff from an empty build folder (7d5d7a9: scan_en timed in the shift mode),0.057,,0.038,,0,448688,,"make signoff SIGNOFF_FLAGS=--record at 7d5d7a9 on a new machine, two make jobs at eight threads: 4 h 9 min of run time (partition route 8,199 s); partition SIGNOFF OPEN 26 pass; top SIGNOFF FAIL on crossings in the shift mode (reset pins past the bypassed synchronizers to 379 synchronously reset flops), open electrical and levels; scan_en in the shift mode: partition setup +37.500 hold +0.164 ns, flat 21,727 endpoints setup +22.502 hold +1.810 ns fast; other figures equal to release-1; clock report equal to flat-timing-10, pin listing to release-1"
top-signoff-9,2026-12-28,lipari_clct,sign-off of clean-signoff-4's top with a shift-mode crossing entry for the reset pins,0.057,,0.038,,0,448688,,"signoff run --record on the build of clean-signoff-4 after signoff/lipari_clct.toml gained a crossing of the scheme other for core_rst_n and reg_rst_n in the shift mode: SIGNOFF OPEN 28 pass (crossings 6 of 6), open electrical (94 slew, 4 capacitance pins) and levels; scan_en 6,431 endpoints, setup +22.916 / +30.629 / +33.752 ns and hold +5.682 / +2.778 / +1.810 ns at slow / typical / fast"
ci-26,2026-12-28,both,CI dry run,,,,,,,,".ci/run on a clean clone of 4c387e4 with an empty HOME and a bare PATH on this session's machine: passed in 8 min 49 s (529 s), alone on the machine; signoff run --only lock at 4c387e4 in the checkout: PASS 2 of 2 at both levels"
ci-27,2026-12-29,both,CI dry run,,,,,,,,".ci/run on a clean clone of 64c58cd with an empty HOME and a bare PATH on this session's machine: passed in 9 min 56 s (596 s), with the partition's detailed route (eight threads) running beside it"
clean-signoff-5,2026-12-29,both,the flow of 64c58cd from an empty build folder (antenna gate area at the macro inputs; top's macro input pins buffered at global route),,,,0,,,,"make -j 2 slice-abstract top-cts, make top-grt, make top-route and make signoff SIGNOFF_FLAGS=--record on a new machine at eight threads: partition as in clean-signoff-4 (route 8,424 s; sign-off SIGNOFF OPEN 26 pass, setup +0.137 hold +0.070 ns, 74 antenna nets, 26 slew and 3 capacitance pins); top global route: 1,693 nets over the antenna ratio on the first route, 752 macro pins buffered, repair +0.194 / +0.024 ns, 4,692 diodes and 1,838 jumpers, no overflow; detailed route 0 markers at iteration 12, 225 antenna nets, after two antenna rounds 55 markers and 10 nets; repair stage before repair -0.230 / -0.058 ns, its detailed route at 492 markers after iteration 10 when its 3,600 s time limit stopped it; no final top, hand-off or top sign-off"
top-antenna-probe-1,2026-12-29,lipari_clct,"signoff run --only antenna,routing on clean-signoff-5's routed top without its repair stage",,,,,,,,"on a copy of the build, routed.odb taken as the repair stage's database, final.tcl and gds.sh by hand: antenna FAIL, 10 nets over the ratio (3 at u_wram1 addr1 pins, worst 9,492.80 on met5 against 7,850.96; 2 at partition pins; 5 at cells' pins); routing PASS 6 of 6; no other check run"
top-eco-probe-1,2026-12-29,lipari_clct,"the top's repair stage, round 1, again on a copy of clean-signoff-5's build with a marker report each iteration",,,,,,,,"repeated the stage's 10,049 and 4,460 markers at iterations 0 and 1; of iteration 2's 4,015 markers, 3,061 on met1 and 2,336 in the 200 x 200 um square at x 3,400 to 3,600 um, y 0 to 200 um (south band's east end), which holds 353 of the 5,549 antenna diodes and 35 of the 752 antenna buffers in 0.5% of the die; ended before the stage finished"
top-route-12,2026-12-30,lipari_clct,"the top's global route and detailed route of c0541c3 (antenna buffers at cell pins at seven times their limit or more)",,,,0,1,,,"grt: 752+75 pins buffered on the first route, 125+30 on the repaired route, 982 antenna buffers, 2,945 diodes (4,692 before), 221 of them in the south band's east-end square (318 before), setup +0.331 ns hold 0.000 ns on global-route parasitics; detailed route 0 markers at iteration 7 (12 before), 203 antenna nets, two antenna rounds to 1 marker and 16 nets (55 markers and 10 nets before); repair stage and sign-off not run: the partition's final views came at 07:48 (its route 14,267 s), too late in the session (runs/top-route-12.rst)"
ci-28,2026-12-30,both,".ci/run on a clean clone of 0d030af with an empty HOME and PATH=/usr/local/bin:/usr/bin:/bin",,,,,,,,"exit status 0, 07:47 to 08:02 UTC with the partition's flow running beside it"
