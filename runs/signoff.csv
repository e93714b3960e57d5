name,figure,value
sas_beamformer,bench_lanes,2
sas_beamformer,bench_range_sample_cycles,768
sas_beamformer,cell_area_um2,898418
sas_beamformer,core_area_um2,5.95514e+06
sas_beamformer,die_area_um2,6.06356e+06
sas_beamformer,die_aspect_ratio,1.49379
sas_beamformer,excepted_endpoints,8222
sas_beamformer,exceptions,30
sas_beamformer,hold_slack_ns,0.081036
sas_beamformer,max_delays_ns,8
sas_beamformer,period_ns,8.333
sas_beamformer,power_mw,50.1887
sas_beamformer,range_sample_overhead_cycles,0
sas_beamformer,setup_slack_ns,0.547394
sas_beamformer,synth_cells,84537
sas_beamformer,timed_endpoints,34043
sas_beamformer,wire_length_um,3.75756e+06
sas_beamformer-eco,bench_lanes,2
sas_beamformer-eco,bench_range_sample_cycles,768
sas_beamformer-eco,cell_area_um2,900534
sas_beamformer-eco,core_area_um2,5.95514e+06
sas_beamformer-eco,die_area_um2,6.06356e+06
sas_beamformer-eco,die_aspect_ratio,1.49379
sas_beamformer-eco,eco_instances,145
sas_beamformer-eco,excepted_endpoints,8242
sas_beamformer-eco,exceptions,30
sas_beamformer-eco,hold_slack_ns,0.081036
sas_beamformer-eco,max_delays_ns,8
sas_beamformer-eco,period_ns,8.333
sas_beamformer-eco,power_mw,50.2897
sas_beamformer-eco,range_sample_overhead_cycles,0
sas_beamformer-eco,setup_slack_ns,0.547394
sas_beamformer-eco,synth_cells,84276
sas_beamformer-eco,timed_endpoints,34103
sas_beamformer-eco,wire_length_um,3.79301e+06
