run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice_synthesis,rockjumper_slice,synthesis,,,,,,11319.9
slice_floorplan_first_figure,rockjumper_slice,placement,126.1,0.0,-10.6,0.10,,11203
slice_placement,rockjumper_slice,placement,125.0,0.0,-10.2,0.10,,11129
top_synthesis,rockjumper,synthesis,,,,,,114042
top_first_global_placement,rockjumper,global placement,-3157.5,-32440.4,,0.10,,
top_reset_paths_cut,rockjumper,placement,-22.8,-22.8,-1.6,0.10,,110520
top_chains_out_and_back,rockjumper,placement,-36.7,-1060.8,,0.10,,108866
top_control_pins_at_fifo,rockjumper,placement,-39.1,-1060.1,-1.9,0.10,,108831
slice_cts,rockjumper_slice,cts,102.9,0.0,7.5,,,11521
slice_global_route,rockjumper_slice,global route,70.6,0.0,0.2,0,,11521
slice_route,rockjumper_slice,detailed route,84.0,0.0,-13.6,0,0,11521
slice_route_hold_margin_25,rockjumper_slice,cts,,,,,,
slice_route_grt_repair,rockjumper_slice,detailed route,17.7,0.0,5.0,0,0,
slice_route_slew_margin,rockjumper_slice,detailed route,24.2,0.0,4.9,0,0,11640
slice_signoff,rockjumper_slice,sign-off,24.2,0.0,4.9,0,0,11640
top_placement_fifo_pair,rockjumper,placement,1.8,0.0,,0.10,,108904
top_cts_regional_taps,rockjumper,cts,-2.1,-4.5,-15.7,,,109683
top_global_route,rockjumper,global route,-20.3,-353.8,-49.2,0,,
top_detailed_route_drt0073,rockjumper,detailed route,,,,,,
top_cts_bank_chains,rockjumper,cts,-0.7,-0.7,-53.7,,,
top_grt_bank_chains_stopped_before_repair,rockjumper,global route,-206.5,-21095.8,-138.1,,,
top_cts_bank_leaf,rockjumper,cts,0.1,0.0,-39.1,,,109842
top_grt_hold_margin_5,rockjumper,global route,-84.5,-4540.6,-56.3,0,,
top_detailed_route,rockjumper,detailed route,-66.1,-1095.0,-61.3,0,110,
top_eco_incremental_drt1231,rockjumper,eco,,,,,,
top_eco_incremental_retry_drt0206,rockjumper,eco,,,,,2684,
top_eco_full_reroute_overlaps,rockjumper,eco,-53.5,-226.8,-67.1,0,0,
top_eco,rockjumper,eco,-36.8,-167.2,-55.1,0,0,
top_final,rockjumper,final,-36.8,-145.5,-57.6,0,0,110148
top2_cts,rockjumper,clock tree,0.8,0.0,12.7,,,109892
top2_global_route,rockjumper,global route,-40.2,-205.5,-4.8,0,,
top2_detailed_route,rockjumper,detailed route,29.6,0.0,-32.6,0,0,
top2_eco,rockjumper,eco,0.9,0.0,-41.5,0,0,
top2_eco_hold_round,rockjumper,eco,-12.0,-12.8,3.4,0,0,
top2_final,rockjumper,final,-12.0,-12.8,3.4,0,0,110122
top3_place,rockjumper,placement,2.4,0.0,,,,109161
top3_cts,rockjumper,clock tree,0.5,0.0,12.0,,,109809
top3_global_route,rockjumper,global route,-44.5,-116.6,-33.2,0,,
top3_detailed_route,rockjumper,detailed route,-20.6,-23.8,-26.6,,0,
top3_eco,rockjumper,eco,-24.7,-24.7,-53.1,,0,
top3_eco_hold_round,rockjumper,eco,-9.5,-9.5,2.8,,0,
top3_eco_setup_round,rockjumper,eco,6.0,0.0,2.8,,0,
top3_final,rockjumper,final,6.0,0.0,2.8,0,0,110180
tree_trial_cts,rockjumper,clock tree,-0.4,,13.6,,,109881
tree_trial_global_route,rockjumper,global route,-18.9,-93.5,-13.8,0,,
tree_trial_detailed_route,rockjumper,detailed route,-33.0,-59.1,-24.9,,0,
tree_trial_eco,rockjumper,eco,-26.0,-324.3,-39.1,,0,
tree_trial_eco_hold_round,rockjumper,eco,-139.8,-1040.5,-38.9,,0,
top4_eco,rockjumper,eco,-24.7,-24.7,-53.1,,0,
top4_eco_hold_round,rockjumper,eco,-9.5,-9.5,2.8,,0,
top4_eco_setup_round,rockjumper,eco,6.0,0.0,2.8,,0,
top4_final,rockjumper,final,6.0,0.0,2.8,0,0,110180
top4_signoff,rockjumper,sign-off,4.5,0.0,2.8,,0,
slice5_cts,rockjumper_slice,cts,116.3,0.0,7.8,,,
slice5_global_route,rockjumper_slice,global route,73.5,0.0,-3.4,0,,
slice5_route,rockjumper_slice,detailed route,71.6,0.0,-10.6,0,0,
slice5_eco,rockjumper_slice,eco,79.7,0.0,1.9,0,0,11639.7
slice5_signoff,rockjumper_slice,sign-off,79.7,0.0,1.9,0,0,11639.7
top5_cts_tap_hang,rockjumper,cts,-33.9,-87.6,8.6,,,
top5_grt_tap_hang,rockjumper,global route,-34.0,-196.4,-69.6,0,,
top5_cts,rockjumper,cts,-33.9,-57.0,13.2,,,108186
top5_grt,rockjumper,global route,-19.3,-45.8,-36.0,0,,
top5_route_wide_trunk,rockjumper,detailed route,,,,0,146,
top5b_cts,rockjumper,cts,-33.9,-97.2,13.2,,,
top5b_grt,rockjumper,global route,-23.2,-329.5,-36.0,0,,
top5b_route,rockjumper,detailed route,-35.7,-74.9,-53.0,0,0,
top5b_final,rockjumper,final,-43.8,-43.8,3.7,,0,108468
top6a_grt_centred,rockjumper,global route,-27.7,-418.2,-68.5,0,,
top6b_grt_copies,rockjumper,global route,-27.3,-46.7,-68.5,0,,
top6_grt,rockjumper,global route,-19.4,-33.7,-68.5,0,,108122
top6_route,rockjumper,detailed route,-48.2,-90.0,-57.7,0,0,
top6_final,rockjumper,final,-32.4,-40.1,-8.2,,0,108810
slice6_reset_budget_final,rockjumper_slice,final,61.8,0.0,7.1,,0,11655
release_slice_final,rockjumper_slice,final,61.8,0.0,7.1,,0,11655
release_top_grt,rockjumper,global route,-19.5,-40.0,-4.2,0,,
release_top_route,rockjumper,detailed route,-17.7,-31.1,-36.4,0,0,
release_top_final,rockjumper,final,-0.3,-0.3,10.3,,0,108831
eighth_top_final_round_incremental,rockjumper,final round,9.3,0.0,10.3,,709,
eighth_top_final_round,rockjumper,final round,16.5,0.0,10.3,,0,
eighth_top_final,rockjumper,final,16.2,0.0,10.3,,0,108832
ninth_tree_held_trunk,rockjumper,tree,-1.6,-1.6,13.8,,,108129
ninth_grt_held_trunk,rockjumper,global route,-20.3,-49.4,5.7,0,,
ninth_close_check_on_5_2_route,rockjumper,closing check,-17.7,,-36.4,,,
ninth_trial_close_release_layout,rockjumper,closing round,16.2,0.0,10.3,,,
ninth_trial_final,rockjumper,final,16.2,0.0,10.3,,0,108832
ninth_close_raw_route,rockjumper,closing round (stopped on DRT-1231),,,,,,
tenth_rebuild_5f3f3fb_grt,rockjumper,global route,-20.3,-49.4,-4.2,0,,
tenth_rebuild_5f3f3fb_route,rockjumper,detailed route,-10.1,-26.3,-36.4,,,
tenth_rebuild_5f3f3fb_eco,rockjumper,ECO round,-11.3,,-56.9,,,
tenth_rebuild_5f3f3fb_hold_round,rockjumper,hold round,-28.3,,5.9,,,
tenth_rebuild_5f3f3fb_setup_round,rockjumper,setup round,11.7,0.0,5.9,,,
tenth_rebuild_5f3f3fb_final_round,rockjumper,final round,25.0,0.0,6.7,,,
tenth_rebuild_5f3f3fb_close,rockjumper,closing round,25.1,0.0,10.8,,0,
tenth_rebuild_5f3f3fb_signoff,rockjumper,sign-off,24.9,0.0,10.8,,0,
tenth_release_f6debbb_grt,rockjumper,global route,-20.3,-49.4,-4.2,0,,
tenth_release_f6debbb_route,rockjumper,detailed route,-10.1,-26.3,-36.4,,,
tenth_release_f6debbb_close,rockjumper,closing round,25.1,0.0,10.8,,0,
tenth_release_f6debbb_signoff,rockjumper,sign-off,24.9,0.0,10.8,,0,
eleventh_trial_slice_route,rockjumper_slice,detailed route,-34.5,-56.3,5.5,,,
eleventh_trial_slice_eco,rockjumper_slice,ECO,16.3,0.0,6.7,,0,
eleventh_rebuild_0d6e479_slice_signoff,rockjumper_slice,sign-off,16.3,0.0,6.7,,0,
eleventh_rebuild_0d6e479_grt,rockjumper,global route,-13.6,-29.4,-65.7,,,
eleventh_rebuild_0d6e479_route,rockjumper,detailed route,1.2,0.0,-72.3,,0,
twelfth_release_5fef11c_slice_signoff,rockjumper_slice,sign-off,16.3,0.0,6.7,,0,
twelfth_probe_slice_eco_wires_kept,rockjumper_slice,ECO,59.2,0.0,5.5,,,
twelfth_trial_top_eco,rockjumper,ECO,-7.1,-18.5,-48.8,,0,
thirteenth_trial_slice_eco_swaps,rockjumper_slice,ECO,13.2,0.0,5.5,,0,
thirteenth_trial_slice_signoff,rockjumper_slice,sign-off trial,13.2,0.0,5.5,,0,
thirteenth_trial_top_grt,rockjumper,global route,-39.7,,-51.3,,,
thirteenth_trial_top_route,rockjumper,detailed route,-24.3,-30.1,-52.2,,0,
thirteenth_trial_top_eco,rockjumper,ECO,12.3,0.0,7.5,,0,
thirteenth_trial_top_setup_round,rockjumper,setup round,28.7,0.0,7.5,,,
thirteenth_trial_top_close,rockjumper,closing round,27.4,0.0,10.4,,0,
fourteenth_trial_slice_eco_swaps,rockjumper_slice,ECO,13.2,0.0,5.5,,0,
fourteenth_trial_slice_signoff,rockjumper_slice,sign-off trial,13.2,0.0,5.5,,0,
fourteenth_trial_top_grt,rockjumper,global route,-16.6,-81.2,-68.9,0,,
fourteenth_trial_top_route,rockjumper,detailed route,-23.2,-37.8,-68.7,,0,
fifteenth_build_slice_signoff,rockjumper_slice,sign-off,13.2,0.0,5.5,,0,
fifteenth_build_top_grt,rockjumper,global route,-16.6,,,0,,
sixteenth_build_slice_signoff,rockjumper_slice,sign-off,13.2,0.0,5.5,,0,
sixteenth_build_top_grt,rockjumper,global route,-16.6,-81.2,-68.9,0,,
sixteenth_build_top_route,rockjumper,detailed route,-23.2,-37.8,-68.7,,0,
sixteenth_build_top_eco,rockjumper,ECO,-8.1,-8.1,2.0,,0,
sixteenth_build_top_setup_round,rockjumper,setup round,21.1,0.0,2.0,,,
seventeenth_trial_top_tree,rockjumper,tree,-0.2,-0.2,13.1,,,
seventeenth_trial_top_grt,rockjumper,global route,-8.8,-33.5,-68.8,0,,
seventeenth_trial_top_route,rockjumper,detailed route,1.1,0.0,-81.3,,0,
eighteenth_trial_top_eco,rockjumper,ECO,14.8,0.0,-14.9,0,0,
eighteenth_trial_top_setup_round,rockjumper,setup round,21.1,0.0,-14.9,,,
eighteenth_trial_top_slew_round,rockjumper,slew round,21.1,0.0,-14.9,,0,
eighteenth_trial_top_close,rockjumper,closing round,20.1,0.0,10.3,,0,
eighteenth_trial_split_top_tree,rockjumper,tree,-0.2,-0.2,13.1,,,
eighteenth_trial_split_top_grt,rockjumper,global route,-30.3,-219.4,-68.5,0,,
eighteenth_trial_split_top_route,rockjumper,detailed route,-41.2,-174.0,-54.7,,0,
