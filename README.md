# Beaune-PTR

Beaune-PTR is the order-entry and pre-trade risk block of a trading gateway
chip. It takes binary orders and in-band configuration from the host order
queue at one message a cycle, checks each order against its symbol's price
collar, its position headroom, its account's credit and its session's token
bucket, answers every message with a 64-bit accept/reject record, and sends
accepted orders to the TCP offload engine as tag=value text. A market-data
parser on its own clock keeps each symbol's reference price and collar band
current. The block runs at 1.0 GHz on ASAP7 with the metal stack cut at M7,
as one flat level, `beaune_ptr`, with 24 SRAM macros.

![Routed layout of release 1.1, run final_3](runs/beaune_ptr_final.png)

## Releases

| release | commit | records | what changed |
|---|---|---|---|
| 1.1 | 8f7f27c | runs/release_1_1.rst, runs/final_3.rst | chains stitched again in clock-tree order, macro clock branch of its own, delay cells for hold repair: 1,322 hold buffers instead of 5,542 |
| 1.0 | 0a77c19 | runs/release_1_0.rst, runs/final_2.rst | first release |

Each release is built from its own commit with `make signoff`. Release 1.0
was built so for its release run, and nothing in its commit has changed
since. The RTL is the same in both.

## Targets and results

This is release 1.1, built from commit 8f7f27c, and the figures below come
from its release run (runs/release_1_1.rst). `make signoff` on a clean
checkout of that commit gave SIGNOFF OPEN: 28 checks passed, and
the router's rule check stayed open on a fault of the sign-off command. All
ten of the project's own checks passed. Sign-off's release bars (`signoff run
--release`), under which nothing may be open, then gave SIGNOFF FAIL on
that same item. The design is therefore **not signed off**. The release
run's figures equal those of run final_3 (runs/final_3.rst), whose record
compares them with release 1.0. The records, the integration notes and this
README were brought up to release 1.1 in later commits, which change
documents only.

Figures marked (est.) are estimates. The kit's SRAM macro has a typical
Liberty view only and no layout, so every slow- and fast-corner figure of a
path into or out of a macro, the hold at the macro inputs, the macro power
(2 mW assumed for each macro on top of its Liberty) and the static drop that
rests on it are estimates.

| target | limit | release 1.1 | release 1.0 |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz | met, +66.6 ps (shift +711.6 ps) | +55.7 ps (shift +703.9 ps) |
| hold at SS, TT and FF | 0 ps | met, +9.7 ps at FF | +6.8 ps at FF |
| feed clock | 390.625 MHz, asynchronous | met (crossings bounded at 1.0 ns) | met |
| scan shift at 100 MHz, chains | at most 500 flops | met, 20 chains of 364 to 486 flops | 405 to 422 flops |
| clock insertion delay, skew (core, SS) | 350 ps, 80 ps | 272.1 ps, 70.7 ps (est.: the earliest sinks are macro clock pins, ahead on purpose) | 273.5 ps, 43.0 ps |
| SLVT share of cells | at most 35% | 0.98% | 1.14% |
| outline | 1.6:1, 48% utilization, fixed at RTL freeze | die 198.72 x 125.01 um, core 1.600:1, 47.9% at synthesis | same |
| placed instances | about 41,000 (corrected plan) | 36,878 | 41,201 |
| hold buffers | none set; recovered in 1.1 | 1,322, 97 um2 | 5,542, 465 um2 |
| cell area | none set | 5,874.4 um2 | 6,230.2 um2 |
| routing layers, GDS layers | M1 to M7, nothing on M8, M9, V7, V8 | M2 to M7, no such shapes | same |
| M6 and M7 tracks left to signals | at least 65% | 74.2%, 72.1% | same |
| static IR drop | at most 2.5% a rail | 1.87% VDD, 1.67% VSS at 89.3 mW (est.) | 1.71%, 1.83% at 89.5 mW |
| power without the macros, TT | none set | 16.37 mW | 16.55 mW |
| converter cycles per order | at most 8 | 8 (4 converters, 2 cycles an order) | same |
| cycles per decision | at most 1 | 1 | same |
| decision latency | at most 7 cycles | 6 | same |
| DRC, LVS | no class beyond a stock block's | 0 beyond the stock markers, LVS clean | same |
| timing models and abstract for integration | rebuilt by make from a clean checkout | every view read back clean; functional models within 5.5 ps and shift models within 5.1 ps of the routed block | functional models only, within 6.5 ps |

The planned size was first estimated at about 50,000 placed instances. The
first routed layout (run final_1, 41,245) showed that estimate to be wrong,
and the plan is about 41,000 with four converters, the most that the
architecture accepts. Release 1.1 places 36,878, because hold repair needs
about 4,200 fewer buffers; the plan and its ceiling of 82,000 stay. The
design is neither padded nor cut for the count.

## Closed and open

Closed: function (bench, coverage, mutants, gate-level runs), equivalence,
crossings, timing in both modes at every corner, clocks, electrical rules,
placement, grid, power, static drop, DRC and LVS, the outline goals, and the
project's own checks, the hand-off views' read-back and the equivalence of
the final netlist among them, listed in runs/release_1_1.rst.

Open: the router rule check inside the sign-off command. Its script starts
the router with the technology's top routing layer, Pad, although the limits
set M7, and the router stops while reading the technology with "V9 does not
have any vias", before any wire is judged. V9 and Pad stay in the
seven-layer technology because the specification removes only M8, M9, V7 and
V8. The flow router's own rule check, opens and shorts on the final layout
stand in and find nothing, but the row stays open in signoff/pending, and
while it stands the design is not signed off. Sign-off's other routing
items (opens, shorts, wires outside the die, nothing above M7) pass.

Thin margins: the clock skew over every register and macro pin is 70.7 ps
against 80 ps, because the macro pins lead on purpose; hold at FF passes by
9.7 ps; and the block has not been timed flat inside the chip. What was not
checked is listed in the integration notes.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the bench at two converters, then the flow through placement and
scan stitching with the equivalence check against the RTL, the sign-off
command's early checks on the placed layout and the floorplan check, then
builds the final layout and runs the equivalence check, the chain trace and
the shift simulation on its netlist, and prints how many of these steps
passed (about 20 minutes). `make signoff` builds everything from
a clean checkout to GDS and the hand-off views and runs the whole sign-off
and the project's own checks. `make views` writes the abstract, a timing
model for each mode and corner, the netlist, the parasitics and the
constraints of both modes into build/beaune_ptr/views. `make hold-buffers`
counts the hold buffers of each back-end stage by the pins that they end on.

The project needs the machine's sign-off command `signoff`, and the open
tools Verilator, OpenROAD and KLayout with the ASAP7 platform under
`$FLOW_HOME`. Synthesis, place and route, the simulator and the equivalence
checker are named only in tools/, whose README gives their versions and the
step that each runs.

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| model/ | the reference model, and models of the macro and the clock gate cell |
| tb/, tests/ | the testbench and its make include for the two-converter run |
| constraints/ | the `func` and `shift` modes |
| flow/ | the technology script, the flow library and the block's setup, floorplan, grid, clock and ECO files |
| scripts/ | the project's own checks and report scripts |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, integration notes, review tables |
| runs/ | run table, run records and pictures |

## RTL freeze

The RTL is frozen at commit 86b79f3, the last change to rtl/. The outline given
above is fixed with it. Any later RTL change needs a reason from a report, a
review or a failing test.
