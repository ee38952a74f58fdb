name,figure,value
dms_tile,bench_cycles,85492
dms_tile,bench_cycles_per_pixel,3.9949
dms_tile,bench_mos_stall_cycles,2926
dms_tile,bench_workload_end_ns,80674.2
dms_tile,bench_workload_start_ns,65182.2
dms_tile,cell_area_um2,5206.5
dms_tile,core_area_um2,8532.45
dms_tile,die_area_um2,8719.07
dms_tile,excepted_endpoints,0
dms_tile,exceptions,1
dms_tile,hold_slack_ns,0.006535
dms_tile,period_ns,0.9469
dms_tile,power_mw,4.48693
dms_tile,setup_slack_ns,0.007766
dms_tile,synth_cells,38089
dms_tile,timed_endpoints,14791
dms_tile,wire_length_um,146473
gorai_dms,bench_cycles,85492
gorai_dms,bench_cycles_per_pixel,3.9949
gorai_dms,bench_mos_stall_cycles,2926
gorai_dms,bench_workload_end_ns,80674.2
gorai_dms,bench_workload_start_ns,65182.2
gorai_dms,cell_area_um2,5963.02
gorai_dms,core_area_um2,110266
gorai_dms,die_area_um2,110370
gorai_dms,excepted_endpoints,516
gorai_dms,exceptions,13
gorai_dms,hold_slack_ns,0.005457
gorai_dms,max_delays_ns,33.8214
gorai_dms,period_ns,0.9469
gorai_dms,power_mw,156.773
gorai_dms,setup_slack_ns,0.008506
gorai_dms,synth_cells,25781
gorai_dms,timed_endpoints,37166
gorai_dms,wire_length_um,998575
