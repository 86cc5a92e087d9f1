# Beaune-PTR

Beaune-PTR is the order-entry and pre-trade risk block of a trading gateway
chip. It takes binary orders and in-band configuration from the host order
queue at one message a cycle, checks each order against its symbol's price
collar, its position headroom, its account's credit and its session's token
bucket, answers every message with a 64-bit accept/reject record, and sends
accepted orders to the TCP offload engine as tag=value text. A market-data
parser on its own clock keeps each symbol's reference price and collar band
current. The block runs at 1.0 GHz on ASAP7 with the metal stack cut at M7,
as one flat level, `beaune_ptr`, with 24 SRAM macros. From release 1.3 it
also comes in a 1.1 GHz speed grade, `beaune_ptr_1100mhz`, with the same
die, pins and pin order, and from release 1.4 in a compact derivative,
`beaune_ptr_compact`, at 1.0 GHz in a die 14% smaller with every pin on
its edge in the same order. Release 1.5, `beaune_ptr_eco2`, is the 1.0 GHz
grade's layout with a metal-only change: every decoded order, accepted or
rejected, stores its session's token bucket.

![Routed layout of release 1.5, the 1.0 GHz grade, run final_7](runs/beaune_ptr_eco2_final.png)

## Releases

| release | commit | records | what changed |
|---|---|---|---|
| 1.5 | 8c101cc | runs/release_1_5.rst, runs/eco2.rst, runs/final_7.rst | metal-only ECO on release 1.2's layout: every decoded order stores its token bucket, so a session rejected on every order keeps its last epoch current; two gate inputs moved, two nets routed again, twelve metal and via masks changed; the other four layouts unchanged |
| 1.4 | 333499b | runs/release_1_4.rst, runs/compact.rst, runs/final_6.rst | a compact derivative of release 1.2's block, laid out again from synthesis in a 184.032 x 115.830 um die with release 1.2's pin edges and order; the other three layouts unchanged |
| 1.3 | 9e27b14 | runs/release_1_3.rst, runs/speed_1100mhz.rst, runs/final_5.rst | a 1.1 GHz speed grade of release 1.2's block, laid out again from synthesis in the same die, pins and pin order; release 1.1's layout and the release 1.2 ECO unchanged |
| 1.2 | 66b44f0 | runs/release_1_2.rst, runs/final_4.rst, runs/eco1.rst | 28-bit token epoch, taken as a functional ECO on release 1.1's routed layout: an idle session finds a full bucket after 2^24 epochs, and the refill window opens only after 2^28 epochs (68.7 s) |
| 1.1 | 8f7f27c | runs/release_1_1.rst, runs/final_3.rst | chains stitched again in clock-tree order, macro clock branch of its own, delay cells for hold repair: 1,322 hold buffers instead of 5,542 |
| 1.0 | 0a77c19 | runs/release_1_0.rst, runs/final_2.rst | first release |

Release 1.2 keeps release 1.1's RTL, model, testbench and flow as they are,
so `make` still builds release 1.1's layout. Its RTL, model and testbench
changes are patches in eco/, which make applies to copies under
build/eco1, and the ECO is a scripted stage on release 1.1's routed
database (runs/eco1.rst). Each layout has its own sign-off configuration:
signoff/beaune_ptr.toml for release 1.1's layout and
signoff/beaune_ptr_eco1.toml for the ECO layout. The
hand-off views of the 1.0 GHz grade come from the ECO layout
(build/eco1/views).

Release 1.3 adds the 1.1 GHz grade (grade/, constraints/func_1100mhz.sdc
and constraints/shift_1100mhz.sdc, signoff/beaune_ptr_1100mhz.toml): the
same patched RTL, flow scripts and floorplan, synthesized and laid out
again for a 909 ps core clock, with release 1.1's signal pins
(runs/speed_1100mhz.rst), and the grade's hand-off views are in
build/beaune_ptr_1100mhz/views.

![Routed layout of the 1.1 GHz grade, run final_5](runs/beaune_ptr_1100mhz_final.png)

Release 1.5 (eco/eco2_*, eco/eco2.mk, signoff/beaune_ptr_eco2.toml) keeps
release 1.2's layout and moves the first OR input of both token bank
write-enable gates from the accept net to `data_order`, the RTL patch
eco/eco2_rtl.patch after release 1.2's. The two changed nets are routed in
a scratch copy in which every other net is held as fixed wiring, and their
wires are copied back, so the final DEF differs from release 1.2's in those
two nets alone (runs/eco2.rst). The 1.0 GHz grade's hand-off views now
come from this layout (build/eco2/views). Release 1.1's layout, release
1.2's, the 1.1 GHz grade and the compact derivative keep the old token
rule, in which only accepted orders and configurations write the table.

Release 1.4 adds the compact derivative (compact/,
signoff/beaune_ptr_compact.toml and its power sources): the same patched
RTL and 1.0 GHz constraints, synthesized and laid out again in a 1.6:1 core
sized for 56% starting utilization, with release 1.2's signal pins scaled
along their edges, and a last hold and setup repair on sign-off's own
extraction (runs/compact.rst). `make signoff` builds and signs off four
layouts, and the derivative's hand-off views are in
build/beaune_ptr_compact/views.

![Routed layout of the compact derivative, run final_6](runs/beaune_ptr_compact_final.png)

## Targets and results

The figures below come from run final_7 (runs/final_7.rst), `make signoff
SIGNOFF_FLAGS=--record` at commit 0773fbd, which signs off five layouts:
release 1.1's layout, release 1.2's ECO layout, the 1.1 GHz grade, the
compact derivative and release 1.5's layout. The release run of release
1.5 (runs/release_1_5.rst) built the five layouts again from a fresh clone
of the release commit, 8c101cc, to the same final DEFs and gave the same
figures. Its `make signoff` gave SIGNOFF OPEN on all five configurations:
28 checks passed on release 1.1's layout and 29 on each of the others, and
on each the router's rule check stayed open on a fault of the sign-off
command. All ten of the project's own checks passed on each layout, and
release 1.5's directed epoch bench passed on its RTL and final netlist and
failed, as it must, on release 1.2's. Under the release bars (`signoff
run --release`) that same item failed on each configuration. The design
is therefore **not signed off**.

Figures marked (est.) are estimates. The kit's SRAM macro has a typical
Liberty view only and no layout, so every slow- and fast-corner figure of a
path into or out of a macro, the hold at the macro inputs, the macro power
(2 mW assumed for each macro at 1.0 GHz and 2.2 mW at 1.1 GHz, on top of its
Liberty) and the static drop that rests on it are estimates.

| target | limit | compact derivative (release 1.4) | 1.1 GHz grade (release 1.3) | 1.0 GHz grade (release 1.5) | release 1.2 (the 1.0 GHz grade until release 1.4) | release 1.1 |
|---|---|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz; 909 ps for the grade | met, +48.8 ps (shift +702.6 ps) | met, +41.0 ps (shift +594.7 ps) | met, +76.2 ps (shift +711.6 ps) | met, +76.2 ps (shift +711.6 ps) | +66.6 ps (shift +711.6 ps) |
| hold at SS, TT and FF | 0 ps | met, +10.5 ps at FF | met, +6.7 ps at FF | met, +9.6 ps at FF | met, +9.6 ps at FF | +9.7 ps at FF |
| feed clock | 390.625 MHz, asynchronous | met (crossings bounded at 1.0 ns) | met (crossings bounded at 0.9 ns) | met (crossings bounded at 1.0 ns) | met (crossings bounded at 1.0 ns) | met |
| scan shift at 100 MHz, chains | at most 500 flops | met, 20 chains of up to 475 flops | met, 20 chains of up to 496 flops | met, release 1.2's chains | met, 20 chains of 364 to 486 flops | same |
| clock insertion delay, skew (core, SS) | 350 ps, 80 ps | 263.6 ps, 69.8 ps (est.) | 263.5 ps, 60.6 ps (est.) | 272.1 ps, 70.7 ps (est.) | 272.1 ps, 70.7 ps (est.: the earliest sinks are macro clock pins, ahead on purpose) | 272.1 ps, 70.7 ps (est.) |
| SLVT share of cells | at most 35% | 1.47% | 1.92% | 1.77% | 1.77% | 0.98% |
| outline | 1.6:1, 48% utilization, fixed at RTL freeze; the derivative 56%, die 21,100 to 21,550 um2 | die 184.032 x 115.830 um (21,316 um2), core 1.600:1, 55.9% at synthesis; release 1.2's pin edges and order (sign-off's frozen check) | same die, pins and pin order as release 1.2 (sign-off's frozen check) | release 1.2's die, pins and pin order, base layers, clock tree (sign-off's frozen check) | die 198.72 x 125.01 um, core 1.600:1, 47.9% at synthesis | same |
| placed instances, with the 24 macros | about 37,000 (corrected plan) | 36,814 | 37,373 | 37,097 | 37,097 | 36,878 |
| ECO size | goals set before the first ECO layout | none (laid out again) | none (laid out again) | 0 cells added, removed, resized or moved; 2 nets rerouted (2 to 20) | 601 cells added (at most 620), 382 removed (at most 500), none moved, 1,326 nets rerouted (at most 1,500) | none |
| cell area | none set | 5,883.3 um2 | 5,936.3 um2 | 5,896.6 um2 | 5,896.6 um2 | 5,874.4 um2 |
| routing layers, GDS layers | M1 to M7, nothing on M8, M9, V7, V8 | M2 to M7, no such shapes | M2 to M7, no such shapes | M2 to M7, no such shapes | M2 to M7, no such shapes | same |
| M6 and M7 tracks left to signals | at least 65% | 74.7%, 73.0% | 74.2%, 72.1% | 74.2%, 72.1% | 74.2%, 72.1% | same |
| static IR drop | at most 2.5% a rail | 1.58% VDD, 2.03% VSS at 89.2 mW (est.) | 2.07% VDD at 95.6 mW (est.) | 1.89% VDD at 89.5 mW (est.) | 1.87% VDD at 89.3 mW (est.) | same |
| power without the macros, TT | none set | 16.23 mW | 17.54 mW | 16.41 mW | 16.41 mW | 16.37 mW |
| converter cycles per order | at most 8 | 8 | 8 (4 converters, 2 cycles an order) | 8 | 8 | same |
| cycles per decision | at most 1 | 1 | 1 | 1 | 1 | same |
| decision latency | at most 7 cycles | 6 | 6 | 6 | 6 | same |
| token refill window | none set | after whole multiples of 2^28 epochs (68.7 s) | after whole multiples of 2^28 epochs (62.5 s) | after whole multiples of 2^28 epochs (68.7 s) since the session's last decoded order | after whole multiples of 2^28 epochs (68.7 s) | after multiples of 2^24 epochs (4.29 s) |
| DRC, LVS | no class beyond a stock block's | 0 beyond the stock markers, LVS clean | 0 beyond the stock markers, LVS clean | 0 beyond the stock markers, LVS clean | 0 beyond the stock markers, LVS clean | same |
| timing models and abstract for integration | rebuilt by make from a clean checkout | every view read back clean | every view read back clean | every view read back clean; abstract equal to release 1.2's | every view read back clean | same |

The planned size was first estimated at about 50,000 placed instances. The
first routed layout (run final_1, 41,245) showed that estimate to be wrong,
and the plan was corrected to about 41,000, then to about 37,000 from
release 1.1's layout (36,878), with a ceiling of 74,000. Four converters are
the most that the architecture accepts, and the design is neither padded nor
cut for the count.

## Closed and open

Closed on all five layouts: function (bench, coverage, mutants, gate-level
runs), equivalence, crossings, timing in both modes at every corner,
clocks, electrical rules, placement, grid, power, static drop, DRC and LVS,
the outline goals, and the project's own checks, the hand-off views'
read-back and the equivalence of the final netlist among them. On the ECO
layout also the frozen items of release 1.1's layout (ports, pins, pin
order, outline, placement and clock tree, with the swept cells and the new
flops as listed exceptions) and the ECO's size goals. The new refill rule is
covered by the directed epoch bench (which fails on release 1.1 and on epoch
bit 17 held at 1), a proof of the refill for every stored word and epoch
pair, and the ECO netlist's equivalence with the patched RTL. On the 1.1
GHz grade also the frozen footprint of the ECO layout (ports, pins, pin
order and outline), every target of the grade, and its aims of +20 ps of
setup at SS and +5 ps of hold at FF. On the compact derivative also its
outline goals, release 1.2's ports and pin order (sign-off's frozen check),
every target of the 1.0 GHz grade, and its aims of +30 ps of setup at SS
and +8 ps of hold at FF. On release 1.5's layout also the frozen items of
release 1.2's layout (base layers with the fill, clock tree, ports, pins and
outline) and its size goals (no cell added, removed, resized or moved, 2 to
20 nets rerouted), every target of the 1.0 GHz grade, and its aims of +8 ps
of hold at FF and setup within 5 ps of release 1.2's. The new rule is
covered by release 1.5's directed epoch bench, which passes on its RTL and
final netlist and fails on release 1.2's RTL and netlist and on the
reverted write enable, a proof that every stored entry equals the bucket
handed on (which fails on release 1.2's RTL), and the equivalence check,
which passes on the new netlist and parts release 1.2's netlist, and RTL
that names `data_token_writer`, at the two write enables alone.

Open: the router rule check inside the sign-off command, on all five
configurations. Its script starts the router with the technology's top
routing layer, Pad, although the limits set M7, and the router stops while
reading the technology with "V9 does not have any vias", before any wire is
judged. V9 and Pad stay in the seven-layer technology because the
specification removes only M8, M9, V7 and V8. The flow router's own rule
check, opens and shorts on the final layouts stand in and find nothing, but
the rows stay open in signoff/pending, and while they stand the design is
not signed off. Sign-off's other routing items (opens, shorts, wires outside
the die, nothing above M7) pass.

Not reached by sign-off's own simulations: sign-off's bench, gate
simulation and mutants run the patched bench, which does not reach 2^24
epochs, so they do not see the new rule; the project's directed epoch bench
does, with a counter preset that only the project's own simulations can
take. For the same reason none of sign-off's drawn mutants touches release
1.5's write enable, and a mutant that reverts it would survive sign-off's
bench; the directed bench kills it (`make eco2-epoch-revert`). Thin
margins: in the 1.0 GHz grade the clock skew over every register and macro pin is close to its 80 ps limit, because the macro pins
lead on purpose, and hold at FF passes by 9.6 ps; in the 1.1 GHz grade hold
at FF passes by 6.7 ps and the longest chain holds 496 flops of 500; in
the compact derivative the VSS drop is 2.03% of 2.5% at its east edge and
the render queue's gated registers arrive 17.7 ps before the registers'
mean; and no layout has been timed flat inside a chip.
What was not checked is listed in the integration notes.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the bench at two converters, then the flow through placement and
scan stitching with the equivalence check against the RTL, the sign-off
command's early checks on the placed layout and the floorplan check, then
builds the final layout and runs the equivalence check, the chain trace and
the shift simulation on its netlist. For release 1.2 it then runs the
sign-off command's lock, design, bench, coverage and mutant checks on the
patched copies (beside release 1.5's, on the other half of the machine),
the directed epoch bench, the refill proof and its failure on a wrong
threshold, and the ECO's endpoint comparison. For release 1.5 it then runs
its directed epoch bench on its RTL and on release 1.2's, where it must
fail, and the store proof with its failure on release 1.2's RTL. For
release 1.3 it then runs the 1.1 GHz grade's flow through placement and
scan stitching, its equivalence check, the floorplan check and the sign-off
command's early checks, and for release 1.4 the same for the compact
derivative, the two flows side by side, and prints how many of these steps
passed (17 minutes at the last run, beside a whole sign-off). Before `make
ci`, .ci/run installs any of the distribution's packages that the make
rules call (make, Tcl, patch and the like) that is missing, and stops if
the sign-off command, Verilator, sby or tclsh is not on the path. `make
signoff` builds the five layouts from a clean checkout to GDS and their
views and runs the five whole sign-offs and the project's own checks on
each, then release 1.5's directed epoch bench on its final netlist and on
release 1.2's, where it must fail. `make eco2-gds` builds release 1.5's
layout alone, `make eco2-views` its views into build/eco2/views, `make
eco2-paths` times the changed paths before and after on sign-off's
extraction, `make eco2-gds-xor` and `make eco2-lef-compare` compare its
GDS layer by layer and its abstract with release 1.2's, and `make
eco2-coupling` lists the coupling of its two changed nets on sign-off's
extraction. `make grade-gds` builds the grade's layout alone, and `make grade-views` its views into
build/beaune_ptr_1100mhz/views; `make compact-gds` and `make compact-views`
do the same for the compact derivative, and `make compact-power-sources`
writes its bump feed points for sign-off. `make eco1-views` writes the
hand-off views of the ECO layout (the abstract, a timing model for each mode
and corner, the netlist, the parasitics and the constraints of both modes)
into build/eco1/views, and `make views` those of release 1.1's layout into
build/beaune_ptr/views. `make hold-buffers` counts the hold buffers of each
back-end stage of release 1.1's layout by the pins that they end on.

The project needs the machine's sign-off command `signoff`, and the open
tools Verilator, SymbiYosys (sby, for the refill and store proofs), OpenROAD
and KLayout with the ASAP7 platform under `$FLOW_HOME`. Synthesis, place and route, the simulator and the equivalence
checker are named only in tools/, whose README gives their versions and the
step that each runs.

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| model/ | the reference model, and models of the macro and the clock gate cell |
| tb/, tests/ | the testbench, its make include for the two-converter run, release 1.2's directed epoch bench and refill proof targets, and release 1.5's bench and store proof targets |
| eco/ | release 1.2: the RTL, model and testbench patches, the ECO's endpoint comparison, layout steps and make include, its design description and refill proof; release 1.5 (eco2_*): its patches, edit, route and wire steps, make include, design description and store proof |
| constraints/ | the `func` and `shift` modes, of each grade |
| grade/ | release 1.3: the 1.1 GHz grade's make include, layout settings and design description |
| compact/ | release 1.4: the compact derivative's make include and layout settings |
| flow/ | the technology script, the flow library and the block's setup, floorplan, grid, clock and ECO files |
| scripts/ | the project's own checks and report scripts, the GDS XOR and the abstract comparison |
| signoff/ | the sign-off configurations of the five layouts, their power sources, the locked limits and the open items |
| doc/ | specification, interface, integration notes, review tables |
| runs/ | run table, run records and pictures |

## RTL freeze

The RTL is frozen at commit 86b79f3, the last change to rtl/. The outline given
above is fixed with it. Any later RTL change needs a reason from a report, a
review or a failing test. Release 1.2's change, for the token refill window
that the review of the first whole sign-off found (design review, third
table, F3), is the patch eco/rtl.patch, and rtl/ itself is unchanged.
Release 1.5's change, for the hand-over of a rejected order's bucket that
the review of release 1.2's ECO found (design review, fifth table, D1), is
the patch eco/eco2_rtl.patch, applied after it.
