Design review
=============

The plan was read against the requirements by reviewers with no part in it,
who worked concrete cases through it. Each row of the first two tables is a
case that failed on the plan as first written, with the change now in the
specification and the test or run that covers it. The third table holds the
findings on the first whole sign-off, the fourth those on the change of
the clock plan and the scan order for release 1.1, the fifth those on the
28-bit epoch of release 1.2 and its ECO, and the last those on the plan of
the 1.1 GHz speed grade of release 1.3. Bench runs are named by their
plusargs, as the testbench prints them.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A message reads at edge n + 1 and writes at n + 4, so the third message after it reads on the write edge and gets the old entry. With only two result registers in U, a credit of 1,000 funds two orders of 600 sent three cycles apart.
     - serious
     - U selects among the registered read data and three result registers, youngest match first, with the slot compares made in D.
     - run ``test=hazard``, which meets distances 1 to 4 in every bank of every table
   * - R2
     - A registered ``ack_ready`` or ``tx_tready`` tells the source one edge late, so each stream can move only every other cycle. Rendering then needs 16 converter cycles an order, the decision takes 8 cycles and a check takes 2.
     - serious
     - Both ready inputs drive the load enables of two-entry output stages directly. Every other input is a pin register.
     - run ``test=workload`` (figures), runs ``test=handshake``, slow-corner timing of both ready paths in the routed layout
   * - R3
     - With three converters, four fields an order still take two rounds, so an order takes 4 cycles and 12 converter cycles, above 8.
     - serious
     - Only 2 and 4 converters are built.
     - goal ``converter_cycles_per_order``; ``make bench-converters-2`` (workload and hazard runs at two converters)
   * - R4
     - 1,024 back-to-back symbol configuration packets keep the symbol write port for 1,024 cycles. The feed FIFO fills after about 41 cycles and the MAC is held off for about 980 ns.
     - serious
     - ``ord_tready`` is low two edges after every symbol halt message, which leaves the write port to the parser at least every other cycle.
     - run ``test=feed``
   * - R5
     - A synchronously cleared ready output is still high at the edge after the reset pin falls, so a beat is taken while the logic behind it is in reset and lost with no record.
     - serious
     - Each handshake output is cleared from the second stage of its reset synchronizer, one edge before the logic behind it is reset, so no transfer is taken or offered while that logic is in reset (see also S3).
     - runs ``test=core_reset``, ``test=feed_reset``, ``test=reset_both`` and ``test=crossing_reset``; the four-state check of the handshake outputs
   * - R6
     - A core reset after three words of a feed frame resumes mid-frame and parses the fourth word as a header. A feed reset alone leaves the parser holding half a message.
     - serious
     - After any reset that clears the FIFO the feed path discards words, counting none, up to and including the next ``md_tlast``, and both resets return the parser to a message boundary. A message whose ``md_tlast`` falls elsewhere than its type says is dropped and counted.
     - runs ``test=feed_reset``, ``test=crossing_reset`` and ``test=feed``
   * - R7
     - A core reset between the two beats of an egress packet clears the egress pointers after the TCP engine took beat 1, and the next order's beats are joined to the half order.
     - serious
     - ``tx_tvalid`` falls with the core reset and the open packet is abandoned. The integration notes require the TCP engine's receive side to be reset with ``core_rst_n``.
     - run ``test=core_reset``
   * - R8
     - After power-up the tables hold random words, so an order for an unconfigured account meets random credit, headroom, tokens and band and can be accepted.
     - serious
     - Every core reset starts a 128-cycle closed initialization of the 20 check macros, and ``ord_tready`` rises after it.
     - run ``test=core_reset``; the gate-level runs from random memory contents
   * - R9
     - Check macros in back-to-back pairs face away from the logic. Three macros send 426 nets across the inner pair on M6, against 341 free tracks.
     - serious
     - Face-to-face pairs (MY on the west, R0 on the east) around north-south channels that open onto the risk logic and hold the D registers.
     - placement and global route records in runs/ (no overflow after the tree, no router violation)
   * - R10
     - The 50 ps hold on 80 to 144 macro inputs each can take about five buffers an input, which the size estimate left out.
     - serious
     - ``wmask_in`` tied high on the twelve position, credit and token macros and on the four text macros (the symbol macros need a mask, see S2), macro clock gates joined early in the tree, and the converter count chosen from a projected placed count that includes tree and hold buffers.
     - size projection in the floorplan record, 41,245 placed in run final_1 and 41,201 in run final_2 (the hold buffer count at the macro inputs is an estimate, since the macro's hold comes from its typical view)
   * - R11
     - The macro Liberty charges about 2.7 mW a running clock pin, sign-off adds 2 mW a macro and the block draws about 110 mW (an estimate, since the macro power rests on the typical view). One feed point a bump on a 40 um pitch gives about 4% of drop.
     - serious
     - Macro clocks gated by access, each rail with a bump within 30 um of every edge, a feed point on every M7 strap under each pad, and a grid derived from a 110 mW budget.
     - sign-off ``ir`` in runs final_1 (1.70%) and final_2 (1.83%), estimates that rest on the macro power
   * - R12
     - The locked cell ceiling of 100,000 lets a 150,000-cell netlist pass the size check.
     - serious as raised
     - No change to the limit as raised. It is a ceiling at twice the estimate because synthesis settings alone move the count by half. The size target is the placed count, reported by a project script and set through the converter count. The limits later set the ceiling at 82,000, twice the planned size as corrected from run final_1.
     - placed count in the README's table, from run final_2
   * - R13
     - Token refill inside U lengthens the loop to about 990 ps by gate count, against about 925 ps.
     - minor
     - The refill is computed on the raw read data ahead of the D register, and U adds at most one epoch step to a forwarded bucket.
     - slow-corner timing in the placement record (the U-stage token update at +74.5 ps) and sign-off ``slack`` in runs final_1 and final_2
   * - R14
     - Every input was given 600 ps inside the block, but ``tx_tready`` has only 1,000 - 550 = 450 ps.
     - minor
     - Budgets are stated port by port.
     - port budgets in the constraints and the sign-off ``sdc`` check

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The parser writes symbol 5 at the edge at which an order samples the read address of symbol 5. Nothing in the pipeline replaces that read, so the order depends on the macro's read-during-write behaviour, which the kit does not define.
     - serious
     - The parser's write address is compared with the symbol read address at every edge, and on a match the parser's fields are passed around the macro into D.
     - run ``test=window`` (orders every cycle around updates of their symbol), run ``test=feed``
   * - S2
     - Every write was a whole word, so the parser's next price update rewrote the status byte and lifted a halt set by configuration, including the closed state after reset.
     - serious
     - The symbol macros take a write mask by source. The parser writes price, band and feed halt, configuration writes only the configuration halt, and only written fields are forwarded.
     - run ``test=hazard`` (halts at distances 1, 3 and 4, since the gap after a halt leaves no message at distance 2), run ``test=window`` (configuration and feed halts on one symbol)
   * - S3
     - A handshake output cleared by an asynchronously cleared synchronizer falls at any time against the neighbour's clock, which can catch the fall inside its setup window.
     - serious
     - Reset assertion is synchronized as well as release. Each handshake output falls on its own clock from the second synchronizer stage, and the logic behind it is reset one edge later.
     - runs ``test=core_reset`` and ``test=feed_reset`` (each handshake output low from the fourth edge of its clock)
   * - S4
     - A token configuration carried a last epoch that the host cannot know, so a bucket configured with no tokens refilled by the whole epoch count at the next read.
     - serious
     - The block stores the configuration message's own epoch as the last epoch, and the packet carries none.
     - run ``test=hazard`` (token configuration, then an order every cycle across an epoch edge)

Findings on the first whole sign-off
------------------------------------

Run final_1 rebuilt the block from a clean checkout and ran the whole
sign-off. Each row is a fault that the run or its record brought out, with
the change made or the reason for none.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The macro has a typical view only, yet the README, the run records and the documents gave slow- and fast-corner figures of paths into and out of the macros, the hold at the macro inputs and the macro power (2 mW assumed a macro) as plain results. The worst hold at FF, +8.3 ps, is at a macro write-data input, and the macros are 72.9 mW of the 89.5 mW.
     - serious
     - Every such figure is marked as an estimate in the README, the run records and the documents.
     - the README's Targets and results; Beaune-PTR specification, Memories, Timing budget of the loop, Size and converter count and Power grid; Beaune-PTR integration notes, Ports and budgets, Power and Known limitations; rows R10 and R11 above
   * - F2
     - The ``ci`` target of the Makefile ended by printing a fixed line, "ci: 6 passed, 0 failed", which no step computed, so the CI log showed a count that nothing had counted.
     - serious
     - The line is removed, and the target prints a count that its steps produce.
     - the CI run
   * - F3
     - The token refill counts epochs modulo 2^24, about 4.29 s. A session whose bucket was last written just over a whole multiple of that before its next order gets too little refill for ceil((B - T) / 2^R) epochs, so its orders can be rejected for tokens (never wrongly accepted). With burst 10, rate shift 0 and an empty bucket, an order exactly 2^24 epochs after the last accepted one is rejected where 10 tokens were due.
     - limitation
     - None in the RTL for this release. The interface now states the window, its width and what the host sees, with a worked example.
     - Beaune-PTR interface, Token refill; Beaune-PTR integration notes, Known limitations
   * - F4
     - Hold repair inserts more than 5,000 buffers, about 13% of the placed instances (5,586 in run final_1), which cost area and power.
     - minor
     - None in this release. The count by stage, the pins that the buffer chains end on and where the buffers sit are recorded for later area and power recovery. About a quarter end at macro inputs and a third at scan inputs. The clock structure is not changed for it.
     - run final_2

Findings on the clock and scan change of release 1.1
----------------------------------------------------

Before the layout of release 1.1, the change to the macro clock branch, the
scan order and hold repair was read by a reviewer with no part in it, who had
the specification and the change only and rebuilt and timed the layout to
break it. Shift timing, hold in both modes at every corner, the chains against
their ports, setup into and out of the macros and the register paths held.
Each row is a finding, with the change made or the reason for none.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The test tables of the integration notes and the README still gave release 1.0's chains (405 to 422 flops), although the re-stitched chains hold 364 to 486 flops and eight of them changed inversion. The worst hold path and the planned size were stale too.
     - serious
     - The integration notes' test table, the README and the specification's size are written again from the chain trace and the figures of run final_3.
     - run final_3 (``check-scan-chains`` table); Beaune-PTR integration notes, Test
   * - C2
     - The scan enable and test mode trees were held after the repair of long wires, which had first shrunk a test mode buffer from ``BUFx12f`` to ``BUFx2``. The comment said otherwise.
     - serious
     - The trees are held before that repair and again after it, for the buffers it adds, and the final stage fails if any buffer of the two trees is not held.
     - run final_3 (final stage)
   * - C3
     - The re-stitch reused the old port buffer chains, which ran out to the old end flops and back: 3,026 um of scan input wiring against 2,148 um in straight lines. One scan input was left without a buffer, and its timing model read 12 ps off the block.
     - serious
     - Each chain gets a new buffer at each of its ports, and the old chains are removed.
     - run final_3; ``check-views`` in shift and functional mode
   * - C4
     - The equivalence of the final netlist holds ``scan_en`` at 0, so it cannot see a wrong chain order: scan inputs of two chains swapped still proved equal.
     - note
     - Its scope is stated with the check. The chains rest on the chain trace and the shift simulation, and the chain trace failed on that swap with four faults. ``check-equivalence`` itself failed once on a copy of the final netlist with one ``NAND2`` changed to a ``NOR2``.
     - run final_3 (``check-scan-chains``, ``check-scan-shift``, ``check-equivalence``)
   * - C5
     - The macro lead is 46 ps at the slow corner but about 33 ps at the typical and 25 ps at the fast one, so the 50 ps macro hold is not mostly met by the clock at the fast corner.
     - note
     - The specification states the lead at each corner and that it gives part of the hold. Measured on run final_3 as mean arrivals over the 48 macro clock pins and the 8,174 registers, the lead is 29.6, 19.5 and 12.5 ps at SS, TT and FF, below the figures of this finding, and the specification gives these.
     - Beaune-PTR specification, Clock tree; run final_3
   * - C6
     - With the macro lead the skew over every register and macro clock pin is about 70 ps against the 80 ps limit, and sign-off's clock check leaves the macro pins out. In shift mode the project's clock check read 38 ps, because the timer passes no rising edge through a clock gate whose test enable is held at 1, so the gated sinks went uncounted.
     - serious
     - The project's clock check frees ``test_mode`` in shift mode, so every gated register and macro pin is counted. The margin of about 10 ps is accepted and recorded.
     - run final_3 (``check-clock-tree``)
   * - C7
     - The chains are less even: the longest grows from 422 to 486 flops, about 15% more shift cycles a pattern, because the tap that takes the render queue's gated leaves carries five chains of 458 to 486 flops.
     - minor
     - None. The balance is traded for fewer hold cells, and the specification says so.
     - run final_3 (``check-scan-chains``)
   * - C8
     - Five chains hop between their tap and the render queue gates' branches, so "each chain keeps to one tap" was not exact.
     - minor
     - The specification's scan section states it.
     - Beaune-PTR specification, Scan
   * - C9
     - The delay cells are the block's electrical weak point: an ``HB1xp67`` read 265 ps of slew and 14.4 fF against 320 ps and 23 fF.
     - minor
     - None. Sign-off judges the slew and load of every pin.
     - run final_3 (sign-off's ``electrical``)
   * - C10
     - CI stopped at the stitch before the tree, so it never ran the re-stitch or the checks of the final netlist.
     - minor
     - CI builds the final layout and runs the equivalence, chain and shift checks on its netlist.
     - the CI run
   * - C11
     - The clock structure's header still described a builder tree below the macro root, the post-CTS timing summary carried another stage's name, the tool layer's README lacked the new stage, and the specification's 247 ps of setup into the macros was release 1.0's.
     - minor
     - All four are corrected.
     - this release's files

Findings on the 28-bit epoch ECO of release 1.2
-----------------------------------------------

Before the first ECO layout, the interface text of the new refill rule, the
RTL patch and the ECO scripts were given to a reviewer with no part in them,
who had only those and worked against the four patched RTL files with
benches and proofs of their own. The model and testbench patches were
written at the same time from the interface text and were not part of that
reading. Forwarding at every distance near and across 2^24, the wrap at
2^28, initialization after a reset and the copied logic against the patched
RTL held. Each row is a finding or a case that was asked for, with the
change made or the reason for none.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - An order rejected for another check hands its refilled bucket and its own epoch to the session's messages of the next three cycles, although it writes nothing. At a wrap this differs from the stored entry: an order rejected in the last epoch before a whole multiple of 2^28 epochs finds the full burst, and an order of the session within three cycles in the next epoch finds it too, where the rule on the stored entry gives T. Release 1.1 does the same at multiples of 2^24.
     - serious
     - The interface's Token refill section states the hand-over and its effect at a wrap, which never gives more tokens than the true elapsed time. Release 1.2's RTL is not changed. The reference model keeps to the stored entry, so the directed bench checks that session against its own rule. Release 1.5 fixes the finding on the 1.0 GHz grade's layout by a metal-only change: every decoded order stores the bucket that it hands on (eighth table).
     - ``eco1-epoch`` (cases "hand-over across the wrap" and "no hand-over after 4 cycles"); for release 1.5 ``eco2-epoch`` and ``eco2-formal``
   * - D2
     - Forwarding at distances 1, 2 and 3, sourced by configurations and orders, across the 2^24 boundary.
     - case
     - None needed: the low epoch bit still tells whether a step is owed, because forwarding spans three cycles and the epoch 256.
     - ``eco1-epoch`` (forwarding cases before 2^24), ``eco1-formal`` (the refill without forwarding)
   * - D3
     - The counter's wrap at 2^28.
     - case
     - None needed.
     - ``eco1-epoch`` (cases across the wrap and in the window after it), ECO equivalence
   * - D4
     - A reset in mid-traffic: the counter restarts at n0, and initialization writes zero over all 64 bits of each token entry, bits 39 to 36 too.
     - case
     - None needed. Bits 39 to 36 of the write data are cleared with the rest while the tables are initialized.
     - test=core_reset and test=reset_both on the patched bench, ECO equivalence
   * - D5
     - Bits 39 to 36 through the bank mux, both ways: the read chooses by session bit 7, and one net drives the write data of both token macros.
     - case
     - Cases on bank 1 were added to the directed bench, among them two sessions that share a table address in the two banks with different high bits.
     - ``eco1-epoch`` (bank 1 cases), ``eco1-epoch-gates``
   * - D6
     - The token macros' write mask: if it were tied low on bits 39 to 36, the new bits would never be written.
     - case
     - None needed: one mask net drives all 64 bits of each token macro.
     - ``eco1-epoch`` (a last epoch with high bits set, read back), ``eco1-epoch-gates`` on the ECO netlist
   * - D7
     - The copied cones must equal the patched RTL.
     - case
     - None needed.
     - the ECO netlist's equivalence with the patched RTL (own check and sign-off's ``equiv`` and ``rtl``)
   * - D8
     - The comparison of the two synthesized netlists is not sound in general: random patterns can miss a rarely active change, and the netlist reader takes no part selects. Port endpoints and constant inputs were not handled.
     - risk
     - Port endpoints and constant inputs are handled. A cone that reads other leaves than before counts as changed. A missed endpoint fails the equivalence of the ECO netlist with the patched RTL, which is the check that stands.
     - ECO equivalence
   * - D9
     - Each chain that takes new flops grows, and nothing checked the 500-flop limit in the ECO.
     - risk
     - The scan chain and shift checks run on the ECO netlist. The chain of the three risk-stage siblings grows from 389 to 401 flops and the counter's from 381 to 385.
     - ``check-scan-chains`` and ``check-scan-shift`` on the ECO layout
   * - D10
     - The first script removed and laid again every filler, swept cells of the start, released the old cells' places before the routed repair and rerouted clock leaves, scan nets and port nets.
     - serious
     - Every cell of the start stays locked and untouchable through both repairs, and the script fails if any of them moved or changed. The swept cells and the added flops stand as [frozen] exceptions with their reason. Fillers are not judged by the frozen placement.
     - sign-off's ``frozen`` on the ECO layout
   * - D11
     - The dead-logic sweep covered the whole database.
     - risk
     - The sweep starts from the nets that the moved endpoints left and works back through their drivers only.
     - the ECO's record of swept cells (382)
   * - D12
     - The copied cone sits on the read path out of the token macros with synthesis's sizes, doubles the load on the token macros' read data and may not meet the setup aim.
     - serious
     - The copied cells are repaired on the placement before routing, towards a 45 ps setup aim, and again on the routed wires. The first layout without that repair missed setup by 41 ps in the flow's timer.
     - sign-off's ``slack`` in both modes at every corner
   * - D13
     - The host's refresh rule counted from when the host sends, ignored back-pressure and queued orders, and left a session whose orders are all rejected out.
     - minor
     - The rule counts from the edges at which messages are taken, asks for no queued order of the session ahead of the configuration, gives 16.8 ms to 60 s as a safe window, and counts such a session as idle.
     - Beaune-PTR interface, Token refill
   * - D14
     - A step that ends with route violations still writes its database and DEF before it stops.
     - minor
     - None. Make deletes a target whose step failed, so no later step reads it.
     - the build


Findings on the plan of the 1.1 GHz speed grade (release 1.3)
-------------------------------------------------------------

Before the grade's first routed layout, the specification's section on the
grade (as first written), the grade's constraints of both modes and its
limits were given to a reviewer with no part in them, who had only those
and recomputed the budgets at 909 ps by hand: the port budgets on both
edges, the crossings and reset pins, the check path from registered read
data, insertion and skew from the south-west corner and the drop at the
grade's power. Every port budget, the 837 ps of a core cycle at the slow
corner, the macro power, the epoch times, the outline and the cell ceiling
agreed with the section, and the constraints agreed with the limits. The
only slip in the arithmetic was the 1.0 GHz comparison (924 ps, not about
925). Each row is a finding, with the change made or the reason for none,
and the run or check that covers it. Run final_5 is the whole sign-off of
the three layouts; the grade's run record holds the attempts and the
slack-by-group tables.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - E1
     - The starting point counted the endpoints of release 1.1's layout under 91 ps of slack at 1.0 GHz, but the grade's +20 ps aim needs 111 ps there: the rest of the check path, from about +104 ps, would land at +13 ps and was not counted.
     - error
     - The grade is synthesized again for 909 ps, so the 1.0 GHz layout's list is not the repair list. The slack of every endpoint group is read at 909 ps with sign-off's extraction, both on release 1.2's layout (before) and on the grade's (after), against +20 ps. The specification's starting point now gives both.
     - slack by group in the grade's run record; sign-off's ``slack`` in run final_5
   * - E2
     - The starting point came from release 1.1's layout, not release 1.2's block that the grade builds, and counted register endpoints only: output ports, macro input pins and recovery checks were missing.
     - risk
     - The before table is taken on release 1.2's ECO layout over every endpoint: registers, macro pins and output ports. The design has no asynchronous clear (Resets), so there is no recovery or removal check.
     - slack by group in the grade's run record; sign-off's ``slack``
   * - E3
     - The port table gives budgets before the 30 ps uncertainty and the 5% derate, and assumes the port's register at the mean arrival; ``tx_tready`` to its load enable has about 313 ps of delay.
     - risk
     - The section now states the net figures. Sign-off times each port path from the registers' mean arrival with its register's own clock arrival, and the grade's output ports keep +138.8 ps and more at the slow corner (run final_5).
     - sign-off's ``slack``; ``check-views`` (port groups of each model)
   * - E4
     - The macro clock lead was already inside release 1.1's +71.9 ps of the refilled count, so keeping the aim gives no new setup; it takes the same from register-to-macro paths, and clock-path derate may take part of it.
     - risk
     - The section no longer counts the lead as new setup: the read path closes by synthesis at 909 ps and repair. Setup into the macros and out of them is read at sign-off, with the derate on the whole clock path.
     - slack by group (token count and macro inputs); sign-off's ``slack``
   * - E5
     - The lead counts in the 80 ps skew over every register and macro pin, with 9.3 ps of room in release 1.1; a sign-off lead at the flow's 45 ps aim would break it, and the plan set no cap.
     - risk
     - The project's clock check judges 80 ps over every register and macro pin on sign-off's extraction. In the grade's first layout it read 76.9 ps, with the render queue's gated registers 18.6 ps after the mean; the gated branch was then built in SLVT, and the second layout read 65.1 ps and the chosen third 60.6 ps. The tree builder is bounded by a 40 ps skew, and the macro arms are aimed only in the flow's estimate.
     - ``check-clock-tree`` on the grade in run final_5
   * - E6
     - The macros have a typical view only, with a 10% derate on their delay and none on their setup and hold checks; each further 10% of real slowdown costs about 22 ps on the read path.
     - risk
     - None possible in the kit, which has no other view. Paths into and out of the macros stay marked as estimates. The refilled count keeps +43.2 ps at the slow corner in the grade (run final_5), about twice the 22 ps of a further 10%.
     - sign-off's ``slack`` (its note on the typical-only views); open, in the integration notes
   * - E7
     - The 900 ps crossing bound lies within the 909 ps period by 9 ps, and it leaves out the launch clocks' skew between the Gray pointer flops.
     - risk
     - None to the bound, which is the specification's. The Gray pointers go from one register each into their synchronizers, and sign-off judges the crossing schemes.
     - sign-off's ``crossings`` and its max-delay paths in ``slack``
   * - E8
     - The reset pins' bound of 900 ps includes the 400 ps input delay, so the wire gets 500 ps, not the "wire only" of the comment.
     - note
     - None to the bound. Sign-off counts the input delay from the reference register's clock arrival; in the grade's first layout the worst reset path had 127 ps to spare.
     - sign-off's ``slack`` (path delay group)
   * - E9
     - Repair aims at a 10 ps margin in the flow's timer against the +20 ps aim at sign-off, and "misses" and "more than sizing can give" had no figures.
     - risk
     - The aim is judged at sign-off, which read 7 to 13 ps better than the flow's timer in each layout of the grade (+35.5, +40.8 and +41.0 against +28.5). A group under +20 ps at sign-off after the routed repair would have gone back to placement; none was.
     - sign-off's ``slack``; the grade's run record
   * - E10
     - Scaling release 1.2's drop by the clock alone is optimistic for a new netlist with more cells, hold cells and SLVT.
     - risk
     - None before the layout: the drop is measured by sign-off on the grade's own layout and power.
     - sign-off's ``ir`` and ``power`` on the grade in run final_5
   * - E11
     - Capture mode (test mode 1, scan enable 0) is timed in neither mode, the scan enable's transition is not timed, the feed clock's tree has no aim, and the grade's chain lengths were not given.
     - risk
     - The specification's modes are ``func`` and ``shift`` only, as in the 1.0 GHz grade, and capture-mode timing stays untimed (listed as open in the integration notes). The feed clock's insertion and skew (164.3 ps and 14.0 ps at SS) and the chain lengths (20 chains, up to 496 flops) are read by the project's checks.
     - ``check-clock-tree`` (``feed_clk`` rows), ``check-scan-chains``, ``check-scan-shift``; capture mode: not run
   * - E12
     - The locked limits hold no insertion, skew, Vt share, chain length or track share, and no aims.
     - note
     - None to the limits. Those targets are the project's own checks, run on every layout by ``make signoff``, and the aims are read from sign-off's figures.
     - own checks in run final_5
   * - E13
     - The read path's geometry through the bank mux was not defined, and the U loop had no slack figure.
     - note
     - The check path's groups are read at sign-off: the U loop and check path at +54.2 ps and the refilled count at +43.2 ps in the grade's chosen layout (run final_5).
     - slack by group in the grade's run record
   * - E14
     - The token window shrinks from 68.7 s to 62.5 s, and no minimum is stated.
     - note
     - None: the specification sets no minimum. The interface's refresh rule and the integration notes give the window at 1.1 GHz.
     - the integration notes
   * - E15
     - Both grades share one module name, so a chip could be timed with the wrong grade's views.
     - note
     - The module name stays, so that the chip's netlist and the bench take either grade in the same slot. The integration notes list which views belong to which grade, and the grade's constraints carry its 909 ps period. The models themselves carry no grade name: open.
     - the integration notes

Findings on the plan of the compact derivative (release 1.4)
------------------------------------------------------------

The specification's section on the compact derivative (as first written),
the layout settings and scripts that build its floorplan and grid, the
bump feed points and the derivative's limits were given to a reviewer with
no part in them, who had only those, the specification's targets and the
kit's views. The review came after the derivative's first layout (attempt 1
of its run record) had been routed and signed off, and before attempts 2
and 3, so its findings could act only on those. The reviewer recomputed in
full the outline, the row and site grid, the channel widths and tracks, the
trunk length and the strap share, and estimated the band room, the routing
at the channel mouths and the drop with a model of the M6 and M7 mesh; the
insertion, the skew and the hold margins were not computed. Each row is a
finding, with the change made or the reason for none, and the run or check
that covers it. Run final_6 is the whole sign-off of the four layouts; the
derivative's run record holds the attempts.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F1
     - The outline, row and site grid agree: 181.872 x 113.670 um, 1.600:1, 55.9%, die 21,316.4 um2 inside 21,100 to 21,550. The limits' comment gives 21,150 where its goal gives 21,100.
     - note
     - None to the limits, which are locked; the goal is 21,100.
     - sign-off's ``goals`` (die area, aspect ratio); ``compact-check-floorplan`` (outline, utilization 55.9%)
   * - F2
     - The core loses 9.18 um (34 rows) in height, not 9.14 um.
     - note
     - The specification gives 9.18 um.
     - the specification
   * - F3
     - The 362, 291 and 83 pins of the three edges were not checked against the netlist, and each edge has room for several times as many at two tracks.
     - note
     - The floorplan log counts the pins of each edge and fails unless every port is placed, and the floorplan check reads every pin on its edge.
     - ``compact-check-floorplan`` (``pin_sides``, ``pin_middles``); the floorplan log
   * - F4
     - Scaling keeps the order but the pin regions are not enforced, and the west pins, scaled from the core, can end above the check rows, which move down 9.18 um unscaled.
     - risk
     - The west pins land between 20.4 and 79.9 um beside check rows at 10.8 to 79.1 um, up to 0.8 um over their top, and the specification says so. The order and record pins and the egress pins stay in the middle of their edges. Sign-off's ``frozen`` check compares the ports and pin order with release 1.2's layout.
     - sign-off's ``frozen`` (ports, pin order) in run final_6; ``compact-check-floorplan`` (``pin_middles``)
   * - F5
     - The channel width of 6.75 um, with 5.67 um of rows between the halos, agrees.
     - note
     - None.
     - ``compact-check-floorplan`` (``macro_pairs``)
   * - F6
     - After the M5 and M7 straps a channel has 360 to 415 free tracks north-south (386 on average), not about 420, against about 416 nets at its mouth.
     - risk
     - The specification gives the reviewer's figures. The global route after the tree found no edge over capacity in any attempt; the router noted 5.4% of the die over 100%, tightest 121 to 123% at a symbol pair's pin edge, and detailed routing left no violation.
     - the run record's floorplan table; the flow's router checks (0 violations); the congestion picture
   * - F7
     - An upper pair's nets reach the south band only through the gap between two lower pairs or over the lower macros on M5 and M7, which the plan does not treat.
     - risk
     - None to the floorplan, which is the 1.0 GHz grade's. The global route found no edge over capacity there.
     - the same global route figures and congestion picture
   * - F8
     - The channels are already about half full, so they cannot take the cells that leave the band under the check rows; the feed strip has room for most, and about 70 um2 has nowhere near to go. The outer west text macro stands 0.21 um inside the feed strip.
     - risk
     - None before placement. The placer took about 470 um2 out of the band into the feed strip (325 um2) and the north band (125 um2), not the channels (19 um2), with every band at 46 to 50%, and setup at sign-off keeps +48.8 ps.
     - the run record's band figures (attempt 1); sign-off's ``slack``
   * - F9
     - The band under the check rows has half its east-west tracks for the same fan-out from the 324 south pins.
     - risk
     - None. The global route after the tree found no edge over capacity in that band.
     - the flow's global route; the congestion picture
   * - F10
     - The trunk is 11.9 um shorter (1.6 ps); insertion and skew were not computed.
     - note
     - Insertion and skew are read on sign-off's extraction. Attempt 2 read 79.2 ps of skew with the macro pins 53.0 ps ahead of the registers; attempt 3 let the macro arms take smaller buffers and read 69.8 ps, with 263.6 ps of insertion.
     - ``check-clock-tree`` on the derivative in run final_6; the run record
   * - F11
     - The straps take 27.4% of the M6 and M7 tracks by the reviewer's count, against the plan's 29.0%; both pass the 65% bar.
     - note
     - The specification gives the floorplan check's count, and the project's track check reads the routed layout.
     - ``check-track-share`` (74.7% and 73.0% left to signals)
   * - F12
     - The power file has 120 VDD feed points, not 121, and the 1.0 GHz grade's has 160, not 161.
     - note
     - The specification gives 120 and 96 against 160 and 120.
     - the specification; ``check-views`` (supply pins against the feed points)
   * - F13
     - The VSS bump column at x = 190 um no longer reaches the core, so the last 27.6 um at the east edge take VSS along M6 alone; a mesh model gives 2.7 to 3.05% of drop there against 2.5%.
     - serious
     - None before the layout; more VSS straps at the east edge were the remedy kept ready. Sign-off read VSS at 2.03% (14.2 mV), its worst point at the east edge by ``u_pos[7]``, under the limit, so no strap was added.
     - sign-off's ``ir`` in run final_6
   * - F14
     - The plan's 2.2% for VDD is pessimistic; the model gives about 1.3%, and the one-sided north band is not the worst point.
     - note
     - None. Sign-off read VDD at 1.58%.
     - sign-off's ``ir`` in run final_6
   * - F15
     - The narrower channels must also hold the macro-input hold cells, and the per-class hold margins were unmeasured first values.
     - risk
     - The margins were set from attempt 1's measured distance between the flow's timer and sign-off's on sign-off's extraction (9.5, 9.5 and 10 ps). The chosen layout has 357 macro-input hold cells (release 1.2: 334) and 1,122 in all, and hold at FF reads +10.5 ps at sign-off.
     - ``compact-hold-buffers``; sign-off's ``slack``; the run record
   * - F16
     - Release 1.2's placed cells come to about 62.2% of the new core, 2 to 3 points under the 65% bound.
     - note
     - None. The floorplan check read 60.9% after placement, and sign-off reads 62.1% on the final layout.
     - ``compact-check-floorplan`` (``placed_utilization``); sign-off's figures

Findings on the metal-only ECO of release 1.5
---------------------------------------------

Before the first layout edit, the specification's section on release 1.5
(with its netlist and layout change, which is the edit plan) and the RTL
patch were given to a reviewer with no part in them, who had only those two
texts and none of the RTL around the patch, so the findings that need the
rest of the risk check rest on reasoning. G1 to G15 are its findings; K1 to
K3 are the cases the plan itself names. Each row gives the change made or
the reason for none, and the run, test or check that covers it. Run final_7
is the whole sign-off of the five layouts, and the ECO's run record has the
edit and its slacks.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The patch changes only the write enable. If the write data held ``refilled - 1`` or kept the old epoch for a rejected order, a rejected order would now store a wrong bucket.
     - serious
     - None needed. The write data is release 1.2's: the refilled count, less one only when accepted, with the order's epoch, which is exactly what U hands on.
     - ``eco2-formal`` (the stored entry equals the U register's bucket, count, burst, shift and all 28 epoch bits); ``eco2-epoch`` (exact counts)
   * - G2
     - A proof of the count alone, or a wrap case without exact counts, lets a mutant through that stores the count and keeps the old epoch.
     - serious
     - The proof compares the whole entry, the epoch included. The wrap case counts exactly ten orders accepted after the wrap and then two rejected for tokens.
     - ``eco2-formal``; ``eco2-epoch`` (case "credit rejects across the wrap")
   * - G3
     - Storing on a reject is invisible only if the refill adds up; a fractional rate or a rate of 0 would starve a session.
     - note
     - None needed. The rate is 2^R whole tokens an epoch with R from 0 to 15, so min(B, min(B, T + d1 x 2^R) + d2 x 2^R) = min(B, T + (d1 + d2) x 2^R). The interface states this.
     - the interface, Token refill in release 1.5; ``eco2-epoch`` (every case below 2^24 keeps release 1.2's counts)
   * - G4
     - ``data_order`` must be 0 for malformed and out-of-range orders and 1 for halted orders and every reject.
     - case
     - None needed: the decoder sets the order flag only for a well-formed order in range, and the halt is a reject reason at U. A halted order stores in case "no hand-over after 4 cycles".
     - ``eco2-epoch`` (cases "no hand-over after 4 cycles" and "only malformed and out of range across the wrap", the latter seen to fail once on a copy in which malformed orders also store)
   * - G5
     - A session with no orders, or with only malformed ones, still wraps after 2^28 epochs.
     - note
     - The interface says so and keeps the host's refresh rule for such sessions.
     - ``eco2-epoch`` (the idle cases "window 2^28" and "across the wrap 3" keep their release 1.2 counts)
   * - G6
     - If ``token_write`` drove any register besides the two bank write enables, the RTL would change where the netlist does not.
     - case
     - None needed: ``token_write`` feeds only ``update_token_write``. The equivalence check pairs every register by name.
     - ``eco2-equivalence`` (equal); ``eco2-equivalence-1-2`` (release 1.2's netlist differs at the two write enables alone)
   * - G7
     - The patch must reach release 1.5's copy alone.
     - case
     - The patch is applied to the copy in ``build/eco2``; the other four layouts rebuild to their release 1.4 final DEFs.
     - run final_7 (sha256 of the final DEFs); their own equivalence checks
   * - G8
     - The edit equals the RTL change only if the inverter carries ``data_order`` at its true polarity, the gates are distinct and B and C are the plain reset and bank terms.
     - case
     - The edit checks the cell types, that the inverter sits on the register's QN, that the two gates differ and share the accept net. The equivalence check runs with only the scan and test mode inputs held.
     - ``eco2-equivalence``; sign-off's ``equiv`` and ``rtl`` in run final_7
   * - G9
     - The first cycle after reset could write a garbage entry.
     - case
     - None needed: ``data_order`` is cleared by the core reset, and B is the reset term.
     - ``eco2-formal`` (reset free at every cycle); sign-off's bench (reset tests) on release 1.5's configuration
   * - G10
     - The inverter's five old loads see a new route and two more inputs, and could lose setup slack.
     - case
     - None needed. On sign-off's SS extraction they went from +681.9 to +660.1 ps; the block's worst path is elsewhere and unchanged.
     - ``eco2-paths``; sign-off's ``slack``
   * - G11
     - Hold into the write enables through the new input, with clock skew.
     - minor
     - None needed: +82.4 and +82.7 ps at FF on sign-off's extraction. The write enables' worst hold path is still the bank select (+43.7 ps).
     - ``eco2-paths``; sign-off's ``slack``
   * - G12
     - The new wires must avoid fill, the clock tree and the grid.
     - case
     - The scratch copy holds every other net's wires and the grid as fixed shapes; the fill is filler cells with no signal metal. The router ended with 0 violations, and the merged layout is checked as a whole.
     - the flow's final checks (0 route and antenna violations); sign-off's ``drc``, ``routing`` and ``antenna``
   * - G13
     - M1 must not change; the via masters must exist in the database; the accept buffer keeps loads.
     - case
     - The router uses the technology's and the layout's own vias, and the replay fails on an unknown via. The accept net keeps 19 loads.
     - ``eco2-gds-xor`` (M1 unchanged; V1 and M2 to M7 differ); sign-off's ``structure`` and ``lvs``
   * - G14
     - Antenna ratio on the new wires, with no diode allowed.
     - minor
     - None needed.
     - the flow's final checks (0); sign-off's ``antenna``
   * - G15
     - The wrap case covers one session, one bank and one reject reason.
     - case
     - Wrap cases were added on a bank 1 session rejected for the halt ("halt rejects across the wrap on bank 1") and on bank 0 sessions rejected for headroom and for the collar. Further cases give every reject reason on each bank (the halt from configuration and from the feed, collar, headroom, credit, tokens, and malformed and out-of-range orders on bank 1), each with a reject after the wrap that stores a count below the burst, found with one epoch's refill an epoch later. The tokens cases and the malformed ones cannot part the two rules and pass on release 1.2.
     - ``eco2-epoch``; ``eco2-epoch-1-2`` and ``eco2-epoch-gates-1-2`` (fail on release 1.2 on both banks' cases of every reason but the tokens and malformed or out-of-range orders)
   * - K1
     - On the fixed RTL, release 1.2's epoch bench fails its case "no hand-over after 4 cycles", because the halted order at the wrap minus 3 now stores a full bucket.
     - case
     - Release 1.5's bench patch expects the stored bucket there; release 1.2's bench stays for the other layouts.
     - ``eco2-epoch``; ``eco1-epoch`` (unchanged, on release 1.2's RTL)
   * - K2
     - Equivalence fails if the RTL names a flag that the layout change does not use (``data_token_writer``).
     - case
     - The RTL names ``data_order`` and ``data_config_token``, the registers that the edit uses.
     - ``eco2-equivalence-writer`` (fails at the two write enables on RTL that names ``data_token_writer``); sign-off's ``equiv`` and ``rtl``
   * - K3
     - Sign-off gives the same verdict with or without the fix.
     - case
     - The directed bench runs on both netlists in ``make signoff``, and the configuration asks for 2 to 20 rerouted nets. Sign-off refuses release 1.2's own layout as release 1.5's, because it is the start of the frozen comparison.
     - ``eco2-epoch-gates`` and ``eco2-epoch-gates-1-2`` in run final_7; sign-off's ``frozen`` and ``goals``
