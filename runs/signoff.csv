name,figure,value
merganser_oeq,bench_cycles,4336
merganser_oeq,bench_samples_per_kcycle,2000
merganser_oeq,bench_steady_end_ns,3895
merganser_oeq,bench_steady_start_ns,1635
merganser_oeq,cell_area_um2,7468.93
merganser_oeq,core_area_um2,27947.9
merganser_oeq,die_area_um2,28695.3
merganser_oeq,excepted_endpoints,1628
merganser_oeq,exceptions,50
merganser_oeq,hold_slack_ns,0.01031
merganser_oeq,max_delays_ns,14.2605
merganser_oeq,period_ns,0.9042
merganser_oeq,power_mw,169.107
merganser_oeq,setup_slack_ns,0.016418
merganser_oeq,synth_cells,52935
merganser_oeq,timed_endpoints,36075
merganser_oeq,wire_length_um,529310
merganser_oeq_eco,bench_cycles,4336
merganser_oeq_eco,bench_samples_per_kcycle,2000
merganser_oeq_eco,bench_steady_end_ns,3895
merganser_oeq_eco,bench_steady_start_ns,1635
