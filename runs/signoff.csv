name,figure,value
zumaia_mf,bench_selector_cycles,83
zumaia_mf,bench_superblock_cycles,1024
zumaia_mf,cell_area_um2,11433.1
zumaia_mf,core_area_um2,41999.1
zumaia_mf,die_area_um2,43837.6
zumaia_mf,excepted_endpoints,5882
zumaia_mf,exceptions,20
zumaia_mf,hold_slack_ns,0.01191
zumaia_mf,max_delays_ns,10.909
zumaia_mf,period_ns,0.909
zumaia_mf,power_mw,52.6252
zumaia_mf,setup_slack_ns,0.013901
zumaia_mf,synth_cells,76634
zumaia_mf,timed_endpoints,51422
zumaia_mf,wire_length_um,533264
