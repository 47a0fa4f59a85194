run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
slice_synth_1,cre_slice,synthesis,-12,,,,,1637.2,slice_synth_1.rst
slice_place_1,cre_slice,detailed placement,70.6,0.0,-3.6,0.0996,,1888.7,slice_place_1.rst
top_synth_1,cre_top,synthesis,3.6,,,,,2449.3,top_synth_1.rst
top_place_1,cre_top,detailed placement,125.7,0.0,12.7,0.0988,,3163.9,top_place_1.rst
slice_cts_1,cre_slice,clock tree,20.0,0.0,10.0,,,2003.4,slice_cts_1.rst
slice_route_1,cre_slice,detailed route,25.1,0.0,11.8,0,370,2018.2,slice_route_1.rst
slice_route_2,cre_slice,final,50.5,0.0,10.8,0,0,2018.4,slice_route_2.rst
slice_signoff_1,cre_slice,sign-off,68.0,0.0,10.7,0,0,2019.9,cre_slice_signoff_1.rst
slice_signoff_2,cre_slice,sign-off,68.0,0.0,10.7,0,0,2019.9,cre_slice_signoff_2.rst
slice_route_3,cre_slice,final,50.6,0.0,13.0,0,0,1959.5,slice_route_3.rst
slice_signoff_3,cre_slice,sign-off,61.1,0.0,12.9,0,0,1959.5,cre_slice_signoff_3.rst
top_grt_1,cre_top,global route (stopped at pin access),43.7,0.0,9.9,,,,top_route_1.rst
top_grt_2,cre_top,global route (congestion),22.9,0.0,9.9,27037,,,top_route_1.rst
top_grt_3,cre_top,global route (stopped in repair),-38.5,-72.4,10.4,1257,,6274.8,top_route_1.rst
top_grt_4,cre_top,global route,70.6,0.0,10.0,1137,,3718.6,top_route_1.rst
top_route_1,cre_top,final,66.3,0.0,10.0,394,0,,top_route_2.rst
top_route_2,cre_top,final,64.4,0.0,11.8,140,0,,top_route_2.rst
top_route_3,cre_top,final,21.0,0.0,7.4,153,0,,top_route_2.rst
top_route_4,cre_top,final,70.1,0.0,10.5,125,0,3710.6,top_route_2.rst
top_route_5,cre_top,final,71.9,0.0,9.9,110,0,3802.6,top_route_2.rst
top_signoff_1,cre_top,sign-off,32.8,0.0,-0.4,110,0,3802.6,cre_top_signoff_1.rst
flat_timing_1,cre_top,flat timing with the slices,32.1,0.0,-22.3,,,,flat_timing_1.rst
flat_clock_1,cre_top,flat clock arrivals with the slices,,,,,,,flat_clock_1.rst
top_route_6,cre_top,final,110.2,0.0,11.4,2091,0,3622.3,top_route_3.rst
top_signoff_2,cre_top,sign-off,120.3,0.0,5.3,2091,0,3622.3,cre_top_signoff_2.rst
flat_timing_2,cre_top,flat timing with the slices (top cf3c4594),67.1,0.0,-10.2,,,,flat_timing_1.rst
make_signoff_1,both,sign-off from a clean checkout,61.1 / 120.3,0.0,12.9 / 5.3,,0,,make_signoff_1.rst
eco_synth_1,cre_slice,synthesis (ECO),-6,,,,,1651.6,eco_synth_1.rst
eco_layout_1,cre_slice,ECO layout (final),65.5,0.0,11.3,,0,,eco_layout_1.rst
eco_layout_1,cre_top,ECO layout (final),54.0,0.0,0.2,,0,,eco_layout_1.rst
slice_route_4,cre_slice,final,63.2,0.0,11.4,0,0,1921.9,slice_route_4.rst
top_route_7,cre_top,detailed route (stopped: 5339 M7 shorts),,,,2325,5339,,top_route_4.rst
top_route_8,cre_top,global route (clock trunks on M5 to M7),63.6,0.0,10.1,2325,,,top_route_4.rst
top_route_9,cre_top,final (no hold repair on global routes),54.0,0.0,0.2,2321,0,,top_route_4.rst
flat_timing_3,cre_top,flat timing with the slices (top_route_9),78.2,0.0,-19.0,,,,top_route_4.rst
top_route_10,cre_top,detailed route (slice clock delay before repair; stopped: 5402 M7 shorts),,,,2399,5751,,top_route_4.rst
top_route_11,cre_top,global route (register block in the channel; GRT-0116),,,,,,,top_route_4.rst
top_route_12,cre_top,global route (register block at the north-west corner; GRT-0116),-225.5,,,,,,top_route_4.rst
top_route_13,cre_top,final (slice clock delay after detailed route),54.0,0.0,0.2,2321,0,,top_route_4.rst
flat_timing_4,cre_top,flat timing with the slices (top_route_13),39.7,0.0,1.4,,,,top_route_4.rst
top_signoff_3,cre_top,sign-off (third whole run),56.9,0.0,8.3,2387,0,3557.0,cre_top_signoff_3.rst
slice_signoff_4,cre_slice,sign-off (fourth whole run),66.8,0.0,12.6,0,0,1921.9,cre_slice_signoff_4.rst
eco_layout_2,cre_slice,ECO sign-off (whole),67.3,0.0,12.6,,0,1933.4,eco_layout_2.rst
eco_layout_2,cre_top,ECO sign-off (whole),56.9,0.0,8.3,,0,3557.1,eco_layout_2.rst
make_signoff_2,both,"sign-off of both revisions from a clean checkout (43482e5)",66.8 / 56.9 / 67.3 / 56.9,0.0,12.6 / 8.3 / 12.6 / 8.3,,0,,make_signoff_2.rst
top_crossings_1,cre_top,"global route, release 1.0 (b7a7a03), nets across the slices, gaps and channel by bus",-16.6,-18.0,-21.1,2387,,,top_crossings_1.rst
slice_pins_1,cre_slice,detailed placement (pins by destination),97.1,0.0,-3.4,0.0999,,1907.1,slice_pins_1.rst
mutants_2,both,"function checks, release 1.1 bench (slice 30/30 and 20/20, top 29/30 and 18/20, both revisions)",,,,,,,mutants_2.rst
top_route_5,cre_top,"routed, M7 held back from the counted crossings, slice clock delay by slice (fa63d86)",99.8,0.0,9.6,2,0,3455.2,top_route_5.rst
make_signoff_3,both,"sign-off of both revisions from a clean checkout (79ee274)",50.3 / 106.8 / 50.5 / 106.8,0.0,5.2 / 9.0 / 5.3 / 9.1,2,0,,make_signoff_3.rst
top_cells_1,cre_top,"routed, placer keeps its pass at 0.18, routed layers' signal RC, recovery keeping 60 ps, hold on the routed top with HB3 and HB4 (f6da61a)",69.1,0.0,12.2,20,0,3306.5,top_cells_1.rst
make_signoff_4,both,"sign-off of both revisions from a clean checkout of 943a59e, the ECO top again after ede5efb; release bars of both",50.3 / 45.2 / 50.5 / 44.9,0.0,5.2 / 11.9 / 5.3 / 11.9,20,0,,make_signoff_4.rst
grade_935_1,both,"release 1.2 layouts timed at 1069 ps, sign-off timing group (12e891e)",-28.2 / -61.8,-164.2 / -1648.0,5.2 / 11.9,20,0,1927.7 / 3306.5,grade_935_1.rst
grade_935_1,both,"trial 1: layout closed at 1069 ps with SLVT, clean run of a778356; top hold miss, flat hold -16.2, ECO stopped",63.9 / 17.4,0.0,7.3 / -1.4,65,0,1940.5 / 3184.3,grade_935_1.rst
grade_935_1,cre_top,"trial 3: hold in every round with small cells, measured slice clock balance (sign-off timing group at 1069 ps)",17.5,0.0,8.5,,0,,grade_935_1.rst
grade_935_1,cre_top,"trial 6: slice clock pins to the top's register mean, late leaves sized (sign-off timing group at 1069 ps; flat setup +11.4, hold +6.9, skew 37.5 SS)",17.5,0.0,8.5,,0,,grade_935_1.rst
make_signoff_5,both,"sign-off of both revisions and grades from a clean checkout of 165a75a (850 / 935 MHz: slice, top)",105.9 / 63.9 / 124.5 / 17.5,0.0,7.3 / 8.5,65,0,1940.5 / 3181.3,make_signoff_5.rst
make_signoff_5b,both,"second clean make signoff of ce23fa3, record compared (850 / 935 MHz: slice, top)",105.9 / 63.9 / 124.5 / 17.5,0.0,7.3 / 8.5,65,0,1940.5 / 3181.3,make_signoff_5.rst
release_14_1,both,"release 1.4 from a clean checkout of 6ea3c0f, metal revision from d79a038 (850 / 935 MHz: slice, top; top equiv open on spare flops)",118.8 / 76.8 / 162.2 / 55.2,0.0,14.7 / 6.8,861,0,1957.7 / 3216.9,release_14_1.rst
release_14_2,both,"release 1.4 second build, make signoff --record from a clean checkout of f903838, ECO and metal tops rerun in the same checkout (850 / 935 MHz: slice, top; top equiv open on spare flops)",118.8 / 76.8 / 155.1 / 48.1,0.0,14.7 / 9.3,254,0,1957.7 / 3218.5,release_14_2.rst
release_14_3,both,"release 1.4 third build, one make signoff from a clean clone of e6c3837, record compared, layouts identical to the second build's (850 / 935 MHz: slice, top; top equiv open on spare flops)",118.8 / 76.8 / 155.1 / 48.1,0.0,14.7 / 9.3,254,0,1957.7 / 3218.5,release_14_3.rst
release_14_4,both,"release 1.4 fourth build, one make signoff from a clean clone of e3fe34a, record compared; metal fix on edited wires, 9 masks (850 / 935 MHz: slice, top; top equiv open on spare flops)",118.8 / 76.8 / 155.1 / 48.1,0.0,14.7 / 9.3 (metal 6.6),254,0,1957.7 / 3218.5,release_14_4.rst
release_15_1,both,"release 1.5 build, make signoff --record from a clean clone of 456ecfe; top laid out again on the changed RTL, routed hold margin 15 ps after trials at 5 and 10 ps (850 / 935 MHz: slice, top; top equiv open on spare flops)",118.8 / 76.8 / 125.3 / 18.3,0.0,14.7 / 12.1 (metal shift 10.5),746,0,1957.7 / 3320.5,release_15_1.rst
release_16_1,both,"release 1.6 build, make signoff --record from a clean clone of 287b243 (metal steps run again after a full disk); top laid out again on the changed RTL, stream inputs 10 ps more routed hold margin, ECO operand and metal-fix scripts mended (850 / 935 MHz: slice, top; top equiv open on spare flops)",118.8 / 76.8 / 129.8 / 22.8,0.0,14.7 / 17.5 (metal 17.5, flat 12.2),20,0,1957.7 / 3314.2,release_16_1.rst
