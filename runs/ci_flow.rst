CI flow through placement
=========================

``make ci-flow`` runs synthesis, the floorplan with macros, pins and taps, the
grid, the scan swap, global placement and stitching, each of which stops on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply. It then runs the equivalence check of the
stitched netlist against the RTL, sign-off's early checks on the stitched
DEF, and the floorplan check.

============================ ============ ====================================
step                         wall time    result
============================ ============ ====================================
synthesis                    6 s          31,860 cells, 8,170 flops
floorplan, grid, scan swap   4 s          24 legal macros, grid whole
global placement             7 s          core slack +62 ps (ideal clocks)
stitching                    3 s          20 chains, 406 to 424 flops
early sign-off               81 s         SIGNOFF PARTIAL, 5 checks passed
floorplan check              60 s         16 of 16 passed
equivalence                  14 to 20 min no answer (see below)
============================ ============ ====================================

Without the equivalence check the flow takes under three minutes.

Scan
----

The swap turned every DFFHQN flop into its SDFH twin of the same drive and Vt
(8,170 at the last run). Stitching found 1,265 feed and 6,905 core scan flops,
so the feed clock needs at least 3 chains and the core clock at least 14, 17
chains in all. With the 20 chains of the RTL's configuration there are 3 feed
chains (``scan_in[0..2]``, west edge) and 17 core chains. The 14 synchronizers
(ten Gray pointer bits and four reset synchronizers) each stay whole, with
the first stage followed by its own second stage, and no chain ends on a
first stage. The scan enable tree has two levels of BUFx4 at 24 loads each
under a BUFx12f at the port.

Checks seen to fail
-------------------

Each of the flow's own checks has failed once on a real input:

- The unconstrained-endpoint check stopped the first placement on the open
  scan inputs (8,181 ``SI`` pins), which are now left out only before
  stitching and counted against the check's total.
- The supply check stopped the first grid on a one-row sliver between the
  check rows and the text buffers (``Check connectivity failed on VDD``).
  Row pieces under 1.08 um tall are now dropped.
- The floorplan check failed on the M7 straps (offset by half a strap) and on
  a DEF with ``u_sym[0]`` turned to R0, as its record in ``floorplan.rst`` shows.

Equivalence
-----------

The check has not passed. Four runs, all with both clocks listed,
``control_rule: off`` and ``scan_en`` and ``test_mode`` held at 0:

=========================================== ========= ================================================
job                                         time      verdict
=========================================== ========= ================================================
RTL against stitched netlist, no reset      10 min    INCONCLUSIVE (exit 2), no relation between the registers
same, both reset pins low for 8 cycles      20 min    INCONCLUSIVE (exit 2), budget used up at 1,193 s
same, unreset registers free after reset    17 min    INCONCLUSIVE (exit 2), budget used up at 1,023 s
RTL against the synthesized netlist         14 min    INCONCLUSIVE (exit 2), budget used up at 822 s
=========================================== ========= ================================================

A fifth run, RTL against a synthesized netlist that was older than a change
to ``rtl/egress_output.v``, ended NOT-EQUIVALENT on ``tx_tlast`` within two
minutes, so the job does find real differences. Every inconclusive run named
128 undecided points on one reference register (``_7004_``) and 26
reference registers without a partner (``_7045_[16]`` and on). We first took
these for arrays without register names. The equivalence record shows the
real cause: ``_7004_`` is the ack queue's head register, loaded from a read
that could pass the end of a five-row array and so held an unknown value in
the reference, and ``_7045_`` holds digits of the symbol converter that
nothing reads. With the head read made defined, ``make equivalence`` proves
both steps (RTL to synthesis, then synthesis to the stitched netlist) in
about 10 s.

Early sign-off
--------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 6 s
    PASS  constrained  19 of 19 items passed, 80 s
    PASS  exceptions   3 of 3 items passed, 80 s
    PASS  sdc          23 of 23 items passed, 81 s
    figures: timed_endpoints=38271 exceptions=14 excepted_endpoints=370 max_delays_ns=1
    SIGNOFF PARTIAL beaune_ptr (not signed off): 5 passed

It notes that ``design.json`` lists ``constraints/shift.sdc`` under
``flow.sdc`` beside the functional file, while the main mode reads only
``constraints/func.sdc``.
