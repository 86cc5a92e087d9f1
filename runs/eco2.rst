Metal-only ECO of release 1.5: every decoded order stores its bucket
====================================================================

Release 1.5 changes the write enable of the token table at U from
``data_config_token | accept`` to ``data_config_token | data_order``, so an
order rejected for another check stores the refilled bucket and epoch that
it already handed on (the specification's section on release 1.5 and the
interface's Token refill in release 1.5 give the rule). The change is
metal-only on release 1.2's routed layout, the 1.0 GHz grade's: no cell is
added, removed, resized or moved. ``make eco2-gds`` runs the steps below on
release 1.2's ``6_final.odb`` in ``build/eco2``, and ``make signoff`` signs
off the five layouts. Sign-off figures are from run final_7.

The netlist change
------------------

The edit finds each bank's write enable register by name, the OA211 gate on
its D pin, and the inverter on ``data_order``'s QN, and checks each cell's
type before it moves a pin.

============ ================ ===== ======================== ================================
cell         type             pin   before                   after
============ ================ ===== ======================== ================================
``_53681_``  OA211x2 (bank 0) A1    ``net3970`` (accept)     ``_14562_`` (``data_order``)
``_53682_``  OA211x2 (bank 1) A1    ``net3970`` (accept)     ``_14562_`` (``data_order``)
============ ================ ===== ======================== ================================

``net3970`` is the output of a BUFx6f in the accept tree and keeps 19 of its
21 loads. ``_14562_`` is the output of the INVx1 ``_39057_`` on the
``data_order`` register's QN and goes from five loads (the reason bits'
AND2 gates) to seven. Release 1.2's final netlist and release 1.5's differ
in those two pin connections alone.

How it is laid out
------------------

The router moves neighbouring wires to make way for new ones, which a
metal-only change on a finished layout can't allow, so the two nets are
routed in a scratch copy of the edited layout (``eco/eco2_route.tcl``). The
copy is read from the edited DEF, and every other signal net's wires are
written into it again as special wiring, shape for shape (39,640 nets,
766,610 shapes), which the router treats as fixed. Global routing of the
two nets on M2 to M7 took 134 um and 75 vias, and detailed routing ended
with 0 violations after four passes (5, 1, 1, 0), in 7 s. The two nets'
wires then leave the copy as a list of wire codes, which
``eco/eco2_wires.tcl`` replays on the edited database, and the flow's own
final step writes the DEF and the netlists.

=========== ===================== =====================
net         before (release 1.2)  after
=========== ===================== =====================
``net3970`` 61.72 um, 22 pins     52.75 um, 20 pins
``_14562_`` 42.78 um, 6 pins      59.30 um, 8 pins
=========== ===================== =====================

.. figure:: beaune_ptr_eco2_nets.png

   The two changed nets over release 1.5's layout, with every other net's
   wires left out (``make eco2-nets-picture``, run final_7's layout).

The final DEF is release 1.2's, line for line, except for those two nets,
and their wiring equals the scratch route's. Sign-off's ``frozen`` check
compares the layout with release 1.2's final DEF:

================================== ========== =========
item                               goal       run
================================== ========== =========
base layers (cells, places, fill)  unchanged  0 changes
clock tree                         unchanged  0 changes
ports, pins, outline               unchanged  0 changes
cells added, removed, resized      0          0, 0, 0
cells moved                        0          0
nets rerouted                      2 to 20    2
================================== ========== =========

Slack of the changed paths
--------------------------

``make eco2-paths`` times release 1.2's and release 1.5's final layouts on
sign-off's extraction of each (SS with setup, FF with hold, one corner a
session) with the flow's timer.

========================================== ============= ============= ============ ============
path                                       setup SS 1.2  setup SS 1.5  hold FF 1.2  hold FF 1.5
========================================== ============= ============= ============ ============
into ``update_token_write[0]``             +158.6 ps     +566.0 ps     +43.7 ps     +43.7 ps
into ``update_token_write[1]``             +158.2 ps     +565.5 ps     +52.3 ps     +52.4 ps
through A1 of bank 0's gate                +158.6 ps     +684.9 ps     (accept)     +82.4 ps
through A1 of bank 1's gate                +158.2 ps     +684.2 ps     (accept)     +82.7 ps
through ``_14562_``, its old loads         +681.9 ps     +660.1 ps     +67.3 ps     +77.0 ps
through ``net3970``                        +107.3 ps     +107.1 ps     +87.1 ps     +87.8 ps
block                                      +65.8 ps      +65.8 ps      +11.3 ps     +11.3 ps
========================================== ============= ============= ============ ============

The write enables' worst setup path was the accept term from the credit
select and is now the reset term; their worst hold path stays the bank
select from ``data_token_index[7]``. The inverter's five old loads lose
21.8 ps of setup to the longer net and two more inputs, and keep +660 ps.
The block's worst paths are elsewhere and do not move. The flow's final
step reads the same block figures as release 1.2's final step, to the
tenth of a picosecond.

The router was not told of the clock nets' non-default rules, because the
held nets are plain special wiring in the scratch copy. ``make
eco2-spacing`` measures the new wires afterwards: they keep at least
0.234 um from each of the 31 nets with a rule (rule spacing 0.036 to
0.064 um), and the nearest clock wire of all, a leaf net without a rule,
lies 0.032 um away on M6. On sign-off's slow-corner extraction (``make
eco2-coupling``), ``_14562_`` couples 1.08 fF of its 11.04 fF to that
leaf net (``clknet_leaf_13_clock_htree_2_out``), whose wire capacitance
rose from 4.09 to 4.70 fF. Sign-off's timing carries that load, but no
crosstalk analysis was run, so the delay shift and the glitch that a
switching neighbour gives are not known::

    net           total_ff coupled_ff  neighbour                                to_it_ff its_total_ff before_ff
    net3970          8.359      4.707  _29200_                                     0.914       16.353    15.751
    _14562_         11.039      7.690  _07671_                                     1.295        3.174     2.424
                                       ...
                                       clknet_leaf_13_clock_htree_2_out            1.082        4.703     4.086

Mask layers
-----------

``make eco2-gds-xor`` takes the XOR of release 1.2's and release 1.5's GDS
layer by layer, from the top cell down (the script was seen to report a
single moved M3 shape, a moved pin label and an added layer on test
copies). Twelve of the 38 layers differ, all inside a box from
(97.8, 18.9) to (136.2, 52.2) um:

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

M1 and every layer below it, the labels and the list of cells are equal.
V1 differs where the new wires drop onto the M1 pins of the two gates and
the inverter and where the old ones left them. ``make eco2-lef-compare``
finds the new abstract equal to release 1.2's in size, every pin and every
obstruction.

Tests
-----

=============================================== ======================================================
test                                            result
=============================================== ======================================================
``eco2-equivalence`` (RTL, synthesis, layout)   equal, register by register
``eco2-equivalence-1-2``                        release 1.2's netlist differs at the two write enables alone
``eco2-equivalence-writer``                     RTL naming ``data_token_writer`` differs there too
``eco2-formal``                                 stored entry equals the handed-on bucket, k-induction
``eco2-formal-1-2``                             counterexample on release 1.2's RTL (a rejected order)
``eco2-epoch`` (RTL)                            33 cases as the release 1.5 rule gives
``eco2-epoch-1-2`` (release 1.2's RTL)          fails on the three expected cases, 16 records
``eco2-epoch-gates``, release 1.5's netlist     every record as the rule gives
``eco2-epoch-gates-1-2``, release 1.2's netlist fails on the same three cases
``eco2-epoch-revert``                           the reverted write enable fails the same three cases
sign-off's bench on the reverted write enable   passes, 16 of 16 items: the mutant survives it
``eco1-epoch`` (release 1.2's bench)            30 cases, unchanged
``ci-eco2-function`` (sign-off)                 lock, design, bench, coverage and mutants pass
=============================================== ======================================================

The table gives the bench as run final_7 ran it. Before the release
commit, fifteen cases were added (48 in all): headroom and
collar rejects across the wrap on bank 0, and each reason that rejects a
decoded order on each bank, with one reject after the wrap that stores a
count below the burst, found an epoch later with one epoch's refill, and
malformed and out-of-range orders on bank 1. Each new case also checks
that its rejects carry its own reason. On the working build::

    PASS eco2-epoch: every record as the release 1.5 rule gives, 48 cases
    PASS eco2-epoch-gates: every record as the release 1.5 rule gives, on build/eco2/6_final.v
    PASS eco2-epoch-gates-1-2: build/eco1/6_final.v fails the release 1.5 rule, 52 records differ from the rule; cases: ... (15 cases)
    PASS eco2-epoch-revert: caught, 52 records differ from the rule; cases: ... (15 cases)

Release 1.2's rule fails twelve of the new cases. The two tokens cases
and the malformed one pass on it, because a tokens reject stores the empty
bucket that release 1.2 keeps and a malformed order stores nothing under
either rule. Each was seen to fail on a scratch mutant of the RTL (every
decoded order taking a token, and malformed orders storing), and the
reason check on a bench input that sent the wrong orders.

Sign-off's own bench, gate simulation and mutants never reach a wrap, and
below 2^24 epochs the new rule gives the same records as the old one, so a
mutant that reverts the write enable survives them. We ran sign-off's
design and bench checks alone on a copy of the patched RTL with the line
reverted (a configuration in a scratch folder that names that copy), and
the bench passed 16 of 16 items. Sign-off's mutant draws on release 1.5's
RTL did not touch the write enable. The directed bench kills the revert
(``eco2-epoch-revert``).

Sign-off
--------

Run final_7 signed off release 1.5's layout with the four others
(runs/final_7.rst). Its verdict is SIGNOFF OPEN with 28 checks passed and the
router rule check open on its 'tool:' row, as on every layout, and all
ten of the project's own checks passed::

    PASS  equiv        6 of 6 items passed, 106 s
    PASS  slack        36 of 36 items passed, 110 s
    PASS  frozen       5 of 5 items passed, 122 s
    OPEN  routing      5 of 6 items passed, 171 s
    PASS  goals        19 of 19 items passed, 0 s
    figures: ... power_mw=89.481 period_ns=1 setup_slack_ns=0.076154 hold_slack_ns=0.009641 ...
    SIGNOFF OPEN beaune_ptr_eco2 (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's own timer reads the block's worst setup at SS at +76.2 ps and
the worst hold at FF at +9.6 ps, release 1.2's figures, so both aims hold
(setup within 5 ps of +76.2 ps, hold at least +8 ps). The flow's timer on
sign-off's extraction reads +65.8 and +11.3 ps for the same layouts, before
and after.

What was tried and what failed
------------------------------

The first edit stopped on ODB-0370, because every cell of release 1.2 is
dont_touch; the edit now frees each gate for its own pin move and sets it
back. The first scratch route stopped on the shape type given to the held
wires. Judging release 1.2's own layout under this configuration, to see
the rerouted-net minimum fail, ended in a sign-off error instead: the
frozen check refuses a final layout equal to its start, even as a copy. No timing
remedy was needed, so the pin swap and other source nets were not tried.
