Repair and global route
=======================

After the CI flow, ``make route`` buffers the ports, repairs slew,
capacitance and setup on the placement estimate (``3_3_repair``), then global
routes, repairs setup again on the routed estimate and routes the changes
incrementally (``5_1_route``). Clocks are still ideal, because the clock tree
is not built yet. The constraints carry the 30 ps setup uncertainty and the
5% derates (10% on the macros), and every flop is already a scan flop.

Congestion at the text buffers
------------------------------

The first global route overflowed on 24 gcell edges, all on M6 over
``u_txbuf[1]``. In that floorplan the text buffers stood as two face-to-face
pairs at the north edge, so ``u_txbuf[0]`` reached the egress logic only over
``u_txbuf[1]``, and over a macro only M6 runs east-west. Its channel was a
dead end, because the upper row of check macros stands right below it.

We turned every text buffer to face the egress pins (MY on the west, R0 on the
east), so the inner macro of each side faces the middle directly, and gave
the outer macro a channel twice as wide beside it. The router still crossed
the inner macro on M6 until M6 kept more of its tracks (a layer adjustment of
0.1 against 0.25 on the other layers). Lowering the check rows to open a band
under the text buffers made it worse.

=============================================== ======== ===========================
floorplan and M6 adjustment                     overflow tightest area (router note)
=============================================== ======== ===========================
pairs, M6 0.25                                  24       106%
pairs, M6 0.1                                   0        123%, 3.5% of the die over 100%
pairs, rows 6.5 um lower, M6 0.25               35       106%
facing, rows 6.5 um lower, M6 0.25              61       101%
facing, rows 6.5 um lower, M6 0.1               5        120%
facing, M6 0.1                                  2        119%
facing, double outer channel, M6 0.1            0        122%, 3.1% of the die over 100%
=============================================== ======== ===========================

The last row is the flow as committed. The congestion report written after
the incremental route of the repaired nets still lists two gcell edges one
track over (at 61.6, 30.8 um and 161.3, 43.9 um, both in check channels). The
router also notes that 3.1% of the die asks for more than detailed routing
can fill, mostly at the pin edges of the check macros, so detailed routing
may leave violations there. Detailed routing has not been run.

Timing
------

====================== =========== =========== ============
stage                  core WNS    core TNS    feed WNS
====================== =========== =========== ============
global placement       +62 ps      0           met
repair (3_3)           met         0           met
global route (5_1)     +74.5 ps    0           +1,217 ps
global route, new RTL  +42.9 ps    0           +1,224 ps
====================== =========== =========== ============

The core target (no worse than -50 ps) is met at global route, with ideal
clocks. The last row is a rebuild after a change to ``rtl/egress_output.v``,
which also moved the floorplan's cells; its worst core endpoints are

::

    u_renderer.g_converter[1].u_converter.stage_3[33]$_DFF_P_/D   944.30  901.37   42.92 (MET)
    u_order_path.u_decoder.product_low_low[31]$_DFF_P_/D          946.65  898.82   47.83 (MET)
    u_renderer.g_converter[1].u_converter.stage_3[28]$_DFF_P_/D   944.63  895.21   49.42 (MET)

The first run's worst were the token update in U (+74.5 ps at
``u_order_path.u_risk.update_token_value[15]``) and the decoder's second
multiplier stage (+83.6 ps).

No path fails yet, but the converter path is the one to hand back to the RTL
if the clock tree takes its margin. It starts at
``u_renderer.g_converter[1].u_converter.stage_2[30]`` and ends at
``stage_3[33]`` of the same converter, through 28 cells (AO21, NAND2, OA21,
OA33, OA211, NOR2, OR2, XOR2 and AO332 among them) for 825 ps of logic after
the 76 ps clock to output, with no wire of note. That is one digit step of the
binary-to-decimal conversion done in a single stage. The decoder's product
stage closes with 48 ps at the same depth of adder logic.

Size and Vt mix
---------------

============================== ===========
figure                         5_1_route (first run)
============================== ===========
placed cells (no taps, macros) 35,048
taps and endcaps               7,601
macros                         24
SLVT share of cells            6.0% (2,113)
utilization (with taps)        52.6%
============================== ===========

Hold buffers at the macro inputs and the clock tree are still to come, so the
placed count will rise toward the projection of about 44,700.

Not run
-------

Clock tree, hold repair, detailed routing and the fast corner were not run.
The timing here is on ideal clocks with the routed wire estimate, not on
extracted parasitics.
