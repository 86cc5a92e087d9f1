# beaune_ptr ECO settings: the last violations on the routed layout
# From this stage's extraction to sign-off's at the fast corner, hold slack
# moved by -7.8 ps at the 1st percentile of the endpoints and -10.1 ps at
# the 0.1st, and a scan input that read 9.8 ps here read 3.3 ps at sign-off.
# The hold margin covers the 0.1st percentile. On that layout only two
# endpoints lay under it, so it costs a few cells. Setup moved within a few
# picoseconds, and its margin stays small.

set eco_setup_margin 3
set eco_hold_margin 10
set eco_rounds 3
set eco_route_minutes 60
