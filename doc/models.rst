Protocol models
===============

Ordered delivery over sprayed paths is the main job of the reassembler, so
its rules are model-checked in Murphi before the RTL. There are two models.
``formal/murphi/rsm_protocol.m`` follows the messages between a sender, the
network, the slice, the top and the reliability engine, one event at a time.
``formal/murphi/rsm_pipeline.m`` follows one slice cycle by cycle, with its
tables and only the stalls and bypasses that the plan names. Both run at the
smallest size at which requests collide. ``make model`` runs them with rumur
outside CI, and ``formal/model.mk`` holds the rules.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - design
     - models
   * - peers
     - 64 per slice
     - 1 (the pipeline model adds a second peer that only loads the
       coverage bank)
   * - packet window
     - 256
     - 4, lap bit is PSN bit 2
   * - PSN space
     - 2^16
     - 16
   * - message slots
     - 8
     - 2
   * - MSN space
     - 2^16
     - 8
   * - packets per message
     - any
     - 2, of one byte each
   * - packets in flight
     - any
     - 2 (1 with peer init)
   * - ack events between slice and engine
     - queues of the top
     - 2
   * - ``TIMEOUT``, ``RETRIES``
     - 8, 3
     - 1, 1 (pipeline: an expire at the first visit without progress)

The PSN and MSN spaces keep the ratios of the design: behind the window is
the half of the space below the base, and a late message is the half below
the head. The sender obeys a packet lifetime of 5 PSNs, so an old copy in the
network is never mistaken for a new packet after the spaces wrap. Both models
shift every sequence number by a whole number of windows after each step, so
states that differ only in where the numbers stand are one state.

Message model
-------------

The sender sends each new PSN once and may send any PSN that it has not seen
acknowledged again at any time, which covers resends after NACK_SEQ,
NACK_DROP, a timeout NACK or its own timer. It starts a message only against a
message credit and may run one PSN beyond its window, so NACK_SEQ and
NACK_DROP occur. The network drops, duplicates and reorders. The slice judges
each packet by the window and message-window rules of the interface
specification, including duplicates, late packets, gap opening, coverage by
tag, completion and retirement in MSN order. The sweeper visits any slot at
any time, sends timeout NACKs and expires, and an expire reaches the slice
within one slice event (two or three in the variants that say so). The top keeps the
NACK_SEQ state in ack order, and the engine takes each ack word as it leaves.

The engine checks what it receives. An ACK for a PSN that it never sent or
that was accepted before, a NACK_ERR for a well-formed descriptor, a credit
beyond ``SLOTS``, a timeout NACK for an MSN it never started, and a NACK_SEQ
whose window base is not its own lowest unacknowledged PSN are errors.
Completions must come in MSN order, a complete one only with every packet
accepted and an expired one only after an expire for its MSN. Invariants hold
the slot bits consistent, the base at the lowest PSN not received, received
PSNs inside the window, open slots on sent messages, and an outstanding
NACK_SEQ on a hole that is still open. The liveness property asks that from
every state the sender can reach a state in which everything sent has retired
and been acknowledged. Peer init is checked in its own run with one packet in
flight, because with two the run exceeds five minutes.

Left out: more than one peer, the slices and the round-robin merges, message
lengths other than two packets, malformed descriptors and descriptor errors,
credits on ``re_credit``, ``cmp_ready`` backpressure, AXI, resets, and the
sweeper's timing (visits are free, so a timeout can come early).

Pipeline model
--------------

Each rule firing is one ``clk`` edge. The registers are those of the plan,
counted from the slice input register:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - tables
   * - 3
     - input register
     -
   * - 4
     - bitmap address captured
     - base and head read from flops
   * - 5
     - classification register
     - bitmap write, registered copy of the written word
   * - 6
     - ack out, coverage address captured
     - base advanced from the registered word
   * - 7
     - coverage written
     -
   * - 8
     - window updated
     - open (with gap opening), progress, complete, last completion record

A descriptor enters only if none entered on the edge before, so one starts
every other cycle. The bitmap word holds a lap bit per position and resets to
all ones. Coverage words carry their MSN tag, and both model slots share one
bank, as slots 0 to 3 of a peer do in the design. Completions and expires
carry their MSN and act only on an open slot of that MSN that is neither
complete nor aborted, and in one cycle the completion is applied first.
Retirement takes the head when it is aborted, or complete with the last
completion record in hand, and otherwise re-reads its coverage word in a cycle
in which no descriptor reads or writes the bank. While a re-read waits, the
issue stage loads no descriptor. The sweeper fetch samples the waiting and
progress bits and clears progress unless a packet sets it on the same edge,
and an expire lands three edges after the fetch answer. A second peer can load
the input register to keep the coverage bank busy. The engine sees acks at
edge 6 and credits at retirement, which is the fastest the sender can react.

Every classification is compared with the specification's rules on an
abstract window (received set and base), every coverage read with the
coverage that the earlier packets of its message added, and every retirement
with the packets that were accepted. Single-port use of the bitmap and of the
coverage bank, the base at classification, and the re-read wait of at most 5
cycles are assertions. The liveness property asks that the pipeline can always
drain and every open message retire.

Left out: peer init (checked in the message model), the retirement FIFO and
completion credits, ack credits, the top's ack-state register file and its
bypass, and message lengths other than two packets.

What the models decide
----------------------

The plan leaves these open, and the models take the reading given here:

* A resend keeps its PSN, and a message's packets have consecutive PSNs.
* The window open bits, gap opening included, are set at the window update
  (edge 8), and gap opening counts from the head at that edge. A packet whose
  message has retired by then changes no window bit.
* A packet of the message that retires on the same edge is taken up by it
  (ACK, coverage written, no window change).
* The coverage read and write happen only for a packet that is accepted
  (ACK).
* A retirement re-read checks the tag of the word it reads.
* The sweeper fetch clears progress except for a packet that sets it on the
  same edge.
* Peer init clears the window and sets the head at once in its slot of the
  stream. Software may give it any new head, including an MSN that the peer
  used just before.

Runs
----

Run ``model-1``: ``make model`` with rumur 2025.02.02 and gcc 12.4 at ``-O2
-mcx16``, 4 threads per run, one run at a time, 5 min 32 s for all thirteen
checks.

.. list-table::
   :header-rows: 1

   * - check
     - setting
     - result
     - states
     - time (s)
   * - ``protocol``
     - as planned, with the changes proposed below
     - no error, liveness holds
     - 1,203,690
     - 32
   * - ``protocol_init``
     - peer init, one packet in flight
     - no error, liveness holds
     - 7,205,312
     - 147
   * - ``protocol_init_as_written``
     - no init-done ack to the engine
     - more message credits than slots
     - 6,267
     - 0
   * - ``protocol_expire_over_init``
     - expire not dropped at peer init
     - message expired without an expire for its MSN
     - 21,391
     - 0
   * - ``protocol_nack_as_written``
     - NACK_SEQ ends only on ACK
     - outstanding NACK_SEQ has an open hole
     - 176,976
     - 1
   * - ``protocol_tag_wrap``
     - coverage tag compared as the raw MSN
     - message complete with a packet missing
     - 3,207,791
     - 26
   * - ``protocol_mutant1``
     - fault: expire ignores its MSN
     - message expired without an expire for its MSN
     - 284,467
     - 2
   * - ``protocol_mutant2``
     - fault: duplicate filter off
     - message complete with a packet missing
     - 950
     - 0
   * - ``pipeline``
     - as planned
     - no error, liveness holds
     - 1,075,502
     - 65
   * - ``pipeline_tag_wrap``
     - coverage tag compared as the raw MSN
     - message complete with a packet missing
     - 1,064,081
     - 13
   * - ``pipeline_mutant1``
     - fault: duplicate test ignores the lap bit
     - classification differs from the window rules
     - 1,031
     - 0
   * - ``pipeline_mutant2``
     - fault: no issue bubble for the re-read
     - retirement re-read waits too long for its bank
     - 211,154
     - 2
   * - ``pipeline_mutant3``
     - fault: base advanced a cycle late, from the bitmap itself
     - base is the lowest PSN not received
     - 88
     - 0

For an expected failure the figure is the number of states explored when the
error was found, which changes from run to run with the timing of the four
threads. A check passes only when its run ends with the expected
outcome. A time-out after 300 s, a missing constant or any other error is a
failure. ``make model MODEL_ONLY=NAME`` runs one check, and every variant is a
constant of its model, set by ``formal/model.mk``.

A scratch run of the pipeline model with the re-read bound set to 4 cycles
fails on that assertion, so 5 cycles is the bound that the issue bubble gives.
That run is not one of the checks of ``make model``.

Findings
--------

* **Credits across a peer init.** The engine cannot tell a message credit
  that was queued before a peer init from one of the new incarnation, because
  the slice's peer-init done (ack kind 6) never reaches ``re_tx``. A credit of
  a message that retired before the init, still in the top's queues when the
  engine restarts its count, gives the engine ``SLOTS`` + 1 credits, and it
  can then start a message ahead of the window (NACK_ERR). We propose that the
  top sends kind 6 as ``ack_kind`` 6 (init done) with ``ack_peer`` and
  ``ack_psn`` = the new base, and that the engine counts the peer's credits
  and acks from that word on. The default model includes this.
* **NACK_SEQ state after a late packet.** The outstanding NACK_SEQ ends only
  on an ACK of the base PSN. When that PSN arrives after its message expired,
  it is acked DUP (late), the base moves on, and the old NACK_SEQ stays
  outstanding until the next peer init, so every later hole gets NACK_DROP
  and no new recovery request. We propose that an ACK or a DUP with that PSN
  ends it. The default model includes this.
* **Expire across a peer init.** An expire that the sweeper fetched before a
  peer init can land after it. When software gives the peer a head that
  reuses the MSN and the first new packet has opened that slot, the MSN check
  passes and the new message is aborted, with no timeout of its own. We
  propose that the top drops an expire for a peer between steering its init
  command and the kind 6 ack. The default model includes this.
* **Coverage tag wrap.** A coverage word keeps its tag until a packet of its
  slot writes it again, and a message that expires with no packet writes
  nothing. After 8192 such expiries in a row in one slot (65536 MSNs) the old
  word matches the new MSN, and the new message completes on bytes it never
  received. It takes about 8.4 million cycles with the shortest timeout, so
  it is a weakness rather than a likely fault. It can be closed by writing a
  non-matching tag (as peer init does) when an expired message retires, in a
  cycle in which the bank is idle, like the re-read. The default models
  assume a tag that does not wrap in their runs, and the ``tag_wrap`` checks
  show the failure.
* **Re-read bound.** With the issue bubble a retirement re-read waits at
  most 5 cycles. Without it, traffic of other peers on the bank can starve
  the re-read for ever, which the model shows.
* **MSN checks on completion and expire.** In the planned pipeline a slot is
  reopened only by a descriptor classified after its retirement, which reaches
  the window after any late completion, and an expire lands within three
  edges of its fetch answer, before a new message can be started on the
  returned credit. Neither check is reached in the pipeline model, so they
  guard against the peer-init case above and against slower paths. The
  message model shows the failure of an expire without its MSN check when the
  expire is allowed to wait three slice events.
* No counterexample was found for the lap-bit bitmap, the base advance from
  the registered word, coverage without forwarding at one descriptor every
  other cycle, gap opening, late packets, or the completion order.

Counterexamples
---------------

Each is in ``tests/cases/models/`` as a short list of steps at the ports of
``rsm_top``, for ``+test=models``. A ``desc`` step gives peer, PSN, MSN,
offset, length and message length. ``re_credit hold`` and ``re_credit give N``
withhold and grant engine credits. ``write`` is an AXI write, and the
``expect`` lines give the ack words, credits and completions in the order
that they must appear on ``re_tx`` and ``cmp``.

``init_credit.txt`` (credits across a peer init)
  With ``re_credit`` withheld, peer 5 sends one single-packet message (PSN 0,
  MSN 0, 64 bytes). It completes and its credit queues in the top. Software
  writes ``PEER_INIT_ARG`` = 0x400 and ``PEER_INIT`` = 5 and waits until the
  command is taken, then grants credits. ``re_tx`` shows ACK (5, 0) and then
  a credit for peer 5, after the init. As specified nothing marks where the
  init took effect. With the proposed change an init-done word (kind 6, PSN
  0x400) follows the credit.

``nack_late_dup.txt`` (NACK_SEQ after a late packet)
  ``TIMEOUT`` = 1, ``RETRIES`` = 0. Peer 9 sends PSN 1 of message 0 (offset
  64, 64 of 128 bytes), then PSN 256 of message 1, which is ahead and gets
  NACK_SEQ with base 0. Message 0 expires (completion status 1, one credit).
  PSN 0 of message 0 then arrives late and gets DUP, and the base moves to 2.
  PSN 258 is ahead of the new base and must get NACK_SEQ. As specified it
  gets NACK_DROP.

``expire_over_init.txt`` (expire across a peer init)
  ``TIMEOUT`` = 1, ``RETRIES`` = 0. Peer 12 sends PSN 0 of message 0 (64 of
  128 bytes), so slot 0 waits and the sweeper expires it. The peer-init write
  (base 0x100, head 0) is placed from 6 cycles before to 2 cycles after the
  expire command, and PSN 256 of the new message 0 follows the init in the
  stream, then PSN 257. The new message 0 must complete with 128 bytes. As
  specified it can retire expired.

``tag_wrap.txt`` (coverage tag wrap)
  ``TIMEOUT`` = 1, ``RETRIES`` = 0. Peer 3 sends PSN 0 of message 0 (64 of
  128 bytes), which expires. Then, for every round of 8 MSNs, the seven
  messages after slot 0 each get one complete packet, so slot 0 is opened by
  the gap rule, gets no packet and expires. After 8192 rounds MSN 65536 (0)
  gets one packet of 64 of 128 bytes (PSN 57345, offset 64) and must not
  complete. As specified it completes with 128 bytes. It takes about 8.4
  million cycles and is not part of the short bench run.
