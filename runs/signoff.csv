name,figure,value
kilkee_zenc,bench_block_interval,826
kilkee_zenc,bench_lanes,4
kilkee_zenc,bench_paced_block_interval,1826
kilkee_zenc,block_interval_over_lane_part,-198
kilkee_zenc,cell_area_um2,18671.5
kilkee_zenc,core_area_um2,49693.5
kilkee_zenc,die_area_um2,50674.8
kilkee_zenc,die_aspect,1.39462
kilkee_zenc,excepted_endpoints,745
kilkee_zenc,exceptions,23
kilkee_zenc,hold_slack_ns,0.003516
kilkee_zenc,max_delays_ns,11.25
kilkee_zenc,period_ns,1.25
kilkee_zenc,power_mw,80.2312
kilkee_zenc,setup_slack_ns,0.006251
kilkee_zenc,synth_cells,110185
kilkee_zenc,timed_endpoints,146516
kilkee_zenc,wire_length_um,737499
