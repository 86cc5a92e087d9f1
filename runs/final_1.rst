First whole sign-off from a clean build
=======================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block from an empty build
folder at commit 98c77d9 (synthesis to GDS and views in about six minutes on
four threads) and ran the whole sign-off and the project's own checks. The
verdict is SIGNOFF OPEN: 27 checks passed and only ``routing`` is open, on a
row that starts with ``tool:``. The design is therefore not signed off.

::

    OPEN  routing      5 of 6 items passed, 248 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  electrical   13 of 13 items passed, 743 s
    PASS  slack        36 of 36 items passed, 744 s
    PASS  ir           2 of 2 items passed, 1084 s
    PASS  gatesim      24 of 24 items passed, 1224 s
    PASS  drc          3 of 3 items passed, 1273 s
    PASS  mutants      2 of 2 items passed, 1319 s
    SIGNOFF OPEN beaune_ptr (not signed off): 27 passed; open: routing

    PASS instances: 41245 placed instances (ceiling 100000), utilization 53.75 %
    PASS vt-mix: SLVT is 1.03 % of 41221 cells (limit 35 %)
    PASS track-share: M6 74.12 %, M7 65.16 % of the tracks left to signals (at least 65 %)
    PASS layers: no wire above M7 in the DEF, no shape on M8, M9, V7, V8 in the GDS
    PASS own-checks: all 8 checks

Figures
-------

=================================== ================================
figure                              value
=================================== ================================
setup slack, func, SS / TT / FF     +68.7 / +175.8 / +231.0 ps
setup slack, shift, SS              +703 ps
hold slack, func, SS / TT / FF      +28.3 / +15.3 / +8.3 ps (FF an estimate)
core_clk mean arrival, skew (SS)    235 ps, 17 ps (sign-off)
core_clk insertion, skew (SS)       275 ps, 43 ps (project check, latest derated arrival)
clock-pin slew                      22 ps
power, of which macros (estimate)   89.5 mW, 72.9 mW
static drop (estimate)              1.70% (11.9 mV)
placed instances                    41,245 (41,221 cells and 24 macros)
synthesized cells                   31,973 (8,174 registers)
SLVT share                          1.03%
M6, M7 tracks left to signals       74.1%, 65.2%
DRC                                 0 (33,320 markers of stock-block rules not judged)
=================================== ================================

The TT and FF setup slacks in this table first read +214 and +250 ps, which
were taken from an earlier routed run. The figures above are those of
sign-off's report for this run.

Figures marked as estimates rest on the macro's typical view. The worst hold
at FF ends at a macro input (``u_cred[1]``), and the power and drop include
the 2 mW assumed for each macro. The SS and FF setup slacks of paths into or out
of a macro rest on the same view.

The static drop is well inside 2.5% because the VDD pads that hang over the
north edge now feed the strap ends under them. The earlier run without those
points read 2.37%.

What stays open
---------------

The router's rule check of the sign-off command cannot read the seven-layer
technology. The specification removes only M8, M9, V7 and V8, so V9 and the
Pad layer stay in the technology LEF, and V9 has no via left once M9 is gone.
The router of the flow reads the same LEF, and its check on the final layout
(``route_violations`` and ``wiring_faults`` in ``6_final.figures``) finds no
violation, no open and no short, which stands in for the open check. Removing
V9 and Pad as well would let the check run, but that goes beyond what the
specification removes.

The placed count is 41,245 against about 50,000 planned. Four converters is
the most that the architecture allows, so nothing closes that gap without
padding the design, which is not done.

Hold at FF passes by 8.3 ps, which is thin. The M7 track share passes by
0.16 points.

Not checked here: the DRC deck ran on windows of the layout and its stock
markers are not judged, the macros have no layout (DRC and LVS take their LEF
pins), and the kit has no antenna rules.
