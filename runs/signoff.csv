name,figure,value
sse,bench_cycles,267682
sse,bench_frame_cycles,65536
sse,bench_lanes,8
sse,bench_solve_cycles,63603.3
sse,bench_strip_cycles,2048
sse,cell_area_um2,13669.8
sse,core_area_um2,85852.2
sse,die_area_um2,88454.7
sse,excepted_endpoints,3278
sse,exceptions,19
sse,hold_slack_ns,0.003538
sse,max_delays_ns,0.9
sse,multicycles,3
sse,period_ns,0.901
sse,power_mw,199.302
sse,setup_slack_ns,0.016627
sse,strip_lane_cycles,16384
sse,synth_cells,78165
sse,timed_endpoints,114392
sse,wire_length_um,788316
sse_1g25,bench_cycles,268449
sse_1g25,bench_frame_cycles,65536
sse_1g25,bench_lanes,8
sse_1g25,bench_solve_cycles,63600
sse_1g25,bench_strip_cycles,2048
sse_1g25,cell_area_um2,14023
sse_1g25,core_area_um2,85852.2
sse_1g25,die_area_um2,88454.7
sse_1g25,excepted_endpoints,3228
sse_1g25,exceptions,19
sse_1g25,hold_slack_ns,0.004007
sse_1g25,max_delays_ns,0.8
sse_1g25,multicycles,3
sse_1g25,period_ns,0.8
sse_1g25,power_mw,225.815
sse_1g25,setup_slack_ns,0.016462
sse_1g25,strip_lane_cycles,16384
sse_1g25,synth_cells,81001
sse_1g25,timed_endpoints,117162
sse_1g25,wire_length_um,807740
sse_1g25_m1,bench_cycles,268449
sse_1g25_m1,bench_frame_cycles,65536
sse_1g25_m1,bench_lanes,8
sse_1g25_m1,bench_solve_cycles,63600
sse_1g25_m1,bench_strip_cycles,2048
sse_1g25_m1,cell_area_um2,14023
sse_1g25_m1,core_area_um2,85852.2
sse_1g25_m1,die_area_um2,88454.7
sse_1g25_m1,excepted_endpoints,3264
sse_1g25_m1,exceptions,23
sse_1g25_m1,hold_slack_ns,0.004007
sse_1g25_m1,max_delays_ns,0.8
sse_1g25_m1,multicycles,3
sse_1g25_m1,period_ns,0.8
sse_1g25_m1,power_mw,225.818
sse_1g25_m1,setup_slack_ns,0.016467
sse_1g25_m1,strip_lane_cycles,16384
sse_1g25_m1,synth_cells,75893
sse_1g25_m1,timed_endpoints,117210
sse_1g25_m1,wire_length_um,808319
sse_realign,bench_cycles,267682
sse_realign,bench_frame_cycles,65536
sse_realign,bench_lanes,8
sse_realign,bench_solve_cycles,63603.3
sse_realign,bench_strip_cycles,2048
sse_realign,cell_area_um2,13678
sse_realign,core_area_um2,85852.2
sse_realign,die_area_um2,88454.7
sse_realign,excepted_endpoints,3278
sse_realign,exceptions,19
sse_realign,hold_slack_ns,0.00354
sse_realign,max_delays_ns,0.9
sse_realign,multicycles,3
sse_realign,period_ns,0.901
sse_realign,power_mw,199.32
sse_realign,setup_slack_ns,0.016107
sse_realign,strip_lane_cycles,16384
sse_realign,synth_cells,78063
sse_realign,timed_endpoints,114378
sse_realign,wire_length_um,790248
