Interface
=========

The reassembler is seen from outside as ``rsm_top``. It takes packet
descriptors from the receive pipeline, returns one packet ack for each of
them to the reliability engine, and hands one completion for each retired
message to the host writer. Software reaches configuration and counters over
AXI4-Lite. Inside, four copies of the hardened slice ``rsm_slice`` each own 64
peers. This page gives what is seen at the ports and registers of both levels,
and is the reference for the testbench and the reference model.

All times are in cycles of ``clk`` (960 ps) unless stated. Every field is
little-endian within its bus: a field written ``[a:b]`` occupies those bits.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 960 ps
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, 1920 ps, rising with every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, asynchronous assertion
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - descriptor handshake on ``clk``
   * - ``desc_data``
     - in
     - 128
     - descriptor, see below
   * - ``cmp_valid``, ``cmp_ready``
     - out, in
     - 1, 1
     - completion handshake on ``clk``
   * - ``cmp_data``
     - out
     - 96
     - completion, see below
   * - ``re_tx_valid``
     - out
     - 1
     - an ack word is on ``re_tx_data`` this cycle (no ready, credit based)
   * - ``re_tx_data``
     - out
     - 64
     - ack word, see below
   * - ``re_credit``
     - in
     - 1
     - one credit at each ``clk`` rising edge at which it is high and ``re_up`` is high
   * - ``re_up``
     - out
     - 1
     - registered; high once the core is out of reset and initialised
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - write response, always OKAY
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - read data, always OKAY
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     -
     - scan; ``scan_en`` is 0 in functional mode

Handshakes follow AXI rules: a transfer happens on a rising edge of its clock
with valid and ready both high, and a valid, once raised, holds with its data
until the transfer. All outputs come straight from flops.

Descriptor (``desc_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [7:0]
     - ``peer``
     - source peer, 0 to 255
   * - [23:8]
     - ``psn``
     - per-peer packet sequence number, wraps at 2^16
   * - [39:24]
     - ``msn``
     - per-peer message sequence number, wraps at 2^16
   * - [63:40]
     - ``offset``
     - byte offset of the payload in its message
   * - [79:64]
     - ``length``
     - payload bytes
   * - [103:80]
     - ``msg_len``
     - total message bytes
   * - [127:104]
     - reserved
     - must be zero

A descriptor is malformed when ``length`` is 0, when ``offset + length``
(25-bit sum) exceeds ``msg_len``, or when a reserved bit is set.

Ack word (``re_tx_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~

Each word carries up to three independent fields. A field whose kind or valid
bit is 0 is empty. ``re_tx_valid`` is high only when at least one field is
full.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [2:0]
     - ``ack_kind``
     - packet ack: 0 none, 1 ACK, 2 DUP, 3 NACK_SEQ, 4 NACK_DROP, 5 NACK_ERR,
       6 INIT_DONE
   * - [10:3]
     - ``ack_peer``
     - peer of the acknowledged descriptor
   * - [26:11]
     - ``ack_psn``
     - PSN of the acknowledged descriptor (always its own)
   * - [27]
     - ``credit_valid``
     - one message credit returned
   * - [35:28]
     - ``credit_peer``
     - peer of the retired message
   * - [36]
     - ``tmo_valid``
     - timeout NACK
   * - [44:37]
     - ``tmo_peer``
     - peer of the stalled message
   * - [60:45]
     - ``tmo_msn``
     - MSN of the stalled message
   * - [63:61]
     - reserved
     - zero

Packet ack kinds:

* ACK: the packet is new and was accepted. In the ECO build a packet that
  fails the length check was acked ACK before the check dropped it (see Length
  check).
* DUP: the packet had been received before, or belongs to a message that is
  already behind the message window (a late packet). It is not needed again.
* NACK_SEQ: the PSN is ahead of the 256-packet window and the packet was
  dropped. The window base is stalled at the lowest PSN that the engine has
  not seen acknowledged with ACK or DUP, and the engine should resend from
  there. At most one NACK_SEQ is outstanding per peer.
* NACK_DROP: as NACK_SEQ, but a NACK_SEQ for this peer is already
  outstanding, so no new recovery is requested. The packet must be sent again
  later.
* NACK_ERR: the descriptor was malformed, or its MSN is ahead of the message
  window. It was dropped and the slice's error-status bit is set.
* INIT_DONE: a peer-init command has taken effect in its slice. ``ack_psn``
  holds the new base. Messages of the peer that were still in the window are
  gone without completion or credit, so the engine restarts the peer's message
  credits and acks from this word on. Every message credit of the peer's old
  connection arrives in an earlier word, and the INIT_DONE word carries no
  credit of its own peer. The engine may send the new connection once its
  PEER_INIT write is answered. That connection's credits come after the
  INIT_DONE word. Timeout NACKs are not ordered against INIT_DONE. One
  of the old connection can follow it and one of the new connection can
  precede it, and the engine acts on each by its MSN.

The outstanding NACK_SEQ of a peer ends when a packet with the PSN that was the
window base at the time of the NACK_SEQ is acknowledged ACK or DUP (a late
packet of an expired message is acked DUP), or when the peer is initialised.

Every descriptor gets exactly one packet ack, except one whose ack has not
left when a core reset reaches the block, which gets none. A peer-init command
gets one INIT_DONE. A peer's packet acks leave in the order in which its
descriptors were accepted. The bits of an empty field are zero.

Completion (``cmp_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [7:0]
     - ``peer``
     -
   * - [23:8]
     - ``msn``
     -
   * - [47:24]
     - ``msg_len``
     - the message length; 0 for an expired message
   * - [49:48]
     - ``status``
     - 0 complete, 1 expired
   * - [65:50]
     - ``timestamp``
     - ``clk`` cycle count (mod 2^16) at retirement, counted from the slice's
       release from the core reset, in step in all four slices
   * - [95:66]
     - reserved
     - zero

Completions of one peer leave in MSN order with no MSN skipped, except at a
peer init, after which they continue from the new head. Completions of
different peers may interleave in any order.

Function
--------

Peers and slices
~~~~~~~~~~~~~~~~

A descriptor for peer ``p`` goes to slice
``p[1:0] ^ p[3:2] ^ p[5:4] ^ p[7:6]`` as local peer ``p[7:2]``. Conversely a
slice ``s`` maps local peer ``l`` back to ``{l, s ^ l[1:0] ^ l[3:2] ^ l[5:4]}``.

Packet window
~~~~~~~~~~~~~

Each peer has a window base ``base`` (reset 0). For a packet with PSN ``q``,
let ``e = (q - base) mod 2^16``:

* ``e >= 2^15``: behind the window, DUP.
* ``e < 256``: inside. The packet is a duplicate (DUP) if it was received
  since it entered the window, else it is new.
* otherwise ahead: NACK_SEQ or NACK_DROP, dropped.

After a new packet is marked received, ``base`` advances past every received
PSN, so ``base`` is always the lowest PSN not yet received.

Message window
~~~~~~~~~~~~~~

Each peer has a head MSN ``head`` (reset 0) and ``SLOTS`` = 8 message slots;
MSN ``m`` uses slot ``m mod 8``. For an inside-window packet that is not a
duplicate and is well formed, let ``d = (msn - head) mod 2^16``:

* ``d < 8``: in the window. The packet is marked received, acked ACK, and its
  length is added to its message's coverage.
* ``d >= 2^15``: late (message already retired). Marked received, acked
  DUP, no coverage update.
* otherwise: MSN ahead of the window, NACK_ERR, not marked, error-status set.

``d`` is taken against the head when the packet is judged. A packet of a
message that has expired but not yet retired is in the window: it is acked
ACK and its bytes are counted, and the message still retires as expired.

A malformed descriptor inside the window is NACK_ERR, not marked, and sets
error-status. A duplicate or out-of-window PSN is judged on its PSN alone:
such a descriptor is never NACK_ERR.

A message is opened by its first accepted packet, which records ``msg_len``.
The ``msg_len`` of later packets is not compared with it. Covered bytes are
counted modulo 2^24. A count that passes ``msg_len`` without equalling it does
not complete the message, which then ends by expiry, unless the count wraps
onto ``msg_len`` again.
Opening MSN ``head + d`` also opens every unopened slot between the head and
it, so that a message whose packets are all lost can time out. A message
completes when its covered bytes equal the ``msg_len`` recorded at opening.

Retirement
~~~~~~~~~~

The head message of a peer retires when it is complete (status 0) or expired
(status 1, ``msg_len`` 0). Retiring frees the slot, increments ``head`` and
returns one message credit (``credit_valid``/``credit_peer``) for the peer. A
slice retires at most one message per cycle, round-robin over its peers. Every
retired message produces exactly one completion and exactly one credit.

The peer of the slice's latest completion may retire ahead of its turn, but
not in two grants in a row. Once the head message of a peer is complete, its
slice retires at most 400 messages of other peers before it, provided no peer
of the slice is initialised meanwhile. Two rounds of 64 grants make up 128 of
them, 20 cover messages already on their way, and the other 252 are up to four
messages of each of the 63 other peers that can pass one waiting in the second
re-read slot. This bound applies to the frozen build and the first two ECO
builds. The third ECO build has a tighter one (section Re-read slot turn).

Loss detection
~~~~~~~~~~~~~~

A sweeper visits every slot of every peer once in 512 cycles. A slot is
waiting when it is open, not complete and not expired. A waiting slot ages by
one if, since the last visit, it received no new packet (a packet counts if it
reaches the message window while its message is still there, even if that
message has retired since. A late packet never counts) and its peer was not
initialised. Any other slot is rearmed (age and retry count cleared). When the
age reaches or passes ``TIMEOUT``, the block expires the message if its retry
count already equals or exceeds ``RETRIES``, and otherwise sends
a timeout NACK (peer, MSN), counts a retry and restarts the age. A message
without progress therefore gets ``RETRIES`` timeout NACKs and expires at the
next timeout (``RETRIES`` = 0 expires at the first). ``TIMEOUT`` = 0 turns
timeouts off. The sweep pauses while ``CONTROL[0]`` is 0, during
initialisation, and while its event queue is full.

Peer initialisation
~~~~~~~~~~~~~~~~~~~

A write to ``PEER_INIT`` queues a command that enters the descriptor stream
behind every descriptor already accepted. It takes ``PEER_INIT_ARG`` as it was
at the write, and ``desc_ready`` is low from the write until the command has
entered the stream. A command enters the stream only after the INIT_DONE of
the one before it. In its slot the peer gets the new
``base`` and ``head`` from ``PEER_INIT_ARG``, an empty message window, no
received packets, no outstanding NACK_SEQ and coverage that matches no MSN.
Descriptors of that peer accepted before the command are judged on the old
state, those after it on the new. Messages still in the window are dropped
without completion or credit, except one that retires before the command
reaches the window (within 3 cycles of its arrival in the slice), which still
gives its completion and credit, and that credit reaches the engine before the
INIT_DONE. The slice issues no descriptor while its INIT_DONE waits.

Length check (ECO)
~~~~~~~~~~~~~~~~~~

The ECO build of the slice (``rsm_slice_eco``, and ``rsm_top_eco`` with it)
adds one check to the coverage update. The frozen build does not have it.

A packet that reaches the coverage update (in the message window, new and well
formed, so acked ACK) reads its message's coverage word. When the word's MSN
tag equals the packet's MSN, the message is already open and its word holds
the ``msg_len`` recorded at opening (``L``). The packet is then dropped when
``offset + length > L``. Both sides are unsigned 24-bit values: the sum fits
in 24 bits because a well-formed descriptor has ``offset + length <=
msg_len``.

When the tag differs, the packet opens the message and records its own
``msg_len``, which it has already passed at classification, so an opening
packet is not dropped by this check. This holds when the slot held an older
message of another length, after a peer init and after the reset
initialisation, since those words carry tags that match no MSN. The one
exception is the tag alias of the Design review page, row M4: after 8,192
expiries in a row without a packet in one slot, the old word's tag equals the
new MSN, so the opening packet is compared with the old length.
The second ECO build closes that exception (section Coverage tag clear).

The word read is always the one left by every earlier packet of the slice. A
slice starts a descriptor at most every other cycle, and an earlier packet's
coverage write is captured at the rising edge before the later packet's read.
The second packet of a message, one slot behind the packet that opened it, is
therefore compared with the length that its own message recorded and never
with the previous occupant's. There is no forwarding path.

A dropped packet leaves:

.. list-table::
   :header-rows: 1

   * - state
     - after the drop
   * - packet ack
     - ACK, already sent at classification; no second ack
   * - bitmap and window base
     - the PSN stays received and the base advances over it as for any new
       packet, so a resend of it is acked DUP and adds no bytes
   * - coverage word
     - unchanged; its bytes are not added
   * - message window
     - unchanged: no completion and no progress bit for the slot, so the
       message completes only if its other packets cover exactly ``L``, and
       otherwise times out and expires
   * - slice counters
     - ``DESC`` and ``ACKS`` count it as at classification; ``ERRORS``
       does not
   * - ``err_status``
     - set; on the slice pin from the second cycle after the one in which
       the packet's ack is on ``ack_valid``. An AXI read of ``ERR_STATUS``
       whose address is accepted after the packet's ack word has been sent
       on ``re_tx_data`` returns the bit set

A drop and an ``ERR_STATUS`` clear that reach the slice's error-status bit in
one cycle leave it set, as a descriptor error does. A core reset clears the bit
and loses a drop still in the pipeline. A packet of a message that has expired
but not retired is checked like any other, and the message still retires
expired.

Coverage tag clear (second ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second ECO build of the slice (``rsm_slice_eco2``, and ``rsm_top_eco2``
with it) adds one write to every retirement of an expired message, on top of
the length check. The earlier builds do not have it.

Without it a coverage word keeps its tag until a packet of its slot writes it
again. A message that expires without a packet writes nothing, so after 8,192
such expiries in a row in one slot the MSN 65,536 later matches the old tag,
and that message completes on bytes that it never received (Design review
page, rows M4 and E4).

Every retirement of an expired message (status 1) of slot ``s`` now clears the
slot's coverage word:

* The retirement itself is unchanged. Its completion, its credit and the head
  advance come in the same cycles as in the earlier builds.
* The retirement queues a write of the tag ``{13'b0, ~s}`` to the word, the tag
  that a peer init and the reset initialisation write. No MSN of slot ``s``
  matches it. The other fields of the word are not defined after the clear,
  and are never read while the tag matches no MSN.
* A queued clear is written in a cycle in which its bank is idle: no
  descriptor reads or writes the bank, no retirement re-read uses it, and no
  peer init or reset initialisation writes it. Each bank keeps its clears in
  order.
* From the cycle in which the retirement commits until every queued clear of
  the slice is written, the slice issues no descriptor. Descriptors wait in
  the slice queue and then in the top, as for any other hold.
* A completed message writes nothing, since its own packets wrote its tag.

A descriptor judged in the commit cycle itself is judged against the old
head. An expired retirement with no other clear queued holds issue for at most
5 cycles, and for at most 7 when a peer init issued in the cycle before it.
Seen at the ports, each cycle of hold delays the packet acks of the slice's
waiting descriptors by one cycle. Expired retirements that follow each other hold issue until the last
queued clear is written, each clear taking the bank's next idle cycle after a
waiting re-read. These bounds come from working the cases through the RTL,
not from a model run. The bench's ``clear_init_hold`` test puts a peer init at
32 offsets around an expiry, and the longest hold it reached, measured in a
copy of the RTL with trace lines added, was 6 cycles, so the bound of 7 may
be one cycle loose. Each bank queues up to 8 clears, and the hold keeps the
queue from filling (at most 7, which the RTL asserts).

While clears hold issue, the slice starts no descriptor, so a burst of
expiries lowers the slice's descriptor rate, and once its queue and credits
are used the top stops taking descriptors for it. The ack latency of 9 cycles
holds only while no clear is queued or committing in the slice. Section
Throughput and latency gives measured figures for sustained expiries and for
a burst, which are not limits.

A clear writes the whole word. Its tag is ``{13'b0, ~s}``, and its other
fields carry whatever the modify stage last computed from that bank, which are
never read while the tag matches no MSN. In a four-state simulation, a clear
that is the bank's first access after the reset initialisation writes unknown
values there, and the next message of that slot can then read them as
unknown covered bytes. The hardware is not affected.

The clear meets other requests as follows:

* **Next message of the slot.** MSN ``m + 8`` enters the message window when
  the head passes ``m``, at the retirement's commit. A packet of ``m + 8``
  judged before that is ahead of the window (NACK_ERR) and reads no word. A
  packet judged later was issued after the clear was written. Its opening
  packet, and a packet of a later MSN that opens ``m + 8`` by the gap rule,
  therefore find the cleared word or one written since by a packet of
  ``m + 8``, and a clear never lands after ``m + 8`` has written its word.
* **Packet of the expired message.** A packet of ``m`` judged before the
  retirement reads and writes the word before the clear is written, and is
  length-checked as any other. One judged after it is late (DUP) and reads no
  word.
* **Peer init.** While clears are queued no command issues, so an init meets
  a clear only when it issued first. The clear then waits for the init's
  writes and puts a non-matching tag over the init's. Which messages still
  retire ahead of an init is unchanged (section Peer initialisation).
* **Reset.** A core reset empties the queues, and the reset initialisation
  writes every word.
* **Retirement re-read.** A re-read goes first, and the clear takes the next
  idle cycle of the bank. The re-read's wait is unchanged.

Re-read slot turn (third ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third ECO build of the slice (``rsm_slice_eco3``, and ``rsm_top_eco3``
with it) bounds how often one re-read slot of the retirement can pass the
other. It has the length check and the tag clear as well. The earlier builds
do not have it.

A granted message whose length is not in the latest completion record moves
to the re-read slot of its coverage bank (bank ``msn[2] ^ peer[0]``, the
peer's index within its slice), reads its word there when the bank is idle
and commits in the cycle that the data arrives. Slot 0 commits first whenever
both slots have their data, so in the earlier builds a message waiting in
slot 1 can be passed by every message that goes through slot 0 meanwhile
(Design review page, row C4).

The third ECO build keeps a turn bit (``turn_q``, reset 0):

* A commit of slot 0 sets the turn to 1, and a commit of slot 1 sets it to 0.
  Nothing else changes it but the core reset.
* While the turn is 1 and slot 1 holds its length in its register, slot 0
  does not send its read. It sends it once slot 1 has committed or been
  cancelled.
* The grant between the slots is that of the earlier builds: slot 0 commits
  first when both have their data, and the held message commits only when
  neither has.

A message waiting with its data in slot 1 is therefore passed at most once
by slot 0 (by a read already sent), and a message that holds its length in
slot 0 is never passed by one that fills slot 1 after it. Once the head message of a peer is complete, its slice retires at
most 149 messages of other peers before it, provided no peer of the slice is
initialised meanwhile. This is the sum of section Retirement with the 252
passes through the other slot cut to one: 128 for two rounds of grants, 20 for
messages already on their way and 1. The 20 cover the messages already in the
retirement when the head completes (at most 4) and the commits of other peers
while the head's own read waits for its bank (at most 5 cycles, which the
pipeline model bounds, so at most 6 commits). The bound holds for a head that
expires or that is the latest completion too, since those commit from the
held register and wait no longer. It comes from working the cases through the
RTL, not from a model run. ``+test=retire_fairness`` measures it.

The turn acts only on slot 0's read request, never on the grant, so the
retirement's commit path keeps its timing. It costs one register and its set,
clear and hold logic, and one gate on slot 0's request to the coverage bank.
It is made in metal from the base's spare cells, and the register joins a
scan chain. A read that slot 0 holds back inserts no issue bubble, except in
the first cycle of the hold when it had waited for its bank in the cycle
before, which keeps the bubble's logic as it was.

A retirement still commits in every cycle in which a slot has its data or the
held message is ready, and the FIFO and credits have room, unless a peer
init of another peer reaches the window in that cycle (section Retirement).
The descriptor path and the tag clear's hold follow the same rules as in the
second ECO build, so the throughput and ack latency of section Throughput and
latency hold for this build too. We read this from the RTL, and the bench
measures both on this build.

The turn meets other requests as follows:

* **Peer init.** An init of a slot's peer cancels the slot, and the turn stays
  where it is. A cancelled slot 1 no longer holds slot 0's read back. The
  bound above, like that of section Retirement, holds only without peer
  inits.
* **Reset.** A core reset sets the turn to 0 and empties both slots.
* **Expired head.** An expired head commits from the held register and never
  uses a slot, so it neither moves nor waits for the turn. Its commit, its tag
  clear and the issue hold are those of section Coverage tag clear.
* **Latest completion.** The grant is unchanged, including the rule that lets
  the peer of the latest completion go ahead. A message whose length is in
  that record also commits from the held register.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two descriptors of one peer or one message in one slice
     - judged and applied in arrival order, as if one at a time
   * - sweeper fetch and a new packet on the same slot in one cycle
     - the packet's progress is kept for the next visit (a packet that the
       ECO's length check drops sets no progress)
   * - ``ERR_STATUS`` read and a length drop (ECO) in one cycle
     - the read returns the bit before or after the drop (order free)
   * - expire and the completing packet of one message
     - the first to reach the window wins; the other does nothing. In the same
       cycle the completion wins. Either way one completion and one credit
   * - a packet of an expired message and that message's retirement within a
       few cycles
     - acked ACK and counted. It sets progress only if it reaches the window
       first (order free)
   * - peer init and descriptors of that peer in flight
     - stream order, as above
   * - peer init and an expire fetched before it
     - the top drops every expire for that peer from the cycle its init
       command is steered until its INIT_DONE reaches the top, and every
       expire already queued at that point, so no expire of the old
       connection reaches a message of the new one
   * - a descriptor error or a length drop (ECO) and an ``ERR_STATUS`` clear
       in one cycle
     - the bit stays set
   * - an expire whose slot differs from ``msn[2:0]``
     - ignored
   * - tag clear of an expired message (second ECO) and a packet of the
       slot's next message
     - no descriptor issues until the clear is written, so the packet finds
       the cleared word, or one written since by its own message (section
       Coverage tag clear)
   * - tag clear and a packet of the expired message
     - a packet judged before the retirement reads and writes the word first;
       one judged after it is late
   * - tag clear and a re-read, a peer init or the reset initialisation on one
       bank
     - the clear waits for the other access; a core reset empties the queues
   * - both re-read slots with their data in one cycle
     - slot 0 commits. In the third ECO build slot 0 then sends no further
       read while slot 1 holds its length, so slot 1 waits for at most one
       commit of slot 0 (section Re-read slot turn)
   * - peer init of the peer in a re-read slot (third ECO)
     - the slot is cancelled and the turn does not move
   * - AXI read of a counter and its update in one cycle
     - the read returns the value before or after the update (order free)
   * - AXI write and read pending together
     - a write whose address and data have both arrived is performed before a
       waiting read
   * - ``cmp_ready`` held low
     - completions wait in the retirement FIFOs; then retirement stops, then
       window updates go on, descriptor intake stops only when ack credits or
       slice queues run out
   * - ``re_credit`` withheld
     - no ack word is sent; acks queue, then descriptor intake stops

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block accepts one descriptor per cycle when peers are spread over the four
slices. A slice starts at most one descriptor every other cycle. Re-read
bubbles and tag clears cost it starts, so a slice fed alone sustains slightly
less. The packet ack of a
descriptor accepted with its slice queue empty and no other ack competing is
on ``re_tx_data`` 9 cycles after the cycle in which it was accepted (limit
11), provided the block holds an engine credit. A retirement re-read that
waits, and in the second and third ECO builds a tag clear, can hold issue and
delay it (section Coverage tag clear). The slot turn of the third ECO build
changes neither figure (section Re-read slot turn).

Under load the ack latency is set by queueing in the slices. These figures
are measurements of the second ECO build's testbench in the four-state
simulator (runs ``+test=workload`` and ``+test=loss,expire_rows`` with its
``expire_load`` part, at commit ``c55b0fd`` plus the bench of the release 1.1
reading), not limits:

.. list-table::
   :header-rows: 1

   * - load
     - descriptors per 1000 cycles
     - ack latency, worst / 99th percentile
   * - sustained workload, no expiry
     - 1000
     - 30 / 25 cycles
   * - sustained workload, 2% of messages lost whole, ``TIMEOUT`` 2,
       ``RETRIES`` 1 (19 expiries per 1000 cycles)
     - 999
     - 30 / 24 cycles

A burst of 112 expired retirements in one slice within 195 cycles (16 peers
with 7 expiries each, ``TIMEOUT`` 1, ``RETRIES`` 0) lowered that slice's
descriptor rate from 474 to 107 per 1000 cycles while the burst lasted, with
its queue kept full. The specification gives no bound for either case.

Once a slice that holds issue has its own places full, the next descriptor
bound for it stops the whole descriptor port, so descriptors for the other
slices wait too. We state this from the RTL of ``rsm_top_intake``:

* The intake keeps no queue per slice. Every descriptor taken at the port
  passes in order through two registers, ``main_entry`` and ``skid_entry``.
* The descriptor in ``main_entry`` is steered (``steer``) only while the
  credit count of its slice is not zero (``credit_ok[main_slice]``).
  Otherwise it stays there, the next descriptor taken goes into
  ``skid_entry``, and ``desc_ready`` is low while ``skid_entry`` is full.
* The only places for one slice are its own eight (input register and
  seven-entry queue, ``rsm_slice_queue``), which the top counts as
  ``desc_credit`` credits. A slice that issues nothing therefore takes at
  most 8 more descriptors. The intake then holds at most 2 more, the one
  bound for that slice in ``main_entry`` and one for any slice in
  ``skid_entry``, and ``desc_ready`` stays low until a credit of that slice
  returns.

With peers hashed uniformly, one descriptor in four is bound for the slowed
slice. Once its eight places are full, the top steers one descriptor to it
for each one that it issues, and the port takes on average three descriptors
for the other slices between two of them. A slice that issues ``r``
descriptors per 1000 cycles during a burst therefore limits the whole port to
about ``4 r``. For the burst above (``r`` = 107) that is at most about
4 x 107 = 428 descriptors per 1000 cycles at the port, against 1000 without
the burst. The slice's free places at the start of a burst (up to 8) and the
intake's two registers let about 4 x 8 + 2 = 34 more descriptors through, so
over a burst as short as the measured one (195 cycles) the port takes at most
about 34 + 0.428 x 195 = 117 descriptors, about 600 per 1000 cycles.

These port figures are derived from the RTL and have not been measured. The
burst of ``expire_load`` offers descriptors to the slowed slice alone, so
measuring the port needs a change to the testbench, which is locked for the
current release.

Credits
~~~~~~~

Every credit loop of the block, at the top's ports and at the slice's, is
counted by its receiver.

.. list-table::
   :header-rows: 1

   * - credit
     - counted by
     - width
     - after reset
     - most held
     - at the cap
   * - ``re_credit``
     - top
     - 16
     - 0
     - 65,535
     - a further credit is lost
   * - ``ack_credit``
     - slice
     - 4
     - 8
     - 8
     - cannot be passed: the top returns one credit for each ack word it has
       taken from the slice
   * - ``desc_credit``
     - top, one count for each slice
     - 4
     - 0, then 8 pulses after initialisation
     - 8
     - cannot be passed: the slice returns one credit for each descriptor it
       issues from its 8 places
   * - ``cmp_credit``
     - slice
     - 3
     - 4
     - 4
     - cannot be passed: the top returns one credit for each completion it
       takes from its 4-entry queue for the slice

The engine count saturates. A credit that arrives while the block holds
65,535 is lost unless a word takes one in the same cycle, so an engine that
grants more than 65,535 credits ahead gets at most 65,535 words before its
next credit. The three slice counts do not saturate and are not checked, so a
partner must never return more credits than it was given.

Clocks and resets
-----------------

``axi_clk`` is ``clk`` divided by two from the same source, so transfers
between the domains are timed as synchronous paths of one ``clk`` period.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears all core state and every SRAM (256 cycles of initialisation
       after release). ``desc_ready``, ``cmp_valid``, ``re_tx_valid`` and
       ``re_up`` are low from the third ``clk`` rising edge after assertion
       until initialisation ends. Credits granted before are void: the engine
       restarts its count when ``re_up`` rises and grants afresh.
       ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low from the
       third ``axi_clk`` rising edge after assertion until the fourth
       ``axi_clk`` rising edge after ``rst_n`` rises, so no AXI transfer is
       taken in between. An access taken before is held and completes after
       release, with the effect of one access made after the reset.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - clears the AXI slave only; an access in progress is dropped without a
       response (a dropped write may already have been performed).
       Configuration, counters and traffic are not touched.

Both resets are asserted asynchronously and released through a two-flop
synchroniser followed by two plain flops in their own domain. From the third
rising edge of its clock after a reset is asserted until the domain is out of
reset, its ready and valid outputs are low, so no port accepts a transfer. Together they do the union of the above.

Registers
---------

Word addresses on the 12-bit AXI address; ``axi_awaddr[1:0]`` and
``axi_araddr[1:0]`` are ignored. Byte strobes apply to RW registers, and the W
and W1C registers ignore them. Unlisted
addresses read 0 and ignore writes. Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x52534D01
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x1
     - [0] sweeper enable
   * - 0x008
     - ``TIMEOUT``
     - RW
     - 0x8
     - [7:0] sweeps without progress before a timeout NACK; 0 off
   * - 0x00C
     - ``RETRIES``
     - RW
     - 0x3
     - [3:0] timeout NACKs before the message expires
   * - 0x010
     - ``ERR_STATUS``
     - W1C
     - 0x0
     - [3:0] error-status bit of slices 0 to 3
   * - 0x014
     - ``PEER_INIT_ARG``
     - RW
     - 0x0
     - [15:0] new base PSN, [31:16] new head MSN
   * - 0x018
     - ``PEER_INIT``
     - W, R
     - 0x0
     - write [7:0] peer queues an init; read [0] a command is pending
   * - 0x01C
     - ``STATUS``
     - RO
     - 0x0
     - [0] initialisation done
   * - 0x020
     - ``TIMEOUT_NACKS``
     - RO
     - 0
     - timeout NACKs, as their word leaves on ``re_tx_data``
   * - 0x024
     - ``EXPIRES``
     - RO
     - 0
     - expire commands sent to the slices, including one that finds its
       message already complete, but not one dropped at a peer init
   * - 0x028
     - ``ACK_WORDS``
     - RO
     - 0
     - ack words sent
   * - 0x02C
     - ``DESC_IN``
     - RO
     - 0
     - descriptors accepted at the port
   * - 0x100 + 0x40 s + 4 i
     - slice ``s`` register ``i``
     - RO, W1C
     -
     - see the slice registers

A write to ``PEER_INIT`` while a command is pending waits until it is taken.
Accesses to slice registers and writes to ``ERR_STATUS`` wait until
``STATUS[0]`` is 1. A write to ``ERR_STATUS`` is answered after it has reached
the slices, so a following read sees the cleared bits.
Counters are 32 bits and wrap.

Slice level
-----------

All slice ports are registered inside the slice, and all sit on its south
edge in the order of the table, west to east.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ack_valid``, ``ack_data``
     - out
     - 1, 64
     - packet ack and message credit to the top
   * - ``ack_credit``
     - in
     - 1
     - one ack slot freed in the top's queue for this slice (8 after reset)
   * - ``desc_valid``, ``desc_data``
     - in
     - 1, 104
     - descriptor or peer-init command from the top
   * - ``desc_credit``
     - out
     - 1
     - one slice queue entry freed; 8 pulses after initialisation
   * - ``tok_req_valid``, ``tok_req_addr``
     - in
     - 1, 7
     - fetch of four slots: [6:1] local peer, [0] slot half (slots 4h to 4h+3)
   * - ``tok_rsp_valid``, ``tok_rsp_waiting``, ``tok_rsp_progress``, ``tok_rsp_head``
     - out
     - 1, 4, 4, 16
     - fetch answer, on the pins in the second cycle after the cycle in which
       the request is on the pins. A progress bit is set by a packet of its
       slot that reaches the window while its message is still there (not
       one that the ECO's length check drops) and by a peer init,
       kept through retirement, and cleared by the fetch
   * - ``tok_exp_valid``, ``tok_exp_peer``, ``tok_exp_slot``, ``tok_exp_msn``
     - in
     - 1, 6, 3, 16
     - expire command
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 4, 32
     - register access
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - read answer, on the pins in the second cycle after the read
   * - ``err_status``
     - out
     - 1
     - sticky error-status bit
   * - ``clk``, ``rst_n``
     - in
     -
     - core clock; synchronous reset, active low, already synchronised
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan
   * - ``cmp_valid``, ``cmp_data``
     - out
     - 1, 64
     - completion to the top
   * - ``cmp_credit``
     - in
     - 1
     - one entry freed in the top's completion queue (4 after reset)

Slice descriptor (``desc_data``): [5:0] local peer, [21:6] ``psn``, [37:22]
``msn``, [61:38] ``offset``, [77:62] ``length``, [101:78] ``msg_len``, [102]
reserved bits were set, [103] peer-init command. A peer-init command carries
the new base in ``psn`` and the new head in ``msn``.

Slice ack (``ack_data``): [2:0] kind (0 none, 1 ACK, 2 DUP, 3 NACK_SEQ, 5
NACK_ERR, 6 INIT_DONE), [8:3] local peer, [24:9] own PSN (the new base for
INIT_DONE), [40:25] window base after this descriptor, [41] credit valid,
[47:42] credit local peer, [63:48] zero. The top turns NACK_SEQ into NACK_DROP
where one is outstanding.

Slice completion (``cmp_data``): [5:0] local peer, [21:6] ``msn``, [45:22]
``msg_len``, [47:46] status, [63:48] timestamp.

Slice registers (``cfg_addr``):

.. list-table::
   :header-rows: 1

   * - i
     - name
     - meaning
   * - 0
     - ``DESC``
     - descriptors processed, not counting peer-init commands
   * - 1
     - ``ACKS``
     - ACK sent
   * - 2
     - ``DUPS``
     - DUP sent
   * - 3
     - ``NACKS``
     - NACK_SEQ sent
   * - 4
     - ``COMPLETED``
     - messages retired complete
   * - 5
     - ``EXPIRED``
     - messages retired expired
   * - 6
     - ``ERRORS``
     - NACK_ERR sent
   * - 7
     - ``ERR_STATUS``
     - [0] sticky error-status bit (descriptor errors and, in the ECO
       build, length drops), write 1 to clear
