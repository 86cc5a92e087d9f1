Release 1.0
===========

Release 1.0 is commit 0a77c19. It was built in a fresh clone of main at that
commit, with ``build`` a link to an empty folder under ``/var/cache``, by two
runs one after the other:

1. ``make signoff``, which built the block from the RTL to GDS and every
   hand-off view, ran the whole sign-off and then the project's nine own
   checks (40 minutes on four threads).
2. ``signoff run signoff/beaune_ptr.toml --release -j 4 --out
   build/signoff/release``, sign-off's release bars on the same build, under
   which nothing may be open (27 minutes).

The first ended SIGNOFF OPEN and the second SIGNOFF FAIL, on the same item:
sign-off's router rule check, which stops before it judges any wire (see the
routing rules row below). Every other check passed in both runs, and so did
all of the project's own checks. The release is therefore not signed off.

Verdicts
--------

``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  lvs          7 of 7 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  crossings    5 of 5 items passed, 270 s
    PASS  parasitics   3 of 3 items passed, 321 s
    PASS  electrical   13 of 13 items passed, 321 s
    PASS  slack        36 of 36 items passed, 322 s
    PASS  corners      11 of 11 items passed, 322 s
    PASS  grid         7 of 7 items passed, 527 s
    OPEN  routing      5 of 6 items passed, 540 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  placement    4 of 4 items passed, 586 s
    PASS  constrained  19 of 19 items passed, 796 s
    PASS  clocks       16 of 16 items passed, 796 s
    PASS  exceptions   3 of 3 items passed, 796 s
    PASS  sdc          23 of 23 items passed, 797 s
    PASS  power        4 of 4 items passed, 973 s
    PASS  rtl          7 of 7 items passed, 1014 s
    PASS  bench        16 of 16 items passed, 1169 s
    PASS  macros       7 of 7 items passed, 1204 s
    PASS  coverage     3 of 3 items passed, 1211 s
    PASS  ir           2 of 2 items passed, 1324 s
    PASS  gatesim      24 of 24 items passed, 1339 s
    PASS  drc          3 of 3 items passed, 1527 s
    PASS  mutants      2 of 2 items passed, 1582 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF OPEN beaune_ptr (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 19 main figures with those that run
final_2 wrote to ``runs/signoff.csv`` and found each equal, against a
tolerance of 2%. Its other two items found no figure missing on either side.

``signoff run --release``::

    ERROR routing      5 of 6 items passed, 750 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    SIGNOFF FAIL beaune_ptr (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The release run passed the same 28 checks, and it exited with status 1.
Under the release bars a row of the pending list does not hold an item open,
so the routing rules item counts as failed. The row was left as it stands.

Own checks
----------

::

    PASS instances: 41201 placed instances (ceiling 82000), utilization 53.72 %
    PASS vt-mix: SLVT is 1.14 % of 41177 cells (limit 35 %)
    PASS track-share: M6 74.16 %, M7 72.13 % of the tracks left to signals (at least 65 %)
    PASS layers: no wire above M7 in the DEF, no shape on M8, M9, V7, V8 in the GDS
    PASS clock-tree func: insertion and skew within 350 and 80 ps at every corner
    PASS clock-tree shift: insertion and skew within 350 and 80 ps at every corner
    PASS scan-chains: 20 chains, longest 422 flops (limit 500), one clock each, no chain ends on a synchronizer's first stage
    PASS scan-shift: every one of the 20 chains shifts its pattern through after exactly its length
    PASS four-state: ord_tready, ack_valid, tx_tvalid, tx_tlast, md_tready and scan_out[19:0] known after reset
    PASS views-table: 26 figures at SS, TT and FF
    PASS own-checks: all 9 checks

Views read back
---------------

``make signoff`` built every hand-off view from the clean checkout and the
``check-views`` step read them back. Each item passed::

    PASS views-abstract outline: class BLOCK, 198.720 x 125.010 um (die 198.720 x 125.010 um, outline settings 198.720 x 125.010 um)
    PASS views-abstract signal_pins: 736 pins, each on its floorplan edge, M5 on the south and north, M4 on the west
    PASS views-abstract pin_shapes: every pin shape has at least its layer's width and area
    PASS views-abstract supply_pins: VDD and VSS on M7, all 280 feed points of signoff/beaune_ptr.power.toml on their own net's pin
    PASS views-abstract supply_access: no obstruction covers any of the 80 supply pin shapes
    PASS views-abstract obstructions: on M1, M2, M3, M4, M5, M6, M7 only, inside the outline
    PASS views-abstract removed_layers: no M8, M9, V7 or V8 in the abstract
    PASS views-parasitics SS: build/beaune_ptr/views/beaune_ptr_ss.spef equals the whole sign-off run's extraction but for its date
    PASS views-netlist func constraints: beaune_ptr_func.sdc reads against beaune_ptr.v, every name found, clocks core_clk, feed_clk
    PASS views-netlist shift constraints: beaune_ptr_shift.sdc reads against beaune_ptr.v, every name found, clocks core_clk, feed_clk
    PASS views-netlist func parasitics_ss: beaune_ptr_ss.spef annotates every read net of beaune_ptr.v (43831 nets; unused outputs: 22 without a net, 96 on a net that nothing reads)
    PASS views-timing ss: port slack and insertion of the model within 10 ps of the routed block, resets not judged
    PASS views-timing tt: port slack and insertion of the model within 10 ps of the routed block, resets not judged
    PASS views-timing ff: port slack and insertion of the model within 10 ps of the routed block, resets not judged

The models agreed with the routed block within 6.5 ps on every port group
and corner, the largest difference being the hold of ``tx_tready`` at SS.
The whole table equals the final_2 table in the views record, figure for
figure. The reset pins are printed and not judged, because their bound
ignores clock latency, which a model can't express. Figures of the
``core_clk`` insertion at SS and FF are estimates, since the extreme arrivals
are at macro clock pins.

Against final_2
---------------

Of the 99 figures of sign-off's report only the bench's simulation time
differs (0.60 s in final_2, 0.76 s here), so the build is the same to the
last figure.

=================================== ========================= =========================
figure                              final_2 (170a89b)         release 1.0 (0a77c19)
=================================== ========================= =========================
verdict of ``make signoff``         OPEN, 27 passed           OPEN, 28 passed (record)
setup, func, SS / TT / FF           +55.7 / +173.8 / +229.2   +55.7 / +173.8 / +229.2 ps
setup, shift, SS                    +703.9 ps                 +703.9 ps
hold, both modes, SS / TT / FF      +27.3 / +13.5 / +6.8      +27.3 / +13.5 / +6.8 ps
core_clk mean arrival at SS         234.3 ps                  234.3 ps
core_clk insertion, skew (own, SS)  273.5 ps, 43.0 ps (est.)  273.5 ps, 43.0 ps (est.)
static drop VDD / VSS (est.)        1.71% / 1.83%             1.71% / 1.83%
M6 / M7 tracks left to signals      74.16% / 72.13%           74.16% / 72.13%
placed instances                    41,201                    41,201
SLVT share                          1.14%                     1.14%
power at TT, of which macros (est.) 89.48 mW, 72.93 mW        89.48 mW, 72.93 mW
DRC                                 0 (31,859 stock markers)  0 (31,859 stock markers)
flow router check                   0 violations, 0 faults    0 violations, 0 faults
own checks                          8 of 8                    9 of 9 (views added)
=================================== ========================= =========================

Routing rules row
-----------------

The row in ``signoff/pending`` stands as final_2 left it. Sign-off's
checker sets the block's top routing layer to the technology's
routing-layer count, which starts the router on M1 to Pad although the
limits set M7, and the router stops while reading the technology with
``[ERROR DRT-0233] V9 does not have any vias``, before any wire is judged.
The specification removes only M8, M9, V7 and V8, so V9 and Pad stay. The
flow router's rule check of the final layout (0 violations) and its opens
and shorts check (0 faults) stand in, and sign-off's own opens, shorts,
die-edge and top-layer items pass. The next step for this row lies outside
the layout: a sign-off check that stops at ``routing.top_layer``, or a
specification that also removes V9 and Pad.

Not checked
-----------

This release was not checked for antenna rules, which the kit lacks, for the
DRC markers of the 13 stock rules or the windows that the deck did not draw,
for the macros' own layout, for crosstalk, electromigration or dynamic drop,
or in flat timing with the chip. The integration notes list these with the
rest.
