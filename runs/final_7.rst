Seventh whole sign-off: the five layouts of release 1.5
=======================================================

Run final_7 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 0773fbd on
the layouts chosen for release 1.5: release 1.1's layout, the functional
ECO of release 1.2 on it, the 1.1 GHz speed grade, the compact derivative,
and release 1.5's metal-only ECO on release 1.2's layout (runs/eco2.rst).
It ran on the working build and took 95 minutes. The grade's layout was
built again from its floorplan on the way, because a comment in its
settings had changed since the build folder's copy (release 1.4 changed
that comment after run final_6). Release 1.1's, release 1.2's, the grade's
and the derivative's final DEFs came out with the same sha256 as release
1.4's.

Each sign-off ran on eight jobs. All five verdicts are SIGNOFF OPEN, each
with the router rule check as its only open item, on its 'tool:' row, so
the design is not signed off. All ten of the project's own checks passed on
each layout, and release 1.5's directed epoch bench passed on its RTL and
final netlist and failed as it must on release 1.2's final netlist.

Release 1.1's layout::

    PASS  slack        36 of 36 items passed, 105 s
    OPEN  routing      5 of 6 items passed, 391 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF OPEN beaune_ptr (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS own-checks: all 10 checks

Release 1.2's ECO layout::

    PASS  slack        36 of 36 items passed, 120 s
    PASS  frozen       7 of 7 items passed, 126 s
    OPEN  routing      5 of 6 items passed, 172 s
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_eco1 (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record
    PASS own-checks: all 10 checks

The 1.1 GHz grade::

    PASS  frozen       4 of 4 items passed, 87 s
    PASS  slack        36 of 36 items passed, 106 s
    OPEN  routing      5 of 6 items passed, 146 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_1100mhz (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record
    PASS own-checks: all 10 checks

The compact derivative::

    PASS  frozen       2 of 2 items passed, 78 s
    PASS  slack        36 of 36 items passed, 102 s
    OPEN  routing      5 of 6 items passed, 129 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF OPEN beaune_ptr_compact (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record
    PASS own-checks: all 10 checks

Release 1.5's layout::

    PASS  equiv        6 of 6 items passed, 106 s
    PASS  slack        36 of 36 items passed, 110 s
    PASS  frozen       5 of 5 items passed, 122 s
    OPEN  routing      5 of 6 items passed, 171 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  rtl          7 of 7 items passed, 543 s
    PASS  mutants      2 of 2 items passed, 638 s
    PASS  ir           2 of 2 items passed, 676 s
    PASS  goals        19 of 19 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=24842 core_area_um2=24147 cell_area_um2=5896.6 wire_length_um=2.784e+05 power_mw=89.481 period_ns=1 setup_slack_ns=0.076154 hold_slack_ns=0.009641 ...
    SIGNOFF OPEN beaune_ptr_eco2 (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record
    PASS instances: 37097 placed instances (ceiling 74000), utilization 52.34 %
    PASS vt-mix: SLVT is 1.77 % of 37073 cells (limit 35 %)
    PASS scan-chains: 20 chains, longest 486 flops (limit 500), one clock each, no chain ends on a synchronizer's first stage
    PASS equivalence: RTL to synthesis and synthesis to the final netlist, scan held off
    PASS own-checks: all 10 checks
    PASS eco2-epoch: every record as the release 1.5 rule gives, 33 cases
    PASS eco2-epoch-gates: every record as the release 1.5 rule gives, on build/eco2/6_final.v
    PASS eco2-epoch-gates-1-2: build/eco1/6_final.v fails the release 1.5 rule, 16 records differ from the rule; cases: no hand-over after 4 cycles (session 61); credit rejects across the wrap (session 70); halt rejects across the wrap on bank 1 (session 200)

The first four layouts gave every figure of run final_6 again, and their
records in ``runs/signoff.csv`` did not change. The run wrote release 1.5's
19 main figures there, against which the release run's record check will
compare; the record check is not applicable in a run that records.

Release 1.5's frozen check compares its DEF with release 1.2's final DEF
and finds the base layers (cells, places and fill), the clock tree, ports,
pins and outline unchanged. Its goals read 0 cells added, removed, resized
and moved, and 2 nets rerouted (goal 2 to 20). Against release 1.2's
sign-off, its figures differ only where the two nets and the new rule act:

=================================== ================= =================
figure                              release 1.2       release 1.5
=================================== ================= =================
setup at SS, hold at FF             +76.2, +9.6 ps    +76.2, +9.6 ps
power at TT on the bench workload   89.33 mW          89.48 mW
macro power                         72.93 mW          73.07 mW
static drop, VDD                    1.87%             1.89%
wire length                         278,393 um        278,401 um
vias                                381,020           381,014
nets rerouted                       1,326 (its ECO)   2
=================================== ================= =================

The macro power rises because the bench's rejected orders now write the
token macros. Sign-off's ``rtl`` check left 104 of 28,479 compare points to
random cycles, the decoder's multiplier bits, as on release 1.2's layout;
the project's equivalence check proves them. Sign-off's mutants drew none
on the token write enable; the three survivors of the first draw and
mutant 90 of the control draw are release 1.2's.

Release 1.5's hand-off views read back within 5.4 ps of the routed block at
every corner in the functional models and within 5.1 ps in the shift
models (release 1.2's: 5.5 and 5.1 ps).

This run did not include the release bars (``signoff run --release``) or a
build from a fresh clone. The release run made both (runs/release_1_5.rst).
