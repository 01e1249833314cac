run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
r01_synthesis,synthesis,,,,,,827000,140394,area script with -noabc and no adder map; speed script 84093 cells; stock 72088 cells
r02_gpl_timing_driven,global placement,,,,,,,140394,stopped after 18 minutes in the placer's repair of unbuffered nets
r03_place,placement,0.019,0.000,0.072,,,2966423,113645,non-timing-driven placement; fanout split; repair_timing on the worst endpoint only (-0.922 before)
r04_place,placement,-0.420,-7.3,0.070,,,2933698,106607,new rsqrt path -3.532 before repair; worst endpoint only repaired
r05_place,placement,-0.050,-0.1,0.068,,,2935995,107339,repair_timing on every violating endpoint (-0.661 before)
r06_place,placement,-0.139,-0.6,0.073,,,2934557,107617,supplies of repair cells connected; scan_out tie buffers removed (-2.331 before repair)
r07_place,placement,0.016,0.000,0.071,,,2847056,93626,three lanes and smaller tracker and operand buffer (-1.360 before repair); make ci in a fresh copy took 8 minutes
r08_cts,clock tree,-0.013,0.000,0.103,,,2854599,97998,own core_clk tree below the root gate at the centre; insertion 3.35 ns and skew 0.58 ns with placement estimates (cap 3.0 ns missed); cells counted without taps
r09_grt,global route,-7.861,-793.9,0.045,509,,2854599,97998,reserve 0.3/0.2/0.1/0.1 and ten passes; 199 gcells over capacity at SRAM edges and 136 at the lanes; repair on global-route parasitics stalled and was left to the ECO stage
r09_route,detailed route,,,,509,71295,2854599,97998,stopped after two passes for the deadline (98604 after the first); no antenna or timing repair; 5.40 m of wire and 764114 vias; 32 min on 8 threads
r10_final,final,,,,509,71295,2854599,97998,"fill, GDS and SPEF on the r09 database; core_clk 4.221 ns insertion and 0.980 ns skew at ss (fails), 1.520 and 0.366 at ff"
r11_place,placement,-0.086,-0.1,0.070,,,2847285,93626,make ci in a fresh clone at commit 7626945 (bus-side snapshot after hclk reset); within 5% of the core_clk period
r12_place,placement,-0.034,-0.1,0.075,,,2860708,93087,capture registers at their SRAM pins with drive-4 flops; target density 0.35; met3/met2 wire estimate; Cholesky recurrence one cycle shorter; die 2350.1 x 2556.8 um
r12_grt_probes,global route,-3.158,-357.2,,233,,,,trials on placements without a clock tree; see r12_placement_for_routing.rst
r13_cts,clock tree,-0.074,-0.1,0.101,,,2867862,,r08 tree on the r12 placement; core_clk 2.939 to 3.629 ns (skew 0.690) at placement estimates; a variant with level-2 groups of 8 gave skew 0.823 and was dropped
r14_route,detailed route,-0.355,-6.9,0.047,249,0,2894672,,repair on global-route parasitics with -allow_congestion (the first attempt stalled 12 min in incremental routing); 7333 diodes; 0 router violations after 13 passes in 45 min; 186 antenna nets left
r15_eco,eco,-0.902,-17.5,0.064,,,,,extracted r14 route; repairs and hclk/rx_clk delay buffers done in memory; router stopped on its own wires (DRT-1010) and the run was stopped in its tenth attempt; not in the final chain
r16_signoff,sign-off,-0.904,-18.0,-1.896,,0,742206,93133,whole sign-off on the final stage of r14; DRC LVS IR gatesim equiv pass; open slack electrical antenna clocks; core_clk 4.225 ns insertion and 0.911 ns skew at ss
r17_signoff,sign-off,-0.904,-18.0,-1.896,,0,742206,93133,second whole run on the r16 files with the trimmed pending list and the record: SIGNOFF OPEN (26 passed; open antenna slack clocks electrical)
r18_cts,clock tree,0.001,0.0,0.102,,,2881915,,splits of 4 4 8 with one clkbuf_16 per part and leaves of 14; delay cells balance ungated hclk and rx_clk to the gated mean; core_clk 2.61 to 3.22 ns at placement estimates; five other designs measured first
r18_route,detailed route,-0.623,-14.1,0.027,215,0,2908111,,13 passes to 0 violations in 43 min then four antenna rounds in the session (166 18 5 1 nets) in 1 h 56 min leaving 2 met1 shorts; a fresh session routing the two nets again cleared them (0 violations and 1 antenna net); core_clk 2.865 to 3.581 ns at ss
r19_signoff,sign-off,-1.044,,-0.551,,0,755645,93133,whole sign-off on the r18 route before its antenna rounds: SIGNOFF FAIL only for a pending row with nothing under it (clocks now pass: 117 ps clock-pin slew at tt and port registers 0.454 ns from their mean); open antenna (166) slack electrical
r20_eco,eco,-0.902,-17.5,0.064,,,,,on the r14 route: extraction rewrites every wire and the router misreads 450 nets as slanted (DRT-1010); wires copied and restored around extraction; the router then stopped on a pin without an access point (DRT-1231); not in the chain
r21_signoff,sign-off,-1.017,-29.6,-0.551,,0,,93133,whole sign-off on the r18 route after its antenna rounds and the two shorted nets routed again (0 router violations); open antenna (1 net) slack electrical; clocks pass; core_clk 2.865 to 3.583 ns at ss; scan shift and clock stop on the netlist pass
r23_placement_regions,global route,-0.453,-4.4,0.069,303,,2954544,,inclusive regions pulling u_substitution towards u_sym and the links to the east pins (4 threads); wire length +19.5% and overflow 303 against r18 272; setup after repair -0.453 against -0.109 ns; not adopted
r24_eco,eco,-0.006,,0.050,,332,,,ECO on the r18 route with every net whose pins changed routed again: pin swaps no longer break connectivity and the route reached 0 violations in 1 h 53 min; antenna repair at 5 iterations and margin 30 put 746 diodes on 36 nets and the next route stalled at 332 violations; stopped; slack is the estimate after repair
r25_eco_antennas,eco,-0.058,-0.1,0.052,,0,,,ECO on r18 detailed route before its antenna rounds: antenna repair (440 diodes) ahead of timing repair and one route for both (0 violations in 41 min); a later antenna repair at 5 iterations put 687 diodes on 43 nets; 9 nets over the ratio left; slack is the estimate after repair
r26_signoff,sign-off,-2.485,-149.3,-0.556,,0,,93133,SIGNOFF FAIL; DRC clean; whole sign-off on the r25 ECO database: 27 nets of repair buffers unrouted (parasitics routing and LVS fail on them) (incremental global routing opened after the repairs) and 5.151 ns slew at diodes added after the last slew repair; slew pins over at ss 1004 (r21 4755); capacitance 29; antenna 9 nets; scan shift and clock stop on the netlist pass
r22_whole_run,whole run,,,,215,2,,,make signoff from a clean clone of 6a327b2: synthesis to clock tree 12 min identical to r12/r18; routing stage 4 h 03 min ended with the same 2 met1 shorts as r18 after its clearing rounds; ECO restarted twice with corrected scripts (6d93066 and f5dcc46); not one piece
r27_eco,eco,-0.014,0.0,0.052,,0,,,ECO as committed in 6dc718d on r18 detailed route: antenna repair first (440 diodes) and 20% slew margin (3041 resized 314 buffers 9298 nets rerouted); route 42 min to 0; 171 antenna nets then 568 diodes and a second route of 42 min; 19 antenna nets and no unrouted net left
r28_signoff,sign-off,-4.98,-410.7,-0.549,,0,,93133,SIGNOFF FAIL (record) with DRC clean; whole sign-off on the r27 ECO database: parasitics routing and LVS pass (no open); slew 1482 pins worst 6.801 ns; capacitance 167 worst 1059 fF on an 11-pin net spanning 330 um; antenna 19 nets; cause of the long nets not found
r29_eco,eco,,,,,110,,,ECO of edb3171 on r18 detailed route (global routes of touched nets without congestion iterations): 2511 nets rerouted; first route 24 min to 0; 50 antenna nets then 197 diodes; second route stalled at 110-121 violations after 42 iterations (2 h 40 min) and was stopped; no database
r30_whole_run,whole run,,,,272,,,,make signoff from a clean clone of edb3171: synthesis to clock tree 12 min; routing stage 56 min to 0 violations (first clean routing stage); ECO second route followed r29 exactly and was stopped at iteration 27; not complete
r32_eco_antenna_session,eco,,,,,0,,,edb3171 ECO on r18 detailed route to the first route (20 min at 14 threads; 0 nets over 400 um beyond their pins) then the antenna repair and second route in fresh sessions: 197 diodes routed to 0 in 16 min; 5 antenna nets left; jumper-only repair made no change
r33_signoff,sign-off,-3.709,-151.4,-0.542,,0,,93133,SIGNOFF FAIL (record) with DRC LVS routing parasitics clean; whole sign-off on r32's functional round; slew 905 pins worst 4.895 ns at diodes; capacitance 45 worst 266.6 fF; antenna 5; repairs timed new and changed nets on wire-load models (EST-0027)
r36_eco_parasitics,eco,,,,,,,,trial on r18 detailed route: estimate_parasitics -placement before reading the extracted parasitics so that changed nets get estimates; repair_design stopped with EST-0104 inconsistent parasitics state
r34_eco_shift,eco,,,0.052,,0,,,shift round with bf24e9f scripts from r32's functional result: 101 resized 19 buffers 14 hold buffers; 393 nets rerouted in 16 min to 0; 56 diodes routed in a session of its own in 3 min; 0 detours; 2 antenna nets
r35_signoff,sign-off,-3.209,-154.5,0.048,,0,,93133,SIGNOFF FAIL (record) with DRC LVS routing parasitics clean; whole sign-off on r34's shift round: every hold and removal met (worst +0.048 ns shift ff); slew 472 pins worst 5.906 ns; capacitance 12 worst 322.6 fF; antenna 2; scan shift passes
r38_eco_estimates,eco,-2.339,-169.9,0.052,,0,,,trial on r18 route: placement estimates for new and changed nets then extraction read over them (dd08124); own timing on fresh extraction before the antenna stage against -3.698 TNS -157.7 for r32; slew 696 pins cap 16; 4 nets 400 to 652 um beyond their pins
r39_eco_detour_session,eco,,,,,,,,trial: detoured nets' wires removed in the antenna stage's fresh session; router stopped with DRT-1231 on an untouched RESET_B pin
r40_eco_reroute,eco,,,,,,,,trial of 8e3e865 on r18 route; stopped as a duplicate of r37's ECO (same route and scripts)
r41_eco_antenna,eco,,,,,0,,,antenna stage on r38's route: 0 router violations; 7 antenna nets; 2 detours over 400 um; stage fails its reach check
r42_eco_no_setup_repair,eco,-2.493,-101.0,0.052,,,,,trial: r38's functional round without repair_timing -setup; own timing on fresh extraction; 45 nets gained over 20 fF of wire (_01669_ 22.3 to 187.8 fF) although their pins stayed
r37_whole_run,whole,-3.208,-154.5,0.048,,0,760623,93133,make signoff in a clean clone; 9d9605b to the route then resumed at f60972e for the ECO after the placement-estimate ECO failed its antenna stage on two detours; route 0 violations; ECO rounds repeat r32 and r34; 2 h 59 min without the stopped attempt
r37_signoff,sign-off,-3.208,-154.5,0.048,,0,760623,93133,SIGNOFF FAIL (record against r21; re-recorded with --only slack --record) with DRC LVS routing parasitics clean; lock not applicable in the clone; slew 459 pins worst 5.905 ns; capacitance 12 worst 322.6 fF; antenna 2; scan shift and clock stop on the final netlist pass; clock report fails core_clk 3.586 ns and 0.720 ns
r43_whole_run,whole run,,,,,,,,make signoff in a clean clone of e3e7dd7 stopped by hand in placement after 5 min to take the r46 change; not a result
r44_eco_guides,eco,-1.810,-71.6,0.052,,0,,,trial on r37's route (e3e7dd7): touched nets given back the guides they had just before the ECO's global route; 2162 of 2511 nets in old guides; route 0 violations; own timing on fresh extraction before the antenna stage; worst path through a clkbuf_1 added on wire-load models (230 fF 4.2 ns); 802 slew pins 39 capacitance
r45_eco_guides_snapshot,eco,,,,,0,,,trial: guides and wire lengths taken before any edit; 2113 of 2511 nets in old guides; route 0 violations; 12 nets grew over 100 um to twice their length; session stopped with a Tcl error before writing its database because its script was edited while it ran
r46_eco_estimates_guides,eco,-0.926,-27.5,0.053,,0,,,trial of c1e0a46 on r37's route: placement estimates for changed nets and a buffer's net given its parent's guides; 2028 of 2414 nets in old guides; 579 slew pins 5 capacitance; 3 detours on its route; its antenna stage's second round stopped the router (DRT-0206)
r47_whole_run,whole run,,,,,,,,make signoff in a clean clone of c1e0a46 stopped by hand in its routing stage since its ECO would repeat r46; not a result
r48_eco_patches,eco,-0.322,-4.0,0.052,,0,,,trial of 8d42287 on r37's route: pins moved off their net's old guides joined by one-gcell patches; 2374 of 2414 nets in old guides (346 patched); 0 nets grew; 0 guides over 400 um; 605 slew pins 1 capacitance; route 20 min 30 s at 6 threads
r50_eco_antenna_rounds,eco,,,,,0,,,trial of 8d42287's antenna stage on r46's route: 9 nets over the ratio after round 1; round 2 removed their diodes and wires and rerouted them (0 violations); round 3 left 3; failed its reach check (1 detour) as r46's route must; only 5 of the 9 nets taken in round 2 (fault in the name list; fixed after 8d42287)
r49_whole_run,whole run,-0.338,-4.152,0.048,215,0,760945,93133,make signoff in a clean clone of 8d42287; ECO rounds route touched nets in their own guides (2374 of 2414 in the functional round; 0 nets grew); resumed twice in the functional antenna stage (c5604f8 then 01fedc9; diode name gaps); route 0 violations; 3 h 27 min without the stopped attempts
r49_signoff,sign-off,-0.338,-4.152,0.048,,0,760945,93133,SIGNOFF FAIL (record against r37; re-recorded with --only slack --record) with DRC LVS routing parasitics clean; open slack (33 endpoints) electrical (353 slew pins at ss worst 1.877 ns at u_band0 wmask0; 1 capacitance excess u_col1 dout1[1]) antenna (2 nets at SRAM inputs); own checks pass; clock report fails core_clk 3.588 ns and 0.720 ns
r51_whole_run,whole run,,,,,,,,make signoff in a clean clone of de9b014 stopped by hand in its routing stage to free the cores for trials r53 and r54 and release run r52; not a result
r53_eco_margins,eco,-0.264,-1.7,0.063,,0,,,trial of 8f03c21 on r49's route (6 threads): tie per load (15 ties to 346); SRAM pin buffers (u_col1 dout1[1]; u_band0 csb0 web0; u_sym csb1); repair margins slew/cap 20% setup 0.3 ns; estimate +0.290 ns; 9425 nets rerouted (0 violations in 37 min); 118 slew pins at ss; antenna rounds 4 3 3 nets; FAIL on 2 detours (repeater nets in their parent's guide tree)
r54_eco_split_nets,eco,,,,,,,,trial of 7ad459c's first form on r49's route (8 threads): split nets with far-reaching old guides on new global routes; 747 such nets; 18 guides over 400 um beyond their pins; stopped before detailed routing
r52_whole_run,whole run,,,,,19,,,make signoff in a clean clone of 8f03c21 (route stage as r49); functional ECO round tried in four forms and the run stopped: 8f03c21 (trial r53 failed its reach check) 7ad459c (DRT-0229 on clipped guides) 685cd65 (strips for 999 split nets: 3492 violations after 10 passes) 8253b1d (strips over 400 um: 713 after 13) f04e0df (no slew margins: 19 shorts left after 64 passes; strips across u_col1's SRAM); no final database; flow returned to r49's ECO
r55_whole_run,whole run,-0.338,-4.152,0.048,215,0,760945,93133,make signoff in a clean clone of 31cd3ba (r49's scripts) in one uninterrupted command (23:04 to 02:14; 3 h 10 min); every figure equals r49's; SIGNOFF OPEN (record passes); own checks pass; clock report fails core_clk 3.588 ns and 0.720 ns
r56_whole_run,whole run,,,,,,,,make signoff in a clean clone of 4360b82 (repairs inside incremental global routing); stopped by hand in its clock-tree stage when trial r57 stopped on GRT-0232; not a result
r57_route_repairs,global route,-0.325,-4.4,0.027,215,,,,trial of the routing stage on r49's clock-tree database (4 threads; ROUTE_STOP=global): 4360b82 stopped on GRT-0232; 0ad5e82 (repairs before incremental routing; 20% slew/cap margins: 730 buffers; 5336 diodes) -0.101 ns before the diodes and -0.325 ns after; repair after the diodes stopped on EST-0104
r58_whole_run,whole run,-0.698,-9.3,0.042,215,,,,make signoff in a clean clone of 0ad5e82: ties 15 to 287; 3 SRAM pin buffers; cts -0.163 ns; global route -1.976 ns; -0.091 ns before and -0.698 ns after 4817 diodes; stopped by EST-0104 in the routing stage at 23:53
r59_whole_run,whole run,,,,,,,,make signoff in a clean clone of f54b756 (no repair after the diodes); stopped by hand at 00:21 in its routing stage for r61; not a result
r60_route_repairs,global route,-0.046,-0.1,0.042,215,,,,trial of f54b756's routing stage with a placement then global-route estimate and repairs after the diodes on r58's clock-tree database (2 threads; ROUTE_STOP=global): -0.698 ns after the diodes; -0.250 ns after slew repair (29 buffers); -0.046 ns after setup repair (0.2 ns margin)
r61_whole_run,whole run,-0.259,-1.752,0.049,215,0,781214,93133,make signoff in a clean clone of 8350f53 in one uninterrupted command (00:21 to 03:11; 2 h 50 min); before ECO -0.538 ns; functional ECO routed 228 nets; antenna rounds 2 1 0 nets; 2 slew pins at 1.014 ns; 0 capacitance excesses; 0 antenna nets; SIGNOFF FAIL on a pending antenna row with nothing under it and the record's cell area; own checks pass; clock report fails core_clk 3.578 ns and 0.728 ns
r61_record,sign-off,-0.259,-1.752,0.049,,0,781214,93133,signoff run --record on r61 layout from the project checkout with the renewed pending list (8 jobs; 03:16 to 03:46): SIGNOFF OPEN 27 passed; open slack (18 endpoints) electrical (2 slew pins at 1.014 ns); antenna 0 nets; lock passes; runs/signoff.csv renewed from r61
r62_eco_margins,eco,-0.189,-0.2,0.053,,0,,,trial on r61 route (6 threads): functional ECO round with 10% slew/cap margins and 0.2 ns setup margin; 873 nets rerouted (0 violations); estimate +0.216 ns; own STA before the antenna stage -0.189 ns with no slew or capacitance pin over (r61 same point -0.251 ns; 12 pins); antenna rounds 3 3 0 nets; 0 detours; not in the flow
r63_whole_run,final stage,-0.593,-4.6,0.087,244,0,,95064,make signoff of the changed crossings (cf0ebe8; restarted once at 17:34); figures are the extracted route before the ECO; routing 0 violations; functional ECO round stopped twice on DRT-1231 at a RESET_B pin (with and without margins); with the 191 reset nets routed again it routed 1143 nets to 0 violations (estimate +0.182 ns before routing); antenna stage stopped on DRT-1231 and its same-session fallback stalled at 246 violations; resumed from the antenna stage with the reset wires removed ahead of every ECO route (1667536); see the record for how far it got
r63_eco_trials,eco,,,,,,,,trials on a copy of r63's functional round before its route (6 and 8 threads): pin_access first and -min_access_points 6 stop on the same DRT-1231; -no_pin_access stops on an assertion; removing one flop's nets reaches 40% and stops on two other RESET_B pins; removing all 178 reset nets' wires passes (125 violations at iteration 10 when stopped)
r63_subset,sign-off groups,-0.127,-0.157,,,0,,95064,signoff run --only slack electrical antenna corners crossings on r63 final database from the project checkout (12 jobs): setup -0.127 ns at 2 endpoints; 5 slew pins at ss up to 1.388 ns (rx_clk input net with an antenna diode); 1 antenna net (u_sym din0[0]); crossings and corners pass; whole sign-off not run
r63_antenna_buffer_trial,eco,,,,,0,,,trial outside the flow (6 threads) of the antenna stage's buffer round on r63's shift-round result: 1 SRAM pin (u_sym din0[0]) buffered 12 um from the pin; 0 routing violations and 0 nets over the antenna ratio
seed2_mutants,sign-off groups,,,,,,,,signoff run --only mutants --seed 2 on cb7c501 (6 jobs): 27 of 30 and 15 of 20 caught with 8 survivors; two now caught by new testbench steps and two proved equivalent (verification notes)
r65_pin_trial,eco,0.005,0.0,0.084,,0,,,trial outside the flow (6 threads) of flow/eco_pins.tcl on r65's functional-round database: 3 SRAM pins over 0.9 ns (1.208 0.931 0.916 ns) buffered; 118 diodes removed; 2 repeaters; 0 routing violations and 0 antenna nets after one diode round; own STA with its extraction: setup +0.005 ns hold +0.084 ns and no slew pin
r65_whole_run,sign-off,0.0005,0.0,0.044,244,0,807820,95169,make signoff at f8f4c74 from the clock tree on in a copy of r63's build (placement and earlier unchanged); clkbuf_8 at the hclk and rx_clk ports; route 0 violations after 15 iterations; functional round -0.474 ns before and 1067 nets rerouted; antenna buffer on u_sym din0[12]; pin stage 3 SRAM pins; sign-off FAIL with the old pending list: slack and electrical pass every item; clocks 1 pin 241.7 ps at tt; die area 6045705 um2 over 6010000; routing rule check killed for memory beside the record run
r65_record,sign-off,0.0005,0.0,0.044,,0,807820,95169,signoff run --record on r65's layout from the project's checkout (6 jobs) beside the make's own; renewed runs/signoff.csv; SIGNOFF FAIL with the old pending list (slack electrical clocks goals); routing drc lvs antenna crossings gatesim equiv pass
r65_groups,sign-off groups,0.0005,,,,,,,signoff run --only clocks electrical slack with the present pending list on r65's layout (4 jobs): electrical PASS slack PASS clocks OPEN
r67_whole_run,sign-off,-0.005148,-0.005148,0.062376,243,0,805489,95169,make signoff at 8eecad4 from the floorplan on in a copy of r65's build (synthesis unchanged); core sized for 46.5% utilization (die 2344.2 x 2551.4 um); enable flops as sedfxtp on the chains (7394 scan flops); no register on an inner hclk or rx_clk tree net; route 0 violations after 21 iterations; functional round -0.477 ns before and 1140 nets rerouted; 3 antenna buffers on u_sym; pin stage 1 SRAM pin; make's own sign-off step stopped at its start and replaced by the record run
r67_record,sign-off,-0.005148,-0.005148,0.062376,,0,805489,95169,signoff run --record on r67's layout from the project's checkout (10 jobs) with the pending list of 9a00731; renewed runs/signoff.csv; SIGNOFF FAIL in slack (1 endpoint at ss) and electrical (4 slew pins at 1.045 ns on one o2111ai_4 net); clocks goals drc lvs routing antenna crossings gatesim equiv pass; own checks pass; clock report misses core_clk caps (3.550 and 0.738 ns at ss)
r67_groups,sign-off groups,-0.005148,,,,,,,signoff run --only slack electrical with the present pending list on r67's layout (6 jobs): slack OPEN electrical OPEN
r68_groups,sign-off groups,0.064571,,,,,,,signoff run --only slack electrical on r68's layout with the pending list of 6d81dbb (6 jobs): every item passes; both groups fail only on their pending rows (nothing fails under them); rows removed at 0e550e8
r68_eco_run,sign-off,0.064571,0.0,0.063001,,0,805551,95169,"r67's layout through the new net ECO stage (6d81dbb) in a copy of r67's clone, then final stage and views; 4 signal nets buffered beside their drivers, engine_clk_tree_3_3_14 twinned, 2 core_clk leaves clkbuf_16 to clkbuf_8; route 0 violations, 0 antenna nets, 0 detours; two earlier attempts failed (met2 short after antenna repair) or were stopped (detours)"
r68_record,sign-off,0.064571,0.0,0.063001,,0,805551,95169,signoff run --record on r68's layout from the project's checkout (10 jobs) with the pending list of 0e550e8; SIGNOFF PASS (29 passed); renewed runs/signoff.csv; own checks pass; clock report misses core_clk caps (3.506 and 0.672 ns at ss)
