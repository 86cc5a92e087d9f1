Sixth whole sign-off: the four layouts of release 1.4
=====================================================

Run final_6 is ``make signoff SIGNOFF_FLAGS=--record`` at commit fbfcaf8 on
the layouts chosen for release 1.4: release 1.1's layout, the functional
ECO of release 1.2 on it, the 1.1 GHz speed grade, and the compact
derivative (attempt 3 of its run record, runs/compact.rst). It ran on the
working build, whose four final DEFs the previous steps had built at the
flow's own thread counts, and took 110 minutes. Before it, release 1.1's
layout, the ECO layout and the grade were rebuilt after each flow change of
the release (the pin scaling in the floorplan, the final step's start, the
global-route hold margin as a setting), and their final DEFs and GDS came
out with the same sha256 as release 1.3's.

Each sign-off ran on eight jobs. All four verdicts are SIGNOFF OPEN, each
with the router rule check as its only open item, on its 'tool:' row, so
the design is not signed off. All ten of the project's own checks passed on
each layout.

Release 1.1's layout::

    PASS  slack        36 of 36 items passed, 123 s
    OPEN  routing      5 of 6 items passed, 134 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  ir           2 of 2 items passed, 875 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF OPEN beaune_ptr (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS own-checks: all 10 checks

The ECO layout::

    PASS  slack        36 of 36 items passed, 163 s
    PASS  frozen       7 of 7 items passed, 188 s
    OPEN  routing      5 of 6 items passed, 252 s
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_eco1 (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record
    PASS own-checks: all 10 checks

The 1.1 GHz grade::

    PASS  frozen       4 of 4 items passed, 164 s
    PASS  slack        36 of 36 items passed, 176 s
    OPEN  routing      5 of 6 items passed, 278 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_1100mhz (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record
    PASS own-checks: all 10 checks

The compact derivative::

    PASS  slack        36 of 36 items passed, 166 s
    PASS  frozen       2 of 2 items passed, 191 s
    OPEN  routing      5 of 6 items passed, 265 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  power        4 of 4 items passed, 712 s
    PASS  mutants      2 of 2 items passed, 918 s
    PASS  ir           2 of 2 items passed, 943 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... die_area_um2=21316 core_area_um2=20673 cell_area_um2=5883.3 wire_length_um=2.7728e+05 power_mw=89.155 period_ns=1 setup_slack_ns=0.048806 hold_slack_ns=0.010487 ... core_aspect_ratio=1.6
    SIGNOFF OPEN beaune_ptr_compact (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record
    PASS instances: 36814 placed instances (ceiling 74000), utilization 61.07 %
    PASS vt-mix: SLVT is 1.47 % of 36790 cells (limit 35 %)
    PASS clock-tree func: insertion and skew within 350 and 80 ps at every corner
    PASS scan-chains: 20 chains, longest 475 flops (limit 500), one clock each, no chain ends on a synchronizer's first stage
    PASS equivalence: RTL to synthesis and synthesis to the final netlist, scan held off
    PASS own-checks: all 10 checks

Release 1.1's layout, the ECO layout and the grade gave every figure of run
final_5 again, and their records in ``runs/signoff.csv`` did not change.
The run wrote the derivative's 19 main figures there, against which the
release run's record check compares; the record check is not applicable in
a run that records. The derivative's figures equal those of attempt 3's own
whole sign-off in its run record, from the same final DEF.

The derivative's frozen check compares its DEF with the ECO layout's final
DEF and finds the ports and the pin order equal; the die, pin places and
everything inside are its own. Its goals include the die area (21,316 um2,
goal 21,100 to 21,550) and the core aspect ratio (1.600, goal 1.595 to
1.605). The floorplan check reads 55.9% of the core at synthesis.

The derivative's hand-off views read back within 5.6 ps of the routed
block in the functional models (``ack_ready`` hold and ``tx_tready`` setup)
and within 4.7 ps in the shift models.

In sign-off's comparison of the netlist with the RTL, 104 compare points
rest on 20,000 random cycles on release 1.1's layout, the ECO layout and
the derivative, and 119 on the grade (release 1.3's release run read 104
on the grade), each list starting with bits of the decoder's product
registers; the rest of each list is in that run's log and was not read
here. The project's own equivalence check proves each whole netlist.

The derivative's layout picture is ``runs/beaune_ptr_compact_final.png``,
made by ``make compact-picture`` from this layout, and its congestion
picture ``runs/beaune_ptr_compact_route_congestion.png`` comes from the
global route after placement of the same floorplan and placement.
