name,figure,value
rf_slice,bench_campaign_hang,0
rf_slice,bench_campaign_injections,47
rf_slice,bench_campaign_silent_known,4
rf_slice,bench_idle_end_ns,7900
rf_slice,bench_idle_start_ns,4150
rf_slice,bench_slice_bank_read_slots_used_percent,95
rf_slice,bench_slice_check_reads_per_100_instr,0
rf_slice,bench_slice_cycles_per_100_instr,297
rf_slice,bench_slice_old_row_reads_per_100_instr,164
rf_slice,bench_slice_operand_reads_per_100_instr,400
rf_slice,bench_stream_bank_read_slots_used_percent,100
rf_slice,bench_stream_check_reads_per_100_instr,22
rf_slice,bench_stream_cycles_per_100_instr,309
rf_slice,bench_stream_old_row_reads_per_100_instr,199
rf_slice,bench_stream_operand_reads_per_100_instr,394
rf_slice,cell_area_um2,8145.77
rf_slice,core_area_um2,18710.5
rf_slice,die_area_um2,19409.8
rf_slice,excepted_endpoints,0
rf_slice,exceptions,2
rf_slice,hold_slack_ns,0.007621
rf_slice,period_ns,1.25
rf_slice,power_mw,72.1848
rf_slice,setup_slack_ns,0.011136
rf_slice,synth_cells,44148
rf_slice,timed_endpoints,40648
rf_slice,wire_length_um,491286
