run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
cal_lane_cts_trial,2026-12-20,cal_lane,cts,,,-0.402,,,,half-rate flops unbalanced (CTS-0179); hold repair stopped at 4008 buffers (RSZ-0060)
cal_lane_cts_unbalanced_hold,2026-12-20,cal_lane,cts,,,-0.040,,,,generated clocks removed for the tree; buffers only; stopped at 4016 buffers (RSZ-0060)
cal_lane_cts_margin15,2026-12-20,cal_lane,cts,,,0.007,,,,delay cells freed; hold margin 15 ps; stopped at 4016 cells with every path met (RSZ-0060)
cal_lane_cts,2026-12-20,cal_lane,cts,0.130,0.000,0.011,,,3749.7,hold margin 5 ps; 2904 delay cells; SS func with placement parasitics; FF func hold -0.010 in a one-corner check
cal_lane_grt,2026-12-20,cal_lane,global route,0.003,0.000,,0,,3758.7,flow mode in the two-corner flow session; 123 more hold cells
cal_lane_place,2026-12-20,cal_lane,placement,0.000,0.000,0.017,0,,2794.8,slack +202 ps at SS with placement RC; 17708 cells; 53.9% utilization
cal_top_place,2026-12-20,cal_top,placement,0.000,0.000,0.037,,,,slack +21 ps at SS with placement RC; top's own logic 16949 cells; lanes from placed-lane views
cal_lane_route,2026-12-20,cal_lane,route and signoff,0.131,0.000,-0.004,0,0,3758.7,whole signoff run FAIL: adc_half_clk loop (structure equiv rtl gatesim power ir) and 4.2 ps FF hold; drc lvs routing clocks pass
cal_lane_signoff_renamed,2026-12-20,cal_lane,signoff,0.131,0.000,-0.004,0,0,3758.7,half-rate gate net renamed; structure equiv rtl power ir pass; open: 3 shift paths 4.2 ps short of hold at FF; gatesim reset_apb
cal_lane_rebuild_grt,2026-12-20,cal_lane,global route,0.002,0.000,0.012,0,,,clean rebuild; hold target 12 ps after the tree (3518 hold cells) and at global route (56 more); flow mode in the two-corner flow session
cal_lane_rebuild_signoff,2026-12-20,cal_lane,route and signoff,0.130,0.000,0.0055,0,0,3816.4,whole signoff run: every check passes on its figures; FAIL only on the two stale pending rows (slack and gatesim) which were then removed
cal_top_grt_trial_m7,2026-12-20,cal_top,placement trial route,,,,97118,,,two passes; M2 20702 M4 35881 M6 33604; lanes' M5 obstruction halves M6 over them in the router
cal_top_grt_trial_m8,2026-12-20,cal_top,placement trial route,,,,7258,,,two passes with signals on M8 too; rejected because the specification's top routing layer is M7
cal_top_grt_trial_bands,2026-12-20,cal_top,placement trial route,,,,266,,,ten passes on the placed top with the lane abstract's M5 obstruction cut to its pin bands and the lane bodies blocked on M5 by the top (22717 at ten passes before)
cal_top_cts_stock,2026-12-20,cal_top,cts,-0.619,,-0.344,,,,stock tree: core registers 853 to 955 ps at SS and lane core_clk pins 674 to 811; clock gating check at u_core_gate ENA -619 ps; run stopped
cal_top_grt_trial_rebuilt,2026-12-20,cal_top,placement trial route,,,,7,,,"ten passes on the rebuilt placed top: abstract M5 bands, lane bodies blocked on M5, M6 and M7 derated 0.1, no routability mode in the placer"
cal_top_cts_trunk,2026-12-20,cal_top,cts,,,,,,,built core trunk: lane pins 527 to 530 ps at SS; core registers 642 to 682 and lms 627 to 686 ps (placement parasitics); 1184 hold buffers; one-corner setup met except converter inputs -0.080 in one lane period
cal_top_grt,2026-12-20,cal_top,global route,,,,0,,,no overflow after the tree; 715 mm of wire; the flow's repair looped on hold at lane 0's weight pins and was stopped; rerun without repair
cal_top_flat_cts_slow,2026-12-20,cal_top,flat timing (tree database),-0.130,-4.681,0.025,,,,lanes' core flops 764 to 778 ps against top registers 642 to 682; lane-to-top bus hops -87 to -52 ps
cal_top_flat_cts_fast,2026-12-20,cal_top,flat timing (tree database),0.236,0.000,-0.105,,,,lanes' core flops 556 to 571 ps against top registers about 390 to 433; 595 top-to-lane hold endpoints
cal_top_drt,2026-12-20,cal_top,detailed route,,,,,8567,,stopped in the second pass (first pass 10884 violations over 637 mm); no routed top
cal_top_flat_cts2_slow,2026-12-20,cal_top,flat timing (tree database),-0.146,-2.397,0.025,,,,top-cts-estimate SPEF (tree step's clock wire estimate); lane core flops 654 to 666 ps against top registers' mean 643; weight bus to lanes 6 and 7 -146 to -63 ps
cal_top_flat_cts2_fast,2026-12-20,cal_top,flat timing (tree database),0.236,0.000,-0.008,,,,the same SPEF; lane core flops 445 to 459 ps against top registers' mean 393; worst hold on the dout_data ports
cal_top_cts_input_transition,2026-12-20,cal_top,cts,,,,,,,experiment: lane views with a 60 ps limit on data inputs and repair_design after the tree; 343 buffers on 218 nets; 1176 hold buffers
cal_top_flat_input_transition_slow,2026-12-20,cal_top,flat timing (tree database),-0.078,-0.163,0.025,,,,the experiment's tree database; core_clk -35.4 ps (5 endpoints; -145.7 before); lanes 6 and 7 scan inputs in func mode -78.2 ps
cal_top_flat_input_transition_fast,2026-12-20,cal_top,flat timing (tree database),0.294,0.000,-0.008,,,,the experiment's tree database; worst hold on the dout_data ports
cal_top_drt_trunk_width,2026-12-20,cal_top,detailed route,,,,,84,,stopped in pass 11: 84 Rect Only violations on M4 and M5 at the core trunk's vias (double width on M4 to M7) left unchanged for three passes
cal_top_route,2026-12-20,cal_top,detailed route,,,,0,2,,limited views and M6-M7 trunk width; 20 passes in 50.7 min at 14 threads; two M2/M4 spacing violations to the notch's outline; 637 mm of wire
cal_top_flat_route_slow,2026-12-20,cal_top,flat timing (routed),-0.307,-17.578,-0.027,,,,v5 routed; lanes 0-3 core flops 798-827 ps mean against lanes 4-7 667-672 (left trunk branch detoured over the lanes); weight bus setup
cal_top_flat_route_fast,2026-12-20,cal_top,flat timing (routed),0.131,0.000,-0.159,,,,"v5 routed; 585 hold endpoints, into lanes 0-3; reset removal -59.0 ps"
cal_top_scan_shift_route,2026-12-20,cal_top,scan shift (routed),,,,,,,"v5 6_final.v with the routed lane's netlist: 37 chains, 42686 flops pass (546 s of simulation at three jobs; one job ran past 900 s)"
cal_top_signoff,2026-12-20,cal_top,sign-off (whole),-0.298,-14.63,-0.135,,16,3306.5,"v5: SIGNOFF FAIL; 24 checks pass; fail routing (2), drc (16 M6/M7.W.3 on the trunk), slack, clocks (slew 71.4 ps), electrical (326 pins over 320 ps), record (no row yet)"
cal_top_eco_corners,2026-12-21,cal_top,eco (corner check),-0.298,,-0.135,,,,v5 6_final with its SPEF in func: a session of SS and FF gives the one-corner figures (FF hold -134.77 against -134.78 ps); lms_clk arrival at FF from FF delays; repair in one two-corner session
cal_top_eco_repair,2026-12-21,cal_top,eco (repair session),-0.057,-1.414,0.0027,,,,flow mode with extraction on routed nets and placement estimates on changed ones; 335 to 5 pins over slew; 468 cells new and 449 resized; weight bus into lane 7 -56.8 ps after hold repair
cal_top_eco_route,2026-12-21,cal_top,eco (route),,,,,,,incremental global route of 728 nets without capacity limits (31.2 mm); detailed route with the flow's guides rerouted the whole top and was stopped; with the changed nets' guides only 10% of the first pass took 13.8 min at 4 threads and it was stopped; no signoff run
cal_lane_r2_cts,2026-12-21,cal_lane,cts,,,0.012,,,,r2 from base's placement; every lane-clock gate LVT ICGx4; 1 of 13 delay buffers taken off the raw-clock chain; 3598 hold cells; lane_clk 298.7-322.9 ps at SS (make lane-clocks); converter hold at FF +32.1 ps with the -30 ps minimum input delay
cal_lane_r2_route,2026-12-21,cal_lane,route,,,0.012,0,0,,r2: 41 hold cells at global route; detailed route 103.3 min at 4 threads on a loaded machine; lane_clk 280.3-299.1 ps at SS and 168.5-183.7 ps at FF (make lane-clocks); 23707 cells without fill; 65.7% utilization
cal_lane_r2_signoff,2026-12-21,cal_lane,sign-off (whole),0.129,0.000,0.0087,0,0,3822.6,r2: SIGNOFF PASS 28 checks; 10.838 mW; least hold a converter input at FF in scan_shift with the -30 ps minimum input delay; 41 min at -j 4; not recorded
cal_top_cts_v6,2026-12-21,cal_top,cts,0.004,,0.015,,,,v6: trunk at five times the width on M6/M7 estimated at a fifth of the resistance; lane pins 407 to 409 ps and registers padded to 573 ps at SS (693 in v5); SRAM clock buffers; gated scan outputs; 1294 hold buffers
cal_top_grt_v6,2026-12-21,cal_top,global route,,,,0,,,v6: 13 extra passes; 731 mm; trunk guides planned after global routing in rows that held 3214 M6 guides of 686 signal nets
cal_top_drt_v6,2026-12-21,cal_top,detailed route,,,,,93,,v6 at 10 threads on a loaded machine: 10589 1430 1024 145 111 94 93 93 violations after passes 0 to 7; stopped in pass 8 without a database
cal_top_grt_v7,2026-12-21,cal_top,global route,,,,0,,,v7: trunk rows held free on M6 during global routing; 15 extra passes; 727 mm; 24 M6 guides of 15 other nets left in the rows; not routed in detail
cal_top_drt_v6b,2026-12-21,cal_top,detailed route,,,,,94,,v6b: v6's global route with six passes at 12 threads (73.6 min); 79 of the 124 markers on core_trunk_5_clk over lane 1; none at the notch
cal_top_flat_v6b_slow,2026-12-21,cal_top,flat timing (routed),-0.236,-22.560,0.009,,,,v6b with lane r2: lane core flops 593.8 to 613.3 ps (8 lanes within 9.3 ps); top registers mean 540.4 ps; lms_clk 529.5 to 570.4 ps
cal_top_record_v6b,2026-12-21,cal_top,sign-off (record),-0.236,-18.96,-0.0247,,,3295.6,v6b with lane r2: --record of bench size placement routing power ir slack clocks electrical sdc goals; IR 1.78%; 129.9 mW; clock slew 38.1 ps
cal_lane_release_r2,2026-12-21,cal_lane,sign-off (release),0.129,0.000,0.0087,0,0,3822.6,r2 with --release: SIGNOFF PASS 28 checks
cal_top_drt_v8,2026-12-21,cal_top,detailed route,,,,,18106,,v8: stopped in its second pass (18106 violations after the first) once v9's global route timed better
cal_top_grt_v9,2026-12-21,cal_top,global route,-0.0533,,0.0099,0,,,v9: resistance-aware global route with the 10% most critical nets on the least resistive layers; 671 mm; 27.5 min; repair in the step (flow mode) setup -90.3 to -53.3 ps and hold -5.6 to +9.9 ps; 528 cells
cal_top_repair_v9b,2026-12-21,cal_top,global route repair,-0.0103,,0.0150,,,,v9b: make top-grt-repair from v9 with the last transition repair; 33 cells; no pin over a transition limit
cal_top_drt_v9b,2026-12-21,cal_top,detailed route,,,,,0,,v9b: nine passes at 14 threads (13598 1870 1213 82 16 12 12 1 then 0); 93.4 min with fill
cal_top_vt_eco_v9b,2026-12-21,cal_top,threshold ECO,-0.0867,-0.13,-0.0138,,,,v9b_vt: 1148 RVT to LVT swaps on the routed v9b with its SPEF (flow mode) setup -141.1 to -86.7 ps and TNS -7.40 to -0.13 ns; LVT 30.6% SLVT 0%; 205878 placed cells; its sign-off run was lost with the machine
cal_lane_signoff_base,2026-12-21,cal_lane,sign-off (whole),0.129,0.000,0.0087,0,0,3822.6,release build (make signoff at 3be049c from a clean checkout): SIGNOFF PASS 27 checks with --record; 54 min at -j 3; figures equal r2's
cal_lane_release_base,2026-12-21,cal_lane,sign-off (release),0.129,0.000,0.0087,0,0,3822.6,release build: --release SIGNOFF PASS 28 checks with the record
cal_top_grt_base,2026-12-21,cal_top,global route,-0.0551,,0.0093,0,,,release build: 696 mm; 24 min at 12 threads; repair in the step (flow mode) 768 cells; setup +0.4 ps before the last transition repair and -55.1 ps after it
cal_top_drt_base,2026-12-21,cal_top,detailed route,,,,,0,,"release build: ten passes at 12 threads (15863 2246 1488 82 49 49 49 11 4 then 0), about 2 h"
cal_top_vt_eco_base,2026-12-21,cal_top,threshold ECO,-0.0293,-0.10,-0.0260,,,,"release build base_vt: 1642 RVT to LVT swaps (flow mode, extraction) setup -159.0 to -29.3 ps and TNS -18.3 to -0.10 ns; LVT 32.6% SLVT 0%"
cal_top_flat_base_vt_slow,2026-12-21,cal_top,flat timing (routed),-0.0041,-0.0131,0.0204,,,,"release build: lane core flops 573.2 to 597.3 ps; top registers mean 514.2 ps; lms_clk 509.7 to 544.5 ps"
cal_top_flat_base_vt_fast,2026-12-21,cal_top,flat timing (routed),0.3164,0.000,-0.0419,,,,"release build: 21 core_clk hold endpoints into lanes 0 and 1 (scan_in and weight bus); lanes 79.3 ps after the top registers in the mean"
cal_top_record_base_vt,2026-12-21,cal_top,sign-off (record),0.0103,,-0.0264,,,3458.0,"release build: --record --only bench placement exceptions constrained slack power size routing; 130.3 mW; 3 hold endpoints at FF"
cal_size_release,2026-12-21,both,size,,,,,,,"release build: 206080 placed cells (8 x 22710 and 24400) and 8 SRAMs; scan shift 37 chains 42686 flops pass"
cal_lane_hc_route,2026-12-21,cal_lane,detailed route,,,,,0,,"SCAN_ORDER=gate (variant hc): 1154 hold cells (base 3639), 20218 cells, 61.3% routed utilization, 98.8 mm"
cal_lane_hc_signoff,2026-12-21,cal_lane,sign-off (whole),0.1358,0.000,0.0052,,0,3563.8,"variant hc: SIGNOFF FAIL, 26 passed; electrical (3 pins up to 320.5 ps at SS) and record (cell area outside 2%); scan shift 4 chains pass"
cal_top_lane_views_check,2026-12-21,cal_top,timing (models against flat),,,,,,,"release build: lane models read FF hold at lane inputs 11.4 to 19.3 ps kinder than flat (derates, clock edge) and SS setup at lane outputs 13.8 to 17.9 ps; corrected writer measured, not built"
cal_top_eco_repair_base_vt,2026-12-21,cal_top,eco (repair session),0.0164,0.000,0.0057,,,,"base_vt_eco: flow mode, 37 port buffers, 19 slew nets, setup -29.3 to +21.0 ps, hold -26.0 to +5.7 ps with 25 ps more hold uncertainty at lane clock pins; 91 new and 27 resized cells, 238 nets"
cal_top_eco_drt_cleared,2026-12-21,cal_top,eco (detailed route),,,,,40,,"guides of unchanged nets cleared: 4012, 256, then 40 violations after pass 5; stubborn pass over 15 min and 28 GB; stopped"
cal_top_eco_drt_guides,2026-12-21,cal_top,eco (detailed route),,,,,12,,"every net's guides kept: 1990, 137, 94, then 3 and at last 12 Rect Only markers on core_trunk_5_clk M6 after 20 passes (1 h 47 min at 8 threads)"
cal_top_eco_route_round,2026-12-21,cal_top,eco (detailed route),,,,,0,,"base_vt_eco: round 1 routed core_trunk_5_clk again in its planned guides: 565, 105, 69, 25, 10, 4, 4, 0 violations (1 h 30 min at 8 threads)"
cal_top_eco_base_vt_eco,2026-12-21,cal_top,eco (result),,,,,0,,"base_vt_eco: 54 nets made by the repairs kept neither wire nor guide after the incremental global route and stayed open; sign-off parasitics (255 unannotated drivers), lvs, slack and electrical failed; scan shift pass; not usable, not recorded"
cal_lane_hc2_route,2026-12-22,cal_lane,detailed route,,,,,0,,"variant hc2 (SCAN_ORDER=gate, 10% slew margin at the global route repair): one buffer on u_out_fifo/_1286_, 5670 to 0 violations in 105.8 min at 3 threads"
cal_lane_hc2_signoff,2026-12-22,cal_lane,sign-off (whole),0.1332,0.000,0.0059,,0,3564.2,"variant hc2: SIGNOFF FAIL on record alone (cell area outside 2% of the base order's record), 27 passed; worst transition 227.5 ps at SS; 1154 hold cells; scan shift 4 chains pass"
cal_top_eco_guides,2026-12-22,cal_top,eco (guides),,,,,,,"eco_guides.tcl on the repair database of base_vt_eco: 54 nets without wire or guide given guides, none left bare"
cal_top_eco_drt_12t,2026-12-22,cal_top,eco (detailed route),,,,,12,,"12 threads, every net's guides kept: 2358 (20.7 min), 256, 196, 88, 5, 3, then 12 Rect Only on core_trunk_5_clk M6 after 20 passes; rounds 1 and 2 on that net ended at the same 12; 3 h in all"
cal_top_eco_restore,2026-12-22,cal_top,eco (trunk wire restored),,,,,,,"core_trunk_5_clk's source wire copied back: 23 shorts with signal nets laid in its row; step taken out of the flow"
cal_top_eco_signoff_12t,2026-12-22,cal_top,sign-off (whole; not kept),-0.0218,,,,83,,"base_vt_eco: SIGNOFF FAIL, 24 passed; hold met everywhere; setup -21.8 ps SS (net16954 167 um on M2 from the incremental global route); 1 pin 348.5 ps; routing 83 (trunk nets vs signal nets on M6/M7), lvs 1 short, drc 8 M7 markers at the copied trunk wire; parasitics pass; scan shift pass"
cal_top_eco_flat_12t,2026-12-22,cal_top,flat timing,-0.0275,,0.0089,,,,"base_vt_eco: FF hold +8.9 ps core_clk (release -41.9), every group met at FF; SS setup -27.5 and -1.6 ps on 2 core_clk endpoints"
cal_lane_signoff_38c2919,2026-12-22,cal_lane,sign-off (whole),0.129,0.000,0.0087,0,0,3822.6,"make signoff at 38c2919 from a clean clone: SIGNOFF PASS 26 checks with --record; figures equal the release build's"
cal_top_grt_38c2919,2026-12-22,cal_top,global route,-0.0719,,0.0109,0,,,"make signoff at 38c2919: repair in the step with 35 ps more hold uncertainty at the lanes' clock pins; setup -71.8 ps after the setup repair; 743 cells"
cal_top_drt_38c2919,2026-12-22,cal_top,detailed route,,,,,0,,"make signoff at 38c2919: 14656 2092 1283 82 49 46 46 then 0; 46 min at 12 threads"
cal_top_vt_eco_38c2919,2026-12-22,cal_top,threshold ECO,-0.0074,,-0.0182,,,,"base_vt: 1843 swaps; flow mode setup -165.3 to -7.4 ps"
cal_top_signoff_38c2919,2026-12-22,cal_top,sign-off (whole),0.0197,,-0.0182,,0,3453.4,"base_vt: SIGNOFF FAIL 27 passed, slack alone (hold at FF, scan_in[3] into lane 0 and scan_in[7] into lane 1); electrical, routing, lvs, drc pass"
cal_top_flat_38c2919,2026-12-22,cal_top,flat timing (routed),0.0073,,-0.0321,,,,"base_vt: SS setup +7.3 hold +14.7; FF hold -32.1 ps on 16 core_clk endpoints into lanes 0 and 1"
cal_top_clock_eco_7617fb1,2026-12-22,cal_top,clock skew ECO,-0.0194,,0.0019,,,,"base_vt_ck: SLVT on core_trunk_0..7, RVT on core_trunk_8..11 and core_delay_1 2 16 17; flow mode setup -19.4 ps on u_lane7/core_rst_n"
cal_top_signoff_base_vt_ck,2026-12-22,cal_top,sign-off (whole),0.0195,,0.0019,,0,3453.4,"base_vt_ck: SIGNOFF PASS 28 checks with --record; 130.3 mW; IR 1.78%"
cal_top_flat_base_vt_ck,2026-12-22,cal_top,flat timing (routed),0.0063,,-0.0120,,,,"base_vt_ck: SS setup +6.3 hold +13.0; FF hold -12.0 ps on scan_in[3] into lane 0; top registers mean 525.6 ps at SS"
cal_lane_signoff_00c0e06,2026-12-22,cal_lane,sign-off (whole),,,,,0,,"run A, make signoff from a clean clone of 00c0e06: SIGNOFF PASS 26 checks; lane to GDS in 29 min"
cal_top_signoff_00c0e06,2026-12-22,cal_top,sign-off (whole),0.0195,,0.0019,,0,3453.4,"run A, base_vt_ck: SIGNOFF PASS 28 checks; runs/signoff.csv equal to that of 7617fb1; make signoff 2 h 29 min"
cal_top_flat_00c0e06,2026-12-22,cal_top,flat timing (routed),0.0063,,-0.0120,,,,"run A, base_vt_ck: FF hold -12.0 ps on scan_in[3] into lane 0's scan flop; SS setup +6.3"
cal_top_hold_swaps_trial_ae85e0d,2026-12-22,cal_top,clock and hold ECO,0.0195,,,,,,"run B: HB2xp67 RVT on input1089 1093 1086; electrical fails at u_lane0/scan_in[3] 73.4 ps against 60; flat FF hold +6.5; stopped"
cal_top_signoff_1a6b88d,2026-12-22,cal_top,sign-off (whole),0.0195,,0.0103,,0,3453.4,"run C on run A's databases: HB2xp67 LVT on input1089, RVT on input1093 and input1086; SIGNOFF PASS 28 checks with --record; transition 59.6 ps at u_lane0/scan_in[3]"
cal_top_flat_1a6b88d,2026-12-22,cal_top,flat timing (routed),0.0063,,0.0010,,,,"run C: FF hold +1.0 setup +318.4; SS setup +6.3 hold +28.7; fails on the clock rows alone (top_core_clock)"
cal_top_place_limited_nopruning,2026-12-22,cal_top,placement (trial),,,,,,,"limited lane models with buffer pruning off in global placement: RSZ-2008 gone; func setup +85.3 ps placed (run A: -257.3); tree step ends -8.1 ps on 2 endpoints (flow mode); not in the flow"
cal_top_place_limited_test_mode_buffers,2026-12-22,cal_top,placement (trial),,,,,,,"limited lane models with a BUFx12f at each lane test_mode pin held from the placer: func setup -259.7 ps placed; tree step ends -37.4 ps; not in the flow"
cal_top_grt_limited_nopruning,2026-12-22,cal_top,global route (trial),-0.1095,-0.6921,0.0060,0,,,"placement with limited lane models and no buffer pruning through make top-cts and top-grt (run D's routed lane views, 4 threads): flow setup -109.5 ps on the false test_mode reset path into lane 7 after the last transition repair, func -61.7 ps on 14 lane 6 and 7 pins (run D: -71.9 ps on 8); 686368 um, 0 overflow; 560 cells; not in the flow"
cal_lane_signoff_8be94a3,2026-12-22,cal_lane,sign-off (whole),,,,,0,,"run D, make signoff from a clean clone of 8be94a3: SIGNOFF PASS 26 checks; lane_clk 299.1 ps at SS"
cal_top_signoff_8be94a3,2026-12-22,cal_top,sign-off (whole),0.0195,,0.0103,,0,3453.4,"run D: SIGNOFF PASS 28 checks (base_vt_ck); databases equal to runs A and C; make signoff 2 h 10 min, exit 2 on flat timing's clock rows"
cal_top_flat_8be94a3,2026-12-22,cal_top,flat timing (routed),0.0063,,0.0010,,,,"run D's databases, script of 4ab5576: OPEN at SS and FF (top_core_clock rows), every path group met; FF hold +1.0 setup +318.4; SS setup +6.3 hold +28.7"
cal_top_grt_views_corrected,2026-12-23,cal_top,global route (trial),-0.0521,-0.1095,0.0110,0,,,"run E: top to global route with the corrected lane views (branch lane-views-corrected, run D's lane, 4 threads): func SS setup -52.1 ps on 6 weight-bus endpoints (run D -71.9 on 8), FF hold +11.0; 671799 um; u_align/_2608_/C 510.2 ps transition after the last repair; not routed"
cal_lane_signoff_3f3cfbe,2026-12-23,cal_lane,sign-off (whole),,,,,0,,"run F, make signoff from a clean clone of 3f3cfbe, exit 0: SIGNOFF PASS 26 checks"
cal_top_signoff_3f3cfbe,2026-12-23,cal_top,sign-off (whole),0.0195,,0.0103,,0,3453.4,"run F: SIGNOFF PASS 28 checks (base_vt_ck); netlists and DEF equal to run D's; make signoff 2 h 18 min, exit 0"
cal_top_flat_3f3cfbe,2026-12-23,cal_top,flat timing (routed),0.0063,,0.0010,,,,"run F: OPEN at SS and FF (top_core_clock rows), every path group met"
cal_lane_signoff_4399cf3,2026-12-23,cal_lane,sign-off (whole),0.1332,,0.0059,,0,3564.2,"run H, make signoff from a clean clone of 4399cf3: SIGNOFF PASS 26 checks; chains by clock gate group (default); 20219 cells, 1154 hold cells; figure for figure the lane of variant hc2"
cal_top_grt_4399cf3,2026-12-23,cal_top,global route,-0.0686,-0.3549,0.0136,0,,,"run H: placement on views limited at the data inputs alone; flow mode after the repair; setup -24.9 after its setup repair, lost to the last transition repair (2 rounds, 0 pins over); 665 cells added; 668339 um"
cal_top_signoff_4399cf3,2026-12-23,cal_top,sign-off (whole),0.0143,,-0.0205,,0,3418.2,"run H: SIGNOFF FAIL 26 passed; slack: FF hold -20.5 ps into lane 0 (16 endpoints); electrical: place14915/A 381 ps, u_lane7/wt_data[6] 70.4 ps; mode pins without limit reached 1175 ps unseen"
cal_top_flat_4399cf3,2026-12-23,cal_top,flat timing (routed),0.0132,,-0.0210,,,,"run H: FAIL, FF hold -21.0 ps on core_clk (16 endpoints into lane 0); SS setup +13.2 hold +32.2; FF setup +304.2"
cal_top_place_mode_limits_107e409,2026-12-23,cal_top,placement,,,,,,,"run I's first attempt: views with the mode inputs limited (test_mode 85.8 ps at SS) read by the placement; global placement stopped with RSZ-2008 on input1096 (test_mode)"
cal_top_grt_229019d,2026-12-23,cal_top,global route,-0.0419,-0.1937,0.0111,0,,,"run I: placement on views without limits; lanes' hold margin 80 ps; flow mode after the repair, hold with the margin; 1 transition round, 0 pins over; 623 cells added; 671286 um"
cal_top_signoff_229019d,2026-12-23,cal_top,sign-off (whole),-0.0055,,0.0099,,0,3410.2,"run I (top rebuilt in run H's clone, threshold ECO at de1e5cf): SIGNOFF FAIL 26 passed; setup -5.5 ps u_lane7/out_data[21] to u_align (1 endpoint); 3 pins of net10559 at 348.1 ps; hold met"
cal_top_flat_229019d,2026-12-23,cal_top,flat timing (routed),-0.0036,,0.0044,,,,"run I: FAIL, SS setup -3.6 ps (1 endpoint), lane core flops up to 606.6 ps at SS (lanes 4 5 7); FF hold +4.4 setup +280.3; SS hold +36.7"
cal_top_clock_eco_trial_7dbf2fd,2026-12-23,cal_top,clock ECO (trial),0.0071,,0.0099,,,,"on run I's threshold database, RVT on core_trunk_8 and _9 only: lanes 4 to 7 at 453.1 to 458.9 ps at SS; lane 7 outputs +7.1 ps, weight bus into lane 7 +12.8 ps, flow mode; hold +9.9 with all swaps"
cal_top_grt_wire_limit_3d8518c,2026-12-23,cal_top,global route (trial),,,,,,,"run I's tree database with a 150 um wire length limit at the repair: 959 buffers on 733 nets, setup -72.2 to -156.4 ps; setup repair at -21.7 ns TNS (228 endpoints) after 220 passes; stopped, limit withdrawn in 4aa606d"
cal_top_signoff_7dbf2fd,2026-12-23,cal_top,sign-off (whole),0.0071,,0.0099,,0,,"run J: run I's threshold database through the clock ECO of 7dbf2fd (RVT on core_trunk_8 and _9) and the top's checks: SIGNOFF FAIL 27 passed, electrical alone (net10559, 348.1 ps at SS); slack 45 of 45"
cal_top_flat_7dbf2fd,2026-12-23,cal_top,flat timing (routed),0.0089,,0.0045,,,,"run J: OPEN at SS and FF (top_core_clock rows); SS setup +8.9 hold +36.7; FF setup +280.3 hold +4.5; lane core flops 542.2 to 593.6 ps at SS"
cal_top_trial_slew_margin30,2026-12-23,cal_top,threshold ECO (trial),-0.0137,,0.0077,0,,,"trial K: run I's tree database with REPAIR_SLEW_MARGIN=30 at 10 threads, through the threshold ECO: 982 repair cells, 634502 um, no pin over 320 ps (worst 313.7); flow mode setup -13.7 on u_lane7/out_enable (false reset path -131.7); clock ECO and checks not run"
cal_top_signoff_trialK_38c9953,2026-12-23,cal_top,sign-off (whole),-0.0280,-0.0474,,,0,,"trial K through the clock ECO of 38c9953 and the top's checks: SIGNOFF FAIL 26 passed, slack (u_align/out_enable into u_lane7/out_enable -28.0 ps at SS, 2 endpoints) and levels (no lane run in the trial's clone); electrical passed"
cal_top_signoff_trialK_29844fe,2026-12-23,cal_top,sign-off (whole),0.0288,,0.0077,,0,,"trial K through the clock ECO of 29844fe (setup swaps after the clock swaps, 118 cells): SIGNOFF FAIL 27 passed, levels alone (no lane run in the trial's clone); slack 45 of 45, electrical 13 of 13"
cal_top_flat_trialK_29844fe,2026-12-23,cal_top,flat timing (routed),0.0270,,0.0042,,,,"trial K, 29844fe: OPEN at SS and FF (top_core_clock rows); SS setup +27.0 hold +36.5; FF setup +292.4 hold +4.2; lane core flops 537.3 to 589.9 ps at SS"
cal_lane_signoff_29844fe,2026-12-23,cal_lane,sign-off (whole),0.1332,,0.0059,,0,3564.2,"run L: make signoff from a clean clone of 29844fe: SIGNOFF PASS 26 passed"
cal_top_signoff_29844fe,2026-12-23,cal_top,sign-off (whole),0.0288,,0.0077,,0,3479.8,"run L: make signoff from a clean clone of 29844fe, exit status 0: SIGNOFF PASS 28 passed; 186331 placed cells"
cal_top_flat_29844fe,2026-12-23,cal_top,flat timing (routed),0.0270,,0.0042,,,,"run L: OPEN at SS and FF (top_core_clock rows); SS setup +27.0 hold +36.5; FF setup +292.4 hold +4.2; lane core flops 537.3 to 589.9 ps at SS"
cal_lane_signoff_f810cd1,2026-12-24,cal_lane,sign-off (whole),0.1374,,0.0088,,0,3544.7,"run M: make signoff from a clean clone of f810cd1 (RTL of 4872d8b): SIGNOFF PASS 26 passed"
cal_top_signoff_f810cd1,2026-12-24,cal_top,sign-off (whole),0.0261,,-0.0001,,0,3532.7,"run M: make signoff from a clean clone of f810cd1, exit status 2: SIGNOFF FAIL 27 passed, slack alone (scan_in[34] into u_align/dout_data[463]/SI at FF in func and scan_shift); 186127 placed cells"
cal_top_flat_f810cd1,2026-12-24,cal_top,flat timing (routed),0.0243,,-0.0001,,,,"run M: FAIL at FF on the same endpoint (hold -0.1 ps in core_clk); SS setup +24.3 hold +9.2"
cal_top_signoff_cec8771,2026-12-24,cal_top,sign-off (whole),0.0261,,0.0074,,0,3532.7,"run M continued in its clone at cec8771 (make top-clock-eco, signoff-top-checks): port buffer input1083 to HB2xp67; SIGNOFF PASS 28 passed, exit status 0"
cal_top_flat_cec8771,2026-12-24,cal_top,flat timing (routed),0.0243,,0.0071,,,,"run M at cec8771: OPEN at SS and FF (top_core_clock rows); SS setup +24.3 hold +31.8; FF setup +308.8 hold +7.1; lane core flops 540.6 to 596.6 ps at SS"
cal_lane_signoff_27265fe,2026-12-24,cal_lane,sign-off (whole),0.1374,,0.0088,,0,3544.7,"run N: make signoff from a clean clone of 27265fe (RTL of 4872d8b), exit status 0: SIGNOFF PASS 26 passed; netlist equal to run M's"
cal_top_signoff_27265fe,2026-12-24,cal_top,sign-off (whole),0.0261,,0.0074,,0,3532.7,"run N: same run: SIGNOFF PASS 28 passed (variant base_vt_ck); 186127 placed cells; netlist equal to run M's at cec8771, GDS and SPEF but for their dates"
cal_top_flat_27265fe,2026-12-24,cal_top,flat timing (routed),0.0243,,0.0071,,,,"run N: OPEN at SS and FF (top_core_clock rows); SS setup +24.3 hold +31.8; FF setup +308.8 hold +7.1; lane core flops 540.6 to 596.6 ps at SS"
cal_lane_signoff_13fed8a,2026-12-24,cal_lane,sign-off (whole),0.1356,,0.0082,,0,3534.8,"run O: make signoff from a clean clone of 13fed8a (RTL of 13fed8a): SIGNOFF PASS 26 passed; 20164 placed cells"
cal_top_signoff_13fed8a,2026-12-24,cal_top,sign-off (whole),0.0253,,0.0079,0,0,,"run O: same run, exit status 2: SIGNOFF FAIL 27 passed, failed: macros (lane abstract in the top's database differs from the final lane's: 9 differences in obstructions); slack 45 of 45 passed (variant base_vt_ck); 186244 placed cells"
cal_top_flat_13fed8a,2026-12-24,cal_top,flat timing (routed),0.0233,,0.0079,,,,"run O: FAIL at SS on the lanes' core flop insertion (lanes 4 and 5 603.9 and 600.6 ps against 600 ps); SS setup +23.3 hold +20.5; FF setup +335.0 hold +7.9"
cal_lane_signoff_e72051f,2026-12-24,cal_lane,sign-off (whole),0.1356,,0.0082,,0,3534.8,"run P: make signoff from a clean clone of e72051f (RTL of 13fed8a): SIGNOFF PASS 26 passed; again at d8fb528 in the same clone with the same figures; 20164 placed cells"
cal_top_grt_e72051f,2026-12-24,cal_top,global route,,,,2,,,"run P, first attempt: GRT-0116 with 2 overflows (M2 and M4) after 30 extra passes at the channel between lanes 1 and 2; the lane abstract blocked the whole footprint; exit status 2"
cal_top_grt_d8fb528,2026-12-24,cal_top,global route,,,,0,,,"run P, second attempt in the same clone at d8fb528 (build/cal_top removed): overflow cleared in pass 27 of 50; 691590 um of wire"
cal_top_signoff_d8fb528,2026-12-24,cal_top,sign-off (whole),0.0251,,0.0076,0,,,"run P, second attempt (d8fb528, same clone): routing failed on one M4 spacing and end-of-line marker between VDD and net12454 at (321.543, 89.889) um; macros passed; slack 45 of 45; drc had not ended when recorded; 186150 placed cells"
cal_top_flat_d8fb528,2026-12-24,cal_top,flat timing (routed),0.0232,,0.0076,,,,"run P, second attempt: every row met but those of top_core_clock (open); lanes' core flops 550.6 to 585.6 ps at SS; SS setup +23.2 hold +26.8; FF setup +289.4 hold +7.6"
cal_top_route_eco_9cf7bd2,2026-12-25,cal_top,route ECO,,,,,0,,"run P3: route_eco.tcl on run P's clock ECO database redrew net12454's dip (11 statements replaced by 7); the router's checker over its box named it in 0 markers"
cal_top_signoff_9cf7bd2,2026-12-25,cal_top,sign-off (whole),0.0251,,0.0076,0,0,3519.5,"run P3 (run P's top at 9cf7bd2, run P's clone): SIGNOFF PASS cal_top, 28 passed; routing 5 of 5, drc 3 of 3 (303 windows), macros 11 of 11, slack 45 of 45; 186150 placed cells; 127.4 mW; IR 1.72%"
cal_top_flat_9cf7bd2,2026-12-25,cal_top,flat timing (routed),0.0232,,0.0076,,,,"run P3: every row met but those of top_core_clock (open); lanes' core flops 550.6 to 585.6 ps at SS; SS setup +23.2 hold +26.8; FF setup +289.4 hold +7.6"
cal_lane_signoff_37c1678,2026-12-25,cal_lane,sign-off (whole),0.1356,,0.0082,,,3534.8,"run Q, clean clone of 37c1678: SIGNOFF PASS cal_lane, 26 passed; CLOCK MATRIX PASS; 6_final.odb byte for byte run P's"
cal_top_signoff_37c1678,2026-12-25,cal_top,sign-off (whole),0.0251,,0.0076,0,0,3519.5,"run Q, clean clone of 37c1678: make signoff exit status 0; SIGNOFF PASS cal_top, 28 passed; 6_final.odb byte for byte run P3's; figures equal run P3's"
