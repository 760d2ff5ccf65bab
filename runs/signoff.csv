name,figure,value
invalidation_agent,bench_bist_cycles,6411
invalidation_agent,bench_cycles_per_completion,4
invalidation_agent,bench_cycles_per_message,4
invalidation_agent,cell_area_um2,10416.1
invalidation_agent,core_area_um2,40395.9
invalidation_agent,die_area_um2,41293.5
invalidation_agent,excepted_endpoints,332
invalidation_agent,exceptions,13
invalidation_agent,hold_slack_ns,0.010003
invalidation_agent,max_delays_ns,11.111
invalidation_agent,period_ns,1.111
invalidation_agent,power_mw,66.2412
invalidation_agent,setup_slack_ns,0.039543
invalidation_agent,synth_cells,57271
invalidation_agent,timed_endpoints,112120
invalidation_agent,wire_length_um,530688
invalidation_agent_1ghz,bench_bist_cycles,6411
invalidation_agent_1ghz,bench_cycles_per_completion,4
invalidation_agent_1ghz,bench_cycles_per_message,4
invalidation_agent_1ghz,cell_area_um2,10585.1
invalidation_agent_1ghz,core_area_um2,40395.9
invalidation_agent_1ghz,die_area_um2,41293.5
invalidation_agent_1ghz,excepted_endpoints,348
invalidation_agent_1ghz,exceptions,13
invalidation_agent_1ghz,hold_slack_ns,0.009737
invalidation_agent_1ghz,max_delays_ns,11
invalidation_agent_1ghz,period_ns,1
invalidation_agent_1ghz,power_mw,73.5023
invalidation_agent_1ghz,setup_slack_ns,0.044082
invalidation_agent_1ghz,synth_cells,58112
invalidation_agent_1ghz,timed_endpoints,112120
invalidation_agent_1ghz,wire_length_um,550333
invalidation_agent_1ghz_eco1,bench_bist_cycles,6411
invalidation_agent_1ghz_eco1,bench_cycles_per_completion,4
invalidation_agent_1ghz_eco1,bench_cycles_per_message,4
invalidation_agent_1ghz_eco1,cell_area_um2,10585.1
invalidation_agent_1ghz_eco1,core_area_um2,40395.9
invalidation_agent_1ghz_eco1,die_area_um2,41293.5
invalidation_agent_1ghz_eco1,excepted_endpoints,348
invalidation_agent_1ghz_eco1,exceptions,13
invalidation_agent_1ghz_eco1,hold_slack_ns,0.009737
invalidation_agent_1ghz_eco1,max_delays_ns,11
invalidation_agent_1ghz_eco1,period_ns,1
invalidation_agent_1ghz_eco1,power_mw,73.5025
invalidation_agent_1ghz_eco1,setup_slack_ns,0.028449
invalidation_agent_1ghz_eco1,synth_cells,58230
invalidation_agent_1ghz_eco1,timed_endpoints,112120
invalidation_agent_1ghz_eco1,wire_length_um,550601
invalidation_agent_1ghz_lp,bench_bist_cycles,6411
invalidation_agent_1ghz_lp,bench_cycles_per_completion,4
invalidation_agent_1ghz_lp,bench_cycles_per_message,4
invalidation_agent_1ghz_lp,cell_area_um2,10843.9
invalidation_agent_1ghz_lp,core_area_um2,40395.9
invalidation_agent_1ghz_lp,die_area_um2,41293.5
invalidation_agent_1ghz_lp,excepted_endpoints,340
invalidation_agent_1ghz_lp,exceptions,13
invalidation_agent_1ghz_lp,hold_slack_ns,0.010275
invalidation_agent_1ghz_lp,max_delays_ns,11
invalidation_agent_1ghz_lp,period_ns,1
invalidation_agent_1ghz_lp,power_mw,35.8443
invalidation_agent_1ghz_lp,setup_slack_ns,0.056532
invalidation_agent_1ghz_lp,synth_cells,59776
invalidation_agent_1ghz_lp,timed_endpoints,113355
invalidation_agent_1ghz_lp,wire_length_um,555154
invalidation_agent_eco1,bench_bist_cycles,6411
invalidation_agent_eco1,bench_cycles_per_completion,4
invalidation_agent_eco1,bench_cycles_per_message,4
invalidation_agent_eco1,cell_area_um2,10567.2
invalidation_agent_eco1,core_area_um2,40395.9
invalidation_agent_eco1,die_area_um2,41293.5
invalidation_agent_eco1,excepted_endpoints,332
invalidation_agent_eco1,exceptions,13
invalidation_agent_eco1,hold_slack_ns,0.009845
invalidation_agent_eco1,max_delays_ns,11.111
invalidation_agent_eco1,period_ns,1.111
invalidation_agent_eco1,power_mw,66.2601
invalidation_agent_eco1,setup_slack_ns,0.033761
invalidation_agent_eco1,synth_cells,57776
invalidation_agent_eco1,timed_endpoints,112120
invalidation_agent_eco1,wire_length_um,538697
