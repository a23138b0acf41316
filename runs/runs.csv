run,date,level,stage,WNS_ps,TNS_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
floorplan-tile-0,,processing_tile,floorplan,,,,,,4270,24711,,square 89.1 um tile at 54.5%; four do not fit one column of the 1:2 top; stopped in global placement
placement-tile-1,,processing_tile,detailed placement,-208.4,-25369.4,-8.0,,,4499,26385,,1.6:1 tile 117.2 x 70.7 um core; internal paths meet (+7.1 ps); misses are unregistered config inputs and report_data outputs
