Beaune-PTR interface
====================

Beaune-PTR takes one binary message per core cycle from the host order queue,
checks orders against the tables, returns one 64-bit record for every message
and sends each accepted order to the TCP engine as tag=value text. This
document gives what can be seen at the ports, and what a testbench needs to
predict every output. Bit 0 of a field is its least significant bit, and byte
0 of a word is bits 7 to 0.

Ports
-----

Every port is on the core clock unless the table says otherwise.

=================== ===== ========= ============================================
port                width direction function
=================== ===== ========= ============================================
``core_clk``        1     in        core clock, 1.0 GHz
``core_rst_n``      1     in        core reset, active low, asynchronous
``feed_clk``        1     in        feed clock, 390.625 MHz, asynchronous to the core
``feed_rst_n``      1     in        feed reset, active low, asynchronous
``ord_tdata``       256   in        order or configuration beat
``ord_tvalid``      1     in        beat valid
``ord_tready``      1     out       beat taken when high with ``ord_tvalid``
``ack_data``        64    out       accept/reject record
``ack_valid``       1     out       record valid
``ack_ready``       1     in        record taken when high with ``ack_valid``
``md_tdata``        64    in        market-data word (feed clock)
``md_tkeep``        8     in        byte enables, one a byte of ``md_tdata`` (feed clock)
``md_tlast``        1     in        last word of a message (feed clock)
``md_tvalid``       1     in        word valid (feed clock)
``md_tready``       1     out       word taken when high with ``md_tvalid`` (feed clock)
``tx_tdata``        256   out       egress text beat, byte 0 first
``tx_tkeep``        32    out       byte enables of ``tx_tdata``
``tx_tlast``        1     out       last beat of an order's text
``tx_tvalid``       1     out       beat valid
``tx_tready``       1     in        beat taken when high with ``tx_tvalid``
``test_mode``       1     in        scan test; held low in functional mode
``scan_en``         1     in        scan shift enable; held low in functional mode
``scan_in``         K     in        scan chain inputs
``scan_out``        K     out       scan chain outputs
=================== ===== ========= ============================================

K is the number of scan chains, given in the specification. Every stream
follows AXI4-Stream rules. A source never withdraws ``tvalid`` or changes the
data of an offered beat before it is taken, and this block keeps the same rule
on ``ack_*`` and ``tx_*``. The order stream carries one beat a message and has
no ``tlast``.

Messages on the order stream
----------------------------

``ord_tdata[7:0]`` is the message type. Every field not listed for a type is
reserved and must be zero.

==== ===================== =========================================================
type message               fields
==== ===================== =========================================================
0x01 new order             see the order layout below
0x11 symbol halt           ``[31:16]`` symbol, ``[64]`` halt (1 halts, 0 releases), ``[191:160]`` tag
0x12 position headroom     ``[31:16]`` slot, ``[95:64]`` long headroom, ``[127:96]`` short headroom, ``[191:160]`` tag
0x13 account credit        ``[31:16]`` account, ``[127:64]`` credit, ``[191:160]`` tag
0x14 session tokens        ``[31:16]`` session, ``[79:64]`` tokens, ``[95:80]`` burst, ``[99:96]`` rate shift, ``[191:160]`` tag
0x1F feed statistics       no fields
==== ===================== =========================================================

A new order has this layout.

============= ==============================
bits          field
============= ==============================
``[7:0]``     type, 0x01
``[8]``       side, 0 for buy and 1 for sell
``[31:16]``   session, 0 to 255
``[47:32]``   account, 0 to 255
``[63:48]``   symbol, 0 to 1023
``[79:64]``   position slot, 0 to 1023
``[127:96]``  limit price in ticks, unsigned
``[159:128]`` quantity, unsigned, never zero
``[191:160]`` client order ID, unsigned
============= ==============================

The host assigns each account and symbol pair a position slot, and the block
takes the slot as given.

Accept/reject record
--------------------

Every message taken on the order stream returns exactly one record on
``ack_data``, in the order in which the messages were taken.

=========== ===============================================================
bits        field
=========== ===============================================================
``[7:0]``   message type, copied from ``ord_tdata[7:0]``
``[15:8]``  reject reasons, zero when the order is accepted or the configuration applied
``[31:16]`` sequence number, counting messages from 0 after each core reset, modulo 65,536
``[63:32]`` ``ord_tdata[191:160]`` (client order ID or tag) for every type but feed statistics
=========== ===============================================================

The reasons are bits, and a record sets every bit whose check fails.

=== ================ ===========================================================
bit reason           set when
=== ================ ===========================================================
8   malformed        the type is unknown, a reserved bit is set, or an order has zero quantity
9   out of range     a session, account, symbol or slot index is out of range, or a token configuration has tokens above burst
10  halted           the symbol is halted by configuration or by the feed
11  collar           the limit price lies outside the symbol's collar
12  headroom         the quantity exceeds the long headroom (buy) or short headroom (sell) of the slot
13  credit           the notional exceeds the account's credit
14  tokens           the session's bucket holds no token
15  (none)           always zero
=== ================ ===========================================================

When bit 8 or bit 9 is set, bits 10 to 14 are zero and no table is read or
written. For a feed statistics message, with or without reject reasons,
``[47:32]`` counts the feed messages
dropped and ``[63:48]`` the feed messages applied, each modulo 65,536 since the
later of the two resets. A statistics message taken from the fourth core edge
after either reset pin falls counts only what follows that reset. The counts
include every message whose last word was taken on ``md_*`` at least 64 core
cycles before the statistics message was taken. A dropped message can be
counted as early as the handshake of its first word. A word taken before the
first rise of ``ord_tready`` after a core reset counts here as taken at that
rise.

Tables
------

Every table entry is one 64-bit word.

============== ======= ======================================================================
table          entries entry
============== ======= ======================================================================
symbol state   1,024   ``[31:0]`` reference price, ``[55:32]`` collar band, ``[56]`` configuration halt, ``[57]`` feed halt
position       1,024   ``[31:0]`` long headroom, ``[63:32]`` short headroom
credit         256     ``[63:0]`` credit
token bucket   256     ``[15:0]`` tokens, ``[31:16]`` burst, ``[35:32]`` rate shift, ``[63:40]`` last epoch (bits 23 to 0), ``[39:36]`` last epoch (bits 27 to 24; zero in release 1.1)
============== ======= ======================================================================

The parser writes the reference price, the band and the feed halt of a symbol.
Configuration writes only the configuration halt. Orders never write the
symbol table.

Order checks
------------

An order with price p and quantity q on symbol s, slot k, account a and
session t is accepted when every check passes. Each check reads the table
entry as left by every message taken before the order, and by the parser as
stated under Feed updates against orders.

- Halt: neither halt bit of s is set.
- Collar: with reference price r and band b, r - b <= p <= r + b in exact
  integers.
- Headroom: q is at most the long headroom of k for a buy, or the short
  headroom for a sell.
- Credit: the notional p x q, a 64-bit product, is at most the credit of a.
- Tokens: the refilled token count of t is at least 1.

An accepted order subtracts q from the headroom that it used, the notional
from the credit, and one token from the refilled count. A rejected order
writes no table, except in release 1.5, where every decoded order writes its
session's token bucket (Token refill in release 1.5).

Token refill
------------

This section gives release 1.2. Release 1.1's rule, which counted epochs
modulo 2^24, follows it under Token refill in release 1.1.

The block keeps a 28-bit epoch counter that advances every 256 core cycles.
An order or token configuration taken at edge n carries the epoch
E(n) = floor((n - n0) / 256) modulo 2^28, where n0 is the first edge after
the core reset at which ``ord_tready`` is high. With stored tokens T, burst B,
rate shift R and last epoch L (28 bits: ``[63:40]`` are its low 24 bits and
``[39:36]`` its high four), take D = (E(n) - L) mod 2^28. The refilled count
is B when D is 2^24 or more, and min(B, T + D x 2^R) otherwise. An accepted
order stores that count less one and sets the last epoch to E(n). Only an
accepted order and a token configuration write the last epoch. Below 2^24
epochs of difference the rule is release 1.1's.

2^24 epochs are 2^32 core cycles, about 4.29 s at 1.0 GHz, and 2^24 epochs
of refill exceed any burst, so the bucket is full from then on. The count is
exact until D wraps: 2^28 epochs are 2^36 core cycles, about 68.7 s. When a
session's bucket was last written a true P epochs before an order and P is
2^28 or more, the block sees D = P mod 2^28, and the order finds
T + D x 2^R tokens whenever that is below B. This shortfall is a known
limitation of release 1.2. It lasts for the first

    W = ceil((B - T) / 2^R)

epochs (W x 256 ns) after every whole multiple of 2^28 epochs since the last
write, so in time each window opens within one epoch of a whole multiple of
about 68.7 s. W is largest with B = 65,535, T = 0 and R = 0, at 65,535 epochs
or 16.8 ms. Outside these windows the refill is exact.

Inside a window the host sees orders rejected for tokens (bit 14) that a full
bucket would have accepted. The first order is rejected only when
T + D x 2^R is zero, that is when T = 0 and the order falls in the first
epoch of the window (D = 0), a window of 256 ns. With T above zero, or later
in the window, the first order is accepted but leaves the bucket short, and a
burst of orders from the session runs out of tokens early. The count never
exceeds what the bucket would hold with the true elapsed time, so the window
never lets through an order that should be rejected. A rejected order does not
write the last epoch, so the session's next orders find the refill growing
again by 2^R tokens an epoch.

For example, session 9 has burst 10, rate shift 0 (one token an epoch) and no
tokens left after an accepted order at epoch 5,000. It then sends nothing for
2^24 epochs. Its next order, taken in epoch 5,000 + 2^24, has D = 2^24 and
finds the full burst of 10 tokens; release 1.1 gave it none. If it instead
sends nothing for 2^28 epochs, its next order carries E(n) = 5,000 again, so
D = 0, and the order is rejected for tokens where 10 were due. An order one
epoch later finds one token and is accepted. Had the bucket held 3 tokens at
epoch 5,000, an order in epoch 5,004 + 2^28 would find min(10, 3 + 4) = 7
tokens and be accepted, and in a burst of ten orders within that epoch the
last three would be rejected for tokens.

The host can keep an idle session out of the windows by sending it a token
configuration with the tokens equal to the burst, later than W epochs and
earlier than 2^28 epochs after the session's last accepted order or token
configuration. The epochs count from the edges at which the messages are
taken on ``ord_*``, not from when the host queues them, so the host must
leave room for back-pressure, and must send the configuration with no order
of the session queued ahead of it, because such an order would take tokens
from a bucket that the configuration then refills. Sending it between
16.8 ms and 60 s after the last write keeps every session out of the
windows. A session whose orders are all rejected writes no last epoch, so
it counts as idle here, except in release 1.5.

The times above are those of the 1.0 GHz grade. In the 1.1 GHz grade the
rule in epochs is the same and every time scales with the core period: an
epoch is 232.7 ns, 2^24 epochs about 3.90 s, 2^28 epochs about 62.5 s, and
the longest window W is 65,535 epochs or 15.3 ms. Sending the refresh
between 16.8 ms and 60 s after the last write therefore keeps every session
out of the windows in either grade.

An order or token configuration hands its bucket to the messages of the same
session that are taken in the next three cycles, and they refill from that
bucket and its epoch in place of the stored entry. An order rejected for
another check hands on its refilled count with its own epoch, although it
writes nothing. Below 2^24 epochs of difference this gives the same count
as the stored entry. At a wrap it does not: when an order of the session is
rejected in the last epoch before a whole multiple of 2^28 epochs since L
and finds the full burst there, an order within the next three cycles in
the following epoch finds the full burst as well (less one for each
accepted order between them), where the stored entry would give
T + D x 2^R with D = 0. The bucket is then as full as the true elapsed time
allows. Release 1.1 behaves the same way at whole multiples of 2^24 epochs.

Token refill in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is release 1.2's 1.0 GHz layout with one rule changed. Every
order that passes decoding (one that is neither malformed nor out of range)
stores its session's bucket: the refilled count, less one if the order is
accepted, with E(n) as the last epoch. A token configuration stores as
before. So an order rejected for halt, collar, headroom, credit or tokens
now writes the token table, and writes no other table. Malformed and
out-of-range orders write nothing and hand nothing on. The release 1.1
layout, the release 1.2 layout, the 1.1 GHz grade and the compact derivative
keep the rule above, in which only accepted orders and configurations write.

The refill adds a whole 2^R tokens an epoch and stops at B, so storing the
refilled count at an earlier epoch never changes what a later order finds
while the difference stays under 2^24 epochs:
min(B, min(B, T + d1 x 2^R) + d2 x 2^R) = min(B, T + (d1 + d2) x 2^R). The
records differ from release 1.2's only where a session's last write is
2^24 epochs or more before an order. The entry that an order stores is now
the bucket that it hands on, so the hand-over and the stored entry agree
across a wrap.

The windows of the rule above now open after whole multiples of 2^28
epochs since the session's last decoded order, not its last accepted one.
A session whose orders are all rejected therefore stays out of the windows
as long as it sends an order at least once every 2^28 - W epochs, which is
more than 68 s for every burst and rate. A session with no decoded order (no
orders at all, or only malformed or out-of-range ones) is idle and needs the
refresh as before.

For example, session 9 has burst 10, rate shift 0 and no tokens left after
an accepted order at epoch 5,000. Its account then runs out of credit, and
its orders, one a second, are all rejected for credit for 70 s. In release
1.2 its last epoch stays at 5,000, so once credit is restored an order at
epoch 5,000 + 2^28 finds D = 0 and no tokens, and is rejected for tokens
where 10 were due. In release 1.5 each rejected order stored a full bucket
with its own epoch, so that order finds the full burst of 10 and is
accepted.

Token refill in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 keeps a 24-bit epoch counter and leaves ``[39:36]`` of a token
entry at zero; the rest of this subsection is true of release 1.1 only.

The block keeps an epoch counter that advances every 256 core cycles. An
order or token configuration taken at edge n carries the epoch
E(n) = floor((n - n0) / 256) modulo 2^24, where n0 is the first edge after
the core reset at which ``ord_tready`` is high. With stored tokens T, burst B,
rate shift R and last epoch L, the refilled count is
min(B, T + ((E(n) - L) mod 2^24) x 2^R). An accepted order stores that count
less one and sets the last epoch to E(n). Only an accepted order and a token
configuration write the last epoch.

The difference of epochs is taken modulo 2^24, and 2^24 epochs are 2^32 core
cycles, about 4.29 s at 1.0 GHz. When a session's bucket was last written D
epochs before an order and D is 2^24 or more, the bucket should be full,
because 2^24 epochs of refill exceed any burst. The block adds only
d x 2^R tokens, where d = D mod 2^24, so the order finds T + d x 2^R tokens
whenever that is below B. This shortfall is a known limitation of the
release. It lasts for the first

    W = ceil((B - T) / 2^R)

epochs (W x 256 ns) after every whole multiple of 2^24 epochs since the last
write, so in time each window opens within one epoch of a whole multiple of
about 4.29 s. W is largest with B = 65,535, T = 0 and R = 0, at 65,535 epochs
or 16.8 ms. Outside these windows the refill is exact.

Inside a window the host sees orders rejected for tokens (bit 14) that a full
bucket would have accepted. The first order is rejected only when
T + d x 2^R is zero, that is when T = 0 and the order falls in the first
epoch of the window (d = 0), a window of 256 ns. With T above zero, or later
in the window, the first order is accepted but leaves the bucket short, and a
burst of orders from the session runs out of tokens early. The count never
exceeds what the bucket would hold with the true elapsed time, so the window
never lets through an order that should be rejected. A rejected order does not write the last
epoch, so the session's next orders find the refill growing again by 2^R
tokens an epoch.

For example, session 9 has burst 10, rate shift 0 (one token an epoch) and no
tokens left after an accepted order at epoch 5,000. It then sends nothing for
2^24 epochs. Its next order, taken in epoch 5,000 + 2^24, carries
E(n) = 5,000, so the refill is (5,000 - 5,000) mod 2^24 = 0 tokens and the
order is rejected for tokens, where 10 were due. An order one epoch later
finds one token and is accepted. Had the bucket held 3 tokens at epoch 5,000,
an order in epoch 5,004 + 2^24 would find min(10, 3 + 4) = 7 tokens and be
accepted, and in a burst of ten orders within that epoch the last three would
be rejected for tokens.

The host can keep an idle session out of the windows by sending it a token
configuration with the tokens equal to the burst, later than W epochs and
earlier than 2^24 epochs after the session's last accepted order or token
configuration. By then the bucket is full, so the message changes only the
last epoch.

Configuration
-------------

A configuration message that passes its checks replaces the fields that it
names, and the order after it sees the new value. Position and credit
messages replace the whole entry. A token message sets tokens, burst and rate
shift, and the block sets the last epoch to the message's own E(n), so that no
refill is owed for the time before it. A symbol halt message changes only the
configuration halt. A configuration message that fails a check writes
nothing.

After every message of type 0x11 taken at edge n, whether or not it passes
its checks, ``ord_tready`` is low at edge n + 2, which leaves the symbol
write port to the parser for one cycle.

Market data
-----------

Each market-data message is one packet on ``md_*``, ended by ``md_tlast``, in
64-bit words with every byte enabled.

==== ============== ===== ======================================================================
type message        words fields
==== ============== ===== ======================================================================
0x01 symbol update  2     word 0: ``[7:0]`` type, ``[8]`` feed halt, ``[31:16]`` symbol, ``[63:32]`` reference price; word 1: ``[23:0]`` collar band
0x02 heartbeat      1     word 0: ``[7:0]`` type
==== ============== ===== ======================================================================

A symbol update writes the reference price, band and feed halt of its symbol.
A heartbeat writes nothing. Both count as applied. A message is dropped,
counted once and writes nothing when its type is unknown, its symbol is 1,024
or above, a word has ``md_tkeep`` other than 0xFF, or ``md_tlast`` falls on
another word than its type gives. A message of unknown type is discarded up
to and including its ``md_tlast``. When ``md_tlast`` comes early the next word
starts a new message. When it comes late the words up to and including
``md_tlast`` are discarded. Reserved bits of feed words are ignored.

``md_tready`` is low while a reset acts on the feed path and while the
16-word crossing FIFO holds 14 words or more, which leaves room for the words
already on their way. The FIFO fills only during the table initialization
after a core reset, when the parser cannot write. Traffic on the order stream
never fills it.

Feed updates against orders
---------------------------

An order reads its symbol entry at edge n + 1, where n is the edge at which it
was taken. A parser write at edge w is seen by the order if w <= n + 1. The
write at the same edge as the read is seen too, since the block passes the
parser's fields around the memory. An update is seen by every order taken 24
or more core cycles after the ``md_tready`` handshake of the update's last
word and 24 or more core cycles after the first rise of ``ord_tready`` after
a core reset. It is seen by no order taken before the handshake of its first
word. Between
those two points the order sees either the old or the new entry, as one
whole entry.

Requests that meet on one entry
-------------------------------

Orders and configuration messages are applied in the order in which they are
taken, at one a cycle, with no gap needed between messages on the same entry.
A message taken one, two, three or four cycles after another on the same
position slot, account, session or symbol sees every write of the earlier
message. The orders are not free to be reordered, and a testbench can predict
each record from the model alone.

Configuration and the parser share the symbol write port. Configuration takes
it first, and the parser writes in the next free cycle. The two write
different fields of the entry, so neither overwrites the other.

The memory model returns the old word when a read and a write meet on one
address at one edge. The design never uses that word: the pipeline replaces it
with the newer result, and the parser's write is passed around the memory.

Egress text
-----------

Every accepted order is sent as one packet of text on ``tx_*``, in the order of
acceptance. The text is

``35=D|11=<order ID>|55=<symbol>|54=<side>|38=<quantity>|44=<price>|``

where ``|`` stands for the byte 0x01, side is 1 for a buy and 2 for a sell,
and the numbers are unsigned decimal in ASCII with no leading zeros (0 is
sent as ``0``). The text is 30 to 60 bytes long. Beats carry 32 bytes, with
the first byte in ``tx_tdata[7:0]``. Only the last beat of a packet may be
partial, its ``tx_tkeep`` bits set from bit 0 up, and it carries ``tx_tlast``.
Rejected orders and configuration messages send no text.

Rates and latency
-----------------

When ``ack_ready`` was high at the previous edge and is high at this one, and
the egress buffer has room for a two-beat text, ``ord_tready`` is high at
every edge, apart from the gap after a symbol halt message and while accepted
orders wait for the renderer. The record of a message taken at edge n is taken
at edge n + 7 or earlier when ``ack_ready`` has been high since edge n and
since the oldest record still waiting at edge n was taken. With four
converters and ``tx_tready`` high, the renderer sends one order every two
cycles, of one beat or two. With two converters it sends one every four
cycles.

Resets
------

Both reset pins are asynchronous and active low. Each must stay low for at
least 64 ns with both clocks running. The block samples each pin with
synchronizers in every clock domain that the reset clears, so that the pins'
edges reach every flop on a clock edge. Power-up needs a core reset; a feed
reset is optional.

================ ===================================================================================
reset            clears
================ ===================================================================================
``core_rst_n``   all core logic, the records and text in flight, the feed input register, the crossing FIFO on both sides and the parser
``feed_rst_n``   the feed input register, the crossing FIFO on both sides and the parser
================ ===================================================================================

``ord_tready``, ``ack_valid`` and ``tx_tvalid`` are low from the fourth core
edge after ``core_rst_n`` falls. ``md_tready`` is low from the fourth feed
edge after either pin falls. Each handshake output falls on its own
clock, and the logic behind it is cleared only after it has fallen, so no port
takes or offers a transfer while that logic is in reset. Messages, records,
words and text taken before that point and not yet passed on are abandoned
without a record.

A core reset abandons an open egress packet, so the TCP engine's receive side
must be reset with ``core_rst_n``. A core reset also writes every symbol,
position, credit and token entry to a closed state, in which every field is
zero but the configuration halt, which is set. Every order is rejected until
the host configures its entries and releases its symbol. The host should
release a symbol only after the feed has sent it, since a price of zero passes
the collar of an entry that the feed has not written.

After any reset that clears the crossing FIFO, the feed path discards words up
to and including the next ``md_tlast``, counting them neither as dropped nor
as applied, and the parser starts at the next message. So when a reset ends
inside a message its tail is discarded, and when it ends between messages the
whole of the next message is. A message cut by a reset counts as neither
dropped nor applied. ``md_tready`` rises within 16 feed cycles after both pins are high.
``ord_tready`` rises within 160 core cycles after ``core_rst_n`` rises, once
the tables are initialized, and a beat can be taken at the first edge at which
it is high. A feed reset alone does not stop the order stream.

Test mode
---------

``test_mode`` high takes the reset pins past their synchronizers and holds
every clock gate open. ``scan_en`` high shifts every chain by one bit a clock
edge, from ``scan_in[i]`` to ``scan_out[i]``. Each chain is on one clock only.
Both inputs are held low in functional mode.
