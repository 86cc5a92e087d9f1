The 1.1 GHz speed grade of release 1.3
======================================

Release 1.3 implements release 1.2's block (the 28-bit token epoch) again
from synthesis for a core clock of 909 ps at SS 0.63 V 100 C, in release
1.2's die, pins and pin order. ``make grade-gds`` builds it in
``build/beaune_ptr_1100mhz`` with the Makefile's own stages and flow scripts
on release 1.2's patched RTL, the grade's constraints
(``constraints/func_1100mhz.sdc`` and ``constraints/shift_1100mhz.sdc``) and
its settings (``grade/layout.tcl``), and ``make signoff`` signs it off with
``signoff/beaune_ptr_1100mhz.toml``. The plan is in the Beaune-PTR
specification, 1.1 GHz speed grade, and its review in the design review's
last table.

Figures named "flow" come from the flow's own timer and extraction; those
named "sign-off" come from sign-off's timing of the layout on its own
extraction (``signoff run ... --only slack,clocks,electrical`` for the
attempts, the whole run final_5 for the chosen layout). Setup is at SS in
the functional mode, hold at FF; TNS is the total negative slack. The slack
by group comes from ``scripts/slack_groups.tcl`` on sign-off's SS
extraction.

Attempts
--------

All three attempts use the same synthesis. Attempts 1 and 2 also share
their placement: the grade's settings change only the clock tree's gate
branch and the routed repair's margin. Attempt 3 is attempt 2 with release
1.1's signal pins, and it is the grade's layout of run final_5 and of the
release.

Synthesis for 909 ps gives 32,108 cells with 8,190 registers, 7.8% of them
SLVT, and a worst slack of -35.0 ps in its own estimate (ideal clocks, wires
by fan-out); release 1.2's synthesis for 1,000 ps gave 32,062 cells, 3.9%
SLVT, and -66.4 ps in the same estimate.

====================================== ================ ================ ================
figure                                 attempt 1        attempt 2        attempt 3 (chosen)
====================================== ================ ================ ================
placed, global route, ideal clocks     +42.8 ps, TNS 0  same             +42.8 ps, TNS 0
after the tree and its repair (flow)   +27.6 ps, TNS 0  +15.3 ps, TNS 0  +42.9 ps, TNS 0
routed, after the routed repair (flow) +28.5 ps, TNS 0  +28.5 ps, TNS 0  +28.5 ps, TNS 0
setup at sign-off                      +35.5 ps, TNS 0  +40.8 ps, TNS 0  +41.0 ps, TNS 0
hold at FF, flow                       +12.1 ps         +14.0 ps         +14.1 ps
hold at FF at sign-off                 +6.7 ps          +13.3 ps         +6.7 ps
skew, every register and macro pin     76.9 ps          65.1 ps          60.6 ps
core insertion, SS                     278.7 ps         271.5 ps         263.5 ps
placed instances                       37,393           37,531           37,373
frozen pins and pin order              not run          not run          pass
====================================== ================ ================ ================

The placed figures are the flow's, at global route with ideal clocks. Skew
and insertion are the project's clock check on sign-off's SS extraction,
over every register and macro clock pin, without derates.

Attempt 1 is the block's flow unchanged but for the grade's constraints,
with one fix that the grade's first post-tree stage needed: the macro arm
buffer beside a row end took BUFx24, which covered an end cap, and
legalization stopped. A fixed arm buffer now takes only a size
that fits where it stands; in release 1.1 no chosen size is refused, and its
final DEF is unchanged.

Attempt 1 met both aims at sign-off (setup +35.5 ps against +20, hold
+6.7 ps against +5), and two reports called for attempt 2:

- The post-tree log read ``clock_gate_centre BUFx12f_ASAP7_75t_L, median
  297.9 ps against 279.3 ps``: no size of the gate centre buffer brought the
  render queue's gated registers nearer than 18.6 ps after the registers'
  mean (release 1.1: 0.5 ps). The project's clock check on sign-off's
  extraction read 76.9 ps of skew over every register and macro pin against
  the 80 ps limit. Attempt 2 builds that branch in SLVT, as the macro branch
  is: the eight render queue gates (``ICGx4_ASAP7_75t_SL``) and the gate
  centre buffer, which then took ``BUFx8_ASAP7_75t_SL`` at 278.2 ps against
  277.9 ps. The same setting gives the SLVT sizes to the four H-tree tap
  buffers, which are sized from the same list. The skew fell to 65.1 ps.
- Hold at FF read +12.1 ps in the flow and +6.7 ps at sign-off, from
  ``u_order_path.u_ingress.beat_data[17]`` into ``u_tok[1].u_macro``. The
  routed repair's margin was 12 ps; attempt 2 takes 14 ps, so that hold at
  sign-off keeps room for the 4 to 6 ps that flat timing in a chip can take.
  It read +13.3 ps, for 138 more placed instances.

Attempt 2 failed nothing that the attempts' timing runs judged, but its
first whole sign-off (run final_5, at commit e904455) failed ``frozen`` on
two of its four items: pins and pin order. The pin placer places each pin
along its edge by the netlist's connections, so the grade's own synthesis
moved pins that release 1.1's netlist had placed elsewhere. Attempt 3
copies every signal pin of release 1.1's placed layout (layer, shape, place
and status) in the floorplan, and fails unless every port is copied. With
the same pins the global-route figure stayed at +42.8 ps, the routed setup
at sign-off moved to +41.0 ps, and hold at FF read +6.7 ps, the worst path
now from ``scan_in[8]`` into the scan input of the first flop of its chain,
where the flow read +14.1 ps. That is above the +5 ps aim, and no fourth
attempt was made for it: a repair on sign-off's own extraction, the step
that release 1.2's ECO runs, would take a further layout and a whole
sign-off of the grade.

Setup moved from +35.5 to +40.8 ps between attempts 1 and 2 with no setup
change made. In attempt 1 the worst setup path at sign-off ran from the
ingress register ``beat_data[115]`` into the decoder's
``product_high_high[29]``; in attempt 2 it runs inside converter 0, from
``stage_3[11]`` to ``stage_4[21]``, and the decoder's worst is +43.9 ps. The
repair after the tree worked on other clock arrivals in attempt 2, and this
record does not trace which of its changes moved the decoder path. The
flow's routed figure is +28.5 ps in both. No attempt changed the RTL, and
no path called for it.

Slack by group
--------------

Worst setup slack at SS at 909 ps by endpoint group, and the endpoints under
+20 ps. "Before" is release 1.2's ECO layout (the 1.0 GHz grade) timed at
909 ps with its own sign-off extraction; "after" is the grade's chosen
layout (attempt 3) with run final_5's sign-off extraction. Every endpoint
is counted: 19,251 and 19,250.

=================== ========= ============== ============== ==============
group               endpoints before, worst  after, worst   under +20 ps,
                                                            before / after
=================== ========= ============== ============== ==============
converters          1,998     -14.8 ps       +41.0 ps       30 / 0
token count         32        -10.4 ps       +43.2 ps       16 / 0
decoder products    256       -9.5 ps        +47.9 ps       23 / 0
check path          2,287     +0.6 ps        +54.2 ps       25 / 0
macro inputs        2,384     +148.8 ps      +216.5 ps      0 / 0
output ports        377       +136.4 ps      +138.8 ps      0 / 0
other               11,916    -3.7 ps        +48.9 ps       25 / 0
=================== ========= ============== ============== ==============

The worst endpoint of each group after: converter 0's ``stage_2[19]``,
``data_token_count[15]``, the decoder's ``product_high_high[29]``, the token
update ``update_token_value[15]``, a symbol macro's write mask,
``tx_tdata[197]`` and the decoder's ``order_notional[63]``. In attempt 2 the
other group's worst had started at ``tx_tready``, the tightest port budget
of the grade (359 ps on the block's side), at +41.9 ps.

Vt, hold cells, power and the clock
-----------------------------------

From run final_5, against release 1.2's layout (the 1.0 GHz grade) in the
same run. Power is sign-off's at TT on the bench's workload activity; the
macro power rests on the macro's typical view and the limits' 2.2 mW
(1.1 GHz) and 2.0 mW (1.0 GHz) a macro, so it and the drop are estimates.

=========================================== ===================== =====================
figure                                      1.1 GHz grade         1.0 GHz grade (ECO)
=========================================== ===================== =====================
setup at SS (func / shift)                  +41.0 / +594.7 ps     +76.2 / +711.6 ps
hold at FF                                  +6.7 ps               +9.6 ps
SLVT share of cells (project's check)       1.92% of 37,349       1.77%
placed cells (sign-off's count)             37,349                37,073
cell area                                   5,936.3 um2           5,896.6 um2
hold cells (macro in, flop data, scan in,   1,654 (376, 898,      1,347 (334, 805,
other)                                      218, 162)             127, 81)
power at TT                                 95.56 mW              89.33 mW
power without the macros                    17.54 mW              16.41 mW
clock power                                 4.88 mW               4.54 mW
static drop (VDD, TT)                       2.07% (14.5 mV)       1.87% (13.1 mV)
core insertion at SS, latest                263.5 ps              272.1 ps
core skew at SS, every register and macro   60.6 ps               70.7 ps
registers alone (sign-off's skew)           14.2 ps               25.3 ps
feed insertion and skew at SS               164.3 ps, 14.0 ps     151.1 ps, 15.2 ps
chains                                      20, longest 496 flops 20, longest 486 flops
=========================================== ===================== =====================

The hold cells are counted by ``make grade-hold-buffers`` (the script of the
hold record) at each stage: 1,220 after the tree, 1,552 after global route
and detailed route, and 1,654 after the routed repair. The ECO layout's
count is the same script on its final DEF. The grade has about a quarter
more hold cells than the ECO layout, most of them at flop data and scan
inputs, from the routed repair's 14 ps margin against 12 ps.

The drop rose with the power, as the review's finding E10 expected, and
stays under the 2.5% bar. The skew fell against the 1.0 GHz grade because
the render queue's gated branch is in SLVT in the grade. The SLVT share
counts the clock branch's cells too.
