run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilisation_pct,note
partition-place-1,2026-12-25,partition,placed,0.084,0.000,0.007,12,,5920.8,53.0,first placement of the synthesized RTL at 175.92 x 200.34 um; scan_en left driving 8301 pins
partition-place-2,2026-12-25,partition,placed,0.080,0.000,0.004,12,,5978.1,53.2,scan enable tree by location (512+32+2 buffers) and spread pin groups
slice-place-1,2026-12-25,slice,placed,0.071,0.000,0.002,13,,5458.8,80.6,spares missed: 2 cells beyond 30 um (35.6 um) after repair
partition-place-3,2026-12-25,partition,placed,0.102,0.000,0.004,12,,5262.9,51.1,netlist from the project synthesis (29114 cells); early sign-off passes its checks; check_floorplan 0 misses
slice-place-2,2026-12-25,slice,placed,0.035,0.000,0.002,17,,5593.0,80.7,rows cut above and below the partition rows and spares after repair; check_floorplan 0 misses
