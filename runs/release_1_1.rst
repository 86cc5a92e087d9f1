Release 1.1
===========

Release 1.1 is commit 8f7f27c. It has the RTL of release 1.0 (commit
0a77c19); the chains are stitched again in the order of the clock tree, the
macro clock gates hang on a branch of their own, and hold repair may use the
kit's delay cells. It was built in a fresh clone of main at that commit,
with ``build`` a link to an empty folder under ``/var/cache``, by two runs one
after the other:

1. ``make signoff``, which built the block from the RTL to GDS and every
   hand-off view, ran the whole sign-off and then the project's ten own
   checks (33 minutes on four threads).
2. ``signoff run signoff/beaune_ptr.toml --release -j 4 --out
   build/signoff/release``, sign-off's release bars on the same build, under
   which nothing may be open (23 minutes).

The first ended SIGNOFF OPEN and the second SIGNOFF FAIL, on the same item:
sign-off's router rule check, which stops before it judges any wire (see the
routing rules row below). Every other check passed in both runs, and so did
all of the project's own checks. The release is therefore not signed off.

Verdicts
--------

``make signoff``::

    signoff 1.6d: beaune_ptr (block, asap7); logs in build/signoff/beaune_ptr
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  lvs          7 of 7 items passed, 106 s
    PASS  placement    4 of 4 items passed, 376 s
    OPEN  routing      5 of 6 items passed, 603 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  parasitics   3 of 3 items passed, 680 s
    PASS  electrical   13 of 13 items passed, 681 s
    PASS  slack        36 of 36 items passed, 681 s
    PASS  corners      11 of 11 items passed, 681 s
    PASS  grid         7 of 7 items passed, 718 s
    PASS  power        4 of 4 items passed, 861 s
    PASS  crossings    5 of 5 items passed, 865 s
    PASS  clocks       16 of 16 items passed, 911 s
    PASS  exceptions   3 of 3 items passed, 912 s
    PASS  constrained  19 of 19 items passed, 912 s
    PASS  sdc          23 of 23 items passed, 912 s
    PASS  macros       7 of 7 items passed, 917 s
    PASS  bench        16 of 16 items passed, 924 s
    PASS  coverage     3 of 3 items passed, 990 s
    PASS  rtl          7 of 7 items passed, 1027 s
    PASS  ir           2 of 2 items passed, 1040 s
    PASS  gatesim      24 of 24 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 1157 s
    PASS  mutants      2 of 2 items passed, 1207 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN beaune_ptr (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 19 main figures with those that run
final_3 wrote to ``runs/signoff.csv`` and found each equal, against a
tolerance of 2%. Its other two items found no figure missing on either side.

``signoff run --release``::

    ERROR routing      5 of 6 items passed, 299 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    SIGNOFF FAIL beaune_ptr (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The release run passed the same 28 checks, and it exited with status 1.
Under the release bars a row of the pending list does not hold an item open,
so the routing rules item counts as failed. The row was left as it stands.

Own checks
----------

::

    PASS instances: 36878 placed instances (ceiling 82000), utilization 52.25 %
    PASS vt-mix: SLVT is 0.98 % of 36854 cells (limit 35 %)
    PASS track-share: M6 74.16 %, M7 72.13 % of the tracks left to signals (at least 65 %)
    PASS layers: no wire above M7 in the DEF, no shape on M8, M9, V7, V8 in the GDS
    PASS clock-tree func: insertion and skew within 350 and 80 ps at every corner
    PASS clock-tree shift: insertion and skew within 350 and 80 ps at every corner
    PASS scan-chains: 20 chains, longest 486 flops (limit 500), one clock each, no chain ends on a synchronizer's first stage
    PASS scan-shift: every one of the 20 chains shifts its pattern through after exactly its length
    PASS four-state: ord_tready, ack_valid, tx_tvalid, tx_tlast, md_tready and scan_out[19:0] known after reset
    PASS views-table: 26 figures at SS, TT and FF
    PASS views-table shift: 10 figures at SS, TT and FF
    PASS equivalence: RTL to synthesis and synthesis to the final netlist, scan held off
    PASS own-checks: all 10 checks

``make hold-buffers`` on the release build::

    6_final.def: 1322 hold buffers, 97.0 um2, 3.6 % of 36878 placed instances, 755 within 10 um of a macro
        macro input           334
        flop data             786
        scan input            121
        clock gate enable       0
        output port             0
        other cell             81

Views read back
---------------

``make signoff`` built every hand-off view from the clean checkout, and the
``check-views`` step read them back. Each item passed, among them::

    PASS views-abstract outline: class BLOCK, 198.720 x 125.010 um (die 198.720 x 125.010 um, outline settings 198.720 x 125.010 um)
    PASS views-abstract supply_pins: VDD and VSS on M7, all 280 feed points of signoff/beaune_ptr.power.toml on their own net's pin
    PASS views-abstract obstructions: on M1, M2, M3, M4, M5, M6, M7 only, inside the outline
    PASS views-abstract removed_layers: no M8, M9, V7 or V8 in the abstract
    PASS views-parasitics SS: build/beaune_ptr/views/beaune_ptr_ss.spef equals the whole sign-off run's extraction but for its date
    PASS views-netlist func netlist: 36878 instances, each with a Liberty cell
    PASS views-netlist func constraints: beaune_ptr_func.sdc reads against beaune_ptr.v, every name found, clocks core_clk, feed_clk
    PASS views-netlist shift constraints: beaune_ptr_shift.sdc reads against beaune_ptr.v, every name found, clocks core_clk, feed_clk
    PASS views-timing ss: port slack and insertion of the model within 10 ps of the routed block, resets not judged
    PASS views-timing tt: port slack and insertion of the model within 10 ps of the routed block, resets not judged
    PASS views-timing ff: port slack and insertion of the model within 10 ps of the routed block, resets not judged
    PASS views-timing shift ss: scan_in to the chains' first flops, the last flops to scan_out, scan_en and clock insertion of the model within 10 ps of the routed block, each chain on its own
    PASS views-timing shift tt: scan_in to the chains' first flops, the last flops to scan_out, scan_en and clock insertion of the model within 10 ps of the routed block, each chain on its own
    PASS views-timing shift ff: scan_in to the chains' first flops, the last flops to scan_out, scan_en and clock insertion of the model within 10 ps of the routed block, each chain on its own

The functional models agreed with the routed block within 5.5 ps on every
port group and corner, the largest difference being the hold of
``ack_ready`` at SS, and the shift models within 5.1 ps on every chain, the
largest at ``scan_in[13]``. Both tables equal those of run final_3 in the
views record, figure for figure. The reset pins are printed and not judged,
because their bound ignores clock latency, which a model can't express.

Against final_3 and release 1.0
-------------------------------

Of the 99 figures of sign-off's report only the bench's simulation time
differs from run final_3 (0.71 s in final_3, 0.58 s here), so the build is
the same to the last figure. Run final_3's record compares these figures
with release 1.0 in full.

========================================= ============================ ============================
figure                                    release 1.0 (0a77c19)        release 1.1 (8f7f27c)
========================================= ============================ ============================
verdict of ``make signoff``               OPEN, 28 passed (record)     OPEN, 28 passed (record)
verdict under the release bars            FAIL on routing              FAIL on routing
hold buffers                              5,542, 465 um2               1,322, 97.0 um2
placed instances                          41,201                       36,878
cell area                                 6,230.2 um2                  5,874.4 um2
power without the macros, TT              16.55 mW                     16.37 mW
setup, func, SS / TT / FF                 +55.7 / +173.8 / +229.2 ps   +66.6 / +178.3 / +233.0 ps
setup, shift, SS / TT / FF                +703.9 / +794.7 / +844.8 ps  +711.6 / +800.0 / +848.4 ps
hold, both modes, SS / TT / FF            +27.3 / +13.5 / +6.8 ps      +28.9 / +16.6 / +9.7 ps
core_clk insertion, skew (own, SS)        273.5 ps, 43.0 ps (est.)     272.1 ps, 70.7 ps (est.)
static drop VDD / VSS (est.)              1.71% / 1.83%                1.87% / 1.67%
M6 / M7 tracks left to signals            74.16% / 72.13%              74.16% / 72.13%
SLVT share                                1.14%                        0.98%
DRC                                       0 (31,859 stock markers)     0 (31,876 stock markers)
own checks                                9 of 9                       10 of 10 (equivalence added)
========================================= ============================ ============================

Routing rules row
-----------------

The row in ``signoff/pending`` stands as release 1.0 left it. Sign-off's
checker sets the block's top routing layer to the technology's
routing-layer count, which starts the router on M1 to Pad although the
limits set M7, and the router stops while reading the technology with
``[ERROR DRT-0233] V9 does not have any vias``, before any wire is judged.
The specification removes only M8, M9, V7 and V8, so V9 and Pad stay. The
flow router's rule check of the final layout (0 violations) and its opens
and shorts check (0 faults) stand in, and sign-off's own opens, shorts,
die-edge and top-layer items pass.

Not checked
-----------

This release was not checked for antenna rules, which the kit lacks, for the
DRC markers of the 12 stock rules or the windows that the deck did not draw,
for the macros' own layout, for crosstalk, electromigration or dynamic drop,
or in flat timing with the chip. The integration notes list these with the
rest.
