Testbench runs, mutants and the two-converter bench
===================================================

The self-checking testbench (``tb/beaune_ptr_tb.sv`` with the reference model
``model/ptr_model.sv``) is written from the Beaune-PTR interface
specification. It drives the ports only and predicts every record and every
egress byte from the model. Sign-off runs it in Verilator once for each of the
twelve ``plusargs`` entries of ``design.json``. This record gives what each
run covers, the mutant results before and after the last changes, the mutants
that survive and why, and the bench at two converters.

Runs
----

================================ ===========================================================================
run                              what it covers
================================ ===========================================================================
``test=workload``                1,200 accepted two-beat orders back to back with live market data, then a
                                 rejected burst, with the four figures of the bench and the activity for
                                 power
``test=hazard seed=1``           same-entry pairs at distances 1 to 4 on credit, headroom, tokens and
                                 symbol state, order and configuration in both orders, in eight passes that
                                 put the entries in every memory bank, then one token an epoch met at every
                                 edge and 700 dense random messages on a few entries
``test=config seed=2``           every malformed, out-of-range and unknown message, the exact limit of each
                                 check, texts of 30 to 60 bytes with every field length, mixed traffic with
                                 a quarter bad messages
``test=handshake seed=3`` and 4  random ``ack_ready`` and ``tx_tready`` patterns, both outputs held until
                                 every queue is full, the egress buffer filled to the top
``test=feed seed=5``             1,024 symbol halt packets against full-rate feed words (``md_tready`` must
                                 stay high, no update lost), framing faults, statistics while words cross,
                                 updates waiting behind the initialization
``test=window seed=6``           orders that meet a feed update of their symbol inside and outside the window
                                 of the specification, and both halt bits in either order
``test=core_reset seed=7``       core reset alone in nine phases of the handshakes, the held beat taken at the
                                 first ready edge, a reset inside an egress packet
``test=feed_reset seed=8``       feed reset alone at each word of a message, with the order stream running
``test=reset_both seed=9``       both resets at the minimum length, together and overlapping
``test=crossing_reset seed=10``  a reset of each kind in each core cycle of a word's crossing
``test=random seed=11``          everything at once, random ready patterns, a reset of each kind
================================ ===========================================================================

All twelve runs take 0.47 s of simulation in Verilator (``rtl_simulation_s``
of the last sign-off run). They also pass in the four-state simulator of
``tools/`` (seed 1), run by hand for this record with the files of
``design.json``.

Changes to the bench
--------------------

The distance tests of the hazard run used slots 11 to 114 and accounts and
sessions below 128, so they met only the first position bank and one bank of
credit and tokens. They now run in eight passes, pass p on slots 128 p + 11 to
128 p + 114 and on the lower or upper half of accounts and sessions. The run
grew from 1,576 to 3,340 messages.

The market-data check behind the initialization asked for 16 words before
``md_tready`` falls. The specification only says that ``md_tready`` is low
while the FIFO holds 14 words or more. It does not say how many words the
parser takes out while it waits for the write port, nor where the words
discarded after the reset are dropped. So a word now counts as held from its
handshake, and the bench fails a fall before 14 words. It also prints how many
of the words came after the discarded first message. ``+inject=fifo`` raises
the bound to 64, and the run then fails as it should::

    BENCH FAIL test=core_reset time=443.961 ns: md_tready fell after 22 words, before the crossing FIFO could hold 14

The hazard run's table of pairs by distance had printed as a number in
Verilator, because its format was a concatenation. It is one literal now.

Mutants
-------

=========================== ========================== ==========================
draw                        before                     after
=========================== ========================== ==========================
all modules (bar 85%)       27 of 30 (90%), 1 proved   27 of 30 (90%), 1 proved
                            equivalent                 equivalent
control logic (bar 70%)     19 of 20 (95%)             19 of 20 (95%)
survivors                   8, 9, 11, 90               8, 9, 11, 90
=========================== ========================== ==========================

The "before" column is ``signoff run --only mutants`` on the bench before
these changes, the "after" column the final run with ``--only
design,bench,coverage,mutants``, which ended::

    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        16 of 16 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 219 s
    PASS  mutants      2 of 2 items passed, 390 s
    figures: bench_converters=4 bench_render_cycles_per_order=2 bench_check_cycles_per_order=1 bench_decision_cycles=6

Coverage stayed at 100% of lines and 269 of 271 branches. No survivor was
caught, and the reasons follow. To look for a test, we also built the bench
against the mutated design of the "before" run (the same draw) and compared
the handshake traces (``+trace``) of each survivor with the unmutated design,
run by run.

Survivors
---------

Survivor 8 inverts the clock of the write clock gate of ``u_pos[7]``, so the
macro writes at the falling edge, half a cycle early. The macros sample the
write from the U register (Beaune-PTR specification, Risk pipeline), which
changes on the rising edge, so the same word still reaches the same address.
Only a read of that address at the next rising edge can tell, and that is the
read of the message three behind the writer, whose word the design replaces
with its forwarded result (Beaune-PTR interface, Requests that meet on one
entry). The hazard run now makes distance-3 pairs on every position bank, and
the traces of all twelve runs match the unmutated design exactly. No
zero-delay test at the ports can see this mutant. A write half a cycle early
could at most show in timing, which was not looked at for it.

Survivor 9 holds the symbol read enable high for messages that are not good
orders. The extra read fetches a word that no output uses, since every order
reads its own entry at its own edge. It costs power only. With it on, all
twelve runs pass, so every record and text byte still matches the model, and
their handshake traces match the unmutated design exactly. No port test can
see it.

Survivor 11 holds bit 1 of the feed FIFO's ``claimed`` sum at 1. With it on,
``md_tready`` fell at the same handshake as without it in every fill behind
the initialization (20 words after the discarded message), also with feed gaps
of 15% to 60%, and the traces of 280 further runs (seven runs, seeds 1 to 40)
matched the unmutated design exactly. We found no port behaviour that it
changes. Even if it moved the fall, the specification is too loose for the
bench to see it, because nothing bounds the words that the parser takes out
while it waits. The specification would need a rule such as this one in its
Market data section, with the figure that the RTL gives:

    While the tables are initialized after a core reset, with only symbol
    updates offered, ``md_tready`` is low at the feed edge after the
    handshake of the 20th word that follows the first ``md_tlast`` after the
    reset. The parser takes heartbeats out of the FIFO during the initialization.

With that rule the bench could check the fall at exactly one edge. The figure
20 is what the present RTL gives, with words offered on every feed cycle and
with gaps of up to 60%. It must be confirmed from the design before it goes
into the specification. With only heartbeats offered, ``md_tready`` never fell
during the initialization.

Survivor 90 holds bit 17 of the epoch counter at 1. The refill uses only the
difference between the current epoch and the stored one, which every order and
token configuration writes from the same counter, and orders to buckets left
by the initialization are rejected for tokens with or without it. The
difference changes only once the counter itself reaches bit 17, which takes
2^17 epochs of 256 cycles, or 33,554,432 core cycles after a core reset, and
the counter cannot be preset from the ports. That is about 630 times the
53,000 core cycles of all twelve runs, so no short test reaches it and it
stays a known weakness.

Two converters
--------------

``make bench-converters-2`` (``tests/converters.mk``) copies ``rtl/`` to
``build/converters_2/rtl``, sets ``BEAUNE_CONVERTERS 2`` in the copy, builds
the bench there with Verilator and runs the workload and the hazard run. It
fails unless both end with ``BENCH PASS`` and the workload gives 4.00 cycles
an order, the figure of the specification for two converters.

======================== ============ ==========
figure                   four (built) two
======================== ============ ==========
converters               4            2
render_cycles_per_order  2.00         4.00
check_cycles_per_order   1.00         1.00
decision_cycles          6            6
hazard run               BENCH PASS   BENCH PASS
======================== ============ ==========

The other ten runs, coverage and mutants were not run at two converters.

Release 1.2: the 28-bit epoch
-----------------------------

Release 1.2's model and testbench patches (``eco/model.patch``,
``eco/tb.patch``) take the model and the bench to 28-bit epochs and the new
refill rule, and add a directed bench, ``tb/epoch_tb.sv`` in the patched
copy. Sign-off's ECO configuration runs the patched bench's twelve runs,
coverage and mutants on the patched RTL, and run final_4 gave the same
figures as release 1.1: lines 100%, 269 of 271 branches, mutants 27 of 30
(90%, one proved equivalent) over all modules and 19 of 20 (95%) in control
logic, with the same survivors 8, 9, 11 and 90.

None of the twelve runs reaches 2^24 epochs, which take 2^32 core cycles, so
they cannot tell the 1.2 rule from 1.1's. The directed bench presets the
epoch counter instead, by a hierarchical name: on the RTL it writes
``dut.u_order_path.u_ingress.epoch_count`` between two of its own
increments, and on a gate netlist (define ``EPOCH_GATES``) it forces the D
pin of each counter flop over one clock edge. Sign-off's own simulations
cannot take that preset: its bench may not reach inside the design, and its
gate simulation and mutants run flattened copies whose names differ. So the
directed bench is the project's own, in ``tests/eco1_epoch.mk``, and it
runs on the patched RTL (Verilator), on a gate netlist (the simulator of
``tools/gate_sim.mk``) and on two copies made to fail. Its 30 cases check
every record against the model and against the rule computed in the bench:

- idle sessions at 2^24, 2^24 + 1, + 2 and + 3, 2^27 + 2 and just under
  2^24 epochs, with rate shifts 0, 1, 2 and 15;
- forwarding of configurations and orders at distances 1 to 3 across 2^24;
- the counter's wrap at 2^28, with the short bucket of the window after it
  and a session whose order falls just under 2^28;
- crossings of 0x40000 and 0x8000000, which catch a counter bit held;
- token bank 1, a last epoch whose high bits are set, and two sessions
  that share a table address in the two banks;
- the hand-over of a rejected order's bucket across the wrap, and a control
  four cycles later, which the bench checks against its own rule, because
  the model refills from the stored entry.

======================================================= =========================================================
run                                                     result (run final_4's build)
======================================================= =========================================================
``eco1-epoch``, patched RTL                             PASS, 30 cases
``eco1-epoch-gates``, the ECO's final netlist           PASS
``eco1-epoch-1-1``, release 1.1's RTL                   FAIL, 33 records in six cases (all at 2^24 or more)
``eco1-epoch-gates``, release 1.1's final netlist       FAIL, the same 33 records in the same six cases
``eco1-epoch-mutant90``, epoch bit 17 held at 1         mutant caught, 9 records in five cases
======================================================= =========================================================

Mutant 90 of sign-off's draw (bit 17 of the epoch counter held at 1) is
therefore reachable now, but only by the directed bench, so sign-off still
counts it as a survivor. The directed bench on release 1.1's RTL is expected
to fail, and it is not part of CI.

The refill proof (``tests/eco1_formal.mk``, SymbiYosys with z3) proves by
k-induction, on the patched ``risk_check`` alone, that the count written
back for a rejected order equals the rule for every stored word with T <= B
and every pair of 28-bit epochs, with no forwarding in the three older
messages. T <= B holds because a configuration with tokens above burst is
rejected and initialization writes zeros; the proof assumes it. With the
fill test on elapsed bits 27 to 25 in place of 27 to 24 the proof fails with
a counterexample at D = 0x1000400, T = 0, B = 0x8000, R = 0, where 0x400
tokens were written for the burst. Accepted orders, the forwarded step and
the written epoch are not in the proof; the epoch bench and the equivalence
of the ECO netlist with the patched RTL cover them.
