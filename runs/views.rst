Hand-off views and their read-back
==================================

The chip takes ``beaune_ptr`` as a hard block through its hand-off views: an
abstract for placement and routing, a Liberty model for each mode and
corner, the final netlist with parasitics and the constraints of both modes
for flat timing. ``flow/views.tcl`` writes them into
``build/beaune_ptr/views``, and the project's check ``check-views``
(``scripts/checks.mk``) reads them back as a chip flow would. This record
covers the views of run ``final_1`` (commit 98c77d9), the faults that the
read-back found in them and what was changed, the read-back of the views of
the ``final_2`` layout, and the models of the scan shift mode.

Views
-----

============================ ============================================ ==================================
file                         contents                                     written from
============================ ============================================ ==================================
``beaune_ptr.lef``           abstract on the seven-layer technology       final layout
``beaune_ptr.v``             netlist without fill and tap cells           final layout
``beaune_ptr_func.sdc``      functional constraints as the timer holds    final layout, sign-off's extraction
``beaune_ptr_shift.sdc``     scan shift constraints, likewise             final layout, sign-off's extraction
``beaune_ptr_ss.lib``        model at SS (0.63 V, 100 C), and TT, FF      final layout, sign-off's extraction
``beaune_ptr_shift_ss.lib``  model of the scan shift mode, likewise       final layout, sign-off's extraction
``beaune_ptr_ss.spef``       parasitics for SS, and TT, FF                sign-off's extraction
============================ ============================================ ==================================

The abstract and the netlist need only the final layout. The other views
are written from sign-off's own extraction, which ``make views`` gets from a
run of sign-off's ``parasitics`` check alone, into a folder of its own
(``build/signoff/beaune_ptr_views``, about three and a half minutes). So
``make views`` stands alone, and ``make signoff`` builds the GDS and every
view, then runs the whole sign-off and the project's own checks, with
``check-views`` among them. Each part runs to the end, and any failure fails
the target.

How the views are read back
---------------------------

``make -f scripts/checks.mk check-views`` runs in ``own-checks``. For a copy
of a run, give ``VIEWS``, ``LAYOUT_DEF``, ``POWER_SOURCES`` (the run's own
``signoff/beaune_ptr.power.toml``), ``VIEW_PARASITICS`` and ``CHECK_DIR``. It
takes about four minutes on two threads, one and a half of them for the
shift models.

The abstract is read on the seven-layer technology. Its size must equal the
die of the DEF and of the outline settings. Every signal pin must lie on the
edge that the floorplan gives its group, on M5 along the south and north
edges and on M4 along the west, with at least the layer's width and area.
Both supply pins must be on M7, with every feed point of sign-off's power
sources on a pin shape of its own net, and no obstruction may cover any part
of a supply pin shape, since the chip lands its bump vias there.
Obstructions may lie on M1 to M7 only, and the file must not name M8, M9, V7
or V8.

Each corner's parasitics view must equal the whole sign-off run's extraction
of that corner, line for line but for the date, so that the views describe
the layout that was signed off.

The netlist is linked against Liberty alone, and each mode's constraints
are read against it. Every object query that matches nothing counts as a
fault, since the timer only warns. Each corner's SPEF is then read, and
every net that something reads must carry parasitics.

For the models, a top is written at run time with the abstract's pins, and
the block is placed in it once. The routed block is timed first, with the
final netlist, sign-off's extraction and ``constraints/func.sdc``, as
sign-off times it. The top then gets the block's own constraints as the
timer holds them. Each port budget is moved from its reference register to
the clock port by that register's arrival in the routed block, so the
outside stands exactly where the block's budgets put it (1.0 ns on
``core_clk``, 2.56 ns on ``feed_clk``, with the same drivers, loads and
uncertainty). The worst setup and hold slack of each port group must agree
within 10 ps, and so must the earliest and latest clock insertion without
derates.

Results of final_1
------------------

With the views rewritten by the present ``flow/views.tcl`` from the
``final_1`` layout and sign-off's extraction of it, every part passes. The
feed points are those of commit 98c77d9, with ten straps a bump column,
because the grid has since been cut to eight. Some of the lines::

    PASS views-abstract supply_pins: VDD and VSS on M7, all 350 feed points of power_final_1.toml on their own net's pin
    PASS views-abstract obstructions: on M1, M2, M3, M4, M5, M6, M7 only, inside the outline
    PASS views-netlist func netlist: 41245 instances, each with a Liberty cell
    PASS views-netlist func parasitics_ss: beaune_ptr_ss.spef annotates every read net of beaune_ptr.v (43875 nets; unused outputs: 22 without a net, 96 on a net that nothing reads)
    PASS views-netlist shift constraints: beaune_ptr_shift.sdc reads against beaune_ptr.v, every name found, clocks core_clk, feed_clk
    PASS views-timing ss: port slack and insertion of the model within 10 ps of the routed block, resets not judged

========================  ========  ========  ========  ========  ========  ========  ==========
figure, ps                SS block  SS model  TT block  TT model  FF block  FF model  difference
========================  ========  ========  ========  ========  ========  ========  ==========
ord_inputs setup             368.1     368.3     432.1     432.2     461.7     461.8        +0.2
ord_inputs hold               43.9      43.6      22.2      21.9      11.4      11.3        -0.3
ord_tready setup             334.9     334.4     393.8     393.3     427.5     427.3        -0.5
ord_tready hold              150.2     150.4     100.5     100.6      71.6      71.5        +0.2
ack_ready setup              207.2     207.4     313.3     313.4     371.6     371.7        +0.2
ack_ready hold                45.8      41.5      25.7      25.1      14.8      14.7        -4.3
ack_outputs setup            354.5     354.2     407.7     407.2     438.1     437.8        -0.5
ack_outputs hold              90.8      90.9      61.6      61.7      43.5      43.5        +0.1
tx_tready setup               73.0      72.2     175.8     175.3     231.0     230.6        -0.8
tx_tready hold                60.9      55.0      38.3      34.4      26.5      23.2        -5.9
tx_outputs setup             227.8     227.3     290.2     290.0     325.8     325.6        -0.5
tx_outputs hold               97.1      97.0      66.7      66.6      48.3      48.3        -0.1
md_inputs setup             1245.4    1245.6    1287.6    1287.7    1308.4    1308.5        +0.2
md_inputs hold                36.0      35.7      18.3      18.2      10.1      10.0        -0.3
md_tready setup             1227.3    1226.9    1277.2    1277.0    1304.9    1304.7        -0.4
md_tready hold               116.0     116.2      78.7      78.8      55.6      55.6        +0.2
test_inputs setup            307.3     307.5     386.0     386.1     429.4     429.5        +0.2
test_inputs hold              30.6      31.9      16.1      17.5       8.8      10.1        +1.4
scan_outputs setup           203.6     203.1     296.5     296.0     353.6     353.3        -0.5
scan_outputs hold             94.9      94.9      63.3      63.4      45.0      45.1        +0.1
resets setup                254.0+    394.6+    340.7+    447.1+    388.6+    475.9+      +140.6
resets hold                   none      none      none      none      none      none           -
core_clk early insertion    219.1*    218.8*     163.9     163.3    133.3*    132.8*        -0.6
core_clk late insertion     262.0*    262.2*     200.0     200.2    166.2*    166.3*        +0.2
feed_clk early insertion     134.5     134.7      99.5      99.7      80.1      80.2        +0.2
feed_clk late insertion      146.1     146.3     108.5     108.7      87.9      88.0        +0.2
========================  ========  ========  ========  ========  ========  ========  ==========

Slack is in ps, block against model. Insertion is the earliest and latest
rising arrival over every clock pin, macros included, as the model's clock
tree paths give it, without derates, with the port's driver. No worst port
path touches a macro. The extremes of ``core_clk`` are macro clock pins, so
those figures at SS and FF rest on the macro's typical view and are
estimates.

The routed block's insertion that the port budgets count from is the mean
arrival at the registers, 235 ps at SS with derates, which sign-off also
reports. A chip that balances its spine to the models should aim there, and
not at the latest derated arrival (275 ps).

Faults found in final_1's views
-------------------------------

================================== ================================================ ==============================================
view                               final_1                                          now
================================== ================================================ ==============================================
abstract, M7 obstruction           the whole die, supply straps included            the die less the 80 supply strap shapes
models, insertion                  ``core_clk`` 10 to 15 ps early at every corner   within 0.6 ps
models, port slack                 off by up to 16.1 ps (``test_inputs`` setup)     within 5.9 ps (``tx_tready`` hold, SS)
models, conditions                 0.70 V, 25 C at SS and FF                        the kit's corner, 0.63 V, 100 C and 0.77 V, 0 C
abstract, obstructions             also on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP     M1 to M7 only
netlist                            7,601 tap cells without a Liberty cell           fill and tap cells left out
constraints                        functional mode only                             ``func`` and ``shift``
parasitics                         the layout tool's extraction                     sign-off's, one file a corner
================================== ================================================ ==============================================

The models were written from the layout tool's own extraction. It ignores the
cut resistances that sign-off sets on V1 to V6 (setting them before the
extraction changed no figure of the model), so the clock tree came out 10 to
15 ps faster than in sign-off's timing, and every port figure moved with it::

    core_clk late insertion 249.7 ps in the model, 262.0 ps in the block
    ord_inputs setup slack 357.1 ps in the model, 368.1 ps in the block
    test_inputs setup slack 291.2 ps in the model, 307.3 ps in the block

The models are now written from sign-off's SPEF of the same corner. That
SPEF is also the parasitics view, so flat timing of the chip sees the block
that the models describe.

The model writer leaves derates out of the clock-to-output arcs and the clock
tree paths and keeps them in the setup and hold checks. A chip that applies
the block's derates (0.95 early and 1.05 late on cell and net delays) over
the whole design, block included, then gets the block's own output timing.
Without them the outputs read 12 to 27 ps optimistic at SS. This is how the
check's top is set up, and the integration notes need to say it.

Each model also carried 0.70 V and 25 C, the typical conditions, whatever its
corner. The view script now writes the conditions of the kit's cells of that
corner into each model. The abstract's writer blocked the cells'
threshold-voltage layers besides the metal, and those are now left out. The
netlist kept the tap cells, which a chip's timer can only treat as black
boxes.

The 96 nets without parasitics are driven by unused outputs (the ``CON``
outputs of full adders, for example) and read by nothing. Sign-off's SPEF
and the layout tool's both leave them out, as neither has a wire to extract.

The abstract's writer obstructs each routing layer over the whole die, which
on M7 also covers the supply straps that are the block's supply pins. A chip
router may refuse to connect to a pin under an obstruction, and the chip's
bump vias from M8 must land on those straps. The view script now writes the
M7 obstruction as the die less the strap shapes, and the read-back fails
where an obstruction covers a supply pin.

The resets are not judged
-------------------------

``core_rst_n`` and ``feed_rst_n`` are bounded by ``set_max_delay 1000
-ignore_clock_latency`` from the port. A model's check arc holds the capture
clock's insertion, which no outside constraint can take out again, so at
the top these ports read optimistic by about that insertion (slack 254.0 ps
in the block and 394.6 ps in the model at SS). The group is printed
and marked, and it does not fail the check. The chip must keep the block's
own bound on these pins.

The check seen failing
----------------------

The same check ran on final_1's views as they were, and on a copy of the new
views with ``md_tdata[0]`` moved to the east edge of the abstract and a load
set on a port ``md_tready_b`` that the block does not have. Both runs failed
(make stopped with status 2)::

    FAIL views-abstract obstructions: on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP besides M1 to M7, 0 outside the outline
    FAIL views-netlist func netlist: instances without a Liberty cell: TAPCELL_ASAP7_75t_L 7601
    FAIL views-netlist shift: cannot read 'before_views/beaune_ptr_shift.sdc'
    FAIL views-timing ss: 13 figures differ by more than 10 ps, see above

    FAIL views-abstract signal_pins: 1 faults, such as {md_tdata[0] is off the left edge}
    FAIL views-netlist func constraints: 1 names match nothing, such as {get_ports md_tready_b}

Two items were added after that. On the final_2 layout's first views, whose
M7 obstruction still covered the straps, and with the whole run's extraction
of the final_1 layout given in place of final_2's, they failed::

    FAIL views-abstract supply_access: 80 of 80 supply pin shapes lie under an obstruction
    FAIL views-parasitics SS: build/beaune_ptr/views/beaune_ptr_ss.spef differs from .../final_1/signoff/parasitics/SS.spef

The model conditions were reported with the SS figures of the first run::

    nom_voltage 0.70 in the model, 0.63 in the kit's SS cells
    nom_temperature 25.0 in the model, 100 in the kit's SS cells

Results of final_2
------------------

The views of the final_2 layout (commit 170a89b) were rebuilt by the present
view script in a working copy and read back against the whole run's
extraction of final_2. Every part passed::

    PASS views-abstract outline: class BLOCK, 198.720 x 125.010 um (die 198.720 x 125.010 um, outline settings 198.720 x 125.010 um)
    PASS views-abstract signal_pins: 736 pins, each on its floorplan edge, M5 on the south and north, M4 on the west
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

========================  ========  ========  ========  ========  ========  ========  ==========
figure, ps                SS block  SS model  TT block  TT model  FF block  FF model  difference
========================  ========  ========  ========  ========  ========  ========  ==========
ord_inputs setup             352.8     353.0     421.6     421.8     454.7     454.9        +0.2
ord_inputs hold               43.1      42.8      21.5      21.2      10.9      10.7        -0.3
ord_tready setup             338.3     337.8     395.6     395.1     428.7     428.5        -0.5
ord_tready hold              147.3     147.5      98.6      98.8      70.6      70.5        +0.2
ack_ready setup              207.4     207.6     313.7     313.8     372.0     372.1        +0.2
ack_ready hold                45.1      40.5      25.1      24.3      14.4      14.2        -4.6
ack_outputs setup            354.0     353.6     407.1     406.6     437.6     437.4        -0.5
ack_outputs hold              91.6      91.7      62.3      62.5      44.5      44.5        +0.2
tx_tready setup               70.2      69.4     173.8     173.4     229.2     228.9        -0.8
tx_tready hold                63.4      56.9      40.4      35.9      27.7      24.3        -6.5
tx_outputs setup             226.6     226.2     289.7     289.5     325.7     325.5        -0.4
tx_outputs hold               97.3      97.2      66.6      66.6      48.2      48.2        -0.1
md_inputs setup             1246.8    1246.9    1287.8    1287.9    1308.5    1308.6        +0.1
md_inputs hold                35.9      35.7      18.4      18.2      10.1      10.0        -0.2
md_tready setup             1227.5    1227.2    1277.3    1277.1    1305.0    1304.8        -0.3
md_tready hold               116.0     116.2      78.6      78.7      55.6      55.5        +0.2
test_inputs setup            307.2     307.4     385.6     385.8     428.2     428.4        +0.2
test_inputs hold              27.3      28.5      13.5      14.8       6.8       8.0        +1.3
scan_outputs setup           227.2     227.0     313.6     313.0     365.9     365.6        -0.6
scan_outputs hold             94.5      94.5      62.9      63.0      44.8      44.8        +0.1
resets setup                256.0+    396.2+    342.1+    448.4+    389.6+    476.6+      +140.2
resets hold                   none      none      none      none      none      none           -
core_clk early insertion    217.5*    217.7*     162.4     162.5    132.1*    132.2*        +0.2
core_clk late insertion     260.5*    260.8*     198.7     198.9    165.0*    165.1*        +0.3
feed_clk early insertion     134.2     134.4      99.4      99.5      80.0      80.1        +0.2
feed_clk late insertion      146.1     146.3     108.5     108.6      87.6      87.8        +0.2
========================  ========  ========  ========  ========  ========  ========  ==========

The block's worst hold, +6.8 ps at FF on ``test_inputs`` (``scan_in[4]``),
is sign-off's worst hold of the run, and the model gives +8.0 ps. The release
run rebuilds these views from a clean checkout and reads them back in
``make signoff``, and its record gives the figures as printed there.

Shift models
------------

The chip times the scan shift as well, so ``make views`` also writes a model
of the shift mode at each corner: ``beaune_ptr_shift_ss.lib``, ``_tt.lib``
and ``_ff.lib``, with the library names ``beaune_ptr_shift_ss`` and so on and
the cell ``beaune_ptr``. They are written exactly like the functional models,
each in a session of its own, from sign-off's extraction of its corner and
from ``constraints/shift.sdc`` without its ``set_driving_cell`` line, and
then given the kit's conditions of the corner. A shift model takes a few
seconds, and the six models together about 25 seconds on four threads.

The shift constraints hold ``test_mode``, ``scan_en`` and both resets at 1,
so the shift model has no arc on any of these four pins. At every corner
each other pin has the same kinds of arc as in the functional model.

How the shift models are read back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check-views`` reads each shift model in the same small top as the
functional ones. The routed block is timed flat at the same corner with the
final netlist, sign-off's extraction and ``constraints/shift.sdc``, and the
top gets the block's shift constraints with each port budget moved to the
clock port as before (10 ns on both clocks, budgets of 2.0 ns). It then
compares

- ``scan_in`` to each chain's first flop, setup and hold,
- each chain's last flop to ``scan_out``, setup and hold,
- ``scan_en``, and
- the earliest and latest insertion of both clocks, without derates.

Each of the 20 chains is compared with the same chain in the block, and a
port that only one side times is a fault, as is any difference over 10 ps.
The top leaves ``scan_en`` free, so that an arc of the model from
``scan_en`` would be timed there. The block holds it at 1 and times nothing
from it, and the model must time nothing either. The model's library name
must carry the mode. The table gives the worst slack of each group on both
sides and, as the difference, the largest of any one chain at any corner.

Results of run final_3
~~~~~~~~~~~~~~~~~~~~~~

The shift models of run final_3 (commit 4f9de04), written by ``make views``
and read back in ``make signoff`` with sign-off's own extraction, agree with
the routed block within 5.1 ps at every corner, and the check passes::

    untimed endpoints in shift mode: 0, 0 of them scan inputs of flops, scan outputs none
    PASS views-timing shift ss: scan_in to the chains' first flops, the last flops to scan_out, scan_en and clock insertion of the model within 10 ps of the routed block, each chain on its own

========================  ========  ========  ========  ========  ========  ========  ==========
figure, ps                SS block  SS model  TT block  TT model  FF block  FF model  difference
========================  ========  ========  ========  ========  ========  ========  ==========
scan_in setup               7723.3    7723.4    7797.7    7797.6    7837.9    7837.9        -5.1
scan_in hold                  29.6      29.4      17.1      16.9      10.5      10.4        +4.6
scan_out setup              7704.4    7704.0    7784.1    7783.7    7827.2    7827.0        -0.7
scan_out hold                 86.9      87.0      59.7      59.7      42.2      42.2        -0.3
scan_en setup                 none      none      none      none      none      none           -
scan_en hold                  none      none      none      none      none      none           -
core_clk early insertion    188.4*    188.6*     148.8     149.0    127.5*    127.7*        +0.2
core_clk late insertion     259.2*    259.4*     201.5     201.7    168.8*    169.0*        +0.2
feed_clk early insertion     128.7     128.8      94.9      95.1      76.2      76.3        +0.2
feed_clk late insertion      143.9     144.2     109.3     109.5      89.7      89.8        +0.3
========================  ========  ========  ========  ========  ========  ========  ==========

The difference is the largest over the three corners and over the 20 chains,
each compared with the same chain of the block, and the largest, at
``scan_in[13]``, is 5.1 ps. The functional models of the same run agree
within 5.5 ps (``ack_ready`` hold at SS).

The first reading of the shift models, on the layout of commit 8e43e3e,
failed at every corner (17 faults at SS, 15 at TT and FF), for two causes,
both since mended:

- ``scan_in[9]`` drove 17.2 fF of wire into an inverter chain with no buffer
  by its pin, and its model read 12.4 ps short in setup at SS, as did the
  functional model on the same port. The re-stitch had reused the old port
  buffer chains. Every chain now gets a new buffer at each of its ports, and
  the old chains are removed (the design review's third table, C3).
- The kit's clock gate has a fall-only arc from ``CLK`` to ``GCLK`` with the
  condition ``ENA + !ENA*SE``. With ``SE`` held at 1 in shift mode the timer
  took that arc as the only one, so no rising clock edge passed a gate, and
  853 scan inputs behind the gates and three scan outputs were left untimed
  in the block's flat timing. The chains that start or end behind a gate
  then had no block figure, and the block's earliest insertion left out the
  gated sinks. The check's block side now frees ``test_mode`` in shift mode,
  as the project's clock check does, and the block times every one of them::

    untimed endpoints in shift mode: 856, 853 of them scan inputs of flops, scan outputs scan_out[12], scan_out[14], scan_out[16]   (commit 8e43e3e)
    untimed endpoints in shift mode: 0, 0 of them scan inputs of flops, scan outputs none                                          (run final_3)

The same cause keeps the flow's own timer from repairing hold on the scan
inputs behind the gates in shift mode. A scan input's hold check does not
depend on ``scan_en``, so those paths are also timed in the functional mode,
where the gates pass the clock, and hold repair and sign-off meet them there.
Sign-off's own timer passes the rising edge through the gates in shift
mode. A sign-off timing run of release 1.1's layout (``--only
parasitics,slack``, read for release 1.2) lists all 8,174 register clock
pins as clock sinks in its shift tables at FF, a register behind the first
render queue gate among them at 150.7 ps, and holds all 8,174 scan inputs to
a hold check there. The 864 behind the render queue gates have their worst at
+12.1 ps at FF and +34.6 ps at SS. The whole block's worst shift hold,
+9.7 ps at FF, is the same path as in the functional mode.

The check seen failing
~~~~~~~~~~~~~~~~~~~~~~

The shift comparison at TT was run on two bad inputs, in a work folder of
its own, against the block figures of the layout of commit 8e43e3e. With the
good model it gave that layout's 15 faults. With the functional model
``beaune_ptr_tt.lib`` copied in place of ``beaune_ptr_shift_tt.lib``, and with
a copy of the shift model in which the late clock-to-output arc of
``scan_out[5]`` was made 25 ps slower, each run failed with one fault more::

    library beaune_ptr_tt in build/demo/func_in_place/beaune_ptr_shift_tt.lib, beaune_ptr_shift_tt expected
    FAIL views-timing shift tt: 16 faults, see above

    scan_out setup         block   7730.4  model   7729.8    -26.7  20 ports, largest at scan_out[5]; worst u_order_path.u_ingress.beat_data[216]$_DFF_P_/QN -> scan_out[19]
    scan_out[5] setup slack 7797.3 ps in the model, 7824.0 ps in the block
    FAIL views-timing shift tt: 16 faults, see above

Note that the functional model gave every shift figure of the good shift
model. Its arcs on the chains are the same, and only the library name tells
the two apart. The two bad inputs were not run again on the layout of run
final_3.

Not covered by the shift read-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The functional ports keep budgets in the shift constraints but are not
  compared in this mode.
- The capture cycle, in which ``scan_en`` falls and rises, has neither a
  model nor a comparison.
- At SS and FF the macros rest on their typical view, as in the
  functional models.
- The block side frees ``test_mode`` to pass the clock through the gates, so
  it times the gates as open, which is what ``test_mode`` holds them at in
  shift; the gate's own arc under ``SE`` is not what is timed.

Not checked
-----------

No chip router or rule check has been run on the block placed in a top, so
the abstract has been read as a chip reads it but not routed to.

What the shift models' read-back leaves open is listed in their own section
above. Pin positions along each edge are judged on the layout by the
floorplan check, not on the abstract. The hold figures of ``ack_ready`` and ``tx_tready`` are
4 to 6 ps lower in the model than in the block at SS, within the tolerance.
Their cause was not looked for.
