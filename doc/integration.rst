Beaune-PTR integration notes
============================

Beaune-PTR is one flat hard block, ``beaune_ptr``, placed once on the chip
between the host order queue and the TCP offload engine. These notes give
what the chip needs to place, connect, time and power it. The port behaviour
is in the Beaune-PTR interface document.

Placement and bumps
-------------------

The die is 198.72 x 125.01 um, with its wide side east-west and the south
edge toward the host order queue. The block's lower-left corner must sit on
the chip's bump grid so that, measured from that corner, the VDD bumps are
centred at (10 + 40i, 10 + 40j) um and the VSS bumps at (30 + 40i, 30 + 40j)
um. That is an offset of (-10, -10) um from a VDD bump centre, or (-30, -30)
um from a VSS bump centre. The block's M7 straps stand under these bumps and
take their current there, including the VDD bumps at y = 130 um whose pads
hang 3 um over the north edge. The block uses no layer above M7 and holds no
shapes on M8, M9, V7 or V8, so the chip can route over it on M8 and M9 and
must place the bump pads' landing vias from M8 down to the block's M7 straps.

============== ================= =================================================
edge           ports             neighbour
============== ================= =================================================
south          ``ord_*``, ``ack_*``, ``core_rst_n``, ``test_mode``, ``scan_en``, core scan ports  host order queue, test controller
south-west     ``core_clk``      chip clock spine
west           ``md_*``, ``feed_clk``, ``feed_rst_n``, feed scan ports (chains 0 to 2)  25G MAC
north          ``tx_*``          TCP offload engine
============== ================= =================================================

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``feed_clk`` at 390.625 MHz, asynchronous to
each other. The block's own tree gives ``core_clk`` about 270 ps of insertion
delay at the slow corner, and the port budgets count from the mean clock
arrival at the port registers, so the chip balances its spine to that
latency, which the block's timing views carry.

The TCP engine's receive side must be reset with ``core_rst_n``, because a
core reset abandons an open egress packet. Both resets must be low for at
least 64 ns with both clocks running. After ``core_rst_n`` rises the block
initializes its tables and raises ``ord_tready`` within 160 core cycles.
During that time the feed FIFO can fill and ``md_tready`` can fall, so the MAC
must honour ``md_tready``.

Test
----

Scan has 20 chains of at most 500 flops: chains 0 to 2 on ``feed_clk`` and
chains 3 to 19 on ``core_clk``. Shift runs at 100 MHz with ``test_mode`` and
``scan_en`` high and both resets held high. In functional mode ``test_mode``
and ``scan_en`` must be tied low.

Hand-off views
--------------

``make views`` writes the abstract (LEF), a Liberty timing model for each of
the slow, typical and fast corners, each written in a session of its own from
constraints without the driving cell, the final netlist, the parasitics and
the constraints, into ``build/beaune_ptr/views``. The GDS is
``build/beaune_ptr/6_final.gds``. The macro cells in it are empty, as the kit
ships no layout for them, and the chip's own merge must add the macro layout
if its foundry flow has one.

Power
-----

The grid is designed for 110 mW with the egress text macros at full rate,
2 mW added for each of the 24 macros. The static drop is held within 2.5% of
the supply on each rail inside the block. The chip must share its own drop
budget with the block's, since the two add.
