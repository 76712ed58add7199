name,figure,value
cwa_bank,bench_block_cycles_2to1,4
cwa_bank,bench_block_cycles_2to1_long,4.062
cwa_bank,bench_block_cycles_raw,8
cwa_bank,bench_codec_lanes,16
cwa_bank,cell_area_um2,2856.81
cwa_bank,core_area_um2,6900.39
cwa_bank,die_area_um2,7091.74
cwa_bank,excepted_endpoints,0
cwa_bank,exceptions,4
cwa_bank,hold_slack_ns,0.010788
cwa_bank,period_ns,0.888
cwa_bank,power_mw,41.4413
cwa_bank,setup_slack_ns,0.036495
cwa_bank,synth_cells,13480
cwa_bank,timed_endpoints,21288
cwa_bank,wire_length_um,132720
cwa_bank-final,bench_block_cycles_2to1,4
cwa_bank-final,bench_block_cycles_2to1_long,4.062
cwa_bank-final,bench_block_cycles_raw,8
cwa_bank-final,bench_codec_lanes,16
cwa_bank-final,cell_area_um2,2832.27
cwa_bank-final,core_area_um2,6900.39
cwa_bank-final,die_area_um2,7091.74
cwa_bank-final,excepted_endpoints,0
cwa_bank-final,exceptions,4
cwa_bank-final,hold_slack_ns,0.009361
cwa_bank-final,period_ns,0.888
cwa_bank-final,power_mw,40.6532
cwa_bank-final,setup_slack_ns,0.017354
cwa_bank-final,synth_cells,13709
cwa_bank-final,timed_endpoints,22516
cwa_bank-final,wire_length_um,139430
cwa_codec,bench_block_cycles_2to1,4
cwa_codec,bench_block_cycles_2to1_long,4.062
cwa_codec,bench_block_cycles_raw,8
cwa_codec,bench_codec_lanes,16
cwa_codec,cell_area_um2,8953.4
cwa_codec,core_area_um2,16365.1
cwa_codec,die_area_um2,16642.5
cwa_codec,excepted_endpoints,0
cwa_codec,exceptions,4
cwa_codec,hold_slack_ns,0.005555
cwa_codec,period_ns,0.888
cwa_codec,power_mw,13.7019
cwa_codec,setup_slack_ns,0.024263
cwa_codec,synth_cells,45768
cwa_codec,timed_endpoints,60046
cwa_codec,wire_length_um,439499
cwa_codec-final,bench_block_cycles_2to1,4
cwa_codec-final,bench_block_cycles_2to1_long,4.062
cwa_codec-final,bench_block_cycles_raw,8
cwa_codec-final,bench_codec_lanes,16
cwa_codec-final,cell_area_um2,8953.4
cwa_codec-final,core_area_um2,16365.1
cwa_codec-final,die_area_um2,16642.5
cwa_codec-final,excepted_endpoints,0
cwa_codec-final,exceptions,4
cwa_codec-final,hold_slack_ns,0.005555
cwa_codec-final,period_ns,0.888
cwa_codec-final,power_mw,13.6859
cwa_codec-final,setup_slack_ns,0.024263
cwa_codec-final,synth_cells,45768
cwa_codec-final,timed_endpoints,60046
cwa_codec-final,wire_length_um,439499
cwa_top,bench_block_cycles_2to1,4
cwa_top,bench_block_cycles_2to1_long,4.062
cwa_top,bench_block_cycles_raw,8
cwa_top,bench_codec_lanes,16
cwa_top,block_cycles_2to1_at_16_lanes,4
cwa_top,cell_area_um2,8851.98
cwa_top,core_area_um2,80660.1
cwa_top,die_area_um2,83285.9
cwa_top,excepted_endpoints,6238
cwa_top,exceptions,12
cwa_top,hold_slack_ns,0.008867
cwa_top,max_delays_ns,0.888
cwa_top,period_ns,0.888
cwa_top,power_mw,210.599
cwa_top,setup_slack_ns,0.019494
cwa_top,synth_cells,29519
cwa_top,timed_endpoints,57057
cwa_top,wire_length_um,1.01735e+06
cwa_top-final,bench_block_cycles_2to1,4
cwa_top-final,bench_block_cycles_2to1_long,4.062
cwa_top-final,bench_block_cycles_raw,8
cwa_top-final,bench_codec_lanes,16
cwa_top-final,block_cycles_2to1_at_16_lanes,4
cwa_top-final,cell_area_um2,10528.1
cwa_top-final,core_area_um2,80660.1
cwa_top-final,die_area_um2,83285.9
cwa_top-final,excepted_endpoints,7970
cwa_top-final,exceptions,12
cwa_top-final,hold_slack_ns,0.004504
cwa_top-final,max_delays_ns,0.888
cwa_top-final,period_ns,0.888
cwa_top-final,power_mw,212.037
cwa_top-final,setup_slack_ns,0.025455
cwa_top-final,synth_cells,35163
cwa_top-final,timed_endpoints,64555
cwa_top-final,wire_length_um,1.26582e+06
