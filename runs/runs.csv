run,commit-or-note,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_area_um2,cells,notes
synth-01,working tree after 4f4672f,synth,,,,,,18214,142496,first synthesis of the full RTL; 25379 flops and 103 clock gates; core sized to 282.6 x 201.7 um
floorplan-01,working tree after f89b206,floorplan,-2008,-2630422,,,,18214,142496,floorplan repair_timing stopped at iteration 1490 with 1334 failing endpoints; REMOVE_ABC_BUFFERS set instead
floorplan-02,working tree after f89b206,floorplan,,,,,,,130994,power grid stopped: no room for an M9 pair over a code copy; strap offset now searched; 143003 cells less 12009 removed buffers
synth-02,9ef504c,synth,,,,,,14535,109444,shared LL/OF/ML table engine and the input unit's working bank; 23854 flops and clock gates; 21873 buffers and inverters; 12132 SLVT cells (11.1%)
place-01,e697775,global place,,,,,,,130951,stopped after 27 min in the timing-driven placer's repair_design; scan_en reached 25482 loads; enable tree now built after global placement
place-02,2b87a72,global place,,,,,,,101132,stopped after 8 min in the timing-driven placer's first repair_design with scan_en held off; placer now runs without timing
place-03,2b87a72,detailed place,-3004,-53863663,-12.5,,,16813,106563,first complete placement; flow SDC of 01:05; worst paths start at scan_mode under the 1.25 ns crossing bound; register-to-register WNS -291 ps and TNS -9233 ps over 67 endpoints; check_floorplan 92 passed 8 failed
place-04,fdb48a7,placement and setup repair,-31.5,-101.5,-9.9,,,16811,106551,make place_repair on the detailed placement: clk group WNS -381.9 ps before and -31.5 ps after repair_timing (func constraints; 4 endpoints below -10 ps); apb_presetn to apb_pready stays at -2819 ps (constraint conflict)
place-05,2b87a72 with flow SDC of 03:09,detailed place,-382,-39772,-15.7,,,16812,106551,scan_mode held off in the flow SDC; worst paths from u_core_reset_sync.reset_stage2 through a chain of about 20 reset buffers; fast corner setup met
place-06,2b87a72 with flow SDC of 03:09,detailed place,-329,-9500,-14.6,,,16743,106671,buffer trees by location on scan_en and on the 25 other nets of more than 256 loads; worst paths now u_huf_build.g_lane[0].delta_q to state_q and u_cost.u_fse.lookup_symbol; check_floorplan 92 passed 0 failed 8 open
place-07,2b87a72 with flow SDC of 03:09,detailed place,-293,-6671,-13.8,,,16757,106779,code copies turned to face east (MY); their pins pass the floorplan check; worst paths u_huf_build.g_lane[*].state_q; placer congestion 0.994; check_floorplan 96 passed 4 open and 4 stale pending rows
place-08,2b87a72 with flow SDC of 03:09,detailed place,-348,-8945,-13.7,,,16747,106717,every north-band macro but out_buf faces east with a 20 um channel in front of its pins; 12 of 13 macros pass the pin check (seq_buf1 open: 2664 cells west and 2374 east); placer congestion 1.027; check_floorplan 99 passed 1 open
place-09,RTL of 9696909,detail place,-387.5,-16454,-14.1,,,16781,107066,RTL with the repeat-check fix (06fa94c); floorplan of place-08; worst paths u_huf_build lane state updates before repair; check_floorplan 99 passed 1 open (seq_buf1 2862 cells west and 2179 east)
cts-01,RTL of 9696909,clock tree and repair,0.0,0,-105.6,,,19040,134277,setup met at SS after repair; hold left at -105.6 ps (SS) and -81.7 ps (FF) on 1471 endpoints (1406 of them scan inputs); memories clocked 620 to 741 ps against registers at 500 to 700 ps
place-10,RTL freeze (04d7fe8),detail place,-264.6,-6014,-15.1,,,16804,107026,frozen RTL; scan chains keep each clock gate's flops together; check_floorplan 99 passed 1 open (seq_buf1 2729 cells west and 2298 east)
cts-02,RTL freeze (04d7fe8),clock tree and repair,0.0,0,-56.9,,,18622,128241,memories hung one level above their leaf; setup met at SS; hold left at -48.6 ps (SS) and -56.9 ps (FF) with TNS -369 and -2510 ps; 15563 hold buffers
grt-01,RTL freeze (04d7fe8),global route and repair,0.0,0,11.4,0,,18828,130949,zero overflow on M2 to M7 (20.5% of the resource used; M2 and M3 about 38%); total wirelength 978358 um; setup and hold met at both corners on global-route estimates
route-01,RTL freeze (04d7fe8),detailed route (stopped),,,,0,12765,18828,130949,stopped in iteration 3 after 2 h 05 min; 65531 then 13524 then 12765 violations; 7710 M3 shorts that do not fall; peak 42.3 GB
grt-02,RTL freeze (04d7fe8),global route trial,,,,5,,,,adjustments 0.6 on M2 and M3; 0.35 on M4; 0.15 on M5 to M7; M2 and M3 demand 539k against 913k in grt-01; no repair
grt-03,RTL freeze (04d7fe8),global route trial,,,,0,,,,adjustments 0.55 on M2 and M3; 0.3 on M4; 0.15 on M5 to M7; finished without GRT-0116; no repair; the route stage takes these
drt-trial,RTL freeze (04d7fe8),detailed route trial (one iteration),,,,0,55088,,,grt-03 adjustments; iteration 0 left 55088 violations against 65531 in route-01; M3 shorts 8949 against 10600; stopped
place-11,RTL freeze (04d7fe8),detail place,-304.7,-5665,-12.6,,,16806,106995,grid stacks two cuts wide on the routing tracks; pair straps 0.4 um inside their macros; no via removed; check_floorplan 99 passed 1 open (seq_buf1 2741 cells west and 2284 east)
cts-03,RTL freeze (04d7fe8),clock tree and repair,0.0,0,-42.2,,,18475,126151,on place-11; setup met at SS; hold left at -42.2 ps (SS) and -36.8 ps (FF) with TNS -441 and -1453 ps; 16314 hold buffers
grt-04,RTL freeze (04d7fe8),global route and repair,0.0,0,10.8,0,,18625,128075,on cts-03 with the committed adjustments; zero overflow (21.8% of the resource; M2 45% and M3 47%); 1797 hold buffers; setup and hold met at both corners on global-route estimates; 48 min
route-02,RTL freeze (04d7fe8),detailed route,,,,0,0,18625,128075,on grt-04 with two-cut grid stacks; 31163 then 2966 then 1621 then 8 then 0 violations; M3 shorts 283 after iteration 0 against 10600 in route-01; no antenna violation; 3 h 26 min; peak 42.3 GB
finish-01,RTL freeze (04d7fe8),finish and GDS,,,,0,0,18625,128075,fill and final report on route-02; flow IR report with default activity (155 mW): average drop 1.5% and worst 15.3% (VDD) and 22.6% (VSS); own checks: floorplan 100 passed; scan 5593 bits PASS; five SLVT buffers on the clk net fail the cell check
signoff-01,RTL freeze (04d7fe8),sign-off on finish-01,-2943,,-2.7,0,56,18625,128075,whole signoff run in every mode before any ECO: FAIL with 22 checks passed; setup met but for the apb_presetn to apb_pready limit conflict; 7 FF hold endpoints; 33 slew pins; VDD drop 3.04%; 56 sampled M7.W.2 markers; rtl check differs at 2139 registers; power 79.5 mW
grid-01,86b4a4a,grid on copies of place-11 and finish-01,,,,,,,,macro stacks two cuts wide (widest M7 0.146 um against 1.514); second M9 pairs on the four histogram macros and at both ends of the seq_buf1 to out_buf channel; sign-off drop on the regridded finish-01 database VDD 1.75% and VSS 1.80% (signoff-01: 3.04% and 2.26%); core stacks 5582 to 7655; V5 still one cut
synth-03,c0d95ba (RTL 04d7fe8),synth,,,,,,23882,109126,register arrays mapped before the coarse passes and flops named after their wires; rtl check on this netlist: 2006 registers (101 by example 1905 unmatched) against 2139; no-partner registers 116 and 20 against 248 and 161; mf_valid and 192 macro inputs unchanged
eco-01,working tree at c0d95ba on finish-01,ECO (stopped in detailed route),24.9,0,-2.7,,,,129958,repair on the extraction read signoff-01 hold -2.7 ps at FF; the LVT swap of five SLVT clk buffers made hold -131.6 ps on 1307 endpoints; 23 slew buffers and 1859 hold buffers; 8280 nets touched; stopped at 40.9 GB to give the closure pass memory
place-12,c0d95ba (RTL 04d7fe8),detail place,-328.7,-5789,-16.3,,,16819,107773,closure pass close: synth-03 netlist; grid-01; outline fixed; 34 scan port buffers; slew and load margins 25% and 20% (4501 repair buffers); check_floorplan 99 passed 1 open (seq_buf1 2891 west 2116 east); early sign-off passes
cts-04,542f085 (RTL 04d7fe8),clock tree and repair,0.0,0,-43.5,,,18554,127812,on place-12; first attempt with 20 ps hold margin stopped at RSZ-0060 (23629 hold buffers); second with 15 ps: 17198 hold buffers; 4 tree drivers upsized; all 23634 clock sinks at or under 73.1 ps at SS on estimates; no SLVT on clock nets; cell check passes; hold FF -22.9 ps
replay-01,synth-03 netlist,lock-step RTL against netlist,,,,,,,,11 bench runs and 384488 core cycles: no difference at any output or register; the rtl check points come from merged registers (mf_valid_q with blk_done_q; update_dump of lanes 1 to 3; copy and filling) and one-hot recoded state machines (phase of both FSE description writers); fails at cycle 607 with one D input tied
grt-05,542f085 (RTL 04d7fe8),global route and repair,0.0,0,13.6,0,,18709,129781,on cts-04; zero overflow (21.27% of the resource; M2 45.6% M3 46.9%); 144 slew buffers and 1805 hold buffers; setup met and hold 15.3 and 13.6 ps at SS and FF on estimates; 45 min at 3.9 GB
route-03,542f085 (RTL 04d7fe8),detailed route,,,,0,0,18709,129781,on grt-05 with the grid of grid-01; 31678 then 2829 then 1455 then 45 then 4 then 0 violations; no antenna violation; 3 h 02 min; peak 41.5 GB; 719916 um of wire
finish-02,542f085 (RTL 04d7fe8),finish and GDS,,,,0,0,18709,129781,fill and final report on route-03; own checks: cell check PASS with no SLVT on 2256 clock nets; SLVT 5.6%; floorplan 99 passed 1 open (seq_buf1 169 west 148 east); scan 5589 bits PASS on 17 chains; flow drop report with default activity 14.17% VDD 13.17% VSS worst
signoff-02,542f085 (RTL 04d7fe8),whole sign-off before the ECO,28.8,0,-13.1,0,0,18709,129781,on finish-02 (flow run close); SIGNOFF FAIL with 22 checks passing; slew capacitance port buffers clock slew drop (VDD 1.75% VSS 1.82%) and M7.W.2 now pass; hold at FF 62 endpoints at macro inputs worst -13.1 ps; port skew 75.5 ps on one of 581 port registers; rtl a tool row
eco-02,3fe8304 (RTL 04d7fe8),ECO on the finished layout,,,-13.1,,,,,on finish-02 (flow run close); five starts: the port-clock step replaced the extraction with estimates (fixed); it found 10 of 581 port registers (fixed); the router stopped on DRT-1231 at an untouched SE pin twice (its net now routed again); the fifth start read -13.1 ps at FF; 317 endpoints 383 hold buffers 1 port branch 768 nets; detailed routing ran full passes (58 min the first; 2074 violations) at 43.2 GB peak and was stopped in the second; no layout written
cts-05,c33ff36 (RTL 04d7fe8),clock tree and repair,0.0,0,-38.2,,,18680,129550,on place-12; port-clock step after the tree at 50 ps on estimates (3 branches: the register signoff-02 read 75.5 ps late and 8 at +54.2 ps); 45 ps hold uncertainty on the 17 memory clock pins; 16913 hold endpoints and 18933 hold buffers (cts-04: 17198); setup met; hold -34.1 SS -38.2 FF with the memory uncertainty; 26 min at 2.7 GB
rtl-02,ebc0d9f (RTL 04d7fe8),sign-off rtl check tried again,,,,,,23882,109126,signoff 1.6d on the release run's netlist (synth-04); mf_valid; 2004 of 23722 registers (101 by counterexample 1903 unmatched 14 undecided) and 192 macro inputs; make rtl_replay with its points: 11 runs 384488 core cycles no difference; the row stays a tool row
synth-04,ebc0d9f (RTL 04d7fe8),synth,,,,,,23882,109126,release run (make signoff from a clean clone); cells and area as synth-03
place-13,ebc0d9f (RTL 04d7fe8),detail place,-328.7,-5789,-16.3,,,16819,107773,release run; every figure as place-12; picture runs/place-13.png
cts-06,ebc0d9f (RTL 04d7fe8),clock tree and repair,0.0,0,-38.2,,,18680,129550,release run; every figure as cts-05; 21 min at 2.6 GB
grt-06,ebc0d9f (RTL 04d7fe8),global route and repair,0.0,0,13.5,0,,18855,131779,release run on cts-06; zero overflow (21.39%; M2 45.8% M3 47.0%); 143 slew buffers and 2062 hold buffers with 45 ps hold uncertainty at the memory clock pins; hold 15.5 and 13.5 ps at SS and FF on estimates; 58 min at 3.9 GB
route-04,ebc0d9f (RTL 04d7fe8),detailed route,,,,0,0,18855,131779,release run on grt-06; 31813 then 2846 then 1638 then 16 then 1 then 1 then 0 violations; no antenna violation; 3 h 21 min; peak 41.3 GB; 723996 um of wire
views-01,ebc0d9f (RTL 04d7fe8),hand-off views,,,,,,,,make views on finish-03 of the release run (the ECO layout gave the same models and SDCs and a GDS short of 31 M2 shapes): GDS LEF Liberty SS and FF netlist SPEF and three mode SDCs; one openroad session a corner or mode; pin table 33 signal rows 36 supply straps; 12 min 06 s
finish-03,ebc0d9f (RTL 04d7fe8),finish and GDS,,,,0,0,18855,131779,release run on route-04; fill final report and GDS in 8 min; flow drop report with default activity 14.12% VDD 13.16% VSS worst (not the sign-off figure)
eco-03,ebc0d9f (RTL 04d7fe8),ECO on the finished layout,,,2.3,0,0,18855,131779,release run on finish-03; on the flow's extraction with the sign-off constraints: hold 13.5 ps SS and 2.3 ps FF; port_clock 0 branches; 0 cells changed and no net routed; setup -3.5 ps at SS at one memory write-data pin (ECO does not repair setup)
lvs-01,ebc0d9f (RTL 04d7fe8),sign-off lvs on finish-03,,,,,,18855,131779,signoff --only lvs -D layout=base: PASS 7 of 7 items; the ECO copy judged by signoff-03 lacks 31 M2 shapes in its GDS
drc-01,ebc0d9f (RTL 04d7fe8),sign-off drc on finish-03,,,,,0,18855,131779,signoff --only drc -D layout=base: PASS 3 of 3 items on 108 of 540 windows; the ECO copy failed M2.S.6 M3.S.6 V1.M2.EN.2 V1.S.3 and gds/wires in signoff-03
signoff-03,ebc0d9f (RTL 04d7fe8),whole sign-off on the ECO copy,-3.5,-3.5,2.3,,,18855,131779,make signoff of the release run with --record on eco-03; SIGNOFF FAIL with 21 checks passing; failed routing (9203 markers) drc (M2.S.6 M3.S.6 V1.M2.EN.2 V1.S.3) and lvs (31 M2 shapes missing from the GDS) on the ECO copy; slack (setup -3.5 ps at one memory write-data pin in func at SS); clocks only on a stale pending row; hold and port skew pass; drop VDD 1.75% VSS 1.82%; power 79.7 mW; record written to runs/signoff.csv; 80 min
eco-04,8a83ff8,ECO on the finished layout,-3.5,-3.5,2.3,,,18855,131779,checkout with synth-04 to finish-03 taken over (inputs unchanged); the same extraction as eco-03; 0 cells changed; the finished layout written through as 6_eco_out
eco_setup-01,8a83ff8,setup ECO on eco-04,11.9,0,2.3,,,18855,131779,two RVT-to-LVT OA211x2 swaps (wd_in[78] -3.5 to 15.9 ps; wd_in[82] 1.7 to 23.4 ps); the session extracted before writing and its DEF came out in 1041500 lines against 2978915; layout not used; first start stopped on a stale path end
eco-05,2675d07,ECO on the finished layout,-3.5,-3.5,2.3,,,18855,131779,make signoff of signoff-04 in the checkout (synth-04 to finish-03 taken over); the layout is written before the closing extraction; 0 cells changed and the finished layout written through; 8 min
eco_setup-02,2675d07,setup ECO on eco-05,11.9,0,2.3,,,18855,131779,reads the ECO's SPEF and does not extract; the same two RVT-to-LVT OA211x2 swaps as eco_setup-01; 0 slew cap or fanout violators before and after; its DEF differs from the finished layout's in those two component lines only; 9 min plus final report and GDS
signoff-04,2675d07,whole sign-off on eco_setup-02,11.9,0,2.3,,,18855,131779,make signoff with --record; SIGNOFF FAIL with 23 checks passing; routing drc lvs and slack fail only on their pending rows (nothing fails under them: remove the row); rtl open (tool row: mf_valid and 2005 of 23721 registers); setup 11.9 ps and hold 2.3 ps; 49 min for signoff run and 1 h 21 min for make signoff
views-02,2675d07,hand-off views of eco_setup-02,,,,,,18855,131779,make views on the setup ECO's layout; Liberty LEF and SDC views the same byte for byte as views-01; netlist differs in two cell masters; about 11 min
replay-02,working tree after 97817b2,lock-step replay on synth-04,,,,,,,109126,make rtl_replay with the points of signoff-04's rtl check: 11 runs and 384488 core cycles with no difference at 13 outputs 23535 register bits 12 recoded registers and 60 macro pin groups; of signoff-04's points 9 of 101 differs and 85 of 1904 unmatched registers never toggled; bench built in 372 s; the replay's reader now fails on an OpenROAD-written netlist (final netlist) instead of comparing nothing
signoff-05,97817b2,whole sign-off on eco_setup-02,11.9,0,2.3,,,18855,131779,make signoff with --record after the four stale pending rows went; SIGNOFF OPEN with 27 checks passing and rtl open on its tool row (mf_valid and 2005 of 23721 registers); setup 11.9 ps hold 2.3 ps; routing drc lvs pass; drop VDD 1.75% VSS 1.82%; power 79.7 mW; 53 min for signoff run and 1 h 02 min for make signoff
rtl-03,working tree after 2f5dc41,sign-off rtl check on the new synthesis,,,,,,24069,110616,synthesis keeps every flip-flop (keep attribute after the arrays are mapped) and each state machine's encoding (-nofsm); check alone on the floorplan database: OPEN with 20 of 23793 registers reading 16 constant-tied RTL bits (562 s); with those 16 bits under [[retimed]] PASS 7 of 7 items (1397 s); 42 of 72723 compare points rest on random cycles
synth-05,working tree after 2f5dc41,synthesis,,,,,,24069,110616,closure pass 2 (run base); the same netlist as rtl-03's; 23738 flip-flops (synth-04: 23621); 5 min 21 s of Yosys
place-14,working tree after 2f5dc41,detail place,-336.1,-8703,-12.6,,,16998,108962,closure pass 2 on synth-05; 23661 flip-flops after the floorplan removed 390 unused instances; SLVT 8.2%; utilization 53.05%; check_floorplan 99 passed 1 open (seq_buf1 2907 west 2144 east); 16 min from floorplan start
replay-03,working tree after 1db4c34,lock-step replay on synth-05,,,,,,,110616,make rtl_replay with the points of rtl-03's passing check: 11 runs and 384488 core cycles with no difference at 13 outputs 23730 register bits and 60 macro pin groups; 0 recoded registers; 0 netlist registers without an RTL name; all 42 listed points toggled; built in 331 s
cts-07,working tree after 1db4c34,clock tree and repair,0.0,0,-63.1,,,18870,130915,closure pass 2 on place-14; port-clock step gave 9 branches; 17052 hold endpoints and 19104 hold buffers (cts-06: 18933) and RSZ-0064 with the worst at u_out_buf wd_in[48] (-63.8 ps with the 45 ps memory uncertainty and 15 ps margin; cts-06: -36.9 at wd_in[13]); setup met; hold -28.7 SS -63.1 FF (TNS -4967.5 ps); 22 min 31 s at 2.7 GB
grt-07,working tree after 3004f21,global route and repair,0.0,0,14.4,0,,19070,133521,closure pass 2 on cts-07; zero overflow (21.96% of the resource; M2 46.2% M3 48.2%); 66 slew violations repaired with 118 buffers; 1647 hold endpoints and 2420 hold buffers (grt-06: 1701 and 2062); the memory write-data pins met the 45 ps uncertainty and 15 ps margin after 1660 iterations; setup met and hold 21.1 and 14.4 ps at SS and FF on estimates; 55 min 29 s at 3.9 GB
route-05,working tree after 5e47fc5,detailed route,,,,0,0,19070,133521,closure pass 2 on grt-07; 31921 then 2931 then 1637 then 19 then 8 then 8 then 0 violations; no antenna violation; detailed_route 12336 s; stage 3 h 29 min at 8 threads; peak 43.1 GB
finish-04,working tree after 5e47fc5,finish and GDS,,,,,,19070,133521,closure pass 2 on route-05; finished layout and GDS written; the ECO stages and signoff on it have not run
synth-06,a4a266e,synthesis,,,,,,24069,110616,make signoff from an empty build folder on a new machine; the same cell count and area as synth-05; stopped at detailed routing
place-15,a4a266e,detail place,-336.1,-8703,-12.6,,,16998,108962,rebuild of pass 2 on synth-06; every summary figure as place-14
cts-08,a4a266e,clock tree and repair,0.0,0,-63.1,,,18870,130915,rebuild on place-15; every summary figure as cts-07; 19 min
grt-08,a4a266e,global route and repair,0.0,0,14.4,0,,19070,133521,rebuild on cts-08; every summary figure as grt-07 (hold 21.1 SS 14.4 FF on estimates); 54 min; the make signoff run was stopped when detailed routing began
route-06,a4a266e,detailed route trial,,,,,,19070,133521,grt-08 at 12 threads in a variant of its own; first iteration 31921 violations in 33 min 33 s (route-05's count at 8 threads); resident peak 45.1 GB in the second iteration with no free memory left; stopped at 78 min; the router stays at 8 threads
rtl-04,a4a266e,sign-off rtl check on cts-08,,,,,,,130915,signoff run --only rtl on a copy of cts-08's database: Yosys stops on the netlist (1649 nets named like the scan-stitch buffers that drive them; final_pre.tcl renames them at finish); nothing compared; a run on grt-08 with the nets renamed did not end inside the working stretch
rtl-05,working tree after c461277,sign-off rtl check on cts-09,,,,,,,,signoff run --only rtl on a copy of cts-09's database with the 1649 clashing nets renamed by final_pre.tcl's loop: PASS 7 of 7 (177 of 177 outputs; 23756 of 23793 registers proved and 37 on random cycles; 1443 of 1443 macro inputs); 671 s; 5.0 GB; the rtl pending row is removed
synth-07,working tree after c461277,synthesis,,,,,,24069,110616,make celllist eco from an empty build folder on another machine; the same netlist as synth-05 and synth-06 (110616 cells; 24068.9 um2); 3 min 39 s
place-16,working tree after c461277,detail place,-336.1,-8703,-12.6,,,16998,108962,rebuild on synth-07; every summary figure as place-14 and place-15; placement 7 min 19 s
cts-09,working tree after c461277,clock tree and repair,0.0,0,-63.1,,,18870,130915,rebuild on place-16; every summary figure as cts-07 and cts-08; 9 min 18 s
grt-09,working tree after c461277,global route and repair,0.0,0,14.4,0,,19070,133521,rebuild on cts-09; every summary figure as grt-07 and grt-08 (hold 21.1 SS 14.4 FF on estimates); database written 32 min 37 s after the clock tree's
route-07,working tree after c461277,detailed route,,,,0,0,19070,133521,rebuild on grt-09 at 8 threads; 31921 then 2931 then 1637 then 19 then 8 then 8 then 0 violations (route-05's sequence); no antenna violation; detailed_route 4870 s; stage 1 h 22 min 47 s at a 42.8 GB peak on this machine (3 h 29 min in route-05 on the one before); 1273232 vias
finish-05,working tree after c461277,finish and GDS,,,,,,19070,133521,rebuild on route-07; finished layout at 20:34 and its GDS at 20:39 (about 10 min after routing ended); renames the 1649 scan-stitch nets
eco-06,working tree after c461277,ECO on finish-05,5.6,0,-1.9,,,,133521,three starts of make signoff's ECO loop; extracted setup +5.6 ps SS and hold -1.9 ps FF (TNS -5.1); 5 port registers past 62.5 ps (chain 10's gated tail at +96.9); 16 hold buffers; 19 cells and 31 to 33 nets; the block-wide router found 1230 then 1136 violations (M1 320 and M2 814 metal spacing) and stopped in its third pass with DRT-1231 on an untouched net (start 1 _021397_; start 2 scan_enable_0_115_net); third start stopped; no layout written
clockprobe-01,working tree after c461277,port-register clock arrivals on finish-05,,,,,,,,scripts/clock_probe.tcl at SS: 585 port registers; mean 455.9 ps extracted against 510.7 ps on placement estimates; 5 registers past 62.5 ps on extraction (chain 10's tail behind a lane's half-word gate at +97.8; four at +65.1 to +71.1 that read +51.4 to +59.4 on estimates); extracted minus estimated offset -15.6 to +25.3 ps (median -2.2)
signoff-06,working tree after c461277,sign-off of finish-05 before the ECO,5.6,0,-1.9,,0,19070,133521,signoff run -D layout=base -j 8 (29 min 11 s): SIGNOFF FAIL with 26 passed; slack fails on hold at FF (-1.9 ps at 4 scan-shift endpoints in every mode); clocks fails on port skew (chain 10's gated tail 73.3 ps against 62.5) and on clock slew at TT (82.8 ps at 5 pins of a 72 um leaf of u_out's descriptor clock); record fails on wire length (744060 um against release 1.0's 724000); rtl passes 7 of 7 on a routed layout; drop 1.75% VDD 1.66% VSS; 80.0 mW
place-17,working tree of 9b1b1da,detail place,-334.7,-8925,-12.4,,,16998,108964,trial flow run tailfix with scan chains ending on an ungated flop; chain 10 ends on g_lane[3].u_lane.half_index[1] in place of the gated half_word[4]; chains 0 and 1 hold no ungated flop and keep a gated tail; chain lengths unchanged
cts-10,working tree of 9b1b1da,clock tree and repair,0.0,0,-43.4,,,18887,131151,trial flow run tailfix on place-17 with CTS_PORT_SKEW_LIMIT 25: mean 528.9 ps over 579 port registers; 14 new port branches (9 in cts-09) predicted -32.5 to +33.0 ps from the mean; hold before global route -31.9 SS -43.4 FF; not taken further
slewprobe-01,working tree after 3b1e2c7,clock slew estimates of cts-09 against finish-05's extraction,,,,,,,,scripts/clock_slew_probe.tcl: clknet_4_12__leaf_u_out.descriptor_clk 68.0 ps SS estimate and 82.8 ps TT extracted with a flop 73.8 um from its driver; every other clock net at most 52.2 ps TT and 1.07 times its estimate; every other net with flop loads at most 50.5 um and 45.5 ps TT
holdprobe-01,working tree after 3b1e2c7,FF hold of grt-09's estimates against finish-05's extraction,,,,-1.9,,,,scripts/hold_probe.tcl: 47304 register pins timed on both sides; sign-off's four FF misses fell 16.9 to 24.5 ps from global route; 81 pins fell by more than 15 ps; 9318 pins under 20 ps and 18182 under 25 ps on the estimates
eco-07,working tree after 3b1e2c7,ECO on finish-05 with an incremental global route (trial),5.6,0,-1.9,,,,133521,flow run ecotest at 6 threads in a 36 GiB memory cgroup beside the tree stage: 16 hold buffers; 19 cells and 31 nets; pin access 9 min 56 s; first routing pass at 20% with 0 violations and 33 GB; stopped by the cgroup at 36 GiB after 19 min; no layout
place-18,working tree of 6e22b1b,detail place,-334.7,-8925,-12.4,,,16998,108964,pass 3 flow run base; synthesis and floorplan kept from synth-07 by content; the tailfix trial's figures (place-17) to the last digit
cts-11,working tree of 6e22b1b,clock tree and repair,0.0,0,-43.4,,,18888,131163,pass 3: the driver of clknet_4_12__leaf_u_out.descriptor_clk moved to the middle of its loads at x 162.1 um y 107.5 um and 37.0 um from its furthest load (CTS_LEAF_SPAN_LIMIT 55); 19344 hold buffers; mean 528.9 ps over 579 port registers; 14 port branches predicted -32.5 to +33.0 ps; 11 min 10 s at 2.7 GB
grt-10,working tree of 6e22b1b,global route and repair,0.0,0,14.0,0,,19070,133539,pass 3: 21.90% usage without overflow; 116 repair buffers and 2217 hold buffers; setup met at SS and FF; hold +25.5 SS and +14.0 FF on estimates; 29 min 32 s at 4.1 GB
route-08,working tree of 6e22b1b,detailed route,,,,,0,,,pass 3: 31409 then 2773 then 1764 then 35 then 0 violations in 1 h 23 min 39 s at a 43.0 GB peak (8 threads)
finish-06,working tree of 6e22b1b,finish and GDS,10.5,0,-5.5,,,,133539,pass 3: on the finish extraction as the ECO read it: setup +10.5 ps SS; hold -5.5 ps SS (TNS -18.7) and -1.4 ps FF (TNS -4.4); 120 u_out port registers 85.4 to 90.0 ps after the mean of 579 (mean 476.3 ps) on the five branches that cts-11 predicted at +30.1 to +33.0 ps
eco-08,working tree of 6e22b1b,ECO on finish-06,-10.5,-30.3,-23.3,,1216,,133539,two starts of make eco: 5 port branches moved one tree level up (predicted -7.8 to -10.0 ps); 11 hold buffers; start 1 stopped with DRT-1231 on scan_enable_0_836_net after 19 min; start 2 routed 26 nets and ended its first pass with 1216 violations block-wide (M1 334 and M2 774 metal spacing) at a 44.0 GB peak; stopped in its second pass; no layout
signoff-07,working tree of ed6f786,sign-off of finish-06 before the ECO,10.5,0,3.2,,0,19070,133539,signoff run -D layout=base -j 8 (30 min 42 s): SIGNOFF FAIL with 26 passed; hold passes everywhere (worst +3.2 ps FF) and clock slew at TT passes (48.6 ps) so their pending rows fail as empty; port skew fails on 120 u_out registers (85.2 ps SS; 71.6 TT; 63.6 FF); record open on wire length (742349 um against 724000); drop 1.75% at 80.1 mW; own checks pass beside it (floorplan 100 of 100)
clockprobe-02,working tree of ce0c98b,port-register clock arrivals on finish-06,,,,,,,,scripts/clock_probe.tcl at SS: 583 port registers; mean 475.4 ps extracted against 531.0 ps on placement estimates; 120 registers past 62.5 ps (u_out out_data and out_bytes at up to +91.0 extracted and +75.9 to +77.3 estimated against +30.1 to +33.0 predicted by cts-11); extracted minus estimated offset -12.0 to +27.3 ps (median -3.2); the five branches are BUFx4 where the leaves are BUFx8
slewprobe-02,working tree of ce0c98b,clock slew on finish-06's extraction,,,,,,,,scripts/clock_slew_probe.tcl at TT: the moved leaf clknet_4_12__leaf_u_out.descriptor_clk 37.0 ps with its furthest flop 37.2 um from the driver (pass 2 82.8 ps at 73.8 um); highest of 2267 clock nets clknet_memory_6 at 52.4 ps
cts-12,working tree of 17b7888,clock tree and repair,0.0,0,-72.2,,,18884,131088,pass 4 from the clock tree: port branches on the leaf's own master and judged with 30 ps of lateness; all 14 branches one level above their leaf at predicted -11.0 to -0.8 ps; 19263 hold buffers; hold before global route -25.6 SS and -72.2 FF (TNS -5713); 11 min 32 s at 2.8 GB
grt-11,working tree of 17b7888,global route and repair,0.0,0,13.6,0,,19113,134118,pass 4: 21.92% usage without overflow; 118 repair buffers and 2868 hold buffers; setup met at SS and FF; hold +25.5 SS and +13.6 FF on estimates; 33 min 42 s at 4.1 GB; detailed route started and not recorded
synth-08,working tree of 4f5c0cd,synthesis,,,,,,24069,110616,pass 4 rebuilt from an empty build folder on a new machine (make celllist and make finish FLOW_RUN=base at 8 threads); the same netlist as synth-07 (110616 cells; 24068.9 um2); started 05:43
place-19,working tree of 4f5c0cd,detail place,-334.7,-8925,-12.4,,,16998,108964,pass 4 rebuild; every summary figure as place-18; placement ended 05:58
cts-13,working tree of 4f5c0cd,clock tree and repair,0.0,0,-72.2,,,18884,131088,pass 4 rebuild; every summary figure as cts-12 (hold -25.6 SS and -72.2 FF before global route); ended 06:17
grt-12,working tree of 4f5c0cd,global route and repair,0.0,0,13.6,0,,19113,134118,pass 4 rebuild; every summary figure as grt-11 (hold +25.5 SS and +13.6 FF on estimates); 38 min
route-09,working tree of 4f5c0cd,detailed route,,,,,0,19113,134118,pass 4: 31302 then 2768 then 1626 then 36 then 2 then 2 then 0 violations; detailed_route 1 h 14 min 37 s at a 41.5 GB peak (8 threads)
finish-07,working tree of 4f5c0cd,finish and GDS,-0.5,-0.5,-1.3,,,19113,134118,pass 4: finished layout and GDS at 08:24; on its extraction as the ECO read it in each mode of sign-off: setup -0.5 ps SS and hold -1.3 ps FF (func and capture); picture runs/finish-07.png
signoff-08,working tree of fafb27a,sign-off of finish-07 before the ECO,-0.5,-0.5,-0.9,,0,19113,134118,signoff run -D layout=base -j 8 (27 min): SIGNOFF FAIL with 26 passed; port skew passes (48.9 ps SS; the port_skew pending row was reported empty); setup -0.47 ps SS at u_out_buf wd_in[96]; hold -0.9 and -0.1 ps FF at two SI pins; IR 1.75%; 80.1 mW; wire 743950 um; own checks pass beside it
eco-09,working tree of fafb27a to 0c0d0a2,ECO on finish-07 (three starts),-0.5,-0.5,2.0,,,,134118,start 1: 5 hold buffers by repair_timing and stopped before detailed routing; start 2: 3 swaps and 3 buffers and stopped; start 3: 5 swaps to slower twins (3 port buffers LVT to RVT and 2 launching SDFHx1 LVT to RVT); ECO hold at FF -1.3 to +2.0 ps with no buffer and no route; its after-report read -23.0 ps from an in-session extraction missing the 16 nets on the swapped cells
eco_setup-03,working tree of 0c0d0a2,setup ECO on eco-09,14.6,0,,,,,134118,applied eco-09's 5 hold swaps; swapped 2 OA211x2 (RVT to LVT and LVT to SLVT): wd_in[96] setup -0.5 to +19.1 ps; worst setup +14.6 ps on the ECO's extraction (which lacked the 16 nets on the swapped cells)
eco-10,0c0d0a2,ECO of the closing run,-0.5,-0.5,2.0,,,,134118,make signoff SIGNOFF_FLAGS=--record: the 5 hold swaps of eco-09 start 3; no buffer; no cell changed and no route; the finished layout and its extraction kept; ECO hold +2.0 ps FF in func and capture
eco_setup-04,0c0d0a2,setup ECO of the closing run,14.6,0,,,,,134118,applied eco-10's 5 hold swaps and swapped the same 2 OA211x2 as eco_setup-03 (wd_in[96] -0.5 to +19.1 ps; wd_in[35] +4.7 to +14.6 ps); 0 endpoints miss setup
signoff-09,0c0d0a2,closing sign-off of the final layout,14.6,0,3.6,,0,19113,134118,make signoff SIGNOFF_FLAGS=--record 09:07 to 09:48 (signoff run about 25 min): SIGNOFF PASS with 28 passed; port skew 48.9 ps SS; clock slew 47.8 ps TT; IR 1.75% VDD and 1.66% VSS; 80.1 mW; wire 743946 um; own checks pass (SLVT 9055 of 134118; floorplan 100 of 100; 5600 scan bits)
views-03,0c0d0a2,hand-off views of the final layout,,,,,,,,make views from signoff-09's final layout: GDS 169786054 bytes; LEF; Liberty at SS and FF; netlist; SPEF; SDC of func shift and capture; pin table doc/integration_pins.inc (466 pins on 33 ports and 36 supply straps)
signoff-10,3541402,release bars on the final layout of signoff-09,14.6,0,3.6,,0,19113,134118,signoff run --release -j 8 --out build/signoff/release 09:51 to 10:19: SIGNOFF PASS with 29 passed (record 20 of 20 against signoff-09's figures); report.json release true
rtl-06,working tree after ed56253,RTL mends and their bench cases,,,,,,,,tests/run_bench.sh: lanes_two (two lanes) and reset_copy fail on the RTL of 1a3f11f and pass on the mended RTL; whole bench 13 of 13; lit_ready and seq_ready first rise 69 to 103 edges after the release of rst_n with apb_presetn high; the table-choice test is xcheck-01
xcheck-01,working tree after 7b00682,four-state reset check,,,,,,,,scripts/check_xprop.sh in Icarus 13.0 on the RTL and on the Yosys 0.69 netlist of scripts/xcheck_netlist.tcl (proc flatten memory_map pmuxtree): 11 blocks of every literal and sequence table mode after a reset from unknown state; no unknown output in 7330 cycles and 240 output words equal to the model in both forms on the RTL of ed56253; with zenc_fse_build.sv of 1a3f11f the RTL form passes and the netlist form fails (mf_depth x at cycle 1451 from the unreset option_fse); xprop_unreset.patch rejected by both at cycle 2 (out_valid x); 29 s a run and 53 s for make xcheck
synth-09,ed56253,synthesis,,,,,,24032,110362,closure pass 5 from an empty build folder (make celllist and make finish FLOW_RUN=base at 8 threads) on the mended RTL; started 21:39
place-20,ed56253,detail place,-227.8,-3447,-12.4,,,16967,108870,closure pass 5; placement ended 21:55
cts-14,ed56253,clock tree and repair,0.0,0,-59.8,,,18882,131397,closure pass 5; hold -86.7 SS and -59.8 FF before global route; 69 delay buffers of latency balancing; ended 22:06
grt-13,ed56253,global route and repair,0.0,0,-38.7,0,,19128,134675,closure pass 5; RSZ-0064 left five u_cost.u_fse.e1_count bits at -52.4 ps SS and -38.7 ps FF (launched from the gated u_input.copy_clk 116 ps before capture; 22 ps of setup on the same pins); 43 min
route-10,c429d2e,hold hook and detailed route,0.0,0,7.0,,0,19146,134920,drt_pre.tcl at a 15 ps margin: 245 BUFx2 RVT buffers in 12 rounds (hold +29.6 SS and +7.0 FF on estimates; setup +20.7 SS unchanged); detailed route 31730 then 3136 then 1617 then 20 then 0 violations; stage 1 h 37 min at a 43.9 GB peak
finish-08,c429d2e,finish and GDS,14.3,0,0.7,,,19146,134920,closure pass 5: finished layout and GDS at 01:15; on its extraction as the ECO read it: setup +14.3 ps SS and hold +0.7 ps FF (func and capture); picture runs/finish-08.png
eco-11,37e8267,ECO of the closing run,14.3,0,3.3,,,,134920,make signoff SIGNOFF_FLAGS=--record: 4 hold swaps (three SDFHx1 LVT to RVT and one AO21x1 SLVT to LVT); no buffer; no cell changed and no route; hold +3.3 ps FF
eco_setup-05,37e8267,setup ECO of the closing run,14.3,0,3.3,,,,134920,applied eco-11's 4 hold swaps; 0 endpoints under 5 ps of setup; 0 cells swapped
signoff-11,37e8267,sign-off of closure pass 5's layout,14.3,0,3.3,,0,19146,134920,make signoff SIGNOFF_FLAGS=--record 01:23 to 02:12: SIGNOFF FAIL with 27 passed and clocks failed (port skew: u_input.of_copy[26][3] 90.7 ps before the mean of 579 port registers at SS and 65.7 ps at TT against 62.5); clock slew 56.7 ps TT; IR 1.76% VDD and 1.66% VSS; 80.0 mW; wire 743349 um; own checks: floorplan 99 of 100 with macro lit_buf1 pins failed (224 west and 160 east); SLVT 8283 of 134920; 5597 scan bits; four-state check passes
clockprobe-03,working tree after 8cd1fbd,port-register clock arrivals on finish-08,,,,,,,,scripts/clock_probe.tcl at SS on finish-08's database with signoff-11's SS extraction: 583 port registers (the four literal and sequence queue gates among them); mean 484.3 ps extracted against 542.2 ps on placement estimates; earliest u_input.g_lit_queue gates at -166.6 then u_input.of_copy[26][3] at -78.0 extracted and -93.2 estimated (sign-off: -90.7 against its own mean of 579 flops); latest g_lane[1] half_word[1] at +75.6 extracted (sign-off: +55.2)
clockprobe-04,working tree of e1303c3,early port-register delay trial on cts-14,,,,,,,,an openroad session with the steps of scripts/early_port_probe.tcl (written after it) on cts-14's 4_cts.odb at SS on placement estimates: 579 port registers with mean 543.0 ps from -93.9 to +71.9 ps; at a limit of 30 and a target of 15 ps the step moved 423 registers with 132 buffers in six rounds and the mean to 577.2 ps with registers still 43.2 ps early; at 45 and 20 it moved 3 registers (of_copy[26][3] on three buffers and two more) with 7 buffers in three rounds and the mean stayed at 543.3 ps with -40.3 ps the earliest
cts-15,e1303c3,clock tree and repair,0.0,0,-59.8,,,18882,131404,closure pass 6 from place-20's database (synthesis to placement kept by their stamps); delay_early_port_clocks at 45 and 20 ps: 7 BUFx4 LVT buffers before three port registers in three rounds (u_input.of_copy[26][3] from -93.9 ps to within 20 ps of the mean on three buffers); mean 543.3 ps and -40.3 to +70.8 ps after it on estimates; hold -86.7 SS and -59.8 FF before global route; 03:21 to 03:32
grt-14,e1303c3,global route and repair,0.0,0,-38.7,0,,19134,134736,closure pass 6; no overflow (21.89% of the resource); RSZ-0064 left u_cost.u_fse.e1_count bits at -52.4 ps SS and -38.7 ps FF as in grt-13; 03:32 to 04:20
route-11,48a8cf3,hold hook and detailed route,0.0,0,6.2,,0,19150,134952,closure pass 6; drt_pre.tcl at a 15 ps margin: 216 BUFx2 RVT buffers in 12 rounds (hold +29.6 SS and +6.2 FF on estimates; setup +17.8 SS unchanged); detailed route 31361 then 3131 then 1420 then 10 then 0 violations; stage 1 h 44 min at a 43.3 GB peak; 04:20 to 06:04
finish-09,48a8cf3,finish and GDS,8.6,0,0.9,,,19150,134952,closure pass 6: finished layout and GDS at 06:11; on its extraction as the ECO read it: setup +8.6 ps SS and hold +0.9 ps FF (func and capture); picture runs/finish-09.png
eco-12,48a8cf3,ECO of the closing run,8.6,0,3.5,,,,134952,make eco FLOW_RUN=base run on from route-11 (the closing run kept it by its stamp): 5 hold swaps (four SDFHx1 LVT to RVT and one AO21x1 SLVT to LVT); no buffer; no cell moved and no route; hold +3.5 ps FF; late-port step gave 0 branches; 06:11 to 06:23
eco_setup-06,48a8cf3,setup ECO of the closing run,8.6,0,3.5,,,,134952,applied eco-12's 5 hold swaps; 0 endpoints under 5 ps of setup; 0 cells swapped; 06:23 to 06:30
signoff-12,873526d,sign-off of closure pass 6's layout (release 1.2),8.6,0,3.5,,0,19150,134952,make signoff SIGNOFF_FLAGS=--record 06:30 to 07:06: SIGNOFF PASS with 28 passed; port skew 57.7 ps SS (a literal-queue register) 41.1 TT and 31.6 FF against 62.5 with u_input.of_copy[26][3] at -9.4 ps SS; clock slew 54.5 ps TT; IR 1.75% VDD and 1.66% VSS; 80.0 mW; wire 743529 um; own checks: floorplan 99 of 100 with macro lit_buf1 pins failed (224 west and 160 east) so make exits 2; SLVT 8269 of 134952; 5597 scan bits; four-state check passes
views-04,873526d,hand-off views of the final layout,,,,,,,,make views from signoff-12's final layout 06:31 to 06:38 beside the sign-off run: GDS 170052998 bytes; LEF; Liberty at SS and FF; netlist; SPEF; SDC of func shift and capture; pin table doc/integration_pins.inc unchanged (466 pins on 33 ports and 36 supply straps)
signoff-13,3d8f0ae,release bars on the final layout of signoff-12,8.6,0,3.5,,0,19150,134952,signoff run signoff/kilkee_zenc.toml --release -j 8 --out build/signoff/release 07:06 to 07:49: SIGNOFF PASS with 29 passed (record 20 of 20 against signoff-12's figures); report.json release true
rtl-07,working tree after 3453751,RTL mend and its bench case,,,,,,,,tests/run_bench.sh apb lanes_two: both fail on the RTL of ab46924 (STATUS read 00007503 and 00005e03 where bits 1:0 must read 10 after two back-to-back writes of 1 to STATUS during a pending copy) and pass on the mended RTL; make test passes (bench 16 of 16 items; mutants 30 of 30 and 16 of 20 with survivors 92 94 98 106)
synth-10,5cd6395,synthesis,,,,,,24027,110198,closure pass 7 on the RTL of 8332a7c (make grt FLOW_RUN=base at 8 threads from a build folder whose stamps the RTL change voided); 10:52 to 10:57
place-21,5cd6395,detail place,-267.1,-7032,-15.1,,,16961,108629,closure pass 7; resize_post.tcl moved 126 branch buffers (115 in front of lit_buf1 10 of seq_buf1 1 of code2); own floorplan check on 3_place.odb: 99 passed 0 failed 1 open (seq_buf1 pins 2904 west 2169 east with the clock net before the tree; lit_buf1 114 west 5008 east); placement ended 11:08
cts-16,5cd6395,clock tree and repair,0.0,0,-99.4,,,19031,133170,closure pass 7; late-port step 29 branches; early-port step hit its six-round cap: 114 BUFx4/BUFx8 LVT buffers before 276 registers with the port-register mean from 544.5 to 569.7 ps (-50.5 to +55.4 ps from it on estimates; the whole-register mean that sign-off uses read 527.8 ps); hold -127.5 SS and -99.4 FF before global route; 11:08 to 11:24
grt-15,5cd6395,global route and repair,0.0,0,-93.6,0,,19388,137932,closure pass 7; no overflow (22.17% of the resource); hold repair put in 552 buffers and RSZ-0064 left u_cost.u_fse.e1_count bits at -116.9 ps SS and -93.6 ps FF (TNS -694 and -594): captured from clkbuf_leaf_48_clk_regs at 683.9 ps behind slow stages of the register tree (clkbuf_3_7_0 86.6 ps) and launched from the gated copy_clk at 392.0 ps; 11:24 to 12:21
route-12,eff94fe,hold hook and detailed route,0.0,0,12.8,,0,19634,141296,closure pass 7; drt_pre.tcl at a 15 ps margin with 1000 paths an endpoint and two buffers on a branch more than 30 ps under it: 3364 BUFx2 RVT buffers in 40 rounds (hold +22.4 SS and +13.2 FF on estimates; setup +20.2 SS unchanged); detailed route 33900 then 3345 then 1714 then 19 then 4 then 4 then 0 violations in 1 h 42 min at a 46.9 GB peak; two earlier starts of the stage were stopped: the first (12 rounds of 200 paths left -43.9 SS and -58.2 FF) in its first detailed-routing pass and the second (40 rounds at 200 paths; -78.1 ps after five rounds) in the hook; stage 12:41 to 14:23
finish-10,eff94fe,finish and GDS,,,,,,19634,141296,closure pass 7: finished layout and GDS at 14:28
eco-13,eff94fe,ECO of the closing run,-11.5,-16.1,3.8,,,,141296,make signoff SIGNOFF_FLAGS=--record ran it on from finish-10: extracted setup -11.5 ps SS (TNS -16.1) and hold -1.7 ps FF in func and capture; late-port step 0 branches (g_lane[2] half_word[3] has no ancestor nearer the mean); 4 hold swaps (SDFHx1 LVT to RVT); no buffer; no cell moved and no route; hold +3.8 ps FF
eco_setup-07,eff94fe,setup ECO of the closing run,5.7,0,3.8,,,,141296,applied eco-13's 4 hold swaps; swapped 3 cells for faster twins (OR3x1 into u_cost.u_fse.present_high[1] -11.5 to +10.5 ps; AO21x1 and OA211x2 into u_out_buf wd_in[70] and wd_in[54]); setup +5.7 ps SS; 0 endpoints miss setup
views-05,eff94fe,hand-off views of the final layout,,,,,,,,make views beside signoff-14 from 14:55 to 15:03: every view written; the pin table unchanged; clk insertion 336 to 615 ps SS and 207 to 364 ps FF; clk to out_valid 705 and 701 ps SS; reference registers u_input.g_ll_bin[12].bin_count[8] (func and capture) and u_apb.depth_thresh[15] (shift) for clk and u_apb.config_transfer_q[46] for apb_pclk
signoff-14,eff94fe,sign-off of closure pass 7's layout,5.7,0,3.4,,0,19634,141296,make signoff SIGNOFF_FLAGS=--record 14:29 to 15:31 with eco-13 and eco_setup-07: SIGNOFF FAIL with 27 passed and clocks failed (port skew g_lane[2].u_lane.g_half[5].half_word[3] 70.7 ps after the mean at SS against 62.5; clock slew 61.3 ps at TT on u_huf_build.count_store[158] with 12 of 23665 pins over in each mode); IR 1.75% VDD and 1.66% VSS; 80.2 mW; wire 769460 um; own checks: floorplan 99 of 100 with utilization failed (58.79% against 51 to 58%) and lit_buf1 pins passed (7 west 362 east); SLVT 8060 of 141296; 5596 scan bits; four-state check passes; make exits 2
ctsprobe-01,working tree of 530bdf4 with the new tree-stage steps,tree and completion steps without repair,,,,,,,,session probe in openroad at SS on place-21 (the procedure of scripts/tree_probe.tcl from an uncommitted script; its long-leaf split cut at the median count): the tree alone put u_input's copy gate (1210 flops) at -110.4 ps from the mean of all 23433 flops (559.4 ps) with 16 more gates -52 to -112 ps and 22 lane half-word and histogram-bin gates +54 to +83 ps; the steps of 530bdf4 left the port registers -41.3 to +56.7 ps from the mean of all flops after 118 early-port buffers and the new steps -43.4 to +40.7 ps with 2; FF hold before repair on the new steps' tree: 18166 endpoints under 15 ps (12377 of them scan inputs; 8481 at 12.5 to 15 ps; summed shortfall 179 ns against 225 ns on the old steps' tree); on cts-16's database the register tree's flops read up to 685.6 ps against a mean of 562.5 ps
ctsprobe-02,cef53d2,tree and completion steps without repair,,,,,,,,scripts/tree_probe.tcl at SS on place-21 with the steps of 530bdf4 and of 1c8b897: port registers -41.3 to +56.7 ps and -43.5 to +40.6 ps from the mean of all flops (567.0 and 572.3 ps); worst hold before repair -173.5 and -142.5 ps SS; FF hold histogram: 17764 and 18174 endpoints under 15 ps (12343 and 12369 scan inputs; 8577 and 8488 at 12.5 to 15 ps)
areaprobe-01,cef53d2,cell area by kind,,,,,,,,scripts/area_probe.tcl on the final layout of closure pass 7 (signoff-14): macros 9363.2 um2; hold buffers 29489 cells and 2149.7 um2 (4.33% of the 49693.5 um2 core); clock tree 2961 cells and 489.9 um2; taps 218.9 um2; other cells 16993.9 um2; all but fill 58.79% of the core
cts-17,493a15e before its hold-margin change,clock tree and repair,0.0,0,-51.0,,,19013,132924,closure pass 8 from place-21 with memory taps and gated-subtree balancing at HOLD_SLACK_MARGIN 15: 50 gate delay buffers and 24 gate branches; 15 port branches and 6 early-port buffers; port registers -44.2 to +39.4 ps from their mean; repair found 18185 hold endpoints and left hold -62.0 ps SS and -51.0 ps FF (RSZ-0064 at u_cost.u_fse.g_table[0].g_bank[1].state_bank[115] SI) at +5.7% area and 57.10% utilization; stopped in global route to take the hold margin to 12 ps
cts-18,1c8b897,clock tree and repair,0.0,0,6.2,,,18560,126705,closure pass 8 at HOLD_SLACK_MARGIN 12: memory taps on 13 macros; 2 long leaves split; 50 gate delay buffers and 24 gate branches; 15 port branches and 6 early-port buffers with the port registers -44.2 to +39.4 ps from their mean (572.2 ps); repair found 8937 hold endpoints and put in 3754 hold buffers; hold +22.9 ps SS and +6.2 ps FF; setup met; 56.19% utilization; 17:25 to 17:41
grt-16,1c8b897,global route and repair,0.0,0,11.8,0,,18625,127431,closure pass 8; no overflow (21.84% of the resource; 967706 um of global wire); repair found 558 hold endpoints and put in 483 hold buffers; hold +22.7 ps SS and +11.8 ps FF on estimates; setup met at SS and FF; 56.32% utilization; 17:41 to 18:07
route-13,1c8b897,hold hook and detailed route,0.0,0,12.0,,0,18625,127432,closure pass 8; drt_pre.tcl at a 12 ps margin: 1 BUFx2 RVT buffer in 1 round (hold +22.7 ps SS and +12.0 ps FF on estimates; setup +17.7 ps SS unchanged); detailed route 31695 then 2818 then 1522 then 26 then 3 then 3 then 2 then 0 violations; stage 1 h 34 min at a 44.2 GB peak; 18:07 to 19:35
finish-11,1c8b897,finish and GDS,,,,,,18625,127432,closure pass 8: finished layout and GDS at 19:42
eco-14,cef53d2,ECO of the closing run (stopped),-17.6,-36.0,3.3,,,,127432,first make signoff SIGNOFF_FLAGS=--record from finish-11 at 19:36: extracted setup -17.6 ps SS (TNS -36.0) and hold +0.2 ps FF in func and capture; late-port step 0 branches with the port registers' mean at 519.1 ps; 8 hold swaps took hold to +3.3 ps FF; no hold buffer; its slew repair found 1 slew violation and put in 1 buffer (wire21631) which legalization moved 0.2 um; 3 nets to route again; its detailed route was killed by the kernel's out-of-memory killer at 43.4 GB some 16 min in (a clean-clone CI dry run ran beside it); make signoff ended with the ECO failed at 20:14
eco-15,cef53d2,ECO of the closing run (stopped on DRT-1231),-17.6,-36.0,3.3,,,,127432,second make signoff SIGNOFF_FLAGS=--record from finish-11 at 20:19 alone on the machine: the same extraction; slew buffer and 8 hold swaps as eco-14; the whole-block detailed route went 1237 then 1130 violations and stopped at about 21:25 on DRT-1231 (u_input.g_ll_bin[33].bin_count[9] SE has no access point); make signoff named scan_enable_0_1003_net for the next start
eco-16,cef53d2,ECO of the closing run (stopped on DRT-1231),-17.6,-36.0,3.3,,,,127432,second start within that make signoff from 21:25: the same swaps and slew buffer; detailed route 1237 then 1163 violations at a 44.0 GB peak and stopped at about 22:34 on DRT-1231 at three pins (u_input.g_lit_queue[0].entry_data[71] D; u_seq_enc.u_ncount.symbol[1] SI; u_out.skid_data[113] SE); make signoff named _003697_ and net9326 and scan_enable_0_990_net
eco-17,cef53d2,ECO of the closing run (stopped),,,,,,,127432,third start within that make signoff from 22:34: stopped at 22:49 in its detailed route's pin access to land the session's records; the sign-off command did not run on closure pass 8's layout
