name,figure,value
maritsa_vaf,bench_cycles,7890
maritsa_vaf,bench_fill_latency_cycles,5
maritsa_vaf,bench_hit_bytes_per_cycle,32
maritsa_vaf,bench_hit_latency_cycles,13
maritsa_vaf,bench_hit_lookups_per_cycle,1
maritsa_vaf,bench_mbist_after_intest_cycles,3580
maritsa_vaf,bench_mbist_cycles,3580
maritsa_vaf,bench_peak_end_ns,5493
maritsa_vaf,bench_peak_fill_beats_per_cycle,0.772
maritsa_vaf,bench_peak_fill_offered_share,1
maritsa_vaf,bench_peak_start_ns,3493
maritsa_vaf,cell_area_um2,12472.3
maritsa_vaf,core_area_um2,42830.2
maritsa_vaf,die_area_um2,44690.8
maritsa_vaf,die_aspect_ratio,1.61558
maritsa_vaf,excepted_endpoints,3100
maritsa_vaf,exceptions,26
maritsa_vaf,hold_slack_ns,0.007608
maritsa_vaf,max_delays_ns,36
maritsa_vaf,period_ns,1
maritsa_vaf,power_mw,106.309
maritsa_vaf,setup_slack_ns,0.041231
maritsa_vaf,synth_cells,71054
maritsa_vaf,timed_endpoints,158952
maritsa_vaf,wire_length_um,821978
maritsa_vaf_1_2,bench_cycles,7890
maritsa_vaf_1_2,bench_fill_latency_cycles,5
maritsa_vaf_1_2,bench_hit_bytes_per_cycle,32
maritsa_vaf_1_2,bench_hit_latency_cycles,13
maritsa_vaf_1_2,bench_hit_lookups_per_cycle,1
maritsa_vaf_1_2,bench_mbist_after_intest_cycles,3580
maritsa_vaf_1_2,bench_mbist_cycles,3580
maritsa_vaf_1_2,bench_peak_end_ns,5493
maritsa_vaf_1_2,bench_peak_fill_beats_per_cycle,0.772
maritsa_vaf_1_2,bench_peak_fill_offered_share,1
maritsa_vaf_1_2,bench_peak_start_ns,3493
maritsa_vaf_1_2,cell_area_um2,12386.8
maritsa_vaf_1_2,core_area_um2,42830.2
maritsa_vaf_1_2,die_area_um2,44690.8
maritsa_vaf_1_2,die_aspect_ratio,1.61558
maritsa_vaf_1_2,excepted_endpoints,3124
maritsa_vaf_1_2,exceptions,26
maritsa_vaf_1_2,hold_slack_ns,0.009717
maritsa_vaf_1_2,max_delays_ns,36
maritsa_vaf_1_2,period_ns,1
maritsa_vaf_1_2,power_mw,105.728
maritsa_vaf_1_2,setup_slack_ns,0.046704
maritsa_vaf_1_2,synth_cells,70601
maritsa_vaf_1_2,timed_endpoints,159272
maritsa_vaf_1_2,wire_length_um,824263
maritsa_vaf_eco,bench_cycles,7890
maritsa_vaf_eco,bench_fill_latency_cycles,5
maritsa_vaf_eco,bench_hit_bytes_per_cycle,32
maritsa_vaf_eco,bench_hit_latency_cycles,13
maritsa_vaf_eco,bench_hit_lookups_per_cycle,1
maritsa_vaf_eco,bench_mbist_after_intest_cycles,3580
maritsa_vaf_eco,bench_mbist_cycles,3580
maritsa_vaf_eco,bench_peak_end_ns,5493
maritsa_vaf_eco,bench_peak_fill_beats_per_cycle,0.772
maritsa_vaf_eco,bench_peak_fill_offered_share,1
maritsa_vaf_eco,bench_peak_start_ns,3493
maritsa_vaf_eco,cell_area_um2,12482.7
maritsa_vaf_eco,core_area_um2,42830.2
maritsa_vaf_eco,die_area_um2,44690.8
maritsa_vaf_eco,die_aspect_ratio,1.61558
maritsa_vaf_eco,excepted_endpoints,3132
maritsa_vaf_eco,exceptions,26
maritsa_vaf_eco,hold_slack_ns,0.006292
maritsa_vaf_eco,max_delays_ns,36
maritsa_vaf_eco,period_ns,1
maritsa_vaf_eco,power_mw,106.33
maritsa_vaf_eco,setup_slack_ns,0.040326
maritsa_vaf_eco,synth_cells,70421
maritsa_vaf_eco,timed_endpoints,159082
maritsa_vaf_eco,wire_length_um,823723
