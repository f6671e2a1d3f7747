run,netlist,stage,clock,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
placement_1,full RTL with SCAN_CHAINS=40 in a build copy of mra_pkg,3_place,fab_clk,-221.9,-129578.1,-8.7,0.0986,not run,9820.1,setup at SS and hold at FF with ideal clocks; -347.2 ps on paths under set_max_delay into fab_clk
placement_1,full RTL with SCAN_CHAINS=40 in a build copy of mra_pkg,3_place,rx_clk,4.3,0.0,-11.7,0.0986,not run,9820.1,setup at SS and hold at FF with ideal clocks
placement_1,full RTL with SCAN_CHAINS=40 in a build copy of mra_pkg,3_place,reg_clk,5074.3,0.0,15.6,0.0986,not run,9820.1,setup at SS and hold at FF with ideal clocks
early_1,full RTL with SCAN_CHAINS=40 in a build copy of mra_pkg,early on 3_place,all,,,,,,,"lock, placement, constrained, exceptions pass; sdc fails on scan port budgets in shift and capture"
placement_2_o32,full RTL at OUTSTANDING=32 (build/exp32),3_place,fab_clk,-36.0,-2711.6,-8.7,0.194,not run,7533.8,47030 placed cells; setup at SS and hold at FF with ideal clocks
placement_2_o32,full RTL at OUTSTANDING=32 (build/exp32),3_place,rx_clk,26.0,0.0,-12.0,0.194,not run,7533.8,47030 placed cells
placement_2_o35,full RTL at OUTSTANDING=35 (build/exp35),3_place,fab_clk,-96.9,-14842.4,-5.4,,not run,7772.6,48528 placed cells; worst path from the skid select u_apply.skid_one
placement_2_o35,full RTL at OUTSTANDING=35 (build/exp35),3_place,rx_clk,21.0,0.0,-11.5,,not run,7772.6,48528 placed cells
early_2,full RTL at OUTSTANDING=32 (build/exp32),early on 3_place,all,,,,,,,"lock, placement, constrained, exceptions, sdc pass: SIGNOFF PARTIAL"
placement_3_before,OUTSTANDING=32 before the skid select copies (build/mra),3_place,fab_clk,-91.7,-13922.7,-8.7,,not run,,"worst path from u_apply.skid_one; 758 flops behind a cloned clock mux"
placement_3_after,OUTSTANDING=32 with skid select copies and no gate cloning (build/exp_sel),3_place,fab_clk,1.2,0.0,-7.4,,not run,7464.1,46155 placed cells
placement_3_after,OUTSTANDING=32 with skid select copies and no gate cloning (build/exp_sel),3_place,rx_clk,32.3,0.0,-11.3,,not run,7464.1,46155 placed cells
ci_rehearsal_1,clean clone with empty HOME,early on 3_1_place_gp,all,,,,,,,"make ci passed in 18 min: bench, goals, mutants (28 of 30), flow and floorplan checks, early sign-off PARTIAL"
placement_4,OUTSTANDING=36 (build/exp36),3_place,fab_clk,-36.7,-289.7,-6.7,,not run,7757.0,47827 placed cells; worst path from u_fab_domain.hold
placement_4,OUTSTANDING=36 (build/exp36),3_place,rx_clk,68.1,0.0,-11.1,,not run,7757.0,47827 placed cells
coverage_1,commit d0299bd,signoff --only coverage,all,,,,,,,"lines 99.7% (771 of 773), branches 99.6% (273 of 274); the default of mra_fab_restart's state decode is not reached"
ci_rehearsal_2,clean clone of d0299bd with empty HOME,early on 3_1_place_gp,all,,,,,,,"make ci passed in 16 min: bench, goals, mutants (29 of 30, 20 of 20), flow and floorplan checks, early sign-off PARTIAL"
placement_5,scan_en bound 4 ns,3_place,fab_clk,-1.5,-2.9,3.1,,not run,7665.8,"47,749 placed cells; bound from the tester's half period (was 2 ns)"
placement_6,fanout limit 16 in the flow constraints,3_place,fab_clk,-4.7,-13.1,-5.0,,not run,7665.8,"48,500 placed cells; scan_en a tree, no longer a 923-buffer chain"
placement_6,fanout limit 16 in the flow constraints,3_place,rx_clk,44.8,0.0,-5.8,,not run,7665.8,48500 placed cells
cts_1,stock tree on placement_6 (stopped),4_1 after the tree,fab_clk,-91.3,-22961.6,-121.0,,not run,,"latency 391 to 603 ps; OCC gate enable -571 ps; scan_en -561 ps on its old 2 ns bound"
cts_2,one tree per mux and gate (commit 6a1e30e),4_cts,fab_clk,1.4,0.0,1.6,,not run,8644.4,"57,611 cells; 6,780 hold buffers; 56% utilization; hold at FF"
cts_2,one tree per mux and gate (commit 6a1e30e),4_cts,rx_clk,8.9,0.0,3.1,,not run,8644.4,57611 cells
grt_1,clock nets on M5 to M7,5_1_grt,all,,,,0 after 100 extra iterations,not run,,"14 min 44 s; one gcell at 610 of 17 tracks at the start; crash in parasitic estimation (trunk rule without lower layers)"
grt_2,clock nets on M4 to M7 (commit 2a6034c),5_1_grt,fab_clk,-3.2,-3.8,-1.0,0 after 6 extra iterations,not run,8742.1,"58,924 cells; 57% utilization; before repair -28.9 ps"
grt_2,clock nets on M4 to M7 (commit 2a6034c),5_1_grt,rx_clk,-8.9,-36.3,2.9,0 after 6 extra iterations,not run,8742.1,before repair -103.7 ps
ci_rehearsal_3,clean clone of 2a6034c with empty HOME and SIGNOFF_JOBS=4,early on 3_1_place_gp,all,,,,,,,"make ci passed in 11 min 37 s beside a detailed route: design, bench, coverage, mutants, goals, flow and floorplan checks, early sign-off PARTIAL"
drt_1,double-width trunk rule (grt_2),5_2_route (stopped),all,,,,,1034 after 8 iterations,,"66 min; 989 rectangle-only markers on M4 and M5"
grt_3,double-spacing trunk rule (commit 3d299b3),5_1_grt,fab_clk,-7.3,-9.7,-3.8,0 after 6 extra iterations,not run,8778.9,"59,428 cells; 57% utilization"
grt_3,double-spacing trunk rule (commit 3d299b3),5_1_grt,rx_clk,-4.7,-15.4,-4.3,0 after 6 extra iterations,not run,8778.9,59428 cells
drt_2,double-spacing trunk rule on 12 threads,5_2_route,fab_clk,-7.0,-8.8,-28.2,,0,8778.9,"0 violations after 6 iterations (16,955 at the first), 28 min; timing on global-route parasitics"
drt_2,double-spacing trunk rule on 12 threads,5_2_route,rx_clk,-4.8,-16.0,-4.4,,0,8778.9,timing on global-route parasitics
eco_1,ECO on drt_2 (stopped),5_3_eco,fab_clk,-4.1,-4.1,-7.7,,1257386 at 60% of the first iteration,8778.9,"extracted before repair; 196 hold buffers and 5 resized; the router rerouted every net over the kept wires"
eco_1,ECO on drt_2 (stopped),5_3_eco,rx_clk,-4.8,-13.2,-1.3,,,8778.9,extracted before repair
signoff_1,commit a65bc72 (drt_2 without ECO),6_final,func,-4.8,,-7.7,0,105 (M6.W.2),8653.8,"SIGNOFF FAIL; setup at SS, hold at FF; 55,136 cells; 114.2 mW; IR 6.4% VDD"
signoff_1,commit a65bc72 (drt_2 without ECO),6_final,shift,358.8,,-9.9,0,105 (M6.W.2),8653.8,setup at SS and hold at FF
signoff_1,commit a65bc72 (drt_2 without ECO),6_final,capture,-4.8,,-37.4,0,105 (M6.W.2),8653.8,"setup at SS, hold -37.4 ps at SS and -25.4 ps at FF"
signoff_2,mra.toml with crossings and allow entries,6_final,all,,,,,,,"--only crossings,structure: both pass"
checks_1,own checks after signoff_1,6_final,all,,,,,,,"scan, occ, latency, xprop pass; clock-tree fails (insertion 419.2 ps, skew 139.4 ps); cells and layers fail on 57.0% utilization"
signoff_3,commit 102c511 configuration on the signoff_1 database,6_final,all,-4.8,,-37.4,0,105 (M6.W.2),8653.8,"whole command again with pending: SIGNOFF OPEN, 23 passed, open: rtl, ir, drc, slack, clocks, electrical; record passed; 19 min"
ci_rehearsal_4,clean clone of 102c511 with empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 9 min 5 s: design, bench, coverage, mutants, goals, flow and floorplan checks, early sign-off PARTIAL"
eco_2,ECO on drt_2 with the routed wires removed,6_final,all,3.7,0.0,-1.6,,0,,"flow report with extracted wires: setup met at SS, hold -1.6 ps at FF on 2 scan_clk endpoints; 448 hold buffers, DRT 31 min on 12 threads"
signoff_4,clean clone of b2e51a4 through make signoff,6_final,func,-12.6,-62.6,-7.2,0,105 (M6.W.2),8617.9,"SIGNOFF OPEN, 22 passed; open rtl, ir, drc, slack, clocks, electrical; 54,651 cells; IR 6.4% VDD; 100 min on a shared machine"
signoff_4,clean clone of b2e51a4 through make signoff,6_final,shift,,,-12.1,0,105 (M6.W.2),8617.9,hold at FF from scan_in[4]
signoff_4,clean clone of b2e51a4 through make signoff,6_final,capture,-12.6,-62.6,-33.4,0,105 (M6.W.2),8617.9,hold at SS from scan_in[39]
checks_2,own checks after signoff_4,6_final,all,,,,,,,"scan, occ, latency, xprop pass; clock-tree fails (fab 397 ps, skew 113.9; rx 411 ps, skew 138.7); cells and layers fail on 56.8% utilization"
ci_rehearsal_5,clean clone of 899d09a with empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 14 min 7 s on a machine shared with a detailed route: design, bench, coverage, mutants, goals, flow and floorplan checks (utilization 46.8%), early sign-off PARTIAL"
pass2_place,clean clone of 84136fe (fixed outline),3_place,fab_clk,-1.7,-3.0,1.0,,,7773.9,"ideal clocks; 50,266 cells; port buffers 1,072, tie cells 597"
pass2_place,clean clone of 84136fe (fixed outline),3_place,rx_clk,11.3,0.0,-11.5,,,7773.9,ideal clocks
pass2_cts,clean clone of 84136fe,4_cts,fab_clk,2.9,0.0,2.5,,,8678.8,"58,300 cells after the tree and repair"
pass2_cts,clean clone of 84136fe,4_cts,rx_clk,5.7,0.0,3.0,,,8678.8,
pass2_grt,clean clone of 84136fe,5_1_grt,fab_clk,-5.4,-15.5,-4.3,0,,8730.4,"no overflow; 501,239 um"
pass2_grt,clean clone of 84136fe,5_1_grt,rx_clk,-2.0,-4.1,-0.6,0,,8730.4,
pass2_drt,clean clone of 84136fe,5_2_route,fab_clk,-5.2,-14.2,-3.3,,0,8730.4,"0 markers; 22 min on 12 threads"
pass2_drt,clean clone of 84136fe,5_2_route,rx_clk,-2.1,-4.3,-0.0,,0,8730.4,
pass2_eco,clean clone of 80bc826,6_final,fab_clk,7.3,0.0,0.3,,0,,"after the ECO, extracted: 1 resized, 34 hold buffers, route again 0 markers in 21 min"
pass2_eco,clean clone of 80bc826,6_final,rx_clk,-8.5,-22.8,1.9,,0,,"4 endpoints header_seq to u_insert.reserved after the new route"
signoff_5,clean clone of 80bc826 through make signoff,6_final,func,-8.5,-22.8,0.3,0,0,8609.7,"SIGNOFF FAIL on stale pending rows, two new chain ends and the record; hold met in every mode; IR 2.52% VDD; 54,668 cells; 114.4 mW"
signoff_5,clean clone of 80bc826 through make signoff,6_final,shift,399.8,,0.3,0,0,8609.7,
signoff_5,clean clone of 80bc826 through make signoff,6_final,capture,-8.5,-22.8,0.3,0,0,8609.7,
checks_3,own checks after signoff_5,6_final,all,,,,,,,"scan, occ, latency, xprop, cells (51.72%, SLVT 1.03%), layers pass; clock-tree fails (fab 385 ps, skew 118.1; rx 388 ps, skew 142.5)"
vt_1,threshold swap on the pass2 ECO database,5_4_vt,rx_clk,3.6,0.0,1.9,,0,,"5 cells to SLVT, no wire changed; flow report with extracted wires"
signoff_6,clone moved to ddd8e68 (threshold swap) through make signoff,6_final,func,3.6,0.0,0.3,0,0,8609.7,"SIGNOFF OPEN, 26 passed; open ir (VDD 2.52%); hold met everywhere; 54,668 cells; 114.4 mW; make signoff passed with clock-tree pending"
signoff_6,clone moved to ddd8e68,6_final,shift,399.8,0.0,0.3,0,0,8609.7,
signoff_6,clone moved to ddd8e68,6_final,capture,3.6,0.0,0.3,0,0,8609.7,
checks_4,own checks after signoff_6,6_final,all,,,,,,,"scan, occ, latency, xprop, cells (51.72%, SLVT 1.04%), layers pass; clock-tree fails (fab 384.7 ps, skew 118.1; rx 388.2 ps, skew 142.5), listed pending"
ci_rehearsal_6,clean clone of 31594a8 (tree of 978874f) with empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 9 min 50 s: design, bench, coverage, mutants, goals, flow and floorplan checks, early sign-off PARTIAL"
signoff_7,clean clone of 516e9fa through make signoff,6_final,func,11.9,0.0,-0.6,0,0,8285.6,"SIGNOFF FAIL, 24 passed; failed slack (hold), clocks (slew 82.3 ps at TT), electrical (slew at the fab_clk OCC); IR 0.88%; 52,685 cells; 111.9 mW"
signoff_7,clean clone of 516e9fa,6_final,shift,356.0,,-8.5,0,0,8285.6,hold at SS from scan_in[9]
signoff_7,clean clone of 516e9fa,6_final,capture,11.9,0.0,-0.6,0,0,8285.6,
checks_5,own checks after signoff_7,6_final,all,,,,,,,"scan, occ, latency, xprop, cells (50.62%, SLVT 0.79%), layers pass; clock-tree fails on fab_clk (273.4 to 369.4 ps, skew 95.9); rx_clk 259.6 to 333.5 ps, skew 73.9"
ci_rehearsal_7,clean clone of 14b68db with empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 14 min 2 s: bench-skid, design, bench, coverage, mutants, flow and floorplan checks, early sign-off PARTIAL; the clone of 7147c4b had failed on the goals check (die_area_um2 not measured)"
cts_3,dev build of 78394c9 on one placement,4_cts,fab_clk,11.1,0.0,5.7,,,,"clock-tree check on placement parasitics: 282.8 to 371.6 ps, skew 88.8; worst clock sink slew 64.9 ps at SS estimated"
cts_3,dev build of 78394c9 on one placement,4_cts,rx_clk,12.8,0.0,6.2,,,,"clock-tree check on placement parasitics: 253.5 to 337.1 ps, skew 83.7; OCC mux root buffer"
grt_3,dev build of 78394c9,5_1_grt,fab_clk,-0.3,-0.3,-3.3,,,,"after repair on global route wires, constraints read after the estimate; -20.7 ps setup before repair"
grt_3,dev build of 78394c9,5_1_grt,rx_clk,5.7,0.0,-0.1,,,,"-37.3 ps setup before repair"
drt_3,dev build of 78394c9,5_2_route,all,-0.3,-0.3,-3.3,,0,,"0 markers after the 6th stubborn tiles iteration; global route estimate"
signoff_8,clean clone of 78394c9 (stages) moved to 6375eb7 for hand-off and sign-off,6_final,func,5.6,0.0,4.2,0,0,8307.7,"SIGNOFF FAIL, 25 passed; failed clocks (slew 65.5 ps at TT, 5 pins), electrical (gate enable slew 338 ps at SS, 10 pins); IR 0.88%; 52,138 cells; 112.1 mW"
signoff_8,clean clone of 78394c9 moved to 6375eb7,6_final,shift,395.6,,4.2,0,0,8307.7,hold SS/TT/FF +6.0/+9.9/+4.2 ps
signoff_8,clean clone of 78394c9 moved to 6375eb7,6_final,capture,5.6,0.0,4.2,0,0,8307.7,hold SS/TT/FF +13.5/+9.9/+4.2 ps
checks_6,own checks after signoff_8,6_final,all,,,,,,,"all seven pass; clock-tree extracted fab 265.4 to 338.7 ps skew 73.3, rx 236.2 to 308.3 ps skew 72.2; macro pins 26.0 to 48.3 ps early (7 over 40); SLVT 0.59%; utilization 50.72%"
ci_rehearsal_8,clean clone of d490c0a with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 14 min 44 s: bench-skid, design, bench, coverage, mutants, flow and floorplan checks, early sign-off PARTIAL"
signoff_9,clean clone of 74cdbae through make signoff,6_final,func,10.5,0.0,2.8,0,0,8395.9,"SIGNOFF FAIL, 26 passed; failed clocks (slew 85.1 ps at TT, 127 pins behind nine inferred gates that the slew repair skipped as signal nets); IR 0.88%; 53,339 cells; 113.1 mW"
signoff_9,clean clone of 74cdbae,6_final,shift,443.9,,2.8,0,0,8395.9,hold SS/TT/FF +9.3/+8.9/+2.8 ps
signoff_9,clean clone of 74cdbae,6_final,capture,10.5,0.0,2.8,0,0,8395.9,hold SS/TT/FF +16.0/+8.9/+2.8 ps
cts_4,74cdbae placement with this commit's clock tree stage,4_cts,fab_clk,14.1,0.0,6.0,,not run,,"dev run; own clock-tree check on placement parasitics: fab_clk max 371.7 ps, skew 82.4 ps (384.6 and 84.4 with gates only split); rx_clk 333.0 ps, skew 65.9 ps"
signoff_10,clean clone of a90a036 through make signoff,6_final,func,6.1,0.0,4.3,0,0,8310.6,"SIGNOFF PASS, 27 passed; clock slew 49.2 ps at TT; IR 0.84%/0.88%; 51,715 cells; 112.6 mW; all seven own checks passed (clock-tree fab 268.4-328.0 ps skew 59.6, rx 242.0-310.9 ps skew 69.0)"
signoff_10,clean clone of a90a036,6_final,shift,434.9,,4.3,0,0,8310.6,hold SS/TT/FF +13.4/+10.1/+4.3 ps
signoff_10,clean clone of a90a036,6_final,capture,6.1,0.0,4.3,0,0,8310.6,hold SS/TT/FF +16.5/+10.4/+4.3 ps
ci_rehearsal_9,clean clone of a90a036 with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 12 min 46 s: bench-skid, design, bench, coverage, mutants, flow and floorplan checks, early sign-off PARTIAL"
release_1.0,clean clone of a90a036 (build of signoff_10),6_final,all,6.1,0.0,4.3,0,0,8310.6,"signoff run --release: SIGNOFF PASS, 28 passed (record 19 of 19); 29.5 min"
eco1_1,ECO 1 plan on the final database of signoff_10 (development build),6_final,fab_clk,6.1,0.0,-107.4,,0,8310.6,"first ECO database: equiv failed on csr_rdata[0:1], 65 nets open, scan_clk hold -107.4 ps at SS on the flow constraints; runs/eco1_1.rst"
eco1_2,commit e5258fc (development build on signoff_10's release build),6_final,all,6.1,0.0,4.3,,0,8315.5,"signoff run mra_eco1: SIGNOFF FAIL, 28 passed, failed equiv (654 registers undecided) and record; own checks all pass; 255 cells added, 219 removed, 1,380 nets rerouted"
ci_rehearsal_10,clean clone of e5258fc with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 17 min 18 s while the machine ran eco1_2's sign-off: bench-skid, both benches with mutants and coverage, flow and floorplan checks, early sign-off PARTIAL"
eco1_3,eco1_2's database with the ECO's netlist as files.synth (development build),6_final,all,6.1,0.0,4.3,,0,8315.5,"signoff run mra_eco1 --record: 29 passed, failed record only on its stale pending row; equiv passes in 114 s; 17 figures recorded"
eco1_4,eco1_2's database at commit 71b9bc8 (development build),6_final,all,6.1,0.0,4.3,,0,8315.5,"signoff run mra_eco1 with signoff/pending empty: SIGNOFF PASS, 30 passed"
eco1_release,eco1_2's database at commit e00114f (development build),6_final,all,6.1,0.0,4.3,,0,8315.5,"signoff run mra_eco1 --release: SIGNOFF PASS, 30 passed (record 19 of 19); 21 min"
ci_rehearsal_11,clean clone of 9d98de0 with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 13 min 50 s: bench-skid, both benches with mutants and coverage, flow and floorplan checks, early sign-off PARTIAL"
ci_rehearsal_12,clean clone of 34c9675 with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 14 min 35 s while the machine ran signoff_11: bench-skid, both benches with mutants and coverage, the ready count proof, flow and floorplan checks, early sign-off PARTIAL"
signoff_11,clean clone of 93a5807: release 1.0 and ECO 1 from scratch,6_final,all,6.1,0.0,4.3,,0,8315.5,"make signoff --record: SIGNOFF PASS mra (27 passed) and mra_eco1 (28 passed), own checks open none for both; 255 cells added, 219 removed, 0 moved or resized, 1,579 nets rerouted; 196 min; runs/signoff_11.rst"
release_1.1,clean clone of 93a5807 (build of signoff_11),6_final,all,6.1,0.0,4.3,,0,8315.5,"signoff run mra_eco1 --release: SIGNOFF PASS, 29 passed (record 19 of 19); 18 min"
release_1.1_head,signoff_11's build moved forward to 1bcb8a3 (make eco1 found every stage unchanged but the patched sources),6_final,all,6.1,0.0,4.3,,0,8315.5,"signoff run mra_eco1 --release with the bench cases for the seed-2 survivors: SIGNOFF PASS, 29 passed (record 19 of 19), mutants 29 of 30; 17 min"
bench_ack_check,patched sources of ECO 1 (bench only),bench,all,,,,,,,"acknowledge check expects the clear in the second cycle after a link_enable restart: design 14/14, bench 18/18, seed-2 mutants 29/30, ci-bench-eco1 pass in 2 min 14 s; planted late clear failed registers with the second-cycle message"
ci_rehearsal_13,clean clone of 377e632 with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 12 min 22 s: bench-skid, both benches with mutants and coverage, the ready count proof with its line guard, flow and floorplan checks, early sign-off PARTIAL"
trial_1,release 1.1's RTL at fab_clk 800 ps (tree of f4a8791) without the port band,3_place,all,-5.2,-27.2,-7.1,,,7870.3,"placed with ideal clocks; 51,425 cells; utilization 48.2%; SLVT 0.78%; rx port registers in the band 58 of 310, fab 400 of 632; worst class tags -> commit; runs/trial_1.rst"
trial_2,trial_1's netlist with the port registers set out in the north band,3_place,all,-21.0,-39.5,-13.7,,,7923.9,"placed with ideal clocks; 51,937 cells; utilization 48.4%; SLVT 1.03%; port registers in the band 310 of 310 and 632 of 632; worst line_valid port output, then tags -> commit 698.2 ps and apply -> fab_domain 699.2 ps of data path; runs/trial_1.rst"
pass_1,commit a363664 (kept prefix and header check) from scratch,4_cts,all,-32.1,-346.9,-62.6,,,8572.5,"placed -51.9 ps (skid_select[9] to the issue hold through the hazard match, 731 ps of data path); tree: macro pins -34.4 to -5.1 ps after the step, 3,506 hold cells with HB free, 51.3% utilization, nine port registers 42 to 63 ps short of hold; stopped after the tree; runs/rtl_1.rst"
trial_2b,trial_2's placement through the tree stage with BUFx8 macro pads and BUFx2 hold cells,4_cts,all,-57.2,-249.7,-46.5,,,8612.2,"macro pins -56.0..-15.5 to -33.4..-6.5 ps; 5,005 BUFx2 hold cells on 2,994 endpoints; utilization 51.5%; runs/rtl_1.rst"
trial_3,RTL of commit af8427e (front address copy) placed,3_place,all,-1.6,-2.7,,,,7963.1,"52,666 cells; worst class apply -> apply 673.3 ps of data path; no fab_clk class over 700 ps; runs/rtl_1.rst"
release_1.1_synth,make release-1.1 RELEASE_GOAL=synth at f4a8791 (worktree of 93a5807),1_synth,all,,,,,,,"release 1.0's synthesis in the worktree: 40,271 cells, 9,173.3 um2 with the macros, as in signoff_11"
ci_rehearsal_14,clean clone of af8427e with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 21 min at nice 10 beside pass_2: bench-skid, design, bench, coverage, mutants (survivor the skid select copy), proofs and planted failures, flow and floorplan checks with the planted band failure, early sign-off PARTIAL (placement, constrained, exceptions, sdc)"
pass_2,commit af8427e from scratch moved to db62bed before its ECO stage,6_final,func,3.6,0.0,-36.1,0,0,8677.3,"SIGNOFF FAIL, 24 passed; failed slack (hold -52.0/-41.5/-36.1 ps at SS/TT/FF on 9 fab_clk input port registers of the north band), clocks (slew 215.7 ps at TT on u_fab_occ.request, scan_clk unbuffered), electrical (port_buffers scan_clk), record; own checks 7 of 7 pass; 117.6 mW; IR 0.87/0.91%; runs/pass_2.rst"
pass_2,same run,6_final,shift,494.0,0.0,4.5,0,0,8677.3,hold SS/TT/FF +10.5/+7.6/+4.5 ps
pass_2,same run,6_final,capture,3.6,0.0,-36.1,0,0,8677.3,hold SS/TT/FF -52.0/-41.5/-36.1 ps
ci_rehearsal_15,clean clone of fc61cac with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 19 min 59 s: bench-skid, design, bench, coverage, mutants, proofs and planted failures, flow and floorplan checks (310 of 310 and 632 of 632 in the band) with the planted band failure, early sign-off PARTIAL"
tree_1,pass_2's 3_place with the working tree of abf587d (flow constraints P1, scan clock buffers P3),4_cts,fab_clk,1.9,0.0,3.7,,,8662.5,"hold SS/FF +14.2/+3.7 ps against -50.4/-33.8 ps in pass_2; scan_clk buffered at its pin and far loads, 15.5 ps slew at TT on placement parasitics; runs/tree_1.rst"
eco_route_3,copy of the project on pass_2's routed database with the ECO extraction in its own session,5_3_eco touched nets,all,,,,,0,,"cause of S6 found: extraction in the repair's session reordered every kept wire (5.9M to 2.7M wire entries, 78,404 junctions); after the fix the touched-net route of 148 nets ended attempt 3 with 0 markers and kept every other signal net's wire; runs/eco_route_3.rst"
release_1.1_full,make release-1.1 (worktree of 93a5807 through its make signoff),6_final and eco1,fab_clk,6.1,0.0,4.3,0,0,8315.5,"SIGNOFF PASS mra 28 passed and mra_eco1 29 passed (record compared), own checks 7 of 7 on both; release 1.0 final database byte for byte signoff_11's; ECO 1 attempt 2 84 markers and 49 nets against 72 and 47; abstract view byte for byte signoff_11's; runs/release_1_1_full.rst"
release_2_0,fresh clone of abf587d,6_final,func,4.9,0.0,4.9,0,0,8551.6,"SIGNOFF PASS 27 passed (--record), --release 28 passed; own checks 6 of 7, clock-tree failed (fab_clk insertion 356.6 ps, rx_clk macro pin +0.5 ps); hold SS/TT/FF +13.2/+10.0/+4.9 ps; 117.6 mW; IR 0.87/0.91%; eco-repeat 54,287 nets equal; runs/release_2_0.rst"
release_2_0,same run,6_final,shift,492.8,0.0,4.9,0,0,8551.6,hold SS/TT/FF +13.2/+10.0/+4.9 ps
release_2_0,same run,6_final,capture,4.9,0.0,4.9,0,0,8551.6,hold SS/TT/FF +13.2/+10.0/+4.9 ps
clock_eco_1,copy of the release_2_0 clone checked out at dc7e05d (stages before 5_5_clock from abf587d),6_final,func,4.9,0.0,3.9,0,0,8551.6,"5_5_clock swapped 58 clock cells to SLVT; SIGNOFF PASS 28 passed (record compared); own checks 7 of 7; clock-tree fab 289.8-344.0 ps skew 54.1, rx macros 19 to 6 ps early; hold SS/TT/FF +5.5/+4.3/+3.9 ps; not a release run; runs/clock_eco_1.rst"
ci_rehearsal_16,clean clone of 31bed9d with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 21 min 35 s beside clock_eco_1: bench-skid, design, bench, coverage, mutants, proofs and planted failures, flow and floorplan checks with both planted failures (band, walk), early sign-off PARTIAL"
eco_route_4,copy of the clock_eco_1 build checked out at a3ab31f (stages before 5_3_eco from abf587d),5_3_eco touched nets to 6_final,func,3.2,0.0,5.5,0,0,8551.6,"ECO_WHOLE=0 as a stage: 94 touched nets, attempt 1 11 markers, attempt 2 (8 nets) 0; eco-repeat 54,287 nets equal; SIGNOFF PASS 28 passed (record compared); own checks 7 of 7; hold SS/TT/FF +12.5/+9.7/+5.5 ps; not a release run; runs/eco_route_4.rst"
release_2_0b,fresh clone of a3ab31f (whole-block ECO route),6_final,func,4.9,0.0,3.9,0,0,8551.6,"SIGNOFF PASS 27 passed (--record), --release 28 passed; own checks 7 of 7; every stage as release_2_0 and every final figure as clock_eco_1 (58 clock swaps, fab_clk 289.8-344.0 ps); hold SS/TT/FF +5.5/+4.3/+3.9 ps; not release 2.0, whose ECO route changed in 696989c; runs/release_2_0b.rst"
release_2_0c,fresh clone of 696989c (release 2.0),6_final,func,3.2,0.0,5.5,0,0,8551.6,"release run: SIGNOFF PASS 27 passed (--record), --release 28 passed (record 19 of 19); own checks 7 of 7; touched-net ECO route 94 nets, 0 markers in attempt 2, wires equal to eco_route_4's; 30 clock swaps; fab_clk 287.0-344.0 ps skew 57.0, rx_clk 255.6-295.0 skew 39.4; hold SS/TT/FF +12.5/+9.7/+5.5 ps; 117.6 mW; IR 0.87/0.91%; SLVT 2.33%; runs/release_2_0c.rst"
release_2_0c,same run,6_final,shift,492.3,0.0,5.5,0,0,8551.6,hold SS/TT/FF +12.5/+9.7/+5.5 ps
release_2_0c,same run,6_final,capture,3.2,0.0,5.5,0,0,8551.6,hold SS/TT/FF +12.5/+9.7/+5.5 ps
ci_rehearsal_19,clean clone of f6ea6e6 with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 24 min 51 s beside release_2_0c's --release run and eco-repeat: bench-skid, design, bench, coverage, mutants, proofs and planted failures, flow and floorplan checks with both planted failures (band, walk), early sign-off PARTIAL; ci: 8 passed"
release_2_0_full,make release-2.0 (worktree of 696989c),6_final,func,3.2,0.0,5.5,0,0,8551.6,"SIGNOFF PASS 28 passed (record 19 of 19); own checks 7 of 7; every figure of the command's report equals release_2_0c's but the RTL simulation time; power 117.63 mW, macro clock pins 60.53 mW; runs/release_2_0_full.rst"
power_trial_1,clone of the working tree equal to 0b1821c in RTL and flow,3_place,fab_clk,-18.1,-18.2,,,,,"placement with ideal clocks: line_valid output path; rx +14.1 ps; 53,060 cells, 8,007.1 um2; 20 macro gates 2.4 to 3.1 um from their pins; enable setup +447.3 / +567.6 ps; runs/power_trial_1.rst"
power_trial_1,same run,4_cts,fab_clk,-3.4,-4.6,6.5,,,,"after the tree stage's repair, flow constraints; rx +15.0 ps; enable setup on the built tree +204.6 / +215.5 ps; fab gated groups +2.9 to +53.7 ps from the register tree (H2 missed), 1,540 sinks over 340 ps; power estimate 69.0 mW; runs/power_trial_1.rst"
power_pass_1,fresh clone of 0b1821c; from 5_4_vt at 438dbb8 in the same clone,6_final,func,1.4,0.0,5.9,0,0,8667.7,"SIGNOFF PASS 27 passed (--record); own checks 5 of 7, clock-tree (fab_clk port group -27.6 ps) and cells (utilization 52.34%) open in tb/pending; power 68.25 mW (release 2.0 117.63); fab_clk 276.0-343.7 ps skew 67.7, rx_clk 252.7-308.0 skew 55.4; macro pins 33.4 to 6.4 ps early; hold SS/TT/FF +16.2/+11.7/+5.9 ps; IR 0.50/0.63%; SLVT 2.84%; runs/power_pass_1.rst"
power_pass_1,same run,6_final,shift,567.6,0.0,6.0,0,0,8667.7,hold SS/TT/FF +10.9/+11.7/+6.0 ps
power_pass_1,same run,6_final,capture,1.4,0.0,5.9,0,0,8667.7,hold SS/TT/FF +16.2/+11.7/+5.9 ps
ci_rehearsal_23,clean clone of 21686e9 with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 23 min 29 s: bench-skid, design, bench, coverage, mutants (28 of 30), five proofs and their plants, flow and floorplan checks with three planted failures, early sign-off PARTIAL; ci: 9 passed"
ci_rehearsal_24,clean clone of 83ba4f7 with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 24 min 8 s beside the confirmation clone of 438dbb8; ci: 9 passed"
ci_rehearsal_25,clean clone of a9b9f50 with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 24 min 20 s; ci: 9 passed"
pass_1_rebuild,fresh clone of 908bdec (power_pass_1's flow),6_final,fab_clk,1.4,0.0,5.9,0,0,,"make final; every timing figure equal to power_pass_1's; before figures of K1 and K2 (hold cells on setup paths 72 of 3425, fab_clk gated groups 885 of 925 outside 15 ps)"
k1_trial,clone of 908bdec with the tree stage changes of 10e1da1,4_1_cts_built,fab_clk,,,,,,,"register tree root delay 19.4 ps, fab_clk gated groups 47 of 541 outside 15 ps on the estimate, a pad above a register tree branch took six leaf groups late (mended)"
k1_trial,same clone from the tree stage on at the flow of a10cff9,6_final,fab_clk,3.9,0.0,5.9,0,0,,"every report equal to release_2_1's; clock-tree and cells own checks passed"
release_2_1,fresh clone of a10cff9,6_final,fab_clk,3.9,0.0,5.9,0,0,8490.1,"SIGNOFF PASS 27; power 66.58 mW; hold SS/TT/FF +9.3/+11.0/+5.9 ps; utilization 51.54%; area is the command's count"
release_2_1,same run,6_final,rx_clk,7.2,0.0,5.9,0,0,8490.1,
ci_rehearsal_26,clean clone of eb9ab68 with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 43 min 54 s beside two flow runs; ci: 10 passed"
vt_trial,release_2_1's 5_3_eco.odb with flow/eco_vt.tcl at a 10 ps margin,5_4_vt,fab_clk,10.0,0.0,5.9,,,,"own-twin swap trial outside the flow: 37 endpoints below 10 ps, 26 cells to their SLVT twins in one round, guard and require_wires passed"
ci_rehearsal_27,clean clone of 91d9696 with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 40 min 54 s with the machine otherwise idle; ci: 10 passed"
trial1,work tree copy with the content of e4d45fc (repairs before the keep wires),5_1_grt,fab_clk,-33.4,-149.6,-3.6,,,,"stopped: restart_notice to line_sequence[30] through a 32-bit ripple chain with issue as carry input; mended in 1a754ec"
final_b (1a754ec),clean clone of 1a754ec,3_place,fab_clk,-52.8,-257.8,-1.8,,,,"stopped: restart_notice to read_enable_copy through the 40-tag free test; mended in 88e954f"
release_2_2,clean clone of 88e954f; 12e1d43 pulled before the ECO route and 716ad6d to a67fd3a before sign-off,3_place,fab_clk,-14.7,-16.7,0.2,,,7992.9,setup at SS and hold at FF with ideal clocks
release_2_2,same run,3_place,rx_clk,-2.2,-6.1,-13.0,,,7992.9,
release_2_2,same run,4_cts,fab_clk,-13.4,-16.4,5.7,,,8628.3,
release_2_2,same run,4_cts,rx_clk,13.8,0.0,7.5,,,8628.3,
release_2_2,same run,5_2_route,fab_clk,-26.3,-82.5,-0.1,,,8647.6,
release_2_2,same run,5_2_route,rx_clk,-0.1,-0.1,-0.7,,,8647.6,
release_2_2,same run,6_final,fab_clk,3.5,0.0,5.9,0,0,8663.1,"SIGNOFF FAIL on the rtl check (26 passed); own check layers failed on its floorplan part"
release_2_2,same run,6_final,rx_clk,11.5,0.0,6.0,0,0,8663.1,
ci_rehearsal_29,clean clone of 5560e93 with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 47 min 28 s beside the sign-off run; ci: 10 passed"
ci_rehearsal_30,clean clone of c233431 with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 38 min 11 s, two bench builds beside it for the first 15 min; ci: 10 passed"
repeat_2_2,clean clone of 84b95a9,6_final,all,2.8,0.0,4.9,0,0,8559.1,"SIGNOFF PASS (27 passed), own checks open: none; databases and final netlist equal release_2_2b's by sha1"
release_2_2b,clean clone of 4a6daa7,3_place,fab_clk,-17.0,-85.2,2.1,,,7943.5,setup at SS and hold at FF with ideal clocks
release_2_2b,same run,3_place,rx_clk,-1.2,-1.6,-10.3,,,7943.5,
release_2_2b,same run,4_cts,fab_clk,-16.3,-74.4,6.2,,,8537.3,
release_2_2b,same run,4_cts,rx_clk,6.5,0.0,0.1,,,8537.3,
release_2_2b,same run,5_2_route,fab_clk,-28.2,-622.0,-2.0,0,0,8548.7,
release_2_2b,same run,5_2_route,rx_clk,3.9,0.0,5.6,0,0,8548.7,
release_2_2b,same run,6_final,fab_clk,2.8,0.0,6.0,0,0,8559.1,"SIGNOFF PASS (27 passed, --release 28 with the record), own checks open: none"
release_2_2b,same run,6_final,rx_clk,6.0,0.0,6.2,0,0,8559.1,
ci_rehearsal_31,clean clone of b5c00ac with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 36 min 2 s beside two flow runs; ci: 10 passed; mutants 29 of 30"
ci_rehearsal_32,clean clone of 3d90b99 with an empty HOME through .ci/run,early on 3_1_place_gp,all,,,,,,,"passed in 32 min 13 s with the machine otherwise idle; ci: 10 passed"
ci_trial_33,clean clone of eb96dcd with an empty HOME; make -j4 -Otarget ci,early on 3_1_place_gp,all,,,,,,,"failed after 13 min: two floorplan plants read a Liberty file that another OpenROAD session was writing (STA-1866, STA-0164); CI stays serial"
