name,figure,value
sve_port,bench_port_rate_mdps,450
sve_port,cell_area_um2,11290.3
sve_port,core_area_um2,21185.6
sve_port,die_area_um2,21841.5
sve_port,excepted_endpoints,0
sve_port,exceptions,1
sve_port,hold_slack_ns,0.00303
sve_port,period_ns,1.111
sve_port,power_mw,73.213
sve_port,setup_slack_ns,0.006726
sve_port,synth_cells,51186
sve_port,timed_endpoints,59130
sve_port,wire_length_um,588080
sve_top,bench_port_rate_mdps,450
sve_top,cell_area_um2,7266.57
sve_top,core_area_um2,221068
sve_top,die_area_um2,226365
sve_top,excepted_endpoints,604
sve_top,exceptions,9
sve_top,hold_slack_ns,-0.02944
sve_top,max_delays_ns,11.111
sve_top,period_ns,1.111
sve_top,power_mw,12.5624
sve_top,setup_slack_ns,-0.002836
sve_top,synth_cells,20672
sve_top,timed_endpoints,44716
sve_top,wire_length_um,533254
