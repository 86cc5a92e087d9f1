First routed layout and sign-off
================================

``make -f Makefile -f flow/backend.mk gds views`` took the repaired placement
(``3_3_repair``) through the tree, repair, global and detailed routing, the
ECO stage, the final checks, the GDS merge and the hand-off views in about two
minutes on four threads. The sign-off command then ran every layout and timing
check, with DRC and LVS, but not the function, logic, power and IR checks
(``--only``), so this is not a sign-off run.

Results
-------

=================================== ====================== ============================
figure                              flow                   sign-off
=================================== ====================== ============================
placed cells                        41,034                 41,010
cell area, utilization                                     6,225 um2, 54.6%
wire length                                                290,883 um
core_clk insertion, slow            268.7 ps (latest)      240.9 ps (mean)
core_clk skew, slow                 38.3 ps                25.7 ps (registers)
core_clk slew at clock pins                                23.4 ps
feed_clk insertion and skew, slow   162.3 ps, 10.0 ps      147.0 ps (mean)
setup WNS func, SS / TT / FF        +119.7 / no / +252.7   +128.3 / +214.5 / +250.4 ps
hold WNS func, SS / TT / FF         +25.9 / no / +8.5      +23.1 / +12.9 / +8.6 ps
setup WNS shift, SS                 -1,439 ps              -1,456.9 ps
hold WNS shift, SS / FF             +25.9 / +8.5           +23.1 / +8.6 ps
global route overflow               0
detailed route violations           0                      not judged (error)
DRC                                                        0 in 52 of 260 windows
LVS                                                        pass (traced)
=================================== ====================== ============================

The flow's insertion is the latest late arrival over every register and
macro clock pin with the 5% derate, where sign-off gives the mean arrival and
the skew between registers joined by a path. The flow does not time TT
(``no`` in the table).

What failed
-----------

``slack`` fails in mode ``shift`` only, on ten setup paths from
``core_rst_n`` and ``feed_rst_n``:

::

    fail setup/shift/SS: -1.4569 ns (at least 0), core_rst_n to u_feed_fifo.write_gray[1]$_DFFE_PP_/D;
        10 of 18757 endpoints miss, by 14.27 ns in all

     2.0000    2.2596 v input external delay
     ...
     1.0000    1.0000   max_delay

The scan shift constraints gave the reset ports a 2 ns input delay and kept
the 1 ns bound between the clocks, so the path started a nanosecond past its
own bound, which no layout can meet. The same paths stopped the route stage's
gate when the shift mode was first loaded, and for this run the gate judged
functional setup only. The shift constraints now hold both reset pins
inactive by case analysis, and the gate judges setup in both modes again. A
rerun of the back end from the same placement with them met setup in both
modes:

=================================== ============
figure (flow, extracted)            value
=================================== ============
setup WNS func, SS / FF             +23.4 / +232.2 ps
setup WNS shift, SS / FF            +687.8 / +838.9 ps
hold WNS, SS / FF (both modes)      +29.1 / +9.2 ps
core_clk insertion, skew            272.0 ps, 35.4 ps
placed cells                        41,476
=================================== ============

Sign-off did not run on that layout.

An earlier run, repaired in mode ``func`` alone, also missed hold in shift by
27 ps from ``feed_rst_n`` to its synchronizer. Both modes are now loaded for
repair at both corners, and shift hold is met.

``routing`` stops with an error before it judges anything:

::

    error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.

The seven-layer technology LEF keeps V9 and Pad, but without M8 and M9 no via
is left on V9. The router of the flow does not mind, and its own check on the
final layout finds no violation, but sign-off's routing check cannot run until
the technology script also drops V9 or the check is given a LEF without it.

Not run or not judged
---------------------

Antennas are not applicable (the kit's LEF has no antenna rules). The DRC deck
ran on 52 windows drawn from 260, and 32,868 markers of 13 rules that stock
blocks also break were not judged. The macros have no layout in the kit, so
DRC and LVS take them as their LEF pins. Function, logic, power, IR and the
project checks did not run in this record.

Checks of the back end seen to fail
-----------------------------------

Each stop of the back-end stages was run once on an input that should fail
it:

============================= ============================================== ==============================================
check                         bad input                                      result
============================= ============================================== ==============================================
clock tree limits (post-tree) the first tree, 16 taps, gates among sinks     stopped: insertion 431 ps, skew 242 ps
global route overflow         incremental route after hold repair            stopped: 3 gcell edges over capacity
gate to detailed routing      shift setup first included in the gate         stopped: worst setup -1,476 ps
detailed route convergence    ``5_1_global`` with the M5 pin blocks removed  stopped: 3,707 violations after 150 s
final route and wiring checks ``5_3_eco`` with the wire of ``ack_valid`` cut stopped: 1 route violation, 1 wiring fault
GDS merge                     no empty cell allowed for the macro            stopped: no layout for ``fakeregfile_128x64``
no shapes on M8, M9, V7, V8   final GDS with one box added on 80/0 (M8)      ``FAIL layers`` from the project's layer check
============================= ============================================== ==============================================

The layer check is the project's ``scripts/check_layers.py``. On the final
GDS it reports ``PASS layers``.
