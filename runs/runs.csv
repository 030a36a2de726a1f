run,date_utc,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,gr_overflow,drc_markers,design_area_um2,utilization_pct,hold_buffers,netlist,note
01_scan_chain_ends,2026-12-22 06:15,6_detail_place,,,,,0,23815,58,,synth 05:51 (3f5e340),chains end on reset registers; four-state and scan shift pass on the placed netlist
02_first_tree,2026-12-22 06:22,10_detail_route (stopped),35.3,0,6.9,1959,7,24523,59.6,6899,synth 05:51 (3f5e340),placement estimate after repair; W bank clock slew 90 ps at TT; detailed route stalled at 7 to 10 markers
03_regions_released,2026-12-22 06:29,10_detail_route,27.2,0,7.3,1957,52,24605,60,7702,synth 05:51 (3f5e340),tree slew 39 ps at TT; cells piled along the old W bank box edge; 52 shorts along x = 115 um
04_incremental_place,2026-12-22 06:34,final,81.2,0,1.4,15,0,24979,61,12339,synth 05:51 (3f5e340),figures from the flow's own extraction; GDS merged; no banned cell in any stage or the GDS
05_first_signoff,2026-12-22 07:14,final (sign-off),80,0,0.6,15,236,24979,61,12339,synth 05:51 (3f5e340),sign-off FAIL: IR drop 44.6% and 236 DRC markers; design; rtl and mutants on stale inputs; figures from sign-off on the layout of run 04
06_supply_grid,2026-12-22 13:35,final (sign-off),86.1,0,6.5,,305,24517,59.8,,8ac6864,new M8 straps and bump pads: IR drop 1.43%; DRC M7.W.2 on the 14-cut macro stacks; figures from sign-off; overflow and hold buffers not kept
07_head_load_and_stacks,2026-12-22 14:05,final (sign-off),62.1,0,7.4,,0,24506,59.8,6097,682df38,head loads only written entries; four-cut macro stacks: DRC clean but IR drop 3.09% at the register file; figures from sign-off; overflow not kept
08_hold_and_stacks,2026-12-22 15:31,final (sign-off),75.6,0,4.6,26,0,24373,59.5,3618,57b715f,SIGNOFF PASS; input gates tapped up the tree; constraints read after each estimate; split macro stacks; figures from sign-off
09_placed_timing,2026-12-22 16:00,6_detail_place,54.4,0,7.0,1,0,,,,5f20b27,placed timing by kind of path on the flow of run 08; ideal clocks; area not taken at this stage
13_handoff_package,2026-12-22 17:45,hand-off package of run 08's layout,,,,,,,,,57b715f,package built and read back; constraints read with only the package and the kit; abstract pair reached every pin given a second M4 track pattern; models within 4.2 ps of flat
14_modes_routing_tree,2026-12-22 19:20,final (sign-off),48.8,0,5.1,0,0,,59.8,3987,a17ab72,all sign-off checks pass but record; both modes in repair; M6 without reserve; input-gate taps dropped; ECO on OpenROAD extraction
11_ir_alignment,2026-12-22 19:45,IR check only on run 08's layout,,,,,,,,,57b715f,static drop at eight bump alignments and with the M9 pins fed along their length; worst 1.75% VDD and 1.33% VSS at the register files; each rail's worst alignment now in the sign-off configuration
15_recorded_signoff,2026-12-22 20:02,final (sign-off),48.8,0,5.1,0,0,,59.8,3987,46b19db,SIGNOFF PASS with --record; IR at each rail's worst bump alignment; layout of run 14
16_release,2026-12-22 21:24,final (sign-off --release),48.8,0,5.1,0,0,,59.8,3987,325e202,release 1.0: fresh clone; make signoff and signoff --release both SIGNOFF PASS; handoff built; layout identical to run 15
17_ack_order_proof,2026-12-22 22:42,proof of the sync acknowledges on the RTL of smmu_sync,,,,,,,,,c4084d6,acknowledge proof by k-induction: RTL and mutants 21 and 100 proved; dropped acknowledge and gap after each acknowledge fail; lowest-entry-first also proved by hand
18_models_release,2026-12-22 22:42,hand-off check of the release layout,,,,,,,,,325e202,models within 5.2 ps of flat at the ring inputs and 0.8 ps on every clk_core port; no port near the 10 ps bound; package read back; abstract pair routed
19_sram_no_lead,2026-12-22 23:04,final,81.9,0,3.9,0,0,25218,61,8080,7bcf7fb + trial tree script,SRAM clock pins left on the tree: balanced with the registers (-1 to +10 ps at SS); macro clustering options and set_clock_latency on the pins gave the same tree; not kept
19_sram_pin_latency,2026-12-22 23:07,final,60.1,0,4.2,0,0,25161,61,7495,7bcf7fb + trial tree script,router's own pin-latency option with -60 ps on the SRAM clock pins: SRAMs stayed at the register mean and the tree came 27 ps later; not kept
19_sram_lead_40,2026-12-22 23:09,9_global_route (stopped),,,,1,,,,5089,7bcf7fb + trial tree script,40 ps clock-tree-path lead: 9 to 24 ps at FF; 5089 hold buffers at repair; one overflowed edge at (72; 9) um; not kept
19_sram_lead_80,2026-12-22 23:12,final,59.9,0,4.9,0,0,24717,60,3743,7bcf7fb + trial tree script,80 ps lead: setup into the SRAMs +83.9 ps against +140.9 at 60 ps for 15 fewer hold buffers; five slew misses behind test_mode by OpenROAD's timer as on the first 60 ps layout; not kept
19_sram_lead_60,2026-12-23 00:08,final (sign-off slack; clocks; electrical; parasitics),61.7,0,5.6,0,0,24710,60,3758,4fb3794,SRAM clocks 60 ps ahead by clock-tree-path delay (-66 to -41 ps at SS); setup into the SRAMs +140.9 ps against +48.4; ECO repairs slew behind test_mode; figures from sign-off; kept
20_spare_reach,2026-12-22 23:37,final (sign-off checks of the layout) and spare reach trial,52.6,0,4.4,0,0,25068,60.75,5612,babc417,59 spare groups (708 spares and 59 ties) fixed before placement; every spare pin wired and routed on M2 to M7 with 0 violations and no instance changed; equivalence and scan shift pass; the test_mode nets repaired for slew; 1625 more hold buffers than release 1.0
21_orientations,2026-12-23 02:00,final (spare reach; read-back; sign-off power and ir at 18 bump alignments),43.3,0,5.0,0,0,24892,60.32,4452,a7d92ad,release 1.1 outline with 64 spare groups; one M4 edge over at CNT1 pin face cleared by 10% M4 adjustment; eight copies in four orientations all pins on tracks with access; drop 1.30 to 1.68% VDD and 0.87 to 1.34% VSS
22_recorded_signoff,2026-12-23 03:10,final (make signoff --record; SIGNOFF PASS),46.8,0,5.8,0,0,24892,60.32,4452,42f25e4,recorded sign-off of the release 1.1 layout; port registers within 9.8 ps; drop 1.68% VDD 1.34% VSS; 88.6 mW; own checks and final equivalence pass
23_release,2026-12-23 03:12,release (fresh clone; make signoff; --release; handoff; handoff-check),46.8,0,5.8,0,0,24892,60.32,4452,688abce,release 1.1 from a fresh clone: SIGNOFF PASS in make signoff and with --release; routed DEF byte for byte that of runs 21 and 22; package read back in four orientations
24_spare_eco_trial,2026-12-23 04:41,spare eco trial (sign-off frozen; equiv; routing; drc; lvs; slack; clocks; electrical),46.8,0,5.8,0,0,24892,60.32,4452,688abce,one logic inverter handed over to spare_25_inv0 in metal only; frozen ports pins outline placement base layers 0 changes; 3 nets rerouted; equivalence and timing pass
25_head_signoff,2026-12-23 05:15,final (fresh clone; make signoff; SIGNOFF PASS),46.8,0,5.8,0,0,24892,60.32,4452,e203c44,make signoff from a fresh clone of the head after the release: SIGNOFF PASS with own checks and final equivalence; routed DEF byte for byte that of release 1.1
26_walk_cache_off_eco,2026-12-23 07:30,metal-only change (make eco; eco-slack; equiv-eco; own checks; sign-off layout and timing checks; handoff),47.2,0,5.8,0,0,24892,60.32,4452,b378802,CTRL.WALK_CACHE_OFF on 13 spares of groups 44 and 39; 24 nets rerouted; frozen 0 changes; touched paths worst +104.4 ps setup and +35.1 ps hold; equivalence after a register map; abstract equal to release 1.1
27_release,2026-12-23 10:03,release (fresh clone of e29bb7f; make signoff --record for both configurations),47.2,0,5.8,0,0,24892,60.32,4452,e29bb7f,release 1.2 from a fresh clone: SIGNOFF PASS for smmu_write and smmu_write_eco1 with own checks on both layouts and both equivalence proofs; goals 13 of 13; walk reads 16 and 72; DEFs byte for byte those of runs 21 and 26
28_power_area,2026-12-23 13:00,final and metal-only change (fresh clone of 67250ab; make eco handoff-check; power-report; area-report; hold-origin; equiv-eco-crossed),47.2,0,5.8,0,0,24892,60.32,4452,67250ab,"measurement only: 48.8 mW at TT on the workload (estimate; sign-off adds 4 mW a macro); clock network 36.0 mW; hold buffers 3,522 at input-port registers, 453 at SRAM inputs, 447 at scan inputs, 25 at spares; handoff-check passes; DEFs byte for byte those of run 27"
29_mutant_draws,2026-12-23 16:20,function checks (fresh clone of ce3d811; make eco; signoff --only function on both configurations; mutants at seeds 2 3 4),47.2,0,5.8,0,0,24892,60.32,4452,ce3d811,"bench only: draws on release 1.2 at default/seed 2/3/4 29/24/28/27 of 30 and 17/19/18/18 of 20 (seed 2 under the bar, six survivors no port test reaches); function checks pass on both configurations; DEFs byte for byte those of run 27"
30_bench_completed,2026-12-23 21:50,function checks (bench lock design coverage gatesim; mutants at default and seeds 2 3 4; make mutant-proofs),56.6,0,2.3,0,0,24876,60.28,4667,273b412,"bench only: scan shift in traffic, three-bit errors and macro enable rules, each seen to fail on a broken copy; draws default/2/3/4 29/27/29/30 of 30 and 17/19/18/18 of 20, all over the bars; three survivors proved equal; layout figures are run 31's"
31_release,2026-12-23 23:20,release (fresh clone of 75efd6d; make signoff --record; pulled 853b1b7 after a bench fix; signoff --release; handoff-check),56.6,0,2.3,0,0,24876,60.28,4667,853b1b7,"release 1.3: rolled-in RTL laid out again on release 1.1's floorplan with no flow change; SIGNOFF PASS with the lock judged; own checks and final equivalence pass; hold +2.3 ps at FF; wire 627,653 um; 48.8 mW by the flow's analysis; DEF byte for byte the development build's"
32_baseline,2026-12-24 00:45,baseline tables (fresh clone of 7600f3b; make gds; power-report area-report hold-origin),56.7,0,2.3,0,0,24876,60.28,4667,7600f3b,"release 1.3's layout on the locked bench: 48.77 mW by the flow's analysis (SRAM clock pins 25.82 mW), 11,557.9 um2 of cells, 4,667 hold buffers (3,540 at port registers); power runs now compile the macro pin checker"
33_clock_gating,2026-12-24 01:35,"route (eight trials in the development build, from the stage each changed)",58.0,0,3.9,0,0,24414,59.16,2644,37e34fa,"SRAM and register clock gates, macro gates sized and placed at their pins, port registers ahead of the mean, seven-entry W bank, synthesis best of four, hold repair without reserve: 29.25 mW by the flow, 11,095.9 um2; a second tree level for port groups broke the port-skew window and was dropped"
34_release,2026-12-24 03:40,"release (fresh clones of 0541986 and, after the TLB scan fix, 5211b4c; make signoff --record; signoff --release; handoff-check; seeded mutant draws)",60.1,0,3.8,0,0,24370,59.06,1900,5211b4c,"release 1.4: SIGNOFF PASS with the lock judged and both goals met (68.56 mW, 11,052.3 um2); first clone failed the project's scan shift check on an implicit scan_en in smmu_tlb; own checks, final equivalence and the random-start bench pass; draws default/2/3/4 29/27/28/30 of 30 and 17/19/18/18 of 20; --release SIGNOFF PASS 29 checks with the record; handoff-check pass"
35_grade_baseline,2026-12-24 05:55,"timing only (release 1.4's layout rebuilt byte for byte at 24c332f; sign-off's timing group under both configurations)",-189.9,-21185.5,3.8,0,0,24370,59.06,1900,5211b4c,"release 1.4 under the 1 GHz grade: 401 of 36,643 endpoints fail at SS, TT +70.8 and FF +122.0 pass; worst the tracker B match into the response gate and the completion count update; port registers 41.6 ps against 50; the 800 MHz configuration gives +60.1 ps, record 8 of 8"
36_grade_placed_trial,2026-12-24 06:05,"6_detail_place at CORE_PERIOD_PS=1000 (clone of ca47efa), then routed as a second measurement and timed by sign-off",30.0,0,4.1,,0,24588,59.59,2144,ca47efa,"unchanged RTL at 1.0 ns: placed -171.2 ps on 131 endpoints (release placement at 1.0 ns -201.9 on 745); setup repair with ideal clocks +43.0 ps at 3.6% SLVT; routed: sign-off slack 33 of 33, +30.0 ps SS, hold +4.1 FF, 11,269.7 um2, SLVT 5.5%; a measurement, not the grade's layout"
37_shift_survivors,2026-12-24 07:17,"function checks (design and bench; make bench; broken copies at core_reset seeds 1 to 3; make mutant-proofs; mutants at seeds 4 and 2)",,,,,,,,,f008b16,"bench only: scan shift keeps the walk cache and counter arrays busy (10 to 61 enabled cycles a window in the broken copies, was 1 to 5); seed-2 mutant 20 caught, draw 27 of 30 and 19 of 20; seed-4 survivor 99 proved equal with the pipeline guarantee; count compare guarantee proved only at tracker depth 6"
38_bench_before_grade,2026-12-24 09:50,"function checks (make bench at 1.25 and 1.0 ns; make bench-broken, 16 copies; sign-off design, bench, coverage and mutants at the default draw and seeds 2 to 4; the grade's bench at 1.0 ns; .ci/run on a clean clone)",,,,,,,,,2da6715,"bench only, RTL of release 1.4: late readers of all ten macros caught with the existing traffic (G5); bounds named from the specification, two tightened; ring at varied phases against the core; retimed egress and translation copies pass; draws 29/27/28/30 of 30 and 17/19/18/18 of 20; coverage 99.69% lines, 99.66% branches; gatesim 24 of 24 on both netlists; CI 12.4 min"
39_count_compare_depth,2026-12-24 15:11,"function checks (make mutant-proofs, with the count compare guarantee split into sync unit, tracker and age-test proofs)",,,,,,,,,5acdd5d,"proofs only: count compare guarantee proved at tracker depth 48, each sync entry 45 to 85 s and the tracker reports 113 s by k-induction; the counting step that joins the tracker's per-entry facts to the sync unit's counts is reasoning; four new broken copies fail at their assertions"
40_grade_layout,2026-12-24 14:20,"12_eco and final, grade in build/1ghz (layouts a and b on release 1.4's RTL); sign-off's timing groups, power and IR under the grade's configuration",30.0,0,3.8,0,0,24641,59.71,2305,59bea42 and ee78508,"lead limit 30 ps: +31.0 ps SS, 3,079 hold buffers (a); driver copy for port-register gates: +30.0 ps SS, hold +3.8 FF, port registers 29.5 ps of 50, 2,305 hold buffers, 85.9 mW, drop 1.27% VDD 0.98% VSS (b); TLB sweep enable +62.0 ps; 800 MHz with the egress change overflowed one M7 track, fixed by a 10% M7 reserve"
41_release,2026-12-24 15:40,"final and GDS of both grades from a fresh clone of c9d48ec (make layouts), sign-off and own checks of each (make signoff-grade, --record); the grade's sign-off run again on its own after two were killed for memory",33.8,0,1.4,0,0,24572,59.55,2771,c9d48ec,"both grades SIGNOFF PASS with goals met: 800 MHz +59.7 ps SS, hold +3.3 FF, 68.71 mW, 11,044.7 um2, 2,652 hold buffers, port registers 35.5 of 62.5 ps; 1 GHz +33.8 ps SS, hold +1.4 FF, 85.65 mW, 11,254.0 um2, 2,771 hold buffers, port registers 32.9 of 50 ps, drop 1.27%/0.97%; figures of the row are the grade's; drop sweeps not run to the end"
42_sram_setup_derate,2026-12-25 04:35,"final and GDS of both grades from a fresh clone of 4e64448 under the SRAM setup derate (make layouts), sign-off and own checks of each (make signoff-grade, --record); run 41's layouts timed again under the old and new constraints",15.2,0,3.8,0,0,24630,59.69,2649,4e64448,"late cell-check derate of 1.10 on the SRAM views: every macro input moved by 5.0 ps on run 41's layouts (800 MHz +92.3 to +87.3 ps SS, 1 GHz +89.9 to +84.9 ps); synthesis reads the constraints, so both layouts were rebuilt: 800 MHz +95.8 ps SS, hold +3.4 FF, 68.59 mW, 11,084.4 um2, 2,736 hold buffers, port registers 45.5 of 62.5 ps but 44.5 ps over the tree's 40 ps limit before routing (own clock report fails); 1 GHz +15.2 ps SS, hold +3.8 FF, 86.07 mW, 11,311.9 um2, 2,649 hold buffers; worst macro input +149.7 / +44.7 ps SS; figures of the row are the grade's; drop sweeps not run"
