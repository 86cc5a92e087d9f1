Power grid derivation
=====================

The grid is sized for the 110 mW budget of the block with the text buffers at
full rate. Sign-off judges the drop at the typical corner (0.7 V), so each
rail may lose 2.5% of 0.7 V, 17.5 mV. The block then draws 157 mA over the
24,147 um2 core, 6.5 uA/um2 on average. We take the sheet resistances from the
kit's wire values (M1 1.27, M2 0.83, M5 0.46, M6 0.38 and M7 0.40 ohm a
square). These are estimates, and the sign-off drop analysis has not been run
on this grid yet.

Bumps and M7
------------

The die (198.72 x 125.01 um) lies under 15 VDD bumps (x = 10 to 170 um, y = 10
to 90 um) and 15 VSS bumps (x = 30 to 190 um, y = 30 to 110 um). Every M7
strap stands in a bump column of its net, so each one passes under the pads
of its column and takes a feed point there (``scripts/make_power_sources.tcl``
writes these points for sign-off). A 16 um pad holds ten straps of 0.544 um
at a 1.44 um step, which gives a column 0.074 ohm/um. Each bump serves about
40 x 40 um, 10.4 mA, half of it north and half south over 20 um, so the drop
along the column is about 0.074 x 5.2 mA x 20 um / 2 = 3.8 mV.

M6, M5 and the rails
--------------------

M6 straps of 0.544 um every 5.4 um for each net bring the current across the
20 um between a column of one net and the next. A strap takes a 5.4 um band
over 20 um, 0.70 mA, at 0.70 ohm/um, so 0.70 x 0.70 mA x 20 um / 2 = 4.9 mV.
M5 straps of 0.12 um every 5.4 um (every 2.16 um over the macros, down to
their M4 rails) span 5.4 um between M6 straps and drop 0.5 mV. The M1 and M2
rails span 2.7 um between M5 straps and drop 0.2 mV. With about 0.5 mV in the
vias the sum is about 10 mV, 1.4% of the supply, which leaves margin for the
macros, whose local density is four times the average.

================= =========== ============ ================= =========
layer             width (um)  pitch (um)   share of tracks   drop (mV)
================= =========== ============ ================= =========
M7 (bump columns) 0.544       1.44 in 16   see below         3.8
M6                0.544       5.4          see below         4.9
M5                0.12        5.4 (2.16)   signal layer      0.5
M1, M2 rails      0.018       row pitch    (rails)           0.2
================= =========== ============ ================= =========

By our estimate the straps would take 31% of the M6 and M7 tracks, but
``make check-floorplan``, which counts every track within the wide-wire
spacing of a strap, measures 34.4% (M6 27.0%, M7 39.1%) against the limit of
35%. The first grid had six M7 straps a pad at a 2.4 um step (24.8%); we
went to ten because of the north band below.

Weakness
--------

The VDD bumps stop at y = 90 um, so the north band (y = 98 to 125 um) is fed
from one side only, and the four text buffers stand there at full rate, about
30 mW. Their current runs up to 35 um along the VDD columns, which by the
estimate above costs 12 to 15 mV on top of the M6 drop. The VDD rail may
therefore miss 2.5% in the north band. The plan expects a bump of each rail
within 30 um of every edge, which holds for VSS (15 um at the north edge) but
not for VDD (35 um) with this die height. This is open until sign-off's drop
analysis runs.
