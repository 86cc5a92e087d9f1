Clock tree
==========

The tree of ``core_clk`` is built in two stages. ``make cts`` places a root
buffer by the pin at the south-west corner, a trunk on M6 and M7 to a centre
buffer at the centre of the register mass, and an H-tree level of four tap
buffers, and lets the tree builder make a leaf tree below each tap and below
each gated clock. All 56 clock gates are off the clock while it builds.
``make post-cts`` then sizes the four tap buffers so that their registers
arrive together, and joins the gates through a branch of their own: a gate
centre buffer beside the centre buffer drives the eight render queue gates
directly and one arm buffer for each quarter of the 48 macro gates. The
figures below are late arrivals at the slow corner with the 5% derate, over
every register and macro clock pin, as ``check_clock_tree`` in
``flow/beaune_ptr/clock.tcl`` measures them. The specification's limits are
350 ps and 80 ps.

What each try showed
--------------------

The first tree split the registers and the gates together into 16 taps and
hung the macro gates on the finished tree afterwards. The builder balanced
each net on its own, so the registers behind the render queue gates arrived
last:

::

    Clock core_clk
     162.76         network latency u_renderer.queue_read_pointer[1]$_DFFE_PP_/CLK
             431.25 network latency u_renderer.u_render_queue.g_entry[5].value[73]$_DFF_P_/CLK

The macro gates of the RTL are ``ICGx1_ASAP7_75t_R``, and a macro clock pin
loads its gate with 25 fF, so each gate alone took about 190 ps:

::

    u_sym[4].u_read_clock_gate.u_icg CLK 220.752960 GCLK 414.353790

Every gate is now sized up to ``ICGx4_ASAP7_75t_R`` in the structure script.
``ICGx8DC`` was tried on both kinds and came out 10 to 15 ps later, because
its larger input loads the branch that drives it.

With the gates parked on the pin net during the build, the port's slow edge
misled the builder, and a reload of the saved tree read the taps up to 50 ps
apart. The gates are now off the clock during the build. Estimates in the
builder's own session also come out up to 30 ps earlier than a fresh session
reads the same tree, so every later decision is taken in the post-tree stage
on the saved database.

Hanging each gate on the tree net nearest its aim, within 40 or 80 um, put 56
loads with long wires on the tap nets. The taps slowed from 273 ps to between
290 and 341 ps and resizing could not bring them back. The gate branch from
the trunk takes those loads off the register tree.

================================================ ========= ====== ========================
tree                                             insertion skew   note
================================================ ========= ====== ========================
16 taps, gates among the sinks                   431 ps    242 ps gated branches unbalanced
4 taps, gates on the nearest tree nets           335 ps    77 ps  taps 47 ps apart
4 symmetric taps, gates detached, hung nearby    380 ps    182 ps taps loaded by the gates
gate branch from the trunk, taps sized           326 ps    69 ps  earlier floorplan
same, current floorplan, after repair            306 ps    41 ps  placement estimate
same, routed and extracted (``6_final``)         269 ps    38 ps  macro pins 230 to 258 ps
================================================ ========= ====== ========================

The taps after sizing, from ``4_2_post_cts.log`` of the current floorplan:

::

    clock: clock_htree_0 BUFx12f_ASAP7_75t_L, median 274.7 ps against 272.8 ps
    clock: clock_gate_centre BUFx16f_ASAP7_75t_L, median 319.6 ps against 273.2 ps

Release 1.1: the macro branch
-----------------------------

Release 1.1 takes the 48 macro clock gates off the gate centre buffer. A macro
root buffer on the trunk, at the centre of the gates, drives eight arm
buffers, one for each group of six gates, and the branch is built in the
super-low Vt, gates included (``ICGx4_ASAP7_75t_SL``). Each arm is sized so
that its macro pins arrive 45 ps ahead of the registers' mean at the slow
corner. The gate centre buffer now drives the eight render queue gates only.
The hold buffer record gives the tries that led here.

From ``4_3_post_cts.log`` of run final_3 (commit 4f9de04)::

    clock: clock_macro_arm_0 BUFx10_ASAP7_75t_SL, median 227.4 ps against 234.3 ps
    clock: clock_macro_arm_5 BUFx8_ASAP7_75t_SL, median 236.0 ps against 234.3 ps
    clock: register mean 279.3 ps; 8 register clock gates joined, macro pins aimed 45 ps ahead
    clock: core_clk insertion 293.1 ps, skew 69.3 ps
    clock: core_clk macro pins from 223.8 to 236.9 ps

The eight arms lie between 227 and 236 ps against the aim of 234 ps. On
sign-off's extraction of the same layout:

=============================================== =========== ======== ============================
figure, slow corner                             release 1.0 final_3  note
=============================================== =========== ======== ============================
own clock check, insertion (no derates)         273.5 ps    272.1 ps every register and macro pin
own clock check, skew (no derates)              43.0 ps     70.7 ps  macro pins early on purpose
sign-off, mean at the port registers            234.3 ps    237.7 ps
sign-off, register skew                         17.1 ps     25.3 ps
macro clock pins' lead over the registers' mean -6.9 ps     29.6 ps  mean arrivals, with derates
=============================================== =========== ======== ============================

The lead is 19.5 ps at TT and 12.5 ps at FF. The skew of 70.7 ps leaves about
9 ps to the 80 ps limit, and it is the lead that takes it: the registers alone
stay within 25.3 ps. Run final_3's record gives the measurement.

Open points
-----------

The render queue registers stay about 45 ps behind the others at the
placement estimate, because even the largest gate centre buffer cannot bring
their gated trees earlier. They set the insertion delay. In release 1.0 the
macro pins came 10 to 40 ps ahead of the registers' mean at the placement
estimate, against an aim of 20 ps, because the arms came in a few sizes only,
and behind it at sign-off; release 1.1's branch above replaces that
structure.

The trunk's rule doubles the spacing, but its width is 160 nm, not double the
32 nm minimum: the kit's width table on M6 and M7 holds no 64 nm wire, and a
rule of 64 nm was written as a 32 nm taper over 165 um of the trunk. At
160 nm, 3 um near the pins remain a taper.

The project's clock check (``scripts/check_clock_tree.tcl``, derates taken
off for skew) reads 178.9 ps of insertion and 34.6 ps of skew at the slow
corner on the final layout. Sign-off's timer puts the mean register arrival
of the same layout at 240.9 ps, with a skew of 25.7 ps between registers, so
that check's insertion is below the mean it should bound and cannot be
right. The cause was not found. Sign-off's ``clocks`` check passed.
