name,figure,value
occupancy_chip,bench_bist_cycles,51240
occupancy_chip,bench_pixels_per_us,100
occupancy_chip,bench_virus_from_ns,86157
occupancy_chip,bench_virus_to_ns,110898
occupancy_chip,cell_area_um2,758027
occupancy_chip,core_area_um2,5.51878e+06
occupancy_chip,die_area_um2,9.84253e+06
occupancy_chip,excepted_endpoints,416
occupancy_chip,exceptions,20
occupancy_chip,hold_slack_ns,0.060915
occupancy_chip,max_delays_ns,9.708
occupancy_chip,multicycles,6
occupancy_chip,period_ns,9.708
occupancy_chip,power_mw,59.7282
occupancy_chip,setup_slack_ns,0.886043
occupancy_chip,synth_cells,28693
occupancy_chip,timed_endpoints,60920
occupancy_chip,wire_length_um,4.94909e+06
