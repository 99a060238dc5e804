name,figure,value
sve_port,bench_port_rate_mdps,450
sve_port,cell_area_um2,11689.8
sve_port,core_area_um2,21185.6
sve_port,die_area_um2,21841.5
sve_port,excepted_endpoints,0
sve_port,exceptions,1
sve_port,hold_slack_ns,-0.03275
sve_port,period_ns,1.111
sve_port,power_mw,76.2082
sve_port,setup_slack_ns,0.011075
sve_port,synth_cells,51194
sve_port,timed_endpoints,60636
sve_port,wire_length_um,631846
sve_top,bench_port_rate_mdps,450
sve_top,cell_area_um2,7655.77
sve_top,core_area_um2,221068
sve_top,die_area_um2,226365
sve_top,excepted_endpoints,604
sve_top,exceptions,9
sve_top,hold_slack_ns,1.1e-05
sve_top,max_delays_ns,11.111
sve_top,period_ns,1.111
sve_top,power_mw,13.0817
sve_top,setup_slack_ns,0.00051
sve_top,synth_cells,20870
sve_top,timed_endpoints,44892
sve_top,wire_length_um,548554
