name,figure,value
rf_slice,bench_campaign_hang,0
rf_slice,bench_campaign_injections,47
rf_slice,bench_campaign_silent_known,4
rf_slice,bench_idle_end_ns,7574
rf_slice,bench_idle_start_ns,3824
rf_slice,bench_slice_bank_read_slots_used_percent,95
rf_slice,bench_slice_check_reads_per_100_instr,0
rf_slice,bench_slice_cycles_per_100_instr,298
rf_slice,bench_slice_old_row_reads_per_100_instr,164
rf_slice,bench_slice_operand_reads_per_100_instr,400
rf_slice,bench_stream_bank_read_slots_used_percent,97
rf_slice,bench_stream_check_reads_per_100_instr,188
rf_slice,bench_stream_cycles_per_100_instr,406
rf_slice,bench_stream_old_row_reads_per_100_instr,200
rf_slice,bench_stream_operand_reads_per_100_instr,400
rf_slice,bench_stream_recent_bank_read_slots_used_percent,100
rf_slice,bench_stream_recent_check_reads_per_100_instr,16
rf_slice,bench_stream_recent_cycles_per_100_instr,308
rf_slice,bench_stream_recent_old_row_reads_per_100_instr,200
rf_slice,bench_stream_recent_operand_reads_per_100_instr,400
rf_slice,cell_area_um2,8067.67
rf_slice,core_area_um2,18710.5
rf_slice,die_area_um2,19409.8
rf_slice,excepted_endpoints,0
rf_slice,exceptions,2
rf_slice,hold_slack_ns,0.008405
rf_slice,period_ns,1.25
rf_slice,power_mw,72.2088
rf_slice,setup_slack_ns,0.007649
rf_slice,synth_cells,43239
rf_slice,timed_endpoints,40660
rf_slice,wire_length_um,501916
