name,figure,value
idm_channel,bench_block_cycles,2048
idm_channel,bench_erasure_latency_cycles,26
idm_channel,cell_area_um2,330662
idm_channel,core_area_um2,1.30859e+06
idm_channel,die_area_um2,1.32512e+06
idm_channel,excepted_endpoints,0
idm_channel,exceptions,2
idm_channel,hold_slack_ns,0.045854
idm_channel,period_ns,7.2727
idm_channel,power_mw,19.5475
idm_channel,setup_slack_ns,0.544876
idm_channel,synth_cells,13133
idm_channel,timed_endpoints,14020
idm_channel,wire_length_um,867623
markhor_idm,bench_block_cycles,2048
markhor_idm,bench_erasure_latency_cycles,26
markhor_idm,cell_area_um2,327367
markhor_idm,core_area_um2,1.21623e+07
markhor_idm,die_area_um2,1.22233e+07
markhor_idm,excepted_endpoints,266
markhor_idm,exceptions,12
markhor_idm,hold_slack_ns,0.069039
markhor_idm,max_delays_ns,47.2727
markhor_idm,period_ns,7.2727
markhor_idm,power_mw,100.856
markhor_idm,setup_slack_ns,0.322477
markhor_idm,synth_cells,12907
markhor_idm,timed_endpoints,17175
markhor_idm,wire_length_um,1.9332e+06
