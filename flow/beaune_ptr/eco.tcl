# beaune_ptr ECO settings: the last violations on the routed layout
# Sign-off read hold at FF 6 ps below this stage on the routed layout
# (3.4 against 9.2 ps), and setup within a few picoseconds. Both margins stay
# small, because a hold margin of 5 ps cost 363 buffers for 1.4 ps.

set eco_setup_margin 3
set eco_hold_margin 3
set eco_rounds 3
set eco_route_minutes 60
