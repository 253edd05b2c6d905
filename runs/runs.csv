run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilisation_pct,cells,note
001,rsm_slice,place,59.6,0,-1.3,15,not run,5341.7,63.68,36364,plan outline 73.98 x 184.95; ideal clocks
002,rsm_slice,place,66.5,0,-2.4,4,not run,5377.6,53.11,36516,outline 81.43 x 201.96; density 0.50; strip chains; M5 pitch 2.7
003,rsm_top,place,91.0,0,13.6,8,not run,2722.5,,14067,scan outputs under u_slice3; soft band under the slices
004,rsm_slice,place,53.1,0,-3.3,40,not run,4708.8,53.02,30032,current RTL; outline 78.30 x 194.13
004,rsm_top,place,98.6,0,7.2,3,not run,2703.1,,13905,die 356.94 x 249.75
005,rsm_slice,route,48.0,0,5.5,0,0,4864.2,54.06,31186,netlist 4d3e3575; macros on the M4 track step; routing reserve 0.20 M2 0.10 above; port slew limit; SRAM clocks at the register mean; sign-off setup +50.9 hold +5.9 ps; IR 0.76%; DRC and LVS clean
005,rsm_top,route,88.6,0,10.0,0,0,2931.6,,15838,netlist cabb0465; axi_clk root delay; sign-off setup +91.6 hold +10.2 ps; IR 1.07%; DRC and LVS clean; flat func setup +48.0 hold +8.4 ps
008,rsm_slice,route,36.4,0,9.4,0,0,4737.3,53.21,29062,committed RTL d8a32b5; netlist bbe019a5; final netlist proved equal to the RTL; sign-off setup +44.3 hold +6.4 ps; IR 0.76%; DRC and LVS clean
008,rsm_top,route,72.1,0,10.1,0,0,3072.5,,17151,committed RTL; netlist 6932b70f; hold repaired on extracted wires; sign-off setup +74.7 hold +11.4 ps (--only); flat func setup +36.4 hold +10.1 ps
009,rsm_slice,signoff,44.3,0,6.4,0,0,4674.5,53.21,29062,frozen RTL 81feff4; netlist bbe019a5 (layout as run 008); SIGNOFF PASS; IR 0.764%; coverage 99.7/99.6%; mutants 93.3/85.0%
009,rsm_top,signoff,94.3,0,9.4,0,0,3054.0,,16802,scan chains through the slices first; no lockup latch before scan_out; SIGNOFF PASS; IR 1.077%; flat func setup +36.4 hold +9.5 ps
010,rsm_slice,signoff,21.8,0,10.3,0,0,4636.1,52.95,29073,clean make signoff at 4aa7cb9; budgets from the top; arbiter fix; SIGNOFF PASS; IR 0.764%
010,rsm_top,signoff,99.3,0,9.6,0,0,2952.4,,16475,clean make signoff at 4aa7cb9; SIGNOFF PASS; IR 1.078%; flat func setup +28.9 hold +10.2 ps
010,rsm_slice_eco,signoff,19.6,0,10.3,0,0,,53.28,29396,ECO stage on the run-010 slice; 329 cells added, 6 removed, 594 nets rerouted; SIGNOFF PASS
010,rsm_top_eco,signoff,99.3,0,9.6,0,0,2952.4,,16475,frozen top on the ECO slice views; SIGNOFF FAIL on frozen (start equals final) and its goals
012,rsm_slice,signoff,21.8,0,10.3,0,0,4636.1,52.95,29073,run 010 layouts with the survivor tests at 6560360; mutants 100/90; SIGNOFF PASS
012,rsm_top,signoff,99.3,0,9.6,0,0,2952.4,,16475,run 010 layouts with the survivor tests; mutants 100/95; SIGNOFF PASS
012,rsm_slice_eco,signoff,19.6,0,10.3,0,0,4684.4,53.28,29396,run 010 ECO layout with the survivor tests; mutants 100/90; SIGNOFF PASS
012,rsm_top_eco,signoff,99.3,0,9.6,0,0,2952.4,,16475,mutants 96.7/95; SIGNOFF OPEN on the frozen tool row alone
013,rsm_slice,signoff,21.8,0,10.3,0,0,4636.1,52.95,29073,clean make signoff at 06f1ba4 from an empty build folder; SIGNOFF PASS; --release PASS
013,rsm_top,signoff,99.3,0,9.6,0,0,2952.4,,16475,clean rebuild; SIGNOFF PASS; --release PASS
013,rsm_slice_eco,signoff,19.6,0,10.3,0,0,4684.4,53.28,29396,ECO rebuilt on the clean slice; SIGNOFF PASS; --release PASS
013,rsm_top_eco,signoff,99.3,0,9.6,0,0,2952.4,,16475,SIGNOFF OPEN on the frozen tool row alone; --release FAIL on that row
014,rsm_slice,signoff,21.8,0,10.3,0,0,4636.1,52.95,29073,clean make signoff at 3438067 from an empty build folder; SIGNOFF PASS; --release PASS
014,rsm_top,signoff,99.3,0,9.6,0,0,2952.4,,16475,clean rebuild; SIGNOFF PASS; --release PASS
014,rsm_slice_eco,signoff,19.6,0,10.3,0,0,4684.4,53.28,29396,ECO rebuilt on the clean slice; SIGNOFF PASS; --release PASS
014,rsm_top_eco,signoff,99.3,0,9.6,0,0,2952.4,,16475,frozen check from the frozen top's routed database; SIGNOFF PASS; --release PASS
015,rsm_slice,signoff,21.8,0,10.3,0,0,4636.1,52.95,29073,clean rebuild; DEF as run 014; --release PASS
015,rsm_top,signoff,99.3,0,9.6,0,0,2952.4,,16475,clean rebuild; DEF as run 014; --release PASS
015,rsm_slice_eco,signoff,19.6,0,10.3,0,0,4684.4,53.28,29396,clean rebuild; DEF as run 014; --release PASS
015,rsm_top_eco,signoff,99.3,0,9.6,0,0,2952.4,,16475,change goals of 0 put back; --release PASS
015,rsm_slice_eco2,signoff,21.4,0,8.7,0,0,4828.5,54.24,30496,tag-clear ECO on the length-check slice; --release PASS
015,rsm_top_eco2,signoff,99.3,0,9.6,0,0,2952.4,,16475,frozen top with the tag-clear slice; --release PASS
016,rsm_slice,signoff,27.7,0,4.45,0,0,4685.2,53.28,29610,spare cells in the base (38 groups); --record PASS
016,rsm_top,signoff,85.9,0,11.0,0,0,2990.9,,16648,spare cells (23 groups); --record PASS
016,rsm_slice_eco,signoff,27.6,0,3.95,0,0,4734.7,,29935,length check on the revised base; FAIL goals (hold)
016,rsm_top_eco,signoff,85.9,0,11.0,0,0,2990.9,,16648,FAIL goals (setup 94) and levels
016,rsm_slice_eco2,signoff,27.9,0,5.47,0,0,4877.4,,31013,tag clear on the revised base; --record PASS
016,rsm_slice_eco3,signoff,26.5,0,5.45,0,0,4877.4,,31013,metal-only slot turn in 14 spares; FAIL goals (hold, stale reference)
016,rsm_top_eco3,signoff,85.9,0,11.0,0,0,2990.9,,16648,frozen top with the metal-only slice; FAIL goals (setup 94) and levels
017,rsm_slice,signoff,26.3,0,13.1,0,0,4732.6,53.60,30169,route stage repairs hold under 10 ps; --release PASS
017,rsm_top,signoff,104.5,0,10.9,0,0,3131.6,,18434,route stage aims top setup at 100 ps; --release PASS
017,rsm_slice_eco,signoff,28.4,0,13.1,0,0,4781.5,53.93,30496,length check on the revised base; --release PASS
017,rsm_top_eco,signoff,104.5,0,10.9,0,0,3131.6,,18434,setup goal 94 met; --release PASS
017,rsm_slice_eco2,signoff,27.2,0,8.4,0,0,4923.9,54.88,31573,tag clear on the revised base; --release PASS
017,rsm_top_eco2,signoff,104.5,0,10.9,0,0,3131.6,,18434,--release PASS
017,rsm_slice_eco3,signoff,25.4,0,8.4,0,0,4923.9,54.88,31573,metal-only slot turn in 14 spares; goals from the new tag-clear slice; --release PASS
017,rsm_top_eco3,signoff,104.5,0,10.9,0,0,3131.6,,18434,frozen top with the metal-only slice; --release PASS
018,rsm_slice,signoff,34.7,0,1.1,0,0,4620.2,52.84,28542,chains in leaf order; early macro clocks; measured hold margins; 38 hold cells; --release PASS
018,rsm_top,signoff,111.0,0,4.0,0,0,2900.2,,15541,no 100 ps setup aim; 419 hold cells; --release PASS
018,rsm_slice_eco,signoff,33.9,0,2.4,0,0,4668.8,53.17,28867,length check on the base of release 2.1; --release PASS
018,rsm_top_eco,signoff,111.0,0,4.0,0,0,2900.2,,15541,--release PASS
018,rsm_slice_eco2,signoff,32.2,0,1.3,0,0,4811.4,54.13,29950,tag clear; --release FAIL: nets rerouted 1827 against its goal of 1800
018,rsm_top_eco2,signoff,111.0,0,4.0,0,0,2900.2,,15541,--release FAIL on levels alone (its slice)
018,rsm_slice_eco3,signoff,34.2,0,1.7,0,0,4811.4,54.13,29950,metal-only slot turn; 0 cells; 43 nets; --release PASS
018,rsm_top_eco3,signoff,111.0,0,4.0,0,0,2900.2,,15541,frozen top with the metal-only slice; --release PASS
019,rsm_top,global_route,98.2,,,9,not run,,,,working build: credit tags with the tag compare in the arbitration path
019,rsm_top,global_route,67.6,,,28,not run,,,,working build: credit clearance formed a cycle ahead; routability-driven placement changed nothing
019,rsm_top,global_route,92.5,,,3,not run,,,,working build: merge stage fenced in 16 x 18 um beside the ack-state register file
019,rsm_top,global_route,86.2,,,1,not run,,,,working build: fence of 30 x 18 um with slice 0's queue
019,rsm_top,global_route,-14.7,,,16272,not run,,,,working build: whole ack merge fenced west of token bank 0; dropped
019,rsm_top,route,87.8,0,6.0,0,0,3041.0,,,working build: 30 x 18 um fence with its spare group kept in it; the layout of run 019
019,rsm_slice,signoff,34.7,0,1.1,0,0,4620.2,52.84,28542,clean make signoff at e9aa55c; slice as release 2.1; --release PASS
019,rsm_top,signoff,87.8,0,4.0,0,0,3041.0,,16224,credit order and AXI readies mended; ack merge fenced; --release FAIL on record alone (release 2.1's figures)
019,rsm_slice_eco,signoff,33.9,0,2.4,0,0,4668.8,53.17,28867,--release PASS
019,rsm_top_eco,signoff,87.8,0,4.0,0,0,3041.0,,16224,renewed record; --release FAIL on goals alone (release 2.1's setup goal of 106.04 ps)
019,rsm_slice_eco3,signoff,34.2,0,1.7,0,0,4811.4,54.13,29950,tag-clear levels not run; --release PASS
020,rsm_slice,signoff,34.7,0,1.1,0,0,4620.2,52.84,28542,sign-off of bb0d754 on run 019's layouts; --release PASS
020,rsm_top,signoff,87.8,0,4.0,0,0,3041.0,,16224,--release PASS
020,rsm_slice_eco,signoff,33.9,0,2.4,0,0,4668.8,53.17,28867,--release PASS
020,rsm_top_eco,signoff,87.8,0,4.0,0,0,3041.0,,16224,--release PASS
020,rsm_slice_eco2,signoff,32.2,0,1.3,0,0,4811.4,54.13,29950,tag clear; --release FAIL on goals alone: nets rerouted 1827 against its goal of 1800
020,rsm_top_eco2,signoff,87.8,0,4.0,0,0,3041.0,,16224,--release FAIL on levels alone (its slice)
020,rsm_slice_eco3,signoff,34.2,0,1.7,0,0,4811.4,54.13,29950,--release PASS
020,rsm_top_eco3,signoff,87.8,0,4.0,0,0,3041.0,,16224,--release PASS
