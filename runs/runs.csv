run,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
ci_first,stitch,+39,0,not run,not run,not run,24147 core / 5617 movable
ci_grid_fixed,stitch,+62,0,not run,not run,not run,24147 core / 5617 movable
route_pairs_m6_025,global route,+67,0,not run,24,not run,24147 core / 5661 movable
route_pairs_m6_010,global route,not read,not read,not run,0,not run,24147 core / 5661 movable
route_lower_rows_pairs,global route,not read,not read,not run,35,not run,24147 core
route_facing_lower_rows,global route,not read,not read,not run,61,not run,24147 core
route_facing_m6_010,global route,not read,not read,not run,2,not run,24147 core
route_facing_wide_channel,global route,+74.5,0,not run,0,not run,24147 core / 5661 movable
route_new_rtl,global route,+42.9,0,not run,0,not run,24147 core / 5685 movable
