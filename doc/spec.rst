Beaune-PTR specification
========================

Beaune-PTR sits between the host order queue and the TCP offload engine of the
trading gateway chip. It takes binary orders and in-band configuration at one
message a core cycle, checks every order against the symbol's price collar,
the position headroom of its slot, the account's credit and the session's
token bucket, and answers every message with a 64-bit record. Accepted orders
leave as tag=value text. A market-data parser on its own clock keeps each
symbol's reference price, collar band and feed halt current.

The block is one flat level, ``beaune_ptr``, on ASAP7 with the metal stack cut
at M7. What is seen at the ports is in the Beaune-PTR interface document, which
this specification does not repeat.

Clocks and modes
----------------

=========== ============ ============== =============== ========================
clock       port         period (func)  period (shift)  uncertainty setup / hold
=========== ============ ============== =============== ========================
core        ``core_clk`` 1.000 ns       10 ns           30 ps / 8 ps
feed        ``feed_clk`` 2.560 ns       10 ns           80 ps / 8 ps
=========== ============ ============== =============== ========================

The two clocks are asynchronous. The feed clock runs only the market-data pin
register and the write side of the crossing FIFO. The parser and everything
after it run on the core clock.

The constraints have two modes. In ``func``, ``test_mode`` and ``scan_en`` are
held at 0. In ``shift`` both are 1 and both clocks run at 10 ns. Scan is full
scan with clock gating: ``test_mode`` takes the reset pins past their
synchronizers and holds every clock gate open through its test pin, and
``scan_en`` selects the scan path of every flop. A chain holds at most 500
flops and never mixes clocks, so no lockup latches are needed. Feed chains run
on ``feed_clk`` and have their ports on the west edge. Core chains run on
``core_clk`` with their ports on the south edge.

Resets
------

Each reset pin is sampled by a two-flop synchronizer in every domain that it
clears, on both edges of the reset, and a third flop follows the
synchronizer. The second stage clears the handshake output flops of the ports
behind it, and the third stage resets the logic one edge later. A handshake
output therefore falls on its own clock, and the logic behind it is never in
reset while the output is still high. The design has no asynchronous clear,
so every functional flop is a scan flop.

============== ================================================================== ===========================================================
reset          domains and logic cleared                                          handshake outputs
============== ================================================================== ===========================================================
``core_rst_n`` core logic, feed pin register, both sides of the FIFO, the parser  ``ord_tready``, ``ack_valid``, ``tx_tvalid``, ``md_tready``
``feed_rst_n`` feed pin register, both sides of the FIFO, parser                  ``md_tready``
============== ================================================================== ===========================================================

The minimum low time of either pin is 64 ns. It covers four edges of the
slower feed clock (10.2 ns) for the synchronizer and the port clear, the
overlap in which both sides of the FIFO are in reset with their synchronized
pointer copies at zero (three edges of each clock, 7.7 ns on the feed side),
and leaves a margin of more than three times (64 ns against 17.9 ns). After a
core reset the tables are initialized in 128 cycles, and ``ord_tready`` rises
within 160 core cycles of the pin's release.

Units
-----

==================== ============================================================================================================
module               function
==================== ============================================================================================================
``feed_fifo``        feed pin register, 16 x 73-bit crossing FIFO with Gray pointers, discard up to the next ``md_tlast`` after a reset
``md_parser``        message framing and checks, symbol-state write requests, dropped and applied counts
``ord_decoder``      order pin register, message decode, range checks, 32 x 32 notional in two stages
``risk_check``       table reads, the one-cycle update loop with forwarding, decision, initialization, symbol write port
``cfg_unit``         configuration messages into table writes on the risk pipeline, and their records
``renderer``         render queue, CONVERTERS decimal converters, byte compaction, egress buffer and stream
``sram_1r1w_128x64`` wrapper of the kit macro ``fakeregfile_128x64``
``clock_gate``       wrapper of the kit's integrated clock gate
``sync_2ff``         two-flop synchronizer, used for every crossing
==================== ============================================================================================================

The kit ships no usable model of the macro, so the project has its own,
written from the macro's Liberty and LEF pins. A read of an address written at
the same edge returns the old word in that model. The design never uses that
word.

Risk pipeline
-------------

The pipeline takes one message a core cycle and never stalls. Edge 0 is the
edge at which ``ord_tvalid`` and ``ord_tready`` are both high.

===== ===== ==========================================================================================
edge  stage work
===== ===== ==========================================================================================
0     I     beat registered at the south pins
1     A     fields decoded and range-checked, bank selects and read addresses sampled by the macros, first multiplier stage
2     D     read data registered behind the bank mux, token refill ahead of that register, notional registered, forwarding selects registered one-hot
3     U     compare, subtract, select and forward on 64 bits, decision registered
4     W     the macros sample the write from the U register, the record enters the ack queue
===== ===== ==========================================================================================

U is a one-cycle loop by design. A message reads at edge n + 1 and writes at
n + 4, so the three messages after it read before its write lands, the third
on the write edge itself. U therefore chooses among the registered read data
and three result registers (the U register and two history registers), taking
the youngest match. The slot compares are made in D, so U sees a one-hot
select. An order is accepted only if every check passes, and a rejected order
writes nothing, except in release 1.5, where every decoded order writes its
token bucket (Stored bucket on every order). A buy uses long headroom and a sell short headroom. An
accepted order also takes its notional from the account's credit and one token
from its session's bucket.

The token refill is a shift and an add on the raw read data ahead of the D
register, so U sees a refilled bucket. From release 1.2 the epoch counter and
each entry's last epoch have 28 bits, the high four in the entry's bits 39 to
36, and an elapsed count of 2^24 epochs or more gives the full burst. A bucket forwarded from an older
message is at most one epoch behind, because the epoch advances every 256
cycles and forwarding spans three, and U adds one refill step in that case.
Configuration writes go down the same pipeline and replace the value in U, so
they are ordered with the orders around them.

The symbol entry is the exception to whole-word forwarding, because two
sources write it. The parser writes the price, band and feed halt, and
configuration writes only the configuration halt, each through the macro's
write mask. The result registers carry only the configuration halt. A parser
write at the edge at which an order reads the same symbol is registered beside
the read and replaces the parser's fields of the read data in D.

The record of a message is taken from ``ack_data`` at edge 7 or earlier while
``ack_ready`` allows it, which leaves three edges after W for the ack queue
and the output stage. ``ord_tready`` is a register. It is high only while the
ack queue and the render queue have room for every message that could be in
flight, so neither queue can overflow and the pipeline needs no stall.

Renderer
--------

Accepted orders enter an eight-entry render queue. Each of the CONVERTERS
converters takes one 32-bit field every two cycles and returns its decimal
digits with leading zeros dropped. An order has four converted fields (order
ID, symbol, quantity and price), so four converters give one order every two
cycles and two give one every four. Three would still need two rounds an
order, so only 2 and 4 are built. Fixed tags, separators and the one-character
side go around the digits. A byte compaction network packs the fields into
contiguous text of at most 60 bytes, cut into 32-byte beats and written into
the egress buffer. The egress buffer is the four text macros read as one 128 x
256 FIFO, with the beat's byte count and last flag in a flop side array. When
``tx_tready`` holds the buffer full, rendering stops, the render queue fills
and ``ord_tready`` falls.

Feed path
---------

``md_*`` is registered at the west pins on ``feed_clk`` and written into the
FIFO. The core side drains a word every cycle that the parser is free, 2.56
times the fill rate, so the FIFO fills only while the parser waits for the
symbol write port. Configuration takes that port first, and after every
symbol halt message ``ord_tready`` is low for one edge, so the parser gets the
port at least every other cycle against at most one write a two-word message.

Memories
--------

All 24 macros are ``fakeregfile_128x64``: 1R1W, 128 x 64, 8.36 x 33.6 um, every
signal pin on the west edge on M4, and separate read and write clocks. The macro's Liberty charges 1.345 pJ at
every clock edge whatever its enables say, so the wrapper puts a clock gate in
front of each macro clock, opened by the read or write enable, and an idle
macro draws no clock power. Both clocks come from ``core_clk``.

============ ================= ============= ============= =========================
table        instances         entries       read by       written by
============ ================= ============= ============= =========================
symbol state ``u_sym[0..7]``   1,024 symbols risk check    parser, configuration
position     ``u_pos[0..7]``   1,024 slots   risk check    risk check, configuration
credit       ``u_cred[0..1]``  256 accounts  risk check    risk check, configuration
token bucket ``u_tok[0..1]``   256 sessions  risk check    risk check, configuration
egress text  ``u_txbuf[0..3]`` 128 beats     egress stream renderer
============ ================= ============= ============= =========================

An index selects its macro with its top bits and the address with its low
seven bits (symbol 700 is ``u_sym[5]``, address 60). The Liberty is a typical
view only, with 218 ps from clock to output and 50 ps setup and hold on every
input at every corner, so timing takes 10% of derate on the macros. Every
slow- and fast-corner figure of a path into or out of a macro, the hold at the
macro inputs and the macro power rest on that one view and are estimates.
Sign-off adds an assumed 2 mW for each macro to the power that the Liberty
states.

Interfaces and budgets
----------------------

Port budgets count from the mean clock arrival at the registers. Every data
and valid input is registered next to its pin, and every output comes from a
flop next to its pin. The two ready inputs are the exception: a registered
ready would tell the source one edge late whether a beat left, so it could
send only every other cycle. ``ack_ready`` and ``tx_tready`` drive the load
enables of their two-entry output stages directly.

============================= ===== ===== ========== ======== ============================
ports                         clock edge  outside    inside   notes
============================= ===== ===== ========== ======== ============================
``ord_tdata``, ``ord_tvalid`` core  south 400 ps in  600 ps   pin register
``ord_tready``                core  south 450 ps out 550 ps   flop
``ack_ready``                 core  south 400 ps in  600 ps   output stage load enable
``ack_data``, ``ack_valid``   core  south 450 ps out 550 ps   flop
``md_*`` inputs               feed  west  1,100 ps   1,460 ps pin register
``md_tready``                 feed  west  1,100 ps   1,460 ps flop
``tx_tready``                 core  north 550 ps in  450 ps   output stage load enable
``tx_*`` outputs              core  north 550 ps out 450 ps   flop
test ports (shift)            both  south 2 ns       8 ns     feed chains on the west edge
============================= ===== ===== ========== ======== ============================

Crossings between the clocks and from the reset pins are bounded at 1.0 ns by
``set_max_delay`` from the launching register or pin, without clock latency,
and have no hold check.

Timing budget of the loop
-------------------------

At the slow corner one cycle leaves 1,000 ps less 30 ps of uncertainty and the
5% derate on the path, about 925 ps. The U loop (a 64-bit compare and
subtract, the four-way accept and its fan-out to every select and write
enable, the forward mux) is estimated at 500 to 600 ps in LVT cells. The read
path into D is the macro's 218 ps with the 10% derate, the 8:1 bank mux, the
token refill and the wire, and the macro's clock joins the tree early to help
it. Its slow-corner slack is an estimate, since the macro's delay comes from
the typical view. Cells are mostly LVT, with SLVT only where a path needs it, at most 35% of
the cells.

Size and converter count
------------------------

The planned size is about 37,000 placed instances with four converters,
counting standard cells and macros but not tap, fill and decap cells. It was
corrected from the layout of release 1.1, which places 36,878 instances (run
final_3), and the ceiling in the specification's limits is 74,000, twice the
plan. The first routed layout, run final_1, had held 41,245 placed instances
(41,221 cells and 24 macros), and the plan then stood at about 41,000. The
count fell in release 1.1 because hold repair needs about 4,200 fewer
buffers after the scan re-stitch and the macro clock branch. The first
estimate, about 50,000, was the error, not the design, and the design is
neither padded nor cut to move the count. Release 1.2's ECO adds 601 cells
and removes 382, for 37,073 placed cells, or 37,097 placed instances with
the 24 macros (run final_4).

CONVERTERS may be 2 or 4, and 4, the top of that range, is built. The first
synthesis of the full RTL with four converters gave 31,860 cells, 8,170 of
them flops, and two converters about 3,200 fewer. Placement adds repair
buffers, the clock tree adds its buffers, and hold repair adds buffers at the
macro inputs, because the macros need 50 ps of hold at every corner. The
size projection allowed up to five hold buffers an input, 9,600 in all.
Release 1.0 placed 5,542 hold buffers, and release 1.1 places 1,322: 334 at
macro inputs, 786 at flop data inputs, 121 at scan inputs and 81 at other
cells (run final_3).

=============== =================== ================== =====================================
converters      synthesized cells   projected placed   placed, routed
=============== =================== ================== =====================================
4 (built)       31,997              44,566             41,245 (final_1), 36,878 (final_3)
2               28,484              40,748             not built
=============== =================== ================== =====================================

Hold repair in run final_1 inserted 5,586 buffers, 13.5% of the placed
instances, 4,735 of them after the clock tree and 851 on global routes. About
a quarter of them end at macro inputs and a third at scan inputs, and three
quarters sit within 10 um of a macro, so the projection's allowance of 9,600
at the macro inputs was its main error. The count at the macro inputs is an
estimate, because the macro's hold comes from its typical view.

Floorplan
---------

The core is a 1.6:1 rectangle sized for 48% utilization from the first
synthesis: 4,814 um2 of cells and 6,742 um2 of macros need 24,147 um2, which
gives a core of 196.56 x 122.85 um on the site and row grid, and a die of
198.72 x 125.01 um with a 1.08 um margin for the pins. The outline is fixed
at RTL freeze.

Data flows from south to north. The order and record pins take the middle of
the south edge with the decoder and risk logic in a band above them. Over
that band the twenty check macros stand as ten face-to-face pairs (MY on the
west, R0 on the east), so that both pin edges of a pair face its own
north-south channel. Ten pairs in one row would leave channels of about 3 um,
too narrow for two macros' pins and their D registers, so the pairs stand in
two staggered rows. An upper pair sits over the gap between two lower pairs,
and that gap is as wide as a channel, so every column carries the nets of one
pair down to the risk logic and no macro's nets cross another macro. Eleven
macro widths and ten channels fill the core less a 20 um strip at the west
edge for the feed FIFO and parser, which gives channels of 8.21 um. West to
east the pairs are the symbol tables, which the parser writes from the west,
credit and tokens over the middle of the loop, and position headroom.

The renderer fills the band between the macro rows and the north edge. The
four text macros stand at the north edge beside the egress pins, each facing
the pins, with a channel twice as wide beside the outer macro of each side.
The feed pins, the feed clock, the feed reset and the feed scan ports are on
the west edge, ``core_clk`` at the south-west corner, and the core reset and
core test ports on the south edge. Over a macro only M6 runs east-west, so
the global route keeps all of M6 and the detailed route blocks M5 over the
macros' pin columns, so that each pin is entered on its own M4 track.

Clock tree
----------

``core_clk`` enters at the south-west corner. A root buffer by the pin drives
a trunk on M6 and M7 under a double-width, double-spacing rule to a centre
buffer at the centre of the register mass, and four tap buffers of an H-tree
level drive the leaf trees. The tree builder makes the leaf trees, and the
taps are then sized so that their registers arrive together.

The 48 clock gates in front of the macro clocks hang on a branch of their own.
A root buffer on the trunk at the centre of the gates drives eight arm
buffers, one for each group of six gates, and each gate sits by its macro's
clock pin. The branch is built in the super-low Vt (the gates are
``ICGx4_ASAP7_75t_SL``), and each arm is sized so that its macro pins arrive
45 ps ahead of the registers' mean at the slow corner in the flow's estimate
after the tree. On sign-off's extraction the whole tree comes earlier and the
lead shrinks with it and with the cell delays: in run final_3 the macro clock
pins' mean arrival leads the registers' by 29.6 ps at the slow corner,
19.5 ps at the typical and 12.5 ps at the fast one. The macros need 50 ps of
hold on every input at every corner, and the lead gives part of it, so that
fewer hold cells stand at the macro inputs. Setup into the macros keeps over
250 ps at the slow corner, and the paths out of the macros keep their margin
(+74 ps at the slow corner in run final_3, +72 ps in release 1.0). The eight render queue gates stay off the
clock while the tree is built and then join the trunk through a gate centre
buffer, sized so that their registers arrive with the others.

``feed_clk`` has its own small tree from the west edge. The limits are 350 ps
of insertion delay and 80 ps of skew at the slow corner, from the pin to every
register and macro clock pin. The macro advance counts in that skew.

Power grid
----------

The M1 and M2 rails follow the rows. M5 straps run north-south (every 5.4 um,
and every 2.16 um over the macros, down to their M4 supply rails), M6 straps
east-west every 5.4 um for each net, and M7 straps north-south in groups of
eight under each bump column of their net. The chip's bumps lie on a 40 um
pitch for each rail, VDD at (10 + 40i, 10 + 40j) um and VSS at (30 + 40i,
30 + 40j) um from the die's lower-left corner, with 16 um pads. Every M7 strap
of a net that passes under one of its pads takes a feed point there, also
under a pad that hangs over the die's edge, so that the north band (VDD bumps
at y = 90 and 130 um) is fed from both sides.

The grid is sized for a 110 mW budget with the text macros at full rate. At
the typical corner (0.7 V) each rail may drop 2.5%, or 17.5 mV, and the block
draws 157 mA over 24,147 um2. The budget and the current are estimates,
because the macro power in them (2 mW assumed for each macro) rests on the
macro's typical view. The estimate by layer is 4.8 mV along the M7 columns,
4.9 mV across the M6 straps, 0.5 mV on M5, 0.2 mV on the rails and about
0.5 mV in vias, about 11 mV in all. The M6 and M7 straps take at most 35% of
those layers' tracks. The grid record derives each figure.

Scan
----

Flops are mapped to the kit's plain flop with a scan twin and swapped after
the floorplan. Chains are first stitched by location after global placement,
at most 500 flops each, one clock a chain. With 6,905 core and 1,265 feed
flops (6,921 core flops in release 1.2) there are 20 chains: chains 0 to 2 on ``feed_clk`` with their ports on
the west edge, and chains 3 to 19 on ``core_clk`` on the south edge. No chain
ends on the first stage of a synchronizer. ``scan_en`` gets its own buffer
tree.

Once the clock tree stands, every chain is stitched again from the same flops
in the order of the tree. A hop between two flops of one leaf needs no hold
cell, because both see the same clock edge, while a hop between two taps of
the H-tree sees the whole tree's on-chip variation. Each chain therefore keeps
to one tap of the H-tree (four core chains a tap, five for one of them), and
within it runs leaf by leaf, leaving a branch of the tree only when that
branch's leaves are done. The render queue's gated leaves join the tap
nearest them, so the five chains of that tap also hop between the tap and the
gates' branches, and they are the longest, at up to about 490 flops. A tap's leaves are cut into strips across the port edge, and a chain
runs out along one half of its strip and back along the other, so that its
first and last flops lie at the end of the strip nearest the ports. The
first-stage rule and the 500-flop limit hold as before, and scan shift runs at
100 MHz, where a hop between taps costs no setup.

Release 1.2's ECO adds 16 flops. Each joins its chain just ahead of the
register of the same name with the next lower bit, on that register's clock
leaf, so chain 3 grows from 389 to 401 flops and chain 18 from 381 to 385,
and no chain changes its inversion.

1.1 GHz speed grade
-------------------

Release 1.3 adds a second speed grade, ``beaune_ptr_1100mhz``: release 1.2's
block (the 28-bit token epoch) implemented again from synthesis for a core
clock of 909 ps at SS 0.63 V 100 C. It has the same die, pins and pin order as
release 1.2's layout, and the same module name and ports, so the chip takes
either grade in the same slot with the grade's views. Release 1.1's layout
and the release 1.2 ECO on it are built and signed off as before. The grade's
limits are the specification's with these differences:

================================ ===================== =====================
target                           1.0 GHz grade         1.1 GHz grade
================================ ===================== =====================
``core_clk`` period (func)       1,000 ps              909 ps
crossings and reset pins bound   1.0 ns                0.9 ns
macro power at full rate         2.0 mW each           2.2 mW each
================================ ===================== =====================

Everything else stands as for 1.0 GHz: uncertainty 30 ps setup and 8 ps
hold on ``core_clk`` and 80 ps setup on ``feed_clk``, both clocks at 10 ns
in shift, hold at SS, TT and FF, 350 ps of insertion delay and 80 ps of skew
at SS, SLVT at most 35% of cells, chains of at most 500 flops, M1 to M7, 65%
of M6 and M7 tracks to signals, 2.5% static drop per rail, the outline, DRC
and LVS, at most 74,000 cells, and the bench's cycle figures. The grade's
own aim is setup at SS of at least +20 ps and hold at FF of at least +5 ps
at sign-off.

Port budgets stay in ps on the chip's side, so each core port's block side is
91 ps shorter than in the 1.0 GHz grade. Budgets count from the mean clock
arrival at the registers. The inside figures are before the 30 ps of setup
uncertainty and the 5% derate on the path; after them, a 509 ps budget
leaves about 456 ps of cell and wire delay, 459 ps about 409 ps and 359 ps
about 313 ps. A port register that is clocked before or after the mean
gains or loses that difference, and sign-off times each port path with its
register's own clock arrival:

============================= ===== ========== ============================
ports                         edge  outside    inside at 909 ps
============================= ===== ========== ============================
``ord_tdata``, ``ord_tvalid`` south 400 ps in  509 ps, pin register
``ord_tready``                south 450 ps out 459 ps, flop
``ack_ready``                 south 400 ps in  509 ps, output stage load enable
``ack_data``, ``ack_valid``   south 450 ps out 459 ps, flop
``tx_tready``                 north 550 ps in  359 ps, output stage load enable
``tx_*`` outputs              north 550 ps out 359 ps, flop
``md_*`` (feed clock)         west  1,100 ps   1,460 ps, unchanged
============================= ===== ========== ============================

At the slow corner one core cycle leaves 909 ps less 30 ps of uncertainty
and the 5% derate on the path, about 837 ps of cell and wire delay, against
about 924 ps at 1.0 GHz. The check path stays one cycle from registered read
data: the read path from the macro through the bank mux and the token refill
into D, and the U loop, each in one cycle, with no change to the pipeline of
the risk pipeline section.

Where the grade starts
~~~~~~~~~~~~~~~~~~~~~~

On release 1.1's routed layout, timed with sign-off's SS extraction, 65
register endpoints have less than 91 ps of setup slack at 1.0 GHz, so they
would miss at 909 ps: 38 converter stage registers (worst +64.9 ps), 15 of
the refilled token count (+71.9 ps), 11 of the decoder's partial products
(+68.1 ps) and one position update of the check path (+83.9 ps, with the rest
of the check path from about +104 ps, which would land at +13 ps, under the
grade's +20 ps aim). Those paths were synthesized and repaired for
1,000 ps. Release 1.2's layout, the block that the grade builds, timed at
909 ps with sign-off's SS extraction over every endpoint (registers, macro
pins and output ports), has its worst converter at -14.8 ps, the refilled
count at -10.4 ps, the decoder products at -9.5 ps and the check path at
+0.6 ps, with 94 endpoints of those four groups under +20 ps and 25 more
elsewhere (the worst the egress buffer's read pointer, -3.7 ps); the macro inputs
(+148.8 ps) and the output ports (+136.4 ps) keep their margin. The
design has no asynchronous clear, so there are no recovery checks. The
grade's own synthesis at 909 ps, in the same
floorplan and with the same flow, reads +42.8 ps at global route with ideal
clocks (flow's timer, placement and global-route wires) and +27.6 ps after
the clock tree and its repair with a 10 ps margin, against +49.7 ps at the
same stage of release 1.1 at 1,000 ps. Those are the flow's estimates, not
sign-off figures. The run record of the grade gives each attempt.

Plan
~~~~

The grade closes by implementation. The RTL changes only where a report
shows a path that implementation cannot close at 909 ps, as a patch of its
own after release 1.2's, keeping every cycle figure of the bench.

- Synthesis maps for 909 ps with the grade's constraints, LVT first and SLVT
  where a path needs it. Repair after placement, after the tree and on the
  routed wires keeps LVT unless a path misses, so SLVT stays on the few
  paths that need it. Its share is measured on the final layout against the
  35% bar and against release 1.2's 1.77%.
- Sizing: repair after placement and after the tree sizes and buffers for
  setup with a 10 ps margin, then hold; the routed repair works only on the
  ends that miss its margins. The aim is judged at sign-off: a path group
  that stays under +20 ps of setup at sign-off after the routed repair is
  taken back to placement.
- Placement: the floorplan, macro rows and pins are the 1.0 GHz grade's. The
  converters sit in the renderer band under the text macros and the check
  logic in the south band under the check macro pairs, each facing its
  macros' pin channel. The converters have no macro in their stages; their
  paths are register to register inside the band. The check path's read
  data comes down each pair's channel into its D registers at the foot of the
  channel. If a group misses at placement, that group's cells are placed
  closer together (a region or padding) before anything else is changed.
- Clock tree: the same root at the south-west corner, trunk, H-tree and
  macro branch. The macro clock pins lead the registers' mean by an aim of
  45 ps in the flow's estimate (29.6 ps at SS on sign-off's extraction in
  release 1.1). That lead is the one useful skew, and it is unchanged: it
  gives the macro inputs part of their 50 ps of hold and the read paths out
  of the macros their share of setup, which release 1.1's slack already
  held, so the read path gains no new setup from it and closes by synthesis
  at 909 ps and repair. It also takes the same from the paths into the
  macros. It counts in the 80 ps skew over every register and macro pin
  (70.7 ps in release 1.1), so the aim is not raised, and the project's
  clock check judges that skew on sign-off's extraction. The tree builder
  is bounded by a 40 ps skew below the taps.
- Hold at FF: release 1.1's methods, the chains stitched again in the tree's
  leaf order, the macro clock branch, delay cells for hold repair, and the
  routed repair on the missed ends, whose margin covers the distance from
  the flow's extraction to sign-off's, set from the grade's own sign-off
  reading. The hold cells are counted by group as in the hold record.

The grade's power was first estimated as the 1.0 GHz grade's scaled by its
clock, about a tenth more, and the macros' 2.2 mW each. The grid is
unchanged; release 1.2 drops 1.87% at 1.0 GHz, and a tenth more current
gives about 2.1% against the 2.5% bar. That scaling leaves out the new
netlist's added cells, hold cells and SLVT, so the drop is measured by
sign-off on the grade's own layout. The token epoch advances every 256 core cycles, 232.7 ns at
1.1 GHz, so 2^24 epochs span about 3.9 s and the 2^28 window about 62.5 s.

Outcome
~~~~~~~

The grade closed by implementation, with no RTL change, in its third
layout (run final_5; the grade's run record gives each attempt). The first
met both aims at sign-off, but its render queue registers arrived 18.6 ps
after the mean and the skew over every register and macro pin read 76.9 ps
of 80; the second built that gated branch in SLVT and took a 14 ps routed
hold margin; the third took release 1.1's signal pins, which the pin
placer had moved along their edges for the grade's own netlist. The chosen
layout reads setup +41.0 ps at SS and hold +6.7 ps at FF at sign-off, with
the worst setup path inside a converter and the worst hold path from
``scan_in[8]`` into its chain's first flop; every path group keeps at
least +41.0 ps. SLVT is 1.92% of the cells, the skew 60.6 ps, the insertion
263.5 ps, the power 95.6 mW at TT and the drop 2.07%. The macro lead of the
1.0 GHz grade is kept.

Compact derivative
------------------

Release 1.4 adds a compact derivative, ``beaune_ptr_compact``: release 1.2's
block (the 28-bit token epoch, 1.0 GHz) implemented again from synthesis in
a smaller slot of the same 1.6:1 shape in a second chip. Every port stays on
its release 1.2 edge in the same order along it, with ``core_clk`` at the
south-west corner. The module, cell and ports keep the name ``beaune_ptr``,
as the 1.1 GHz grade's do. Release 1.1's layout, the release 1.2 ECO on it
and the 1.1 GHz grade are built and signed off as before, to the same final
layouts. The derivative's targets are the 1.0 GHz grade's but for the
outline:

================================ ===================== =====================
target                           1.0 GHz grade         compact derivative
================================ ===================== =====================
starting utilization             48%                   56%
core aspect ratio                1.6:1                 1.595 to 1.605
die area                         24,842 um2            21,100 to 21,550 um2
pins                             by the pin placer     release 1.2's edges and order
================================ ===================== =====================

Everything else stands: ``core_clk`` at 1,000 ps and ``feed_clk`` at
2.56 ns in ``func``, both at 10 ns in ``shift``, the same uncertainties,
port budgets and 1.0 ns bounds, hold at SS, TT and FF, 350 ps of insertion
and 80 ps of skew at SS, SLVT at most 35% of cells, chains of at most 500
flops, M1 to M7, 65% of M6 and M7 tracks to signals, 2.5% static drop per
rail with 2 mW a macro, DRC and LVS, at most 74,000 cells, and the bench's
cycle figures. The derivative's own aim is setup at SS of at least +30 ps
and hold at FF of at least +8 ps at sign-off.

Outline
~~~~~~~

The outline is counted as the 1.0 GHz grade's was: the synthesized cells
and the macros over the core. Synthesis of release 1.2's RTL at 1.0 GHz
gives 4,821.2 um2 of cells (11,425.7 um2 with the macros at their Liberty
area), and the 24 macros take 6,741.5 um2 at their LEF area, 11,562.7 um2 in
all. At 56% that needs 20,647.6 um2, a 1.6:1 core of 181.76 x 113.60 um.
On the grid of 0.27 um rows and 0.054 um sites the core is 421 rows and
3,368 sites, 181.872 x 113.670 um (20,673.4 um2, 1.600:1, 55.9%), and the
die with the same 1.08 um margin is 184.032 x 115.830 um, 21,316.4 um2,
14.2% less than 24,842 um2.

Floorplan
~~~~~~~~~

The arrangement is the 1.0 GHz grade's, derived from the same data flow:
orders enter from the south, the check macros stand in two staggered rows of
face-to-face pairs (MY on the west, R0 on the east), the feed path takes a
strip at the west edge, and the four text macros stand at the north edge
facing the egress pins. One set of floorplan, pin, grid and clock scripts
builds both floorplans: they find every macro, pin and sink by query and
take the die and the arrangement from the layout's settings (the
derivative's settings give only the core, the risk band's height, the
placed utilization bound and its repair margins).

- Channels. Eleven macro widths (91.96 um) and ten channels fill the core
  width less the 20 um feed strip and 2 um at the east edge, which leaves
  6.79 um a channel, 6.75 um on the site grid (8.21 um in the 1.0 GHz
  grade). A channel faces the pin edges of one pair, 2 x 210 signal pins on
  M4 over 33.6 um. Across 6.75 um it has 187 M3, 140 M5 and 105 M7 tracks
  running north-south, 432 in all, and 360 to 415 (386 on average) after
  the M5 straps and the M7 strap groups, which stand over seven of the ten
  channels, against 447 to 517 in the 1.0 GHz grade's 8.21 um channels. The read data of a pair (128 nets) ends in
  its D registers at the foot of the channel, so the nets that cross the
  channel's mouth are the pair's write data, masks and addresses and the
  read data's way down, and the rows of the channel (5.67 um between the
  halos) hold those registers.
- Bands. The macro heights do not scale. Two check rows take 68.28 um with
  their halos and the text macros 34.14 um, so the 9.18 um (34 rows) that the core
  loses in height comes out of the band of decoder and risk logic under the
  check rows: the check rows start 36 rows (9.72 um) over the core's south
  edge, against 70 rows (18.9 um). On release 1.2's layout that band held
  1,227 um2 of cells at 37% of its rows, the channels 2,252 um2 at 40%, the
  feed strip 700 um2 at 29% and the north band 1,940 um2 at 39%. The
  derivative's 1,523 um2 of rows in the south band hold at most about
  760 um2 at 50%, so about 470 um2 of the decoder and risk cells move up
  into the channels' feet and the feed strip, which have room at about 50%.
- Pins. The floorplan takes release 1.2's signal pins (release 1.1's placed
  layout) and scales each pin's place along its edge from that core to this
  one (x 0.9253 on both axes), on the nearest track of its layer and at
  least two tracks (0.096 um) after the pin before it. So the 362 south,
  291 north and 83 west pins keep their edges and order; the order and
  record pins keep the middle 60% of the south edge, the egress pins the
  middle 45% of the north edge, and the feed pins the west edge beside the
  check rows. ``core_clk`` lands 1.97 um from the south-west corner. The
  check rows move 9.18 um down while the west pins scale by 0.9253, so the
  feed pins land between 20.4 and 79.9 um, beside the check rows (10.8 to
  79.1 um) but up to 0.8 um over their top.
- Clock. The trunk runs from the root buffer at the south-west corner to the
  centre of the register mass, about 11 um shorter than in the 1.0 GHz grade
  (the core's centre moves 7 um west and 4.6 um south), with the same H-tree
  level, macro branch and render queue gate branch. The trunk's share of
  the insertion delay falls by a few ps, and the leaf trees span a smaller
  area; the skew bound of 80 ps and the macro lead stand.
- Grid. The same strap widths and pitches: M5 every 5.4 um (2.16 um over the
  macros), M6 every 5.4 um for each net, and eight M7 straps under each bump
  column of a net. The chip's bumps keep their 40 um pitch and offsets from
  the die's lower-left corner, VDD at (10 + 40i, 10 + 40j) um and VSS at
  (30 + 40i, 30 + 40j) um with 16 um pads. Over the smaller die that is five
  VDD and four VSS columns, and VDD rows at 10, 50 and 90 um and VSS rows at
  30, 70 and 110 um (the last pad hangs over the north edge and feeds the
  strap ends under it), 120 VDD and 96 VSS feed points against 160 and 120.
  The VSS column at x = 190 um no longer reaches the core, so VSS's M7 ends
  at 155.3 um and the last 27.6 um of the core at the east edge take VSS
  along M6 alone. The project's floorplan check counts 29.0% of the M6 and
  M7 tracks under straps, which leaves 71% to signals against the 65% bar.
- Drop. About 89 mW at TT (release 1.2's 89.3 mW, same netlist and clock)
  is 128 mA over 20,673 um2, 17% more current a unit area than over
  24,147 um2. The M7 columns carry 17% more a column, and the VDD north band
  over the 90 um row is fed from one side only: the 130 um row's pads miss
  the smaller die. Scaled from release 1.2's 1.87% on VDD, the drop is about
  2.2%. A model of the M6 and M7 mesh puts VDD lower, at about 1.3%, and
  VSS higher, at 2.7 to 3.1% at the east edge, where only M6 carries it.
  Sign-off measures both rails on the derivative's own bumps, and more VSS
  straps at the east edge are the remedy if VSS misses.
- Hold. The routed repair runs on the flow's extraction as before, and then a
  last repair reads sign-off's own extraction of the routed layout (the
  step of release 1.2's ECO), with a margin for each endpoint class: flop
  data, macro inputs and the scan input ports' first flops. Each class's
  margin is set from the measured move between the flow's extraction and
  sign-off's and from sign-off's own timer.

Outcome
~~~~~~~

The derivative closed by implementation, with no RTL change, in its third
layout (run final_6; the derivative's run record gives each attempt). The
first met every target and both aims, but its global-route hold repair
padded 820 narrowly met ends with 496 cells, 160 of them on the egress
output ports, for 1,598 hold cells against release 1.2's 1,347. The second
gave that repair a margin just under zero and had 1,139, but read 79.2 ps
of skew of 80, with the macro clock pins 53.0 ps ahead of the registers:
the macro branch is shorter in the smaller core, and its arms came early at
their smallest size. The third let the arms take two smaller super-low-Vt
buffers and built the render queue's gate branch in the super-low Vt. The
chosen layout reads setup +48.8 ps at SS and hold +10.5 ps at FF at
sign-off, with the worst setup path in the token count's refill out of a
token macro and the worst hold path from ``ord_tdata[118]`` into its pin
register. The skew is 69.8 ps and the insertion 263.6 ps at SS, SLVT 1.47%
of the cells, 1,122 hold cells, the power 89.2 mW at TT, and the drop 1.58%
on VDD and 2.03% on VSS, whose worst point is at the east edge, as the
review of the plan expected. The render queue's gated registers arrive
17.7 ps before the registers' mean at SS.

Stored bucket on every order (release 1.5)
------------------------------------------

Release 1.5 changes one rule of the token table on the 1.0 GHz grade's
layout, release 1.2's ECO layout, whose base layers are taken as made. The
change is metal-only: no cell is added, removed, resized or moved, and only
connections and their wires change. Its sign-off configuration is
``beaune_ptr_eco2``; the module, cell and ports keep the name
``beaune_ptr``.

Until release 1.4 only an accepted order and a token configuration write a
session's bucket. An order rejected for another check (credit, headroom,
collar or halt) hands its refilled bucket and its epoch to the session's
messages of the next three cycles, but stores nothing. A session whose
orders are all rejected therefore keeps an old last epoch, and after 2^28
epochs (68.7 s) of rejects its elapsed count wraps and its next order can
find a nearly empty bucket. From release 1.5 the write enable of the token
table at U is

    token_write = data_order | data_config_token

so every order that passes decoding (not malformed and not out of range)
stores its refilled count, less one if it is accepted, with its own epoch
as the last epoch. A rejected order stores the refilled count unchanged.
The stored entry is then exactly the bucket that the order hands on, and the
forwarding and the stored-entry rule agree at a wrap. The position and
credit tables keep their rule: only accepted orders and configurations
write them. ``data_order`` and ``data_config_token`` are the stage D
registers that the layout already has. Their OR equals
``data_token_writer`` in every reachable state, but that register does not
drive the changed gates, so the RTL names the two that do and the
equivalence check pairs the design register by register.

============================== ================================== ===================================
layout                         token table written by             rule of
============================== ================================== ===================================
release 1.1                    accepted orders, token configs     Token refill in release 1.1
release 1.2 ECO (1.0 GHz)      accepted orders, token configs     Token refill, release 1.2
1.1 GHz grade                  accepted orders, token configs     Token refill, release 1.2
compact derivative             accepted orders, token configs     Token refill, release 1.2
release 1.5 (1.0 GHz)          every decoded order, token configs Token refill, release 1.5
============================== ================================== ===================================

Netlist change
~~~~~~~~~~~~~~

In release 1.2's final netlist each bank's write enable register
(``update_token_write[0]`` and ``[1]``) takes its D input from an OA211
gate, Y = (A1 | A2) & B & C. A1 is the accept term from a buffer of the
decision tree, A2 is ``data_config_token``, B the reset term and C the
bank select. The ``data_order`` register has only a QN output, and an
inverter on it already drives ``data_order`` at its true polarity to five
gate inputs. The change moves A1 of both OA211 gates from the accept net to
that inverter's output, which then drives seven inputs. Two nets change:
the accept buffer's net loses two loads and the inverter's net gains them.
The layout script finds the two gates and the inverter by query from the
registers' names and checks each cell's type and pins before it edits.

The inverter sits about 17 um south of the two gates, which sit about 20 um
south of the write enable registers. The accept term is the last decision of
the U cycle, while the new source is a register output behind one inverter,
so the setup slack of the two write enable registers grows by several
hundred picoseconds. The shortest path into them becomes the ``data_order``
register, the inverter, about 17 um of wire, the OA211 and about 20 um of
wire. It is several gates and 37 um longer than the shortest hold paths
that pass today, so hold at FF should keep more than the +8 ps aim. The
inverter's five existing loads see about 17 um more wire and two more
inputs, a few picoseconds later.

If a path misses, the only remedies are the choice of source net, a swap of
the like pins A1 and A2, and the route of the two nets. No cell may be
sized or added.

Layout change
~~~~~~~~~~~~~

The ECO starts from release 1.2's routed database. It reconnects the two
pins, removes the wires of the two changed nets, and routes only those two
nets again on M2 to M7 (their pin access drops to the M1 pins as before).
Every other net keeps its wires exactly: the router sees them as fixed
shapes in a scratch copy of the layout, and only the two nets' new wires
are copied back into the database. Fill, taps, cells, the clock tree and the
supply grid stay as they are, so the masks of the base layers and M1 do not
change. The V1 vias where the new wires meet the pins do change.

Targets
~~~~~~~

Every target of the 1.0 GHz grade stands: ``core_clk`` at 1,000 ps with
30 ps setup and 8 ps hold uncertainty and ``feed_clk`` at 2.56 ns in
``func``, both 10 ns in ``shift``, the port budgets, the 1.0 ns bounds on
crossings and resets, hold at SS, TT and FF, insertion of at most 350 ps
and skew of at most 80 ps at SS, SLVT at most 35% of cells, chains of at
most 500 flops, M1 to M7, 65% of the M6 and M7 tracks to signals, 2.5%
static drop, DRC and LVS, one check a cycle and the bench's latency figures,
with release 1.2's exact die. Sign-off compares the layout with release
1.2's final layout and keeps its base layers, clock tree, ports, pins and
outline, with 0 cells added, removed, resized or moved and 2 to 20 nets
routed again, so an unedited layout fails. The aims are hold at FF of at
least +8 ps and setup at SS no more than 5 ps below release 1.2's +76.2 ps.

Tests
~~~~~

Release 1.2's bench, model and patches stay as they are and keep running for
the layouts that keep its rule. A bench patch and a model patch, applied
after release 1.2's, give the new rule. In the directed epoch bench the
case "no hand-over after 4 cycles" now expects the full bucket that the
halted order stored, and new cases reject a session on every order across a
preset 2^28 wrap and then accept it, for credit, the halt on bank 1,
headroom and the collar. Further cases give each reason that rejects a
decoded order (configuration halt, feed halt, collar, headroom, credit and
tokens) on each token bank, and malformed and out-of-range orders on
bank 1. After the wrap each session with a decoded reason has one reject
store a count below the burst, and its orders an epoch later find that
count and one epoch's refill. A tokens reject stores the empty bucket that
it found, the entry that release 1.2 keeps, so the tokens cases pass on
release 1.2's RTL, as do those of malformed and out-of-range orders. A
formal proof shows that the entry each order stores equals the bucket that
it hands on, and fails on release 1.2's RTL. Sign-off's own bench cannot reach 2^28 epochs,
so a mutant that reverts the write enable survives it, and the directed
bench kills it. The directed bench runs on the patched RTL, on the ECO's
final netlist and on release 1.2's final netlist, where it must fail.

Outcome
~~~~~~~

The edit moved A1 of ``_53681_`` and ``_53682_`` from ``net3970`` to
``_14562_``, and the scratch route of the two nets ended with no violation.
The final DEF differs from release 1.2's in those two nets alone, and
sign-off counts no cell added, removed, resized or moved and two nets
rerouted (run final_7; the ECO's run record has the detail). Twelve masks
differ from release 1.2's, V1 and M2 to M7 with their vias, and M1 and
everything below it are equal. On sign-off's extraction the write enables
gained about 400 ps of setup at SS, and the new input's hold at FF is
+82.4 ps; the inverter's old loads lost 21.8 ps of setup and keep +660 ps.
The block's figures are release 1.2's: setup +76.2 ps at SS and hold
+9.6 ps at FF at sign-off, with the power 0.15 mW higher on the bench's
workload, because rejected orders now write the token macros. No remedy
was needed.

RTL freeze
----------

The RTL is frozen at commit 86b79f3, after the first whole sign-off runs,
with the bench reaching 100% of lines and 99.3% of branches, and coverage and
mutants in continuous integration. The outline of 198.72 x 125.01 um is fixed
with it. A later change to the RTL needs a reason from a report, a review or a
failing test.
