Second whole sign-off, with the eight-strap grid
================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block from an empty build
folder in a fresh clone of commit 170a89b and ran the whole sign-off and the
project's own checks, in 29 minutes on four threads. Against run final_1 the
grid has eight M7 straps a bump column instead of ten, the limits hold the
frozen outline as goals and a ceiling of 82,000, and the placed-size row has
left the pending list. The verdict is SIGNOFF OPEN: 27 checks passed, and the
only open item is the router rule check, on its 'tool:' row. The design is
therefore not signed off. All eight of the project's own checks passed.

::

    OPEN  routing      5 of 6 items passed, 266 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  slack        36 of 36 items passed, 488 s
            note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  power        4 of 4 items passed, 954 s
    PASS  ir           2 of 2 items passed, 1162 s
            note: static, with ideal supplies: VDD at the 160 points of power.sources; VSS at the 120 points of power.sources
    PASS  drc          3 of 3 items passed, 1313 s
            note: 31859 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF OPEN beaune_ptr (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS instances: 41201 placed instances (ceiling 82000), utilization 53.72 %
    PASS vt-mix: SLVT is 1.14 % of 41177 cells (limit 35 %)
    PASS track-share: M6 74.16 %, M7 72.13 % of the tracks left to signals (at least 65 %)
    PASS layers: no wire above M7 in the DEF, no shape on M8, M9, V7, V8 in the GDS
    PASS clock-tree func: insertion and skew within 350 and 80 ps at every corner
    PASS clock-tree shift: insertion and skew within 350 and 80 ps at every corner
    PASS scan-chains: 20 chains, longest 422 flops (limit 500), one clock each, no chain ends on a synchronizer's first stage
    PASS scan-shift: every one of the 20 chains shifts its pattern through after exactly its length
    PASS four-state: ord_tready, ack_valid, tx_tvalid, tx_tlast, md_tready and scan_out[19:0] known after reset
    PASS own-checks: all 8 checks

The goals now include the outline: die area 24,842 um2, die 198.72 x 125.01
um and a core aspect ratio of 1.600, each inside its bounds. The run wrote its
19 main figures to ``runs/signoff.csv``, against which the next run's record
check compares.

Figures against final_1
-----------------------

Slacks are sign-off's, with extracted parasitics and 5% OCV. A figure marked
(est.) rests on the macro's typical-only view or on the 2 mW assumed for each
macro. In final_2 the worst setup path at SS and the worst hold path at every
corner are between flops or from a port, so those slacks are not estimates.
In final_1 the worst hold at FF ended at a macro input (``u_cred[1]``).

=================================== ========================= =========================
figure                              final_1 (98c77d9)         final_2 (170a89b)
=================================== ========================= =========================
setup, func, SS / TT / FF           +68.7 / +175.8 / +231.0   +55.7 / +173.8 / +229.2 ps
setup, shift, SS / TT / FF          +703.0 / +794.0 / +844.3  +703.9 / +794.7 / +844.8 ps
hold, both modes, SS / TT / FF      +28.3 / +15.3 / +8.3      +27.3 / +13.5 / +6.8 ps
                                    (FF est.)
core_clk mean arrival at SS         234.7 ps                  234.3 ps
core_clk skew, sign-off             17.1 ps                   17.1 ps
core_clk insertion, skew (own, SS)  275.1 ps, 42.8 ps (est.)  273.5 ps, 43.0 ps (est.)
static drop VDD / VSS (est.)        1.56% / 1.70%             1.71% / 1.83% (12.8 mV)
M6 / M7 tracks left to signals      74.12% / 65.16%           74.16% / 72.13%
placed instances                    41,245                    41,201
cells, of which SLVT                41,221, 1.03%             41,177, 1.14%
cell area                           6,237.3 um2               6,230.2 um2
power at TT, of which macros (est.) 89.50 mW, 72.93 mW        89.48 mW, 72.93 mW
wire length, vias                   291,962 um, 394,877       291,519 um, 393,946
DRC                                 0 (33,320 stock markers)  0 (31,859 stock markers)
flow router check                   0 violations, 0 faults    0 violations, 0 faults
sign-off routing items              5 of 6, rules open        5 of 6, rules open
=================================== ========================= =========================

The own clock check reads the latest derated arrival at any register or
macro clock pin, and the latest are macro clock pins, so its insertion and
skew are estimates. The DRC deck runs on 52 of the die's 260 windows, drawn
afresh each run, so the stock-marker counts are of different windows.

Setup at SS lost 13 ps. The worst path, from the order beat register into the
decoder's 32 x 32 product, has the same logic as before and routes
differently after the grid change. It still meets the 30 ps of uncertainty
with 56 ps to spare. Hold at FF lost 1.5 ps and is now limited by the
path from the port ``scan_in[4]`` into the scan input of the first flop of
its chain, a beat register of the order ingress, through one hold buffer.

Grid
----

M7 keeps 72.13% of its tracks for signals, above the aim of about 70%, and
the static drop is 1.83% on VSS and 1.71% on VDD, under the aim of about 2.2%.
The grid record gives the derivation and the table of the two grids.

Hold buffers
------------

``make hold-buffers`` counts the buffers that hold repair inserted at each
stage of this run's layout and follows each one's chain to the pins where it
ends. Post-CTS repair inserts 4,735, repair on global routes 807 more, and
the ECO stage none. The 5,542 buffers are 13.5% of the placed instances and
465 um2, 7.5% of the cell area.

======================= ================= ================== =============
chain ends at           after clock tree  after global route final layout
======================= ================= ================== =============
macro input             1,381             1,403              1,403
flop data input         986               1,159              1,159
scan input              1,433             1,912              1,912
other cell              935               1,068              1,068
total                   4,735             5,542              5,542
within 10 um of a macro 3,422             4,108              4,108
======================= ================= ================== =============

Only a quarter of the buffers end at macro inputs, whose 50 ps hold at every
corner comes from the typical view, so that count is an estimate. The largest
group is the scan inputs, 1,912. Chains are stitched by location, so a flop's
scan input is often fed straight from its neighbour's output, and those
paths need buffers wherever the two flops lie on tree branches that differ in
arrival. Three quarters of all the buffers sit within 10 um of a macro,
because the flops of the risk loop and the text path stand beside their
macros. These are the inputs for later area and power recovery: stitching
the chains in clock-tree order would shorten the scan-input group, and a
macro view with real hold figures would settle the macro group. Neither was
tried here, and the clock structure is unchanged.

Routing rules row
-----------------

Sign-off's routing check ran six items. Five passed on this layout: no wire
outside the die, 0 of 43,831 signal nets open, no short, and no signal or
supply net above M7. The sixth, the rule check, did not run. Its script
(``routing/tile17.tcl`` in the sign-off folder) reads the layout and sets the
block's top routing layer to the technology's routing-layer count. The
seven-layer LEF has eight routing layers, M1 to M7 and Pad, so the router is
started on M1 to Pad, although the limits set ``routing.top_layer`` to M7. It
then stops while reading the technology, with ``[ERROR DRT-0233] V9 does not
have any vias`` as the last line of ``tile17.log``, before any wire is
judged. V9 and Pad stay in the technology because the specification removes
only M8, M9, V7 and V8, and V9 has no via once M9 is gone. The same check of
signoff 1.6d on final_1's layout stopped in the same place.

Standing in is the flow's own check of the final layout, with M7 as its top
routing layer: the router's rule check finds 0 violations, and the opens and
shorts check 0 faults (``route_violations`` and ``wiring_faults`` in
``6_final.figures``). The next step for this row lies outside the layout: a
sign-off check that stops at ``routing.top_layer``, or a specification that
also removes V9 and Pad.

What stays open and unchecked
-----------------------------

Only the routing rules row is open. Not checked in this run: antenna rules,
which the kit lacks; the DRC markers of the 13 stock rules, and the windows
that the deck did not draw; the macros' own layout, since they have none;
crosstalk, electromigration and dynamic drop; and flat timing with the chip.
The hand-off views of this run were written by the view script of commit
170a89b and were not read back. The read-back came later and is in the views
record.
