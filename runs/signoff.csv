name,figure,value
invalidation_agent,bench_bist_cycles,6411
invalidation_agent,bench_cycles_per_completion,4
invalidation_agent,bench_cycles_per_message,4
invalidation_agent,cell_area_um2,10446.9
invalidation_agent,core_area_um2,40395.9
invalidation_agent,die_area_um2,41293.5
invalidation_agent,excepted_endpoints,324
invalidation_agent,exceptions,13
invalidation_agent,hold_slack_ns,0.008909
invalidation_agent,max_delays_ns,11.111
invalidation_agent,period_ns,1.111
invalidation_agent,power_mw,66.2762
invalidation_agent,setup_slack_ns,0.090131
invalidation_agent,synth_cells,57771
invalidation_agent,timed_endpoints,112057
invalidation_agent,wire_length_um,525755
invalidation_agent_1ghz,bench_bist_cycles,6411
invalidation_agent_1ghz,bench_cycles_per_completion,4
invalidation_agent_1ghz,bench_cycles_per_message,4
invalidation_agent_1ghz,cell_area_um2,10598.3
invalidation_agent_1ghz,core_area_um2,40395.9
invalidation_agent_1ghz,die_area_um2,41293.5
invalidation_agent_1ghz,excepted_endpoints,348
invalidation_agent_1ghz,exceptions,13
invalidation_agent_1ghz,hold_slack_ns,0.010212
invalidation_agent_1ghz,max_delays_ns,11
invalidation_agent_1ghz,period_ns,1
invalidation_agent_1ghz,power_mw,73.6074
invalidation_agent_1ghz,setup_slack_ns,0.044594
invalidation_agent_1ghz,synth_cells,57643
invalidation_agent_1ghz,timed_endpoints,112057
invalidation_agent_1ghz,wire_length_um,557991
invalidation_agent_1ghz_eco1,bench_bist_cycles,6411
invalidation_agent_1ghz_eco1,bench_cycles_per_completion,4
invalidation_agent_1ghz_eco1,bench_cycles_per_message,4
invalidation_agent_1ghz_eco1,cell_area_um2,10598.3
invalidation_agent_1ghz_eco1,core_area_um2,40395.9
invalidation_agent_1ghz_eco1,die_area_um2,41293.5
invalidation_agent_1ghz_eco1,excepted_endpoints,348
invalidation_agent_1ghz_eco1,exceptions,13
invalidation_agent_1ghz_eco1,hold_slack_ns,0.010212
invalidation_agent_1ghz_eco1,max_delays_ns,11
invalidation_agent_1ghz_eco1,period_ns,1
invalidation_agent_1ghz_eco1,power_mw,73.6074
invalidation_agent_1ghz_eco1,setup_slack_ns,0.044594
invalidation_agent_1ghz_eco1,synth_cells,57791
invalidation_agent_1ghz_eco1,timed_endpoints,112057
invalidation_agent_1ghz_eco1,wire_length_um,558203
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
invalidation_agent_eco1,cell_area_um2,10594.8
invalidation_agent_eco1,core_area_um2,40395.9
invalidation_agent_eco1,die_area_um2,41293.5
invalidation_agent_eco1,excepted_endpoints,324
invalidation_agent_eco1,exceptions,13
invalidation_agent_eco1,hold_slack_ns,0.008812
invalidation_agent_eco1,max_delays_ns,11.111
invalidation_agent_eco1,period_ns,1.111
invalidation_agent_eco1,power_mw,66.292
invalidation_agent_eco1,setup_slack_ns,0.092047
invalidation_agent_eco1,synth_cells,57815
invalidation_agent_eco1,timed_endpoints,112057
invalidation_agent_eco1,wire_length_um,532571
