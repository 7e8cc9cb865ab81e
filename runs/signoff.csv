name,figure,value
sge_slice,bench_gather_rate,0.649
sge_slice,cell_area_um2,14294.6
sge_slice,core_area_um2,23947.4
sge_slice,die_area_um2,24332
sge_slice,excepted_endpoints,0
sge_slice,exceptions,2
sge_slice,hold_slack_ns,0.007973
sge_slice,period_ns,0.714
sge_slice,power_mw,144.118
sge_slice,setup_slack_ns,0.014791
sge_slice,synth_cells,81052
sge_slice,timed_endpoints,57642
sge_slice,wire_length_um,764746
sge_slice_eco,bench_gather_rate,0.649
sge_slice_eco,cell_area_um2,14381.6
sge_slice_eco,core_area_um2,23947.4
sge_slice_eco,die_area_um2,24332
sge_slice_eco,eco_changed_cells_pct,1.38784
sge_slice_eco,excepted_endpoints,0
sge_slice_eco,exceptions,2
sge_slice_eco,hold_slack_ns,0.008861
sge_slice_eco,period_ns,0.714
sge_slice_eco,power_mw,144.85
sge_slice_eco,setup_slack_ns,0.013246
sge_slice_eco,synth_cells,81052
sge_slice_eco,timed_endpoints,57642
sge_slice_eco,wire_length_um,765953
sge_top,bench_gather_rate,0.649
sge_top,cell_area_um2,17858.6
sge_top,core_area_um2,248907
sge_top,die_area_um2,248907
sge_top,excepted_endpoints,443
sge_top,exceptions,19
sge_top,hold_slack_ns,0.005517
sge_top,max_delays_ns,12.142
sge_top,multicycles,5
sge_top,period_ns,0.714
sge_top,power_mw,1200.01
sge_top,setup_slack_ns,0.006043
sge_top,synth_cells,47869
sge_top,timed_endpoints,124435
sge_top,wire_length_um,1.18938e+06
