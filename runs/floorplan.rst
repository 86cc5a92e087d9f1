Floorplan from the first synthesis
==================================

We sized the outline from the first synthesis of the full RTL with four
converters (``make synth``, slow corner, LVT and SLVT, register names kept).
That run gave 31,860 cells, 8,170 of them flops, and an area of 11,419 um2,
of which the 24 macros are 6,605 um2 at their Liberty area.

========================================= =============
figure                                    value
========================================= =============
standard cells (Liberty area)             4,814 um2
macros (LEF area, 24 x 8.36 x 33.6 um)    6,742 um2
core at 48%                               24,147 um2
core, 1.6:1, on the site and row grid     196.56 x 122.85 um (3,640 sites, 455 rows)
die, with a 1.08 um margin for the pins   198.72 x 125.01 um
========================================= =============

The check in ``scripts/check_floorplan.tcl`` reads this back as 47.9% of the
core (the macros at their LEF area).

Macro arrangement
-----------------

The twenty check macros cover 167 um of macro width. In one row the ten
channels would get about 3 um each out of the 196.56 um core, which holds
neither the pins of two macros nor their D-stage registers. We therefore
stand the pairs in two staggered rows. An upper pair sits over the gap between
two lower pairs, and that gap is as wide as a channel, so its nets run straight
down to the risk logic beside the backs of the lower macros. Each north-south
column then carries the nets of exactly one pair, and no macro's nets cross
another macro. Eleven macro widths and ten channels fill the core less a
20 um strip on the west for the feed FIFO and parser and 2 um on the east,
which leaves channels of 8.21 um.

The text buffers first stood as two face-to-face pairs at the north edge.
Global route showed the outer macro of each pair reaching the egress logic
over its partner on M6, so every text buffer now faces the egress pins, with
a double channel beside the outer one (see the global route record).

West to east the pairs are the symbol tables (written by the parser from the
west), credit and tokens over the middle of the loop, and position headroom.
The lower row starts 18.9 um above the core edge, which leaves the south band
to the decoder and risk check under the order and record pins. The text
buffers stand at the north edge, two on each side of the egress pins, and
the renderer takes the band between them and the macro rows.

Results of the first placement
------------------------------

``make check-floorplan`` on the first stitched placement (``3_2_stitch.def``,
before the grid and text buffer changes):

::

    PASS utilization: 47.9% of the core at synthesis (target 48%)
    PASS placed_utilization: 52.2% with taps, 33918 cells besides taps and macros
    PASS macro_pairs: 12 face-to-face pairs, channels 8.21 to 8.21 um
    PASS keepouts: no cell within 0.54 um of a macro
    PASS pin_sides: 738 pins on their edges
    PASS scan_chains: 20 chains, 8170 flops, 406 to 422 a chain (at most 500)
    PASS strap_share: straps take 24.8% of the M6 and M7 tracks (M6 27.0%, M7 23.4%, limit 35%)

The check was seen to fail on a bad input. A copy of the stitched DEF with
``u_sym[0]`` turned from MY to R0 (``FN`` to ``N`` in its COMPONENTS line) gave

::

    FAIL macro_pairs: u_sym 0/1 do not face each other
    check_floorplan: 1 failed

and exit code 1. Its first real run also failed, on the grid: the M7 straps
stood half a strap width west of the bump columns, because the grid
generator counts a stripe's offset to its centre. The grid script was fixed
and the check passed.

::

    FAIL bump_straps: VDD M7 straps at {3.712 6.144 8.512 ..}, want {3.984 6.416 8.784 ..}
