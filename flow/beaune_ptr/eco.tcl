# beaune_ptr ECO settings: the last violations on the routed layout
# Margins are kept small, since the layout is routed and extracted here and
# sign-off reads the same extraction within a few picoseconds.

set eco_setup_margin 3
set eco_hold_margin 3
set eco_rounds 3
set eco_route_minutes 60

