run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,start_utilization,record,note
placement_first,4a66830,detailed placement,63.1,0.0,-4.1,-,-,7369.7,0.510,placement_first.rst,ideal clocks and not routed
equivalence_open_x,4a66830,global placement,-,-,-,-,-,-,0.510,equivalence_open_values.rst,equivalence with every x taken as a fixed value gave no answer
equivalence_open_values,4a66830,global placement,-,-,-,-,-,-,0.510,equivalence_open_values.rst,equivalent
checks_spoilt_inputs,4a66830,global placement,-,-,-,-,-,-,0.510,checks_spoilt_inputs.rst,every check failed its spoilt input
placement_6798942,6798942,detailed placement,70.5,0.0,-6.8,-,-,7310.3,0.510,-,ideal clocks and not routed with layout CI checks passed and equivalent
congestion_first,6798942,global route,-,-,-,0,-,7310.3,0.510,congestion_first.rst,565 edges over the adjusted capacity and none over the full
lanes2_synthesis,b6404e3,synthesis,-,-,-,-,-,5928.6,-,remainder_lanes.rst,-
lanes4_synthesis,b6404e3,synthesis,-,-,-,-,-,6195.7,-,remainder_lanes.rst,-
lanes6_synthesis,b6404e3,synthesis,-,-,-,-,-,6525.0,-,remainder_lanes.rst,-
lanes6_placement,95515f5,detailed placement,71.65,0.0,-4.97,-,-,7656.2,0.510,remainder_lanes.rst,-
clock_tree_hung,362e615,clock tree,19.0,0.0,5.5,-,-,8079.7,0.510,clock_tree_first.rst,macro clock pins hung on own buffers after the tree and 4318 hold buffers with estimated wires
clock_tree_builder,e5047d6,clock tree,22.8,0.0,6.3,-,-,7973.8,0.510,clock_tree_first.rst,macro clock pins balanced by the tree builder and 2406 hold buffers with estimated wires
route_first_global,e5047d6,global route,10.1,0.0,8.2,0,-,8117.5,0.510,route_first.rst,721 edges over the adjusted capacity and none over the full
route_first,e5047d6,detailed route,18.1,0.0,8.7,0,6,8117.5,0.510,route_first.rst,extracted; six M4 spacing markers where the tile macro rows abut and no ECO needed
route_row_gap,e5047d6,detailed route,-,-,-,0,0,-,0.510,route_first.rst,scratch floorplan with the lower tile row 0.096 um lower; not committed
signoff_first,e5047d6,sign-off,28.1,0.0,6.9,0,6,8117.5,0.510,signoff_first.rst,whole run failed on crossings and routing and power and ir and drc and parasitics and record
signoff_fixes,88a2882,sign-off of drc parasitics routing,-,-,-,0,6,-,0.510,signoff_first.rst,no drc marker beyond stock and every net extracted after the stack rows and the renaming
ir_first,88a2882,sign-off of power and ir,-,-,-,-,-,-,0.510,ir_first.rst,2.83% drop at the snapshot pins and the record store at most 1.6%
route_b09e440,b09e440,detailed route,31.8,0.0,9.4,0,6,8117.3,0.510,signoff_second.rst,extracted; 248 edges over the adjusted capacity at global route and 2622 hold buffers at the tree
signoff_second,b09e440,sign-off,43.0,0.0,9.3,0,6,8117.3,0.510,signoff_second.rst,whole run OPEN on the router markers alone with 1.60% drop and no drc marker beyond stock
flow_checks_spoilt,b09e440,layout checks,-,-,-,-,-,-,0.510,flow_checks_spoilt.rst,every check of the layout stages failed its spoilt input
route_29ef679,29ef679,detailed route,33.9,0.0,9.0,0,0,8142.3,0.510,signoff_third.rst,tile rows 0.096 um apart; no router marker
signoff_third,29ef679,sign-off,46.0,0.0,8.3,0,0,8142.3,0.510,signoff_third.rst,every layout check passed; function checks failed on the new sustained-rate check of the workload run
signoff_base_pass,570f19c,sign-off,51.3,0.0,8.7,0,0,8202.6,0.513,signoff_base_pass.rst,SIGNOFF PASS with the CU element folding; own checks passed on the routed netlist
final_first,6133193,sign-off,31.7,0.0,-0.0,0,0,8510.3,0.540,final_first.rst,final revision on the base floorplan; only hold at FF on one input port missed by 0.3 fs
signoff_final_6e0c249,6e0c249,sign-off,31.7,0.0,4.6,0,0,8510.3,0.540,signoff_final_pass.rst,SIGNOFF PASS after the listed hold buffer; one mutant survived in the level unit's threshold compare
signoff_final_6aaeadb,6aaeadb,sign-off,31.7,0.0,4.6,0,0,8510.3,0.540,signoff_final_pass.rst,SIGNOFF PASS; the same mutant survived since the added group read its bit wrongly
signoff_final_pass,1db4a4e,sign-off,31.7,0.0,4.6,0,0,8510.3,0.540,signoff_final_pass.rst,SIGNOFF PASS with every mutant caught and every own check passing
faults,41ef0bd,sign-off faults,-,-,-,-,-,-,-,faults.rst,every planted fault failed its check: 4 of 4 in the base and 6 of 6 in the final revision; the frozen pin-order fault runs at a release only
throughput_final,fcd96d4,RTL simulation,-,-,-,-,-,-,-,throughput_final.rst,final workload with every range-extension tool on reaches 1800.2 M bins/s but takes 67586 cycles from first to last beat against 55287 allowed since each 4x4 block loses about three cycles in the merge
throughput_final_phases,4d42b0d,RTL simulation,-,-,-,-,-,-,-,throughput_final.rst,final workload in two phases with the base workload meeting the sustained rate (20359 cycles against 20361 allowed); and the range-extension phase measured with the bound waived (67586 against 55287 allowed) at 1800.2 M bins/s with the bench and coverage and mutants passing
release_repeatable,eddddec,GDS,40.2,0.0,8.9,-,-,8202.6,0.513,release_repeatable.rst,second build from synthesis gave the same bytes for GDS DEF database netlist SPEF and views
clock_skew_base_signoff,fcd96d4,sign-off of clocks slack electrical,51.3,0.0,8.7,-,-,-,0.513,clock_skew_final.rst,rebuilt base layout gave skew 36.6 ps and port-register offset 18.7 ps as signoff_base_pass
clock_skew_bound10_base,fcd96d4,detailed route,23.3,0.0,5.2,0,0,8207.8,0.513,clock_skew_final.rst,tree bound 10 ps; skew 28.7 ps at SS with 48 ps more insertion and 2545 hold buffers; not adopted
clock_skew_bound10_final,fcd96d4,detailed route,16.6,0.0,11.2,0,0,8607.0,0.540,clock_skew_final.rst,tree bound 10 ps; skew 31.6 ps at SS with 33 ps more insertion and 2693 hold buffers; not adopted
clock_skew_no_bufx4_final,fcd96d4,detailed route,16.2,0.0,8.8,0,0,8528.2,0.540,clock_skew_final.rst,no BUFx4 in the tree; skew 40.6 ps at SS and 2685 hold buffers; not adopted
clock_skew_both_final,fcd96d4,final database,45.3,0.0,10.9,0,0,8584.3,0.540,clock_skew_final.rst,tree bound 10 ps and no BUFx4; skew 32.1 ps at SS and 2548 hold buffers; not adopted
clock_skew_both_base,fcd96d4,final database,19.0,0.0,8.4,0,0,8324.2,0.513,clock_skew_final.rst,tree bound 10 ps and no BUFx4; skew 39.8 ps at SS and 3416 hold buffers; not adopted
clock_skew_ndr_final,fcd96d4,detailed route,17.0,0.0,7.9,0,0,8512.5,0.540,clock_skew_final.rst,double spacing on every clock net above the leaves; skew 55.3 ps at SS; not adopted
clock_skew_estimate_final,fcd96d4,detailed route,21.8,0.0,8.6,0,0,8499.3,0.540,clock_skew_final.rst,clock wire estimate from M3 and M4; the same tree and skew 51.8 ps as the unchanged flow; not adopted
timing_power_tables_base,fcd96d4,sign-off slack and power,51.3,-,8.7,-,-,8202.6,0.513,timing_power_tables.rst,worst paths and hold buffers by class; 51.4 mW with the macros at the specification's figures
timing_power_tables_final,fcd96d4,sign-off slack and power,31.7,-,4.6,-,-,8510.3,0.540,timing_power_tables.rst,worst paths and hold buffers by class; 51.6 mW with the macros at the specification's figures
final_record,73b33f0,sign-off,57.5,0.0,10.0,0,0,8584.3,0.540,final_record.rst,SIGNOFF PASS with figures recorded: final tree without BUFx4 at a 10 ps bound (skew 29.8 ps) and power 97.4 mW over the range-extension phase
release_base,3b81103,sign-off --release,51.3,0.0,8.7,0,0,8202.6,0.513,release.rst,SIGNOFF PASS under --release from a clean checkout; figures equal to signoff_base_pass; 4 of 4 faults caught; manifest equal
release_final,3b81103,sign-off --release,57.5,0.0,10.0,0,0,8584.3,0.540,release.rst,SIGNOFF PASS under --release from a clean checkout; figures equal to final_record; 7 of 7 faults caught; manifest equal
throughput_release11,269b9b0,simulation,-,-,-,-,-,-,-,throughput_release11.rst,merge skips and a 96-bin queue with the CU chunk FIFO; workload phase 2 of 4x4 blocks at 58378 of 58378 cycles (base) and 55281 of 55287 (final); 74441 and 67586 on release 1.0's RTL
placement_release11,269b9b0,detailed placement,69.05,0.0,-4.41,-,-,7979.6,0.5345,throughput_release11.rst,ideal clocks and not routed; four remainder lanes; worst path the merge's former loop at 69.1 ps
record_base_11,20e9fbb,sign-off --record,31.2,0.0,5.4,0,0,8625.3,0.5345,release11.rst,SIGNOFF PASS with figures recorded; four remainder lanes and the new merge; skew 53.9 ps; power 97.8 mW over both workload phases
record_final_11_first,20e9fbb,sign-off --record,-,-,-2.0,0,0,-,0.5524,release11.rst,stopped after the slack check failed hold at FF on three endpoints by up to 2.0 ps; fixed by five listed hold buffers
final_slack_11,afa64f0,sign-off --only slack,28.9,0.0,2.9,-,-,-,0.5524,release11.rst,slack check alone passes after the listed hold buffers
record_final_11,afa64f0,sign-off --record,28.9,0.0,2.9,0,0,8966.5,0.5524,release11.rst,SIGNOFF PASS with figures recorded; skew 32.4 ps; power 98.6 mW over the range-extension phase
release_base_11,d1d0e72,sign-off --release,31.2,0.0,5.4,0,0,8625.3,0.5345,release11.rst,SIGNOFF PASS under --release from a clean clone beside the lock; figures equal to record_base_11; 4 of 4 faults caught; release floorplan check and manifest pass
release_final_11,d1d0e72,sign-off --release,28.9,0.0,2.9,0,0,8966.5,0.5524,release11.rst,SIGNOFF PASS under --release from a clean clone beside the lock; figures equal to record_final_11; 7 of 7 faults caught; frozen floorplan and manifest pass
area_synthesis_trials,8fe4de6,synthesis,-,-,-,-,-,-,0.5137,area_release12.rst,uncommitted trials of synthesis effort and registers held inverted; 7517.0 -> 7224.7 um2 of scan-counted cells; writing the macros from the port register gave 0.4938 and was not taken
clock_trial_clone_gates,8fe4de6,detailed route,43.6,0.0,9.4,0,-,8270.4,0.5165,clock_release12.rst,uncommitted trial: clock gates copied by region; base skew at SS 46.6 ps on the flow's extracted database
clock_trial_no_bufx4,8fe4de6,detailed route,59.3,0.0,9.7,0,-,8355.7,0.5165,clock_release12.rst,uncommitted trial: as above with no BUFx4 and a 10 ps bound; base skew 40.4 ps; final 30.6 ps with setup +52.8
clock_trial_small_clusters,8fe4de6,detailed route,21.8,0.0,7.3,0,-,8542.0,0.5165,clock_release12.rst,uncommitted trial: clusters of 12 sinks within 12 um; skew 41.3 ps; not kept
slack_base_b,447c7d6,sign-off --only slack,58.5,0.0,2.9,-,-,8313.6,0.5137,hold_release12.rst,flow read hold +9.5 ps where sign-off read +2.9 ps at the coefficient port registers; led to the constraints being read after the wires
flow_final_c,b42baa3,detailed route,17.1,0.0,9.3,0,-,8801.5,0.5409,clock_release12.rst,final revision with the hold fix and no setup aim: Rice chain launched 40 ps late against its capture; led to the 30 ps setup aim
hold_eco_margin6,d1d0e72,sign-off --only slack,28.9,0.0,3.0,-,-,-,0.5524,hold_release12.rst,release 1.1's final database without its listed buffers through the changed report and ECO stages at a 6 ps margin: 775 hold buffers and PASS; a 0 ps margin failed at -1.99 ps
slack_base_d,b42baa3,sign-off --only slack,87.4,0.0,7.3,-,-,8307.8,0.5137,hold_release12.rst,base layout of the release flow; no ECO needed
slack_final_d,b42baa3,sign-off --only slack,67.3,0.0,9.9,-,-,8805.9,0.5409,hold_release12.rst,final layout of the release flow; no ECO needed
record_base_12a,acee7d0,sign-off --record,87.4,0.0,7.3,0,0,8307.8,0.5137,clock_release12.rst,SIGNOFF PASS (30 passed) with the final revision's tree in the base; power 98.8 mW against 97.8 in release 1.1; superseded
clock_power_trials,acee7d0,detailed route,67.6,0.0,9.4,0,-,8301.3,0.5137,clock_release12.rst,three base trees compared by clock power; BUFx4 with the 30 ps bound 4.18 mW against 4.95 for the 10 ps tree; taken for the base with the nonzero flags gated
record_base_12,936044c,sign-off --record --only size placement routing power slack,78.0,0.0,12.2,0,-,8332.2,0.5120,release12.rst,figures that moved written to runs/signoff.csv; power 96.96 mW
record_final_12,936044c,sign-off --record --only size placement routing power slack,87.2,0.0,9.6,0,-,8862.0,0.5383,release12.rst,figures that moved written to runs/signoff.csv; power 97.80 mW
release_base_12,e9e5bea,sign-off --release,78.0,0.0,12.2,0,0,8332.2,0.5120,release12.rst,SIGNOFF PASS under --release from a clean clone beside the lock (31 passed); record 19 of 19; 4 of 4 faults caught; skew 38.5 ps; power 97.0 mW; drop 1.64%; all own checks pass
release_final_12,e9e5bea,sign-off --release,87.2,0.0,9.6,0,0,8862.0,0.5383,release12.rst,SIGNOFF PASS under --release from a clean clone beside the lock (32 passed); record 19 of 19; 7 of 7 faults caught; skew 43.4 ps; power 97.8 mW; drop 1.67% (release 1.1: 1.64%); all own checks pass; not kept as the release
drop_base_12,d4c3722,sign-off --only power ir slack,83.1,0.0,11.2,-,-,-,0.5120,drop_release12.rst,static drop 1.48% on VDD (1.64% at e9e5bea) and 1.45% on VSS; 131 of 1122 clock drivers moved to the feed of their rail; power 97.02 mW
drop_final_12,d4c3722,sign-off --only power ir slack,84.4,0.0,8.2,-,-,-,0.5383,drop_release12.rst,static drop 1.44% on VDD (1.67% at e9e5bea) and 1.49% on VSS; 127 of 1178 clock drivers moved to the feed of their rail; power 97.79 mW
record_base_12b,df3c7dc,sign-off --record --only size placement routing power slack,83.1,0.0,11.2,0,-,8343.3,0.5120,release12.rst,figures that moved with the clock drivers at their feeds written to runs/signoff.csv; power 97.02 mW
record_final_12b,df3c7dc,sign-off --record --only size placement routing power slack,84.4,0.0,8.2,0,-,8817.1,0.5383,release12.rst,figures that moved with the clock drivers at their feeds written to runs/signoff.csv; power 97.79 mW
release_base_12b,b2b3be0,sign-off --release,83.1,0.0,11.2,0,0,8343.3,0.5120,release12.rst,SIGNOFF PASS under --release from a clean clone beside the lock (31 passed); record 19 of 19; 4 of 4 faults caught; skew 40.1 ps; power 97.0 mW; drop 1.48%; all own checks pass; release 1.2
release_final_12b,b2b3be0,sign-off --release,84.4,0.0,8.2,0,0,8817.1,0.5383,release12.rst,SIGNOFF PASS under --release from a clean clone beside the lock (32 passed); record 19 of 19; 7 of 7 faults caught; skew 44.7 ps; power 97.8 mW; drop 1.49%; all own checks pass; release 1.2
extraction_release13,cf3e95c,sign-off --only logic timing layout,90.1,0.0,11.0,-,-,8432.4,0.5120,extraction_release13.rst,flow extracts routed DEFs with OpenROAD and the platform's via resistances; SPEF equal to sign-off's; five worst hold endpoints within 0.1 ps; 3504 of 3561 macro inputs within 1 ps and the flow at most 0.86 ps optimistic
implicit_rdpcm_synthesis,33aaac4,synthesis,-,-,-,-,-,6818.7,-,implicit_rdpcm.rst,final_metal 44391 cells and 10390 flip-flops against 44361 and 10389 of final; one register with one load gate and four gates to the request register
implicit_rdpcm_function,33aaac4,sign-off --only lock design bench coverage mutants,-,-,-,-,-,-,-,implicit_rdpcm.rst,final_metal 5 passed; lines 99.90% and branches 99.62%; mutants 30 of 30 and 20 of 20; libde265 1.1.3 and ffmpeg 7.1.6 pass every implicit RDPCM decode test
implicit_rdpcm_faults,cea3944,sign-off --only faults,-,-,-,-,-,-,-,implicit_rdpcm.rst,final_metal 4 of 6; implicit_rdpcm_ignored and the three RTL faults caught by the bench; both layout faults cannot run without a final_metal layout
implicit_rdpcm_final_function,cea3944,sign-off --only lock design bench coverage mutants,-,-,-,-,-,-,-,implicit_rdpcm.rst,final revision unchanged by the new make fragment; 5 passed; lines 99.90% and branches 99.62%; mutants 30 of 30 and 20 of 20
implicit_rdpcm_base_bit5,cea3944,sign-off --only design bench,-,-,-,-,-,-,-,implicit_rdpcm.rst,base bench on base cases with slice bit 5 flipped passed 15 of 15; with bit 50 flipped it failed 4 of 15 as it must
spares_base,cf3e95c,sign-off --only logic timing layout,90.1,0.0,11.0,0,-,8432.4,0.5120,spares_release13.rst,19 passed with 969 spare cells in 57 groups and no entry naming them; drop 1.47%; power 97.49 mW over the 97.15 mW bar by 0.34 mW from 710 clock gate copies against 593
metal_logic,57632d2,sign-off --only logic,54.6,0.0,6.3,-,-,-,-,metal_release13.rst,final_metal: equivalence with the resynthesized final RTL and the frozen check pass; 0 cells added removed resized or moved; 32 nets rerouted; flow figures in setup and hold
metal_faults,9c7524c,sign-off --only faults,-,-,-,-,-,-,-,metal_release13.rst,final_metal 7 of 7: a moved spare fails frozen placement and a spare input on the wrong net fails equivalence
record_base_13,0bfdd72,sign-off --record --only size placement routing power slack,90.1,0.0,11.0,0,-,8432.4,0.5120,spares_release13.rst,base with 969 spare cells; figures written to runs/signoff.csv; power 97.49 mW over the 97.15 mW bar
record_final_13,3451c6f,sign-off --record --only size placement routing power slack,57.8,0.0,6.3,0,-,8960.7,0.5383,spares_release13.rst,final base layers with 969 spare cells; figures written to runs/signoff.csv; power 98.17 mW over the bar of about 97.92 mW; 6600 hold buffers; flow skew 29.7 ps
record_final_metal_13,7304bb1,sign-off --record,57.8,0.0,6.3,0,0,8960.7,0.5383,metal_release13.rst,final_metal whole run from an empty build folder: SIGNOFF PASS (31 passed); frozen 0 cells added removed resized or moved and 36 nets rerouted; 7 of 7 faults; drop 1.55%; skew 29.5 ps; power 98.17 mW; all own checks and the manifest pass
release_base_13,3ac8717,sign-off --release,90.1,0.0,11.0,0,0,8432.4,0.5120,release13.rst,SIGNOFF PASS under --release from a clean clone beside the lock (31 passed); record 19 of 19; 4 of 4 faults caught; skew 42.7 ps; power 97.49 mW over the 97.15 mW bar; drop 1.47%; all own checks pass; release 1.3
release_final_13,3ac8717,sign-off --release,57.8,0.0,6.3,0,0,8960.7,0.5383,release13.rst,final base layers: SIGNOFF PASS under --release from a clean clone beside the lock (32 passed); record 19 of 19; 7 of 7 faults caught; skew 29.6 ps; power 98.17 mW over the bar of about 97.92 mW; drop 1.55%; 6606 hold buffers; all own checks pass; release 1.3
release_final_metal_13,3ac8717,sign-off --release,57.8,0.0,6.3,0,0,8960.7,0.5383,release13.rst,final revision in metal: SIGNOFF PASS under --release from a clean clone beside the lock (32 passed); record 19 of 19; 7 of 7 faults caught; frozen 0 cells added or moved and 36 nets; skew 29.5 ps; power 98.17 mW; drop 1.55%; all own checks pass; release 1.3
reset_before_base,daefd4d,sign-off --only bench,-,-,-,-,-,-,-,reset_release14.rst,base: both reset runs fail with coef_ready 1 rec_ready 1 bin_valid 1 at edge 4 after rst_n was sampled low; the other ten runs pass
reset_before_final_metal,daefd4d,sign-off --only bench,-,-,-,-,-,-,-,reset_release14.rst,final_metal: both reset runs fail as in the base; the other ten runs pass
reset_after_base,c006f68,sign-off --only design bench,-,-,-,-,-,-,-,reset_release14.rst,base: port handshake registers clear on the synchronizer output; all twelve bench runs pass
reset_after_final_metal,c006f68,sign-off --only design bench,-,-,-,-,-,-,-,reset_release14.rst,final_metal: all twelve bench runs pass
metal_first_14,c006f68,metal-only stage,-258.9,-258.9,6.6,-,-,8807.3,0.5382,reset_release14.rst,flow report; the Cb and Cr decodes taken at the component bits' INVx1 repeaters 165 um away broke setup at request_q[10] and five slews; decodes taken at their drivers in e164a57
record_base_14,e164a57,sign-off --record --only size placement routing power slack constrained exceptions sdc,56.8,0.0,8.0,0,-,8585.3,0.5126,reset_release14.rst,base with the reset fix from a new run of the flow; figures written to runs/signoff.csv; power 97.45 mW
record_final_14,e164a57,sign-off --record --only size placement routing power slack constrained exceptions sdc,50.7,0.0,6.6,0,-,8807.3,0.5382,reset_release14.rst,final base layers with the reset fix from a new run of the flow; figures written to runs/signoff.csv; power 97.98 mW
record_final_metal_14,e164a57,sign-off --record --only logic placement routing power slack electrical constrained exceptions sdc,50.7,0.0,6.6,0,-,8807.3,0.5382,reset_release14.rst,final_metal remapped: equivalence and frozen pass with 0 cells added removed resized or moved and 37 nets rerouted; figures written to runs/signoff.csv; power 97.98 mW
faults_final_metal_14,e164a57,sign-off --only faults,-,-,-,-,-,-,-,reset_release14.rst,final_metal 7 of 7 with the wrong-net fault moved to the new sign-hiding net _043615_
release_base_14,f3583be,sign-off --release,56.8,0.0,8.0,0,0,8585.3,0.5126,release14.rst,SIGNOFF PASS under --release from a clean clone beside the lock (31 passed); record 19 of 19; 4 of 4 faults caught; skew 34.7 ps; power 97.45 mW over the 97.15 mW bar of release 1.3; drop 1.44%; 5131 hold buffers; all own checks pass; release 1.4
release_final_14,f3583be,sign-off --release,50.7,0.0,6.6,0,0,8807.3,0.5382,release14.rst,final base layers: SIGNOFF PASS under --release from a clean clone beside the lock (32 passed); record 19 of 19; 7 of 7 faults caught; skew 35.1 ps; power 97.98 mW over the bar of about 97.92 mW; drop 1.49%; 4178 hold buffers; all own checks pass; release 1.4
release_final_metal_14,f3583be,sign-off --release,50.7,0.0,6.6,0,0,8807.3,0.5382,release14.rst,final revision in metal: SIGNOFF PASS under --release from a clean clone beside the lock (32 passed); record 19 of 19; 7 of 7 faults caught; frozen 0 cells added or moved and 37 nets; skew 35.1 ps; power 97.98 mW; drop 1.49%; all own checks pass; release 1.4
