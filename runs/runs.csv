run,rtl,stage,std_cells,core_um,start_util_pct,clk_wns_ps,clk_tns_ps,clk_failing,reg_clk_wns_ps,hold_fast_wns_ps,gpl_overflow,grt_overflow,drc,design_area_um2,note
stub-1,intermediate,3_3_place_gp,67753,198.6x165.5,48.0,,,,,,,,,,global placement stopped on GPL-0305 with the permute fence and the channel blockages
stub-2,intermediate,3_place,67753,198.6x165.5,48.0,-51.1,-1512.7,80,2638.6,-12.1,0.099,,,16427,scan_en launched on reg_clk into core flops missed the crossing bound by 826 ps
r1,first full RTL,3_place,71195,201.3x167.7,48.0,-35.2,-141.5,10,2638.3,-12.2,0.099,,,16970,worst path from the instruction memory through the pointer adder to the reference buffer address
r2,4 interpolator lanes,3_place,61083,192.8x160.7,48.0,-25.6,-176.8,10,2638.6,-12.2,0.100,,,15430,same worst path as r1; 7775 scan flops on 8 chains
r2-cts,4 interpolator lanes,4_cts,61083,192.8x160.7,48.0,0.6,0.0,0,2640.7,4.0,,,,15794,trial tree in LVT BUFx12 with clock wire estimated on M5; 5915 hold buffers
r4-grt,4 interpolator lanes,5_1_grt,68626,192.8x160.7,48.0,0.0,0.0,0,,10.0,,0,,16187,gate copies of 12 flops; slow insertion 366.4 ps and skew 81.2 ps at the global-route estimate; pixel output gate 35.3 ps ahead of the mean
r8-grt,4 interpolator lanes,5_1_grt,68019,192.8x160.7,48.0,-1.0,-1.0,1,,10.0,,0,,16147,SRAM leaf buffers and port gate copies of 4; slow insertion 338.5 ps and skew 80.3 ps at the global-route estimate; px_data up to 37.1 ps after the mean
r8-drt,4 interpolator lanes,5_2_route (stopped),68019,192.8x160.7,48.0,,,,,,,,9772,16147,detailed route stopped at the time limit in its sixth pass after 65 minutes; 35775 15831 14743 10255 violations after the first four passes
r9n-grt,4 lanes with shared low selects,5_1_grt,67069,192.5x160.4,48.0,1.4,0.0,0,,10.0,,0,,16112,fence at 0.40 and HB hold cells; densest 8 um bin 79% (r8 99%); 1888 hold cells
base-pad-grt,4 lanes with shared low selects,5_1_grt,67673,192.5x160.4,48.0,1.3,0.0,0,,10.0,,0,,16207,one site of padding outside the fence; 16% more global-route demand than r9n; not routed
r9n-route,4 lanes with shared low selects,5_route,67069,192.5x160.4,48.0,8.8,0.0,0,,5.3,,0,0,16112,detailed route clean after seven passes in 43 minutes; ECO of 21 flavour swaps on the extracted database from -7.2 ps setup
r10-grt,4 lanes with shared low selects,5_1_grt,67124,192.5x160.4,48.0,-0.2,0.0,1,,9.9,,0,,16120,r9n placement; root wire split; early port bound 20 ps; design repair with a 20% slew margin put 155 buffers on 61 nets
r10-route,4 lanes with shared low selects,5_route,67124,192.5x160.4,48.0,13.8,0.0,0,,5.3,,0,0,16120,detailed route clean after eight passes in 52 minutes; ECO of 1 flavour swap; sign-off setup and hold at SS and FF
r11-route,4 lanes with shared low selects,5_route,69658,192.5x160.4,48.0,9.9,0.0,0,,11.3,,0,0,16380,fixed outline; port registers by fan-in; hold repaired to 16 ps (4283 buffers); detailed route clean in 33 minutes; second early pass left px_data +39.2 ps late until the ECO sped up 42 clock cells; shift-mode hold pass from the inputs
r12-route,4 lanes with shared low selects,5_route,69658,192.5x160.4,48.0,9.9,0.0,0,,11.3,,0,0,16380,closing run from synthesis; equal to r11; detailed route clean in 35 minutes; SIGNOFF PASS and every own check passes; release run SIGNOFF PASS
rel,4 lanes with shared low selects,6_final,65234,192.5x160.4,48.0,9.9,0.0,0,,11.3,,0,0,16380,release 1.0 rebuilt from synthesis in a fresh clone of 0f5391e with an empty build folder; SIGNOFF PASS vdp 28 and every own check passing; figures equal to r12
rel_syntax-1,release 1.1 patch (STATUS.SYNTAX),6_final,65604,192.5x160.4,48.0,9.1,0.0,0,,11.6,,,201,16410,first functional ECO on the rel layout: 381 cells added (2 hold cells) 11 removed 535 nets routed with all others held; 135 flavour swaps; SIGNOFF FAIL on frozen routing drc lvs electrical goals (patches written at the origin by the splice; ports read before their HB input cells; filler exception names; goal bounds)
rel_syntax-2,release 1.1 patch (STATUS.SYNTAX),6_final,65604,192.5x160.4,48.0,9.1,0.0,0,,,,,63,,second functional ECO on the rel layout with the splice electrical frozen and goal fixes: 534 nets routed with all others held and none released; 130 flavour swaps; partial sign-off (stopped): electrical frozen lvs slack passed; drc FAIL on 59 corner and 4 M4 spacing markers between routed and held nets (held patches left out; the router checks no corner or end-of-line spacing against special wiring)
rel_syntax-3,release 1.1 patch (STATUS.SYNTAX),eco_route,,192.5x160.4,48.0,,,,,,,,,,third functional ECO on the rel layout with held patches and the router's rule check after each splice: six routing rounds (121 33 8 2 corner violations against held nets guarded; 8 held nets released at pins beside a changed pin); the stage failed with 2 left; no database written
rel_syntax-4,release 1.1 patch (STATUS.SYNTAX),6_final,65604,192.5x160.4,48.0,8.4,0.0,0,,11.6,,,0,,fourth functional ECO on the rel layout at 5dbbeb2: 534 nets routed in one round with the held nets near them as FIXED wiring and the rest special; none released; 145 flavour swaps; SIGNOFF FAIL vdp_eco 28 passed; routing failed on one M3 corner spacing (_005562_ and _044462_) that the routing check had listed as a larger-gap reading; drc lvs frozen goals passed (545 nets rerouted)
rel_syntax-5,release 1.1 patch (STATUS.SYNTAX),6_final,65604,192.5x160.4,48.0,8.4,0.0,0,,11.6,,,0,,fifth functional ECO on the rel layout at bcf87b8 (release 1.1): 534 nets routed in round 1 and 3 again in round 2 for the corners that the routing check guarded; none released; 145 flavour swaps; SIGNOFF PASS vdp_eco 29 passed and --release 30 passed; 545 nets rerouted 0 cells moved; every own check passed
trial13,release 1.2 (patched copy),5_1_grt,,192.5x160.4,48.0,-0.98,-4.37,,,,,0,,,release 1.2 RTL to global route at 6 threads; the rel12 runs read the same figures there at 8; release 1.0 rebuilt on this machine read -2.45 and -7.29
rel12-1,release 1.2 (patched copy),6_final,,192.5x160.4,48.0,14.3,0.0,0,,10.8,,0,,8999.3,first release 1.2 layout from synthesis at 37e8527 (55 min to the views); sign-off timing passed; electrical FAIL on one scan_en branch at 423.5 ps of slew; hand-off shift hold -5.00 ps with the kit Liberty
rel12-2,release 1.2 (patched copy),6_final,,192.5x160.4,48.0,7.0,0.0,0,,,,0,0,,rebuilt from the tree at f1a5155 with 16 shift-hold delay cells and a second design repair at 20% reserve; 17 SE pins at up to 329.2 ps of slew in the flow report; not signed off
rel12-3,release 1.2 (patched copy),6_final,,192.5x160.4,48.0,7.5,0.0,0,,,,0,0,,rebuilt from global route at d4caf0f with 35% reserve; the 8 packed-register gate SE pins at up to 322.2 ps of slew in the flow report; not signed off
rel12-4,release 1.2 (patched copy),6_final,,192.5x160.4,48.0,7.3,0.0,0,,-5.9,,0,0,,rebuilt from global route at b39824c with half the slew limit in reserve (1190 buffers); no slew miss; 4 hold misses in the flow report (worst -5.88 ps into the data memory); not signed off
rel12-5,release 1.2 (patched copy),6_final,65591,192.5x160.4,48.0,9.5,0.0,0,,11.0,,0,0,9180.8,fifth layout: rebuilt from global route at ea82cc9 with hold repaired after the second design repair; make signoff: SIGNOFF PASS vdp 28 passed; own checks FAIL on clk skew 80.9 ps and 8 px_data port registers at +31.2 ps (slow corner) and 107 permute cells outside the fence; shift hold from the views +12.86 ps plain and +11.00 matched
rel12,release 1.2 (patched copy),6_final,65534,192.5x160.4,48.0,5.4,0.0,0,,11.1,,0,0,9175.2,sixth layout: make signoff from an empty build folder at e57ad17 (4769 s from synthesis); SIGNOFF PASS vdp 28 passed; every own check passed (slow corner: clk skew 63.0 ps; worst port register -24.3 ps); shift hold from the views +12.97 ps plain and +11.11 matched
rel12-r,release 1.2 (patched copy),6_final,65534,192.5x160.4,48.0,5.4,0.0,0,,11.1,,0,0,9175.2,make signoff from an empty build folder at 614cb81 (flow comments changed only; 4412 s): SIGNOFF PASS vdp 28 passed; every own check passed; records equal to rel12; netlist and DEF equal byte for byte; GDS identical by KLayout layout comparison
rel12-b,release 1.2 (patched copy),6_final,65534,192.5x160.4,48.0,5.4,0.0,0,,11.1,,0,0,9175.2,make signoff with --record and -j 8 at cfd0da2 (bench cases xform_values and halt_shadow added) on the layout of rel12-r; no stage rebuilt (1567 s): SIGNOFF PASS vdp 28 passed; every own check passed; records equal to rel12; --release SIGNOFF PASS vdp 29 passed
