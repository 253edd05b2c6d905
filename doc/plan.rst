Banihal-RSM specification
=========================

Banihal-RSM is the multipath ordered-delivery reassembler of an 800 Gb/s HPC
NIC. Adaptive routing spreads the packets of a message over many paths, so
they arrive out of order, each with its payload already placed in host memory
by offset. The block decides when a message is complete, retires the messages
of each peer in order, and acknowledges every packet to the reliability
engine. It is built in ASAP7 for 1.04 GHz (``clk``, 960 ps) as one top level,
``rsm_top``, that holds four copies of the hardened slice ``rsm_slice``
(``u_slice0`` to ``u_slice3``, west to east) and 19 SRAMs. Each slice owns 64
of the 256 peers.

Ports, field layouts, registers and the behaviour seen at them are specified in
the Interface page and are not repeated here. Sizes below are first estimates
that synthesis and placement will correct. Where a figure must come from a run,
we write "not yet measured".

Normal operation
----------------

A descriptor enters at the west edge. The top hashes its peer to a slice
(Interface, section Peers and slices), takes one of that slice's descriptor
credits and broadcasts the descriptor along the spine with a valid for that
slice. The top accepts one descriptor per cycle, and each slice starts one
every other cycle, so traffic spread over the slices runs at the port rate.

Inside the slice every descriptor owns a slot of two cycles, and each SRAM of
the slice is read in one cycle of the slot and written in the other. In its
slot the descriptor reads and writes back the peer's bitmap word, is classified
against the peer's window base (PSN) and head (MSN), and sends its packet ack.
A new packet of a message in the window then reads its message's coverage
word, adds its length, compares the sum with the message length and writes the
word back. The window marks the message complete in the next cycle. The ack
does not wait for the coverage update.

Each bitmap bit holds bit 8 of the last PSN received at its position, so a
packet is a duplicate when that bit equals bit 8 of its own PSN, and positions
that the base passes need no clearing. The base advances by a find-first-zero
on a registered copy of the written word, before the next classification.

The 64-bit coverage word holds the message length recorded at opening, the
bytes covered and an MSN tag. A packet whose tag does not match opens its
message. Opening MSN head + d also opens every unopened slot between the head
and it, so a message whose packets are all lost is waiting and will time out.
A completion and an expire each carry their MSN and act only if the slot is
open for that MSN and neither complete nor aborted.

Each slice retires up to one head message per cycle, round-robin over its
peers, into its retirement FIFO, and returns one message credit. A message
that completed behind an open message has its coverage word read again when it
reaches the head. The top merges the four completion streams onto the 96-bit
port, and the packet acks, message credits and timeout NACKs onto the 64-bit
reliability-engine port. Its sweeper visits every message slot once in 512
cycles, ages waiting slots that made no progress, and sends a timeout NACK or,
after the retry count, an expire. A peer-init command, written through the
register file, travels in the descriptor stream and restarts one peer.

Pipeline and ack latency
------------------------

Edge n is the n-th ``clk`` rising edge after the cycle in which the descriptor
is accepted at the port, with the input skid register and the slice's input
queue empty.

===== ===== ===================================================================
edge  level register or SRAM access
===== ===== ===================================================================
1     top   input skid register at the west edge
2     top   steering (hash, slice credit) into the spine broadcast register
3     slice input register at the slice pins
4     slice bitmap SRAM captures the address, base and head read from flops
5     slice classification register and bitmap write-back
6     slice ack output register at the slice pins, coverage bank captures the
            read address
7     top   per-slice ack input register at the west end of the spine
7     slice coverage write-back, which ends the modify stage
8     top   arbitration, and the ack-state register file captures the read address
8     slice completion window update
9     top   ``re_tx_data`` register at the port
===== ===== ===================================================================

The ack is at the port 9 cycles after the descriptor, against the
specification's limit of 11 (the requirements, section Targets). We read that
limit as this pipeline latency, with no descriptor ahead in its slice, no other
ack in the same merge cycle and a credit held from the engine. A worst-case
reading cannot hold at one descriptor per cycle, because a burst into one slice
queues at the slice's half rate. The sustained workload reports the loaded
latency (maximum and 99th percentile) beside it.

No flops are planned on the spine. The longest spine wires run from the
steering register to the descriptor pins of ``u_slice3`` and from its ack pins
back to the ack input register, about 250 to 290 um in the floorplan below. They
must fit the top's part of the slice port budgets (Integration notes, section
Slice budgets). The two spare cycles stay as margin
for a spine stage if flat timing needs one.

Credits and queue depths
~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ======== ==================================
counter                             at reset returned by
=================================== ======== ==================================
top, descriptor credits per slice   0        ``desc_credit``, 8 pulses when the
                                             slice's initialisation ends, then
                                             one per freed queue entry
slice, ack credits                  8        ``ack_credit`` (top ack queue of
                                             8 entries per slice)
slice, completion credits           4        ``cmp_credit`` (top completion
                                             queue of 4 entries per slice)
top, reliability-engine credits     0        ``re_credit`` while ``re_up`` is
                                             high
=================================== ======== ==================================

The slice input queue holds 8 descriptors (7 entries and the input register). The descriptor credit loop (steer,
slice input, issue, ``desc_credit`` register, counter) is about 5 cycles, so 8
credits keep a slice busy at its own rate. Each ack word carries one packet
ack, one message credit and one timeout NACK in separate fields, so credits and
timeout NACKs never take a packet ack's place at full rate.

Units
-----

The slice contains these units:

====================== ========================================================
module                 function
====================== ========================================================
``rsm_slice_queue``    input register and a 7-entry descriptor queue of 104
                       bits, issue every two cycles, descriptor credits
``rsm_slice_dedup``    bitmap read and write-back, window classification, base
                       advance by a search in 16 groups of 16
``rsm_slice_coverage`` two 256x64 banks with read, add, compare and write, and
                       their initialisation
``rsm_slice_window``   per peer the base and head, per slot the bits open,
                       complete, progress and aborted, one gated row a peer,
                       updated in one cycle, with the token fetch and the
                       expire
``rsm_slice_retire``   round-robin over done heads (``rsm_slice_first_one``),
                       64x64 FIFO, completions against completion credits
``rsm_slice_ack``      ack output register, message credit queue, ack credits
``rsm_slice_regs``     seven counters and the sticky error-status bit
====================== ========================================================

The coverage bank of slot ``s`` of local peer ``l`` is ``s[2] ^ l[0]`` at
address ``{s[1:0], l}``. A retirement re-read has priority over descriptors.
The issue stage inserts one bubble slot once a re-read has waited a cycle, so
the re-read waits at most 5 cycles, whatever the traffic (the pipeline model
shows this bound and fails at 4).

A peer-init command writes the peer's bitmap word so that every PSN of the new
window reads as not received, sets base and head, clears the peer's window and
writes its eight coverage words with tag ``{13'b0, ~s}``. The low three bits of
that tag differ from the slot index, and every real MSN of slot ``s`` has
``msn[2:0] = s``, so no old word can match a new MSN. The slice holds its next
descriptor until the writes are done and reports the command with ack kind 6.
The reset initialisation writes the same tags.

The top contains these units:

===================== ========================================================
module                function
===================== ========================================================
``rsm_top_intake``    skid register, peer-init insertion in stream order, peer
                      hash, slice credits, spine broadcast register
``rsm_top_init``      SRAM initialisation after a core reset, readiness of the
                      top and its slices
``rsm_top_sweeper``   16-bit tokens per slot in two 256x64 banks, one word per
                      bank every two cycles, timeout NACKs and expires
``rsm_top_ack_merge`` four 8-entry ack queues, credit queue, 128x64 ack state,
                      the engine word, engine credits and ``re_up``
``rsm_top_cmp_merge`` four 4-entry queues, round-robin, two-entry port stage
``rsm_top_regs``      register file on ``clk`` and the slices' ``cfg_`` bus
``rsm_top_axi``       AXI4-Lite slave on ``axi_clk``
``rsm_top_queue``     queue in flops, used by the merges and the sweeper
===================== ========================================================

The ack state holds 32 bits per peer, two peers a word, written by half-word
mask: whether a NACK_SEQ is outstanding and the window base that it reported.
It is read for every packet ack at edge 8 and written in the next cycle, with a
bypass for consecutive acks of one peer.

A slice's credits and its peer-init reports (ack kind 6) leave the merge in the
order in which they came in, since the engine restarts a peer's credit count at
the INIT_DONE word. Each credit carries the number of reports that its slice
had sent in before it, four bits, because at most nine reports wait in a slice's
queue and input register. A report waits for the credits with its own count,
and a credit with a higher count waits for the report.

Memories
--------

===== ================ ====================== =================== ===== ============= ========
level function         macro                  wrapper             count size (um)     um2 each
===== ================ ====================== =================== ===== ============= ========
slice duplicate bitmap ``fakeram7_64x256``    ``rsm_sram_64x256`` 1     33.25 x 46.80 1,556.1
slice coverage         ``fakeram_256x64``     ``rsm_sram_256x64`` 2     16.72 x 42.00 702.2
slice retirement FIFO  ``fakeregfile_64x64``  ``rsm_rf_64x64``    1     8.36 x 28.00  234.1
top   tokens           ``fakeram_256x64``     ``rsm_sram_256x64`` 2     16.72 x 42.00 702.2
top   ack state        ``fakeregfile_128x64`` ``rsm_rf_128x64``   1     8.36 x 33.60  280.9
===== ================ ====================== =================== ===== ============= ========

That is 4 x 4 + 3 = 19 macros, 3,194.7 um2 a slice and 1,685.4 um2 at the top
(sizes from the macros' LEF), each behind its wrapper. Read data follows the
enabled edge, and a write cycle reads the old word. The kit ships no usable
model for ``fakeram7_64x256`` or the register files, so the simulation models
of all four macros are written from their Liberty pins.

The macros have typical views only: 218 ps clock to output, 50 ps setup and
50 ps hold on every input. Sign-off derates them by 10%, which gives about
240 ps for a read, and every figure that rests on them is an estimate. All
macro pins lie on one edge (M4).

After a core reset every SRAM is initialised in 256 cycles (the bitmap to all
ones, coverage words to the tags above, tokens and ack state to zero).
``desc_ready`` and ``re_up`` stay low until every level has finished.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk`` (960 ps) and ``axi_clk`` (1920 ps) come from one source, and
``axi_clk`` rises with every other ``clk`` rising edge. They are timed
together, so every path between the domains is a synchronous path of one
``clk`` period, with no synchroniser and no exception. The AXI slave and the
register file exchange accesses by a four-phase request and acknowledge
handshake of levels. A core reset alone holds an access that the slave has
taken, and the slave takes no new one until the core is out of reset, because
it reads the synchronised core reset through one flop of its own. An AXI reset
alone drops an access cleanly. No multicycle or false path is planned inside a
clock.

Macro clocks
~~~~~~~~~~~~

Every SRAM and register-file input must hold 50 ps past the macro's clock at
every corner, and the constraints add 8 ps of hold uncertainty. A launching
register gives about 40 ps of clock to output at FF (``SDFHx1`` QN with its
load), and the wire to a macro pin adds a few picoseconds. A macro clocked
together with its launching registers therefore misses hold at FF by about

   50 + 8 - 40 = 18 ps

plus the OCV derate on the part of the two clock paths that they do not share,
and every input would need a chain of hold buffers (release 2.0 had 286 of
them in the slice and 268 at the top). The fix is an early macro clock. Each
macro has a clock buffer of its own, hung after the tree on the register leaf
that brings it nearest the registers' mean arrival. The tree stage then
measures the macro's worst input hold at FF and its worst input setup at SS,
and moves that buffer up the tree to an earlier net by what the hold lacks
below the stage's hold margin, as long as the inputs keep 40 ps of setup. A
move that gains no hold is taken back. The read path out of the macro gains
what its inputs give up, and the coverage banks' read-modify-write path stays
inside one macro clock.

The tree stage's report on the working build of release 2.1 (placement
parasitics, before the stage's hold repair):

=========================== ========= ========= ========= ===================
macro                       hold, FF  setup, SS earlier   after the move
=========================== ========= ========= ========= ===================
slice retirement FIFO       -20.2 ps  322.6 ps  21.9 ps   +6.2 ps, 291.1 ps
slice bitmap                +11.5 ps  -4.2 ps   none
slice coverage bank 0       +11.7 ps  131.1 ps  none
slice coverage bank 1       +6.8 ps   122.1 ps  none
top token bank 0            -3.9 ps   366.5 ps  3.2 ps    +5.9 ps, 387.6 ps
top token bank 1            +26.0 ps  279.1 ps  none
top ack state               +1.0 ps   26.2 ps   none
=========================== ========= ========= ========= ===================

The ack-state register file has no setup to give, so its missing picoseconds
are repaired with hold cells. The bitmap's setup is repaired after the move.

Resets
~~~~~~

============= ====================== ==============================
reset         minimum low time       domain
============= ====================== ==============================
``rst_n``     8 ``clk`` cycles       core, both levels, every SRAM
``axi_rst_n`` 8 ``axi_clk`` cycles   AXI slave only
============= ====================== ==============================

Each reset enters a synchroniser in its own domain (``rsm_reset_sync``). Two
asynchronously cleared flops are followed by two plain flops, and only the
output of the last one is used, as a synchronous reset. Every other flop resets
synchronously, because ASAP7 scan flops have no asynchronous reset. The plain
flops make the reset assert on a clock edge of its own domain. Without them
the assertion would arrive at any point in the cycle on flops that feed the
other domain, which keeps running.

The synchronised core reset falls after the second ``clk`` edge after
``rst_n`` falls, so top flops clear at the third edge. The slices take it as a
registered synchronous input and clear two edges later (the top's
per-slice reset flop and the slice's own input flop). On release the
synchroniser takes four edges, and then the 256 cycles of initialisation run.
Logic clears in one cycle of synchronous reset. The minimum of 8 cycles is
the length at which the testbench tests each reset, with margin over the
synchroniser's four stages. What each reset does alone is specified in
Interface, section Clocks and resets.

Every clock gate is enabled while its domain's reset is asserted. Otherwise a
gated flop would miss its synchronous reset.

Test
~~~~

Every flop is a scan flop except the asynchronously cleared flops of the reset
synchronisers. Each slice has 8 chains of 736 flops. Top chain k enters at ``scan_in[k]``, runs
through chain k of ``u_slice0`` to ``u_slice3``, then through 590 or 591 of
the top's own flops to ``scan_out[k]`` (run 009). The slices come
first because the RTL already connects ``scan_in`` to ``u_slice0`` and each
slice to the next, so after stitching every slice scan input keeps the driver
that the RTL gives it, and equivalence can compare the slice pins. The RTL
carries the scan ports with the slice's ``scan_out`` tied low, and the chains
are stitched by location in layout. A lockup latch separates ``clk`` and ``axi_clk`` flops wherever a chain
passes from one to the other. In mode ``shift`` both clocks run at 10 ns and
``scan_en`` is 1.

Stitched by location before the tree exists, a chain changes clock leaf at
almost every other flop. Such a shift path has no common clock below the two
leaves' shared buffer, so the OCV derates act on the rest of both clock paths,
which cost up to 20 ps of hold at FF and 1,321 hold cells in the slice and
1,877 at the top in release 2.0. Once the tree is built, each run of one clock
in a chain is put in the order of its flops' clock leaves, leaves in the tree's
own order so that a crossing goes to a sibling leaf, and each leaf's flops in
the stitched order. Chain lengths, ports and lockup latches stay. In the slice
the leaf crossings fell from 3,936 to 908, at the top from 3,180 to 900, and
no crossing needs a lockup latch: before the tree stage's hold repair the
worst scan input reads +8.8 ps at FF in the slice and +6.8 ps at the top
(working build of release 2.1). A chain
still never ends on a synchroniser's first stage.

Clock gates are ICGs behind ``rsm_clock_gate``, with their test enable on
``scan_en``. Each per-peer register row (64 a slice) and each pipeline stage
has one.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice outline is sized from its cell and macro areas at the
specification's utilisation of 53% (the requirements, section Targets):

=========================================== ===========
item                                        area (um2)
=========================================== ===========
macros (table above)                        3,195
about 5,900 scan flops at 0.3645 um2        2,150
about 17,100 other cells at 0.109 um2       1,864
core needed at 53%                          13,600
first estimate 74 x 185 um (1:2.5)          13,690
=========================================== ===========

On the first estimate the outline is at 52.7%. The flop count comes from the
state (section Size). The other cells are taken at 0.109 um2 each, between a
small NAND and an AO22. Utilisation is measured on the placed design, cells and
macros over core area. The outline is 78.30 x 194.13 um, sized from the real
cell area (run 004), and the routed slice is at 53.2% (run 009).

All 388 signal pins sit on the south edge, in the order of Interface, section
Slice level, from west to east: acks (66), descriptors (106), tokens (59),
configuration (72), clock, reset and scan (19), completions (66). That is
0.19 um of edge a pin on average, four M5 tracks, on the vertical layers M3
and M5.

All macro pins sit on the macro's west edge as drawn. A macro on the west edge
of the slice is therefore mirrored (MY), one on the east edge is not, and both
face the middle. The placement is:

* a band of about 10 um along the south edge with the input queue (832 flops,
  about 300 um2) and the port registers,
* the bitmap at the west edge just above the band (y about 12 to 59 um), with
  the duplicate filter against its 521 pins,
* the retirement register file at the east edge just above the band, near the
  completion pins,
* the two coverage banks stacked above it at the east edge (y about 44 to
  132 um), with the coverage datapath in the 20 um column between them and the
  bitmap,
* the completion window flops above the macros, about the upper half.

Every macro has a 2 um keep-out.

Top and spine
~~~~~~~~~~~~~

The four slices stand in a row, all unmirrored, with channels of 10.26 um,
above a spine that holds the top's logic and SRAMs. Because every slice is
unmirrored, each slice taps the descriptor broadcast bus at the same offset
from its origin.

The floorplan script derives the sizes from the slice outline of
78.30 x 194.13 um. Slices are placed on a step of 0.432 um, a multiple of both
the M5 track pitch (0.048 um), since the slice pins sit on M5 tracks, and the
site width (0.054 um). The core is 0.54 um inside the die.

========================== ============================================= ========
size                       derivation                                    um
========================== ============================================= ========
slice pitch                least multiple of 0.432 over 78.30 + 10       88.56
channel                    88.56 - 78.30, limit 12 um                    10.26
row of slices              3 x 88.56 + 78.30                             344.0
edge margin                15 x 0.432, die edge to the row of slices     6.48
spine height               token bank 42, two 2 um keep-outs, 9 um of    55.08
                           port registers along the south edge, rounded
                           up to 204 rows of 0.27 um from the die edge
die width                  344.0 + 2 x 6.48                              356.94
die height                 55.08 + 194.13 + 0.54 core margin             249.75
========================== ============================================= ========

The slices stand at x = 6.48, 95.04, 183.60 and 272.16 um and y = 55.08 um,
so they reach the top edge of the core area. The die's 89,146 um2 is the
top's die-area limit. The channels hold no standard cells, since every slice
pin faces the spine.

The spine holds, from west to east: the descriptor input and steering, the ack
merge with the ack-state register file and the reliability-engine pins at the
south-west corner, token bank 0 under slices 0 and 1, the AXI slave and the
register file at the south middle, token bank 1 under slices 2 and 3, and the
completion merge at the east end. The ack merge's merge stage and slice 0's
queue are fenced in a box of 30 x 18 um beside the ack-state register file.
Placed freely, they settled east of token bank 0, and slice 0's acks crossed
the bank's column twice, where the global routes overflowed. The spine's
core of 355.86 x 54.54 um, 19,410 um2, holds the 1,685 um2 of macros and about
2,450 um2 of cells (14,000 cells at the slice's average), so about 21% is
used. The room left serves the buffers of the spine buses and the hold
buffers at the macro inputs.

At the busiest cuts about 500 wires run along the spine (the descriptor bus,
acks, completions and configuration). The spine has about 1,150 M4 and 860 M6
tracks.

Power and layers
----------------

======= ======================== ======================================= ========
level   signals                  supply                                  IR share
======= ======================== ======================================= ========
slice   M1 to M6                 rails on M1 and M2, straps on M5 and    1.0%
                                 M6, supply pins on M6
top     M1 to M7, spine only     M7 straps, mesh on M8 and M9            2.0%
======= ======================== ======================================= ========

The drops of the two levels add, so the shares sum to the specification's 3%
per rail (7 mV and 14 mV at the kit's nominal 0.7 V). The top drops M7 straps
onto every crossing of a slice's M6 straps and carries a mesh on M8 and M9.
Each rail has bumps at 50 um pitch, with the other rail's bumps offset by
25 um, and the M9 straps alternate between the rails every 25 um, so every
bump lands on a strap of its rail. A bump feeds its strap over the width of its
pad.

Every SRAM counts 3 mW, 12 mW a slice and 57 mW in all. The logic's power
comes from the activity of the sustained workload. At the typical corner the
slice draws 30.3 mW, of which 26.6 mW are its SRAMs (run 009).

Port budgets
------------

Top ports
~~~~~~~~~

The budgets are the specification's (the requirements, section Targets). A
figure given for an interface applies to its ports in both directions, with a
minimum delay of 0. The last column is what stays inside the block after the
30 ps setup uncertainty.

A least port delay would follow from the neighbour's own least clock to output
and its wire: the reliability engine, the host writer, the descriptor source
and the AXI4-Lite master. None of them gives a figure in the requirements, so
every least delay at the top stays 0. The port registers' hold cells at the
top are the price of that (the port class of the hold tally in the run record
of release 2.1).

================== ======================================== ============ =======
interface          ports                                    outside (ps) inside
================== ======================================== ============ =======
descriptors        ``desc_valid``, ``desc_data``,           432          498
                   ``desc_ready``
completions        ``cmp_valid``, ``cmp_data``,             384          546
                   ``cmp_ready``
reliability engine ``re_tx_valid``, ``re_tx_data``,         624 (65%)    306
                   ``re_up``, ``re_credit``
AXI4-Lite          ``axi_*``, on ``axi_clk``                960 (50%)    930
scan, ``shift``    ``scan_en``, ``scan_in``, ``scan_out``   5,000 (50%)  4,970
================== ======================================== ============ =======

The reset inputs are asynchronous and are bounded by a maximum delay of 960 ps
into their synchronisers.

Every output comes straight from a flop, and every input is registered beside
its pins. The reliability-engine port keeps only 306 ps, so ``re_tx_data``
leaves from a register beside the pins and ``re_credit`` is captured in a flop
beside its pin. Budgets count from the mean
clock arrival at the port registers, so the registers of each interface share
one branch of the tree and sit within 30 ps of their mean.

Slice ports
~~~~~~~~~~~

Every slice port is registered inside the slice. The first budgets give the
top 40% of the period each way, 384 ps, on every slice port. The slice then
keeps 960 - 384 - 30 = 546 ps from its pin to its first register and from its
last register to its pin. It needs little of that, because its port registers
sit beside the pins, so the derived budgets can give the spine more. The
budgets are derived from the top's placed paths to the worst of the four
instances and confirmed by flat timing across both levels with extracted
parasitics.

Flat timing of run 009 (``flow/flat_timing.tcl``, both levels linked with
their extracted parasitics, mode ``func``) gives the worst slack of the paths
through each group of slice pins:

=================================== ========= ============ ============ =========== ===========
interface                           direction first budget setup, SS    hold, SS    hold, FF
=================================== ========= ============ ============ =========== ===========
acks, ``ack_credit``                out, in   384 ps       +205.3 ps    +118.5 ps   +56.4 ps
descriptors, ``desc_credit``        in, out   384 ps       +192.1 ps    +122.6 ps   +47.1 ps
tokens                              in, out   384 ps       +168.8 ps    +173.8 ps   +89.4 ps
configuration, ``err_status``       in, out   384 ps       +182.0 ps    +149.9 ps   +66.5 ps
``rst_n``                           in        384 ps       +487.3 ps    +174.0 ps   +66.4 ps
``scan_in``, ``scan_out``           in, out   384 ps       +142.7 ps    +93.3 ps    +38.3 ps
completions, ``cmp_credit``         out, in   384 ps       +188.4 ps    +101.0 ps   +46.0 ps
=================================== ========= ============ ============ =========== ===========

Every interface keeps at least 142 ps of setup across the boundary. The budgets
that the slice's constraints and sign-off hold are derived group by group from
the routed top, as the Integration notes give in section Slice budgets. The
flat run of run 009 passed in both modes, with worst setup +36.4 ps (inside the
slices) and worst hold +9.5 ps at FF.

Timing margins
--------------

Setup is held at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, and hold
at SS and FF with 8 ps. RVT is the main flavour, with LVT and SLVT allowed and
SLVT at most 25% of cells.

The coverage modify stage is expected to be the slice's longest path. It
starts at the coverage bank's clock to output (about 240 ps) at edge 6, passes
the add and the length compare, and ends at the bank's write inputs (50 ps
setup) at edge 7. Back-to-back packets of one message need no forwarding,
because the two-cycle slot puts every read after the write before it. Each bank
has its own datapath, with a carry-select adder whose bits are kept as
written, so that synthesis can neither share one adder between the banks nor
turn it into a ripple chain where it sees slack. The frozen
constraints hold the stage to 810 ps with a set_max_delay, which leaves about
490 ps for the logic after the bank's read, its setup and the 30 ps
uncertainty. The stage keeps those 150 ps free at the slow corner in the frozen
design, because the ECO adds a compare of the descriptor's offset plus length
against the length read from that word, and gates the write with it. The ECO's
constraints drop the set_max_delay, so the stage gets the full 640 ps back. At placement the stage had
73.7 ps with one shared adder (run 004) and 158.9 ps with the per-bank
datapath, before the set_max_delay was added.

The completion window update must finish in the cycle after the coverage
write, because completions of one peer never stall. The ack-state read at the
top (edge 8 to 9) ends at the ``re_tx`` register. The macros' 50 ps hold on
every input asks for hold buffers at their pins at every corner, and the
keep-outs leave room for them.

Hold is repaired at three stages, each with the margin by which its estimate
read above sign-off's hold at the fast corner. The figures compare each
endpoint's slack under the stage's estimate with its slack under sign-off's
parasitics on the same netlist, on release 2.0's routed layouts (the extracted
slice's 3.6 ps is of the working build of release 2.1; run record of
release 2.1):

================== ============================ ===================== ======
stage              estimate                     above sign-off        margin
================== ============================ ===================== ======
clock tree         placement parasitics         2.7 / 2.8 ps (95th %) 3 ps
global route       global-route parasitics      3.3 ps (95th %)       4 ps
detailed route     extracted wires              3.6 / 5.2 ps (most)   7 / 6 ps
================== ============================ ===================== ======

Two figures are slice and top. After detailed routing the extracted wires are
the last estimate, so the margin covers the most that any endpoint read above
sign-off rather than the 95th percentile. In the slice, sign-off also reads
input ports up to 6 ps lower than the flow, because it takes the early clock
arrival of the reference register (``desc_data[45]`` into its register:
+7.4 ps at the route stage, +1.1 ps at sign-off, working build of
release 2.1), and flat timing read the slice's hold up to 1.4 ps below its own
(release 2.0). The slice's margin of 7 ps covers both. Every repair
treats only the ends under its margin and aims them at it. Without being told
so, the hold repair also pads ends that already meet hold narrowly and aims
past the margin. In a trial of the new margins with that padding left on, the
slice's repair on the global routes found no end under its margin and still
added 464 hold buffers for 626 narrowly met ends.

Setup is repaired to 30 ps after the tree, 15 ps on the global routes and 5 ps
on the extracted wires at both levels. The top's route stage no longer aims at
100 ps. That aim held the ECO tops to a goal of 94 ps from release 1.1, and the
ECO goals now follow each level's own base. The top's least setup stays
``re_credit`` into ``u_ack_merge.engine_credit``, whose port has a least delay
of 0.

Protocol models
---------------

In-order retirement and the ack and NACK replay rules are the block's main
job, so they are model-checked before their RTL: one model of the messages
between the engine and the block, and one of the slice pipeline cycle by
cycle with its tables and only the stalls and bypasses named here. ``make
model`` runs them outside CI, each under five minutes. The Protocol models
page gives what each covers and leaves out, the choices made in writing them,
their runs and their counterexamples, each of which becomes a case of
``+test=models``.

The message model found three faults in the first interface, and the
Interface page now carries their fixes:

* A peer init gave the engine no marker between the credits of the old
  connection and the new one, so it could hold one credit more than there are
  slots. The slice's INIT_DONE ack now reaches the engine.
* A NACK_SEQ whose base PSN later arrived as a late packet (acked DUP) stayed
  outstanding for good. A DUP of that PSN now ends it too.
* An expire fetched before a peer init could abort a message of the new
  connection with the same MSN. The top now drops the peer's expires between
  steering its init and its INIT_DONE.

A fourth finding was first rated low and left open. A coverage word whose
slot expires without a packet 8,192 times in a row keeps its tag, so the MSN
65,536 later matches it and completes on bytes it never received, which is
silent data corruption at the host. At the shortest timeout that takes about
4.2 million cycles, one sweep of 512 cycles for each expiry. The frozen and length-check builds keep it. The second ECO
closes it (section ECO).

The pipeline model found no fault in the planned pipeline. It shows that a
retirement re-read waits at most 5 cycles with the issue bubble.

Verification
------------

The self-checking top-level testbench and its reference model are written from
this page and the Interface page. It has twelve runs, selected by plusarg, and
a run may hold several tests, with a core reset between them:

=========================================== ==========================================================
run                                         what it adds
=========================================== ==========================================================
``+test=workload``, again with ``+seed=2``  sustained random traffic over every peer and slice
``latency``                                 ack latency on ``u_slice0`` and ``u_slice3``
``resets``                                  each reset alone and both together, mid-traffic
``loss,expire_rows``                        lost packets, timeouts and expiry, one stalled slot per row
``expire_race``                             expire against the last packet, at offsets of -3 to +3
``peer_init,init_base``                     peer init, and init bases in every position group and lap
``window,window_spacing,coverage_carry``    window edges, base updates at issue spacings of 2 to 4,
                                            coverage carries over 64 KiB
``backpressure,retire_fairness``            stalled ports, re-reads and the retirement bound
``errors,credit_caps``                      error counters, ``err_status`` and every credit cap
``axi``                                     register file over AXI4-Lite
``models,init_reread``                      the model counterexamples, peer init over a waiting re-read
=========================================== ==========================================================

The second ECO's bench adds directed tests of the tag clear to four of these
runs: ``clear_reopen`` and ``clear_gap`` (the slot's next message opened by its
own packet or by the gap rule around the credit of the expired one) join
``latency``, ``clear_reset`` (a core reset with clears waiting) joins
``resets``, ``clear_late`` and ``clear_reread`` (a late packet of the expired
message, and a re-read on the same and the other bank) join ``expire_race``,
and ``clear_init`` (a peer init of the same and of another peer) joins
``peer_init,init_base``. Each sweeps its action over the cycles around an
expiry, checks the outcome at the ports and checks that the ack delay stays
within the hold that the Interface page allows. ``tag_alias`` drives one slot
through 8,192 packetless expiries and then a message whose packet does not
cover its length. It takes about 4.2 million cycles, so it runs only in ``make
signoff`` (``make tag-alias``), in the faster simulator, where it must pass on
the second ECO build and fail on the length-check build
(``make tag-alias-fails``).

The sustained workload measures ``desc_per_kcycle`` (at least 999) and gives
the activity for power. The latency run measures ``ack_latency_cycles`` (at
most 11). The reset run takes each reset at its minimum length, from a random
start state and in each cycle of an AXI transfer, with an access in the first
cycle after release. Which run covers which hazard is listed in the Design
review page.

The sign-off command's mutants left survivors at each level, and each got a
directed test (``init_base``, ``expire_rows``, ``init_reread``,
``window_spacing``, ``coverage_carry``, and the old-credit trials of
``init_credit_order``). Four survivors remain. For none
could we find a case that the specification tells apart, and the reasoning
below was not proved by a tool:

=============== ====================================================== ==========================================================
level           mutant                                                 why no test catches it
=============== ====================================================== ==========================================================
slice, ECOs     reset value of ``u_ack.init_ahead_q`` changed          the counter is read only while ``init_window_q`` is set,
                                                                       and is overwritten in the cycle that sets it
slice, ECOs     ack clock-gate enable held at 1                        the slice's ``ack_data`` changes only while ``ack_valid``
                                                                       is low, which the top never captures and the Interface
                                                                       does not specify
top, ECO top    held retirement cancelled by an init of any peer of    the message stays complete and is granted again, so no
                the slice                                              peer loses or reorders a message; the Interface bounds
                                                                       the retirement wait only without peer inits
ECO tops        one coverage bank's MSN bit inverted on packet reads,  the words of two slots swap places consistently, and the
                writes and re-reads                                    init writes cover all four words of a peer
=============== ====================================================== ==========================================================

ECO
---

After sign-off the slice gains one check. A descriptor whose offset plus
length exceeds the message length read from its coverage word is dropped and
sets ``err_status``. The check applies only when the word belongs to the
descriptor's open message, because a packet that opens a message is already
checked against its own length. The dropped descriptor's ack has left as ACK,
so its message completes from its other packets or ends by expiry. The ECO is
a functional change on the signed-off slice database with outline and pins
frozen, and all four instances are signed off again at the top.

The change adds 49 registers to the slice: the packet's end (offset plus
length) in the classification and modify stages, and the registered drop that
sets ``err_status``. The 24-bit compare runs beside the coverage adder on the
bank's read data, not after it, and gates the bank's write and the window
event. The new registers become scan flops and join the nearest chain by
location, so the chains grow by 49 flops in all and keep their ports. The ECO
stage copies only the cones whose function changed into the routed database,
places the new cells in the free sites beside them without moving any other
cell, and reroutes only the nets whose pins changed. Its figures are in the
run record of the ECO.

Second ECO: coverage tag clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second functional ECO on the length-check slice closes the tag alias. Every
retirement of an expired message queues a write of a non-matching tag to its
slot's coverage word, and the slice issues no descriptor until the queued
clears are written (Interface page, section Coverage tag clear). Holding issue
settles every race of the clear by order alone: a packet of the slot's next
message is judged only after the head has passed the expired MSN, and is
issued only after the clear. The retirement itself keeps its timing, so the
retirement logic and its arbiter do not change.

Each coverage bank gets a queue of eight clears (8-bit word addresses) with
its pointers and count, 148 registers in all, which become scan flops on the
nearest chains as in the first ECO, on ten clock leaves of their own. A clear
takes an idle bank cycle after any waiting re-read. Only the select of the tag
field changes for it, so the coverage adder's paths keep their logic. The
issue hold adds one term to the issue stage. The bitmap is still read on the unheld issue, so its
enable and the duplicate logic behind it keep their cones, and a held
descriptor simply reads its word again when it issues.

The cost is issue cycles, whose bounds the Interface page gives. A burst of
expiries holds issue until its last clear is written, and the latency of 9
cycles holds only while no clear is queued or committing. A retirement
re-read could already hold issue in the frozen design. A clear writes the
word's other fields with whatever the modify stage last computed, which is
harmless in the hardware but can put unknown values into a four-state
simulation.

The ECO is built by the same stage as the first one, started from the
length-check slice's routed database. Every cell that it adds is named behind
``eco2_``. Its figures are in its run record.

Third ECO: re-read slot turn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A third ECO on the tag-clear slice closes review row C4 with a registered turn
between the two re-read slots (Interface page, section Re-read slot turn), and
is made in the metal layers alone, from the base's spare cells. It adds one
register and changes only which of two filled slots commits, so the patch is
small and sits beside the retirement arbiter.

The changed logic is written by hand in the spare cell types (the turn
register and 20 gates) against signals of the tag-clear design: both slots'
ready and free terms, their commits, the slot 1 select, ``room`` and the
reset. A netlist of the tag-clear design with those signals brought out as
ports gives each signal's function under 4,096 random assignments of every
register, macro output and input. The routed netlist's net with the same
function is the patch's input, and the loads of each replaced signal's net
move to the patch's output, except a load that the simulation shows must keep
the old function (synthesis shares such nets with unchanged logic). The
patched routed netlist must then give every register input and output the
function that the patched design's own netlist gives it, before the layout
stage runs.

The stage wires each patch cell into the free spare of its type nearest to the
replaced nets' drivers, frees the spare's tie inputs, joins the used spare flop
to the nearest clock leaf and scan link, and reroutes only the nets whose pins
changed. It adds, removes, moves and resizes no cell and leaves the fill in
place.

The patch puts a spare OAI21 and a spare INV, and their wires, into the path to
slot 0's ``sent_q``. That costs about 77 ps at SS (74 ps in release 2.0), and a
metal-only change can't size anything to win it back. Release 2.0's base left
121 ps on that path by chance. On the first base of release 2.1 it had 62 ps,
and the patched slice missed setup by 14.5 ps. The patch also joins slot 0's
re-read request, which starts at the coverage event registers and has some
400 ps of slack in the base, through a spare NAND2 to the tag-clear cone
before the banks' address. With a reserve on the first path alone that path
read +11.7 ps (release 2.0: +43.2 ps). The base's layout stages therefore
hold both to 850 ps, 110 ps inside the period, with ``set_max_delay`` lines of
their own: into slot 0's ``sent_q``, and from the event registers to every
register and macro. Sign-off, the timing views and the ECO stages read the
SDC alone and never see them.

Spare cells
-----------

From release 2.0 both levels carry spare cells in their base layers, so that a
later logic fix can be made in the metal layers alone. The mix follows what the
two ECOs so far added and what a small fix needs:

* the length check added 322 cells, 49 of them flops, mostly XOR, INV, NOR,
  AND and AO32 gates;
* the tag clear added 1,083 cells, 148 of them flops, mostly INV, AO32, XOR,
  NOR and AND gates and buffers;
* a fix of one or two registers, such as the slot turn below, needs one flop
  and ten to twenty two-input gates.

A group is one tie cell and 14 spare cells, all RVT:

====================== ======= ===============================================
cell                   count   use
====================== ======= ===============================================
``SDFHx1``             2       a register, joined to a chain and a clock leaf
``INVx1``              3       polarity
``BUFx2``              1       a buffer or a delay
``NAND2x1``            2       AND and OR terms
``NOR2x1``             2       AND and OR terms
``AOI21x1``            1       AND-OR in one stage
``OAI21x1``            1       OR-AND in one stage
``XOR2x2``             1       compare and parity
``AO22x1``             1       a two-way multiplexer with an inverter
``TIELOx1``            1       ties every input of the group low
====================== ======= ===============================================

The group is 6.87 um long in one row, 1.85 um2. The placement stage inserts
the groups after setup repair, lays each out along the nearest row and
legalises them with the rest. Groups go on a grid over the logic (22 um in the
slice, 30 um at the top), kept 3 um clear of the macros' edges (the halo is
2 um) and 6 um clear of the core edges and their pins. The slice gets four more
groups among the cells of each of ``u_coverage``, ``u_retire`` and
``u_window``, where both ECOs landed and where review rows C4 and U1 point. A
logic cell still more than four fifths of the reach from every group gets a
group of its own. The stage finds the groups again by name (``spare_<group>_``)
and fails if a logic cell lies farther than the reach from every group's
centre.

===================== ======= ======= =========== ============ =============
level                 groups  cells   area (um2)  share of     reach (um)
                                                  cell area    limit / built
===================== ======= ======= =========== ============ =============
``rsm_slice``         38      570     70.5        1.5%         24 / 23.3
``rsm_top`` own       23      345     42.6        1.4%         36 / 33.2
===================== ======= ======= =========== ============ =============

The table gives the placement stage's report of run 016. On the routed layouts
of run 017 the targets check reads 68.7 um2, 1.45% of the cell area, in the
slice and 41.6 um2, 1.33%, at the top. It counts only cells of class CORE,
which leaves out the tie cells (class CORE TIELOW, 0.044 um2 each: 1.7 and
1.0 um2).

Every spare is marked dont_touch, so that repair neither sizes it nor splits
its tie net, and its outputs are left open. The spare flops' clocks are tied
too. Hung on the clock net, the slice's 76 spare flops raised its insertion
delay by about 50 ps, which moved the top's skew, so a metal-only fix joins a
used spare flop to the nearest leaf that the clock port drives through buffers
alone, with its scan enable and a link of the nearest chain. That leaf gains
one sink. The spare flops are on no chain until then.

The own checks treat the spares as follows:

* scan shift counts a spare flop only once its scan enable has left the tie
  net, since only then is it on a chain;
* the floorplan check holds every unused spare (outputs driving nothing) on
  tie nets, leaves unused spare flops out of the chain coverage and asks for
  at least 30 groups in the slice and 15 at the top;
* placement and targets count spares as ordinary cells.

Size
----

``SLOTS`` = 8 message slots per peer, so slot = ``msn[2:0]``. The slot count
must be a power of two for that mapping and for the bank hash. Of the 6 to 12
that the requirements allow once trial synthesis reports, only 8 qualifies.
The coverage banks (64 x ``SLOTS`` words a slice), the window flops and the
tokens scale with it. Throughput does not.

The slice's flops follow from its state:

============================================== ========
state                                          flops
============================================== ========
per peer: base 16, head 16, 8 slots x 4 bits   4,096
input queue, 8 x 104                           832
counters, 7 x 32, and error bit                225
pipeline, port and queue registers             about 750
total                                          about 5,900
============================================== ========

Cell counts, without taps and fillers, from the runs that made them (first
synthesis and placement run 004, routing run 009):

================= ======= ======= ================ ================ ================
level             planned ceiling first synthesis  placed           routed
================= ======= ======= ================ ================ ================
``rsm_slice``     23,000  46,000  27,782           30,032           29,062
``rsm_top`` own   14,000  28,000  11,611           13,905           16,802
unique            37,000          39,393           43,937           45,864
as placed         106,000         122,739          134,033          133,050
================= ======= ======= ================ ================ ================

The slice is about 26% over its estimate. Most of it is the completion window
(about 14,900 cells synthesised alone), whose 64-way read multiplexers cost
about 80 cells a bit, and about 2,000 inverters come from the kit's scan flop,
which has only an inverted output. Changing ``SLOTS`` cannot bring the count
to the estimate, because only 8 qualifies and the multiplexers do not scale
with it. Both levels stay inside their ceilings.

The ceilings are those of the sign-off limits, twice each estimate. The top's
own flops are estimated at about 3,600, most of them in the ack and completion
queues (4 x 8 x 48 and 4 x 4 x 64 bits).
