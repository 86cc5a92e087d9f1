Third whole sign-off, the layout of release 1.1
===============================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block from an empty build
folder in a fresh clone of commit 4f9de04 and ran the whole sign-off and the
project's own checks, in 40 minutes on four threads. Against release 1.0
(commit 0a77c19, run final_2) the RTL is the same. The chains are stitched
again in the order of the clock tree, the macro clock gates hang on a branch
of their own, hold repair may use the kit's delay cells, and the ECO's hold
margin is 12 ps. The hold buffer record gives the causes and every attempt.

The verdict is SIGNOFF OPEN: 27 checks passed, and the only open item is the
router rule check, on its 'tool:' row. The design is therefore not signed
off. All ten of the project's own checks passed, among them the read-back of
the hand-off views in both modes and the equivalence of the final netlist.

::

    PASS  equiv        6 of 6 items passed, 95 s
    OPEN  routing      5 of 6 items passed, 181 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  slack        36 of 36 items passed, 521 s
            note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  power        4 of 4 items passed, 1084 s
    PASS  ir           2 of 2 items passed, 1276 s
    PASS  clocks       16 of 16 items passed, 1294 s
    PASS  drc          3 of 3 items passed, 1455 s
            note: 31876 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1509 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF OPEN beaune_ptr (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS instances: 36878 placed instances (ceiling 82000), utilization 52.25 %
    PASS vt-mix: SLVT is 0.98 % of 36854 cells (limit 35 %)
    PASS track-share: M6 74.16 %, M7 72.13 % of the tracks left to signals (at least 65 %)
    PASS layers: no wire above M7 in the DEF, no shape on M8, M9, V7, V8 in the GDS
    PASS clock-tree func: insertion and skew within 350 and 80 ps at every corner
    PASS clock-tree shift: insertion and skew within 350 and 80 ps at every corner
    PASS scan-chains: 20 chains, longest 486 flops (limit 500), one clock each, no chain ends on a synchronizer's first stage
    PASS scan-shift: every one of the 20 chains shifts its pattern through after exactly its length
    PASS four-state: ord_tready, ack_valid, tx_tvalid, tx_tlast, md_tready and scan_out[19:0] known after reset
    PASS views-timing shift ff: scan_in to the chains' first flops, the last flops to scan_out, scan_en and clock insertion of the model within 10 ps of the routed block, each chain on its own
    PASS equivalence: RTL to synthesis and synthesis to the final netlist, scan held off
    PASS own-checks: all 10 checks

The run wrote its 19 main figures to ``runs/signoff.csv``, against which the
release run's record check compares. The record check itself is not
applicable in a run that records.

Against release 1.0
-------------------

Slacks are sign-off's, with extracted parasitics and 5% OCV. A figure marked
(est.) rests on the macro's typical-only view or on the 2 mW assumed for each
macro. In both layouts the worst setup path at SS and the worst hold path at
every corner are between flops or from a port, so those slacks are not
estimates.

======================================== ============================ ============================
figure                                   release 1.0 (0a77c19)        final_3 (4f9de04)
======================================== ============================ ============================
hold buffers (``make hold-buffers``)     5,542, 465 um2               1,322, 97.0 um2
placed instances                         41,201                       36,878 (-4,323, -10.5%)
cells, of which SLVT                     41,177, 1.14%                36,854, 0.98%
cell area                                6,230.2 um2                  5,874.4 um2 (-355.8, -5.7%)
utilization (sign-off)                   54.6%                        53.2%
power at TT (est.)                       89.48 mW                     89.30 mW
of which macros (est.)                   72.93 mW                     72.93 mW
power without the macros                 16.55 mW                     16.37 mW (-0.18, -1.1%)
of which clock, leakage                  4.34 mW, 3.15 mW             4.53 mW, 3.15 mW
setup, func, SS / TT / FF                +55.7 / +173.8 / +229.2 ps   +66.6 / +178.3 / +233.0 ps
setup, shift, SS / TT / FF               +703.9 / +794.7 / +844.8 ps  +711.6 / +800.0 / +848.4 ps
hold, both modes, SS / TT / FF           +27.3 / +13.5 / +6.8 ps      +28.9 / +16.6 / +9.7 ps
core_clk mean at port registers, SS      234.3 ps                     237.7 ps
core_clk register skew, sign-off         17.1 ps                      25.3 ps
core_clk port register skew, SS          10.2 ps                      11.0 ps
core_clk insertion, skew (own, SS)       273.5 ps, 43.0 ps (est.)     272.1 ps, 70.7 ps (est.)
static drop VDD / VSS (est.)             1.71% / 1.83% (12.8 mV)      1.87% (13.1 mV) / 1.67%
M6 / M7 tracks left to signals           74.16% / 72.13%              74.16% / 72.13%
wire length, vias                        291,519 um, 393,946          275,931 um, 377,247
DRC                                      0 (31,859 stock markers)     0 (31,876 stock markers)
sign-off routing items                   5 of 6, rules open           5 of 6, rules open
longest chain                            422 flops                    486 flops
======================================== ============================ ============================

The setup aim of at least +40 ps at SS and the hold aim of at least +6.8 ps
at FF are met. The worst setup path at SS is now in converter 3, from
``stage_3[12]`` to ``stage_4[25]``, where release 1.0's ran into the
decoder's product. The worst hold path at FF runs from ``scan_in[3]`` into
the scan input of the first flop of its chain, ``side_array[39][1]`` of the
egress buffer, as in release 1.0 from a scan input. The worst static drop
moved from VSS to VDD and lies at the macro clock root buffer (102.4,
77.5 um), whose eight super-low-Vt arms it drives; it stays under the 2.5%
limit.

Skew over every register and macro clock pin, without derates, rose from 43.0
to 70.7 ps against the 80 ps limit, because the macro pins now arrive early
on purpose (see below). Sign-off's own register skew rose from 17.1 to
25.3 ps. The port registers stay within 11.0 ps of their mean.

Hold buffers by group
---------------------

``make hold-buffers`` on this run's layouts, against release 1.0's final
layout:

======================= ============ ================ ================== ============
chain ends at           release 1.0  final_3 post-CTS final_3 global     final_3 final
                                                      route
======================= ============ ================ ================== ============
macro input             1,403        326              334                334
flop data input         1,159        630              786                786
scan input              1,912        61               103                121
other cell              1,068        62               81                 81
total                   5,542        1,079            1,304              1,322
within 10 um of a macro 4,108        545              741                755
======================= ============ ================ ================== ============

The total is under the aim of about 2,000, and the scan input group is 6.3%
of release 1.0's, under a tenth. The ECO added 18 buffers on 31 endpoints
that lay under its 12 ps margin on the flow's extraction.

The ECO's hold margin
---------------------

The margin was chosen from the move of the hold slack between the flow's
extraction and sign-off's. Each row is a layout of the same flow that
differs only in the ECO's margin; each was read with sign-off's
``parasitics``, ``slack`` and ``electrical`` checks or the whole sign-off.

============= ================== ============== =============================================
ECO margin    hold at FF         hold buffers   run
============= ================== ============== =============================================
3 ps          +3.3 ps            1,304          whole sign-off at adba24b, first final_3 try
10 ps         +6.5 ps            not counted    sign-off slack check only
12 ps         +9.7 ps            1,322          final_3 (this run)
14 ps         +11.7 ps           1,399          sign-off slack check only, not kept
============= ================== ============== =============================================

The first final_3 try met every target but the hold aim: its worst hold at
FF, from ``scan_in[15]``, read +3.3 ps. On the scan input paths sign-off's
timer reads 1.5 to 2 ps below the flow's on the same extraction, on top of
the move of the extraction itself (-10.1 ps at the 0.1st percentile of the
endpoints), and 12 ps covers both. The margin of 14 ps bought 2 ps more
for 77 more buffers and was not kept. The first try's figures beside this
run's: setup +66.6 ps at SS in both, cell area 5,872.7 um2, 36,860 placed
instances, 89.30 mW, of which 16.37 mW without the macros.

Macro clock lead and the macro paths
------------------------------------

Measured in a session of the flow's timer on sign-off's extraction of this
run, with the functional constraints and their derates: the mean late
arrival at the 48 macro clock pins against the mean at the 8,174 register
clock pins.

======= ================== ================== ==========
corner  registers' mean    macro pins' mean   lead
======= ================== ================== ==========
SS      239.9 ps           210.3 ps           29.6 ps
TT      185.8 ps           166.3 ps           19.5 ps
FF      155.4 ps           143.0 ps           12.5 ps
======= ================== ================== ==========

The branch is aimed 45 ps ahead in the flow's estimate after the tree (arms
227 to 236 ps against an aim of 234 ps, registers' mean 279 ps). Sign-off's
extraction puts the whole tree about 40 ps earlier and keeps about two
thirds of the lead at SS. In release 1.0 the macro pins lay 6.9 ps behind
the registers at sign-off's SS. The macro input group fell from 1,403 to 334.

Setup into and out of the macros at SS, the same session (est., the macro
has a typical view only)::

    into the macros:  u_order_path.u_config.init_busy -> u_sym[6].u_macro/wmask_in[57]    +255.8 ps (release 1.0 +247)
    out of the macros: u_tok[1].u_macro/rdata_out[32] -> u_order_path.u_risk.data_token_count[14]  +74.4 ps (release 1.0 +72)

The path out of the token macro into the credit and token update starts from
the macro's registered read data, and it keeps its margin.

Routing rules row
-----------------

As in release 1.0: sign-off's router rule check starts the router on M1 to
Pad and stops with ``[ERROR DRT-0233] V9 does not have any vias`` before any
wire is judged. The flow's own check of the final layout stands in with 0
violations and 0 opens or shorts. Sign-off's other routing items pass: 0 of
39,530 signal nets open, no short, nothing outside the die or above M7.

What stays open and unchecked
-----------------------------

Only the routing rules row is open. Not checked in this run: antenna rules,
which the kit lacks; the DRC markers of the stock rules and the windows the
deck did not draw; the macros' own layout; crosstalk, electromigration and
dynamic drop; flat timing with the chip. The lead and macro path figures
above come from a session outside the sign-off command, on its extraction.
