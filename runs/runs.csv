run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
r01,2026-12-20,078cf79,synth,,,,,,4472078,"LANES 2/3/4: 102071/128549/153732 cells (logic without buffers and ties plus 16 SRAMs), see r01_synthesis_size.rst"
r02,2026-12-20,078cf79,place/func,-26.689,-147707.547,-0.481,0.099,,3924164,"3 lanes; core 2024.64 x 3919.86 um; read scheduler path 34.4 ns; scan_en unbuffered"
r02,2026-12-20,078cf79,place/shift,met,0.000,-0.481,0.099,,3924164,"3 lanes"
r02,2026-12-20,078cf79,place/bist,-26.689,-147567.047,0.456,0.099,,3924164,"3 lanes"
r04,2026-12-20,f92a2f7,synth,,,,,,4165804,"LANES 2/3/4: 93585/114935/136486 cells, see r04_synthesis_size.rst"
r05,2026-12-20,f92a2f7,place (failed),,,,,,,"repair_design -buffer_gain stopped with EST-0104 after 23 min, see r05_gain_repair_failed.rst"
r06,2026-12-20,cb62c17,place/func,-7.052,-20028.303,-0.489,0.099,,3481744,"2 lanes, 98731 cells; core 2024.64 x 3413.34 um; RTL paths in road_gen, lanes, link writers, scheduler; see r06_placement.rst"
r06,2026-12-20,cb62c17,place/shift,met,0.000,-0.489,0.099,,3481744,"2 lanes"
r06,2026-12-20,cb62c17,place/bist,-7.052,-19966.139,0.455,0.099,,3481744,"2 lanes; BIST address slew 2.8 ns at the SRAMs"
r07,2026-12-20,7d303a9,cts/func,-26.814,-149149.219,-0.005,,,4210025,"r02 placed database; setup repair skipped; SRAM clocks 1.050 to 1.245 ns ahead of the registers; global route stopped in its congestion passes; see r07_backend_first_pass.rst"
r08,2026-12-20,4c7303b,synth,,,,,,1531444,"ABC's own delay mapping in place of the area script: 77,780 logic cells and 4,859 buffers against 98,715 and 113,148; see r08_r09_plain_abc_and_repair.rst"
r09,2026-12-20,4c7303b,gplace/func,-8.617,-15119.1,,,,3458594,"global placement, repair_design, legalized; core 2024.64 x 3383.10 um; 17 logic cells in the spine"
r09,2026-12-20,4c7303b,place/func,-3.932,-2347.762,0.376,,,3477653,"setup repair in functional mode, 5 passes; road_gen FIFO read into the multiplies, candidate port to link writers, link fill table, duplicate test, lane FIFO write"
r09,2026-12-20,4c7303b,place/shift,met,0.000,-0.502,,,3477653,""
r09,2026-12-20,4c7303b,place/bist,-3.932,-2325.168,0.376,,,3477653,""
r10,2026-12-20,fcfd97b,place/func,-0.845,-131.711,0.370,,,3546827,"registered candidate FIFO head, sampled candidate port, open-row fill counts in registers, rebalanced duplicate test, pass window in the lane; 80,087 logic cells; worst path lane busy to the next lane's walk through dispatch"
r10,2026-12-20,fcfd97b,place/shift,met,0.000,-0.509,,,3546827,""
r10,2026-12-20,fcfd97b,place/bist,-0.845,-131.777,0.370,,,3546827,""
r11,2026-12-20,afd4b76,gplace/func,-3.216,-2671.4,,,,3546000,"before setup repair; worst seg0_ready into the stream merge"
r11,2026-12-20,afd4b76,place/func,-0.100,-0.100,0.375,,,3607729,"81,511 logic cells; one endpoint left (seg1_ready to a lane FIFO count); ten repair passes; placement target of -0.42 ns met; hold at ideal clocks -0.50 at SRAM inputs, left to the clock tree"
r11,2026-12-20,afd4b76,place/shift,met,0.000,-0.498,,,3607729,"+10.70 ns"
r11,2026-12-20,afd4b76,place/bist,-0.100,-0.100,0.375,,,3607729,""
r12,2026-12-20,b0ee72e,gplace/func,-2.703,-4394.1,,,,3580000,"stream skid register, link ready formed ahead, width sum in stage 2, calibration bubble one-hot"
r12,2026-12-20,b0ee72e,place/func,-0.801,-37.150,0.377,,,3632757,"83,868 logic cells; lane FIFO read pointer, road generator stage 2, link word register; worse than r11, so the RTL went back to afd4b76"
r12,2026-12-20,b0ee72e,place/shift,met,0.000,-0.508,,,3632757,"+11.54 ns"
r12,2026-12-20,b0ee72e,place/bist,-0.801,-37.543,0.377,,,3632757,""
r13,2026-12-20,f1b32ca,place/func,-0.262,,,,,,"scan chains stitched by placement, repair_design -max_wire_length 800; 51.0% placed; figures noted from logs since lost, see r13_r14_scan_and_clock_tree.rst"
r14,2026-12-20,f1b32ca,cts/func,-2.050,-1175,0.040,,,,"gate copies of 7, trees from the clock ports; mean latency 3.73 ns; estimated from placement; figures noted from logs since lost"
r15,2026-12-20,4ede6f2,place/func,-1.498,-78.5,,,,3643696,"82,173 logic cells; estimated; worst u_read_sched.dup_found_q"
r15,2026-12-20,4ede6f2,cts/func,-1.425,-589.550,0.036,,,3796633,"estimated from placement; 2,232 gate copies; mean latency 3.791 ns; row A banks 0/1 clocked 0.78/0.91 ns later than planned"
r15,2026-12-20,4ede6f2,route/global,,,,0,,,"0.45/0.35/0.1 adjustments; 35 two-dimensional markers in the spine; 11.44 m of wire; a trial at 0.65/0.5/0.15 was stopped after 33 congestion rounds"
r15,2026-12-20,4ede6f2,route/func,-2.395,-979.855,0.010,0,0,,"extracted in every corner (flow/extract.tcl, rerun at e7c954f); 15 detailed-route iterations in 1 h 21 min; 101 antenna nets"
r15,2026-12-20,4ede6f2,signoff/func,-3.347,,met,,,,"signoff run on the finish of the routed database without ECO; 4,447 of 36,749 endpoints miss; see r15_first_full_pass.rst"
r16,2026-12-20,eb4bb1f,cts/func,-1.722,-265.735,0.040,,,3801191,"flow of eb4bb1f less the antenna rounds, which it did not reach; derived outline (channels 1,364.58 um); rebuffer chains removed (196, 92); estimated from placement"
r16,2026-12-20,eb4bb1f,route/global,-2.171,-915.711,,0,,,"29 two-dimensional markers; 11.52 m of wire; detailed routing stopped at iteration 2 (58,881 then 25,095 violations) to give the r15 sign-off the machine"
r17,2026-12-20,dd3654c,synth,,,,,,,"make signoff from a clean clone on 12 threads; 82,173 logic cells and 16 SRAMs"
r17,2026-12-20,dd3654c,place/func,-1.654,,,,,,"derived outline with the rows cut under the SRAMs; estimated"
r17,2026-12-20,dd3654c,cts/func,-1.722,-200.336,0.040,,,3801191,"2,232 gate copies of at most 7 registers; rebuffer chains removed (196, 92); estimated"
r17,2026-12-20,dd3654c,route/global,-2.138,-898.941,-0.711,0,,,"27 two-dimensional markers; 11.53 m; 4,045 antenna diodes at the SRAMs; estimated, hold with the test ports free"
r17,2026-12-20,dd3654c,route/detail,,,,0,0,,"17 iterations in 1 h 9 min (8.89 m); antenna rounds after detailed routing: 120, then 5, then 1 net"
r18,2026-12-20,21250a0,cts/func,-0.798,-48.677,0.046,,,3751079,"trial on r17's placement: 501 gate copies with a buf_8 and 2,793 buf_4 leaves; slew and capacitance at half the Liberty limits; core_clk arrivals 3.75 to 4.44 ns; estimated, see r18_gate_tree_trials.rst"
r18,2026-12-20,21250a0,route/global,-1.770,-413.679,-0.048,0,,,"11 two-dimensional markers; 11.19 m; estimated; not routed in detail"
r19,2026-12-21,4a97c03,place/func,-0.114,,,,,,"make cts THREADS=3 from a clean clone; 82,119 logic cells (arrays at their RTL shape); flip-flops unnamed, see r19_committed_flow_to_global_route.rst"
r19,2026-12-21,4a97c03,cts/func,-1.340,-68.376,0.103,,,,"468 gate copies, 2,822 leaf buffers; the road generator's gate enables from cand_valid miss by up to 1.34 ns"
r19,2026-12-21,4a97c03,route/global,-2.090,-581.652,-0.043,0,,,"8 threads; 16 two-dimensional markers; 11.12 m; not routed in detail"
r17,2026-12-21,dd3654c,signoff/func,-2.212,,-1.269,,40,2257672,"SIGNOFF FAIL, 22 checks passed; 2,638 of 36,749 endpoints miss setup; hold on 6 scan-data inputs; 40 wells markers; 1 antenna net; LVS clean; see r17_clean_signoff.rst"
r20,2026-12-21,cf8e9a4,place/func,-0.207,,,,,3646247,"make signoff, 12 threads; 81,857 logic cells; road generator's candidate port gated apart, link cutoff registers on the free clock; see r20_clean_signoff.rst"
r20,2026-12-21,cf8e9a4,cts/func,-0.408,-3.083,0.043,,,3757290,"528 gate copies, 2,914 leaf buffers (u_cand_clock_gate 8 copies, u_road_clock_gate 86)"
r20,2026-12-21,cf8e9a4,route/global,-1.272,-446.237,-0.058,0,,,"stock global routing; TopMetal1 at 4.0% of its capacity; stopped in detailed routing"
r20,2026-12-21,cf8e9a4,route/global,-0.800,-94.579,-0.006,0,,,"timing-driven, resistance-aware global routing (global_route_options) on the same tree database; TopMetal1 at 28.2%; 36 two-dimensional markers; 440 of 484 failing endpoints are lane predictions"
t22,2026-12-21,a15567d,route/global,-0.375,-27.136,0.052,0,,,"trial at 3 threads of the running-register lane prediction with timing-driven global routing: place -0.689, tree -0.707 / -46.8; 320 failing endpoints, worst the duplicate test; see r20_clean_signoff.rst"
r20,2026-12-21,cf8e9a4,route/detailed,,,,0,318,,"stopped in the 14th iteration at 07:09: 318 markers, 320 of the 329 of iteration 12 in SRAM rows B and C (shorts to VDD and VSS on Metal4 and Metal5); no GDS, no sign-off"
r21,2026-12-21,cc3b147,synth,,,,,,,"make signoff from a clean clone on 12 threads; 81,808 logic cells and 16 SRAMs"
r21,2026-12-21,cc3b147,place/func,-0.689,,,,,3659759,"estimated; the same as trial t22"
r21,2026-12-21,cc3b147,cts/func,-0.707,-46.796,0.044,,,3769835,"528 gate copies, 2,841 leaf buffers; estimated"
r21,2026-12-21,cc3b147,route/global,-1.582,-342.134,0.018,0,,,"stock costs; TopMetal1 at 2.58%; 141 of 387 nets across the middle SRAM rows more than 200 um out of their way; estimated"
r21,2026-12-21,cc3b147,route/detail,,,,0,0,,"20 iterations in 1 h 10 min, 8.53 m; antenna rounds after detailed routing: 99, then 14, then 0 nets"
t23,2026-12-21,cc3b147,route/global,-1.582,-342.134,0.018,0,,,"r21's tree database with -critical_nets_percentage 10 alone: the same routing as r21's"
t24,2026-12-21,cc3b147,route/global,-1.477,-40.248,0.027,,,,"ten passes of setup repair on r21's global routes (38 min, one thread): -0.766 / -6.1 ns after the repair, then placed and routed again incrementally"
r21,2026-12-21,8b22f94,signoff/func,-3.067,-519.1,-0.011,,0,2224901,"SIGNOFF FAIL, 23 passed; setup in func and bist, hold on one input port path at the fast corner, slew 11 and capacitance 16 pins, port skew 0.501 ns; DRC, LVS, antennas, registers clean; see r21_clean_signoff.rst"
t25,2026-12-21,efbe310,route/global,-1.641,-39.575,0.018,0,,,"the committed route stage (setup repair on the global routes, 40 rebuffer chain cells removed) on r21's tree database, stopped after global routing and antenna repair; 4 threads"
r22,2026-12-21,160859b,synth,,,,,,,"make signoff from a clean clone on 12 threads; 94,558 logic cells and 16 SRAMs (duplicate test over the whole history)"
r22,2026-12-21,160859b,place/func,-0.598,,,,,3769820,"estimated"
r22,2026-12-21,160859b,cts/func,-0.590,-3.651,0.036,,,3879158,"515 gate copies, 2,877 leaf buffers; estimated"
r22,2026-12-21,160859b,route/global,-0.661,-16.387,0.026,0,,,"repair on the global routes: 168 buffers for slew, capacitance and fanout, setup -1.196 / -450.6 to -0.512 ns (226 buffers, 514 resized), 109 hold buffers; then placed and routed again incrementally, antennas; estimated"
r22,2026-12-21,160859b,route/detail,,,,0,0,,"0 violations; antenna rounds after detailed routing: 103, then 15, then 3 nets, then 0; flow's extraction scaled as sign-off's: -0.687 / -72.9 ns, hold +0.039 ns"
r22,2026-12-21,160859b,signoff/func,-0.687,-72.66,0.022,,0,2343390,"SIGNOFF FAIL, 26 passed; failed: slack (setup in func and bist, listed; the hold row had nothing under it) and record (r21's figures); open: clocks (port skew 0.526 ns), electrical (slew 13, capacitance 6 pins); DRC, LVS, antennas clean; own checks: scan flush and xprop pass, idle ratio 24.02% fails; see r22_clean_signoff.rst"
t26,2026-12-22,c030aba,eco,-0.458,-3.2,0.019,,0,,"ECO on r22's routed database (extraction read from a file of an earlier session, 8 threads; the same steps as r23's ECO session): 7 clock buffers of the candidate-port gate to full drive, 8 buffers after slew and capacitance violators, setup -0.687 / -72.9 to -0.242 / -0.5 ns estimated (67 buffers, 82 resized, margin 0.1 ns), no hold buffer; 367 nets routed again, 0 violations, antenna rounds 6, 2, 1, 0 nets; the flow's extraction after it: -0.458 / -3.2 ns, hold +0.019 ns, 0 slew and 0 capacitance pins"
t27,2026-12-22,414feb7,eco,,,,,,,"a second ECO round on t26's database and extraction (6 threads): port registers 0.520 ns after the mean before it; setup repair stopped on RSZ-0074 (a global route that reaches 1 of 2 pins) at 72 failing endpoints"
r23,2026-12-22,414feb7,eco,-0.458,-3.2,0.019,,0,,"ECO on r22's routed database in make signoff (8 threads): the same log as t26; 7 clock buffers to full drive, 8 electrical buffers, 67 setup buffers and 82 resized, 367 nets routed again, 0 violations, 17 diodes; the flow's extraction"
r23,2026-12-22,414feb7,signoff/func,-0.458,-3.008,,,0,,"SIGNOFF FAIL, 26 passed; failed: electrical (stale slew and capacitance rows, nothing under them) and record (r22's figures); open: slack (27 endpoints in func, 18 in bist), clocks (port skew 0.519 ns); build folder lost before the own checks ended; see r23_eco_signoff.rst"
r24,2026-12-22,b172ee5,eco,-0.458,-3.2,0.019,,0,,"make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record from a clean clone: the ECO's log the same as r23's and t26's, line for line in its figures; flow to routing 09:38 to 13:27, ECO to about 15:20"
r24,2026-12-22,b172ee5,signoff/func,-0.458,,0.006,,0,2345220,"SIGNOFF OPEN, 27 passed; open: slack and clocks (port skew); electrical, DRC, LVS, antennas, IR, power, gate simulation 22 of 22 pass; runs/signoff.csv renewed in the same run (power 122.16 mW, 111,702 timed endpoints); build folder lost before its own checks were read; see r24_clean_signoff.rst"
r25,2026-12-22,60db40b,route/detail,,,,0,0,,"make signoff THREADS=12 from a clean clone, 18:13 to 21:09: the same stages as r22 and r24 (route repair 226 buffers, 514 resized, 109 hold buffers; 0 violations after 20 iterations in about 1 h; antenna rounds 103, 15, 3, 0 nets); stopped at the start of the ECO and taken on at e544b68"
r25,2026-12-22,e544b68,eco,-0.529,-3.8,-0.004,,0,,"extraction read in -0.687 / -72.9 ns; port registers 0.538 ns after the mean, 0.474 after 7 clock buffers to full drive, 0.378 estimated after 3 leaves skipped one repeater (1 removed); 8 electrical buffers; setup repair 67 buffers, 82 resized, -0.242 estimated; legalization 162 cells, 6 moved 20 um or more (55.9 at most); sizing-only pass 13 resized, 17 pin swaps, -0.155 estimated; 395 nets routed again, 0 violations, antenna rounds 9, 2, 1, 0; the flow's extraction after it; 21:09 to 22:45"
r25,2026-12-22,e544b68,signoff/func,-0.529,-3.622,-0.018,,0,2345317,"SIGNOFF FAIL, 27 passed; failed: slack (hold -0.018 ns on cand_data[30] to u_road_gen.head_word_q[22] at the fast corner, not yet listed; setup listed) and clocks (port skew met at 0.472 ns, its row left with nothing under it); DRC, LVS, antennas, electrical, IR 0.457%, power 122.16 mW pass; 3,343 s at -j 13; see r25_clean_signoff.rst"
t28,2026-12-22,48756f0,eco,-0.172,-0.4,0.034,,,,"ECO trial on r25's routed database (4 threads, started 23:06): 62 slow stages on failing paths buffered or sized (_132166_ among them), setup -0.506 / -16.5 ns before any repair; setup repair 45 buffers, 56 resized, -0.252 estimated; sizing-only pass -0.172 / -0.4 estimated; hold repair after it added nothing at +0.034 ns estimated; figures estimated, read while its routing ran"
r26,2026-12-23,a1cf3dd,eco,-0.437,-1.7,0.038,,0,,"make signoff THREADS=12 on a copy of r25's build folder (stamps held synthesis to routing): the ECO as in t28 to its hold repair, then 25 registers whose clock the port steps changed at 0.13 ns hold uncertainty, 6 hold buffers; 324 nets routed again, 0 violations, antenna rounds of 25 and 2 diodes; the flow's extraction after it; 02:16 to 03:34"
r26,2026-12-23,a1cf3dd,signoff/func,,,,,,,"first sign-off killed by the out-of-memory handler after 2,213 s (trial t29's ECO, 11 GB, ran beside it); the checks that had ended passed except slack (pending hold row with nothing under it; setup listed); DRC, LVS and routing not ended; the idle ratio failed for want of the report"
r26,2026-12-23,a46ec5f,signoff/func,-0.437,-1.443,0.021,,0,2346161,"SIGNOFF OPEN, 28 passed; open: slack (setup -0.437 ns, 14 endpoints in func, 11 in bist, listed); hold +0.021 ns at the fast corner, port skew 0.466 ns, DRC, LVS, antennas, electrical, IR 0.457%, power 122.17 mW pass; the same make signoff again, alone, 3,158 s at -j 13; runs/signoff.csv renewed; see r26_eco_signoff.rst"
t29,2026-12-23,6c46891,eco2,-0.139,-0.5,0.039,,0,,"second ECO pass on r26's ECO database and its extraction after routing (a copy of the scripts with the settings and steps that 6c46891 commits for the second pass, 6 threads, 03:43 to 04:35): port steps again (latest port register 0.466 ns after the mean once routed; 2 leaf buffers to full drive, 5 leaves past one more repeater, 0.311 ns estimated); 3 slow stages from 0.04 pF (_132160_ among them), -0.178 ns; setup repair without rebuffering, 23 resized, -0.132 ns estimated; 1 hold buffer; 92 nets routed again, 0 violations, no antenna round; the flow's extraction after it"
t29,2026-12-23,6c46891,signoff/func,-0.076,-0.316,0.023,,0,2346480,"trial sign-off (signoff run, no --record) of t29's database finished by hand in a worktree at a46ec5f with the second pass's changes: SIGNOFF FAIL, 27 passed; failed: record (setup moved from r25's recorded -0.529 ns); open: slack (setup -0.076 ns, 6 endpoints in func and in bist); hold +0.023 ns, port skew 0.383 ns, DRC, LVS, IR, power pass; 2,990 s at -j 13; see t29_second_eco_pass.rst"
t30,2026-12-23,0ccdb81,cts/func,-0.727,-6.129,0.021,,,,"trial on the merged root gates, finer link and bridge gates, road generator sum and carry rows, merge skid registers, shared tie cells and root table with latency balancing (synth and place at 10 threads, cts at 12): 96,110 logic cells, 3,165 tie-high cells (was 16,661), placement -0.845 ns; 542 gate copies, enable registers 1.7 ns before their groups, groups balanced to means of 4.12 to 4.45 ns; worst link0_valid to the ungated ready_q clocked 0.7 ns early, then the duplicate test (-0.513 ns in bist); global route without overflow (12.70 m), stopped before its timing; not routed in detail, see t30_root_gates_tree.rst"
r27,2026-12-23,ac861ae,cts/func,-0.468,-5.504,0.009,,,,"tree rebuilt with the port-register step (flow of 26243a4, 8 threads): 119 registers on port paths given 134 delay cells, the six enable registers on port paths from 1.6 ns before the mean to within 0.23 ns; worst path the duplicate test (dup_found_q[5]); bist -0.468 ns"
r27,2026-12-23,ac861ae,route/global,-2.305,-222.501,-1.034,0,,,"make signoff at 12 threads, stopped by hand 23 min into detailed routing: global route 12.73 m without overflow; repair -2.329 to -1.077 ns (14 endpoints), hold 884 endpoints -0.224 to -0.117 ns in 1 h 40 min; antenna step (722 jumpers on 461 nets, 278 diodes) then -2.305 ns setup, -1.034 ns hold; see r27_port_registers_global_route.rst"
t31,2026-12-23,ac861ae,route/global,-3.023,-692.249,-0.420,0,,,"global route of r27's tree without repair (3 threads): hold paths from the link ports clocked late through the spread net's southern feed routed round row C (0.344 pF, 0.536 ns at the fast corner); 302 clock nets more than 300 um over their half-perimeter"
t32,2026-12-23,872839f,route/global,-2.108,-504.362,-0.226,0,,,"r27's placement, tree with every part buffer in the spine gap (12 threads), global route without repair plus the antenna step (502 nets, 646 jumpers, 208 diodes in the first round): setup -3.023 to -2.108 ns and hold -0.420 to -0.226 ns against t31; 302 clock nets still over 300 um beyond HPWL; see r27_port_registers_global_route.rst"
t33,2026-12-23,8e8216f,cts,-0.529,-5.574,0.041,,,,"t32's tree with every root enable register at the mean clock arrival (8 threads): 142 registers, 224 delay cells, 1,005 hold buffers; worst slack and hold from cts.tcl's own report on placement estimates, as t32's; not routed"
r28,2026-12-24,5510ea8,place/func,-0.984,-8.624,-0.483,,,,"make place at 5 threads in a fresh checkout, RTL with the four port mends: 96,174 logic cells in synthesis; worst the duplicate test's second stage"
r28,2026-12-24,5510ea8,cts/func,-0.937,,0.040,,,,"make signoff at 10 threads from the placement: 28 port registers with 109 delay cells, 1,121 tree hold buffers"
r28,2026-12-24,5510ea8,route/global,-1.375,-57.695,-0.192,0,,,"global route 13.03 m after 74 + 40 extra iterations (the spread net's root lost its NDR); repair -1.740 to -0.614 ns (11 endpoints), no hold repair; antenna repair with diodes only (1,191 diodes for 510 violations); see r28_port_mends_routed_signoff.rst"
r28,2026-12-24,5510ea8,route/detailed,-1.912,-288.9,-0.114,,0,,"detailed route 0 violations in 45 min, 10.09 m; three antenna rounds (121, 9, 2 nets); extraction of the ECO stage"
r28,2026-12-24,5510ea8,eco,-0.431,-0.4,0.030,,,,"ECO estimates after legalization; its detailed routing stopped at DRT-1231 (no access point on g_bank[7] SRAM A_DIN[5]), which detailed_route on the unchanged routed database repeats"
t33,2026-12-24,5510ea8,route/detailed,,,,,0,,"r28's routed database routed again in detail in a new session: DRT-1231 on row D's RAM pins (outer edge on the 42nd gcell line); with the gcell grid half a gcell up, 143 violations for three iterations, 0 after the fourth; see t33_routed_database_grid.rst"
r29,2026-12-24,9d0a884,place/func,-1.087,,,,,3723000,"make route at 10 threads from the RTL with the SRAM enables' local bist_hold copies and the calibration RAM read for every valid word"
r29,2026-12-24,9d0a884,cts/func,-0.335,-4.757,0.039,,,3887402,"1,193 tree hold buffers, 53 clock balance delay cells"
r29,2026-12-24,9d0a884,route/global,-3.767,-22.791,-0.226,0,,,"global route 13.12 m after 53 extra iterations; repair -2.052 to -1.593 ns (3 endpoints, all the duplicate test); 432 address-input diodes, antenna repair 1,398 diodes in four rounds; worst u_read_sched.size_q[37] to dup_found_q[3] through a nand2b_1 driving 0.631 pF"
r29,2026-12-24,54786a9,route/detailed,,,,,0,,"route stage again from its global database (ROUTE_FROM=global, 14 threads) after the first stopped at DRT-0352 in its first antenna round; 0 violations, 10.18 m; antenna rounds 136, 12, 2 and 2 nets"
r29,2026-12-24,26fb36c,eco,-1.538,-46.8,0.023,,0,,"extraction after the ECO (before: -4.632 ns, 95 slew and 29 capacitance pins); repairs -0.074 ns estimated, then 114 hold buffers legalized up to 72 um away: -1.143 ns; 1,434 nets routed again with the gcell grid moved, 0 violations"
r29,2026-12-24,26fb36c,signoff,-1.704,-54.17,0.005,,0,,"SIGNOFF FAIL: slack (setup 196 endpoints; stale hold row), clocks (port skew 0.716 ns), electrical (2 capacitance pins; stale slew row); utilization 53.27%, 121.32 mW virus"
t34,2026-12-24,d9ee58e,eco/legalized,0.132,0.0,-0.007,,,,"flow/eco.tcl by hand on r29's routed database (8 threads, ECO_STOP=legalized): five port gates moved up the spread tree, latest port register 0.677 to 0.392 ns estimated; 38 rebuffer chain cells removed; 120 hold buffers, none on input port nets; estimates after the last sizing; see r30_port_gates_eco_signoff.rst"
r30,2026-12-24,d9ee58e,eco,-0.821,-8.1,0.009,,0,,"r29's routed database through the new ECO: 5 gates moved, 50 electrical and 76 slow-stage buffers, 38 chain cells removed, 122 hold buffers; 1,210 nets routed again, 0 violations, antenna rounds 22 to 1 to 0 nets; 110 slew pins on core_clk_balance_enable"
r30,2026-12-24,d9ee58e,signoff,-0.821,-8.29,-0.020,,0,,"SIGNOFF FAIL: slack (setup 40 endpoints, s2_centre_q; hold -0.020 ns on a shift path), electrical (110 slew pins on the balance gates' shared tie net), clocks (stale port-skew row); port skew 0.493 ns, no capacitance pin, utilization 53.20%, 120.86 mW virus"
r31,2026-12-25,3861c22,eco,-0.443,-12.4,0.010,,0,,"first ECO pass on r29's routed database with local ties for constant nets (core_clk_balance_enable: 23 cells, 116 diodes removed): 5 gates moved, 38 chain cells removed, 122 hold buffers; 1,209 nets routed again, 0 violations, antenna rounds 28, 3, 0 nets"
r31,2026-12-25,3861c22,eco2,-0.254,-2.0,0.031,,0,,"second ECO pass on the first's extraction: 2 more gates moved (latest port register 0.463 to 0.397 ns estimated), 18 slow stages, 6 hold buffers; 408 nets routed again, 0 violations, one antenna round"
r31,2026-12-25,9055a42,signoff,-0.254,-2.00,0.014,,0,,"SIGNOFF OPEN: slack (setup 13 endpoints: 12 u_road_gen.s2_centre_q and dup_found_q[6]); hold, slew, capacitance, port skew (0.402 ns) passed; utilization 53.21%, 120.86 mW virus, idle ratio 10.71%"
