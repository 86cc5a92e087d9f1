Power grid derivation
=====================

The grid is sized for the 110 mW budget of the block with the text buffers at
full rate. Sign-off judges the drop at the typical corner (0.7 V), so each
rail may lose 2.5% of 0.7 V, 17.5 mV. The block then draws 157 mA over the
24,147 um2 core, 6.5 uA/um2 on average. We take the sheet resistances from the
kit's wire values (M1 1.27, M2 0.83, M5 0.46, M6 0.38 and M7 0.40 ohm a
square). The derivation below is a hand estimate. Sign-off's drop analysis,
whose figures are at the end, rests on the macro's typical view and the
2 mW assumed a macro, so its figures are estimates too.

Bumps and M7
------------

The die (198.72 x 125.01 um) lies under 15 VDD bumps (x = 10 to 170 um, y = 10
to 90 um) and 15 VSS bumps (x = 30 to 190 um, y = 30 to 110 um). Every M7
strap stands in a bump column of its net, so each one passes under the pads
of its column and takes a feed point there (``scripts/make_power_sources.tcl``
writes these points for sign-off). A 16 um pad holds eight straps of 0.544 um
at a 1.44 um step, which gives a column 0.092 ohm/um. Each bump serves about
40 x 40 um, 10.4 mA, half of it north and half south over 20 um, so the drop
along the column is about 0.092 x 5.2 mA x 20 um / 2 = 4.8 mV.

M6, M5 and the rails
--------------------

M6 straps of 0.544 um every 5.4 um for each net bring the current across the
20 um between a column of one net and the next. A strap takes a 5.4 um band
over 20 um, 0.70 mA, at 0.70 ohm/um, so 0.70 x 0.70 mA x 20 um / 2 = 4.9 mV.
M5 straps of 0.12 um every 5.4 um (every 2.16 um over the macros, down to
their M4 rails) span 5.4 um between M6 straps and drop 0.5 mV. The M1 and M2
rails span 2.7 um between M5 straps and drop 0.2 mV. With about 0.5 mV in the
vias the sum is about 11 mV, 1.6% of the supply, which leaves margin for the
macros, whose local density is four times the average.

================= =========== ============ ================= =========
layer             width (um)  pitch (um)   share of tracks   drop (mV)
================= =========== ============ ================= =========
M7 (bump columns) 0.544       1.44 in 16   see below         4.8
M6                0.544       5.4          see below         4.9
M5                0.12        5.4 (2.16)   signal layer      0.5
M1, M2 rails      0.018       row pitch    (rails)           0.2
================= =========== ============ ================= =========

The first grid had six M7 straps a pad at a 2.4 um step (24.8% of the M6
and M7 tracks), and we went to ten straps a pad for the north band below. Run
final_1 then measured 65.16% of the M7 tracks left to signals against the
specification's 65%, with 1.70% of static drop against 2.5%. That pass of
0.16 points would fail at the first ECO that adds a strap, so the grid now
has eight straps a pad (see the rework below).

Weakness
--------

The VDD bumps stop at y = 90 um inside the die, so the north band (y = 98 to
125 um) would be fed from one side only, and the four text buffers stand there
at full rate, about 30 mW. The VDD pads at y = 130 um hang 3 um over the north
edge and still cover the ends of the straps below them, so those strap ends
take feed points too. Without them, an earlier run read 2.37% of drop. This
rests on the chip placing those pads, which the integration notes state.

Rework for track-share margin
-----------------------------

The straps a column set both figures. A strap of 0.544 um with its
wide-wire spacing on each side takes about 0.69 um of M7 tracks, and ten of
each net's columns cross the die, so each strap a column costs about 3.5
points of M7 share. From the estimate above, each strap removed adds about
0.5 mV to the column's drop. Eight straps a column should leave about 72% of
M7 to signals and add about 1 mV, and seven about 76% for 2 mV. We took
eight, which leaves both figures a margin of about two points (the share over
70%, the drop under 2.2%), and kept the width and step, whose V6 arrays are
clean at sign-off. The M6 straps are unchanged. Every strap still lies under
the 16 um pads of its column and keeps its feed points, 280 in all (350
before).

Both layouts were built by the same flow to GDS, the eight-strap one at the
commit of this record and the ten-strap one at commit 1a263c0. Sign-off's
``layout``, ``power`` and ``ir`` groups ran on the eight-strap layout
(``signoff run --only layout,power,ir``), and the ten-strap figures are from
run final_1.

=============================== =================== ====================
figure                          ten straps          eight straps
=============================== =================== ====================
M7 straps a bump column         10                  8
M7 feed points                  350                 280
M6 tracks left to signals       74.12%              74.16%
M7 tracks left to signals       65.16%              72.13%
static drop VDD (estimate)      1.56% (11.0 mV)     1.71% (12.0 mV)
static drop VSS (estimate)      1.70% (11.9 mV)     1.83% (12.8 mV)
global route overflow           0                   0
setup, global route             +35.3 ps            +38.5 ps
hold, global route              +7.5 ps             +6.8 ps
setup func SS, final layout     +44.2 ps            +46.4 ps
hold FF, final layout           +9.3 ps             +8.2 ps
placed instances                41,245              41,201
=============================== =================== ====================

The timing figures are the flow's own on extracted wires, not sign-off's.
Sign-off's figures of the eight-strap layout are in the record of run
final_2. The two layouts
differ in timing by a few picoseconds either way, as repair and routing
follow a changed grid, and the freed M7 tracks raise no congestion.
