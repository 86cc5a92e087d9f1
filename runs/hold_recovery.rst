Hold buffer recovery
====================

Release 1.0 carries 5,542 hold buffers, 13.5% of its 41,201 placed instances
and 465 um2. ``make hold-buffers`` splits them by the pin that each chain ends
on: 1,403 at macro inputs, 1,912 at scan inputs, 1,159 at flop data pins and
1,068 at other cells. Before changing anything we timed the post-CTS layout of
release 1.0 at the fast corner, after setup repair and before hold repair, and
read a sample of each group's paths. This record gives what the paths showed,
what we changed and what each attempt gave. The figures of the chosen layout
at sign-off are in the record of run final_3.

All counts below are from ``make hold-buffers`` on the layouts of the flow at
each commit. "Post-CTS" is the layout after the first hold repair
(``4_3_post_cts``), "final" the routed layout after the ECO.

Scan inputs
-----------

The chains were stitched by location after global placement, before the tree
existed. A chain of release 1.0 passed between leaves of the tree 4,703
times, and a hop between leaves under different taps of the H-tree sees the
on-chip variation of the whole tree below the centre buffer. In this sample
the launching flop hangs on tap 0 and the capturing flop on a render queue
gate, whose registers came about 20 ps late:

::

     155.3 ^ u_order_path.u_risk.update_tag[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     185.4 v u_order_path.u_risk.update_tag[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     185.4 v u_renderer.u_render_queue.g_entry[6].value[18]$_DFF_P_/SI
     ...
     185.4 ^ u_renderer.u_render_queue.g_entry[6].value[18]$_DFF_P_/CLK
     -11.0   slack (VIOLATED)

Of the hops that the first re-stitch left, we counted how far up the tree the
two clock paths met, and whether the hop needed a hold cell on the routed
layout:

=================================== ====== ================
clock paths meet                    hops   with hold cells
=================================== ====== ================
one level up (sibling leaves)       200    1
two levels up                       91     17
three levels up                     10     2
at the H-tree's centre (four)       91     84
at the trunk (five, gated leaves)   44     40
=================================== ====== ================

A hop inside one branch of a tap costs almost nothing, and a hop between taps
almost always costs a cell. The new stage ``make scan-order``
(``flow/scan_order.tcl``) therefore stitches every chain again once the tree
stands: flops of one leaf in a row, leaves in the order of the tree, and each
chain kept to one tap. The specification's scan section gives the rules. The
stage traces the chains as they stand, rewires the scan inputs, moves the way
to each scan output to the new last flop, removes the buffers that fed only
old scan inputs, and legalizes. Leaf-to-leaf hops fall from 4,661 to 438.

Its first version moved the first pin on the way from a chain's last flop to
its scan output, and on one chain that pin was an inverter that also fed
logic. The new equivalence step on the final netlist (``make
equivalence-final``, the own check ``check-equivalence``) found 17 points that
differed, among them ``tx_tdata[142]``. The stage now moves only the part of
the way that feeds the scan output alone, and the final netlist is proved
equal to the RTL.

Macro inputs
------------

The clock structure of release 1.0 aimed the macro clock pins 20 ps ahead of
the registers' mean, yet the post-CTS log shows that the arms could not reach
the aim:

::

    clock: clock_macro_arm_1 BUFx16f_ASAP7_75t_L, median 286.9 ps against 252.9 ps
    clock: clock_macro_arm_3 BUFx16f_ASAP7_75t_L, median 293.9 ps against 252.9 ps

The gate centre buffer drove 12 loads (60 fF of long wire), each arm 12 to 16
gates, and each ``ICGx4_ASAP7_75t_R`` took 80 ps at the slow corner to drive
its macro's 25 fF clock pin. The advance was lost there and not in the
extraction: the macro pins' mean lay 5.8 ps behind the registers' at the
post-CTS estimate and 6.9 ps behind at sign-off. At the fast corner a sample
path shows the capture clock 37 ps after the launch:

::

     155.7 ^ u_order_path.u_risk.update_token_write[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     211.8 v u_tok[0].u_macro/wen_in (fakeregfile_128x64)
     ...
     192.7 ^ u_tok[0].u_macro/wclk (fakeregfile_128x64)
      50.0  248.0   library hold time
     -36.2   slack (VIOLATED)

The macro gates now hang on a root buffer of their own on the trunk, with
eight arm buffers (one for six gates), in the super-low Vt, aimed 45 ps ahead
at the slow corner. On the layout of the
first try of this branch, the macro pins led the registers' mean by 26 ps at
the post-CTS estimate and by 25 ps at sign-off's slow corner (17 and 17 ps at
the fast corner). In run final_3, aimed 45 ps ahead, the lead read about 45 ps at the
post-CTS estimate but 29.6 ps at sign-off's slow corner (12.5 ps at the fast
one): the whole tree arrives about 40 ps earlier on sign-off's extraction
than in the flow's estimate, and the lead shrinks with it. Setup into the macros had 247 ps to spare at the slow
corner in release 1.0 and paths out of them 72 ps. The record of run final_3
gives both after the change.

Flop data and other cells
-------------------------

In release 1.0, 377 data pins missed hold by more than the margin before hold
repair. On the layout of try 3 below, 428 did, and 331 of them take an input
port's data: 256 ``ord_tdata`` bits and ``ord_tvalid`` on ``core_clk``, 74
``md_*`` bits on ``feed_clk``. Their
minimum input delay is 0 from the registers' mean clock arrival, the capture
flop's clock carries the 5% late derate on its whole latency, and the path
from the port has only the port buffer:

::

     156.8 ^ u_order_path.u_ack.entry[0][16]$_DFFE_PP_/CLK   (reference of the port budget)
     167.7 v u_order_path.u_ingress.beat_data[82]$_DFF_P_/D
     185.4 ^ u_order_path.u_ingress.beat_data[82]$_DFF_P_/CLK
       5.7  199.0   library hold time
     -31.3   slack (VIOLATED)

This cause comes from the specification's port budgets and stays. Each such
input needs about 30 ps at the fast corner, which took three ``BUFx2`` cells
(11 ps each). Hold repair may now use the kit's delay cells (HB1xp67 to
HB4xp67, up to 30 ps at the fast corner), which stay barred for every other
use. Two tries to clock the port registers earlier instead were dropped (see
below). The other cells' group fell from 1,068 to 77 with the changes above. We did
not trace which change removed which of its chains.

The post-CTS hold margin stays at 10 ps. From the post-CTS estimate to
sign-off's fast corner, on every endpoint whose start stayed the same, the
hold slack moved by -9.8 ps at the 1st percentile (macro inputs -16.2,
flop data -7.3, scan inputs -4.1).

Attempts
--------

=== ================================================================ ========= ======= ===== =====
#   change                                                           post-CTS  final   scan  macro
=== ================================================================ ========= ======= ===== =====
0   release 1.0                                                      4,735     5,542   1,912 1,403
1   chains re-stitched leaf by leaf, strips by location              3,470     not run 180   1,339
2   macro gates on a root buffer on the trunk, builder tree below    3,132     not run 172   1,020
3   eight arm buffers, low-Vt gates                                  2,669     2,915   209   1,018
4   port registers on a fifth tap of the H-tree                      2,285     not run 208   686
5   port registers asked early by latency in the tree builder        failed    not run
6   macro branch in the super-low Vt                                 2,064     not run 155   623
7   delay cells for hold repair                                      1,150     1,417   211   348
8   leaves in the order of the tree within each strip                1,100     1,354   151   332
9   each chain kept to one tap of the H-tree                         1,080     1,314   99    332
10  scan output way fixed, constant trees held at their sizes        not read  1,298   101   336
11  ECO hold margin 12 ps, routed repair on missed ends only         1,079     1,322   121   334
=== ================================================================ ========= ======= ===== =====

Try 11 is run final_3, the layout of release 1.1. Try 2 left the macro pins 45 ps after the aim: the builder made three levels
below the macro root. Try 4 took the port registers off the H-tree onto a
fifth tap, which came 22 ps early as meant, but the builder then made five
levels below one of the other taps, whose registers arrived 27 ps after the
rest, and skew rose to 73 ps. Try 5 raised the insertion delay to 323 ps and
the skew to 69 ps, and detailed placement failed after it. Both were
dropped. Putting the macro root's net on the trunk's layers and rule changed
nothing at the placement estimate, and the rule was left on it. Try 10 came
from sign-off's slew check on try 9: ``scan_en`` and ``test_mode`` are held by
case analysis in both modes, so the flow saw no slew on their trees and setup
repair sized a buffer down to ``BUFx2`` on 48 fF, which sign-off read at
322 ps against the 320 ps limit.

Not done
--------

The port registers still take two delay cells each. Clocking them earlier
needs a tree that keeps the other taps balanced, which neither try gave. No
check of the chains' shift timing at the tap hops beyond sign-off's shift mode
was run, since scan shift runs at 100 MHz.
