Slew on a long net and the hold margin of the ECO
=================================================

The first whole sign-off run of the routed layout passed ``slack`` and
``clocks`` in both modes at every corner, but failed ``electrical`` on one net
at the slow corner:

::

    fail slew/func/SS: 12 pins over; worst rebuffer3802/A 0.3372 ns (at most 0.32)

    Net net20
     Wire capacitance: 30.85
     Driver pins
      rebuffer20/Y output (BUFx2_ASAP7_75t_L) (161, 17)
     Load pins
      rebuffer3801/A ... 14 loads between (102, 32) and (169, 53)

A 2x buffer drives about 150 um of M2 and M3 to 14 loads. The flow's timer
read 112 ps at the same pin, and an OpenROAD session with the kit's
extraction rules found no slew violation at all. Sign-off extracts with the
kit's own wire resistance (4.5 kOhm over the segments of this net), which
the other two do not use.

Fix
---

The post-tree stage now runs ``repair_design -max_wire_length 100`` before
timing repair, so no net runs more than 100 um unbuffered. It resized 25
cells and inserted 26 buffers. The routed layout then passed sign-off's
``electrical``, ``slack`` and ``clocks`` (run with ``--only`` on the layout
of the scratch build, not on the committed build folder).

=================================== =================== ===================
figure                              before              after
=================================== =================== ===================
slew violations at SS (sign-off)    12 pins on net20    0
setup WNS func SS (sign-off)        +72.4 ps            +57.4 ps
hold WNS func FF (sign-off)         +3.6 ps             +3.4 ps
setup WNS shift SS (sign-off)       +702.4 ps           +711.9 ps
core_clk mean arrival, skew         235.7 ps, 18.0 ps   245.1 ps, 29.1 ps
placed cells (flow)                 41,116              41,463
=================================== =================== ===================

The two layouts also differ in the placement that they started from, which
was rebuilt in between, so the timing columns are not a measure of the fix
alone.

Hold margin of the ECO
----------------------

Sign-off read hold at FF 6 ps below the ECO stage's own figure (3.4 against
9.2 ps). Raising the ECO's hold margin from 3 to 10 ps inserted 1,053 hold
buffers, and to 5 ps still 363, for 1.4 ps at the worst end. The margin
stays at 3 ps, and hold at FF passes sign-off by 3.4 ps, which is thin.
