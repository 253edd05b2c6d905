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
   * - tag clears queued (second ECO)
     - 8 per bank
     - 2 (pipeline, one per slot)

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

The retirement of an expired head writes a tag that matches no MSN into its
slot's coverage word (second ECO). The model takes that write inside the
retire event. In the slice a packet judged before the commit reads and writes
the word before the clear lands, and no descriptor issues from the commit
until the clear is written, so no packet event can fall between the commit
and the clear. A peer init writes every word with the same kind of tag, so it
gives the same words before or after a clear. With exact tags the write
changes nothing that is read, so only the runs with raw tags make it.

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
flight, because with two the run exceeds five minutes. The peer init run with
raw tags checks safety only, because its liveness pass alone takes it past
five minutes. Liveness with peer init is checked with exact tags.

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
Retirement takes a complete head at once when the last completion record is
in hand. A complete head without it re-reads its coverage word in a cycle in
which no descriptor reads or writes the bank, and retires on the next edge.
Once the re-read has waited one cycle, no descriptor is loaded into the input
register until it is done. An aborted head retires at once, as in the earlier
builds. The sweeper fetch samples the waiting and progress bits and clears
progress unless a packet sets it on the same edge, and an expire lands three
edges after the fetch answer. A second peer can load the input register to
keep the coverage bank busy. The engine sees acks at edge 6 and credits at
retirement, which is the fastest the sender can react. The sender may also
run one message ahead of its credits, so a packet of the slot's next message
can wait in the input register while the slot's old message retires.

With the tag clear (second ECO), the commit of an expired head queues a clear
of its word. The oldest queued clear is written in a cycle in which no
descriptor reads or writes the bank and no re-read is pending, so a re-read
goes first. Issue is the move from the input register into the bitmap stage
(edge 4). It is held in the commit cycle and in every cycle in which a clear
is queued. A held descriptor stays in the input register and issues in the
first cycle without hold. Its bitmap read in the held cycles has no effect
and is not modelled beyond the single-port check.

Every classification is compared with the specification's rules on an
abstract window (received set and base), every coverage read with the
coverage that the earlier packets of its message added, and every retirement
with the packets that were accepted. The reference coverage is cleared with
the word, so a packet that reads the cleared word must find no match. These
are assertions:

* The bitmap and the coverage bank are used at most once a cycle, and the
  clear counts as an access.
* Classification sees the current base.
* A re-read waits at most 5 cycles.
* A clear never lands on the coverage of a message in the window. The only
  coverage that it may wipe is that of a message behind the window, which in
  practice is a late packet of the expired message judged before the commit.
* After an expired retirement with no other clear queued, issue is held for
  at most 5 cycles, the specification's bound without a peer init.
* The clear queue never holds more than 2 entries, one per slot. The
  specification's queue holds 8 per bank, which the model cannot approach
  with 2 slots and issue held, so its own maximum is the sharper check.

The liveness property asks that the pipeline can always drain, every open
message retire and every queued clear be written.

Left out: peer init (checked in the message model), so the hold of up to 7
cycles after a peer init issued in the cycle before the commit is not
reached. Also left out are the retirement FIFO and completion credits, ack
credits, the top's ack-state register file and its bypass, and message
lengths other than two packets. The second peer never retires, so one re-read
slot is in use at a time, the order of two slots on different banks is not
checked, and a queued clear never meets a pending re-read (a probe assertion
for that case did not fail), so the rule that the re-read goes first is not
exercised. The model has a single re-read path and never chooses between two
slots with their data, so the slot turn of the third ECO build (Interface
page, section Re-read slot turn) is not modelled.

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
* In the message model the tag clear is part of the retire event. In the
  pipeline model it is a queued write after the commit, as in the RTL.
* The descriptor loaded into the input register is the one that the sender
  chose from the state before the edge.
* The model's re-read bubble acts on the load of the input register, so a
  descriptor already loaded still issues, one cycle more than the issue stage
  allows. The tag clear hold acts at issue itself.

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

Run ``model-2`` checked a draft of the tag clear, in which the expired head
retired one edge after writing its clear through the re-read slot. The RTL
follows the rule of the Interface page (section Coverage tag clear) instead,
so ``model-2`` describes no build and its figures are not kept.

Run ``model-3`` checks that rule. It is ``make model MODEL_THREADS=4`` with
rumur 2025.02.02 (Debian package 2025.02.02-1) and gcc 12.4.0 at ``-O2
-mcx16``, 4 threads per run, one run at a time, 8 min 40 s for all seventeen
checks on a machine shared with other jobs. Every check ended with its
expected outcome.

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
     - 34
   * - ``protocol_init``
     - peer init, one packet in flight
     - no error, liveness holds
     - 7,205,312
     - 154
   * - ``protocol_init_as_written``
     - no init-done ack to the engine
     - more message credits than slots
     - 4,610
     - 0
   * - ``protocol_expire_over_init``
     - expire not dropped at peer init
     - message expired without an expire for its MSN
     - 41,436
     - 0
   * - ``protocol_nack_as_written``
     - NACK_SEQ ends only on ACK
     - outstanding NACK_SEQ has an open hole
     - 73,739
     - 1
   * - ``protocol_tag_wrap``
     - coverage tag compared as the raw MSN
     - no error, liveness holds
     - 1,737,333
     - 46
   * - ``protocol_init_tag_wrap``
     - raw tag with peer init, one packet in flight, no liveness
     - no error
     - 9,820,144
     - 73
   * - ``protocol_no_tag_clear``
     - raw tag, no tag clear (earlier builds)
     - message complete with a packet missing
     - 5,404,895
     - 45
   * - ``protocol_mutant1``
     - fault: expire ignores its MSN
     - message expired without an expire for its MSN
     - 287,000
     - 2
   * - ``protocol_mutant2``
     - fault: duplicate filter off
     - message complete with a packet missing
     - 1,087
     - 0
   * - ``pipeline``
     - as planned, with the tag clear and its issue hold
     - no error, liveness holds
     - 495,650
     - 35
   * - ``pipeline_tag_wrap``
     - coverage tag compared as the raw MSN
     - no error, liveness holds
     - 495,650
     - 35
   * - ``pipeline_no_tag_clear``
     - raw tag, no tag clear and no hold (earlier builds)
     - message complete with a packet missing
     - 827,108
     - 11
   * - ``pipeline_issue_on_commit``
     - raw tag, fault: a descriptor may issue in the commit cycle
     - tag clear wipes the coverage of another message
     - 97,759
     - 1
   * - ``pipeline_mutant1``
     - fault: duplicate test ignores the lap bit
     - classification differs from the window rules
     - 381
     - 0
   * - ``pipeline_mutant2``
     - fault: no issue bubble for the re-read
     - retirement re-read waits too long for its bank
     - 91,445
     - 1
   * - ``pipeline_mutant3``
     - fault: base advanced a cycle late, from the bitmap itself
     - base is the lowest PSN not received
     - 110
     - 0

The ``protocol`` and ``protocol_init`` runs explore exactly the states of
``model-1``, because with exact tags the clear is left out. In the pipeline
model a cleared word holds only its tag, so the words that expired messages
leave no longer differ, and with the clear the run with raw tags explores
exactly the states of the default run. The pipeline runs of ``model-3`` also
differ from ``model-1`` in the sender, which may now run one message ahead of
its credits and loads the descriptor that it chose before the edge.

For an expected failure the figure is the number of states explored when the
error was found, which changes from run to run with the timing of the four
threads. A check passes only when its run ends with the expected
outcome. A time-out after 300 s, a missing constant or any other error is a
failure. ``make model MODEL_ONLY=NAME`` runs one check, and every variant is a
constant of its model, set by ``formal/model.mk``.

Scratch runs of the pipeline model on the same build, which are not checks of
``make model``:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - re-read bound set to 4 cycles
     - fails on that assertion, so the model's bubble gives 5 cycles
   * - re-read bubble moved to the issue stage, bound 4, then 3
     - passes at 4 and fails at 3
   * - hold bound set to 4, then 3 cycles
     - passes at 4 and fails at 3, so an isolated expired retirement holds
       issue for 4 cycles in the model
   * - clear queue of 1 entry
     - fails on the overflow assertion after two expired retirements in a row
   * - hold applied where the input register is loaded, a cycle before issue
     - tag clear wipes the coverage of another message
   * - issue in the commit cycle, with a sender that never runs ahead of its
       credits
     - no error
   * - assertion that no clear is queued while a re-read is pending
     - no error, so the two never meet in the model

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
  received. It takes about 4.2 million cycles with the shortest timeout, so
  it is a weakness rather than a likely fault. The second ECO build closes
  it. Every expired retirement queues a write of a tag that matches no MSN
  into its word, and issue is held until the write is done. With that write
  the ``tag_wrap`` checks, which compare the raw tag, pass, and so does
  ``protocol_init_tag_wrap`` with peer init. ``protocol_no_tag_clear`` and
  ``pipeline_no_tag_clear`` turn the write and the hold off and still show
  the failure of the earlier builds.
* **Re-read bound.** With the issue bubble a retirement re-read waits at
  most 5 cycles. Without the bubble, descriptors of the peer every other
  cycle keep the bank busy on every edge and starve the re-read for ever
  (``pipeline_mutant2``). The model's bubble stops the load of the input
  register, so the descriptor already loaded still issues, which the RTL's
  issue stage does not allow. A scratch copy with the bubble at the issue
  stage holds at 4 cycles and fails at 3, so the failure at 4 belongs to the
  model's own placement of the bubble, and 5 cycles is not tight for a
  bubble at the issue stage.
* **Hold from the commit cycle.** The issue hold must start in the commit
  cycle of the expired retirement. A descriptor issued in that cycle is
  judged against the new head, so a packet of the slot's next message is
  accepted, reads the old word before the clear and writes its own, and the
  clear then wipes it (``pipeline_issue_on_commit``). The same happens when
  the hold stops the load of the input register instead of issue. Such a
  packet must have been sent before the credit of the expired message
  returned, because with a sender that keeps to its credits the scratch copy
  without the commit-cycle hold finds no error. The hold therefore protects
  the slice against a packet that runs ahead of the message window, which is
  otherwise refused as NACK_ERR.
* **Hold and queue bounds.** In the model an isolated expired retirement
  holds issue for at most 4 cycles (the commit cycle, the coverage read and
  write of a packet judged in the commit cycle, and the clear). The
  specification's 5 cycles include a re-read waiting on the same bank, which
  the model cannot produce, and its 7 cycles a peer init, which it leaves
  out. The clear queue holds at most one clear per slot, which two expired
  retirements in a row reach.
* **MSN checks on completion and expire.** In the planned pipeline a slot is
  reopened only by a descriptor classified after its retirement, which reaches
  the window after any late completion, and an expire lands within three
  edges of its fetch answer, before a new message can be started on the
  returned credit. Neither check is reached in the pipeline model (scratch
  copies of the ``model-3`` build without each check find no error), so they
  guard against the peer-init case above and against slower paths. The
  message model shows the failure of an expire without its MSN check when the
  expire is allowed to wait three slice events.
* No counterexample was found for the lap-bit bitmap, the base advance from
  the registered word, coverage without forwarding at one descriptor every
  other cycle, gap opening, late packets, or the completion order.

Counterexamples
---------------

The first four are in ``tests/cases/models/`` as short lists of steps at the
ports of ``rsm_top``, for ``+test=models``. A ``desc`` step gives peer, PSN,
MSN, offset, length and message length. ``re_credit hold`` and ``re_credit give N``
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
  complete. The frozen and length-check builds complete it with 128 bytes.
  The second ECO build must not. The bench's ``tag_alias`` test drives it in
  about 4.2 million cycles, one sweep of 512 cycles a round, and is not part
  of the short bench run.

Issue in the commit cycle (``pipeline_issue_on_commit``, not yet a bench case)
  The model's trace, in the design's numbers, with ``TIMEOUT`` = 1 and
  ``RETRIES`` = 0 and messages of two 64-byte packets:

  #. Peer 7 sends PSN 2, the first packet of message 1. It opens message 0 by
     the gap rule, and message 0 gets no packet.
  #. The sweeper expires message 0.
  #. PSN 0 of message 0 is judged in the cycle before the commit, against the
     old head, so it is acked ACK. It reads the word of slot 0 in the commit
     cycle and writes it in the next, which keeps the bank busy.
  #. PSN 16, the first packet of message 8, was sent before the credit of
     message 0 came back and waits at issue in the commit cycle.
  #. With issue allowed in the commit cycle, PSN 16 is judged against the new
     head, acked ACK, and writes the tag of message 8 into the word. The clear
     is written in the next idle cycle of the bank and wipes it.
  #. Message 8 then never completes, although both of its packets are acked
     ACK, and it ends by expiry.

  With the specified hold, PSN 16 is either judged before the commit (NACK_ERR,
  so it must be sent again) or issued after the clear, and message 8 completes
  with 128 bytes once PSN 17 arrives. The commit cycle cannot be set at the
  ports, so a bench case should place PSN 0 and PSN 16 at each cycle over a
  range around the expire command, as ``expire_over_init.txt`` does.
