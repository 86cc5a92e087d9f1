Fourth whole sign-off, release 1.1's layout and the ECO layout of release 1.2
=============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 0741867 on the layouts
chosen for release 1.2: release 1.1's layout, rebuilt from its unchanged RTL
and flow, and the functional ECO of the 28-bit token epoch on it (the ECO
record, runs/eco1.rst). Both whole sign-offs ran on eight jobs, each
followed by the project's own checks on its layout, in 51 minutes
together, with the layouts already built in the same build folder.

Both verdicts are SIGNOFF OPEN, each with the router rule check as its only
open item, on its 'tool:' row. The design is therefore not signed off. All
ten of the project's own checks passed on each layout, among them the
read-back of each layout's views and the equivalence of each final netlist
with its RTL (the patched RTL for the ECO layout).

Release 1.1's layout::

    PASS  equiv        6 of 6 items passed, 133 s
    PASS  slack        36 of 36 items passed, 140 s
    OPEN  routing      5 of 6 items passed, 191 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  rtl          7 of 7 items passed, 467 s
    PASS  mutants      2 of 2 items passed, 751 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF OPEN beaune_ptr (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS scan-chains: 20 chains, longest 486 flops (limit 500), one clock each, no chain ends on a synchronizer's first stage
    PASS equivalence: RTL to synthesis and synthesis to the final netlist, scan held off
    PASS own-checks: all 10 checks

The ECO layout::

    PASS  equiv        6 of 6 items passed, 124 s
    PASS  slack        36 of 36 items passed, 138 s
    PASS  frozen       7 of 7 items passed, 146 s
            note: placement: frozen.except allows 382 changes
            note: clock_tree: frozen.except allows 16 changes
    OPEN  routing      5 of 6 items passed, 243 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  rtl          7 of 7 items passed, 580 s
    PASS  mutants      2 of 2 items passed, 758 s
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_eco1 (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record
    PASS scan-chains: 20 chains, longest 486 flops (limit 500), one clock each, no chain ends on a synchronizer's first stage
    PASS equivalence: RTL to synthesis and synthesis to the final netlist, scan held off
    PASS own-checks: all 10 checks

The run wrote the main figures of both configurations to
``runs/signoff.csv``, against which the release run's record checks compare.
The record check is not applicable in a run that records.

Release 1.1's layout gave every figure of run final_3 again: setup +66.6 ps
at SS, hold +9.7 ps at FF, 36,878 placed instances, 89.30 mW. The ECO
layout's figures, and how they compare with release 1.1, are in the ECO
record; they equal those of the ECO's preview sign-off there.

The ECO layout's own figures beyond sign-off's:

=========================================== ==================================
check                                       ECO layout
=========================================== ==================================
placed instances (own count), utilization   37,097, 52.34%
SLVT share                                  1.77% of 37,073 cells
M6 / M7 tracks left to signals              74.16% / 72.13%
core_clk insertion, skew (own, SS)          272.1 ps, 70.7 ps (est.)
chains                                      20, 364 to 486 flops, chain 3 401 and chain 18 385
views read-back, functional / shift models  within 5.5 ps / within 5.1 ps
=========================================== ==================================

The project's own release 1.2 tests, run on the same build:

::

    PASS eco1-epoch: every record as the release 1.2 rule gives, 30 cases
    PASS eco1-epoch-gates: every record as the release 1.2 rule gives, on build/eco1/6_final.v
    PASS eco1-epoch-mutant90: caught, 9 records differ from the rule; cases: configured in 2^24-2 order 4 later (session 30); across the wrap 3 (session 41); across 0x40000 (session 50); across 0x8000000 (session 51); bank 1 configured in 0xAFFFFFE order 3 later (session 180)
    FAIL eco1-epoch-1-1: 33 records differ from the rule; cases: idle 2^24+3 (session 20); idle 2^24 (session 21); idle 2^24+1 from 1 token shift 2 (session 24); idle 2^27+2 (session 26); idle 2^24+2 on bank 1 (session 150); shared address bank 0 idle 0xB000002 (session 5)
    PASS eco1-formal: refilled count proved by k-induction for every stored word with T <= B and every 28-bit epoch pair
    PASS eco1-formal-wrong-threshold: the proof fails with a counterexample on elapsed bits [27:25]

``eco1-epoch-1-1`` is the directed bench on release 1.1's unpatched RTL, and
its failure is the expected one: every case that differs is one in which 24
bits of epoch give a short bucket. The checks that the project wrote for
release 1.2 were each seen to fail once. The epoch bench failed on release
1.1's RTL, its synthesized and routed netlists and epoch bit 17 held at 1.
The refill proof failed on a wrong threshold. The equivalence of the ECO
netlist with the patched RTL failed on release 1.1's final netlist
(unmatched registers) and on a copy of the ECO netlist with one copied AND
gate turned into an OR, where it found the refilled count's register inputs
different and named that gate as the cell to mend.
