Release 1.2
===========

Release 1.2 is commit 66b44f0. It keeps release 1.1's RTL, model, testbench
and flow, so ``make`` still builds release 1.1's layout, and adds the 28-bit
token epoch as a functional ECO on that routed layout: patches in ``eco/``,
applied to copies under ``build/eco1``, and the ECO's scripted stages (the
ECO record, runs/eco1.rst). It was built in a fresh clone of main at that
commit, with ``build`` a link to an empty folder under ``/var/cache``, by
three runs one after the other:

1. ``make signoff``, which built release 1.1's layout from the RTL to GDS and
   its views, the ECO layout on it and its views, and ran both whole
   sign-offs on eight jobs, each followed by the project's ten own checks
   (63 minutes).
2. ``signoff run signoff/beaune_ptr.toml --release -j 8 --out
   build/signoff/release_beaune_ptr`` on the same build (13 minutes).
3. ``signoff run signoff/beaune_ptr_eco1.toml --release -j 8 --out
   build/signoff/release_beaune_ptr_eco1`` on the same build (12
   minutes).

``make signoff`` ended SIGNOFF OPEN on both configurations, and both release
runs SIGNOFF FAIL, each on the same single item: sign-off's router rule
check, which stops before it judges any wire (the routing rules row below).
Every other check passed in every run, among them the ECO layout's frozen
items and its size goals, and so did all of the project's own checks on
both layouts. The release is therefore not signed off.

Verdicts
--------

``make signoff``, release 1.1's layout::

    OPEN  routing      5 of 6 items passed, 145 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN beaune_ptr (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS own-checks: all 10 checks

``make signoff``, the ECO layout::

    PASS  frozen       7 of 7 items passed, 170 s
            note: placement: frozen.except allows 382 changes
            note: clock_tree: frozen.except allows 16 changes
    OPEN  routing      5 of 6 items passed, 251 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_eco1 (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults
    PASS scan-chains: 20 chains, longest 486 flops (limit 500), one clock each, no chain ends on a synchronizer's first stage
    PASS equivalence: RTL to synthesis and synthesis to the final netlist, scan held off
    PASS own-checks: all 10 checks

Every other check of both sign-offs passed: lock, size, structure, design,
equiv, rtl, parasitics, electrical, slack, corners, crossings, placement,
grid, macros, lvs, drc, power, ir, clocks, constrained, exceptions, sdc,
bench, coverage, gatesim and mutants. The record checks compared each run's
19 main figures with those that run final_4 wrote to ``runs/signoff.csv``
and found each equal within 2%. Of the 99 figures of release 1.1's
configuration and the 104 of the ECO's, only the bench's simulation time
differs from run final_4.

The release bars::

    ERROR routing      5 of 6 items passed, 176 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    SIGNOFF FAIL beaune_ptr (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults
    ERROR routing      5 of 6 items passed, 228 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    SIGNOFF FAIL beaune_ptr_eco1 (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults

Under the release bars a row of the pending list does not hold an item
open, so the routing rules item counts as failed on each configuration. The
rows were left as they stand.

One figure of a note moved against run final_4. Sign-off's ``rtl`` check on
the ECO layout left 121 of 28,479 compare points to its 64 random runs of
20,000 cycles, which found no difference, where final_4 left 104, all of
them bits of the decoder's product registers. The release run left all 112
of those bits, and also ``data_collar_fail``, two bits of
``update_credit_value`` and six bits of ``update_token_value``. The release-bar run of the same configuration on
the same build left 104 again. The ``make signoff`` run shared the machine
with a CI run, and the proof has a time budget. The project's own equivalence check proved
the whole ECO netlist equal to the patched RTL in the same run.

Own checks
----------

Both layouts passed all ten:

================== ==================================================== ====================================================
check              release 1.1's layout                                 ECO layout
================== ==================================================== ====================================================
instances          36,878 placed (ceiling 74,000), 52.25%               37,097 placed (ceiling 74,000), 52.34%
vt-mix             SLVT 0.98% of 36,854 cells                           SLVT 1.77% of 37,073 cells
track-share        M6 74.16%, M7 72.13%                                 M6 74.16%, M7 72.13%
layers             nothing above M7, nothing on M8, M9, V7, V8          the same
clock-tree         func and shift within 350 and 80 ps at every corner  the same, 272.1 ps and 70.7 ps at SS (est.)
scan-chains        20 chains, longest 486 flops                         20 chains, longest 486 flops, chain 3 401, 18 385
scan-shift         every chain shifts after exactly its length          the same
four-state         every control output known after reset               the same
views              every view read back, 26 and 10 figures               the same, the hand-off set
equivalence        RTL to the final netlist, scan held off              patched RTL to the ECO netlist, scan held off
================== ==================================================== ====================================================

Release 1.2's own tests
-----------------------

The directed epoch bench, the refill proof and its failure on a wrong
threshold ran in CI on a fresh clone of the release commit with an empty
home folder (``ci: 14 of 14 steps passed``, 17 minutes), and on the build of
run final_4 (the bench record, release 1.2). The directed bench also passed
on the ECO's final netlist there.

Routing rules row
-----------------

The row was tried again with signoff 1.6d on both configurations and gave
the same stop on the seven-layer technology as in release 1.1, before any
wire is judged. It stays on its 'tool:' row in ``signoff/pending``, one for
each configuration, and the flow router's own rule check (0 violations) and
opens and shorts check (0 faults) on each final layout stand in.
