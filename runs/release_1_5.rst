Release 1.5
===========

Release 1.5 is commit 8c101cc. It adds release 1.5's metal-only ECO on
release 1.2's layout, `beaune_ptr_eco2` (runs/eco2.rst), in which every
decoded order stores its token bucket, and keeps release 1.1's layout, the
release 1.2 ECO, the 1.1 GHz grade and the compact derivative as they are.
It was built in a fresh clone of main at that commit, with an empty build
folder, by six runs one after the other:

1. ``make signoff``, which built the five layouts from the RTL to GDS and
   their views, and ran the five whole sign-offs on eight jobs, each
   followed by the project's ten own checks, then release 1.5's directed
   epoch bench on its RTL, on its final netlist and on release 1.2's
   (120 minutes).
2. to 6. ``signoff run signoff/NAME.toml --release -j 8 --out
   build/signoff/release_NAME`` on the same build for ``beaune_ptr``,
   ``beaune_ptr_eco1``, ``beaune_ptr_1100mhz``, ``beaune_ptr_compact`` and
   ``beaune_ptr_eco2`` (11, 11, 10, 10 and 11 minutes).

A first attempt from a fresh clone of 5bb97bc stopped after 25 minutes,
when ``make signoff`` reached release 1.5's edit stage: the stage wrote its
log into build/eco2 before any rule had made that folder. Run final_7 and
CI had not seen it, because the folder already stood there. Commit 8c101cc
makes the folder in the edit stage, and the release was built from it.
Between 5bb97bc and 8c101cc the directed epoch bench also gained fifteen
cases (48 in all, runs/eco2.rst).

The five final DEFs of the clone have the same sha256 as those that run
final_7 signed off:

=================================== ==================
layout                              final DEF sha256
=================================== ==================
release 1.1 (``beaune_ptr``)        5db6ddedfccc9da9...
release 1.2 (``beaune_ptr_eco1``)   2b64daa231f30a34...
1.1 GHz grade                       535cf06946dbc7c7...
compact derivative                  6ba9028622ca9763...
release 1.5 (``beaune_ptr_eco2``)   a7e7b8eb05060020...
=================================== ==================

``make signoff`` ended SIGNOFF OPEN on all five configurations, each on the
same single item: sign-off's router rule check, which stops before it
judges any wire (the routing rules rows in signoff/pending). Every other
check passed, among them release 1.5's frozen items and size goals and the
record checks against runs final_5, final_6 and final_7, and so did all of
the project's own checks on each layout. The release bars then gave
SIGNOFF FAIL on that same item on each configuration. The release is
therefore not signed off.

Verdicts
--------

``make signoff``, release 1.1's layout::

    OPEN  routing      5 of 6 items passed, 420 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN beaune_ptr (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS own-checks: all 10 checks

``make signoff``, release 1.2's ECO layout::

    PASS  frozen       7 of 7 items passed, 96 s
    OPEN  routing      5 of 6 items passed, 179 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_eco1 (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults
    PASS own-checks: all 10 checks

``make signoff``, the 1.1 GHz grade::

    PASS  frozen       4 of 4 items passed, 102 s
    OPEN  routing      5 of 6 items passed, 389 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_1100mhz (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults
    PASS own-checks: all 10 checks

``make signoff``, the compact derivative::

    PASS  frozen       2 of 2 items passed, 84 s
    OPEN  routing      5 of 6 items passed, 142 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_compact (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults
    PASS own-checks: all 10 checks

``make signoff``, release 1.5's layout::

    PASS  frozen       5 of 5 items passed, 138 s
    OPEN  routing      5 of 6 items passed, 184 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  goals        19 of 19 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=5896.6 ... power_mw=89.481 period_ns=1 setup_slack_ns=0.076154 hold_slack_ns=0.009641 ...
    SIGNOFF OPEN beaune_ptr_eco2 (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults
    PASS own-checks: all 10 checks
    PASS eco2-epoch: every record as the release 1.5 rule gives, 48 cases
    PASS eco2-epoch-gates: every record as the release 1.5 rule gives, on build/eco2/6_final.v
    PASS eco2-epoch-gates-1-2: build/eco1/6_final.v fails the release 1.5 rule, 52 records differ from the rule; cases: ... (the 15 cases that release 1.2's rule must fail)

The record checks compared each run's 19 main figures with those in
``runs/signoff.csv``, which run final_7 wrote for release 1.5, run final_6
for the derivative, run final_5 for the grade and run final_4 for the
others, and passed 21 of 21 items on each configuration. Sign-off's ``rtl``
check left 104 compare points (the decoder's multiplier bits) to random
cycles on each configuration; the project's equivalence check proves them.

The release bars::

    SIGNOFF FAIL beaune_ptr (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL beaune_ptr_eco1 (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL beaune_ptr_1100mhz (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL beaune_ptr_compact (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL beaune_ptr_eco2 (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults

Release 1.5's bar run read its frozen items (5 of 5), goals (19 of 19) and
record (21 of 21) as the whole sign-off did, and its router rule check
stopped on the same ``[ERROR DRT-0233] V9 does not have any vias.``

Under the release bars a row of the pending list does not hold an item
open, so the routing rules item counts as failed on each configuration. The
rows were left as they stand.

Figures
-------

Every figure of the README's target table and of release 1.5's run record
comes from run final_7 and is the same in this run. Release 1.5: setup
+76.2 ps at SS (+711.6 ps in shift), hold +9.6 ps at FF, 37,097 placed
instances, SLVT 1.77%, 89.48 mW at TT, a static drop of 1.89% on VDD,
272.1 ps of insertion and 70.7 ps of skew at SS, 0 cells added, removed,
resized or moved and 2 nets rerouted. The other four layouts keep release
1.4's figures.

The commits after the release change no design, flow or test file. They
add a coupling report of the two changed nets (``make eco2-coupling``,
runs/eco2.rst), a step in .ci/run that installs any missing distribution
package that the make rules call, and this record. Continuous integration
ran on a fresh clone of commit ae3401d, which differs from the release
commit only in the report script and documents, with an empty home folder
while this run shared the machine, and printed "ci: 23 of 23 steps passed"
in 17 minutes.
