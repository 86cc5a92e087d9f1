# beaune_ptr ECO settings: the last violations on the routed layout
# From this stage's extraction to sign-off's at the fast corner, hold slack
# moved by -7.8 ps at the 1st percentile of the endpoints and -10.1 ps at
# the 0.1st, and sign-off's timer read the scan input paths, the worst,
# another 1.5 to 2 ps lower than this stage's timer on the same extraction
# (a scan input at 9.8 ps here read 3.3 ps at sign-off, and at 11.1 ps here
# read 6.5 ps). The hold margin covers both. About 30 endpoints lie under
# it, so it costs a few cells. Setup moved within a few picoseconds, and
# its margin stays small.

set eco_setup_margin 3
set eco_hold_margin 12
set eco_rounds 3
set eco_route_minutes 60

# A speed grade's own values of the settings above
grade_values eco
