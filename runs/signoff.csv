name,figure,value
txf_combine,bench_cycles_per_1000_pixels,2000
txf_combine,bench_latency_cycles,20
txf_combine,bench_passes_per_level,1
txf_combine,cell_area_um2,4083.89
txf_combine,core_area_um2,7652.75
txf_combine,die_area_um2,7842.87
txf_combine,excepted_endpoints,0
txf_combine,exceptions,5
txf_combine,hold_slack_ns,0.011947
txf_combine,period_ns,0.943
txf_combine,power_mw,15.0569
txf_combine,setup_slack_ns,0.011684
txf_combine,synth_cells,25902
txf_combine,timed_endpoints,21229
txf_combine,wire_length_um,148920
txf_slice,cell_area_um2,1846.31
txf_slice,core_area_um2,6865.43
txf_slice,die_area_um2,7056.72
txf_slice,excepted_endpoints,0
txf_slice,exceptions,5
txf_slice,hold_slack_ns,0.012043
txf_slice,period_ns,0.943
txf_slice,power_mw,21.3054
txf_slice,setup_slack_ns,0.150235
txf_slice,synth_cells,10442
txf_slice,timed_endpoints,11458
txf_slice,wire_length_um,86345
txf_slice-eco,cell_area_um2,1846.38
txf_slice-eco,cells_added_or_moved,1
txf_slice-eco,core_area_um2,6865.43
txf_slice-eco,die_area_um2,7056.72
txf_slice-eco,excepted_endpoints,0
txf_slice-eco,exceptions,5
txf_slice-eco,hold_slack_ns,0.012046
txf_slice-eco,period_ns,0.943
txf_slice-eco,power_mw,21.3116
txf_slice-eco,setup_slack_ns,0.149332
txf_slice-eco,synth_cells,10292
txf_slice-eco,timed_endpoints,11458
txf_slice-eco,wire_length_um,86372.5
txf_top,bench_cycles_per_1000_pixels,2000
txf_top,bench_latency_cycles,20
txf_top,bench_passes_per_level,1
txf_top,cell_area_um2,3159.4
txf_top,core_area_um2,45594.8
txf_top,cycles_per_pass,1
txf_top,die_area_um2,47707.5
txf_top,excepted_endpoints,9285
txf_top,exceptions,15
txf_top,hold_slack_ns,0.009043
txf_top,max_delays_ns,0.9
txf_top,period_ns,0.943
txf_top,power_mw,116.95
txf_top,setup_slack_ns,0.015039
txf_top,synth_cells,17048
txf_top,timed_endpoints,22586
txf_top,wire_length_um,343975
txf_top-eco,bench_cycles_per_1000_pixels,2000
txf_top-eco,bench_latency_cycles,20
txf_top-eco,bench_passes_per_level,1
txf_top-eco,cell_area_um2,3162.17
txf_top-eco,cells_added_or_moved,23
txf_top-eco,core_area_um2,45594.8
txf_top-eco,cycles_per_pass,1
txf_top-eco,die_area_um2,47707.5
txf_top-eco,excepted_endpoints,9294
txf_top-eco,exceptions,15
txf_top-eco,hold_slack_ns,0.009232
txf_top-eco,max_delays_ns,0.9
txf_top-eco,period_ns,0.943
txf_top-eco,power_mw,116.986
txf_top-eco,setup_slack_ns,0.011327
txf_top-eco,synth_cells,17007
txf_top-eco,timed_endpoints,22607
txf_top-eco,wire_length_um,344814
txf_top-hold-off,bench_cycles_per_1000_pixels,2000
txf_top-hold-off,bench_latency_cycles,20
txf_top-hold-off,bench_passes_per_level,1
txf_top-hold-off,cell_area_um2,3162.17
txf_top-hold-off,cells_changed,6
txf_top-hold-off,core_area_um2,45594.8
txf_top-hold-off,cycles_per_pass,1
txf_top-hold-off,die_area_um2,47707.5
txf_top-hold-off,excepted_endpoints,9300
txf_top-hold-off,exceptions,15
txf_top-hold-off,hold_slack_ns,0.009279
txf_top-hold-off,max_delays_ns,0.9
txf_top-hold-off,period_ns,0.943
txf_top-hold-off,power_mw,116.841
txf_top-hold-off,setup_slack_ns,0.011395
txf_top-hold-off,synth_cells,17140
txf_top-hold-off,timed_endpoints,22616
txf_top-hold-off,wire_length_um,345213
