Design review
=============

The plan was reviewed twice against the requirements, by working concrete
cases through it step by step. Each row below is a fault that a failing case
showed, with the fix now in the specification, or the reason for none, and the
bench run or flow step that covers it. Every bench run named below passed in
the whole sign-off runs of run 010, on the frozen levels and, for the ECO's
rows, on the ECO levels.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A burst of descriptors to one slice. The slice starts one every other
       cycle, so the fourth ack of the burst leaves 12 cycles after its
       descriptor, and a descriptor behind seven others waits 23. An 11-cycle
       worst case cannot hold at one descriptor per cycle into a half-rate
       slice.
     - high
     - The 11-cycle limit is read as the pipeline latency with no descriptor
       ahead in the slice and no other ack in the same merge cycle. That is 9
       cycles, with no spine flops, so 2 cycles remain as margin.
     - ``+test=latency`` on ``u_slice0`` and ``u_slice3``
       (``ack_latency_cycles`` at most 11), and ``+test=workload`` reports the
       loaded maximum and 99th percentile. Passes.
   * - R2
     - Full-rate traffic with many stalled messages. Timeout NACKs took the
       packet-ack slot of the engine port (256 stalled peers used half the
       words), intake fell to about half, and a port cycle lost at full load
       is never made up.
     - high
     - Every ack word has three fields: one packet ack, one message credit,
       one timeout NACK. The merge queues cover the longest wait in a slice
       input queue.
     - ``+test=workload`` with messages timing out during full-rate traffic,
       ``desc_per_kcycle`` at least 999. Passes.
   * - R3
     - PSN 1001 is lost on every retry and its message expires. The base stays
       at 1001, so PSN 1257 and later are NACKed for good, and a late copy of
       1001 is refused as behind the message window. The peer stays dead until
       reset.
     - high
     - A packet of a message behind the window is marked received and acked
       DUP, with no coverage update, so a resend fills the hole. A peer-init
       command restarts a peer.
     - ``+test=loss``: one packet lost beyond the retry count, then resent,
       then 300 more from that peer. ``+test=peer_init`` for the restart.
       Passes.
   * - R4
     - The expire of message M reaches the slice while M's last packet is in
       the coverage stage. M retires as expired, M+8 reuses the slot, and the
       late completion marks it complete, so M+8 retires without its data and
       a second credit leaves.
     - high
     - A completion and an expire each carry the MSN and act only if the slot
       is open for that MSN and neither complete nor aborted.
     - ``+test=expire_race`` with the expire at each offset from -3 to +3
       cycles of the last packet, and the pipeline model in ``+test=models``.
       Passes.
   * - R5
     - A head message stalls while seven later ones complete. With only open
       and progress bits fetched, the seven still look open, age, and draw
       seven timeout NACKs and then errors. Clearing open on fetch would hide
       the stalled one, and the token held no MSN for the expire.
     - high
     - The fetch returns a waiting bit (open, not complete, not aborted) and
       clears only progress. The head MSN comes with the fetch, so the NACK
       and the expire carry the MSN.
     - ``+test=loss``: exactly one timeout NACK, and only the head expires.
       Passes.
   * - R6
     - After the ECO, a longer message reuses a slot. Its first packet
       (offset 2048, length 256) is compared with the previous occupant's
       length (256) and dropped after its ACK has left, so the message can
       only expire.
     - high, after the ECO
     - The check applies only when the coverage word belongs to the
       descriptor's open message. An opening packet is checked against its
       own length at classification. The ack of a dropped descriptor stays as
       sent.
     - ``+test=length_check`` of the ECO bench: a longer message reuses a
       slot, its first packet at a high offset, and completes.
   * - R7
     - Slice area. About 5,900 scan flops take 2,150 um2 and left 0.086 um2 a
       cell for the rest of the first outline, less than the smallest mux. At
       0.11 um2 a cell that outline was at 55.7%, over the 53% target.
     - medium
     - Core about 13,600 um2, outline 74 x 185 um, die about 340 um wide. The
       first synthesis corrects the estimate.
     - Synthesis and placement counts (run 004: 30,032 cells at 78.30 x
       194.13 um), and the utilisation check at sign-off (53.2%, run 009).
   * - R8
     - ``re_tx_data`` keeps 306 ps inside the block. If its budget counted
       from the clock pin, a port register clocked 330 ps late by a tree
       balanced to the slices would have used all of it before launching.
     - medium
     - Budgets count from the mean clock arrival at the port registers. The
       registers of each interface share one branch of the tree and sit
       within 30 ps of their mean.
     - Sign-off timing at the top (clocks, port skew and SDC pass, run 009) and
       flat timing across both levels (run 008).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R9
     - Every packet of the head message is lost, and the next message of the
       peer arrives complete. The lost message never opened, so it is never
       waiting, never times out, and its peer never retires again.
     - high
     - Opening MSN head + d also opens every unopened slot between the head
       and it. The lost message then times out and expires (length 0, status
       1). A message with no packet and no later message of its peer stays
       unknown to the block and is left to the engine's own retransmission.
     - ``+test=loss``: all packets of one message lost behind a complete one.
       Passes.
   * - R10
     - A peer is initialised while its slot 3 holds a coverage word tagged
       with MSN 0x0013. The new connection's MSN 0x0013 matches the old tag,
       adds to the old count, and completes before its data is placed.
     - high
     - Peer init and the reset initialisation write the peer's eight coverage
       words with tag ``{13'b0, ~slot}``, whose low bits differ from the slot
       index, so no old word matches a new MSN. The slice holds its next
       descriptor until the writes are done.
     - ``+test=peer_init`` with new MSNs equal to the old tags, and
       ``+test=models``. Passes.
   * - R11
     - A core reset while the engine counts credits as held by the block. The
       block restarts with none, and the engine never grants them again, so
       each reset shrinks its pool until the port stops. Credits granted
       during the reset are lost as well.
     - high
     - New output ``re_up``, registered, low during the core reset and the
       SRAM initialisation. Credits count only while it is high, and the
       engine restarts its count when it rises.
     - ``+test=backpressure``: core reset with credits held, no word without
       a credit, traffic resumes after ``re_up`` rises. Passes.
   * - R12
     - Full-rate traffic that reads one coverage bank in every cycle. A
       message that completed behind the head needs an idle cycle of that
       bank for its re-read and waits without limit, so its peer stops
       retiring.
     - high
     - Bank = ``slot[2] ^ local_peer[0]`` at address ``{slot[1:0],
       local_peer}``. The re-read has priority, and the issue stage inserts
       one bubble slot, so it waits at most 5 cycles.
     - ``+test=backpressure``: re-reads under continuous traffic to their bank
       finish within the bench's bound of 200 cycles. The pipeline model
       shows the bound of 5 cycles and fails at 4. Passes.
   * - R13
     - An AXI reset alone, asserted in mid-cycle. The synchroniser output
       falls at once and reaches the D inputs of synchronously reset flops at
       any point of the cycle, so the request level that feeds the running
       core can change inside its setup window. A core reset alone does the
       same to the acknowledge level.
     - high
     - Two plain flops follow the two asynchronously cleared ones, so each
       reset asserts on an edge of its own clock. Only that output is used as
       a synchronous reset. Minimum lengths: ``rst_n`` 8 ``clk`` cycles,
       ``axi_rst_n`` 8 ``axi_clk`` cycles.
     - ``+test=resets``: each reset alone, at its minimum length, in each
       cycle of an AXI transfer, and the sign-off crossing check. Passes.
   * - R14
     - A peer sends 300 packets ahead of its window. One NACK_SEQ is sent and
       the other 299 are suppressed without an ack, against the rule of one
       ack per descriptor, so the engine waits for acks that never come.
     - medium
     - Every descriptor gets an ack with its own PSN. While a NACK_SEQ is
       outstanding for the peer, later ahead-of-window packets get NACK_DROP.
       The top keeps the state per peer and clears it when an ACK of the
       reported base passes or at peer init.
     - ``+test=window``: one NACK_SEQ, then NACK_DROP for each, ended by the
       ACK of the reported PSN and by peer init. Passes.

Cases found sound
-----------------

These were worked through and showed no fault: the slice pin count against its
south edge (388 pins on 74 um), the channel width (10 um against 12 um), the
count of 19 macros, the peer hash (exactly 64 peers a slice), the split of the
IR-drop limit (1% slice, 2% top), and the slack of the coverage modify stage at
the slow corner. That slack was estimated at about 255 ps, enough for the ECO
compare. It rests on typical-only SRAM views and is not yet measured.

Protocol model findings
-----------------------

The message model of the Protocol models page found three more faults in the
first interface. Each was fixed there, and each counterexample is a case of
``+test=models``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - A peer init while the engine still counts credits of the old
       connection. The INIT_DONE never reached the engine, so it could not
       tell old credits from new ones and ended with one more credit than
       slots.
     - high
     - INIT_DONE goes to the engine, and every credit of the old connection
       leaves ahead of it.
     - ``+test=models`` (init_credit) and ``+test=peer_init``. Passes.
   * - M2
     - The base PSN of an outstanding NACK_SEQ arrives after its message
       expired and is acked DUP. The NACK_SEQ never ends, and every later hole
       of the peer gets NACK_DROP until a peer init.
     - high
     - A DUP of the stored PSN ends the NACK_SEQ as an ACK does.
     - ``+test=models`` (nack_late_dup). Passes.
   * - M3
     - An expire fetched before a peer init lands after it and aborts a new
       message of the same MSN.
     - medium
     - The top drops the peer's expires from steering its init until its
       INIT_DONE, and every expire queued by then.
     - ``+test=peer_init`` (peer_init_over_expire), which fails on a top
       without the drop. Passes.
   * - M4
     - A slot whose message expires with no packet 8,192 times in a row keeps
       its coverage tag, so the MSN 65,536 later matches it and completes on
       bytes it never received (about 4.2 million cycles at the shortest
       timeout). The host then sees a completion without its payload.
     - high (first rated low, by its rarity)
     - Open in the frozen and length-check builds. The second ECO clears the
       tag at every expired retirement (Interface, section Coverage tag
       clear).
     - ``+test=tag_alias`` (``make tag-alias``), which must fail on the
       length-check build and pass on the second ECO build. The models'
       tag_wrap checks pass with the clear, and their no_tag_clear checks
       show the alias.

Closure findings
----------------

A reading of the signed-off project and its runs found these, after RTL
freeze. Each change to the RTL names its row.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The slice ports kept their first budget of 384 ps each way, while the
       routed top of run 009 needed 589.5 ps outside the descriptor inputs,
       582.6 ps outside the token inputs and 550.6 ps outside the
       configuration outputs. The slice met timing only because its port
       paths are short. A second top moved the configuration outputs to
       596.4 ps.
     - medium
     - Each group's budget is the worse of two routed tops plus 48 ps on the
       maximum and less 16 ps on the minimum (Integration notes, section
       Slice budgets).
     - ``make check-budgets`` on every routed top, and flat timing in both
       modes.
   * - C2
     - Retirement while ``cmp_ready`` is low most of the time. Just before
       each opening another peer completes a one-packet message at its head,
       so every grant goes to the latest completion and the round-robin
       pointer never moves. One done head waited 541 retirements and more.
     - medium
     - A grant to the latest completion is always followed by a pointer
       grant. The Interface page bounds the wait at 400 retirements of other
       peers.
     - ``+test=backpressure,retire_fairness`` in every slice (frozen RTL
       541, fixed RTL 134).
   * - C3
     - The credit counters seen at the ports had no stated width or cap, and
       the 65,535-credit cap of the engine port was not tested.
     - low
     - Interface, section Credits, gives each counter, its width and its
       outcome at the cap.
     - ``+test=errors,credit_caps``, which fails on four broken copies of
       the RTL.
   * - C4
     - Re-read slot 0 of the retirement always commits ahead of slot 1, so a
       ready message in slot 1 can be passed by up to four messages of every
       other peer. This is why the bound is 400 rather than about 136.
     - low
     - Fixed in ``rsm_slice_eco3`` (release 2.0) by the re-read slot turn
       (Interface page, section Re-read slot turn), bound 149, made in metal
       from spare cells. Holding slot 0 on the grant itself put a late signal
       on the grant path (-336 ps), so the turn holds back slot 0's re-read
       request instead. The frozen, length-check and tag-clear builds keep
       the bound of 400.
     - ``+test=retire_fairness`` asserts the stated bound: 129 on the third
       ECO build, 247 on the tag-clear build under the same test (``make
       retire-fairness-fails``, run 017).
   * - C5
     - The slice's credit counts for acks, descriptors and completions wrap,
       rather than saturate, if a partner returns more credits than it was
       given.
     - low
     - None needed: the top and the slice return credits only for entries
       they took, so the counts cannot pass their caps. Assertions in the
       queues fire on a broken partner.
     - ``+test=credit_caps`` and the queue assertions.
   * - C6
     - The four-state simulator now ends each run with a count of repeated
       warnings, after the bench's last line. ``make sim`` read that line as
       the verdict and failed all fourteen runs, though each printed BENCH
       PASS.
     - low
     - The verdict leaves the simulator's own message lines aside.
     - ``make sim-four-state``.

Review of the length-check ECO
------------------------------

The change (Interface page, section Length check) was reviewed on the
requirements, the specification and the RTL patch alone, by working cases
through it cycle by cycle: back-to-back packets of one message, an opening
packet on a reused slot, a descriptor ``msg_len`` other than the recorded one,
peer init, expiry, reset in mid-traffic, a drop against a clear, a retirement
re-read and the 24-bit widths. The coverage logic did what the section
specifies in every case. These were found:

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The plan still described the 810 ps maximum delay for the ECO build,
       and its margin read 640 ps where the constraint leaves 490 ps.
     - low
     - The plan states that the ECO's constraints drop the maximum delay, and
       gives both figures.
     - The ECO sign-off's sdc and slack checks.
   * - E2
     - The flops that arm the new assertion are written by an initial block
       and by an ``always_ff`` block, which IEEE 1800 forbids. The simulators
       and synthesis accept it, and synthesis removes them.
     - low
     - None: the frozen modules arm their checks the same way, and the
       four-state simulator only warns.
     - Every bench run in both simulators.
   * - E3
     - The Interface page defined ACK as accepted, set a progress bit for
       every packet of a slot, and kept a packet's progress against a fetch,
       all untrue of a dropped packet.
     - low
     - Each rule names the ECO's exception.
     - ``+test=length_check``.
   * - E4
     - After the tag alias of row M4, an opening packet is compared with the
       old word's length and can be dropped, or its bytes are added to the
       old count.
     - high, as M4
     - Stated as the exception in the Length check section. Open in the
       length-check build, closed with row M4 by the second ECO.
     - ``+test=tag_alias``, as M4.
   * - E5
     - The ``err_status`` timing was given only at the slice pin, which the
       top's testbench cannot see, and the order of an ``ERR_STATUS`` read
       and a drop in one cycle was not stated.
     - low
     - An AXI read accepted after the dropped packet's ack word has left sees
       the bit. The order of a read and a drop in one cycle is free.
     - ``+test=length_check``.
   * - E6
     - A dropped packet whose bytes would have completed its message still
       registers ``event_complete``.
     - low
     - None: the window and the retirement take ``event_complete`` only with
       ``event_valid``, which a drop keeps low.
     - ``+test=length_check`` (a drop of the completing bytes).
   * - E7
     - The compare adds loads on the coverage banks' read data (86 to 116
       pins on bank 0's length bits), which slows the adder on the same
       wires.
     - low
     - None: the stage gets back the 150 ps that the frozen design held free.
     - The ECO run record, coverage stage before and after.

Review of the tag clear (second ECO)
------------------------------------

The tag clear (Interface page, section Coverage tag clear) was reviewed twice
on the requirements, the specification and the RTL patch alone, by working its
races and the ordinary cases (back-to-back packets of one message, a packet
that opens a message, expiry with and without packets, peer init, reset in
mid-traffic) through them cycle by cycle. The first review read a draft in
which an expired retirement waited in the re-read slot, wrote the clear and
committed a cycle later. Its findings (T1 to T9) led to the final rule, in
which the retirement commits as before, queues the clear and holds issue until
the clear is written. The second review read the final rule (U1 to U4).
Neither review found a lost, duplicated or wrong completion or credit in its
rule, and both found rows M4 and E4 closed by it. Every bench test named in
these rows passed on the second ECO build in run 015, in both simulators, and
``tag_alias`` failed there on the length-check build as it must.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - Draft: a packet of the expired message, judged before the head moved,
       reads the cleared word while the retirement waits for room, opens a
       new word and escapes the length check that the specification promises.
     - medium
     - The final rule commits at once and holds issue, so every packet judged
       before the commit reads and writes the word before the clear.
     - ``+test=clear_late``.
   * - T2
     - Draft: the row "a peer init of the same peer cancels the retirement"
       is wrong when the clear lands just before the init's writes; the
       message then retires with its completion and credit.
     - medium
     - The final rule keeps the retirement's timing, so the Peer
       initialisation rule stands unchanged, and the row is gone.
     - ``+test=clear_init``.
   * - T3
     - Draft: a clear waiting in the re-read slot held issue, and a
       descriptor's ack left after 12 cycles under the conditions of the
       9-cycle figure.
     - medium
     - The final rule holds issue too. See U1.
     - As U1.
   * - T4
     - Draft: during a burst of expiries a slice started 0.29 to 0.41
       descriptors a cycle rather than 0.5 (the reviewer's own model of the
       issue stage).
     - medium
     - The final rule holds all issue while clears are queued. The
       specification states that a burst of expiries lowers the slice's rate
       and gives no figure for it.
     - None. Listed as open in the README.
   * - T5
     - Draft: the Peer initialisation rule's bound of 3 cycles no longer held
       for an expired retirement that waited for its clear.
     - medium
     - The final rule keeps the retirement's timing.
     - ``+test=clear_init``.
   * - T6
     - The plan still called row M4 open and low, and had no word on the
       second ECO's registers, cost or build.
     - medium
     - The plan's sections Protocol models and Second ECO.
     - The documents.
   * - T7 to T9
     - Draft wording: the commit "in the cycle after the write", the order of
       a re-read and a clear, and what a core reset drops.
     - low
     - Rewritten with the final rule.
     - The documents.
   * - U1
     - An expired retirement that commits while a descriptor waits at issue
       delays that descriptor's ack past 11 cycles (12 with a re-read on the
       bank). During a burst of expiries the slice issues nothing, and once
       its queue and credits are used the top stops taking its descriptors.
     - medium
     - Stated in the specification as an exception to the 9-cycle figure,
       which the design review reads as the unloaded pipeline latency (row
       R1). A hold of only the expired message's peer would narrow it, but
       then the queue needs more entries to stay bounded. Open.
     - None measures the loaded case. The latency and workload runs have no
       expiries and still give 9 cycles and 1000 per 1000 cycles.
   * - U2
     - The hold and its bounds were given in internal events, and no bound
       was given for a burst.
     - medium
     - The specification gives the hold's start against the head, its bounds
       for one retirement (5 cycles, 7 with a peer init issued just before),
       and states that a burst holds until its last clear is written. The
       bounds come from working the cases through the RTL and from the
       pipeline model's hold assertion, which has no peer init.
     - The pipeline model (Protocol models page), and the RTL's assertion
       that a clear queue never holds more than 7, in every bench run.
   * - U3
     - A clear writes the word's other fields with the modify stage's last
       result. If it is the bank's first access after the reset
       initialisation, a four-state simulation stores unknown values, and
       the slot's next message reads unknown covered bytes.
     - low
     - None in the RTL: writing zeros would bring the coverage adder's cones
       into the ECO. Stated in the specification. The hardware is not
       affected.
     - None. No bench run is built to meet the case.
   * - U4
     - Wording: the 9-cycle figure without its condition, the queue's size
       against the assertion, and figures given twice.
     - low
     - Rewritten.
     - The documents.

Reading of release 1.0
----------------------

A reading of release 1.0 and of a clean rebuild of it found these. None
changes a layout of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - The ECO top's configuration set only timing goals. Its cell and net
       change goals were taken out at run 010, when the frozen check could
       not measure them, and were not put back once it could.
     - low
     - Goals of at most 0 cells added, removed, resized and moved and 0 nets
       rerouted, for both ECO tops. ``rsm_top_eco`` is signed off again in
       the clean run of release 1.1.
     - The goals check of ``rsm_top_eco`` and ``rsm_top_eco2``.
   * - L2
     - The length-check slice's frozen check excepts six synthesised gate
       names and one repair buffer, which hold for one synthesis result only.
     - low
     - Release 1.0 stays as it is, and the integration notes say so. The
       second ECO names every cell it adds behind ``eco2_`` and leaves the
       old cones in place, so its only exception is one pattern. From the
       base revision of release 2.0 the length check does the same behind
       ``eco_``, removes no cell, and its exception is ``eco_*``.
     - The frozen check of ``rsm_slice_eco2``, and of ``rsm_slice_eco`` on
       the revised base (passed in runs 016 and 017).
   * - L3
     - A clean ``make signoff`` of release 1.0 took 3 h 50 min, against 2 h
       32 min in run 014, at 472% average CPU. The faster simulator's compile
       of the patched bench ran 23 minutes on one core.
     - medium
     - ``make signoff`` now runs the sign-off command beside the layouts and
       the own checks, and compiles the four benches side by side. The
       compile of one bench stays on one core: the bench's test sequence
       becomes one function of about 500,000 lines, which the generated code
       cannot split, and the simulator refuses to keep those tasks apart
       because they use the module's variables.
     - The wall time of the clean run of release 1.1.
   * - L4
     - The slice's reported setup slack (+21.8 ps) is set by ``scan_in``
       paths into scan-flop SI pins in mode func, and no record gave the
       slice's worst functional path.
     - low
     - The run record of release 1.1 gives the worst functional path of each
       slice build with its slack.
     - That record.


Review of the re-read slot turn (third ECO)
-------------------------------------------

The turn (Interface page, section Re-read slot turn) was reviewed once, on the
requirements, the Interface page and the RTL patch alone, by working the cases
through the patched retirement unit by hand. No simulation was run for it. The
ordinary retirement, both slots filled in every order with and without room,
a turn left on an empty or cancelled slot, a peer init and a reset in
mid-traffic, an expired head with its tag clear and the latest-completion rule
were found correct: no completion, credit or ordering rule breaks, and a slot
that holds its data is passed at most once.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The bound of 149 counts one pass by the other slot once a message has
       its re-read data. Before the data arrives, other peers' messages can
       still commit from the held register or the other slot, one for each
       cycle that the re-read waits for its bank.
     - medium
     - Fixed in the text: the 20 messages on their way are at most 4 inside
       the retirement and at most 6 commits while the head's read waits its
       5 cycles at most (the pipeline model's bound). A count of the parts
       gives 138 against the stated 149, which no run has measured yet.
     - ``+test=retire_fairness`` on the third ECO build (being written).
   * - V2
     - The Reset case says that slot 0 goes first the first time both slots
       are filled after reset. That holds only until the first slot commit.
     - low
     - Fixed in the text, which no longer says it.
     - None needed.
   * - V3
     - The section says a retirement commits every cycle while the FIFO and
       credits have room, leaving out the one-cycle wait for a peer init of
       another peer (``init_clash``).
     - low
     - Fixed in the text.
     - None needed.
   * - V4
     - The Interface page does not say which bank, and so which re-read slot,
       a message uses (``msn[2] ^ peer[0]``), which a testbench needs to set
       up either order.
     - low
     - Fixed: the section gives the bank.
     - The directed test of the turn (being written).
   * - V5
     - The wait bound is stated only for a complete head. An expired head or
       the latest completion waits no longer by the RTL, but the text does not
       say so.
     - low
     - Fixed in the text.
     - None needed.
   * - V6
     - The cost of "one register and one gate" leaves out the turn's set,
       clear, hold and reset logic, and the text does not say whether the new
       flop is on a scan chain.
     - low
     - Fixed in the text. The metal-only ECO puts the used spare flop on a
       chain.
     - Scan shift of ``rsm_slice_eco3``.
   * - V7
     - In the first metal-only build the turn's gates sit on the slice's
       longest path, from the cancel compare through ``room`` to the
       retirement pointer: the patch moves the slot ready, select, commit and
       free nets, each behind one to three x1 spare gates, and the build
       misses setup at SS by 336 ps.
     - high
     - Fixed by a second form of the turn, which keeps the grant path as it
       is and holds back slot 0's read while slot 1 holds its length and has
       the turn. Its patch is 14 spare cells and four moved nets (slot 0's
       request in both polarities, its grant and its sent flag), and the
       stage's own timing after it is +31.4 ps at SS. Rows V1 to V6 were
       found on the first form and were checked again on the second in the
       text only.
     - The metal-only ECO's own timing report.

Reading of release 1.1
----------------------

A reading of release 1.1 found these.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - Row U1 has no measured figure, and the README's target table gives an
       ack latency of 9 cycles for the tag-clear build with no condition.
     - medium
     - The bench's ``expire_load`` part (run ``+test=loss,expire_rows``)
       runs the workload with 2% of messages lost whole and one burst of 112
       expiries in one slice. In the four-state simulator it gave 30 / 24
       cycles worst and 99th-percentile ack latency at 999 descriptors per
       1000 cycles, and the burst lowered that slice's rate from 474 to 107.
       The Interface page, section Throughput and latency, gives them as
       measurements. The README's table row was left without its condition
       until row X1. No Verilator run of it had been made then. Runs 016 and
       017 ran the bench of every build in Verilator, this part included.
     - ``expire_load``.
   * - W2
     - The bench's reference model assumes that an expire lands within 32
       cycles of its sweep visit, and reports false errors when the top's
       expire queue is full, which the specification allows. This keeps
       expiry-heavy traffic out of every test.
     - medium
     - Fixed in the model: it keeps every packet of a slot and judges an
       expire or timeout NACK against every stretch without progress,
       however long it waited. ``clear_reset`` uses ordinary messages again;
       with the old model its seeds 3, 4 and 6 to 9 failed, with the new one
       seeds 1, 3, 4, 6 and 9 pass (four-state simulator). Two sweeper
       mutants made in a scratch copy were caught by the new checks.
     - ``clear_reset``.
   * - W3
     - The 7-cycle issue hold after a peer init is reached by no test or model
       run.
     - low
     - ``clear_init_hold`` puts a peer init at 32 offsets around an expiry.
       The longest hold it reached, measured in a scratch copy of the RTL
       with trace lines, was 6 cycles, with the queue assertion active, so
       the stated 7 is not reached and may be one cycle loose (Interface
       page, section Coverage tag clear).
     - ``clear_init_hold``.

Reading of release 2.0
----------------------

A reading of release 2.0 found these.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - X1
     - The README's target table gave 9 cycles from descriptor in to ack out
       in every build with no condition. The Interface page, section
       Throughput and latency, measures 30 / 25 cycles worst and 99th
       percentile under the sustained workload with no expiry, above the
       specification's limit of 11. Row W1 said that the table row gives its
       condition, which it did not.
     - medium
     - Fixed in the README's table row, which gives 9 cycles as the unloaded
       latency with its condition (one descriptor into an idle block), the
       loaded figures beside it with the run that measured them, and a note
       under the table that the limit is read as the unloaded latency and
       that the loaded figure is above it. Row W1 is corrected.
     - ``+test=latency`` for the unloaded figure, ``+test=workload`` for the
       loaded one.
   * - X2
     - The route stage's hold repair on extracted wires added 559 hold
       buffers to the slice to lift 3 ends from +3.9 ps, and 904 at the top
       for one end at +9.7 ps. The top's hold cells went from 1,594 (run 016)
       to 3,379. Hold is repaired three times with blanket margins (12 ps
       after the clock tree, 10 ps on global routes, 10 ps on extracted
       wires) taken from the ECO levels' goals, not sign-off's bar.
     - medium
     - Fixed in release 2.1 at each class's cause: the chains are put in
       clock-leaf order after the tree, a macro whose inputs lack hold gets an
       earlier clock, and every hold repair treats only the ends under a
       margin measured against sign-off, with the repair's own padding of
       narrowly met ends turned off (specification, sections Clocks, Test and
       Timing margins). Hold cells fell from 1,732 to 38 in the slice and
       from 3,379 to 419 at the top.
     - Run 018; the hold-cell and area targets of ``make check-targets``.
   * - X3
     - During the burst of row W1 one slice's rate fell from 474 to 107
       descriptors per 1000 cycles (row U1). The specification did not say
       whether the top's intake then stops descriptors bound for the other
       slices.
     - medium
     - Stated from the RTL in the Interface page, section Throughput and
       latency. The intake steers in order through two registers and keeps
       no queue per slice, so once the slice's eight places are full the
       port stops for every slice whenever the next descriptor is bound for
       it. With uniformly hashed peers the port then takes at most about
       4 x 107 = 428 descriptors per 1000 cycles.
     - None. The burst of ``expire_load`` offers descriptors to one slice
       alone, so the measurement waits for a change to the testbench, which
       is locked for the current release.
   * - X4
     - The ECO tops' setup goal of 94 ps, taken from release 1.1, set the
       base top's route-stage setup aim of 100 ps.
     - low
     - Fixed in release 2.1. The top's route stage repairs setup to 5 ps like
       the slice's, and every ECO level's goals follow its own base's slack
       less the ECO's allowance.
     - Run 018; the goals of the six ECO levels.

Reading of release 2.1
----------------------

A reading of release 2.1 at the top's ports found these. Both are fixed in
the RTL of the top, which was laid out again (run 019).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Y1
     - Peers p and f share a slice, and the engine withholds credits while
       twelve acks of f wait in the top's ack queue of that slice. A PEER_INIT
       of p is answered, and a descriptor of p sent at once completes and
       retires. Its credit is granted on its own and leaves in p's INIT_DONE
       word, or in a word before it, so an engine that restarts p's count at
       INIT_DONE counts the new connection one credit short.
     - high
     - Each credit carries the number of peer-init reports that its slice had
       sent in before it. A report waits for the credits with its own count,
       and a credit with a higher count waits for the report (specification,
       section Units).
     - ``init_credit_order``
   * - Y2
     - ``rst_n`` low for 8 to 48 cycles while the AXI domain runs. A write and
       a read raised from the fourth ``axi_clk`` edge after its fall are taken
       at once, while the core is still in reset, against the rule that no
       port accepts a transfer while the logic behind it is in reset.
     - medium
     - The slave's readies also need the synchronised core reset, brought
       over by one flop: low from the third ``axi_clk`` edge after ``rst_n``
       falls until the fourth after it rises (Interface page, section Clocks
       and resets).
     - ``axi_core_reset``
   * - Y3
     - TIMEOUT 1, RETRIES 1. A packet of message 0 is acked ACK in the last
       cycles before the expired message 0 retires, and reaches the window
       after it. It sets no progress, so message 8, opened through the gap,
       gets its first timeout NACK 1,024 cycles after message 0's, where the
       Interface page promised 1,536.
     - low
     - The behaviour is kept, since message 8 has no packet, and the Interface
       page now says that a packet counts only if it reaches the window while
       its message is still there.
     - none; the order is free (Interface page, section Where requests meet)
