run,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
r01,development top,global placement,,,,,,,r01_flow_bringup.rst
r02,bharani,synthesis,,,,,,1431886,r02_first_synthesis.rst
r03,bharani (Booth trial),detailed placement,-9.43,-2169.63,-0.16,,,1383072,r03_booth_trial.rst
r04,bharani,global placement,,,,,,,r04_early_signoff.rst
r05,bharani,detailed placement,-7.26,-1250.66,-0.15,0,,1583425,r05_first_placement.rst
r06,bharani,clock tree,-0.22,-1.88,0.05,,,1705616,r06_clock_tree.rst
r07,bharani,global route,-0.16,-2.71,0.04,0,,1724898,r07_global_route.rst
r08,bharani,global route,-0.16,-2.71,0.04,0,,1724898,r08_grid_estimate.rst
r09,"bharani (Booth, default ABC script)",clock tree (stopped),-3.45,-878.9,,,,1235964,r09_size_trial.rst
r10,bharani,clock tree,-0.21,-1.24,0.05,,,,r10_operand_isolation.rst
r11,bharani,global route,-0.58,-18.90,0.03,0,,,r11_global_route.rst
r12,bharani (f8dbaca with the flow changes of ec384e2),global route (stopped in repair),-0.26,,,0,,,r12_tree_and_diodes.rst
r13,bharani (ec384e2),GDS and whole sign-off,-5.35,-33.09,-0.13,0,,,r13_first_gds.rst
r14,bharani (35d61a6 with the grid of 4a67ddb),GDS and sign-off of the layout,-1.04,-19.37,-0.075,0,,1701386,r14_local_enables.rst
r15,bharani (r13 database),ECO (detailed routing not finished),,,,,,,r15_eco_trial.rst
r16,bharani (r14 database),ECO trials (no database written),,,,,9,,r16_eco_reroute.rst
r17,bharani (4cb4169),GDS and whole sign-off of the flow's final database,-0.698,-2.323,-0.080,0,0,1703292,r17_whole_signoff.rst
r17 eco,bharani (4cb4169 with the ECO stage of 60e9b2d),ECO to GDS; sign-off stopped after 14 minutes (53 nets without wiring),-0.175,-1.453,-0.051,0,0,,r17_whole_signoff.rst
r17 power,bharani (r17 final database),fallback power taken apart by unit and tree level (estimate),,,,,,,r17_fallback_power.rst
r18,bharani (f09745b to acd3df7),GDS and whole sign-off of the flow's final database (make signoff --record),0.002,0.000,-0.292,0,0,1703030,r18_build.rst
r19 trial,bharani (r18 placement with flow/clock_tree.tcl),clock-structure trial to global route; stopped in hold repair at -1.044 ns,-0.047,,-1.044,,,,r19_clock_trial.rst
r20,bharani (r17 routed database with the ECO stage of 8337c5a),incremental ECO to GDS (own extraction; sign-off not run),-0.078,-0.228,0.034,,0,,r20_eco_incremental.rst
r21 trial,bharani (r18 placement; tree builder without latency padding or with smaller padding cells),clock tree stage only; port-register spread doubled without padding and hold repair stalled with smaller cells,0.117,,,,,,r21_padding_trial.rst
r22,bharani (r18 routed database with the ECO stage of a71892c),ECO to GDS and whole sign-off: FAIL on clk_sym port skew 0.622 ns (in_valid) and one SRAM output at 64.57 fF; slack met everywhere,0.013,0.000,0.067,,0,1705030,r22_eco_on_r18.rst
r23,bharani (r18 routed database with the ECO stage of bb2a415),ECO to GDS; setup -0.096 ns on one endpoint behind an ECO fanout buffer (flow's final report),-0.096,-0.096,0.084,,0,,r22_eco_on_r18.rst
r24,bharani (r18 routed database with the ECO stage of f09847f),ECO to GDS and whole sign-off (--record): FAIL on clk_sym port skew 0.610 ns at in_valid; slack electrical and clock-pin slew met,0.072,0.000,0.059,,0,,r22_eco_on_r18.rst
r25,bharani (clean clone's routed database identical to r18 with the ECO stage of b6d84e7),ECO to GDS and whole sign-off (--record): FAIL on clock-pin slew 173.83 ps at typical on three far pins of clknet_2_0_0_clk_sym_regs; port skew met,0.089,0.000,0.059,,0,1705146,r22_eco_on_r18.rst
r26,bharani (clean clone's routed database with the ECO stage of 1512055),ECO to GDS; sign-off stopped after extraction; the same three pins at 186 ps at typical (OpenSTA on sign-off's SPEF),,,,,,,r22_eco_on_r18.rst
r27 trial,bharani (work tree's copy of r18's routed database with the rule of 2a15529),ECO to GDS and sign-off of lock clocks slack electrical parasitics: all five pass,0.111,,-0.006,,,,r22_eco_on_r18.rst
r28,bharani (clean checkout of 2a15529; routed database identical to r18),make signoff with --record: SIGNOFF PASS; own checks fail on fallback power 60.2% (estimate) and model port timing,0.089,0.000,0.047,,0,1705032,r22_eco_on_r18.rst
r28 release,bharani (second clean checkout of 2a15529 on the build of r28),signoff run --release: SIGNOFF PASS,0.089,0.000,0.047,,0,1705032,r22_eco_on_r18.rst
r29 first,bharani (copy of release 1.0's placed database; first trial tree: gate copies; clock gates counted as port registers),clock tree: 925 hold buffers; fallback 58.9% (estimate); global route: setup and hold as listed,-0.239,,-0.187,0,,,r29_clock_trials.rst
r29 second,bharani (copy of release 1.0's placed database; port registers counted as sign-off counts them),clock tree: 994 hold buffers; chain ends up to 2.47 ns from the port mean in the test modes,0.033,,,,,,r29_clock_trials.rst
r29 third,bharani (copy of release 1.0's placed database; chain ends on the port branches),clock tree: 914 hold buffers; a chain end 0.66 ns from the port mean; stopped,0.001,,,,,,r29_clock_trials.rst
r30 base,bharani (r30's placed database with release 1.0's tree stage),clock tree: 498 hold buffers; fallback 60.2% (estimate),0.004,,0.101,,,,r30_clock_structure.rst
r30 tree,bharani (clean checkout of 9c1f5c0),clock tree: 795 hold buffers; 104 padding buffers; fallback 58.9% (estimate),0.034,,0.100,,,,r30_clock_structure.rst
r30 global route,bharani (clean checkout of 9c1f5c0),global route after repair: 134 more hold buffers,0.005,,0.100,0,,,r30_clock_structure.rst
r30,bharani (clean checkout of 9c1f5c0 pulled to 41beee4 during routing; no flow input changed),make signoff with --record: SIGNOFF FAIL on slack and clocks (clk_dec port skew 1.688 ns); fallback 58.9% (estimate); clock-pin slew 101.67 ps,-0.1445,,0.067,,0,1690348,r30_clock_structure.rst
r31,bharani (clean checkout of ac894c0; sg13g2_buf_16 at each port branch),make final; signoff --only clocks slack: SIGNOFF FAIL (clk_dec port skew 1.109 ns; hold -0.063 ns on dec0_ready); fallback 59.0% (estimate),0.304,,-0.063,0,,,r31_branch_drive.rst
r32 tree,bharani (clean checkout of 5e4d08b pulled to df5ce9c before the clock-tree stage),clock tree: branches on the ports' nets; 893 hold buffers; clk_dec port registers 0.500 ns early by design (reserve of four buffers),,,,,,,r32_branch_at_port.rst
r32 global route,bharani (same),global route after repair: 69 more hold buffers,0.006,,0.101,0,,,r32_branch_at_port.rst
r32,bharani (same; pulled to abde47c before the ECO stage),make signoff with --record: SIGNOFF FAIL on slack (hold -0.116 ns on dec0_ready and dec1_ready inputs) and crossings (chain 0 ends on u_irq/report_events[1]); port skew 0.188/0.421/0.205 ns; clock-pin slew 105.33 ps,0.351,,-0.116,,0,1687606,r32_branch_at_port.rst
r33,bharani (clean checkout of 37de2f1 on r32's routed database),make final: ECO round 2 stopped with EST-0104; no final database,0.351,,-0.010,,,,r32_branch_at_port.rst
r34,bharani (clean checkout of 5c19315; chain-end rule of 56544e5 built),make final then signoff --only timing: slack failed (setup -0.114 ns behind a diode-fanout buffer; hold -0.082 ns on dec0_ready); port skew 0.190/0.410/0.212 ns; clock-pin slew 105.46 ps; 886 + 25 + 8 hold buffers,-0.114,,-0.082,0,,,r34_input_reference.rst
r35,bharani (ECO stage of 98074b8 on r34's routed database),make final: hold repair to -0.008 ns against its 0.1 ns margin; stopped in detailed routing when the session ran out of time,,,,,,,r34_input_reference.rst
r36,bharani (clean checkout of d4a5e99; release 1.1 build),make signoff with --record: SIGNOFF PASS; fallback 59.0% and idle 2.3% (estimate); port skew 0.177/0.413/0.212 ns; clock-pin slew 105.18 ps; views-ports open as in release 1.0,0.085,,0.079,0,0,1687500,r36_release_build.rst
r36 release,bharani (second clean checkout of bbc28c7 with the build of r36),signoff run --release: SIGNOFF PASS; 31 checks passed,0.085,,0.079,0,0,1687500,r36_release_build.rst
r37 first,bharani (ECO stage with stream 1's subtree edits before extraction on r36's routed database),ECO trial: hold repair stopped at -0.107 ns against its 0.1 ns margin (dec0_ready into stream 0's reader valid); stopped in detailed routing,,,,,,,r37_fallback_subtree.rst
r37 second,bharani (the same with the input reference of 3487ee4),ECO trial: routing check failed; three changed clock nets without wiring,,,,,,,r37_fallback_subtree.rst
r37 third,bharani (ECO stage of 3487ee4 on r36's routed database),ECO trial and signoff --only clocks/slack/electrical: clocks and slack passed; electrical failed on B_DOUT[9] of u_obuf_s0_b1 at 68.23 fF (limit 64); port skew 0.183/0.420/0.212 ns,,,,,,,r37_fallback_subtree.rst
r38,bharani (clean checkout of d8b2a84 to routing; ECO stage of e6e323a),make signoff: synthesis to routing as r36; ECO stage stopped with EST-0104 at the first buffer of its SRAM-output bracket,,,,,,,r38_release_build.rst
r38 second,bharani (the same build; ECO stage of e887441),make final and signoff --only clocks/slack/electrical: all three passed; setup +0.009 ns (dec1_ready to stream 1's reader fifo_count[1]) misses the release target of +0.05 ns; port skew 0.183/0.420/0.212 ns; fallback check clean,0.009,,0.040,0,0,,r38_release_build.rst
r39,bharani (clean checkout of dbf48c9 on the stages of r38 to routing; release 1.1 build),make signoff with --record: SIGNOFF PASS; fallback 59.0% and idle 2.2% (estimate); port skew 0.183/0.418/0.212 ns; clock-pin slew 105.18 ps; fallback check clean; views-ports open as in release 1.0,0.097,,0.042,0,0,1687278,r39_release_build.rst
r39 release,bharani (second clean checkout of eeeabc7 with the build of r39),signoff run --release: SIGNOFF PASS; 31 checks passed,0.097,,0.042,0,0,1687278,r39_release_build.rst
r40,bharani (clean checkout of eeeabc7 with build/ empty; release 1.1 rebuilt),make signoff with --record: SIGNOFF PASS; every stage log and verdict line equal to r38/r39; runs/signoff.csv unchanged; views-ports open as in release 1.0,0.097,,0.042,0,0,1687278,r40_clean_build.rst
r40 release,bharani (second clean checkout of eeeabc7 with the build of r40),signoff run --release: SIGNOFF PASS; 31 checks passed,0.097,,0.042,0,0,1687278,r40_clean_build.rst
r41,bharani (copy of r40's routed database; ECO stage of release 1.2; constraints and power window also on r40's final database),make eco and signoff --only slack/clocks/electrical/sdc/constrained/exceptions/crossings/power/ir with views and own checks: all pass; STA-1650/1648 548 to 0; IR 0.624%/0.664% at 105.14 mW (full-load window); views-ports 9 of 9; chip-timing 432 of 432,0.097,,0.042,0,0,,r41_handoff_trial.rst
r42,bharani (clean checkout of 65dd46e with build/ empty; release 1.2 build),make signoff with --record: SIGNOFF PASS (30 checks); databases to fill equal to r40 and the final one to r41; make power failed on the renamed gate (fixed in 98f7307 and passing on this build); not the release build,0.097,,0.042,0,0,1687278,r42_release_build.rst
r43,bharani (clean checkout of 833d94a with build/ empty to the antenna rounds of detailed routing; resumed from detailed routing in a clean checkout of 57e0d5c; new layout of the RTL of f6e8a96 and 833d94a),make signoff with --record: SIGNOFF PASS (30 checks); IR 0.67%/0.75% at 104.77 mW (full-load window); no release run,0.319,,0.048,0,0,1679826,r43_crossing_build.rst
r44,bharani (clean checkout of 211de1f with build/ empty to detailed routing; ECO stage from the routed database in checkouts of 3a05c74 and 9d1f851 (both stopped) and then in fcc8315 to sign-off; new layout of the RTL of 211de1f),make signoff with --record: SIGNOFF PASS (30 checks); IR 0.66%/0.65% at 104.70 mW (full-load window); clk_dec port skew 0.267 ns (func slow); no release run,0.174,,0.093,0,0,1676800,r44_handshake_build.rst
r45,bharani (new machine; build/ empty; synthesis to placement in a checkout of 1623a16 and the rest at the flow inputs of 81084c1; new layout of the RTL of 211de1f with SRAM diodes after every repair),make signoff with --record: SIGNOFF PASS (30 checks); IR 0.66%/0.65% at 104.76 mW (full-load window); make antenna-gds fails at one net (230.7 against 200 on Metal4); no release run,0.252,,0.079,0,0,1677700,r45_antenna_build.rst
r46,bharani (ECO stage and finishing of 920f6fb on r45's routed database; flow inputs to routing those of 81084c1; sign-off in a checkout of 0c0f94c),make signoff with --record: SIGNOFF PASS (30 checks); IR 0.66%/0.65% at 104.76 mW (full-load window); make antenna-gds and sram-pin-join pass; no release run,0.252,,0.079,0,0,1677729,r46_join_eco.rst
r47,bharani (clean checkout of 64a4d13; r45's results to routing made current at 81084c1; ECO stage to sign-off in one command),make signoff with --record: exit 0; SIGNOFF PASS (30 checks); every own check passes; final DEF and netlist byte for byte those of r46; no release run,0.252,,0.079,0,0,1677729,r47_clean_repeat.rst
