name,figure,value
tiq_cluster,bench_dispatch_per_cycle,4
tiq_cluster,bench_issue_per_cycle,8
tiq_cluster,cell_area_um2,7297.35
tiq_cluster,core_area_um2,14049.8
tiq_cluster,die_area_um2,14156.6
tiq_cluster,excepted_endpoints,0
tiq_cluster,exceptions,2
tiq_cluster,hold_slack_ns,0.007814
tiq_cluster,period_ns,1.111
tiq_cluster,power_mw,11.5191
tiq_cluster,setup_slack_ns,0.005437
tiq_cluster,synth_cells,49352
tiq_cluster,timed_endpoints,18218
tiq_cluster,wire_length_um,370353
tiq_dispatch,bench_dispatch_per_cycle,4
tiq_dispatch,bench_issue_per_cycle,8
tiq_dispatch,cell_area_um2,8620.92
tiq_dispatch,core_area_um2,17301.4
tiq_dispatch,die_area_um2,17433
tiq_dispatch,excepted_endpoints,0
tiq_dispatch,exceptions,2
tiq_dispatch,hold_slack_ns,0.002128
tiq_dispatch,period_ns,1.111
tiq_dispatch,power_mw,14.9453
tiq_dispatch,setup_slack_ns,0.004052
tiq_dispatch,synth_cells,64959
tiq_dispatch,timed_endpoints,21224
tiq_dispatch,wire_length_um,661934
tiq_top,bench_dispatch_per_cycle,4
tiq_top,bench_issue_per_cycle,8
tiq_top,cell_area_um2,1675.66
tiq_top,core_area_um2,100684
tiq_top,die_area_um2,101290
tiq_top,excepted_endpoints,316
tiq_top,exceptions,16
tiq_top,hold_slack_ns,0.037641
tiq_top,max_delays_ns,1.111
tiq_top,period_ns,1.111
tiq_top,power_mw,66.5854
tiq_top,setup_slack_ns,0.025727
tiq_top,synth_cells,3461
tiq_top,timed_endpoints,8472
tiq_top,wire_length_um,252082
