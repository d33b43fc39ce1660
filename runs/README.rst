Runs
====

Each row is one run of the flow, on the RTL named in its record, which also says whether its build folder
started empty (runs 011, 012, 015, 017, 020, 021, 022, 024, 025, 026, 027, 028, 030, 032, 033, 036, 038, 040 and 041 are development builds, stage by stage; run 019 rebuilt run 016's folder from the post-route stage; runs 034, 035 and 039 are checks and fits on other runs' databases; run 042 is an ECO on run 037's database whose extraction did not finish). From run 032 on, a row names its level when it is not revision A. Slack is in
ns at the slow corner for setup and the fast corner for hold, with ideal clocks before the clock tree.
Area is the standard-cell area as placed, in mm2. Overflow and DRC columns stay empty until routing.

.. csv-table::
   :header: Record, Stage reached, clk_smp WNS, clk_smp TNS, hclk WNS, hclk TNS, Hold WNS, Overflow, DRC, Area

   001_first_placement, place, -16.074, -15537.8, -1.198, -61.2, 0.029, , , 1.033
   002_placement_scan_enable, place, -9.030, -2270.9, 3.155, 0.0, 0.032, , , 1.063
   003_synthesis_and_channels, synth, , , , , , , , 0.862
   004_placement_met, place, 0.028, 0.0, 3.270, 0.0, 0.030, , , 0.982
   006_clock_tree_and_route, route, -9.886, -1882.6, 3.262, 0.0, -0.204, 0, 0, 1.154
   005_clock_tree_buffer_distance, cts, 0.027, 0.0, 3.193, 0.0, 0.017, , , 
   007_routed_and_signoff, route, -2.197, -41.7, 2.849, 0.0, -0.499, 0, 0, 1.087
   008_post_route_repair, eco, -1.130, , , , -0.168, , , 
   009_four_bank_north_row, signoff, -2.952, -156.1, , , -0.291, 0, 0, 1.133
   010_keepout_and_release_flow, signoff, -1.028, -19.4, 3.030, 0.0, 0.005, 0, 0, 1.081
   014_revision_b_eco_on_run_010, signoff, -1.027, -19.4, , , -0.028, , 0, 
   011_data_flow_floorplan, route, -1.673, -32.8, 3.173, 0.0, -0.085, 0, , 1.083
   012_fitted_wire_model, route, -0.859, -26.4, 3.002, 0.0, -0.284, 0, , 1.087
   015_two_round_global_route, eco, -0.530, -10.3, 2.950, 0.0, 0.096, 0, , 1.093
   016_clean_build_and_release_flow, signoff, -0.530, -10.3, 2.950, 0.0, 0.096, 0, 0, 1.093
   017_band_trunks, cts, 0.070, 0.0, 3.274, 0.0, 0.149, , , 
   018_band_trunks_clean_build, grt, -1.855, -224.5, , , , , , 
   019_post_route_sizing, signoff, -0.788, -12.6, 2.950, 0.0, 0.087, 0, 0, 
   020_post_route_buffering_registers, eco, -0.427, , , , 0.100, , , 
   021_estimator_region, signoff, -0.574, -2.8, 2.901, 0.0, 0.117, 0, , 
   022_result_snapshot_and_correction, grt, -0.023, -0.02, 2.867, 0.0, 0.084, 0, , 1.608
   023_clean_build_estimator_band, signoff, -0.452, -10.5, 2.960, 0.0, 0.108, 0, 0, 1.608
   024_slow_driver_buffers, eco, -0.414, -11.6, 2.960, 0.0, 0.109, , , 
   025_second_post_route_round, eco, -0.771, -6.2, 2.960, 0.0, 0.104, , , 
   026_wide_leaf_buffers, eco, -0.401, -1.7, 2.983, 0.0, 0.106, 0, , 1.608
   027_fitted_estimates_at_every_corner, eco, -0.870, -2.7, 2.784, 0.0, 0.112, 0, , 1.685
   028_global_route_setup_margin, eco, -0.386, -0.7, 2.816, 0.0, 0.090, 0, , 1.687
   030_routed_parasitics_each_round, eco, -0.047, -0.08, 2.816, 0.0, 0.090, , , 1.688
   029_clean_build_closure, signoff, 0.068, 0.0, 3.304, 0.0, 0.109, 0, 0, 1.702
   031_repeat_of_029 (in the record of run 029), eco, 0.068, 0.0, 3.304, 0.0, 0.109, 0, , 1.702
   032_four_channel_first_placement (derivative), grt, 0.020, 0.0, , , 0.153, 5409, , 
   033_read_registers_at_pins, grt, -0.004, -0.004, 3.540, 0.0, 0.150, 1063, , 
   034_decoupling_fill (run 029's layout refilled), signoff, , , , , , , 0, 
   035_array_multipliers, synth, , , , , , , , 0.882
   036_ties_at_loads, grt, 0.301, 0.0, 3.339, 0.0, 0.138, 0, , 
   036_ties_at_loads (derivative), grt, 0.198, 0.0, 3.265, 0.0, 0.150, 0, , 
   037_release_run_three_levels, signoff, 0.065, 0.0, 3.439, 0.0, 0.100, 0, 0, 1.703
   037_release_run_three_levels (derivative), signoff, 0.043, 0.0, 3.281, 0.0, 0.077, 0, 0, 1.945
   038_checks_after_reroute, eco, 0.065, 0.0, 3.439, 0.0, 0.100, , , 
   040_far_clock_sinks (derivative), cts, -0.038, -0.038, , , 0.390, , , 
   041_check_round_hold (derivative), eco, , , , , , , , 
   042_revb_clock_spacing, eco, , , , , , , , 
   043_release_run_1_3, signoff, 0.094, 0.0, 3.447, 0.0, 0.101, 0, 0, 1.703
   043_release_run_1_3 (derivative), signoff, 0.022, 0.0, 3.294, 0.0, 0.084, 0, 0, 1.946
   044_release_run_1_4, signoff, 0.059, 0.0, 3.445, 0.0, 0.101, 0, 0, 1.703
   044_release_run_1_4 (derivative), signoff, 0.094, 0.0, 3.221, 0.0, 0.104, 0, 0, 1.946
