Fifth whole sign-off: release 1.1's layout, release 1.2's ECO layout and the 1.1 GHz grade
==========================================================================================

Run final_5 is ``make signoff SIGNOFF_FLAGS=--record`` on the layouts chosen
for release 1.3: release 1.1's layout, the functional ECO of release 1.2 on
it, and the 1.1 GHz speed grade (the grade's run record,
runs/speed_1100mhz.rst). It ran in two parts, because its first pass found
a fault in the grade's layout:

- At commit e904455, ``make signoff SIGNOFF_FLAGS=--record`` signed off
  release 1.1's layout and the ECO layout, each with the project's own
  checks, and then started on the grade (attempt 2 of its record), whose
  ``frozen`` check failed on two of its four items, pins and pin order. The
  run was stopped there, before the grade's own checks.
- At commit 345b094, which copies release 1.1's signal pins into the grade's
  floorplan, the grade was laid out again (attempt 3) and ``make
  grade-signoff grade-checks SIGNOFF_FLAGS=--record`` signed it off with the
  project's own checks, in 26 minutes. The commit changes nothing that
  release 1.1's layout or the ECO is built from: their final DEFs are the
  same, so their part of the first pass stands.

Each sign-off ran on eight jobs. All three verdicts are SIGNOFF OPEN, each
with the router rule check as its only open item, on its 'tool:' row, so
the design is not signed off. All ten of the project's own checks passed on
each layout.

Release 1.1's layout (commit e904455)::

    PASS  slack        36 of 36 items passed
    OPEN  routing      5 of 6 items passed, 153 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF OPEN beaune_ptr (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS own-checks: all 10 checks

The ECO layout (commit e904455)::

    PASS  frozen       7 of 7 items passed, 134 s
    OPEN  routing      5 of 6 items passed, 372 s
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_eco1 (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record
    PASS own-checks: all 10 checks

The 1.1 GHz grade, attempt 2 (commit e904455, stopped)::

    FAIL  frozen       2 of 4 items passed, 175 s
    OPEN  routing      5 of 6 items passed, 242 s

The 1.1 GHz grade, attempt 3 (commit 345b094)::

    PASS  electrical   13 of 13 items passed, 147 s
    PASS  frozen       4 of 4 items passed, 148 s
    PASS  slack        36 of 36 items passed, 148 s
    OPEN  routing      5 of 6 items passed, 247 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  power        4 of 4 items passed, 723 s
    PASS  mutants      2 of 2 items passed, 827 s
    PASS  goals        13 of 13 items passed, 0 s
    figures: ... power_mw=95.556 period_ns=0.909 setup_slack_ns=0.040953 hold_slack_ns=0.006743 ... max_delays_ns=0.9 ...
    SIGNOFF OPEN beaune_ptr_1100mhz (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record
    PASS vt-mix: SLVT is 1.92 % of 37349 cells (limit 35 %)
    PASS clock-tree func: insertion and skew within 350 and 80 ps at every corner
    PASS scan-chains: 20 chains, longest 496 flops (limit 500), one clock each, no chain ends on a synchronizer's first stage
    PASS equivalence: RTL to synthesis and synthesis to the final netlist, scan held off
    PASS own-checks: all 10 checks

Release 1.1's layout and the ECO layout gave every figure of run final_4
again, and their records in ``runs/signoff.csv`` did not change. The run
wrote the grade's 19 main figures there, against which the release run's
record check compares. The record check is not applicable in a run that
records.

The grade's figures, and how they compare with the 1.0 GHz grade, are in
its run record. In short: setup +41.0 ps at SS (+594.7 ps in shift), hold
+6.7 ps at FF, 37,373 placed instances, SLVT 1.92%, 95.56 mW at TT (17.54 mW
without the macros), a static drop of 2.07% on VDD, 263.5 ps of insertion
and 60.6 ps of skew at SS over every register and macro clock pin. Its
frozen check compares the grade's DEF with the ECO layout's final DEF and
finds the outline, ports, pins and pin order equal.

The grade's layout picture is ``runs/beaune_ptr_1100mhz_final.png``, made
from this run's layout by ``make grade-picture``.
