name,figure,value
idm_channel,bench_block_cycles,2048
idm_channel,bench_erasure_latency_cycles,26
idm_channel,cell_area_um2,337264
idm_channel,core_area_um2,1.37481e+06
idm_channel,die_area_um2,1.39175e+06
idm_channel,excepted_endpoints,0
idm_channel,exceptions,2
idm_channel,hold_slack_ns,0.060957
idm_channel,period_ns,7.2727
idm_channel,power_mw,19.565
idm_channel,setup_slack_ns,0.336673
idm_channel,synth_cells,13133
idm_channel,timed_endpoints,14020
idm_channel,wire_length_um,874845
idm_channel_150mhz,bench_block_cycles,2048
idm_channel_150mhz,bench_erasure_latency_cycles,26
idm_channel_150mhz,cell_area_um2,344504
idm_channel_150mhz,core_area_um2,1.37481e+06
idm_channel_150mhz,die_area_um2,1.39175e+06
idm_channel_150mhz,excepted_endpoints,0
idm_channel_150mhz,exceptions,2
idm_channel_150mhz,hold_slack_ns,0.099222
idm_channel_150mhz,period_ns,6.6666
idm_channel_150mhz,power_mw,21.4619
idm_channel_150mhz,setup_slack_ns,0.211325
idm_channel_150mhz,synth_cells,12656
idm_channel_150mhz,timed_endpoints,14020
idm_channel_150mhz,wire_length_um,885258
idm_channel_clock_slew,bench_block_cycles,2048
idm_channel_clock_slew,bench_erasure_latency_cycles,26
idm_channel_clock_slew,cell_area_um2,351723
idm_channel_clock_slew,core_area_um2,1.37481e+06
idm_channel_clock_slew,die_area_um2,1.39175e+06
idm_channel_clock_slew,excepted_endpoints,0
idm_channel_clock_slew,exceptions,2
idm_channel_clock_slew,hold_slack_ns,0.068015
idm_channel_clock_slew,period_ns,6.6666
idm_channel_clock_slew,power_mw,21.6733
idm_channel_clock_slew,setup_slack_ns,0.231505
idm_channel_clock_slew,synth_cells,12714
idm_channel_clock_slew,timed_endpoints,14198
idm_channel_clock_slew,wire_length_um,893989
idm_channel_clock_slew_137mhz,bench_block_cycles,2048
idm_channel_clock_slew_137mhz,bench_erasure_latency_cycles,26
idm_channel_clock_slew_137mhz,cell_area_um2,351723
idm_channel_clock_slew_137mhz,core_area_um2,1.37481e+06
idm_channel_clock_slew_137mhz,die_area_um2,1.39175e+06
idm_channel_clock_slew_137mhz,excepted_endpoints,0
idm_channel_clock_slew_137mhz,exceptions,2
idm_channel_clock_slew_137mhz,hold_slack_ns,0.068015
idm_channel_clock_slew_137mhz,period_ns,7.2727
idm_channel_clock_slew_137mhz,power_mw,19.8633
idm_channel_clock_slew_137mhz,setup_slack_ns,0.527606
idm_channel_clock_slew_137mhz,synth_cells,12714
idm_channel_clock_slew_137mhz,timed_endpoints,14198
idm_channel_clock_slew_137mhz,wire_length_um,893989
idm_channel_cut_profiles,bench_block_cycles,2048
idm_channel_cut_profiles,bench_erasure_latency_cycles,26
idm_channel_cut_profiles,cell_area_um2,351700
idm_channel_cut_profiles,core_area_um2,1.37481e+06
idm_channel_cut_profiles,die_area_um2,1.39175e+06
idm_channel_cut_profiles,excepted_endpoints,0
idm_channel_cut_profiles,exceptions,2
idm_channel_cut_profiles,hold_slack_ns,0.067855
idm_channel_cut_profiles,period_ns,6.6666
idm_channel_cut_profiles,power_mw,21.668
idm_channel_cut_profiles,setup_slack_ns,0.231328
idm_channel_cut_profiles,synth_cells,12714
idm_channel_cut_profiles,timed_endpoints,14198
idm_channel_cut_profiles,wire_length_um,894428
idm_channel_cut_profiles_137mhz,bench_block_cycles,2048
idm_channel_cut_profiles_137mhz,bench_erasure_latency_cycles,26
idm_channel_cut_profiles_137mhz,cell_area_um2,351700
idm_channel_cut_profiles_137mhz,core_area_um2,1.37481e+06
idm_channel_cut_profiles_137mhz,die_area_um2,1.39175e+06
idm_channel_cut_profiles_137mhz,excepted_endpoints,0
idm_channel_cut_profiles_137mhz,exceptions,2
idm_channel_cut_profiles_137mhz,hold_slack_ns,0.067855
idm_channel_cut_profiles_137mhz,period_ns,7.2727
idm_channel_cut_profiles_137mhz,power_mw,19.8584
idm_channel_cut_profiles_137mhz,setup_slack_ns,0.527428
idm_channel_cut_profiles_137mhz,synth_cells,12714
idm_channel_cut_profiles_137mhz,timed_endpoints,14198
idm_channel_cut_profiles_137mhz,wire_length_um,894428
idm_channel_profile_periods,bench_block_cycles,2048
idm_channel_profile_periods,bench_erasure_latency_cycles,26
idm_channel_profile_periods,cell_area_um2,351700
idm_channel_profile_periods,core_area_um2,1.37481e+06
idm_channel_profile_periods,die_area_um2,1.39175e+06
idm_channel_profile_periods,excepted_endpoints,0
idm_channel_profile_periods,exceptions,2
idm_channel_profile_periods,hold_slack_ns,0.067855
idm_channel_profile_periods,period_ns,6.6666
idm_channel_profile_periods,power_mw,21.668
idm_channel_profile_periods,setup_slack_ns,0.231328
idm_channel_profile_periods,synth_cells,12714
idm_channel_profile_periods,timed_endpoints,14198
idm_channel_profile_periods,wire_length_um,894428
idm_channel_spares,bench_block_cycles,2048
idm_channel_spares,bench_erasure_latency_cycles,26
idm_channel_spares,cell_area_um2,344478
idm_channel_spares,core_area_um2,1.37481e+06
idm_channel_spares,die_area_um2,1.39175e+06
idm_channel_spares,excepted_endpoints,0
idm_channel_spares,exceptions,2
idm_channel_spares,hold_slack_ns,0.060924
idm_channel_spares,period_ns,7.2727
idm_channel_spares,power_mw,19.5671
idm_channel_spares,setup_slack_ns,0.336705
idm_channel_spares,synth_cells,13133
idm_channel_spares,timed_endpoints,14020
idm_channel_spares,wire_length_um,879144
idm_channel_stale_profiles,bench_block_cycles,2048
idm_channel_stale_profiles,bench_erasure_latency_cycles,26
idm_channel_stale_profiles,cell_area_um2,354751
idm_channel_stale_profiles,core_area_um2,1.37481e+06
idm_channel_stale_profiles,die_area_um2,1.39175e+06
idm_channel_stale_profiles,excepted_endpoints,0
idm_channel_stale_profiles,exceptions,2
idm_channel_stale_profiles,hold_slack_ns,0.130981
idm_channel_stale_profiles,period_ns,6.6666
idm_channel_stale_profiles,power_mw,22.232
idm_channel_stale_profiles,setup_slack_ns,0.507874
idm_channel_stale_profiles,synth_cells,12713
idm_channel_stale_profiles,timed_endpoints,14336
idm_channel_stale_profiles,wire_length_um,900623
markhor_idm,bench_block_cycles,2048
markhor_idm,bench_erasure_latency_cycles,26
markhor_idm,cell_area_um2,336254
markhor_idm,core_area_um2,1.27277e+07
markhor_idm,die_area_um2,1.27902e+07
markhor_idm,excepted_endpoints,266
markhor_idm,exceptions,12
markhor_idm,hold_slack_ns,0.080705
markhor_idm,max_delays_ns,47.2727
markhor_idm,period_ns,7.2727
markhor_idm,power_mw,101.695
markhor_idm,setup_slack_ns,0.29669
markhor_idm,synth_cells,12902
markhor_idm,timed_endpoints,17187
markhor_idm,wire_length_um,1.95224e+06
markhor_idm_150mhz,bench_block_cycles,2048
markhor_idm_150mhz,bench_erasure_latency_cycles,26
markhor_idm_150mhz,cell_area_um2,354617
markhor_idm_150mhz,core_area_um2,1.27277e+07
markhor_idm_150mhz,die_area_um2,1.27902e+07
markhor_idm_150mhz,excepted_endpoints,266
markhor_idm_150mhz,exceptions,12
markhor_idm_150mhz,hold_slack_ns,0.099277
markhor_idm_150mhz,max_delays_ns,46.6666
markhor_idm_150mhz,period_ns,6.6666
markhor_idm_150mhz,power_mw,111.657
markhor_idm_150mhz,setup_slack_ns,0.243182
markhor_idm_150mhz,synth_cells,12894
markhor_idm_150mhz,timed_endpoints,17337
markhor_idm_150mhz,wire_length_um,2.0068e+06
markhor_idm_clock_slew,bench_block_cycles,2048
markhor_idm_clock_slew,bench_erasure_latency_cycles,26
markhor_idm_clock_slew,cell_area_um2,360690
markhor_idm_clock_slew,core_area_um2,1.27277e+07
markhor_idm_clock_slew,die_area_um2,1.27902e+07
markhor_idm_clock_slew,excepted_endpoints,288
markhor_idm_clock_slew,exceptions,12
markhor_idm_clock_slew,hold_slack_ns,0.106421
markhor_idm_clock_slew,max_delays_ns,46.6666
markhor_idm_clock_slew,period_ns,6.6666
markhor_idm_clock_slew,power_mw,113.083
markhor_idm_clock_slew,setup_slack_ns,0.206196
markhor_idm_clock_slew,synth_cells,13293
markhor_idm_clock_slew,timed_endpoints,17836
markhor_idm_clock_slew,wire_length_um,2.01538e+06
markhor_idm_clock_slew_137mhz,bench_block_cycles,2048
markhor_idm_clock_slew_137mhz,bench_erasure_latency_cycles,26
markhor_idm_clock_slew_137mhz,cell_area_um2,360690
markhor_idm_clock_slew_137mhz,core_area_um2,1.27277e+07
markhor_idm_clock_slew_137mhz,die_area_um2,1.27902e+07
markhor_idm_clock_slew_137mhz,excepted_endpoints,288
markhor_idm_clock_slew_137mhz,exceptions,12
markhor_idm_clock_slew_137mhz,hold_slack_ns,0.106421
markhor_idm_clock_slew_137mhz,max_delays_ns,47.2727
markhor_idm_clock_slew_137mhz,period_ns,7.2727
markhor_idm_clock_slew_137mhz,power_mw,103.685
markhor_idm_clock_slew_137mhz,setup_slack_ns,0.812296
markhor_idm_clock_slew_137mhz,synth_cells,13293
markhor_idm_clock_slew_137mhz,timed_endpoints,17836
markhor_idm_clock_slew_137mhz,wire_length_um,2.01538e+06
markhor_idm_cut_profiles,bench_block_cycles,2048
markhor_idm_cut_profiles,bench_erasure_latency_cycles,26
markhor_idm_cut_profiles,cell_area_um2,361893
markhor_idm_cut_profiles,core_area_um2,1.27277e+07
markhor_idm_cut_profiles,die_area_um2,1.27902e+07
markhor_idm_cut_profiles,excepted_endpoints,288
markhor_idm_cut_profiles,exceptions,12
markhor_idm_cut_profiles,hold_slack_ns,0.102102
markhor_idm_cut_profiles,max_delays_ns,46.6666
markhor_idm_cut_profiles,period_ns,6.6666
markhor_idm_cut_profiles,power_mw,112.774
markhor_idm_cut_profiles,setup_slack_ns,0.290767
markhor_idm_cut_profiles,synth_cells,13442
markhor_idm_cut_profiles,timed_endpoints,17836
markhor_idm_cut_profiles,wire_length_um,2.02484e+06
markhor_idm_cut_profiles_137mhz,bench_block_cycles,2048
markhor_idm_cut_profiles_137mhz,bench_erasure_latency_cycles,26
markhor_idm_cut_profiles_137mhz,cell_area_um2,361893
markhor_idm_cut_profiles_137mhz,core_area_um2,1.27277e+07
markhor_idm_cut_profiles_137mhz,die_area_um2,1.27902e+07
markhor_idm_cut_profiles_137mhz,excepted_endpoints,288
markhor_idm_cut_profiles_137mhz,exceptions,12
markhor_idm_cut_profiles_137mhz,hold_slack_ns,0.102102
markhor_idm_cut_profiles_137mhz,max_delays_ns,47.2727
markhor_idm_cut_profiles_137mhz,period_ns,7.2727
markhor_idm_cut_profiles_137mhz,power_mw,103.401
markhor_idm_cut_profiles_137mhz,setup_slack_ns,0.896867
markhor_idm_cut_profiles_137mhz,synth_cells,13442
markhor_idm_cut_profiles_137mhz,timed_endpoints,17836
markhor_idm_cut_profiles_137mhz,wire_length_um,2.02484e+06
markhor_idm_erased_irq,bench_block_cycles,2048
markhor_idm_erased_irq,bench_erasure_latency_cycles,26
markhor_idm_erased_irq,cell_area_um2,347588
markhor_idm_erased_irq,core_area_um2,1.27277e+07
markhor_idm_erased_irq,die_area_um2,1.27902e+07
markhor_idm_erased_irq,excepted_endpoints,266
markhor_idm_erased_irq,exceptions,12
markhor_idm_erased_irq,hold_slack_ns,0.055559
markhor_idm_erased_irq,max_delays_ns,47.2727
markhor_idm_erased_irq,period_ns,7.2727
markhor_idm_erased_irq,power_mw,101.921
markhor_idm_erased_irq,setup_slack_ns,0.309008
markhor_idm_erased_irq,synth_cells,13093
markhor_idm_erased_irq,timed_endpoints,17337
markhor_idm_erased_irq,wire_length_um,2.00936e+06
markhor_idm_lost_blocks,bench_block_cycles,2048
markhor_idm_lost_blocks,bench_erasure_latency_cycles,26
markhor_idm_lost_blocks,cell_area_um2,339601
markhor_idm_lost_blocks,core_area_um2,1.27277e+07
markhor_idm_lost_blocks,die_area_um2,1.27902e+07
markhor_idm_lost_blocks,excepted_endpoints,266
markhor_idm_lost_blocks,exceptions,12
markhor_idm_lost_blocks,hold_slack_ns,0.055599
markhor_idm_lost_blocks,max_delays_ns,47.2727
markhor_idm_lost_blocks,period_ns,7.2727
markhor_idm_lost_blocks,power_mw,101.888
markhor_idm_lost_blocks,setup_slack_ns,0.293744
markhor_idm_lost_blocks,synth_cells,13055
markhor_idm_lost_blocks,timed_endpoints,17325
markhor_idm_lost_blocks,wire_length_um,2.00249e+06
markhor_idm_profile_periods,bench_block_cycles,2048
markhor_idm_profile_periods,bench_erasure_latency_cycles,26
markhor_idm_profile_periods,cell_area_um2,362621
markhor_idm_profile_periods,core_area_um2,1.27277e+07
markhor_idm_profile_periods,die_area_um2,1.27902e+07
markhor_idm_profile_periods,excepted_endpoints,266
markhor_idm_profile_periods,exceptions,12
markhor_idm_profile_periods,hold_slack_ns,0.104879
markhor_idm_profile_periods,max_delays_ns,46.6666
markhor_idm_profile_periods,period_ns,6.6666
markhor_idm_profile_periods,power_mw,113.143
markhor_idm_profile_periods,setup_slack_ns,0.01534
markhor_idm_profile_periods,synth_cells,13286
markhor_idm_profile_periods,timed_endpoints,17729
markhor_idm_profile_periods,wire_length_um,2.02932e+06
markhor_idm_spares,bench_block_cycles,2048
markhor_idm_spares,bench_erasure_latency_cycles,26
markhor_idm_spares,cell_area_um2,347588
markhor_idm_spares,core_area_um2,1.27277e+07
markhor_idm_spares,die_area_um2,1.27902e+07
markhor_idm_spares,excepted_endpoints,266
markhor_idm_spares,exceptions,12
markhor_idm_spares,hold_slack_ns,0.055598
markhor_idm_spares,max_delays_ns,47.2727
markhor_idm_spares,period_ns,7.2727
markhor_idm_spares,power_mw,101.904
markhor_idm_spares,setup_slack_ns,0.30908
markhor_idm_spares,synth_cells,13055
markhor_idm_spares,timed_endpoints,17325
markhor_idm_spares,wire_length_um,2.00674e+06
markhor_idm_stale_profiles,bench_block_cycles,2048
markhor_idm_stale_profiles,bench_erasure_latency_cycles,26
markhor_idm_stale_profiles,cell_area_um2,359044
markhor_idm_stale_profiles,core_area_um2,1.27277e+07
markhor_idm_stale_profiles,die_area_um2,1.27902e+07
markhor_idm_stale_profiles,excepted_endpoints,266
markhor_idm_stale_profiles,exceptions,12
markhor_idm_stale_profiles,hold_slack_ns,0.111312
markhor_idm_stale_profiles,max_delays_ns,46.6666
markhor_idm_stale_profiles,period_ns,6.6666
markhor_idm_stale_profiles,power_mw,115.004
markhor_idm_stale_profiles,setup_slack_ns,0.236413
markhor_idm_stale_profiles,synth_cells,12938
markhor_idm_stale_profiles,timed_endpoints,17393
markhor_idm_stale_profiles,wire_length_um,2.02852e+06
