run,record,rtl_commit,stage_reached,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,core_um,result
synth-lanes16,first_synthesis.rst,7bb04ac,synthesis,51220,,,,,,20634,,LANES 16 chosen as nearest 50000 cells
synth-lanes8,first_synthesis.rst,7bb04ac,synthesis,45581,,,,,,19823,,kept for comparison only
grid-m8-core,supply_grid.rst,7bb04ac,floorplan,51220,,,,,,,284.31 x 142.56,failed: PDN-0179 with M8 over the logic band
place-1,first_placement.rst,7bb04ac,global placement,59945,-5.7,-14.9,,0.0998,,9289,284.31 x 142.56,within the -47 ps target
place-ring-regions,ring_regions.rst,7bb04ac,global placement,60754,-164.4,-8556.1,,,,,284.31 x 142.56,not kept
place-2,engine_accumulator.rst,f8b2764,global placement,60445,2.7,0.0,,,,9350,285.07 x 142.56,met; stage spreads 49.3 and 91.4 ps
cts-nearest-tap,clock_tree.rst,f8b2764,clock tree,59227,16.4,0.0,9.0,,,,285.07 x 142.56,SRAM clocks -12.7 to 8.1 ps ahead at SS; 255 hold buffers on SRAM inputs
cts-lead-30,clock_tree.rst,f8b2764,clock tree,58301,16.6,0.0,9.7,,,,285.07 x 142.56,SRAM clocks 31 to 47 ps ahead at SS; 115 hold buffers on SRAM inputs
route-1,first_route.rst,f8b2764,detailed route,,27.9,0.0,10.1,0,1289,,285.07 x 142.56,failed: router violations at u_stat_rf and in the V channel
route-2,first_signoff.rst,8ce1cf9,sign-off,60756,11.5,0.0,6.2,0,38995,10035,284.96 x 142.56,SIGNOFF FAIL: gated SRAM clock; supply stacks break four DRC rules; a bare input port
route-3,first_signoff.rst,8ce1cf9,sign-off (layout checks),60484,47.3,0.0,4.9,0,8,,284.96 x 142.56,DRC V1.S.3 left at supply stacks; equiv and rtl pass
route-4,sram_pin_tracks.rst,58ad2da,detailed route,61431,,,,0,,,284.80 x 142.83,failed: one more row put the SRAM pins off the M4 tracks
route-5,first_signoff.rst,58ad2da,sign-off,61603,43.7,0.0,8.9,0,0,10124,284.80 x 142.83,"SIGNOFF FAIL: gatesim, power, ir, mutants and record; every layout check passes"
route-6,first_signoff.rst,58ad2da,sign-off (layout checks),61377,33.4,0.0,8.4,0,0,10125,284.80 x 142.83,the ten layout checks pass; 48 hold buffers on SRAM inputs
route-7,engine_fanout.rst,2d52ef3,"sign-off (layout, timing, gatesim, power, ir)",59803,38.3,0.0,6.1,0,0,9979,285.01 x 142.56,"15 layout and timing checks and gatesim pass; IR drop 6.8% VDD, 6.4% VSS against 2%; stage spread 150 and 153 ps"
route-8,supply_mesh.rst,2d52ef3,sign-off (power and ir),59747,46.2,0.0,5.3,0,0,,285.01 x 142.56,"M5 and M8 mesh: IR drop 3.04% VDD, 1.91% VSS; flow's own timing"
route-9,supply_mesh.rst,2d52ef3,"sign-off (power, ir, grid, routing, drc, lvs)",59965,26.7,0.0,6.3,0,0,,285.01 x 142.56,"strap pairs at row ends: IR drop 1.77% VDD, 1.58% VSS; six checks pass; flow's own timing"
route-10,whole_signoff.rst,2d52ef3,whole sign-off,60912,57.2,0.0,0.8,0,0,10075,285.01 x 142.56,"SIGNOFF PASS (commit 644faa9); engine stage spread 28.7 and 38.8 ps; own clock tree check failed on the Q SRAM lead (33.4 ps)"
route-11,whole_signoff.rst,2d52ef3,whole sign-off,62776,57.2,0.0,8.5,0,0,10215,285.01 x 142.56,"SIGNOFF PASS (commit a316aa9, make signoff on a clean checkout); ECO stage for hold margin and SRAM clock buffers; every own check passes"
route-12,whole_signoff.rst,2d52ef3,whole sign-off,62776,57.2,0.0,8.5,0,0,10215,285.01 x 142.56,"make signoff on a clean checkout of 9b2cd8f: SIGNOFF PASS with the same figures as route-11, every own check passes, utilization 56.75%"
eco-touchup,eco_touchup.rst,2d52ef3,sign-off power and slack,60925,57.2,0.0,5.2,0,,10076,285.01 x 142.56,"route-12's routed database with an ECO that mends only the 21 ends under the margin: 13 hold buffers (1,864 before), power 54.47 mW"
grt-ring-pins-centred,ring_pins.rst,2d52ef3,global route,59673,54.6,0.0,10.1,3,,,285.01 x 142.56,"failed: ring pins centred on the band under the SRAM row, M6 overflow beside the register file"
route-ring-pins,ring_pins.rst,2d52ef3,"sign-off (slack, clocks, electrical, routing)",62181,63.6,0.0,9.1,0,0,10148,285.01 x 142.56,"ring pins in pairs above the register file; 262 of 262 pairs at one height; four checks pass"
route-13-trial,sram_clock_taps.rst,2d52ef3,whole sign-off,60323,63.4,0.0,7.9,0,0,10010,285.01 x 142.56,"make signoff on a clean checkout of bad20f5 (paired ring pins, touch-up ECO): SIGNOFF PASS, but the clock tree check (register skew 32.3 ps, five SRAM leads) and the engine stage spread of u_pv (50.6 ps) failed"
route-13,release.rst,2d52ef3,whole sign-off,60672,57.1,0.0,9.5,0,0,10050,285.01 x 142.56,"make signoff --record on a clean checkout of fd3439b: SIGNOFF PASS, every own check but the SS model's acceptance (host_out_ready hold +11.8 ps on the safe side), power 55.0 mW, drop 1.77% / 1.44%"
release-1.0,release.rst,2d52ef3,whole sign-off with release bars,60672,57.1,0.0,9.5,0,0,10050,285.01 x 142.56,"make signoff --release on a clean checkout of 6bd44bb: SIGNOFF PASS with nothing open, record and rebuilt checks pass, every own check passes"
sram-power,sram_power.rst,2d52ef3,"sign-off timing, power and drop",60672,57.1,0.0,9.5,,,10050,285.01 x 142.56,"signoff --only timing,power,ir --record at aa3c0a9 on the release-1.0 layout with the SRAM Liberty copies without power: timing unchanged, power 28.3 mW (was 55.0), drop 1.15% / 1.20% (was 1.77% / 1.44%)"
model-hold,model_hold.rst,2d52ef3,hand-off views and integration check,,,,,,,,285.01 x 142.56,"make views and make check-integration on the release 1.0 layout, with each arc of a gate read alone in the model session: host_out_ready hold in the SS model +11.8 -> +0.4 ps against flat timing; the check passes within 10 ps on both sides at SS and FF"
tree-trials,clock_tree_power.rst,2d52ef3,clock tree,,,,,,,,285.01 x 142.56,"register tree alone on three placements for 14 option sets; leaves of up to 32 registers within 50 um gave 4.16 to 4.59 mW of tree power against 4.98 to 5.38 with the release options (placement estimates)"
tree-cluster-50-first,clock_tree_power.rst,2d52ef3,final,59820,56.2,0.0,9.6,1,0,10025,285.01 x 142.56,"failed: u_stat_rf rclk led by 28.9 ps at SS, outside 32 to 48 ps; slack from the flow's final report"
tree-cluster-40-first,clock_tree_power.rst,2d52ef3,final,,55.1,0.0,8.9,,0,,285.01 x 142.56,"failed: three SRAM clock pins led by 29.2 to 31.3 ps at SS after the ECO sized their buffers; slack from the flow's final report"
tree-cluster-40,clock_tree_power.rst,2d52ef3,final,59481,54.6,0.0,10.2,0,0,9955,285.01 x 142.56,"SRAM branches retapped at global route: own clock tree and engine checks pass, register skew 18.8 / 12.6 ps, tree power 4.23 mW on the final SPEF; slack from the flow's final report"
tree-cluster-50,clock_tree_power.rst,2d52ef3,"sign-off (timing, power)",59858,60.7,0.0,9.7,0,0,10028,285.01 x 142.56,"chosen: standard-cell power 17.60 mW (was 18.13), clock 4.26 mW (was 4.92), insertion 222.2 ps at SS (was 205.8), register skew 17.1 / 11.6 ps; timing and power groups and own checks pass"
scan-order-flat,scan_order.rst,2d52ef3,final,56752,51.9,0.0,8.8,0,0,9768,285.01 x 142.56,"commit 95bdf87, make final and make hold-study: chains ordered along the clock tree with the flat padded 10 ps hold margins; hold buffers 1,342 / 625 / 0 by stage, 54 on scan paths (3,361 in release-1.0); final stage report"
scan-order-trial,scan_order.rst,2d52ef3,sign-off timing,56499,59.3,0.0,7.2,0,0,9729,285.01 x 142.56,"commit 2581766, derived hold margins of 10 and 12.5 ps without padding: 1,618 hold buffers; signoff --only timing passes but hold at FF fell to +7.2 ps on ring_in_data[244], whose port budget the ECO read before extraction"
scan-order,scan_order.rst,2d52ef3,sign-off timing,56758,58.0,0.0,8.8,0,0,9737,285.01 x 142.56,"commit b1a268b, port budgets read again after extraction: 1,630 hold buffers, 73 on scan paths; signoff --only timing passes, hold at FF +8.8 ps on the O low SRAM's write data (estimate), under release-1.0's +9.5"
gating-baseline,clock_gating.rst,2d52ef3,"sign-off (timing, power)",60500,57.1,0.0,9.5,0,,10042,285.01 x 142.56,"clean rebuild of release 1.0 (28c41e1) with four threads: standard-cell power 18.13 mW on the workload (55.008 less 36.880)"
gating-step1,clock_gating.rst,aa79335,"sign-off (timing, power)",60559,57.9,0.0,8.7,0,,10052,285.01 x 142.56,"failed: electrical, 25 pins at 0.373 ns at SS behind a reset inverter that power recovery shrank; standard-cell power 15.82 mW; mutants 28 of 30"
gating-step1-rtl,clock_gating.rst,aa79335,"RTL checks (bench, coverage, mutants)",,,,,,,,,"mutants 28 of 30 (survivor: a PV sideband mark moved by eight stages) and 18 of 20; coverage 98.86% of lines, 98.16% of branches"
gating-step1-slew,clock_gating.rst,aa79335,"sign-off (electrical, slack)",60559,58.0,0.0,8.4,0,,10052,285.01 x 142.56,"limits repaired again after power recovery (0fabf57): worst slew at SS 0.247 ns"
gating-step2-rtl,clock_gating.rst,ae014f0,"RTL checks (bench, coverage, mutants)",,,,,,,,,"mutants 29 of 30 and 17 of 20 as at release; coverage 98.84% of lines, 98.14% of branches"
gating-step2,clock_gating.rst,ae014f0,"sign-off (timing, power)",60264,53.3,0.0,9.7,0,,10008,285.01 x 142.56,"failed: engine stage spread of u_pv 51.2 ps (own check); standard-cell power 14.01 mW; mutants 29 of 30 and 17 of 20"
gating-step2-margin,clock_gating.rst,ae014f0,"sign-off (timing, power)",61051,59.4,0.0,8.6,0,,10074,285.01 x 142.56,"engines' weak stages repaired to 60 ps (831e257): spreads 46.1 and 48.1 ps; standard-cell power 14.04 mW; every timing and power item and the own checks pass"
gating-taps-300,clock_gating.rst,ae014f0,final (own clock tree check),,,,,,,,285.01 x 142.56,"failed, not kept: 300 SRAM tap trials in place of 100; V bank B lead 35.4 ps, K bank B 30.3 and O low 31.7 ps against 32 to 48, tree stage six minutes longer"
merged-final,clock_tree_power.rst,ae014f0,"sign-off (timing, power, ir) and own checks",58422,56.4,0.0,6.9,0,,9949,285.01 x 142.56,"make final on 9e9ac4c (gating, clustered tree, scan order) with eight threads: every timing, power and drop item and every own check passes; standard cells 15.41 mW, tree 1,451 buffers at 4.45 mW, drop 0.91% / 0.84%"
tree-gated-trials,clock_tree_power.rst,ae014f0,clock tree,,,,,,,,285.01 x 142.56,"tree stage on merged-final's placement, three option sets: released 5.15 mW / skew 7.4 ps, defaults 3.70 mW / 14.7 ps, leaves of 32 without the 50 um bound 3.55 mW / 15.3 ps; the bound kept for skew"
record-1.1,release_1_1.rst,ae014f0,whole sign-off,58422,56.4,0.0,6.9,0,0,9949,285.01 x 142.56,"make signoff --record on a clean checkout of 89be9d9: SIGNOFF PASS, rebuilt 3 of 3, every own check passes; power 25.6 mW (standard cells 15.41), drop 0.91% / 0.84%, scan-path hold buffers 82"
release-1.1,release_1_1.rst,ae014f0,whole sign-off with release bars,58422,56.4,0.0,6.9,0,0,9949,285.01 x 142.56,"make signoff --release on a clean checkout of 27744df: SIGNOFF PASS with nothing open, lock, record and rebuilt checks pass, every own check passes"
eco-layout-first,eco_late_framing.rst,ae014f0 + late_framing,ECO stage,58470,,,,0,0,,285.01 x 142.56,"first ECO stage: 48 gates and the flag register in fill beside their loads, 82 nets routed again without violation; three cells stood partly on sites that no fill held, so cells now go only on sites that fill held"
eco-views-remake,eco_late_framing.rst,ae014f0 + late_framing,views,,,,,,,,,"the views step's own make got no mark for the release's stages and began the whole flow in the ECO's folder; stopped at the clock tree, and the marks now go down with MAKE"
eco-record,eco_late_framing.rst,ae014f0 + late_framing,whole sign-off,58470,56.4,0.0,7.1,0,0,9953,285.01 x 142.56,"signoff run signoff/rau_eco.toml --record on the working build of 234a545: SIGNOFF PASS, 30 passed; 49 cells added, 1 removed, 0 moved, 87 nets rerouted; 25.59 mW; every own check passes but the views' read-back (2.46 ps against 2 ps at SS hold)"
record-1.2-clean-first,eco_late_framing.rst,ae014f0 + late_framing,whole sign-off,,,,,,,,,"make signoff --record on a clean checkout of 234a545, stopped by hand after the release's views; its sign-off process outlived the stop and wrote into the next clean checkout's release sign-off folder, whose run then refused the folder"
record-1.2-clean,eco_late_framing.rst,ae014f0 + late_framing,whole sign-off,58470,56.4,0.0,7.1,0,0,9953,285.01 x 142.56,"make signoff --record on a clean checkout of b9f7d25: release level refused its folder (see record-1.2-clean-first); ECO level rebuilt from the checkout, SIGNOFF PASS, 29 passed (lock not applicable outside the workspace), rebuilt 3 of 3, figures equal to eco-record"
eco-sdc-reference,eco_late_framing.rst,ae014f0 + late_framing,views,58470,,,,,,,,"make eco-sdc-reference on the working build of c9fe3ee: written constraints 2.46 ps from the source read alone at SS hold (both corners' register); SS-alone register within 1.92 ps in both modes; FF-alone register 6.59 ps off in shift setup at SS; the miss stays pending"
release-1.2,eco_late_framing.rst,ae014f0 + late_framing,whole sign-off,58470,56.4,0.0,7.1,0,0,9953,285.01 x 142.56,"make signoff SIGNOFF_FLAGS=--release on a clean checkout of 1cb4382, 126 min on 8 threads: rau SIGNOFF PASS (30 passed, record 18 of 18) and rau_eco SIGNOFF PASS (31 passed, frozen 7 of 7, record 19 of 19); every own check passes on both layouts but the ECO views' read-back of the written constraints (2.46 ps against 2 ps, pending)"
views-1.2.1,release_1_2_1.rst,ae014f0 + late_framing,views,58470,,,,,,,,"make views and make eco-views on the working build of 3c88169: one constraints file for each mode and corner; every written file reads 0.00 ps from the source constraints at its corner on both levels (release 1.2: 1.50 ps on rau and 2.46 ps on rau_eco at func SS hold)"
late-inpass,release_1_2_1.rst,ae014f0 + late_framing,bench,,,,,,,,,"run late with three in-pass framing error cases, on the patched RTL and the ECO's final netlist (the simulator, four starts) with the bench patch of fd6c18e: each reported by one beat, all in bit 4 of N+1; FIGURE lines unchanged; make eco-late-bench-test fails run late without drain_go (one error, reported by no status beat)"
release-1.2.1,release_1_2_1.rst,ae014f0 + late_framing,whole sign-off,58470,56.4,0.0,7.1,0,0,9953,285.01 x 142.56,"make signoff SIGNOFF_FLAGS=--release on a clean checkout of fd6c18e, 127 min on 8 threads, exit 0: rau SIGNOFF PASS (30 passed, record 18 of 18) and rau_eco SIGNOFF PASS (31 passed, frozen 7 of 7, gatesim 22 of 22, record 19 of 19); every own check passes on both layouts; final DEF and GDS of both levels equal release 1.2's"
grade-trial,grade_1200.rst,ae014f0 + late_framing,ECO,58005,4.1,0.0,10.2,0,0,9920,285.01 x 142.56,"make grade-final on the working build of 72cf434 at 833 ps: -48.4 ps after the tree, -5.0 ps at global route (no overflow), -8.9 ps routed, +4.1 ps after the ECO's setup repair; LVT 21.1%, RVT 66.4%, SLVT 12.5%; make grade-views failed: 295 south-edge pins had moved with the new netlist"
grade-pins,grade_1200.rst,ae014f0 + late_framing,final,57704,9.5,0.0,10.3,0,0,9886,285.01 x 142.56,"make grade-final on 1f8d63a: pins from release 1.1's LEF view, 30 ps setup margin at global route, 10 ps in the ECO: -4.2 ps at global route, +1.8 ps routed, +9.5 ps after the ECO; the LEF equals release 1.1's below its header"
grade-signoff,grade_1200.rst,ae014f0 + late_framing,whole sign-off,57875,10.5,0.0,8.6,0,0,9893,285.01 x 142.56,"signoff run signoff/rau_1200.toml on the working build of 9977e6e: SIGNOFF FAIL, 27 passed (frozen 4 of 4, slack 48 of 48); power failed on the bench's 943 ps workload clock, ir and goals behind it, record without rows; make grade-checks failed clock_tree ss (register skew 25.7 ps, u_v_sram_b lead 29.5 ps)"
grade-skew,grade_1200.rst,ae014f0 + late_framing,final,57875,9.4,0.0,10.3,0,0,9893,285.01 x 142.56,"make grade-final on 719b06b: the ECO's skew step (target 22 ps) and SLVT SRAM clock buffers took the register skew at SS from 25.7 to 20.4 ps and u_v_sram_b's lead from 29.4 to 34.0 ps; global and detailed route as in grade-pins; +9.4 ps setup and +10.3 ps hold after the ECO"
grade-record,grade_1200.rst,ae014f0 + late_framing,whole sign-off,57875,11.1,0.0,8.3,0,0,9893,285.01 x 142.56,"signoff run signoff/rau_1200.toml --record on the working build of 95b3471, 38 min: SIGNOFF PASS (30 passed), 27.53 mW at TT, drop 1.35% (VDD), port registers within 10.7 ps; make grade-checks passed every own check; figures written to runs/signoff.csv"
grade-clean,grade_1200.rst,ae014f0 + late_framing,whole sign-off,57875,11.1,0.0,8.3,0,0,9893,285.01 x 142.56,"make grade-views and make grade-signoff on a clean clone of af3b7fb: the same final DEF (6ff773c34d80) and timing models as committed; 30 checks passed (record 18 of 18) and every own check; frozen failed only because no base level was built in that clone, so its start DEF was missing"
release-1.3,release_1_3.rst,ae014f0 + late_framing,whole sign-off with release bars,57875,11.1,0.0,8.3,0,0,9893,285.01 x 142.56,"make signoff SIGNOFF_FLAGS=--release THREADS=8 on a clean checkout of ccb604f, 104 min, exit 0: rau SIGNOFF PASS (30 passed), rau_eco SIGNOFF PASS (31 passed), rau_1200 SIGNOFF PASS (31 passed, frozen 4 of 4, record 18 of 18); every own check passed on all three layouts; rau and rau_eco DEF and GDS equal release 1.2.1's, rau_1200 DEF 6ff773c34d80; figures in the row are the grade's"
spare-trial,spare_trial.rst,ae014f0,clock tree,57838,15.6,0.0,10.0,,,9825,285.01 x 142.56,"spare cell step (a4a792b) on a copy of release 1.1's floorplan at a 22 um pitch and 15 um reach, then the release's placement and tree: 80 groups, 960 cells, farthest register 14.49 um; chains 900 to 901; placed netlist equal to the RTL; early sign-off passed; tree 900 buffers against 1,451"
tree-leaves-trials,clock_tree_leaves.rst,ae014f0,clock tree,,,,,,,,285.01 x 142.56,"make tree-trial THREADS=4 on copies of release 1.1's and the grade's placed databases from a rebuild of 8261aab: 1,451 and 816 buffers reproduced; the builder either fills leaves to the bound (726 to 965 buffers) or splits them (1,193 to 1,451); release 1.1 splits at -max_skew 25 and fills from 26 to 30; flavour and slew aim do not explain the grade's larger leaves"
tree-leaves-stage,clock_tree_leaves.rst,ae014f0,clock tree,55935,16.5,0.0,10.0,,,9676,285.01 x 142.56,"make cts THREADS=2 on release 1.1's placed database with -max_skew 26: 726 tree buffers against 1,451, leaves of 22.4 registers, skew at SS 19.1 ps against 10.0 before routing, 1,289 hold buffers against 1,071, tree 3.535 mW against 5.153 at TT (make tree-power, placement estimate); not routed"
compact-synth,compact_trial.rst,ae014f0 + late_framing,synthesis,51322,,,,,,20699,,"first synthesis at 943 ps: 9,131 um2 as scan flops; core 254.07 x 127.17 um at 68.01%, die 33,138 um2"
compact-trial-1,compact_trial.rst,ae014f0 + late_framing,global route,58608,56.6,0.0,12.5,8,,9908,254.07 x 127.17,"failed: one track on eight M6 edges at K A and over the register file"
compact-trial-place,compact_trial.rst,ae014f0 + late_framing,global route,58608,56.6,0.0,12.5,8,,9908,254.07 x 127.17,"congestion-driven placement inflated nothing; not kept"
compact-trial-region,compact_trial.rst,ae014f0 + late_framing,global route,,,,,279,,,254.07 x 127.17,"stopped: an M6 region adjustment over the macros cut capacity further; not kept"
compact-trial-2,compact_trial.rst,ae014f0 + late_framing,global route,59153,52.2,0.0,12.5,8,,9939,254.07 x 127.17,"M6 adjustment 0.1: register file spots remain"
compact-trial-4,compact_trial.rst,ae014f0 + late_framing,global route,59086,50.0,0.0,12.5,0,,9938,254.07 x 127.17,"one row of cuts in the macro grid's M5 to M8 stacks: no overflow; outline fixed"
compact-trial-6,compact_trial.rst,ae014f0 + late_framing,global route,59423,57.7,0.0,12.5,0,,9997,254.07 x 127.17,"65 spare groups (780 cells), Q channel without rows; 854 tree buffers, leaves of 18.8 registers"
level-rules,level_rules.rst,ae014f0 + late_framing,whole sign-off,57875,11.1,0.0,8.3,0,0,9893,285.01 x 142.56,"make signoff THREADS=4 on a clean tree of 8261aab, 150 min: every released DEF and GDS digest of rau, rau_eco and rau_1200; rau_eco and rau_1200 SIGNOFF PASS (31 passed); rau SIGNOFF FAIL on rebuilt alone, the committed LEF naming commit 719b06b in its header; every own check passed on the three layouts; figures in the row are the grade's"
compact-record,compact.rst,ae014f0 + late_framing,whole sign-off,59726,63.3,0.0,8.9,0,0,10010,254.07 x 127.17,"signoff run signoff/rau_compact.toml --record on the working build of 50fdac0: SIGNOFF PASS (29 passed), 25.01 mW, drop 1.08% / 0.85%, every own check and the spare cell check passed"
rebuild-1.4,compact.rst,ae014f0 + late_framing,hand-off views,,,,,,,,,"make views eco-views grade-views compact-views on clean clones of 50fdac0 and e0f5364: DEF and GDS digests of rau, rau_eco and rau_1200 as released, rau_compact DEF e2ba1c96d875 as signed off, every committed view equal to its rebuilt copy"
compact-release-bars,compact.rst,ae014f0 + late_framing,whole sign-off with release bars,59726,63.3,0.0,8.9,0,0,10010,254.07 x 127.17,"make compact-signoff SIGNOFF_FLAGS=--release on the working build of 2684a1c: SIGNOFF PASS (30 passed, record 18 of 18), every own check and the spare cell check passed, exit 0"
repair-layouts,pass_start_repair.rst,f202dac,final,58756,46.2,0.0,10.1,0,0,9897,285.01 x 142.56,"make gds THREADS=5 on the working build of f202dac, figures on the router's extraction; grade-build and compact-build beside it: +4.8 ps at 833 ps and +64.5 ps; the ECO level's LEF check then failed: 277 south-edge pin shapes of rau had moved with the new netlist"
repair-pins,pass_start_repair.rst,f202dac,final,57962,69.4,0.0,10.4,0,0,9980,285.01 x 142.56,"make gds THREADS=8 on 640fcf6, every pin placed as views/rau.lef gives it: the LEF equals the released one below its header; the same final DEF 7e4436f9aebb again at 5 threads"
repair-compact-skew,pass_start_repair.rst,f202dac + late_framing,final,59520,63.5,0.0,10.6,0,0,10032,254.07 x 127.17,"make compact-build on e307fc8 with the ECO stage's skew step (target 22 ps, DC gate sizes taken): register skew at SS 27.8 to 21.0 ps, where make compact-checks had failed clock_tree ss at 27.8 ps"
repair-record-rau,pass_start_repair.rst,f202dac,whole sign-off,58134,75.9,0.0,8.7,0,0,9987,285.01 x 142.56,"make signoff SIGNOFF_LEVEL=release SIGNOFF_FLAGS=--record THREADS=8 on the working build of e307fc8: SIGNOFF PASS rau (29 passed), 25.20 mW, drop 0.97% / 1.12%, every own check passed; bench again on 0857f80 (14 of 14)"
repair-record-grade,pass_start_repair.rst,f202dac + late_framing,whole sign-off,61265,23.8,0.0,7.7,0,0,10134,285.01 x 142.56,"make grade-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of 0857f80 with the late framing patches of fc6cd7b, at 833 ps: SIGNOFF PASS rau_1200 (30 passed, frozen 4 of 4), 28.15 mW, drop 1.07% / 1.35%, every own check passed"
repair-compact-slew,pass_start_repair.rst,f202dac + late_framing,final,59822,68.0,0.0,10.4,0,0,10045,254.07 x 127.17,"make compact-views on 143a105: the ECO skew step refuses a leaf size over 60 ps clock slew at SS and passes over a leaf that no size improves; ICGx4DC in place of ICGx2, register skew at SS 27.8 to 21.0 ps, worst register clock slew 51.4 ps at SS; rau and rau_1200 ECO databases byte-equal"
repair-eco-equiv,pass_start_repair.rst,f202dac + late_framing,final,58181,75.8,0.0,8.3,0,0,9992,285.01 x 142.56,"signoff run signoff/rau_eco.toml --only equiv on the working build of 08885b9: the ECO's synthesis follows the base build (341 of 354 operators as in the base), cone 47 gates; equiv 6 of 6 items in 46 s, where the first record run left u_merge.u_log_scale.stage1_high_product[21] undecided after 26 minutes"
repair-record2-compact,pass_start_repair.rst,f202dac + late_framing,whole sign-off,59822,68.0,0.0,10.4,0,0,10045,254.07 x 127.17,"make compact-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of f22b5b1: SIGNOFF PASS rau_compact (29 passed), clock slew 34.4 ps at TT, 24.89 mW, drop 1.06% / 0.98%, every own check and the spare cell check passed"
repair-record2-eco,pass_start_repair.rst,f202dac + late_framing,whole sign-off,58181,75.8,0.0,8.3,0,0,9992,285.01 x 142.56,"make eco-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of 58bc7bf: SIGNOFF PASS rau_eco (30 passed, frozen 7 of 7, equiv in 190 s), 49 cells changed, 86 nets rerouted, 25.21 mW, drop 0.97% / 1.12%, every own check, the locked bench and the patched model's self-check passed"
repair-record2-rau,pass_start_repair.rst,f202dac,whole sign-off,58134,75.9,0.0,8.7,0,0,9987,285.01 x 142.56,"make signoff SIGNOFF_LEVEL=release SIGNOFF_FLAGS=--record THREADS=8 on the working build of d8fd1ff, the same final DEF 7e4436f9aebb with the views of 143a105: SIGNOFF PASS rau (29 passed), every figure as in repair-record-rau (runs/signoff.csv unchanged), every own check passed"
repair-record2-grade,pass_start_repair.rst,f202dac + late_framing,whole sign-off,61265,23.8,0.0,7.7,0,0,10134,285.01 x 142.56,"make grade-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of d8fd1ff, the same final DEF 8c18cb2f0220 with the views of 143a105, at 833 ps: SIGNOFF PASS rau_1200 (30 passed), every figure as in repair-record-grade (runs/signoff.csv unchanged), every own check passed"
number-layouts,pass_number_repair.rst,ff8feca,final,58943,51.8,0.0,10.7,0,0,9935,285.01 x 142.56,"make views THREADS=6 on the working build of ff8feca beside make grade-views THREADS=4, then compact-views THREADS=6 and eco-views THREADS=4, figures from the flow's stage reports: rau_1200 +21.5 ps at 833 ps with 64,118 cells, rau_compact +68.6 ps with 59,002 cells, rau_eco +51.8 ps with 59,011 cells; the ECO's cone 67 gates, 68 cells added, 109 nets rerouted"
number-record-rau,pass_number_repair.rst,ff8feca,whole sign-off,59115,55.0,0.0,8.5,0,0,9943,285.01 x 142.56,"make signoff SIGNOFF_LEVEL=release SIGNOFF_FLAGS=--record THREADS=8 on the working build of 24f4234: SIGNOFF PASS rau (29 passed), 24.51 mW, drop 1.01% / 0.99%, coverage 98.7% / 98.1%, mutants 29 of 30 and 18 of 20; every own check passed but latency RTL, whose bench sent random upper CONFIG bits (0 sums timed); after 6be4545 make check-latency passed"
number-record-eco,pass_number_repair.rst,ff8feca + late_framing,whole sign-off,59182,55.0,0.0,9.1,0,0,9949,285.01 x 142.56,"make eco-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of f2b39a8: SIGNOFF PASS rau_eco (30 passed, frozen 7 of 7), 69 cells changed (bound 80), 114 nets rerouted (bound 120), 24.51 mW; every own check, the locked bench and the patched model's self-check passed"
number-ci,pass_number_repair.rst,ff8feca,CI,,,,,,,,,".ci/run with an empty HOME on a clean clone of f2b39a8, beside the grade's sign-off: 25 of 25 steps passed in 11 minutes"
number-record-grade,pass_number_repair.rst,ff8feca + late_framing,whole sign-off,64289,21.1,0.0,8.4,0,0,10588,285.01 x 142.56,"make grade-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of fd047b1, at 833 ps: SIGNOFF PASS rau_1200 (30 passed, frozen 4 of 4), 28.36 mW, drop 1.44% / 1.01%, every own check passed"
number-record-compact,pass_number_repair.rst,ff8feca + late_framing,whole sign-off,59303,76.0,0.0,8.1,0,0,9991,254.07 x 127.17,"make compact-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of 2d85304: SIGNOFF PASS rau_compact (29 passed), 25.16 mW, drop 0.99% / 0.94%, every own check and the spare cell check passed"
closing-layouts,closing_pair.rst,fad6c17,final,57625,68.9,0.0,10.1,0,0,9878,285.01 x 142.56,"make views THREADS=6 on the working build of fad6c17 beside make grade-views THREADS=4, then eco-views THREADS=4 beside compact-views THREADS=6, figures from the flow's stage reports: rau_1200 +22.4 ps at 833 ps with 61,329 cells, rau_compact +60.7 ps with 59,664 cells, rau_eco +68.9 ps with 57,689 cells; the ECO's cone 63 gates, 64 cells added, 105 nets rerouted"
closing-record-rau,closing_pair.rst,fad6c17,whole sign-off,57797,75.3,0.0,8.3,0,0,9885,285.01 x 142.56,"make signoff SIGNOFF_LEVEL=release SIGNOFF_FLAGS=--record THREADS=8 on the working build of 71a01aa: SIGNOFF PASS rau (29 passed), 24.18 mW, drop 0.92% / 1.22%, coverage 98.7% / 98.1%, mutants 29 of 30 and 18 of 20; every own check passed"
closing-record-eco-stale,closing_pair.rst,fad6c17 + late_framing,whole sign-off,57860,75.3,0.0,8.4,0,0,9891,285.01 x 142.56,"make eco-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of 3a71cd4 with the ECO's source copy made before the bench's change: SIGNOFF FAIL rau_eco (26 passed; bench, coverage, mutants and gatesim failed on runs starts and passes, whose old bench expects the previous rule); its figures were not kept"
closing-ci,closing_pair.rst,fad6c17,CI,,,,,,,,,".ci/run with an empty HOME on a clean clone of 3a71cd4, beside the ECO's sign-off: 25 of 25 steps passed in 13 minutes"
closing-record-eco,closing_pair.rst,fad6c17 + late_framing,whole sign-off,57860,75.3,0.0,8.4,0,0,9891,285.01 x 142.56,"make eco-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of 928077d after make eco-source: SIGNOFF PASS rau_eco (30 passed, frozen 7 of 7), 65 cells changed (bound 80), 110 nets rerouted (bound 120), 24.18 mW; every own check, the locked bench and the patched model's self-check passed"
closing-record-compact-split,closing_pair.rst,fad6c17 + late_framing,whole sign-off,59965,66.6,0.0,8.5,0,0,10125,254.07 x 127.17,"make compact-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of 3f877e4: SIGNOFF FAIL rau_compact (28 passed; goals failed on power_mw 26.123, at most 26): the tree builder split its leaves (1,420 tree buffers, 4.41 mW against 3.35 mW with filled leaves); every own check passed; its figures were not kept in runs/signoff.csv"
compact-tree-trials,closing_pair.rst,fad6c17 + late_framing,cts (tree alone),,,,,,,,254.07 x 127.17,"make tree-trial THREADS=2 with the compact level's variables on its placed database of fad6c17, three trials side by side: base options 1,411 buffers (13.0 registers a leaf, spread 9.1 ps at SS), leaves of 24 within 40 um 979 (17.1, 20.0 ps), -max_skew 26 806 (20.5, 16.8 ps); the second was taken"
closing-record-compact-mixed,closing_pair.rst,fad6c17 + late_framing,whole sign-off (stopped),60705,,,,,,,254.07 x 127.17,"make compact-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of e922c18, stopped after equiv failed (1 of 14447 registers differ, u_sched.late_framing without a partner): a tree count started beside it without the level's RTL list had synthesized the base RTL into the compact folder; the synthesized netlist was rebuilt (SHA-256 db79ba427374 as before) and place and tree stages redone at their thread counts, which left the final DEF 463cd83e79c2 unchanged"
closing-ci2,closing_pair.rst,fad6c17,CI,,,,,,,,,".ci/run with an empty HOME on a clean clone of e922c18, beside the compact part's sign-off: 25 of 25 steps passed in 12 minutes"
closing-record-compact,closing_pair.rst,fad6c17 + late_framing,whole sign-off,61006,72.4,0.0,6.9,0,0,10120,254.07 x 127.17,"make compact-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of d504108 with leaves of 24 within 40 um: SIGNOFF PASS rau_compact (29 passed), 25.06 mW (goal 26.0), drop 0.91% / 1.01%, 1,029 tree buffers; every own check passed but clock_tree ss, where u_stat_rf rclk leads the mean register arrival by 28.7 ps (window 32 to 48 ps); the spare cell check passed"
stray-layouts,stray_value.rst,0cecc67,final,59185,58.0,0.0,10.0,0,0,10058,285.01 x 142.56,"make views THREADS=6 on the working build of 0cecc67 beside make grade-views and compact-views THREADS=4, then eco-views THREADS=4; figures from the flow's stage reports: rau_eco +58.0 ps with 59,245 cells (60 added, 101 nets rerouted), rau_1200 +21.1 ps at 833 ps with 61,680 cells and one track of overflow on one M6 edge at global route, cleared by detailed route; rau_compact +60.2 ps with 59,286 cells in its layout of 67b3b01"
stray-compact-first,stray_value.rst,0cecc67 + late_framing,final,,69.0,0.0,10.6,0,,,254.07 x 127.17,"make compact-views THREADS=4 on the working build of 0cecc67 with the compact settings before 7f80581: u_v_sram_b clock pin 30.0 ps ahead of the mean register arrival at SS after the ECO (BUFx12f), outside 32 to 48 ps; final DEF 31bf7eccd8c6, rebuilt at 6 threads to the same DEF"
stray-compact-shared,stray_value.rst,0cecc67 + late_framing,final,,61.9,0.0,10.4,0,,,254.07 x 127.17,"make compact-views THREADS=4 with shared SRAM clock taps (7f80581): every lead 39.0 to 40.4 ps at global route, 31.0 to 43.6 ps at SS after the ECO, the register file's write clock at 31.0 ps outside its window; reverted in 0f60ad8"
stray-compact-bufx8,stray_value.rst,0cecc67 + late_framing,final,59286,60.2,0.0,10.4,0,0,10092,254.07 x 127.17,"make compact-views THREADS=4 with SRAM clock branches started on BUFx8 (67b3b01): the ECO sized three branches, every lead 34.6 to 47.2 ps at SS; final DEF f1e784f9f096, the same after the comment change of f8a5779"
stray-grade-threads,stray_value.rst,0cecc67 + late_framing,final,61680,21.1,0.0,9.3,1,0,10170,285.01 x 142.56,"make grade-views THREADS=6 with the scripts of 0f60ad8: final DEF c347edf85966, the same as at 4 threads"
stray-record-rau,stray_value.rst,0cecc67,whole sign-off,59357,66.7,0.0,10.0,0,0,10065,285.01 x 142.56,"make signoff SIGNOFF_LEVEL=release SIGNOFF_FLAGS=--record THREADS=8 on the working build of d8efb41: SIGNOFF PASS rau (29 passed), 25.53 mW (1,479 tree buffers, 4.23 mW), drop 0.87% / 1.01%, coverage 98.7% / 98.1%, mutants 29 of 30 and 18 of 20; every own check passed"
stray-release-refused,stray_value.rst,0cecc67,none,,,,,,,,,"make signoff SIGNOFF_FLAGS='--release --record' THREADS=8 on a clean clone of 8610432: the sign-off command refused the release run (a release compares its figures with the record, written in a run of its own); the build was stopped"
stray-ci,stray_value.rst,0cecc67,CI,,,,,,,,,".ci/run with an empty HOME on a clean clone of 04a24ad, beside the ECO level's sign-off: 25 of 25 steps passed in 16 minutes"
stray-record-eco,stray_value.rst,0cecc67 + late_framing,whole sign-off,59416,66.7,0.0,10.0,0,0,10070,285.01 x 142.56,"make eco-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of 04a24ad: SIGNOFF PASS rau_eco (30 passed, frozen 7 of 7), 61 cells changed (bound 80), 111 nets rerouted (bound 120), 25.53 mW; own check eco-locked-bench failed (stray_value's status bit 4 without the bench's note), passed after 4e01bf7; every other own check passed"
stray-record-grade,stray_value.rst,0cecc67 + late_framing,whole sign-off,61851,24.0,0.0,5.9,1,0,10178,285.01 x 142.56,"make grade-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of 4e01bf7: SIGNOFF PASS rau_1200 (30 passed), +24.0 ps at 833 ps, 27.93 mW (goal 32.0), drop 1.37% / 1.39%; every own check passed"
stray-record-compact,stray_value.rst,0cecc67 + late_framing,whole sign-off,59587,67.6,0.0,8.0,0,0,10105,254.07 x 127.17,"make compact-signoff SIGNOFF_FLAGS=--record THREADS=8 on the working build of df3c0e7 with the SRAM clock branches started on BUFx8: SIGNOFF PASS rau_compact (29 passed), 25.36 mW (goal 26.0), drop 1.11% / 1.06%, 1,099 tree buffers; every own check passed, the clock tree check with SRAM clock leads of 34.6 to 47.2 ps at SS, and the spare cell check"
stray-release-rau,stray_value.rst,0cecc67,whole sign-off,59357,66.7,0.0,10.0,0,0,10065,285.01 x 142.56,"make signoff SIGNOFF_LEVEL=release SIGNOFF_FLAGS=--release THREADS=8 on a clean clone of 17ff4d9 with its own empty build folder: final DEF 2aab05b16aa6 as on the working build; SIGNOFF PASS rau (30 passed, record 18 of 18) with the release bars; every own check passed"
stray-release-eco,stray_value.rst,0cecc67 + late_framing,whole sign-off (unfinished),,,,,,,,285.01 x 142.56,make eco-signoff SIGNOFF_FLAGS=--release THREADS=8 in the same clone after stray-release-rau: every check up to power had passed when the record was written; no verdict recorded
stray-ci2,stray_value.rst,0cecc67,CI,,,,,,,,,".ci/run with an empty HOME on a clean clone of 17ff4d9, beside the release run's build: 25 of 25 steps passed in 16 minutes"
