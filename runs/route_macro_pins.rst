Detailed route and the macro pins
=================================

``make detail-route`` global routes the layout after the tree, repairs setup
and hold on the routed estimate, routes globally again, and starts detailed
routing on M2 to M7 only when the global route has no overflow and timing is
near: functional setup no worse than -20 ps and hold in either mode no worse
than -10 ps.

The first detailed route did not converge
-----------------------------------------

The first detailed route fell from 7,061 violations to about 2,200 in ten
iterations and then stayed there, at about a minute an iteration. We stopped
it after the eleventh. Nearly all were spacing to fixed shapes on M4:

::

    Viol/Layer          M4     V4     M5     V5     M6     V6
    Cut Spacing          0     31      0     26      0      6
    Metal Spacing     1940      0     72      0      3      0

    violation type: Fixed Spacing
        srcs: net:_09325_ net:
        bbox = (29.3920, 20.3760) - (29.4130, 20.4000) on Layer M4

The marker lies between the M4 pin column of ``u_sym[0]`` (mirrored, so its
pins are on its east edge at 29.416 um) and the macro's M4 obstruction, which
stops 0.1 um inside the edge. Each pin is a 24 nm square, every third M4 track,
and M3 is blocked over the whole macro. The router reached most pins with a
via from M5, whose M4 pad is larger than the pin and runs into the gap.

Fix
---

The route stage now blocks M5 over the 0.1 um pin column of every macro,
found from the side on which the macro's signal pins lie, so each pin is
entered on its own M4 track from outside the macro.

====================================== ============ ==================== ===========
route                                  iteration 0  after                wall time
====================================== ============ ==================== ===========
no blockage                            7,061        2,182 (iteration 10) stopped at 12 min
M5 blocked over the pin columns        3,057        0 (iteration 5)      16 s
====================================== ============ ==================== ===========

Global route overflow
---------------------

With the flow's 0.25 adjustment on every layer, the global route after the
tree ended with 44 gcell edges over on M6, at the text buffers and in the
check channels. M6 is the only east-west layer over the macros, and the
router already counts the grid's straps on it, so this stage keeps all of
M6 (adjustment 0) and a little more of M4 (0.2), where the macro pins are.
The global route after hold repair was first an incremental one and left
three edges one track over. It is now a full global route, which ends with
none. The stage counts the edges of the router's congestion report whose
usage exceeds their capacity and also asks the router for a routability
check of the placed design. It stopped on the three edges before the full
route replaced the incremental one:

::

    route: 3 gcell edges over capacity after global routing
    Error: detail_route.tcl, 69 global routing left overflow, see .../5_2_congestion.rpt

The router still notes one gcell edge over its adjusted capacity, with free
tracks left. Its congestion report lists none over capacity.

Figures of the current run
--------------------------

======================== ==================================
figure                   value
======================== ==================================
global route overflow    0 (routability check clean)
setup at global route    +118 ps functional, -1,477 ps shift
hold at global route     +9.1 ps, both modes
detailed route           0 violations after 5 iterations
ECO                      nothing left to repair, 0 violations
======================== ==================================

The shift setup misses are the reset ports' paths, see the sign-off record
(``route_first_signoff``).
