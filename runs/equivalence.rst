Equivalence of the stitched netlist with the RTL
================================================

``make equivalence`` proves the stitched netlist equal to the RTL in two
steps. The RTL is proved against the synthesized netlist, with registers
free to pair by behaviour after both resets, and the synthesized netlist is
then proved against the stitched one register by register. Both steps now
pass, in 10 s together after ``make stitch`` on 5 threads. Before this change
the first step had never ended with an answer.

Cause
-----

The ack queue read its head as ``entry[read_pointer]``, with a 3-bit pointer
over five entries. Pointer values 5 to 7 read past the end of the array, which
the reference for the check leaves open (an x), while synthesis builds a
fixed value there. The job requires the netlist to match every value that an
open bit of the reference can take. The pointer never passes 4, because the
core reset clears it and it wraps after 4, but the checker has to find that
invariant before it can set those states aside. It did not find it in 822 s,
and the 128 undecided points that it named were the data inputs of
``head_data`` and ``second_data`` (64 bits each), the two registers that load
the queue head.

We confirmed the cause on the old RTL. The same reference and netlist,
checked with open reference values accepted as any value, proved equal in 9
s. That setting only served the diagnosis and is not used by the flow.

The unnamed registers in the old diagnosis were not arrays. The reference
names each register by its output net but the checker reports it by instance
number, so ``_7004_`` is ``u_order_path.u_ack.head_data``. The register
arrays appear in the reference as one named register per word (the feed FIFO
16 x 73 as ``u_feed_fifo.memory[0..15]``, the ack queue 5 x 64 as
``entry[0..4]``, the egress side array 128 x 6 as ``side_array[0..127]``),
and the render queue keeps its own named entries (``g_entry[0..7].value``),
so all of them pair. The 26 registers without a partner are bits 16 to 39 of
``digits`` and bits 2 and 3 of ``last_digit`` in
``u_renderer.g_converter[1].u_converter``. That converter only converts the
symbol, below 1,024, so nothing reads those bits and synthesis removes them.
The check counts them as dead, with no port depending on them.

Fix
---

The head read in ``rtl/ack_queue.v`` is now a mux that lists rows 0 to 4 and
gives row 0 for any other pointer value. The pointer only takes 0 to 4, so
every port sees the same value at every cycle as before. The module lints
clean alone (``verilator --lint-only -Wall -Irtl``). The whole design with
the two cell models of ``model/`` gives only warnings outside this module:
the empty ``port_clear`` pin and the unused ``scan_en`` and ``scan_in`` in
``rtl/beaune_ptr.v``, and the latch of the clock gate model.

The flow now writes the reference's findings and stops right after the
reference when one names a value that the RTL leaves open (x, z, an undriven
net, ``full_case`` or ``parallel_case``), instead of starting a search that
can only run out of time. The job still requires the netlist to match every
value of the reference, since the RTL has no open value left. Each step has a
budget of 300 s instead of 900 s, so a run without an answer fails within the
CI's 20 minutes. The check runs in the physical folder under the results
folder of the flow, since the checker refuses a path through the ``build``
link. Tool settings and log lines are in tools/README.rst.

Results
-------

Times are wall times on 5 threads. The failing cases were run on copies of
the RTL in a scratch folder.

=============================================== =========== ================================================
run                                             time        result
=============================================== =========== ================================================
old RTL, last CI run, RTL to synthesis          14 min      no answer (exit 2), budget used up at 822 s
old RTL, open values accepted (diagnosis only)  9 s         equal
new RTL, RTL to synthesis                       7.5 s       equal (exit 0)
new RTL, synthesis to stitched layout           1.9 s       equal (exit 0)
new RTL, whole ``make equivalence``             10.4 s      passed
old RTL through the new target                  11 s        stopped after the reference on the open head read
RTL copy counting the sequence number by 2      33 s        not equal (exit 1), naming ``sequence_number``
=============================================== =========== ================================================

The last two rows show that each check fails on a bad input. The first step
compares 377 outputs and 3,504 macro pins, with 8,256 reference registers
against 8,230 in the netlist (the 26 dead bits above). The second compares 357
outputs, the 20 ``scan_out`` ports less, and pairs all 8,230 registers.

The sign-off design and bench checks passed on the new RTL (``--only
design,bench``, 2 min 16 s on 3 jobs)::

    PASS  design       14 of 14 items passed, 22 s
    PASS  bench        16 of 16 items passed, 134 s
    figures: bench_converters=4 bench_render_cycles_per_order=2 bench_check_cycles_per_order=1 bench_decision_cycles=6

What was not checked
--------------------

- The test inputs ``scan_en`` and ``test_mode`` are held at 0, so scan shift
  and test mode are outside the proof. The ``scan_out`` ports are compared
  in the first step, where both designs tie them low, and left out of the
  second, because the stitched chains drive them.
- Glitches on clocks and resets and the crossings between the two clocks are
  not looked for. That check is off, as a job with two clocks needs.
- The 24 macros are compared at their pins only.
- This record rests on runs in a separate results folder. The stitched
  layout in ``build/beaune_ptr`` was built from the RTL before the change,
  and we did not rebuild it, so that the placed and routed databases made
  from it stay in step. The next ``make ci-flow`` rebuilds it from the new
  RTL.
