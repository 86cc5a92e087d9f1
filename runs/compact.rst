The compact derivative of release 1.4
=====================================

Release 1.4 implements release 1.2's block (the 28-bit token epoch,
1.0 GHz) again from synthesis in a smaller slot of the same 1.6:1 shape.
``make compact-gds`` builds it in ``build/beaune_ptr_compact`` with the
Makefile's own stages and flow scripts on release 1.2's patched RTL, the
1.0 GHz constraints and the derivative's settings (``compact/layout.tcl``),
and ``make signoff`` signs it off with ``signoff/beaune_ptr_compact.toml``.
The plan is in the Beaune-PTR specification, Compact derivative, and its
review in the design review's last table.

Figures named "flow" come from the flow's own timer and extraction; those
named "sign-off" come from whole runs of the sign-off command on each
attempt's final layout (``signoff run signoff/beaune_ptr_compact.toml``,
the chosen layout again in run final_6). Setup is at SS in the functional
mode, hold at FF, and TNS is the total negative slack. Skew, insertion, Vt
share and track share are the project's own checks on sign-off's SS
extraction, and the hold cells are ``make compact-hold-buffers``.

Floorplan
---------

The three attempts share the floorplan, synthesis and placement; they
differ from the tree on. The core is 181.872 x 113.670 um (421 rows of
3,368 sites, 1.600:1) and the die 184.032 x 115.830 um, 21,316.4 um2.
Synthesis gives 32,038 cells, the same netlist as release 1.2's, and the
floorplan check reads 55.9% of the core at synthesis.

=========================================== ======================= =======================
figure                                      releases 1.1 and 1.2    derivative
=========================================== ======================= =======================
check channel width                         8.21 um                 6.75 um
rows under the check macros                 70 (18.9 um)            36 (9.72 um)
global route after placement, overflow      0 edges                 2 edges of one track
share of the die over 100%, tightest gcell  3.1%, 122%              3.8%, 121%
global route after the tree, overflow       0 edges                 0 edges
share of the die over 100%, tightest gcell  4.3%, 120%              5.4%, 121 to 123%
placed utilization (floorplan check)        52.2%                   60.9%
=========================================== ======================= =======================

The router's notes (GRT-9011) give the share of the die over 100% and the
tightest gcell. The tightest area lies at x = 57.0 to 59.3 um, at the pin
edge of the second symbol pair's channel, as in release 1.2, where it was
at the check macros' pin edges too. The global route after placement feeds
only the pictures and the continuous integration; the flow's own route
starts after the tree, where it found no edge over capacity in any attempt.
The congestion picture of that floorplan is
``beaune_ptr_compact_route_congestion.png`` beside the layout picture
``beaune_ptr_compact_final.png``.

The placer spread the cells evenly: on attempt 1's final layout the band
under the check rows held 756 um2 of cells at 50% of its rows, the
channels 2,271 um2 at 49%, the feed strip 1,025 um2 at 46% and the north
band 2,065 um2 at 47%. Release 1.2's layout had 1,227, 2,252, 700 and
1,940 um2 there, at 29 to 40%. About 470 um2 left the band under the check
rows, as the plan expected, but it went to the feed strip (325 um2 more)
and the north band (125 um2 more), not to the channels (19 um2 more), as
the review of the plan had said.

Attempts
--------

=============================================== ================= ================= =================
figure                                          attempt 1         attempt 2         attempt 3 (chosen)
=============================================== ================= ================= =================
placed, after repair, ideal clocks (flow)       +50.4 ps, TNS 0   same              same
global route after the tree (flow)              +24.8 ps, TNS 0   +24.9 ps, TNS 0   +36.7 ps, TNS 0
routed, after the routed repair (flow)          +30.4 ps, TNS 0   +30.4 ps, TNS 0   +39.3 ps, TNS 0
setup at sign-off                               +41.7 ps, TNS 0   +42.1 ps, TNS 0   +48.8 ps, TNS 0
setup in shift at sign-off                      +702.2 ps         +706.5 ps         +702.6 ps
hold at FF at sign-off                          +11.0 ps          +10.9 ps          +10.5 ps
hold cells                                      1,598             1,139             1,122
SLVT share of the cells                         1.54%             1.56%             1.47%
power at TT, bench activity                     89.12 mW          89.11 mW          89.15 mW
static drop, VDD / VSS                          1.58% / 2.03%     1.58% / 2.02%     1.58% / 2.03%
M6, M7 tracks left to signals                   74.7%, 73.0%      74.7%, 73.0%      74.7%, 73.0%
core insertion and skew, SS                     269.7, 77.4 ps    273.5, 79.2 ps    263.6, 69.8 ps
placed instances, with the 24 macros            37,237            36,778            36,814
=============================================== ================= ================= =================

Hold cells by group, counted by the pin that each chain ends on:

================= ========= ========= ========= ===================
group             attempt 1 attempt 2 attempt 3 release 1.2 (ECO)
================= ========= ========= ========= ===================
macro input       394       372       357       334
flop data         855       666       666       805
scan input        100       77        76        127
output port       160       0         0         0
other cell        89        24        23        81
all               1,598     1,139     1,122     1,347
================= ========= ========= ========= ===================

Attempt 1 is the block's flow with the derivative's outline and the new
last repair on sign-off's extraction. It met every target and both aims
(+41.7 ps against +30, +11.0 ps against +8), but it had 1,598 hold cells
against release 1.2's 1,347. The global-route log showed the cause:

    [INFO RSZ-9495] 820 endpoints meet hold too narrowly for coupling and
    variation. They are padded for up to 0.6 % of the area ...
    [INFO RSZ-0032] Inserted 496 hold buffers.

Release 1.1's layout had 292 such ends and 212 cells at that step. 160 of
the derivative's stood on the egress output ports, which sign-off then
read at +53.7 ps of hold at FF (release 1.2's layout: +45.1 ps with no
cell). Attempt 2 gives that one repair a margin of -0.5 ps, which leaves
the padding out, and lets the routed repairs pad the ends that miss. The
hold cells fell to 1,139, and setup and hold at sign-off moved by less
than half a picosecond.

Attempt 2's own checks then read a skew of 79.2 ps of 80 at SS over every
register and macro clock pin. In a timer session on sign-off's SS
extraction, the macro clock pins' mean arrival led the registers' mean by
53.0 ps (206.0 against 259.0 ps; release 1.1 read 29.6 ps), and the
latest registers were the render queue's gated ones at 273.5 ps. The
post-tree log showed why the lead was large:

    clock: clock_macro_arm_2 BUFx8_ASAP7_75t_SL, median 216.3 ps against 229.7 ps

Six of the eight macro arms already took the smallest size offered and
still came 6 to 13 ps ahead of their aim, because the macro branch is
shorter in the smaller core. Attempt 3 lets the arms take ``BUFx4f`` and
``BUFx6f`` in the super-low Vt as well, and builds the render queue's gates
and the branch buffers in the super-low Vt, as the 1.1 GHz grade does.
Three arms took the smaller buffers and every arm came within 4.6 ps of
its aim. On sign-off's extraction the lead fell to 45.8 ps and the skew to
69.8 ps. The render queue's gated registers now come early: their mean is
232.9 ps against the registers' 250.6 ps, since even the smallest
super-low-Vt gate centre buffer brings them 21 ps ahead of the aim in the
flow's estimate. Sign-off's setup and hold take that into account, and no
path into or out of the render queue is among the worst.

The worst setup path at sign-off is the same group in every attempt: the
token count's refill from the token macro ``u_tok[1].u_macro`` into
``data_token_count[15]`` (attempts 1 and 2) and ``data_token_count[1]``
(attempt 3), a path through the macro's typical-only view. Attempt 2's
change moved it by +0.4 ps and attempt 3's clock change by +6.7 ps. In
attempt 3 the registers' mean arrival at SS is 8.4 ps earlier (250.6
against 259.0 ps) and the macros' 1.2 ps earlier (204.8 against
206.0 ps); this record does not trace which arrival on the path moved it. The worst hold path
moved between port input registers of the ingress: from ``ord_tdata[124]``
(attempt 1) to ``ord_tdata[80]`` (attempt 2) and ``ord_tdata[118]``
(attempt 3), each into its ``beat_data`` bit. No attempt changed the RTL,
and no path called for it.

Repair on sign-off's extraction
-------------------------------

After the flow's routed repair, sign-off's extraction of the routed layout
is read into the flow's timer and each endpoint class is repaired to its
own hold margin. Worst hold at FF of each class:

======================= ========================= ========================= =========================
class                   attempt 1                 attempt 2                 attempt 3
======================= ========================= ========================= =========================
flop data               12.0 / 11.3 / 11.0 ps     12.1 / 6.6 / 10.9 ps      12.1 / 7.6 / 10.5 ps
scan input ports        13.2 / 13.2 / 12.5 ps     13.0 / 10.5 / not read    12.3 / 9.3 / not read
macro inputs            16.3 / 14.7 / 14.6 ps     15.1 / 13.6 / not read    14.7 / 12.6 / not read
cells added             0                         4                         1
======================= ========================= ========================= =========================

Each entry gives the flow's timer on the flow's extraction, the flow's
timer on sign-off's extraction before the repair, and sign-off's own
figure for that class after it. Sign-off's figures by class for attempt 1
come from a timer session on sign-off's FF extraction with sign-off's own
inputs, outside the sign-off command; for attempts 2 and 3 only the
block's worst, which is a flop data path, was read. Attempt 1 ran with
first margins of 10, 10 and 12 ps and added no cell. The margins (9.5 ps
for flop data and macro inputs, 10 ps for the scan inputs) were set from
attempt 1's distance between the flow's timer and sign-off's on the same
extraction (0.3, 0.1 and 0.7 ps), the +8 ps aim and 1 ps for the nets that
the repair splits, and attempts 2 and 3 ran with them. In attempts 2 and 3 the move from the flow's extraction
to sign-off's grew to 4.5 to 5.5 ps for flop data: without the global
route's padding, the flow's routed repair pads ends to just over its
12 ps margin on its own extraction, and those ends read lower on
sign-off's. The last repair caught them with 4 and 1 cells.

A class whose margin is above the smallest gets the difference as hold
uncertainty on its capture clock pins for the repair alone. The step's log
shows it acting: in attempt 1, with the first margins of 10, 10 and 12 ps,
the scan input class read 13.2 ps before and 11.2 ps with its 2 ps of
added uncertainty. The macro inputs did not move, and the flop data
class, which counts every register data pin, read 11.2 ps, its worst then
on a scan input.

Against release 1.2
-------------------

The chosen layout (attempt 3) against release 1.2's ECO layout, both from
whole sign-off runs:

======================================= ===================== =====================
figure                                  release 1.2 (ECO)     compact derivative
======================================= ===================== =====================
die                                     198.72 x 125.01 um    184.032 x 115.830 um
die area                                24,842.0 um2          21,316.4 um2 (-14.2%)
utilization (sign-off)                  53.3%                 62.1%
placed instances, with the 24 macros    37,097                36,814
cell area                               5,896.6 um2           5,883.3 um2
SLVT share of the cells                 1.77%                 1.47%
hold cells                              1,347                 1,122
wire length                             278,393 um            277,281 um
setup at SS, func / shift               +76.2 / +711.6 ps     +48.8 / +702.6 ps
hold at FF                              +9.6 ps               +10.5 ps
power at TT (est.)                      89.33 mW              89.15 mW
power without the macros                16.41 mW              16.23 mW
static drop, VDD / VSS (est.)           1.87% / 1.67%         1.58% / 2.03%
M6, M7 tracks left to signals           74.2%, 72.1%          74.7%, 73.0%
core insertion, skew at SS              272.1, 70.7 ps        263.6, 69.8 ps
longest scan chain                      486 flops             475 flops
======================================= ===================== =====================

Setup is 27.4 ps lower than release 1.2's. Release 1.2's +76.2 ps came
from its ECO's placement repair, which also buffered release 1.1's
converter and decoder nets; release 1.1's own layout read +66.6 ps. The
derivative's worst path is the token count's refill out of a token macro.

The drop moved as the review of the plan expected: VDD fell, and VSS rose
to 2.03% (14.2 mV), with its worst point at the east edge by the position
macro ``u_pos[7]`` (x = 176.4 um), where the VSS bump column at x = 190 um
no longer reaches the core and M6 alone carries VSS over the last 27.6 um.
It stays under the 2.5% limit, so no strap was added.

Not done
--------

- Sign-off's hold by class was read in full only for attempt 1.
- The render queue's gated registers come 17.7 ps before the registers'
  mean at SS in the chosen layout. No attempt brought them to the mean,
  because the gate branch has no slower cell to offer in the super-low Vt.
- No slack-by-group table was made for the derivative.
