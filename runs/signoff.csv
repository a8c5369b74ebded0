name,figure,value
tumen_btp,bench_cycles,13819
tumen_btp,bench_samples_per_cycle,2
tumen_btp,bench_updates_per_subfield,1
tumen_btp,cell_area_um2,9531.44
tumen_btp,core_area_um2,39628.9
tumen_btp,die_area_um2,41403
tumen_btp,excepted_endpoints,354
tumen_btp,exceptions,16
tumen_btp,hold_slack_ns,-0.000804
tumen_btp,max_delays_ns,0.94
tumen_btp,period_ns,0.941176
tumen_btp,power_mw,118.246
tumen_btp,setup_slack_ns,0.028311
tumen_btp,synth_cells,56892
tumen_btp,timed_endpoints,45161
tumen_btp,wire_length_um,431829
