Project checks beside sign-off
==============================

The sign-off command leaves some targets of the specification to the
project. Each of them has a short script under ``scripts/`` and a make target
in ``scripts/checks.mk``, and ``make own-checks`` runs them all and ends on
one verdict. Every check prints a ``PASS`` or ``FAIL`` line and exits non-zero
on a miss. A missing input, an unparsed line or report, a crash or a run that
ends without a verdict is a ``FAIL`` as well. Logs, generated testbenches and
the cell models for the simulator go to ``build/beaune_ptr/checks``.

=================== ======================================================= =========================================
target              what it measures                                        limit
=================== ======================================================= =========================================
check-instances     placed standard cells and macros, and utilization       at most 82,000, planned about 41,000
check-vt-mix        SLVT cells as a share of the standard cells             at most 35%
check-track-share   M6 and M7 track length left free by the power grid      at least 65% on each layer
check-layers        wire layers of every net in the DEF, shapes in the GDS  nothing above M7, nothing on M8, M9, V7, V8
check-clock-tree    insertion delay and skew, each mode at every corner     350 ps and 80 ps
check-scan-chains   chains traced from ``scan_in`` to ``scan_out``          500 flops, one clock, feed chains first
check-scan-shift    a pattern shifted through every chain in simulation     exactly the traced length
check-four-state    control outputs after reset in a four-state simulation  never unknown
check-views         the hand-off views read back as a chip flow reads them  see the views record
=================== ======================================================= =========================================

The layout checks read ``LAYOUT_DEF`` and ``LAYOUT_GDS``, which default to
the final layout (``6_final.def`` and ``6_final.gds``). Before routing they
can be pointed at the stitched placement, for example::

    make own-checks LAYOUT_DEF=build/beaune_ptr/3_2_stitch.def CLOCK_PARASITICS=placement

How the figures are taken
-------------------------

The instance count takes every standard cell and macro of the DEF, clock
and repair buffers and tie cells included. Fill, decap and tap cells (LEF
class ``CORE SPACER`` and ``CORE WELLTAP``) are left out, and so are they in
the Vt mix. Utilization is the area of cells and macros over the core, as the
outline was sized. It has no limit of its own here, since the floorplan check
holds the starting figure.

A track of M6 or M7 counts as taken by the grid over the stretch where a
minimum-width wire on it would break the spacing to a supply wire, with the
spacing for the supply wire's width from the technology LEF. The share is
measured in track length over the die. Vias of the grid are left out, since
their metal lies inside the straps.

The layer check reads every ``ROUTED``, ``FIXED``, ``COVER`` and ``NEW``
segment of ``NETS`` and ``SPECIALNETS``, and resolves each via through the
DEF's ``VIAS`` and the technology LEF. The GDS numbers of M8, M9, V7 and V8
come from the kit's KLayout layer map, and the check also fails if the map
that ``flow/tech/make_tech.tcl`` writes still names those layers or gives
their numbers to another one.

Insertion delay is the latest rising arrival at a register or macro clock
pin, with the constraints' 5% late derate. Skew is the spread of the rising
arrivals over the same pins with the derates removed, because the limit is
on the tree and the timing checks already carry the on-chip variation. Both
are printed with and without the derates. Each mode runs in its own session
with the slow, typical and fast libraries (the macro has a typical view only).
Parasitics come from a SPEF given as ``CLOCK_PARASITICS``, or by default
from extraction of the routed wires with the kit's RC rules. An unrouted
layout then fails. ``CLOCK_PARASITICS=placement`` uses the placement estimate
and labels every figure as such. Where a constraint file sets
``set_max_transition -clock_path``, the check also reads the slew at every
pin of each tree (buffers, inverters, gates, clock gates and the clock pins)
at every corner and fails where one is over. Neither file sets it today, so
that part prints that it is not judged.

The chain trace follows each ``scan_in`` port through buffers and inverters
to the scan input of the next flop, and from each flop's ``QN`` on. A chain
fails when it forks, stops, meets a flop twice or reaches another chain's
``scan_out``. It must hold at most 500 flops on one clock, with the feed
chains on the lowest indices as ``constraints/func.sdc`` sets them, and must
not end on a synchronizer's first stage (a flop whose data comes from a reset
pin or from a flop of the other clock). Every scan flop must be on a chain,
and no flop may lack scan.

The shift simulation runs the stitched netlist with the kit's cell models,
which ``scripts/cell_models.tcl`` copies for the LVT and SLVT names, the
project's clock gate and macro models, and no timing. Both clocks run at
100 MHz with ``test_mode`` and ``scan_en`` high. Each chain gets its own
64-bit random pattern, and after the run the bench looks for it at
``scan_out`` at every delay and in both polarities. It must appear after
exactly the traced length, with the traced polarity.

The four-state run starts the synthesized netlist from X. Both reset pins are
held low for 64 ns, the specification's minimum, with both clocks running and
every other input idle, then the run goes on for 400 core cycles. The
handshake outputs are sampled from the fourth edge of their clock, and every
control output (``ord_tready``, ``ack_valid``, ``tx_tvalid``, ``tx_tlast``,
``md_tready`` and ``scan_out``) from the release of the pins.

Results on the current files
----------------------------

The figures below come from the synthesis and stitched placement of
23 December (``synth.v`` and ``3_2_stitch.*``), with the layout checks pointed
at ``3_2_stitch.def``. No routed or final layout exists yet.

=================== ======= ==========================================================================
check               verdict figures
=================== ======= ==========================================================================
instances           PASS    33,877 placed (33,853 cells, 24 macros, 7,734 tap cells left out), 51.18%
vt-mix              PASS    SLVT 4.16% of 33,853 cells (LVT 95.68%, RVT 0.17%)
track-share         PASS    M6 74.14%, M7 79.10% left to signals
layers              PASS    no signal routing yet, and a GDS merged in scratch from the placement
clock-tree          FAIL    no tree yet: ``core_clk`` 17,810 ps insertion and 14,305 ps skew at slow (func)
scan-chains         PASS    20 chains, 421 to 422 feed flops and 406 to 407 core flops, 8,174 flops
scan-shift          PASS    every chain shifts its pattern through after exactly its traced length
four-state          FAIL    ``tx_tlast`` unknown in 400 of 400 samples after reset
=================== ======= ==========================================================================

The layout checks were run again on ``5_1_route.def``, the repaired and
globally routed layout, which still has no clock tree and no wires in its
DEF. It holds 35,287 placed instances (51.51%), SLVT is 1.75% of the cells,
and the chain trace through the DEF, with the repair buffers, gives the same
20 chains. The grid in that layout has 100 M7 straps where the stitched
placement had 60, and M7 keeps 65.16% of its tracks for signals against the
limit of 65%, so the next change to the grid will show here first::

    layer  tracks  pitch  supply wires  taken by the grid  left to signals
    M6       1953  0.064            46             25.88 %           74.12 %
    M7       3105  0.064           100             34.84 %           65.16 %

The clock figures rest on the placement estimate of an unrouted layout
without a tree, so they only show that the check runs. From the report::

    corner   clock      insertion ps  skew ps  skew with derates ps
    slow     core_clk        17809.7  14305.3               15286.2
    slow     feed_clk         1587.3    459.3                 587.5
    fast     core_clk        14841.8  11755.7               12581.4

``tx_tlast`` comes from a head register in ``rtl/egress_output.v`` that loads
only with a beat and has no reset, so it stays X until the first packet. The
miss stands until that register gets a reset or the specification says that
``tx_tlast`` is undefined while ``tx_tvalid`` is low::

    tx_tlast: unknown in 400 of 400 samples, from 64000 to 463000 ps
    FAIL four-state: 1 of 6 control outputs unknown after reset

Run on the stitched netlist instead, the same bench also finds every
``scan_out`` unknown after reset, because in functional mode each output
shows the last flop of its chain, which holds unreset data. The check is
defined on the synthesized netlist, where the scan outputs are still tied
low, so this is listed as a weakness and not as a miss.

Seen to fail
------------

Each check was run once on a bad input, made in a scratch folder from the
stitched files by the edit in the table, and failed as shown.

=================== ============================================================ =====================================================================
check               bad input                                                    result
=================== ============================================================ =====================================================================
instances           70,000 extra ``BUFx2`` added to the DEF's components         ``FAIL instances: 103877 placed instances, over the ceiling of 100000``
instances           the DEF cut off after 5 MB                                   ``FAIL instances: stopped with status 1``
vt-mix              every LVT cell renamed to its SLVT twin                      ``FAIL vt-mix: SLVT is 99.83 % of the cells, over 35 %``
track-share         M6 straps widened from 0.544 to 1.632 um                     ``FAIL track-share: M6 leaves 34.92 % of its tracks to signals``
layers              one signal net given an M7 wire and an M8 wire               ``FAIL layers: NETS SIGNAL wires on M8``
layers              one box each on 80/0 and 85/0 added to the GDS               ``FAIL layers: the GDS has 1 shapes on 80/0 (M8); ... 85/0 (V8)``
layers              a DEF path that does not exist                               ``FAIL layers: cannot read ...``
clock-tree          the stitched placement, which has no tree                    ``FAIL clock-tree func: 12 faults`` and the same in shift
clock-tree          ``set_max_transition 60 -clock_path`` added to a copy of the ``FAIL`` with 8,334 tree pins over 60 ps at each corner
                    functional constraints
scan-chains         chain 6 rewired to end on a synchronizer first stage         ``chain 6 ends on the synchronizer stage ...``
scan-chains         one scan input of chain 6 tied low                           ``chain 6 breaks after 406 flops``, ``1 scan flops are on no chain``
scan-shift          the same broken chain                                        ``chain 6: pattern never seen at scan_out``
scan-shift          one flop of chain 7 bypassed, bench from the unchanged trace ``chain 7: pattern after 405 edges inverted, traced length 406``
four-state          the current synthesized netlist                              ``FAIL four-state: 1 of 6 control outputs unknown after reset``
=================== ============================================================ =====================================================================

The pass side of the clock check was run once with the limits raised far
above the figures, to see the verdict line, and the raised limits were not
kept.

Not checked yet
---------------

- No layout has a clock tree or routed wires, so insertion delay, skew and
  clock-path slew have not been judged on a real tree. Extraction from routed
  wires (the default) and reading a SPEF have not run at all.
- The layer check has not seen the flow's own GDS or any signal routing. Its
  GDS pass rests on a GDS merged in scratch from the stitched DEF and the
  kit's cell GDS, without the macro's layout.
- The scan checks ran on the stitched netlist only. The final netlist, with
  repair and tree buffers, is checked by ``SCAN_NETLIST`` once it exists.
- A synchronizer's first stage is recognized by its data input alone, a
  reset pin or a flop of the other clock through buffers and inverters. One
  behind other logic would be missed. The trace finds 14, as many as the
  netlist has ``sync_2ff`` instances.
- The four-state run covers reset with idle inputs. It sends no traffic and
  does not reset one domain alone.
- The clock check judges the rising edge only, since every register and the
  macro clocks are rising-edge.
