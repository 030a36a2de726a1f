run,date_utc,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,gr_overflow,drc_markers,design_area_um2,utilization_pct,hold_buffers,netlist,note
01_scan_chain_ends,2026-12-22 06:15,6_detail_place,,,,,0,23815,58,,synth 05:51 (3f5e340),chains end on reset registers; four-state and scan shift pass on the placed netlist
02_first_tree,2026-12-22 06:22,10_detail_route (stopped),35.3,0,6.9,1959,7,24523,59.6,6899,synth 05:51 (3f5e340),placement estimate after repair; W bank clock slew 90 ps at TT; detailed route stalled at 7 to 10 markers
03_regions_released,2026-12-22 06:29,10_detail_route,27.2,0,7.3,1957,52,24605,60,7702,synth 05:51 (3f5e340),tree slew 39 ps at TT; cells piled along the old W bank box edge; 52 shorts along x = 115 um
04_incremental_place,2026-12-22 06:34,final,81.2,0,1.4,15,0,24979,61,12339,synth 05:51 (3f5e340),figures from the flow's own extraction; GDS merged; no banned cell in any stage or the GDS
