name,figure,value
sge_slice,bench_gather_rate,0.649
sge_slice,cell_area_um2,14104.1
sge_slice,core_area_um2,23947.4
sge_slice,die_area_um2,24332
sge_slice,excepted_endpoints,0
sge_slice,exceptions,2
sge_slice,hold_slack_ns,0.001944
sge_slice,period_ns,0.714
sge_slice,power_mw,144.101
sge_slice,setup_slack_ns,0.013076
sge_slice,synth_cells,79867
sge_slice,timed_endpoints,57626
sge_slice,wire_length_um,753642
