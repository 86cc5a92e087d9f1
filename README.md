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

![Routed layout](runs/beaune_ptr_final.png)

## Targets and results

Figures are from run `final_1` (runs/final_1.rst), a whole sign-off of a
clean build of commit 98c77d9. Its verdict is SIGNOFF OPEN: 27 checks pass
and one is open on a fault of the sign-off command, so the design is **not
signed off**. The open items are listed below and in signoff/pending.

| target | limit | result |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz | met, +68.7 ps (shift +703 ps) |
| hold at SS, TT and FF | 0 ps | met, +8.3 ps at FF |
| feed clock | 390.625 MHz, asynchronous | met (crossings bounded at 1.0 ns) |
| scan shift at 100 MHz, chains | at most 500 flops | met, 20 chains of 405 to 422 flops |
| clock insertion delay, skew (core, SS) | 350 ps, 80 ps | 275 ps, 43 ps |
| SLVT share of cells | at most 35% | 1.03% |
| outline | 1.6:1, 48% utilization | 198.72 x 125.01 um die, core 1.600:1, 47.9% at synthesis |
| placed instances | about 50,000 | 41,245 (open, see below) |
| routing layers, GDS layers | M1 to M7, nothing on M8, M9, V7, V8 | M2 to M7, no such shapes |
| M6 and M7 tracks left to signals | at least 65% | 74.1%, 65.2% |
| static IR drop | at most 2.5% a rail | 1.70% at 89.5 mW |
| converter cycles per order | at most 8 | 8 (4 converters, 2 cycles an order) |
| cycles per decision | at most 1 | 1 |
| decision latency | at most 7 cycles | 6 |
| DRC, LVS | no class beyond a stock block's | 0 beyond the stock markers, LVS clean |

## Closed and open

Closed: function (bench, coverage, mutants, gate-level runs), equivalence,
crossings, timing in both modes at every corner, clocks, electrical rules,
placement, grid, power, static drop, DRC and LVS, and the project's own checks
listed in runs/final_1.rst.

Open:

- The router's rule check inside the sign-off command stops on the
  seven-layer technology, because V9 stays in it without a via once M8 and M9
  are removed (the specification removes only M8, M9, V7 and V8). The flow's
  own router check on the final layout stands in and finds no violation.
- The placed count is below the planned 50,000. Four converters is the most
  that the architecture allows, and the design is not padded.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, then the flow through placement and scan stitching with the
equivalence check against the RTL, the sign-off command's early checks on the
placed layout and the floorplan check. `make signoff` builds everything from
a clean checkout to GDS and the hand-off views and runs the whole sign-off and
the project's own checks. `make views` writes the abstract, the timing models
for each corner, the netlist, the parasitics and the constraints.

The project needs the machine's sign-off command `signoff`, and the open tools
Verilator, Yosys, OpenROAD and KLayout with the ASAP7 platform under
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
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table, run records and pictures |

## RTL freeze

The RTL is frozen at commit 86b79f3, the last change to rtl/. The outline given above is
fixed with it. Any later RTL change needs a reason from a report, a review or
a failing test.
