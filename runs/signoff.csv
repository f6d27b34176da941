name,figure,value
pucch_det,bench_cycles,46301
pucch_det,bench_full_end_ns,14458
pucch_det,bench_full_start_ns,5521
pucch_det,bench_idle_end_ns,43391
pucch_det,bench_idle_start_ns,38396
pucch_det,bench_partial_end_ns,36843
pucch_det,bench_partial_start_ns,16733
pucch_det,bench_throughput_mps,176.9
pucch_det,cell_area_um2,15239.1
pucch_det,core_area_um2,42672.3
pucch_det,die_area_um2,43624.7
pucch_det,excepted_endpoints,484
pucch_det,exceptions,16
pucch_det,hold_slack_ns,0.004695
pucch_det,max_delays_ns,0.941
pucch_det,period_ns,0.941
pucch_det,power_mw,67.2026
pucch_det,setup_slack_ns,0.041455
pucch_det,synth_cells,94526
pucch_det,timed_endpoints,59434
pucch_det,wire_length_um,797918
