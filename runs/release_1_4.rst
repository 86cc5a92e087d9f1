Release 1.4
===========

Release 1.4 is commit 333499b. It keeps release 1.1's layout, the release
1.2 ECO on it and the 1.1 GHz grade as they are, and adds the compact
derivative of release 1.2's block (the derivative's run record,
runs/compact.rst). It was built in a fresh clone of main at that commit,
with an empty build folder, by five runs one after the other:

1. ``make signoff``, which built release 1.1's layout, the ECO layout on it,
   the 1.1 GHz grade and the compact derivative from the RTL to GDS and
   their views, and ran the four whole sign-offs on eight jobs, each
   followed by the project's ten own checks (130 minutes).
2. ``signoff run signoff/beaune_ptr.toml --release -j 8 --out
   build/signoff/release_beaune_ptr`` on the same build (14 minutes).
3. ``signoff run signoff/beaune_ptr_eco1.toml --release -j 8 --out
   build/signoff/release_beaune_ptr_eco1`` on the same build (13
   minutes).
4. ``signoff run signoff/beaune_ptr_1100mhz.toml --release -j 8 --out
   build/signoff/release_beaune_ptr_1100mhz`` on the same build (14
   minutes).
5. ``signoff run signoff/beaune_ptr_compact.toml --release -j 8 --out
   build/signoff/release_beaune_ptr_compact`` on the same build (12
   minutes).

The four final DEFs of the clone have the same sha256 as those that run
final_6 signed off, and the first three the same as release 1.3's.

``make signoff`` ended SIGNOFF OPEN on all four configurations, each on the
same single item: sign-off's router rule check, which stops before it
judges any wire (the routing rules rows in signoff/pending). Every other
check passed, among them the ECO layout's frozen items and size goals, the
grade's frozen footprint, the derivative's frozen ports and pin order and
its outline goals, and the record checks against runs final_5 and final_6,
and so did all of the project's own checks on each layout.
All four release runs then gave SIGNOFF FAIL, each on that same item.
The release is therefore not signed off.

Verdicts
--------

``make signoff``, release 1.1's layout::

    OPEN  routing      5 of 6 items passed, 420 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN beaune_ptr (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS own-checks: all 10 checks

``make signoff``, the ECO layout (the 1.0 GHz grade)::

    PASS  frozen       7 of 7 items passed, 174 s
    OPEN  routing      5 of 6 items passed, 244 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_eco1 (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults
    PASS own-checks: all 10 checks

``make signoff``, the 1.1 GHz grade::

    PASS  frozen       4 of 4 items passed, 136 s
    OPEN  routing      5 of 6 items passed, 204 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_1100mhz (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults
    PASS own-checks: all 10 checks

``make signoff``, the compact derivative::

    PASS  frozen       2 of 2 items passed, 114 s
    OPEN  routing      5 of 6 items passed, 212 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... die_area_um2=21316 core_area_um2=20673 cell_area_um2=5883.3 wire_length_um=2.7728e+05 ... setup_slack_ns=0.048806 hold_slack_ns=0.010487 ...
    SIGNOFF OPEN beaune_ptr_compact (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults
    PASS scan-chains: 20 chains, longest 475 flops (limit 500), one clock each, no chain ends on a synchronizer's first stage
    PASS equivalence: RTL to synthesis and synthesis to the final netlist, scan held off
    PASS own-checks: all 10 checks

The record checks compared each run's 19 main figures with those in
``runs/signoff.csv``, which run final_6 wrote for the derivative, run
final_5 for the grade and run final_4 for the others, and passed 21 of 21
items on each configuration. Of the 99 figures of release 1.1's
configuration and the 104 of each of the others, only the bench's
simulation time differs from run final_6. Sign-off's ``rtl`` check left
104 compare points to random cycles on each configuration (119 on the
grade in run final_6).

The release bars::

    SIGNOFF FAIL beaune_ptr (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL beaune_ptr_eco1 (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL beaune_ptr_1100mhz (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL beaune_ptr_compact (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults

Under the release bars a row of the pending list does not hold an item
open, so the routing rules item counts as failed on each configuration. The
rows were left as they stand.

Figures
-------

Every figure of the README's target table and of the derivative's run
record comes from run final_6 and is the same in this run. The compact
derivative: setup +48.8 ps at SS (+702.6 ps in shift), hold +10.5 ps at
FF, 36,814 placed instances, SLVT 1.47%, 1,122 hold cells, 89.15 mW at TT,
a static drop of 1.58% on VDD and 2.03% on VSS, 263.6 ps of insertion and
69.8 ps of skew at SS, in a die of 21,316.4 um2. The other three layouts
keep release 1.3's figures.

Continuous integration ran on a fresh clone of commit 333499b with an
empty home folder, while this run shared the machine, and printed "ci: 19
of 19 steps passed" in 23 minutes; on commit fbfcaf8, which holds every
flow change of the release, it had passed in 20 minutes.
