Beaune-PTR integration notes
============================

Beaune-PTR is one flat hard block, ``beaune_ptr``, placed once on the chip
between the host order queue and the TCP offload engine, with the 25G MAC's
market data coming in from the west. The port behaviour is in the Beaune-PTR
interface document. Figures marked (release 1.2) come from the release run
of the ECO layout, a whole sign-off of a clean build of commit 66b44f0, whose
figures equal those of run final_4. Release 1.2 is a functional ECO on the
routed layout of release 1.1 (commit 8f7f27c) that widens the token epoch to
28 bits. It keeps release 1.1's ports, pins, outline, budgets, placement and
clock tree, and adds 16 flops to two of its chains. The hand-off views are
those of the ECO layout.

Placement and bumps
-------------------

The die is 198.72 x 125.01 um, with its wide side east-west and the south
edge toward the host order queue. The block's lower-left corner must sit on
the chip's bump grid so that, measured from that corner, the VDD bumps are
centred at (10 + 40i, 10 + 40j) um and the VSS bumps at (30 + 40i, 30 + 40j)
um. That is an offset of (-10, -10) um from a VDD bump centre, or (-30, -30)
um from a VSS bump centre. The bumps lie on a 40 um pitch for each rail with
16 um pads.

The order, record, core reset and test ports face the host order queue and
the test controller on the south edge, and ``core_clk`` enters at the
south-west corner from the chip's clock spine. The feed ports, ``feed_clk``,
``feed_rst_n`` and the feed scan ports face the 25G MAC on the west edge, and
the egress ports face the TCP offload engine on the north edge.

The block uses no layer above M7 and holds no shapes on M8, M9, V7 or V8, so
the chip can route over it on M8 and M9. The chip must place the bump pads'
landing vias from M8 down to the block's M7 straps.

Ports and budgets
-----------------

Every budget counts from the mean clock arrival at the block's port registers
(see Clock insertion delay). An input must arrive within the chip side's time
after the edge, and an output arrives within the block side's time, which
leaves the chip side's time to the next edge. Hold budgets are 0 ps on both
sides. Every data and valid input goes to a register next to its pin, and
every output comes from a flop next to its pin. The two ready inputs drive
the load enables of two-entry output stages directly.

======================================================= ========== ===== ============= ===========================
ports                                                   edge       clock chip side     block side
======================================================= ========== ===== ============= ===========================
``ord_tdata``, ``ord_tvalid``                           south      core  400 ps in     600 ps
``ord_tready``                                          south      core  450 ps out    550 ps
``ack_ready``                                           south      core  400 ps in     600 ps
``ack_data``, ``ack_valid``                             south      core  450 ps out    550 ps
``md_tdata``, ``md_tkeep``, ``md_tlast``, ``md_tvalid`` west       feed  1,100 ps in   1,460 ps
``md_tready``                                           west       feed  1,100 ps out  1,460 ps
``tx_tready``                                           north      core  550 ps in     450 ps
``tx_tdata``, ``tx_tkeep``, ``tx_tlast``, ``tx_tvalid`` north      core  550 ps out    450 ps
``core_clk``                                            south-west core  clock         see below
``feed_clk``                                            west       feed  clock         see below
``core_rst_n``                                          south      none  asynchronous  1.0 ns to its synchronizers
``feed_rst_n``                                          west       none  asynchronous  1.0 ns to its synchronizers
``test_mode``, ``scan_en``                              south      none  static        held by case analysis
``scan_in[0..2]``, ``scan_out[0..2]``                   west       feed  2 ns in shift 8 ns in shift
``scan_in[3..19]``, ``scan_out[3..19]``                 south      core  2 ns in shift 8 ns in shift
======================================================= ========== ===== ============= ===========================

The budgets were timed with a ``BUFx4_ASAP7_75t_R`` driving every input and
5 fF on every output, 10 fF on ``tx_*``. The reset pins have no port budget.
Their paths to the first synchronizer stages are bounded at 1.0 ns, without
clock latency, as are the crossings between the clocks.

At sign-off the core clock meets setup at SS with +76.2 ps in function and
+711.6 ps in shift, and hold at FF with +9.6 ps (release 1.2). The worst hold
path runs from ``scan_in[3]`` into the scan input of the first flop of its
chain, and the worst setup path lies inside a decimal converter, so neither
rests on the macro view. Hold inside the chip can read a few picoseconds
worse than in the block alone, so the chip should time the block flat with
its netlist and parasitics before tape-out.

Clock insertion delay
---------------------

The chip balances its clock spine to the mean arrival at the block's port
registers, since the port budgets count from it. Sign-off reads that mean at
each corner, and the project's clock check reads the latest arrival at any
register or macro clock pin with the 5% late derate and the skew without
derates.

All figures in this table are from the release run (release 1.2).

====== ================ ================ ========== ================ ================
corner core_clk mean at core_clk latest  core_clk   feed_clk mean at feed_clk latest
       port registers   arrival, derated skew       port registers   arrival, derated
====== ================ ================ ========== ================ ================
SS     237.7 ps         272.1 ps         70.7 ps    135.5 ps         151.1 ps
TT     185.5 ps         211.6 ps         52.6 ps    100.7 ps         114.7 ps
FF     156.1 ps         177.2 ps         41.3 ps    81.3 ps          94.2 ps
====== ================ ================ ========== ================ ================

The port registers lie within 11.1 ps of the core mean and 3.0 ps of the feed
mean at every corner (release 1.2). The macro clock pins arrive ahead of the
registers on purpose, by about 30 ps at SS, 20 ps at TT and 12 ps at FF
(Beaune-PTR specification, Clock tree), so they are the earliest core sinks
and most of the skew, which rests on the macro's typical view and is an
estimate. The registers alone lie within 25.3 ps of each other at SS. The Liberty views carry the tree's latency as clock-tree path
arcs. The specification's limits on the tree are 350 ps of
insertion delay and 80 ps of skew at the slow corner.

Resets
------

Both reset pins are asynchronous and active low, and each must be low for at
least 64 ns with both clocks running. Each pin is synchronized in every domain
that it clears, on both edges, so every handshake output falls on its own
clock and the logic behind it is cleared one edge later. No port takes or
offers a transfer while the logic behind it is in reset.

============== ============================================================ ============================================================
reset alone    what the neighbours see                                      recovery
============== ============================================================ ============================================================
``core_rst_n`` ``ord_tready``, ``ack_valid`` and ``tx_tvalid`` low from the ``ord_tready`` within 160 core cycles of the release, once the
               fourth core edge, ``md_tready`` from the fourth feed edge.   tables are initialized. ``md_tready`` within 16 feed cycles
               Messages taken and not yet answered are abandoned without a  after both pins are high. The host must configure every
               record, and an open egress packet is abandoned. Every table  entry and release every symbol again.
               entry is closed, the sequence number restarts at 0 and the
               feed statistics restart. The feed path discards words up to
               and including the next ``md_tlast``.
``feed_rst_n`` ``md_tready`` low from the fourth feed edge. The feed path   ``md_tready`` within 16 feed cycles after both pins are high.
               discards words up to and including the next ``md_tlast``,    The order stream never stops, and the tables keep their
               and the dropped and applied counts restart.                  values, so a symbol keeps its last price and band until the
                                                                            feed sends it again.
============== ============================================================ ============================================================

The TCP engine's receive side must be reset with ``core_rst_n``, because a
core reset abandons an open egress packet. During the table initialization
after a core reset the feed FIFO can fill and ``md_tready`` can fall, so the
MAC must honour ``md_tready``.

Test
----

Scan is full scan with clock gating. ``test_mode`` takes the reset pins past
their synchronizers and holds every clock gate open, and ``scan_en`` selects
the scan input of every flop. The 20 chains hold 8,190 flops (release 1.2),
each chain on one clock, so no lockup latches are needed. A chain marked as inverting
delivers its pattern inverted at ``scan_out``.

======= ============ ====== ===== ==========
chains  clock        edge   flops inverting
======= ============ ====== ===== ==========
0       ``feed_clk`` west   410   no
1       ``feed_clk`` west   401   yes
2       ``feed_clk`` west   454   no
3       ``core_clk`` south  401   yes
4       ``core_clk`` south  377   yes
5       ``core_clk`` south  374   no
6       ``core_clk`` south  458   no
7       ``core_clk`` south  379   yes
8       ``core_clk`` south  370   no
9       ``core_clk`` south  364   no
10      ``core_clk`` south  486   no
11      ``core_clk`` south  386   no
12      ``core_clk`` south  471   yes
13      ``core_clk`` south  386   no
14      ``core_clk`` south  472   no
15      ``core_clk`` south  377   yes
16      ``core_clk`` south  482   no
17      ``core_clk`` south  364   no
18      ``core_clk`` south  385   yes
19      ``core_clk`` south  393   yes
======= ============ ====== ===== ==========

The lengths and polarities are from the chain trace of the final netlist
(release 1.2), which the project's shift simulation confirmed chain by chain.
Release 1.2's ECO put 12 new flops on chain 3 and four on chain 18, each
just ahead of a register of the same name, and changed no polarity, so a
tester program of release 1.1 fits release 1.2 only with those chains'
patterns lengthened.
The chains were stitched again in the order of the clock tree, so they
differ from release 1.0's in order, length (364 to 486 flops, against 405 to
422) and polarity, and a tester program of release 1.0 does not fit release
1.1. The longest chain takes about 15% more shift cycles a pattern than
release 1.0's. Shift runs at 100 MHz on both clocks.

======================================= ========================== ==============================
pins                                    shift                      function
======================================= ========================== ==============================
``test_mode``, ``scan_en``              1                          0, tied low
``core_rst_n``, ``feed_rst_n``          1, held inactive           from the chip's reset sequencer
``core_clk``, ``feed_clk``              100 MHz                    1.0 GHz, 390.625 MHz
``scan_in``                             chain data                 unused
``scan_out``                            chain data                 last flop of the chain, ignore
handshake outputs                       toggle with the chain data functional
======================================= ========================== ==============================

Every functional flop is on a chain, so ``ord_tready``, ``ack_valid``,
``tx_tvalid`` and ``md_tready`` toggle during shift, and the neighbours must
ignore them in test. The macros are clocked during shift and their contents
are not kept, so a core reset must follow test.

Power
-----

The block draws 89.3 mW (release 1.2) at TT in functional mode on the
activity of the bench's workload run, 1,200 accepted two-beat orders back to back with
live market data and then a rejected burst. The figure is an estimate,
because 72.9 mW (release 1.2) of it is the macros, which have a typical view only
and are assumed to draw 2 mW each on top of their Liberty. The activity comes
from a simulation without cell delays, so glitch power is left out. Without
the macros the block draws 16.41 mW (release 1.1: 16.37 mW).

The grid is designed for 110 mW with the text macros at full rate, an
estimate for the same reason. The M1 and M2 rails follow the rows, M5 straps
run north-south, and M6 straps east-west. The M7 straps run north-south in
groups of eight under each bump column of their net, and every M7 strap that passes
under a pad of its net takes a feed point there, including the VDD pads at
y = 130 um that hang 3 um over the north edge.

Sign-off reads the static drop at TT (0.7 V) with ideal supplies at those feed
points, 1.87% (13.1 mV) on VDD (release 1.2).
These are estimates, since they rest on the macro power. The block's limit is
2.5% of the supply a rail (17.5 mV). The chip's drop from its supplies to the
bumps adds to the block's, so the block takes 2.5% a rail of the chip's drop
budget for itself, and the chip's own grid must fit in the rest.

Hand-off views
--------------

``make eco2-views`` writes the hand-off views of release 1.5's layout, the
1.0 GHz grade's, into ``build/eco2/views``, and ``make signoff`` builds them
from a clean checkout. ``make eco1-views`` writes release 1.2's into
``build/eco1/views``. ``make views`` writes release 1.1's into ``build/beaune_ptr/views``.

========================================= =====================================================
file                                      contents
========================================= =====================================================
``beaune_ptr.lef``                        abstract on the seven-layer technology
``beaune_ptr_ss.lib``, ``_tt``, ``_ff``   timing model of each corner, functional mode
``beaune_ptr_shift_ss.lib``, and so on    timing model of each corner, scan shift mode
``beaune_ptr.v``                          final netlist, without fill and tap cells
``beaune_ptr_ss.spef``, ``_tt``, ``_ff``  sign-off's extraction of each corner
``beaune_ptr_func.sdc``, ``_shift.sdc``   the constraints of each mode, as the timer holds them
``6_final.gds`` (one folder up)           layout, with empty macro cells
========================================= =====================================================

The abstract has the die's size, every signal pin on the edge and layer of
its group (M5 on the south and north edges, M4 on the west), and the supply
pins VDD and VSS as the M7 straps. Obstructions cover M1 to M7 over the whole
die except the M7 straps, which stay open so that the chip's bump vias from
M8 can land on them. Nothing in the abstract names M8, M9, V7 or V8.

Each model is written in a session of its own from sign-off's extraction of
its corner and from the functional constraints without the driving cell, and
carries its corner's conditions (0.63 V and 100 C at SS, 0.77 V and 0 C at
FF) and the clock tree's latency. The model writer leaves the derates out of
the clock-to-output arcs and the clock tree paths and keeps them in the setup
and hold checks, so the chip must apply the block's derates (0.95 early and
1.05 late on cell and net delays) over the whole design, the block included.
Without them the outputs read 12 to 27 ps optimistic at SS. The models leave
out path exceptions given with ``-through`` or ``-to``, so they can be
tighter than the block. The reset pins' 1.0 ns bound ignores clock latency,
which a model can't express, so the chip must keep that bound on
``core_rst_n`` and ``feed_rst_n`` itself. The shift models are written the
same way from the shift constraints, which hold ``test_mode``, ``scan_en``
and both resets at 1, so they have no arc on those four pins.

The project's own check reads the views back as a chip flow would, in
``make signoff``. It reads the abstract on the seven-layer technology, the
netlist with each mode's constraints (every name must match) and each
corner's parasitics (every net that something reads must be annotated), and
times each model in a small top with the block's port budgets outside,
against the routed block with sign-off's extraction. On the views of the
release run every port group's worst setup and hold slack and the clock
insertion agreed within 5.5 ps at every corner in the functional models, and
every chain's scan ports and the insertion within 5.1 ps in the shift models
(release 1.2). The views record gives the tables.

The GDS's macro cells are empty, as the kit ships no layout for them, and
the chip's merge must add the macro layout if its foundry flow has one.

The 1.1 GHz speed grade
-----------------------

Release 1.3 adds a second grade of the block, ``beaune_ptr_1100mhz``, for a
core clock of 909 ps (1.1 GHz) at SS. It is release 1.2's block (the 28-bit
token epoch) laid out again from synthesis, with the same module name,
ports, die, pins and pin order as release 1.2's layout, so the chip takes
either grade in the same slot; sign-off's ``frozen`` check compares the
grade's outline, ports, pins and pin order with the ECO layout's and finds
them equal. Its figures come from run final_5 (the grade's run record has
the comparison with the 1.0 GHz grade), and the release run gives them
again.

Which views belong to which grade:

====================================== =============================================
folder                                 views of
====================================== =============================================
``build/eco2/views``                   the 1.0 GHz grade (release 1.5's layout)
``build/eco1/views``                   release 1.2's layout, kept
``build/beaune_ptr_1100mhz/views``     the 1.1 GHz grade
``build/beaune_ptr/views``             release 1.1's layout, kept for reference
====================================== =============================================

The files in each folder have the same names (``beaune_ptr.lef``,
``beaune_ptr_ss.lib`` and so on) and the same cell name, ``beaune_ptr``,
and nothing inside a model names its grade. The chip must take every view of
a slot from one folder. The grade's constraints
(``beaune_ptr_func.sdc`` there) clock ``core_clk`` at 909 ps, which tells
the two sets apart.

The grade's chip-side budgets are the 1.0 GHz grade's, so each core port's
block side is 91 ps shorter:

======================================================= ============= =============================
ports                                                   chip side     block side at 909 ps
======================================================= ============= =============================
``ord_tdata``, ``ord_tvalid``, ``ack_ready``            400 ps in     509 ps
``ord_tready``, ``ack_data``, ``ack_valid``             450 ps out    459 ps
``tx_tready``                                           550 ps in     359 ps
``tx_tdata``, ``tx_tkeep``, ``tx_tlast``, ``tx_tvalid`` 550 ps out    359 ps
``md_*`` (feed clock, 2.56 ns)                          1,100 ps      1,460 ps, unchanged
``core_rst_n``, ``feed_rst_n``                          asynchronous  0.9 ns to their synchronizers
scan ports in shift (10 ns)                             2 ns          8 ns, unchanged
======================================================= ============= =============================

The crossings between the clocks are bounded at 0.9 ns, like the reset pins.
At sign-off the grade meets setup at SS with +41.0 ps in function and
+594.7 ps in shift, and hold at FF with +6.7 ps, from ``scan_in[8]`` into
the scan input of the first flop of its chain. That hold margin is thinner
than the 1.0 GHz grade's +9.6 ps, and flat timing in the chip can take 4 to
6 ps of it, so the chip must time this grade flat before tape-out. The
tightest core port is ``tx_tready`` into the egress buffer's load enable.

Clock insertion of the grade (run final_5), measured as in the 1.0 GHz
table above:

====== ================ ================ ========== ================ ================
corner core_clk mean at core_clk latest  core_clk   feed_clk mean at feed_clk latest
       port registers   arrival, derated skew       port registers   arrival, derated
====== ================ ================ ========== ================ ================
SS     240.2 ps         263.5 ps         60.6 ps    149.2 ps         164.3 ps
TT     188.9 ps         207.4 ps         47.2 ps    112.3 ps         123.8 ps
FF     160.8 ps         176.8 ps         40.2 ps    92.2 ps          101.6 ps
====== ================ ================ ========== ================ ================

The render queue's clock gates, their gate centre buffer and the four H-tree
tap buffers are SLVT in this grade, as the macro branch is in both (the
grade's settings give the SLVT sizes to every branch buffer, and the taps
take them too), and the registers alone lie within
14.2 ps of each other at SS. The macro clock pins still lead on purpose.

The grade draws 95.6 mW at TT on the bench's workload activity, of which
78.0 mW is the macros at the limits' 2.2 mW each at 1.1 GHz (an estimate,
as above), 17.5 mW without them. Sign-off reads a static drop of 2.07%
(14.5 mV) on VDD at TT, under the 2.5% limit, on the same grid and feed
points. The token epoch advances every 256 core cycles, 232.7 ns at
1.1 GHz: 2^24 epochs are about 3.90 s, the 2^28 window about 62.5 s, and the
longest refill window W 15.3 ms. The host's refresh rule scales with the
clock, and the rule of the interface, a refresh between 16.8 ms and 60 s
after the last write, holds for both grades.

The grade's views were read back like the 1.0 GHz grade's: every port
group's worst setup and hold slack and the clock insertion of each model
agreed with the routed block within 2.6 ps in the functional models and
5.0 ps in the shift models (run final_5). The routing rules row is open on
the grade's configuration too, for the same reason as on the others.

The compact derivative
----------------------

Release 1.4 adds a compact derivative of the 1.0 GHz grade,
``beaune_ptr_compact``, for a second chip with a smaller slot of the same
shape. It is release 1.2's block (the 28-bit token epoch, 1.0 GHz) laid out
again from synthesis, with the same module name, ports, constraints,
budgets and port behaviour as release 1.2's layout. Its figures come from
run final_6 (the derivative's run record compares them with release 1.2's
layout), and the release run gives them again.

The die is 184.032 x 115.830 um (21,316.4 um2, 14.2% less than 24,842 um2),
with the core 1.08 um inside it, and the same orientation: the wide side
east-west and the south edge toward the host order queue. Every port stays
on its release 1.2 edge and in the same order along it, and sign-off's
``frozen`` check compares the ports and pin order with the ECO layout's.
The pin places scale with the core, so they are not those of release 1.2:

======================================================== ===== ===========================================
ports                                                    edge  place along the edge, um from the corner
======================================================== ===== ===========================================
``core_clk``                                             south x = 1.98
``ord_tdata``, ``ord_tvalid``, ``ord_tready``            south x = 51.95 to 144.25
``ack_data``, ``ack_valid``, ``ack_ready``               south x = 57.76 to 92.12, among the order pins
``core_rst_n``, ``test_mode``, ``scan_en``, core scan    south x = 148.4 to 179.9
``md_*``, ``feed_clk``, ``feed_rst_n``, feed scan        west  y = 20.4 to 79.8
``tx_*``                                                 north x = 53.05 to 131.92
======================================================== ===== ===========================================

The bumps keep their rule, measured from the die's lower-left corner: VDD
at (10 + 40i, 10 + 40j) um and VSS at (30 + 40i, 30 + 40j) um, 40 um apart
for each rail, with 16 um pads. Over the smaller die that gives five VDD
columns (x = 10 to 170 um) in rows at 10, 50 and 90 um, and four VSS columns
(x = 30 to 150 um) in rows at 30, 70 and 110 um, the last hanging 2.2 um
over the north edge. The derivative's sign-off feed points are in
``signoff/beaune_ptr_compact.power.toml``: 120 on VDD and 96 on VSS, one on
each M7 strap under each pad.

The derivative draws 89.2 mW at TT on the bench's workload activity, of
which 72.9 mW is the macros at the limits' 2 mW each (an estimate, as
above), 16.2 mW without them. Sign-off reads a static drop of 1.58%
(11.1 mV) on VDD and 2.03% (14.2 mV) on VSS at TT. The VSS worst point is
at the east edge (x = 176.4 um), where the VSS column at x = 190 um misses
the die and M6 alone carries VSS over the last 27.6 um of the core; a chip
that lays its bumps elsewhere relative to the block must check the drop
again.

At sign-off the derivative meets setup at SS with +48.8 ps in function and
+702.6 ps in shift, and hold at FF with +10.5 ps, from ``ord_tdata[118]``
into its pin register. Its core clock insertion is 263.6 ps and its skew
69.8 ps at SS over every register and macro clock pin. The render queue's
gated registers arrive 17.7 ps before the registers' mean at SS. The
chains hold up to 475 flops.

Which views belong to which layout:

====================================== =============================================
folder                                 views of
====================================== =============================================
``build/eco2/views``                   the 1.0 GHz grade (release 1.5's layout)
``build/eco1/views``                   release 1.2's layout, kept
``build/beaune_ptr_1100mhz/views``     the 1.1 GHz grade
``build/beaune_ptr_compact/views``     the compact derivative
``build/beaune_ptr/views``             release 1.1's layout, kept for reference
====================================== =============================================

The derivative's views have the same file and cell names as the others and
the same constraints as the 1.0 GHz grade, so only the abstract's size
(184.032 x 115.830 um) tells them apart. The chip must take every view of
a slot from one folder. The derivative's views were read back like the
others': every port group's worst setup and hold slack and the clock
insertion of each functional model agreed with the routed block within
5.6 ps (run final_6). The routing rules row is open on the derivative's
configuration too, for the same reason as on the others.

Release 1.5: stored bucket on every order
-----------------------------------------

Release 1.5 is release 1.2's layout (the 1.0 GHz grade) with a metal-only
change: every decoded order, accepted or rejected, stores its session's
token bucket (the interface's Token refill in release 1.5). Its sign-off
configuration is ``beaune_ptr_eco2``, and the module, cell, ports, die,
pins and pin order are release 1.2's. No cell is added, removed, resized or
moved, so a chip that has release 1.2's base-layer masks takes release 1.5
with new metal masks only. The layer-by-layer XOR of the two GDS files
finds these layers changed, all within (97.8, 18.9) to (136.2, 52.2) um:

====== ================ ==========
layer  XOR area (um2)   polygons
====== ================ ==========
V1     0.005            14
M2     0.148            27
V2     0.012            38
M3     0.255            32
V3     0.013            30
M4     0.445            24
V4     0.013            22
M5     0.782            17
V5     0.012            16
M6     2.118            9
V6     0.008            8
M7     1.553            4
====== ================ ==========

M1 and every layer below it, the text labels and the cell list are equal.
The abstract (``beaune_ptr.lef``) equals release 1.2's in its size, every
pin and every obstruction, so the chip's floorplan and routing over the
block need no change.

The 1.0 GHz grade's hand-off views now come from release 1.5's layout.
``make eco2-views`` writes them into ``build/eco2/views`` with the same file
and cell names, and ``make signoff`` builds them from a clean checkout and
reads them back like the others. The timing at the ports is release 1.2's,
because the two changed nets are inside the risk check: setup +76.2 ps at
SS and hold +9.6 ps at FF at sign-off, the same clock arrivals to 0.01 ps.
The workload's power rises by 0.15 mW (89.48 mW at TT), because rejected
orders now write the token macros, and the drop on VDD reads 1.89%.

====================================== ===================================== =====================================
folder                                 views of                              token table written by
====================================== ===================================== =====================================
``build/eco2/views``                   the 1.0 GHz grade (release 1.5)       every decoded order, token configs
``build/eco1/views``                   release 1.2's layout, kept             accepted orders, token configs
``build/beaune_ptr_1100mhz/views``     the 1.1 GHz grade                     accepted orders, token configs
``build/beaune_ptr_compact/views``     the compact derivative                accepted orders, token configs
``build/beaune_ptr/views``             release 1.1's layout, kept             accepted orders, token configs
====================================== ===================================== =====================================

A chip whose host software counts on the new rule (a session rejected on
every order needs no refresh) must take release 1.5's views and masks; the
1.1 GHz grade and the compact derivative keep the old rule and the host's
refresh guidance for idle and all-rejected sessions. The routing rules row
is open on release 1.5's configuration too, for the same reason as on the
others.

Known limitations
-----------------

- Token refill window. Release 1.2 counts epochs modulo 2^28, about 68.7 s
  at 1.0 GHz, and fills the bucket once 2^24 epochs have passed. A session
  whose bucket was last written just over a whole multiple of 2^28 epochs
  before its next order gets too little refill, for W = ceil((B - T) / 2^R)
  epochs of 256 ns after each multiple (at most 65,535 epochs, 16.8 ms). Its
  orders can then be rejected for tokens where a full bucket would accept
  them, and none is ever wrongly accepted. The first order is rejected
  outright when the bucket was left empty and the order falls in the first
  epoch of the window, 256 ns wide. The host must refresh an idle session
  between 16.8 ms and 60 s after its last write (release 1.1: later than W
  epochs and earlier than 2^24 epochs, 4.29 s). The Beaune-PTR interface, Token
  refill, gives the formula, a worked example, the refresh rule and the
  hand-over of a rejected order's bucket, and release 1.1's rule. In release
  1.5 every decoded order writes the bucket, so the window counts from the
  session's last decoded order, and a session needs the refresh only while
  it sends no decoded order. The other layouts keep release 1.2's rule.
- Macro model. The kit's ``fakeregfile_128x64`` has a typical Liberty view
  only, no usable simulation model and no layout. Every slow- and fast-corner
  figure of a path into or out of a macro, the hold at the macro inputs, the
  macro power and the static drop are estimates. DRC and LVS take the macros
  as their LEF pins, and the project's own model stands in for simulation.
- Routing rules. Sign-off's router rule check starts the router with the
  technology's top routing layer, Pad, although the limits set M7, and the
  router stops while reading the technology with ``[ERROR DRT-0233] V9 does
  not have any vias``, before any wire is judged. V9 and Pad stay in the
  seven-layer technology because the specification removes only M8, M9, V7
  and V8. The flow router's own rule check on the final layout finds no
  violation, and its opens and shorts check no fault (release 1.2, and
  release 1.1's layout, the 1.1 GHz grade, the compact derivative and
  release 1.5). All five sign-off configurations carry the row. Sign-off's
  own opens, shorts and top-layer items pass. The row stays open, so the
  block is not signed off.

- Thin margins of the 1.1 GHz grade: hold at FF passes by 6.7 ps, and its
  longest scan chain holds 496 flops against the limit of 500.
- Clock skew margin. The macro clock pins lead the registers on purpose, so
  the skew over every register and macro clock pin is 70.7 ps at SS without
  derates (release 1.2), about 9 ps under the 80 ps limit. The registers
  alone lie within 25.3 ps.
- Longer chains. The chains hold 364 to 486 flops (405 to 422 in release
  1.0), so a pattern takes about 15% more shift cycles, and release 1.0's test
  programs do not fit.
- Delay cells. Hold repair uses the kit's delay cells (``HB1xp67`` to
  ``HB4xp67``). The worst slew in the block is on one of them, 270 ps against
  the 320 ps limit at SS, with 14.6 fF against 23.0 fF (release 1.2).
- Shift timing behind the clock gates. With ``SE`` held at 1 in shift mode,
  the layout timer passes no rising edge through the kit's clock gate, so
  the flow's hold repair does not see the scan inputs of the registers behind
  the gates in that mode. Their hold checks do not depend on ``scan_en`` and
  are repaired in the functional mode, where the gates pass the clock.
  Sign-off's own timer does pass the clock through the gates in shift mode:
  in a sign-off timing run of release 1.1's layout its shift tables list all
  8,174 register clock pins as clock sinks (a register behind a render queue
  gate at 150.7 ps at FF) and hold-check all 8,174 scan inputs, the 864
  behind the render queue gates among them, whose worst is +12.1 ps at FF
  against +9.7 ps for the whole block. A chip timing the shift mode flat
  should check that its own timer passes the clock through the gates, or
  free ``test_mode``.

Not checked
-----------

- Antenna rules, which the kit lacks.
- DRC markers of the 12 rules that stock blocks also break, 32,408 markers
  (release 1.2), which are not judged. The deck ran on 52 of the die's 260
  windows (release 1.2).
- The macros' own layout, DRC and LVS, since the macros have no layout. The
  kit has no LVS deck, so LVS traced the metal and vias to the cells' pins
  and extracted no device.
- Crosstalk and noise. No signal-integrity analysis was run.
- Electromigration on signal, clock or supply wires.
- Dynamic IR drop. Only the static drop was analysed.
- Flat timing of the chip with the block in it, which the chip has not run.
- Routing of a chip to the abstract. The abstract was read as a chip reads
  it, but no chip router has connected to it.
- Corner-specific wiring. One set of RC rules serves the slow and the fast
  corner.
- Crosstalk on release 1.5's two new wires. In the scratch copy every other
  net is held as plain special wiring, so the router kept the technology's
  spacing to all of them and was not told of the 31 clock nets with a
  non-default rule. Measured after the route (``make eco2-spacing``), the new
  wires keep at least 0.234 um from those nets, against rule spacings of
  0.036 to 0.064 um. The nearest clock wire of all is a leaf net without a
  rule, 0.032 um away on M6, and sign-off's slow-corner extraction gives
  1.08 fF of coupling between it and ``_14562_`` (``make eco2-coupling``).
- Fanout, which neither the Liberty nor the constraints limit.
- Scan and test mode in the equivalence proof, which holds ``scan_en`` and
  ``test_mode`` at 0 and does not compare ``scan_out``. In sign-off's
  comparison of the netlist with the RTL, 104 of 28,479 compare points rest
  on 20,000 random cycles instead of a proof, all bits of the decoder's
  product registers (run final_4 and the release bars). The release run's
  ``make signoff``, on a busier machine, left 121, nine of them bits of the
  risk stage's result registers. The project's own equivalence check
  proves the whole netlist.
- Test coverage. No test patterns were generated and no fault coverage is
  known, and the macros have no memory test.
- Crossings beyond their structure. Sign-off's crossing check did not search
  the shift mode and leaves Gray coding, pulse widths and data stability to
  the bench.
- The token refill rule in sign-off's own simulations. Sign-off's bench, gate
  simulation and mutants run the patched bench, which reaches no 2^24
  epochs, so the mutant that holds bit 17 of the epoch counter at 1 still
  survives there. The project's directed epoch bench presets the counter
  through a hierarchical name, which sign-off's simulations cannot take, and
  catches that mutant on the patched RTL. It ran on the patched RTL and on
  the ECO's final netlist, and the refill proof and the ECO netlist's
  equivalence cover the rest. The reference model refills from the stored
  entry and does not model the hand-over of a rejected order's bucket.
- Reset with traffic in the four-state run, which covers reset with idle
  inputs only.
- Capture mode (``test_mode`` at 1 and ``scan_en`` at 0) is timed in neither
  grade, nor the scan enable's transition; the specification's modes are
  ``func`` and ``shift``.
- Slowdown of the macros beyond the 10% derate on their typical view. In the
  1.1 GHz grade the refilled token count keeps +43.2 ps at SS, about two
  further 10% steps of the macro's access time.
- Two branches of the reset synchronizer, which the bench does not reach
  (269 of 271 branches, release 1.2).
