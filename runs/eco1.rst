Functional ECO of release 1.2: the 28-bit token epoch
=====================================================

Release 1.2 widens the epoch counter and each token entry's last epoch from
24 to 28 bits, so that a session idle for 2^24 epochs or more finds a full
bucket (the interface's Token refill section gives the rule). The change is
taken as a functional ECO on the routed database of release 1.1: the RTL,
model and testbench of release 1.1 stay as they are, and their patches in
``eco/`` are applied to copies under ``build/eco1``. ``make eco1-gds`` runs
the steps below on release 1.1's ``6_final.odb``, and ``make signoff``
builds and signs off both layouts. Figures are from run final_4, whose ECO
layout sign-off gave the same figures as a first whole sign-off of the same
layout at commit 4bea459 with the except list of its [frozen] table filled
in.

What the patch adds and removes
-------------------------------

Synthesis of the patched RTL, with release 1.1's script and constraints,
gives 32,062 cells against 31,997. ``eco/cone_patch.py`` compares the two
synthesized netlists endpoint by endpoint (register and clock-gate inputs,
macro inputs, output ports). An endpoint counts as changed when its cone
gives another value on 1,024 random patterns of its leaves, or reads other
leaves than before. Random patterns alone missed the refilled count, because
a difference there needs a small elapsed count with high epoch bits set, and
the leaf test caught it. The endpoints found are exactly those that the RTL
change names:

===================================================== =========== ================================
endpoint                                              count       change
===================================================== =========== ================================
``epoch_count[27:24]``, ``decode_epoch[27:24]``,       16          new registers (D and clock)
``data_epoch[27:24]``, ``update_token_value[63:60]``
``data_token_count[15:0]`` (D)                        16          refill with the 28-bit rule
token macros' ``wdata_in[39:36]``, both banks          8           from tie cells to the epoch bits
===================================================== =========== ================================

Their cones hold 473 cells, 489 with the registers. The script copies them
into the database under new names, joining their leaves to the database's
nets by register, macro and port name (an input port through its port
buffer), and moves the endpoints onto them. Each new register takes its
sibling's scan flop master, clock leaf and scan enable, and joins the chain
just ahead of the sibling, so chain 3 grows from 389 to 401 flops and chain
18 from 381 to 385, with their inversion unchanged. A sweep that starts from
the nets that the endpoints left then removes 382 cells of release 1.1 that
nothing read any more: 328 cells of the old refill cone, 45 cells that
release 1.1's repair had rebuilt in it, one of its buffers and the eight tie
cells of the token macros' bits 39 to 36.

The new cells start at the mean of the placed pins that they connect to and
are legalized with every cell of release 1.1 locked. Those cells stay locked
and untouchable through both repairs, and the step fails if any of them
moved or changed.

The rounds
----------

========================================= ========================= ======================
try                                       setup, flow's timer, SS   what followed
========================================= ========================= ======================
copied cells as synthesized, routed        -99.5 ps before repair,  setup aim raised
repair aim 3 ps                            +4.3 ps after two rounds
routed repair aim 45 ps                    -41.4 ps, round 2 not    repair on the placement
                                           kept                     added
repair on the placement, aim 45 ps,        +58.9 ps routed, hold    kept
then routed                                +12.2 ps at FF
========================================= ========================= ======================

The copied cells come with synthesis's sizes, which know no wires, and the
refill's shift amount drives a 40-bit shifter from one mux: on the first
routed layout the worst path left the token macro's ``rdata_out[34]`` with
176 ps of slew into a fan-out of 18 and then 29. The routed repair alone
could not recover it. The kept script repairs the copied cells on the
placement before routing, towards a setup aim of 45 ps, because release 1.1
read 14 ps more setup slack at sign-off than in the flow's timer and the
specification asks for 40 ps there. That repair inserted 41 buffers,
resized 249 cells (206 of them to another Vt) and rebuilt 44 small cones
among the new cells. Its aim also took in paths of release 1.1 that lie
under 45 ps on the placement's estimate (converter and decoder paths): their
cells are held, so the repair buffered their nets instead, and it padded 25
scan inputs whose hold read under 12 ps there. This is why the setup slack
of the whole block rose.

The routed repair kept release 1.1's ECO hold margin of 12 ps on the flow's
extraction. A second step then reads sign-off's own extraction of the edited
layout, each corner's parasitics on its own scenes, and repairs against it
with a hold margin of 5 ps and a setup margin of 3 ps, padding only ends
that miss the margin. On that extraction the edited layout read::

    eco repair: before, setup 65.8 ps (func_ss) and 711.1 ps (shift_ss), hold 11.3 ps (func_ff) and 11.3 ps (shift_ff)
    eco repair: 0 cells added on sign-off's extraction

so no cell was added. Sign-off's own timer then read hold at FF as +9.6 ps,
1.7 ps under the flow's timer on the same extraction, as in release 1.1. The
5 ps margin therefore still covers that reading and 3 ps of the step's own
rerouting. Release 1.1 needed 12 ps because its ECO timed on the flow's
extraction alone. A first version of this step used the plain hold repair,
which pads every end within a coupling allowance and added 123 cells for 259
ends that met hold by more than 11 ps. It was dropped.

Two faults of the first scripts were found on the way. New registers were
created with unescaped brackets in their names, so the DEF named them
differently from release 1.1's registers, and sign-off's extraction found 39
nets open at those pins; the names are now escaped as the netlist reader
escapes them. Before the first layout a review of the change found that the
first script released the old cells' places before the routed repair and
swept over the whole database (design review, fifth table, D10 and D11).

Frozen items and size
---------------------

Sign-off's ``frozen`` check compares the ECO layout with release 1.1's DEF.
Ports, pins, pin order and outline have no change. Placement lists the 382
swept cells and the clock tree the 16 added flops, each named in the
configuration's except list, which ``make eco1-frozen-list`` writes from the
ECO's own records::

    PASS  frozen       7 of 7 items passed, 172 s
            note: placement: frozen.except allows 382 changes
            note: clock_tree: frozen.except allows 16 changes

==================== ========== ===========================================================
figure               final_4    goal (set before the first layout)
==================== ========== ===========================================================
cells_added          601        at most 620: 489 cells of the patch and up to a quarter more
cells_removed        382        at most 500: the 366 cells of the old cone that nothing else read, and their repair cells
cells_moved          0          0
cells_resized        0          none set
nets_rerouted        1,326      at most 1,500
==================== ========== ===========================================================

The 601 added cells are 444 of the patch's 489 (the repair on the placement
rebuilt 45 of them), 96 cells of the 44 small cones that it rebuilt, 36
buffers and 25 hold cells. The rerouted nets are the new nets, the nets
that gained or lost a pin (clock leaves and scan nets of the siblings, the
macros' read data, the reset logic's ports) and the nets whose buffers the
repairs changed.

Against release 1.1
-------------------

Slacks are sign-off's, with extracted parasitics and 5% OCV. A figure marked
(est.) rests on the macro's typical-only view or on the 2 mW assumed for
each macro.

======================================== ============================ ============================
figure                                   final_3 (release 1.1)        final_4, ECO layout (1.2)
======================================== ============================ ============================
placed instances (with the macros)       36,878                       37,097 (+219)
registers                                8,174                        8,190
cell area                                5,874.4 um2                  5,896.6 um2 (+22.2, +0.4%)
SLVT share of the cells                  0.98%                        1.77%
utilization (sign-off)                   53.2%                        53.3%
power at TT (est.)                       89.30 mW                     89.33 mW
power without the macros                 16.37 mW                     16.41 mW
of which clock, leakage                  4.53 mW, 3.15 mW             4.54 mW, 3.15 mW
setup, func, SS / TT / FF                +66.6 / +178.3 / +233.0 ps   +76.2 / +186.8 / +239.9 ps
setup, shift, SS / TT / FF               +711.6 / +800.0 / +848.4 ps  +711.6 / +800.0 / +848.4 ps
hold, both modes, SS / TT / FF           +28.9 / +16.6 / +9.7 ps      +28.9 / +16.7 / +9.6 ps
core_clk mean at port registers, SS      237.7 ps                     237.7 ps
core_clk register skew, sign-off         25.3 ps                      25.3 ps
static drop VDD (est.)                   1.87% (13.1 mV)              1.87% (13.1 mV)
M6 / M7 tracks left to signals           74.16% / 72.13%              74.16% / 72.13%
wire length, vias                        275,931 um, 377,247          278,393 um, 381,020
DRC                                      0 (31,876 stock markers)     0 (32,408 stock markers)
longest chain                            486 flops                    486 flops
mutants caught, all / control            90% / 95%                    90% / 95%
======================================== ============================ ============================

The setup aim of at least +40 ps at SS and the hold aim of at least +6.8 ps
at FF are met. The worst setup path at SS is in converter 3, from
``stage_1[27]`` to ``stage_2[26]``, +76.2 ps, where release 1.1's ran from
``stage_3[12]`` to ``stage_4[25]`` at +66.6 ps. Setup rose by 9.6 ps because
the repair on the placement also buffered release 1.1's converter and
decoder paths under its 45 ps aim. The new refill path, from the token
macro's ``rdata_out[40]`` to ``data_token_count[15]``, has +80.6 ps (est.,
it starts at a macro). The worst hold path at FF is release 1.1's, from
``scan_in[3]`` into ``side_array[39][1]``, 0.07 ps lower.

What was not run or is open
---------------------------

- Sign-off's router rule check stops on the seven-layer technology, as for
  release 1.1, and stays on its 'tool:' row for this configuration too.
- The ECO was run at one setting of its aims. No other placement of the new
  cells was tried.
- Sign-off's bench, gate simulation and mutants run the patched bench, which
  does not reach 2^24 epochs. The new rule is covered by the directed epoch
  bench, the refill proof and the equivalence of the ECO netlist with the
  patched RTL, all run by the project (see the release 1.2 record).
