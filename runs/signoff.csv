name,figure,value
processing_tile,bench_updates_per_cycle,3.4952
processing_tile,cell_area_um2,4683.45
processing_tile,core_area_um2,8049.91
processing_tile,die_area_um2,8868.72
processing_tile,excepted_endpoints,0
processing_tile,exceptions,2
processing_tile,hold_slack_ns,0.005921
processing_tile,period_ns,0.8889
processing_tile,power_mw,6.68003
processing_tile,setup_slack_ns,0.003539
processing_tile,synth_cells,25263
processing_tile,timed_endpoints,27686
processing_tile,wire_length_um,167489
stowage_dfe,bench_updates_per_cycle,3.4952
stowage_dfe,cell_area_um2,7904.04
stowage_dfe,core_area_um2,109344
stowage_dfe,die_area_um2,112393
stowage_dfe,excepted_endpoints,1660
stowage_dfe,exceptions,6
stowage_dfe,hold_slack_ns,0.006303
stowage_dfe,max_delays_ns,16.2079
stowage_dfe,period_ns,0.8889
stowage_dfe,power_mw,113.963
stowage_dfe,setup_slack_ns,0.012434
stowage_dfe,synth_cells,46716
stowage_dfe,timed_endpoints,44128
stowage_dfe,wire_length_um,571532
