run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilisation_pct,cells,note
001,rsm_slice,place,59.6,0,-1.3,15,not run,5341.7,63.68,36364,plan outline 73.98 x 184.95; ideal clocks
002,rsm_slice,place,66.5,0,-2.4,4,not run,5377.6,53.11,36516,outline 81.43 x 201.96; density 0.50; strip chains; M5 pitch 2.7
003,rsm_top,place,91.0,0,13.6,8,not run,2722.5,,14067,scan outputs under u_slice3; soft band under the slices
004,rsm_slice,place,53.1,0,-3.3,40,not run,4708.8,53.02,30032,current RTL; outline 78.30 x 194.13
004,rsm_top,place,98.6,0,7.2,3,not run,2703.1,,13905,die 356.94 x 249.75
