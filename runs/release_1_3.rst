Release 1.3
===========

Release 1.3 is commit 9e27b14. It keeps release 1.1's layout and the
release 1.2 ECO on it as they are, and adds the 1.1 GHz speed grade of
release 1.2's block (the grade's run record, runs/speed_1100mhz.rst). It
was built in a fresh clone of main at that commit, with an empty build
folder, by four runs one after the other:

1. ``make signoff``, which built release 1.1's layout, the ECO layout on it
   and the 1.1 GHz grade from the RTL to GDS and their views, and ran the
   three whole sign-offs on eight jobs, each followed by the project's ten
   own checks (93 minutes).
2. ``signoff run signoff/beaune_ptr.toml --release -j 8 --out
   build/signoff/release_beaune_ptr`` on the same build (13 minutes).
3. ``signoff run signoff/beaune_ptr_eco1.toml --release -j 8 --out
   build/signoff/release_beaune_ptr_eco1`` on the same build (15 minutes).
4. ``signoff run signoff/beaune_ptr_1100mhz.toml --release -j 8 --out
   build/signoff/release_beaune_ptr_1100mhz`` on the same build (14
   minutes).

``make signoff`` ended SIGNOFF OPEN on all three configurations, each on the
same single item: sign-off's router rule check, which stops before it
judges any wire (the routing rules rows in signoff/pending). Every other
check passed, among them the ECO layout's frozen items and size goals, the
grade's frozen footprint, and the record checks against run final_5, and so
did all of the project's own checks on each layout.
All three release runs then gave SIGNOFF FAIL, each on that same item.
The release is therefore not signed off.

Verdicts
--------

``make signoff``, release 1.1's layout::

    OPEN  routing      5 of 6 items passed, 230 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN beaune_ptr (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan-chains: 20 chains, longest 486 flops (limit 500), one clock each, no chain ends on a synchronizer's first stage
    PASS equivalence: RTL to synthesis and synthesis to the final netlist, scan held off
    PASS own-checks: all 10 checks

``make signoff``, the ECO layout (the 1.0 GHz grade)::

    PASS  frozen       7 of 7 items passed, 169 s
            note: placement: frozen.except allows 382 changes
            note: clock_tree: frozen.except allows 16 changes
    OPEN  routing      5 of 6 items passed, 233 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_eco1 (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults
    PASS own-checks: all 10 checks

``make signoff``, the 1.1 GHz grade::

    PASS  frozen       4 of 4 items passed, 160 s
    OPEN  routing      5 of 6 items passed, 230 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_1100mhz (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults
    PASS scan-chains: 20 chains, longest 496 flops (limit 500), one clock each, no chain ends on a synchronizer's first stage
    PASS equivalence: RTL to synthesis and synthesis to the final netlist, scan held off
    PASS own-checks: all 10 checks

The record checks compared each run's 19 main figures with those in
``runs/signoff.csv``, which run final_5 wrote for the grade and run final_4
for the others (final_5 gave their figures again), and passed 21 of 21
items on each configuration. Of the 99 figures of
release 1.1's configuration and the 104 of each of the others, only the
bench's simulation time differs from run final_5.

The release bars::

    SIGNOFF FAIL beaune_ptr (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL beaune_ptr_eco1 (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL beaune_ptr_1100mhz (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults

Under the release bars a row of the pending list does not hold an item
open, so the routing rules item counts as failed on each configuration. The
rows were left as they stand.

One figure of a note moved against run final_5. Sign-off's ``rtl`` check on
the ECO layout left 121 of 28,479 compare points to random cycles, which
found no difference, where final_5 left 104, all of them bits of the
decoder's product registers; the release run of release 1.2 had shown the
same 121 on a busy machine. On the grade it left 104 of 28,479, as in
final_5. The project's own equivalence check proves every point of each
final netlist.

Figures
-------

Every figure of the README's target table and of the grade's run record
comes from run final_5 and is the same in this run. The grade at 909 ps:
setup +41.0 ps at SS (+594.7 ps in shift), hold +6.7 ps at FF, 37,373
placed instances, SLVT 1.92%, 95.56 mW at TT, a static drop of 2.07%,
263.5 ps of insertion and 60.6 ps of skew at SS. The 1.0 GHz grade: setup
+76.2 ps, hold +9.6 ps, 37,097 placed instances (37,073 cells and the 24
macros), 89.33 mW, 1.87%.

Continuous integration ran on a fresh clone of commit 9e27b14 with an
empty home folder, while this run shared the machine, and printed "ci: 18
of 18 steps passed" in 21 minutes.
