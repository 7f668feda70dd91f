name,figure,value
pkd,bench_acq_samples_per_cycle,16
pkd,bench_lost_words,0
pkd,bench_rd_latency_cycles,3
pkd,bench_rd_words_per_cycle,1
pkd,cell_area_um2,637779
pkd,core_area_um2,5.79981e+06
pkd,die_area_um2,5.90507e+06
pkd,excepted_endpoints,5198
pkd,exceptions,18
pkd,hold_slack_ns,0.098908
pkd,max_delays_ns,13.333
pkd,period_ns,13.333
pkd,power_mw,109.564
pkd,setup_slack_ns,2.15931
pkd,synth_cells,35044
pkd,timed_endpoints,47603
pkd,wire_length_um,4.48911e+06
pkd_90,bench_acq_samples_per_cycle,16
pkd_90,bench_lost_words,0
pkd_90,bench_rd_latency_cycles,3
pkd_90,bench_rd_words_per_cycle,1
pkd_90,cell_area_um2,633523
pkd_90,core_area_um2,5.79981e+06
pkd_90,die_area_um2,5.90507e+06
pkd_90,excepted_endpoints,5226
pkd_90,exceptions,18
pkd_90,hold_slack_ns,0.085703
pkd_90,max_delays_ns,11.111
pkd_90,period_ns,11.111
pkd_90,power_mw,127.346
pkd_90,setup_slack_ns,0.838367
pkd_90,synth_cells,36884
pkd_90,timed_endpoints,47423
pkd_90,wire_length_um,4.38959e+06
pkd_eco,bench_acq_samples_per_cycle,16
pkd_eco,bench_lost_words,0
pkd_eco,bench_rd_latency_cycles,3
pkd_eco,bench_rd_words_per_cycle,1
pkd_eco,cell_area_um2,638704
pkd_eco,core_area_um2,5.79981e+06
pkd_eco,die_area_um2,5.90507e+06
pkd_eco,excepted_endpoints,5218
pkd_eco,exceptions,18
pkd_eco,hold_slack_ns,0.098914
pkd_eco,max_delays_ns,13.333
pkd_eco,period_ns,13.333
pkd_eco,power_mw,109.72
pkd_eco,setup_slack_ns,1.13955
pkd_eco,synth_cells,35049
pkd_eco,timed_endpoints,47655
pkd_eco,wire_length_um,4.50162e+06
pkd_lp,bench_acq_samples_per_cycle,16
pkd_lp,bench_lost_words,0
pkd_lp,bench_rd_latency_cycles,3
pkd_lp,bench_rd_words_per_cycle,1
pkd_lp,cell_area_um2,668745
pkd_lp,core_area_um2,5.79981e+06
pkd_lp,die_area_um2,5.90507e+06
pkd_lp,excepted_endpoints,5318
pkd_lp,exceptions,18
pkd_lp,hold_slack_ns,0.097785
pkd_lp,max_delays_ns,13.333
pkd_lp,period_ns,13.333
pkd_lp,power_mw,90.7602
pkd_lp,setup_slack_ns,1.06537
pkd_lp,synth_cells,36188
pkd_lp,timed_endpoints,48193
pkd_lp,wire_length_um,4.70264e+06
pkd_lp16,bench_acq_samples_per_cycle,16
pkd_lp16,bench_lost_words,0
pkd_lp16,bench_rd_latency_cycles,3
pkd_lp16,bench_rd_words_per_cycle,1
pkd_lp16,cell_area_um2,673098
pkd_lp16,core_area_um2,5.79981e+06
pkd_lp16,die_area_um2,5.90507e+06
pkd_lp16,excepted_endpoints,5366
pkd_lp16,exceptions,18
pkd_lp16,hold_slack_ns,0.101026
pkd_lp16,max_delays_ns,13.333
pkd_lp16,period_ns,13.333
pkd_lp16,power_mw,92.2119
pkd_lp16,setup_slack_ns,1.42393
pkd_lp16,synth_cells,36067
pkd_lp16,timed_endpoints,48843
pkd_lp16,wire_length_um,4.62311e+06
pkd_lp_eco,bench_acq_samples_per_cycle,16
pkd_lp_eco,bench_lost_words,0
pkd_lp_eco,bench_rd_latency_cycles,3
pkd_lp_eco,bench_rd_words_per_cycle,1
pkd_lp_eco,cell_area_um2,668745
pkd_lp_eco,core_area_um2,5.79981e+06
pkd_lp_eco,die_area_um2,5.90507e+06
pkd_lp_eco,excepted_endpoints,5318
pkd_lp_eco,exceptions,18
pkd_lp_eco,hold_slack_ns,0.097785
pkd_lp_eco,max_delays_ns,13.333
pkd_lp_eco,period_ns,13.333
pkd_lp_eco,power_mw,90.7614
pkd_lp_eco,setup_slack_ns,1.06197
pkd_lp_eco,synth_cells,36114
pkd_lp_eco,timed_endpoints,48193
pkd_lp_eco,wire_length_um,4.70329e+06
