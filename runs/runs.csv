level,mode,run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
atlas_binner,func,top_budget_view,dca4266,place,-412.7,-78853.3,8.0,,,,tile timed by its port budgets; hit queues at mid-height
atlas_binner,func,top_no_repair,dca4266,place,-336.1,-69785.9,3.9,,,,tile timed by its placed view; no setup repair after detailed placement
atlas_binner,func,top_queues_middle,dca4266,place,-117.2,-13020.8,5.9,,,,hit queues at mid-height with the merges; drop VDD 1.72% VSS 2.46%
atlas_binner,func,top_grid_sparse,dca4266,place,-50.3,-909.7,11.3,,,,M7 10.8 um and M9 10 um pitch; drop VDD 3.88% VSS 3.72%
atlas_binner,func,top_grid_m7_8um,dca4266,place,-45.0,-1231.3,4.8,,,,M7 8.1 um pitch in the spine; drop VDD 3.33% VSS 2.87%
atlas_binner,func,top_queues_beside,e6ce140,place,-84.3,-5555.6,5.6,,,3905,hit queues beside their tiles; drop VDD 1.72% VSS 2.46%
atlas_binner,func,top_barred_cells,e54f8b4,place,-103.6,-4653.0,4.2,,,3906,no barred cells; 24061 cells; drop VDD 1.72% VSS 2.46%
shadow_tile,func,tile_faces_2,e54f8b4,synth,,,,,,3140,FACE_UNITS=2 trial; 22287 cells
shadow_tile,func,tile_faces_3,e54f8b4,synth,,,,,,3964,FACE_UNITS=3 chosen; 28484 cells; SLVT 13.9%
shadow_tile,func,tile_faces_4,e54f8b4,synth,,,,,,4812,FACE_UNITS=4 trial; 34845 cells
shadow_tile,func,tile_placed,e54f8b4,place,-3.2,-6.9,15.6,,,4538,ideal clocks; 64.0% of core; SLVT 11.8%; placement overflow 0.098
shadow_tile,scan_shift,tile_placed,e54f8b4,place,5629.9,0.0,15.6,,,4538,ideal clocks
shadow_tile,func,tile_no_regions,e54f8b4,place,8.5,0.0,14.5,,,4503,unit regions left out; face units out of order
shadow_tile,func,tile_no_channels,e54f8b4,place,,,,,,,GPL-0303: regions tile the whole core; not placed
shadow_tile,func,tile_east_quarter,e54f8b4,place,,,,,,,GPL-0301: east region 105.4% full; not placed
shadow_tile,func,tile_place_repair,5351e57,place,36.1,0.0,15.6,,,4538,one round of setup repair after detailed placement; SLVT 14.9%
shadow_tile,func,tile_drop_global,b630040,place,36.1,0.0,15.6,,,4538,static drop every net at 0.5: 27.1 mW; worst VDD 0.76% at clock gates before the tree; 0.90 mV elsewhere
shadow_tile,func,tile_drop_input,b630040,place,36.1,0.0,15.6,,,4538,static drop inputs at 0.5 propagated: 67.4 mW; worst VDD 1.10% in face-unit multiplier cones
shadow_tile,func,tile_grid_m5_108,b630040,place,28.8,,,,,,M5 at 1.08 um: worst VDD 0.87% at propagated activity
atlas_binner,func,top_head_registers,42c236a,place,38.4,0.0,4.9,,,4081,two-entry head registers at the merges; 24681 cells; -14.3 and 29.7 at densities 0.52 and 0.58
atlas_binner,func,top_one_spare,4bfd3d5,place,35.0,0.0,0.8,,,4046,no pointers in a queue of one spare entry; 24600 cells; -3.2 and 13.1 at densities 0.52 and 0.58
atlas_binner,func,top_registered_retire,e0b31c8,place,25.4,0.0,1.4,,,4152,draw-ID pop registered; 25597 cells; 8.8 and 12.4 at densities 0.52 and 0.58
atlas_binner,func,top_equal_retire,9b84918,place,36.7,0.0,5.7,,,4228,retire by equal candidate bins; 25762 cells; 17.8 and 35.0 at densities 0.52 and 0.58; drop VDD 1.73% VSS 2.37%
shadow_tile,func,tile_groute_first,db8b23f,groute,10.4,0.0,,153,,,variant: east region at 75% fill as at 1d32f90; hold margin 12; 1018 tracks before repair; east region 91-98% full
shadow_tile,func,tile_east_share,d18cf8a,groute,13.7,0.0,,41,,,east region by its scan cell share (64.9 um); hold margin 12; 66 tracks before repair
shadow_tile,func,tile_hold_8,d18cf8a,groute,10.9,0.0,,27,,,variant: hold margin 8; 2142 hold buffers
shadow_tile,func,tile_share_108,d18cf8a,groute,11.2,0.0,,31,,,variant: east region 8% over its share; hold margin 8
shadow_tile,func,tile_share_115,d18cf8a,groute,10.9,0.0,,200,,,variant: east region 15% over its share; face units overflow
shadow_tile,func,tile_density_58,d18cf8a,groute,11.4,0.0,,184,,,variant: PLACE_DENSITY 0.58; hold margin 12
shadow_tile,func,tile_target_090,db8b23f,groute,13.1,0.0,,28,,,variant: routability target 0.90; hold margin 10
shadow_tile,func,tile_target_085,db8b23f,groute,11.3,0.0,,21,,,variant: routability target 0.85
shadow_tile,func,tile_target_075,db8b23f,groute,10.8,0.0,,15,,,variant: routability target 0.75
shadow_tile,func,tile_routed,db8b23f,place,18.7,0.0,15.3,,,4523,SS; ideal clocks; routability target 0.80
shadow_tile,func,tile_routed,db8b23f,place,374.4,0.0,0.6,,,4523,FF; ideal clocks; before hold repair
shadow_tile,func,tile_routed,db8b23f,cts,16.4,0.0,21.7,,,4728,SS; tree 260 buffers; skew 12.1 ps; 1577 hold buffers
shadow_tile,func,tile_routed,db8b23f,cts,357.3,0.0,10.0,,,4728,FF
shadow_tile,scan_shift,tile_routed,db8b23f,cts,5567.5,0.0,21.7,,,4728,SS
shadow_tile,scan_shift,tile_routed,db8b23f,cts,5779.4,0.0,10.0,,,4728,FF
shadow_tile,func,tile_routed,db8b23f,groute,11.2,0.0,24.8,13,,4772,SS; 13 tracks over adjusted capacity; no edge short of tracks; 427 hold buffers
shadow_tile,func,tile_routed,db8b23f,groute,350.2,0.0,10.9,13,,4772,FF
shadow_tile,scan_shift,tile_routed,db8b23f,groute,5553.3,0.0,24.8,13,,4772,SS
shadow_tile,scan_shift,tile_routed,db8b23f,groute,5772.3,0.0,10.9,13,,4772,FF
shadow_tile,func,tile_routed,db8b23f,final,16.4,0.0,24.4,,0,4772,SS; extracted; 0 router violations after 6 rounds; SLVT 13.1%
shadow_tile,func,tile_routed,db8b23f,final,355.1,0.0,8.2,,0,4772,FF; extracted
shadow_tile,scan_shift,tile_routed,db8b23f,final,5561.4,0.0,24.4,,0,4772,SS; extracted
shadow_tile,scan_shift,tile_routed,db8b23f,final,5777.2,0.0,8.2,,0,4772,FF; extracted
shadow_tile,func,tile_signoff_hold_8,db8b23f,signoff,22.7,0.0,5.8,,,,variant: hold margin 8; sign-off timing checks only; hold at FF on a scan path
shadow_tile,func,tile_signoff,c09f5ee,signoff,22.0,0.0,24.7,,0,4749,SS; SIGNOFF PASS; 14.26 mW; drop 0.159%
shadow_tile,func,tile_signoff,c09f5ee,signoff,271.1,0.0,16.2,,0,4749,TT
shadow_tile,func,tile_signoff,c09f5ee,signoff,360.7,0.0,7.4,,0,4749,FF
shadow_tile,scan_shift,tile_signoff,c09f5ee,signoff,5564.6,0.0,24.7,,0,4749,SS
shadow_tile,scan_shift,tile_signoff,c09f5ee,signoff,5782.8,0.0,7.4,,0,4749,FF
atlas_binner,func,top_groute_flat,ed989bf,groute,,,,145328,,,trial: units flattened in synthesis; gates outside every region; overflow over the map column
atlas_binner,func,top_groute_south_output,ed989bf,groute,,,,86091,,,trial: chunk_output with the south bank; gates still outside the regions
atlas_binner,func,top_groute_kept_units,ed989bf,groute,,,,568,,,trial: units kept as modules; middle region 130 um; queue strips 4.32 um
atlas_binner,func,top_groute_bank_10,ed989bf,groute,,,,271,,,trial: bank logic 10.8 um wide; layer reserve 0.25
atlas_binner,func,top_routed,1304644,place,14.1,0.0,17.4,,,4244,SS; ideal clocks; 26579 cells; SLVT 6.7%
atlas_binner,func,top_routed,1304644,place,251.4,0.0,1.7,,,4244,FF; ideal clocks
atlas_binner,scan_shift,top_routed,1304644,place,5563.7,0.0,17.4,,,4244,SS; ideal clocks
atlas_binner,scan_shift,top_routed,1304644,place,5762.5,0.0,1.7,,,4244,FF; ideal clocks
atlas_binner,func,top_routed,1304644,cts,42.3,0.0,16.3,,,4655,SS; BUFx12f trees; axi_clk chain of 11; 3864 hold buffers
atlas_binner,func,top_routed,1304644,cts,217.0,0.0,10.1,,,4655,FF
atlas_binner,scan_shift,top_routed,1304644,cts,5377.5,0.0,14.9,,,4655,SS
atlas_binner,scan_shift,top_routed,1304644,cts,5680.7,0.0,4.2,,,4655,FF
atlas_binner,func,top_routed,1304644,groute,33.8,0.0,27.5,27,,5159,SS; 27 tracks over the layer reserve; no edge short of tracks; 8486 hold buffers
atlas_binner,func,top_routed,1304644,groute,241.2,0.0,10.4,27,,5159,FF
atlas_binner,scan_shift,top_routed,1304644,groute,5435.7,0.0,16.6,27,,5159,SS
atlas_binner,scan_shift,top_routed,1304644,groute,5706.2,0.0,1.8,27,,5159,FF
atlas_binner,func,top_routed,1304644,final,35.2,0.0,23.4,,0,5158,SS; extracted; after the routed ECO; SLVT 5.4%
atlas_binner,func,top_routed,1304644,final,233.0,0.0,10.1,,0,5158,FF; extracted
atlas_binner,scan_shift,top_routed,1304644,final,5448.7,0.0,23.4,,0,5158,SS; extracted
atlas_binner,scan_shift,top_routed,1304644,final,5717.5,0.0,10.1,,0,5158,FF; extracted
atlas_binner,func,top_signoff_first,1304644,signoff,49.0,0.0,9.8,,47768,5158,SIGNOFF FAIL: V6.S.1-2-3 in the rail via stacks; tiles' scan inputs in equiv and rtl; structure; record
atlas_binner,func,top_signoff,934cf02,signoff,51.6,0.0,23.2,27,0,5085,SS; SIGNOFF PASS; 189.3 mW; drop VDD 1.44% VSS 1.42%; 35488 cells; 7569 hold buffers
atlas_binner,func,top_signoff,934cf02,signoff,176.1,0.0,17.1,27,0,5085,TT
atlas_binner,func,top_signoff,934cf02,signoff,244.0,0.0,9.8,27,0,5085,FF
atlas_binner,scan_shift,top_signoff,934cf02,signoff,5437.5,0.0,23.2,27,0,5085,SS
atlas_binner,scan_shift,top_signoff,934cf02,signoff,5711.8,0.0,9.8,27,0,5085,FF
atlas_binner,func,top_signoff,934cf02,place,36.7,0.0,17.4,,,,SS; ideal clocks; rail stacks at 78 nm V6 pitch
atlas_binner,func,top_signoff,934cf02,place,252.2,0.0,1.7,,,,FF; ideal clocks
atlas_binner,func,top_signoff,934cf02,cts,25.9,0.0,17.9,,,,SS
atlas_binner,func,top_signoff,934cf02,cts,230.8,0.0,6.0,,,,FF
atlas_binner,scan_shift,top_signoff,934cf02,cts,5730.0,0.0,-1.6,,,,FF; mended at global route
atlas_binner,func,top_signoff,934cf02,groute,32.2,0.0,25.3,23,,,SS; 23 tracks over the layer reserve; no edge short of tracks
atlas_binner,func,top_signoff,934cf02,groute,234.0,0.0,10.0,23,,,FF
atlas_binner,scan_shift,top_signoff,934cf02,groute,5686.8,0.0,5.7,23,,,FF
atlas_binner,func,top_signoff,934cf02,final,51.0,0.0,24.5,,0,5085,SS; extracted; axi_clk chain 2 steps shorter in the ECO
atlas_binner,func,top_signoff,934cf02,final,243.7,0.0,10.2,,0,5085,FF; extracted
atlas_binner,scan_shift,top_signoff,934cf02,final,5715.1,0.0,5.7,,0,5085,FF; extracted
shadow_tile,func,make_signoff_1,024d172,signoff,22.0,0.0,24.7,,0,4749,SS; clean checkout; SIGNOFF PASS; same DEF as c09f5ee
atlas_binner,func,make_signoff_1,024d172,signoff,51.6,0.0,23.2,27,0,5085,SS; clean checkout; SIGNOFF PASS; 189.3 mW with tiles over the whole run
shadow_tile,func,make_signoff_2,7457545,signoff,22.0,0.0,24.7,,0,4749,SS; clean checkout; SIGNOFF PASS; 21.41 mW over the window; drop 0.173%
shadow_tile,func,make_signoff_2,7457545,signoff,360.7,0.0,7.4,,0,4749,FF
shadow_tile,scan_shift,make_signoff_2,7457545,signoff,5564.6,0.0,24.7,,0,4749,SS
shadow_tile,scan_shift,make_signoff_2,7457545,signoff,5782.8,0.0,7.4,,0,4749,FF
atlas_binner,func,make_signoff_2,7457545,signoff,51.6,0.0,23.2,27,0,5085,SS; clean checkout; SIGNOFF OPEN; 246.6 mW; drop VDD 2.165% VSS 2.132% at one node per tile
atlas_binner,func,make_signoff_2,7457545,signoff,244.0,0.0,9.8,27,0,5085,FF
atlas_binner,scan_shift,make_signoff_2,7457545,signoff,5437.5,0.0,23.2,27,0,5085,SS
atlas_binner,scan_shift,make_signoff_2,7457545,signoff,5711.8,0.0,9.8,27,0,5085,FF
atlas_binner,func,flat_timing,7457545,signoff,22.0,0.0,23.2,,,,SS; both levels flat; tile paths worst
atlas_binner,func,flat_timing,7457545,signoff,237.4,0.0,7.4,,,,FF; both levels flat
atlas_binner,scan_shift,flat_timing,7457545,signoff,5434.3,0.0,23.2,,,,SS; both levels flat
atlas_binner,scan_shift,flat_timing,7457545,signoff,5700.6,0.0,7.4,,,,FF; both levels flat
shadow_tile,func,make_signoff_3,dd65f1a,signoff,22.0,0.0,24.7,,0,4749,SS; sign-off 1.6d; SIGNOFF PASS; same figures as make_signoff_2
shadow_tile,func,make_signoff_3,dd65f1a,signoff,360.7,0.0,7.4,,0,4749,FF
atlas_binner,func,make_signoff_3,dd65f1a,signoff,51.6,0.0,23.2,27,0,5085,SS; sign-off 1.6d; SIGNOFF OPEN; tool row tried again; drop VDD 2.165% VSS 2.132% at one node per tile
atlas_binner,func,make_signoff_3,dd65f1a,signoff,244.0,0.0,9.8,27,0,5085,FF
shadow_tile,func,make_signoff_4,984d5dd,signoff,22.0,0.0,24.7,13,0,4749,SS; sign-off 1.6d; SIGNOFF PASS; patience 16; 360 RTL points on random cycles
shadow_tile,func,make_signoff_4,984d5dd,signoff,360.7,0.0,7.4,,0,4749,FF
atlas_binner,func,make_signoff_4,984d5dd,signoff,46.2,0.0,30.4,210,0,4757,SS; sign-off 1.6d; SIGNOFF PASS; drop VDD 1.622% VSS 1.681%; 3853 hold buffers
atlas_binner,func,make_signoff_4,984d5dd,signoff,256.7,0.0,12.5,210,0,4757,FF
atlas_binner,func,flat_timing,984d5dd,signoff,22.0,0.0,24.8,,,,SS; both levels flat; make signoff run 4
atlas_binner,func,flat_timing,984d5dd,signoff,222.8,0.0,7.4,,,,FF; both levels flat; make signoff run 4
shadow_tile,func,make_signoff_5,4abfe56,signoff,22.0,0.0,24.7,13,0,4749,SS; sign-off 1.6d; SIGNOFF PASS; release 1.0's tile rebuilt; DEF digest as release 1.0
shadow_tile,func,make_signoff_5,4abfe56,signoff,360.7,0.0,7.4,,0,4749,FF
atlas_binner,func,make_signoff_5,4abfe56,signoff,46.2,0.0,30.4,210,0,4757,SS; sign-off 1.6d; SIGNOFF PASS; release 1.0's top rebuilt; figures as run 4
atlas_binner,func,make_signoff_5,4abfe56,signoff,256.7,0.0,12.5,210,0,4757,FF
atlas_binner_eco1,func,make_signoff_5,4abfe56,signoff,46.3,0.0,30.4,,0,4760,SS; sign-off 1.6d; SIGNOFF PASS; release 1.1 ECO; 34 cells added; 72 nets routed again; drop VDD 1.622% VSS 1.681%
atlas_binner_eco1,func,make_signoff_5,4abfe56,signoff,256.7,0.0,12.5,,0,4760,FF
atlas_binner_eco1,func,flat_timing,4abfe56,signoff,22.0,0.0,24.8,,,,SS; both levels flat; make signoff run 5
atlas_binner_eco1,func,flat_timing,4abfe56,signoff,222.8,0.0,7.4,,,,FF; both levels flat; make signoff run 5
shadow_tile,func,make_signoff_baseline,02f16fa,signoff,22.0,0.0,7.4,13,0,4749,SS/FF; release 1.0's flow on release 1.2's RTL; SIGNOFF PASS; 2004 hold buffers
atlas_binner,func,make_signoff_baseline,02f16fa,signoff,38.0,0.0,8.8,,0,4822,SS/FF; release 1.0's flow on release 1.2's RTL; SIGNOFF PASS; 5123 hold buffers; insertion 488.3 ps
shadow_tile,func,trial_A,fa8d6cb,final,11.3,0.0,11.0,,,,SS/FF flow extraction; hold on extracted wires and chains by leaf; 1350 hold buffers; trial settings on top of the commit; not committed
shadow_tile,func,trial_B,fa8d6cb,final,30.9,0.0,11.0,,,,LVT tree x4 to x24 and sized gates; inputs 20 ps; 631 hold buffers; insertion 233.5 ps; 21.80 mW; trial settings on top of the commit; not committed
shadow_tile,func,trial_D,fa8d6cb,final,33.0,0.0,11.0,,,,LVT tree x8 to x24; 614 hold buffers; insertion 227.7 ps; 22.07 mW; trial settings on top of the commit; not committed
shadow_tile,func,trial_E1,fa8d6cb,final,16.2,0.0,11.2,,,,LVT tree x4 to x12f; no early setup margin; 562 hold buffers; 21.34 mW; trial settings on top of the commit; not committed
shadow_tile,func,trial_E2,fa8d6cb,final,16.1,0.0,10.0,,,,RVT tree with sized gates; insertion 306.6 ps; 21.89 mW; trial settings on top of the commit; not committed
shadow_tile,func,trial_H,1fadb9d,final,19.4,0.0,11.2,,,,threshold recovery in batches; setup held at 20 ps; 21.17 mW; sign-off setup +20.1 ps; trial settings on top of the commit; not committed
shadow_tile,func,trial_R,419f1cf,final,25.6,0.0,11.9,,,,release 1.0's RVT tree with the new repairs; 1323 hold buffers; 21.39 mW; trial settings on top of the commit; not committed
atlas_binner,func,trial_A,fa8d6cb,final,43.1,0.0,12.9,,,,LVT tree; routed stage on the tree stage's port references; 1693 hold buffers; insertion 421.9 ps; trial settings on top of the commit; not committed
shadow_tile,func,make_signoff_6,3310041,signoff,22.7,0.0,10.1,26,0,4644,SS/FF; sign-off 1.6d; SIGNOFF OPEN on the power goal (21.26 mW); 455 hold buffers; insertion 205.7 ps
atlas_binner,func,make_signoff_6,3310041,signoff,26.6,0.0,12.7,10,0,4581,SS/FF; sign-off 1.6d; SIGNOFF OPEN on the power goal (244.66 mW) and the tile's level; 2108 hold buffers; clk insertion 386.5 ps
atlas_binner,func,flat_timing_6,3310041,signoff,18.7,0.0,11.0,,,,SS/FF; both levels flat; setup inside the tiles under the release's 20 ps
atlas_binner,func,flat_timing_6b,3310041,signoff,22.8,0.0,11.0,,,,run 6's exports read again with joined gate inputs one at a time as at sign-off (joined +18.7 ps); own check of 8d66862
shadow_tile,func,trial_S1,1ea2c9e,signoff,25.7,0.0,11.5,,,,clock roots BUFx8; finer threshold batches and SLVT to LVT; 972 hold buffers; 21.11 mW; trial settings on top of the commit; not committed
shadow_tile,func,trial_S2,1ea2c9e,signoff,24.3,0.0,10.9,,,,clock roots BUFx12f; finer threshold batches and SLVT to LVT; 636 hold buffers; 20.87 mW; insertion 200.7 ps; skew 19.5 ps; trial settings on top of the commit; committed as 84bedf7
shadow_tile,func,trial_S3,1ea2c9e,signoff,23.2,0.0,10.3,,,,S2 with the tree's skew bound at 15 ps; 703 hold buffers; 21.18 mW; trial settings on top of the commit; not committed
atlas_binner,func,trial_S4,1ea2c9e,signoff,5.9,0.0,13.0,,,,S2's tile; clock roots BUFx12f; threshold recovery to 30 ps; 1723 hold buffers; input path into u_input at +5.9 ps; trial settings on top of the commit; not committed
atlas_binner,func,trial_S5,1ea2c9e,signoff,20.5,0.0,12.6,,,,S4 with input capture clocks two levels up; 1482 hold buffers; port skew 61.4 ps over 44.4; trial settings on top of the commit; not committed
atlas_binner,func,trial_S6,1ea2c9e,signoff,33.3,0.0,12.7,,,,S4 with threshold recovery kept at 50 ps; 1723 hold buffers; top's own 74.47 mW; skew 56.6 ps; clock latency 370.3 ps; trial settings on top of the commit; committed as 84bedf7
shadow_tile,func,make_signoff_7,84bedf7,signoff,24.3,0.0,10.9,25,0,4656,SS/FF; sign-off 1.6d; SIGNOFF PASS; 20.87 mW; 636 hold buffers; insertion 200.7 ps; skew 19.5 ps
atlas_binner,func,make_signoff_7,84bedf7,signoff,33.3,0.0,12.7,50,0,4537,SS/FF; sign-off 1.6d; SIGNOFF PASS; block 241.40 mW; 1723 hold buffers; clk insertion 360.3 ps; skew 56.6 ps
atlas_binner,func,flat_timing_7,84bedf7,signoff,24.4,0.0,10.9,,,,SS/FF; both levels flat; joined gate inputs read one at a time as at sign-off (joined +23.4 ps)
shadow_tile,func,make_signoff_8,750b729,signoff,24.3,0.0,10.9,25,0,4656,SS/FF; sign-off 1.6d; SIGNOFF PASS; release 1.2's tile again; 20.87 mW; final DEF at run 7's digest
atlas_binner,func,make_signoff_8,750b729,signoff,33.3,0.0,12.7,50,0,4537,SS/FF; sign-off 1.6d; SIGNOFF PASS; release 1.2's top again; block 241.40 mW; final DEF at run 7's digest
atlas_binner_eco2,func,make_signoff_8,750b729,signoff,31.7,0.0,12.7,,0,4537,SS/FF; sign-off 1.6d; SIGNOFF PASS; release 1.3 metal-only ECO; 0 cells added/removed/moved/resized; 25 nets rerouted on M1-M4; 241.40 mW
atlas_binner_eco2,func,flat_timing_8,750b729,signoff,24.4,0.0,10.9,,,,SS/FF; both levels flat with release 1.3's top
shadow_tile_1200,func,grade_T1,0f5e9f6,signoff,15.5,0.0,11.8,,0,,SS/FF; trial; sign-off slack/electrical/power only; 833.33 ps; 22.94 mW; 487 hold buffers
atlas_binner_1200,func,grade_T1,0f5e9f6,signoff,46.4,0.0,12.4,,0,,SS/FF; trial; recovery guard 50 ps; top own 79.84 mW; 2594 hold buffers; flat hold FF +4.0
atlas_binner_1200,func,grade_T2,0f5e9f6,signoff,15.8,0.0,12.2,,0,,SS/FF; trial; recovery guard 20 ps; 2610 hold buffers
atlas_binner_1200,func,grade_T3,406decd,signoff,19.0,0.0,12.5,,0,,SS/FF; trial; tiles balanced by latest register; 2165 hold buffers; flat setup +3.7
shadow_tile_1200,func,grade_T4,406decd,signoff,16.2,0.0,11.7,,0,,SS/FF; trial; outputs 30 ps least delay; 22.98 mW; 495 hold buffers
atlas_binner_1200,func,grade_T5,72f9fa6,signoff,20.0,0.0,12.3,,0,,SS/FF; trial; tiles balanced by mean; 1770 hold buffers; flat setup +8.5
atlas_binner_1200,func,grade_T6,72f9fa6,signoff,30.1,0.0,12.3,,0,,SS/FF; trial; routed margin 30 ps; flat setup +10.1 hold +11.7
shadow_tile_1200,func,make_signoff_9b,85b3d87,signoff,,,,,,4832,SS/FF; sign-off 1.6d; SIGNOFF FAIL goals; power 23.698 mW over 23.2; medium-effort synthesis 29768 cells
shadow_tile_1200,func,make_signoff_9,1a417d5,signoff,15.7,0.0,11.5,249,0,4678,SS/FF; sign-off 1.6d; SIGNOFF PASS; 833.3 ps; 22.742 mW; 532 hold buffers
atlas_binner_1200,func,make_signoff_9,1a417d5,signoff,25.0,0.0,13.4,11,0,4550,SS/FF; sign-off 1.6d; SIGNOFF PASS; block 260.95 mW; 1634 hold buffers
atlas_binner_1200,func,flat_timing_9,1a417d5,signoff,12.8,0.0,6.4,,,,SS/FF; both levels flat; scan_shift FF hold 6.4 under 7 on s_axi_rdata/bresp; listed
atlas_binner_1200,func,grade_T7,7fc88a9,signoff,30.3,0.0,13.3,,,,SS/FF; trial; release 1.3's pin places; shift round holds outputs 10 ps more; flat setup +15.7 hold +11.5; 1591 hold buffers
atlas_binner_1200,func,grade_T8,95a670a,route,,,,,,,trial; input capture lead bounded to 30 ps on placement wires; 2000 hold buffers over 1900
atlas_binner_1200,func,grade_T9,95a670a,signoff,29.9,0.0,12.5,,,,SS/FF; trial; input capture lead bounded to 40 ps; lead 25 ps at sign-off; clocks PASS; 1777 hold buffers
shadow_tile_1200,func,make_signoff_10,79bcb90,signoff,15.7,0.0,11.5,249,0,4678,SS/FF; sign-off 1.6d; SIGNOFF PASS; as run 9
atlas_binner_1200,func,make_signoff_10,79bcb90,signoff,30.3,0.0,13.3,,0,4538,SS/FF; sign-off 1.6d; SIGNOFF FAIL clocks; port skew 53.7 ps over 41.7 at the input FIFO's capture registers
shadow_tile_1200,func,make_signoff_11,95a670a,signoff,15.7,0.0,11.5,249,0,4678,SS/FF; sign-off 1.6d; SIGNOFF PASS; 833.3 ps; 22.742 mW; 532 hold buffers
atlas_binner_1200,func,make_signoff_11,95a670a,signoff,29.9,0.0,12.5,5,0,4558,SS/FF; sign-off 1.6d; SIGNOFF PASS; block 261.15 mW; 1777 hold buffers; port skew 26.9 ps
atlas_binner_1200,func,flat_timing_11,95a670a,signoff,15.7,0.0,11.5,,,,SS/FF; both levels flat; both modes; joined inputs setup 9.2 at SS (report only)
shadow_tile_1200,func,make_signoff_12,de4e467,signoff,15.7,0.0,11.5,249,0,4678,SS/FF; sign-off 1.6d; SIGNOFF PASS; as run 11; hand-off mend in the RTL
atlas_binner_1200,func,make_signoff_12,de4e467,signoff,30.2,0.0,12.7,12,0,4575,SS/FF; sign-off 1.6d; SIGNOFF FAIL electrical; port_buffers at prim_valid; 1993 hold buffers over 1900
shadow_tile_1200,func,make_signoff_13,262443d,signoff,15.7,0.0,11.5,249,0,4678,SS/FF; sign-off 1.6d; SIGNOFF PASS; as run 11
atlas_binner_1200,func,make_signoff_13,262443d,route,,,12.4,,,,port nets kept from the placed repair; FIFO lead 22.6 ps; 2242 hold buffers; stopped after the routed stage
atlas_binner_1200,func,hold_T10,262443d,route,,,12.3,,,,trial; wide heads under 36 ps fed one level higher; FIFO lead 39.8 ps; 3367 hold buffers; withdrawn
atlas_binner_1200,func,hold_T11,262443d,route,,,11.2,,,,trial; run 13 with a routed hold margin of 8 ps; 2016 hold buffers
atlas_binner_1200,func,hold_T12,262443d,signoff,30.2,0.0,12.7,,,,trial; port nets kept from global route on; hold margin 8 ps; 1409 hold buffers; electrical slack corners clocks PASS
shadow_tile_1200,func,make_signoff_14,12aa173,signoff,15.7,0.0,11.5,249,0,4678,SS/FF; sign-off 1.6d; SIGNOFF PASS; as run 11; 532 hold buffers
atlas_binner_1200,func,make_signoff_14,12aa173,signoff,30.2,0.0,12.7,40,0,4518,SS/FF; sign-off 1.6d; SIGNOFF PASS; release 1.5; block 261.30 mW; 1409 hold buffers; port skew 28.7 ps
atlas_binner_1200,func,flat_timing_14,12aa173,signoff,15.7,0.0,11.5,,,,SS/FF; both levels flat; both modes; joined inputs setup 9.6 at SS (report only)
shadow_tile_1200,func,make_signoff_15,d8f092c,signoff,15.7,0.0,11.5,249,0,4678,SS/FF; sign-off 1.6d; SIGNOFF PASS; record unchanged from run 14
atlas_binner_1200,func,make_signoff_15,d8f092c,signoff,30.2,0.0,12.7,40,0,4518,SS/FF; sign-off 1.6d; SIGNOFF PASS 29 checks; pool cases as extra bench; faults check judged; record unchanged from run 14
