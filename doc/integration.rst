Integration notes
=================

The reassembler is delivered as one hard macro, ``rsm_top``, of
356.94 x 249.75 um in ASAP7, with its power fed from bumps on M9. Inside it the
hardened slice ``rsm_slice`` is placed four times above a spine that holds the
top's logic and SRAMs. Field layouts, registers and the behaviour at every port
are specified in the Interface page.

Ports
-----

Every output comes straight from a flop, and every input is registered beside
its pins.

================== ================================================= =================== ==========
interface          ports                                             side                clock
================== ================================================= =================== ==========
descriptors        ``desc_valid``, ``desc_data[127:0]``,             west                ``clk``
                   ``desc_ready``
reliability engine ``re_tx_valid``, ``re_tx_data[63:0]``,            south, west end     ``clk``
                   ``re_credit``, ``re_up``
AXI4-Lite          ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, south, middle       ``axi_clk``
                   ``axi_r*``
clocks, resets     ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``    south, middle
scan               ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``  south               both
completions        ``cmp_valid``, ``cmp_data[95:0]``, ``cmp_ready``  east                ``clk``
================== ================================================= =================== ==========

Port budgets
------------

The budgets are the specification's (the requirements, section Targets). Each
applies to the ports of its interface in both directions, with a minimum delay
of 0, counted from the mean clock arrival at the block's port registers.
"Inside" is what the block keeps after the 30 ps setup uncertainty, so the
outside logic may use the budget in full.

================== ==================== ============ ===========
interface          budget               outside (ps) inside (ps)
================== ==================== ============ ===========
descriptors        45% of ``clk``       432          498
completions        40% of ``clk``       384          546
reliability engine 65% of ``clk``       624          306
AXI4-Lite          50% of ``axi_clk``   960          930
scan, ``shift``    50% of 10 ns         5,000        4,970
================== ==================== ============ ===========

The reset inputs are asynchronous and are bounded only by a maximum delay of
960 ps from the pin into their synchronisers.

Clocks
------

=========== =========== ======================================================
clock       period      source and phase
=========== =========== ======================================================
``clk``     960 ps      core clock, 1.04 GHz
``axi_clk`` 1920 ps     ``clk`` divided by two at the source, rising with
                        every other ``clk`` rising edge
=========== =========== ======================================================

The block times every path between ``clk`` and ``axi_clk`` as a synchronous
path of one ``clk`` period and has no synchroniser between them. Both clocks
must therefore arrive at the pins from one source and in phase. The block is
timed with the specification's 30 ps setup and 8 ps hold uncertainty, and any
skew between the two clocks at the pins has to fit within it. The AXI4-Lite
ports are timed against ``axi_clk`` itself.

In mode ``shift`` both clocks run at 10 ns (100 MHz) and ``scan_en`` is 1. In
functional mode ``scan_en`` must be held at 0.

Resets
------

============= ====================== =========================================
reset         minimum low time       clears
============= ====================== =========================================
``rst_n``     8 ``clk`` cycles       all core state of both levels, then every
                                     SRAM in 256 cycles of initialisation
``axi_rst_n`` 8 ``axi_clk`` cycles   the AXI4-Lite slave only
============= ====================== =========================================

Each reset is asserted asynchronously and released through a synchroniser in
its own domain, two flops followed by two plain flops. The logic resets
synchronously from the synchroniser's output, so the domain sees the assertion
at its third clock edge and the release four edges after the pin rises. The
slices take the core reset two edges after the top, because the top and the
slice each register it once. The clock of a domain must
run while its reset is low, or the reset does not reach the logic.

After ``rst_n`` rises, ``re_up`` and bit 0 of ``STATUS`` go high once the top
and all four slices have finished their initialisation. ``re_up`` goes high at
the 268th ``clk`` rising edge after ``rst_n`` rises, and bit 0 of ``STATUS``
one edge earlier. Descriptors are
accepted from then on. A reset of one domain leaves the other running, as
specified in the Interface page, section Clocks and resets. The two resets may
also be asserted together in any order.

Reliability-engine port
-----------------------

The port sends one 64-bit ack word per credit and has no ready signal. The
engine takes every word in the cycle in which it arrives.

* ``re_up`` is registered. It is low from the core reset's third ``clk`` edge
  until the initialisation has ended, and high otherwise.
* One credit is granted at each ``clk`` rising edge at which ``re_credit`` is
  high while ``re_up`` is high. A credit granted while ``re_up`` is low is
  ignored.
* After a core reset the block holds no credit. When ``re_up`` rises, the
  engine restarts its count and grants credits afresh for its free buffer
  space.
* The block sends at most one word per cycle and only against a credit it
  holds. ``re_tx_valid`` is high only when at least one of the three fields is
  full.
* When ``re_up`` falls, every credit that the block held is void. Words sent
  before that edge are valid.

``re_credit`` is captured in a flop beside its pin, so a credit takes effect
a cycle or more after it is granted. The block holds at most 65,535 credits
and loses any further credit, as specified in the Interface page, section
Credits, so the engine should keep its grants within its own buffer space.
With a credit held and the
descriptor's slice queue empty, a packet ack is on ``re_tx_data`` 9 cycles
after its descriptor is accepted, against the specification's limit of 11.

Hardened slice
--------------

``rsm_slice`` is signed off on its own and then placed four times, all
unmirrored (R0), from west to east as ``u_slice0`` to ``u_slice3``. The top
reads it from one set of views (LEF, Liberty per corner, GDS). In the top's
testbench each copy is simulated as its RTL.

========== ========== ========== ===========
instance   x (um)     y (um)     orientation
========== ========== ========== ===========
u_slice0   6.48       55.08      R0
u_slice1   95.04      55.08      R0
u_slice2   183.60     55.08      R0
u_slice3   272.16     55.08      R0
========== ========== ========== ===========

The floorplan script places the slices at a pitch of 88.56 um, the least
multiple of 0.432 um over the slice width plus 10 um, from an edge margin of
6.48 um, above a spine 55.08 um (204 rows of 0.27 um) high. The slice outline
is 78.30 x 194.13 um and stays frozen from RTL freeze on, through the ECO. The
rules at the slice boundary are:

* every signal pin is on the south edge, facing the spine, on M5,
* the slice routes signals on M1 to M6 and the top routes no signal over it,
* the slice's supply pins are its M6 straps, which the top's M7 straps meet at
  every crossing,
* the channels between slices are 10.26 um wide and hold no standard cells,
* every slice port is registered inside the slice, and each group of slice
  pins has its own budget, derived from the routed top (section Slice
  budgets).

Scan chain k enters at ``scan_in[k]``, runs through chain k of ``u_slice0`` to
``u_slice3``, then through the top's own flops, and leaves at ``scan_out[k]``.
A chain holds 3,534 or 3,535 flops (590 or 591 at the top and 736 in each
slice), as the scan-shift check measured on the layout of run 010. A chain may
invert, because the kit's scan flops have only an inverted output (chain 7
does).

Slice budgets
-------------

The slice's port budgets are taken from the routed top. For each pin of each
of the four instances, ``flow/budgets.tcl`` links both levels flat with their
extracted parasitics and measures the top's delay outside the pin, counted
from the mean clock arrival at that instance's own registers, as the slice's
port delays are. An input's figure is its latest arrival at the first cell
inside the slice (at SS) or its earliest (at FF). An output's figure is the
part of the period that the top uses after the last cell inside the slice,
less the uncertainty that the slice applies itself. Each mode and corner runs
in a session of its own.

Each group's budget is the worse of two routed tops, run 009's and the first
top laid out on the new slice, plus 48 ps on the maximum and less 16 ps on the
minimum. The two tops moved a group's figure by up to 46 ps (configuration
outputs, 550.6 to 596.4 ps) and 14 ps (scan inputs, at FF), so the margins
cover one more such change. 48 ps is 5% of the period. ``make check-budgets``
measures every routed top again and fails if a pin lies outside its budget.

The table gives, for the top of run 010, the group's figure that leaves the
least margin to its budget, and the instance that sets it. The flat-timing
slack is the worst path through any pin of the group, setup at SS and hold at
FF, from ``make flat-timing``.

================== ===== =================== ====== ================== ====== ===== =====
group              dir   outside at SS (ps)  budget outside at FF (ps) budget setup hold
================== ===== =================== ====== ================== ====== ===== =====
acks               out   467.8 (u_slice3)    513    3.4 (u_slice1)     -21    275.0 50.4
acks               in    389.1 (u_slice3)    506    70.7 (u_slice1)    61
descriptors        in    608.8 (u_slice3)    638    37.4 (u_slice0)    4      194.3 56.3
descriptors        out   234.6 (u_slice3)    299    20.7 (u_slice1)    6
tokens             in    610.0 (u_slice3)    631    40.7 (u_slice1)    35     192.1 69.1
tokens             out   503.2 (u_slice3)    552    18.6 (u_slice1)    3
configuration      in    477.8 (u_slice3)    493    45.6 (u_slice1)    29     288.4 46.6
configuration      out   453.1 (u_slice0)    645    9.2 (u_slice1)     2
completions        out   526.0 (u_slice0)    574    8.4 (u_slice2)     -6     207.4 48.1
completions        in    328.8 (u_slice0)    387    52.0 (u_slice2)    30
reset              in    248.7 (u_slice3)    334    40.1 (u_slice0)    20     549.9 59.2
scan, ``func``     in    601.7 (u_slice0)    659    7.9 (u_slice0)     -16    111.7 45.8
scan, ``func``     out   374.6 (u_slice3)    471    86.2 (u_slice0)    50
================== ===== =================== ====== ================== ====== ===== =====

In mode ``shift`` the functional groups keep the same budgets, and the scan
inputs get 5,179 ps, because those of ``u_slice0`` come straight from the top's
scan ports, whose own budget is half the 10 ns period. The budgets stand in
the slice's SDC of each mode, and the sign-off configuration holds the SDC to
them. The tightest margins are the configuration inputs (15.2 ps) and the
token inputs at FF (5.7 ps), which moved most between tops. On the top of
release 2.2 the least margin is 1.3 ps (``err_status`` at FF, ``u_slice1``,
run 019). A
later top layout must be checked with ``make check-budgets`` before the slice
views are reused.

Power
-----

Each rail has bumps at 50 um pitch, offset by 25 um from the other rail's,
landing on the M9 straps of the top's M8 and M9 mesh. The static IR-drop limit
of 3% per rail is split into 2% for the top and 1% for each slice. Every SRAM
counts 3 mW (57 mW for the 19).

The power below is the sign-off command's, at the typical corner, from the
activity of the testbench's sustained workload (``+test=workload``, 26.0 us at
one descriptor per cycle spread over the four slices), run on each level's
final netlist. It is an estimate, because the SRAM and register-file views are
typical only and their power is the 3 mW that the specification assumes.

=============== ============ ============= ============ ===================
level           total (mW)   macros (mW)   leakage (mW) IR drop, worst rail
=============== ============ ============= ============ ===================
``rsm_slice``   30.6         26.6          0.54         0.764% (limit 1%)
``rsm_top``     148.3        143.0         0.41         1.082% (limit 2%)
=============== ============ ============= ============ ===================

These are the frozen levels of run 019 (release 2.2). At the top, each slice
counts as a macro with the power of its own run, so the top's 148.3 mW is the
whole block. The drops of the two levels add to 1.85% against the 3% limit.
The top of release 2.2 draws 0.25 mW more than release 2.1's (148.1 mW), for
the mends' 149 flops and their logic.
Release 2.1 has 1% more total power than release 2.0 (30.2 and 146.7 mW),
with 1.5% less leakage in the slice: its slice clock tree has 355 buffers
against 295, and its chains run longer shift wires (run 018's record).

Hand-off views
--------------

``make views`` builds and collects the views of the frozen design and of the
three ECOs into ``build/views/LEVEL/``, where LEVEL is ``rsm_slice``,
``rsm_top``, ``rsm_slice_eco``, ``rsm_top_eco``, ``rsm_slice_eco2``,
``rsm_top_eco2``, ``rsm_slice_eco3`` or ``rsm_top_eco3``.
``make signoff`` ends with it. Every view
is rebuilt from the sources, and none is committed.

================= ============================================ =========================================
view              contents                                     file
================= ============================================ =========================================
GDS               layout; at the top with the slices merged    ``LEVEL.gds``
LEF               abstract: outline, pins, obstructions        ``LEVEL.lef``
Liberty           timing model, one file per corner            ``LEVEL.slow.lib``, ``LEVEL.typical.lib``,
                  (SS, TT, FF)                                 ``LEVEL.fast.lib``
netlist           routed netlist with scan chains              ``LEVEL.v``
SPEF              extracted parasitics                         ``LEVEL.spef``
SDC               constraints per mode                         ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
slice budgets     the check of every slice pin against its     ``budgets.rpt`` (slice)
                  budget on the routed top
flat timing       both levels linked flat, each mode           ``flat_timing_MODE.rpt`` and
                                                               ``flat_timing_MODE_paths.rpt`` (top)
ECO database      the routed slice after each ECO, with its    ``final.odb``, ``final.def``,
                  report                                       ``eco.rpt`` (``rsm_slice_eco``,
                                                               ``rsm_slice_eco2``)
================= ============================================ =========================================

File names keep the module names, so the ECO's slice files are named
``rsm_slice.*`` in ``build/views/rsm_slice_eco/``. ``rsm_top`` is handed over
as one hard macro, so it has its own LEF and Liberty views, written on the
slice views of its own build. ASAP7 has one set of extraction rules, so each
level has one SPEF. Each Liberty view is written in a session of its own
corner, from constraints without the ports' driving cell, because that cell
would be counted into every arc. With several corners loaded in one session,
the fast view would take the slow corner's clock-to-output and hide hold
misses at the level above; ``make check-views`` holds the least delay of every
arc in the order fast < typical < slow at all six levels (in run 014 the
highest fast/slow ratio was 0.654, and the slice's ``cfg_rdata[29]`` had a
least clock-to-output of 176 ps at FF against 295 ps at SS). It compares one
point of each arc, not every table entry.

The length-check ECO
--------------------

The ECO adds the length check of the Interface page, section Length check, to
the signed-off slice. It differs from the frozen design as follows:

* The slice's outline, pins, pin order, LEF and port budgets are unchanged,
  and so is the top's own layout, cell for cell and wire for wire. Only the
  GDS, netlist, SPEF and Liberty views of the slice change, and the top's GDS
  with them.
* The slice gains 49 registers and the logic of the compare. The ECO stage
  places them in free sites beside the coverage datapath and moves no other
  cell. The new registers are scan flops in the existing chains, which grow
  from 736 to 742 or 743 flops in each slice.
* The ECO's constraints drop the 810 ps maximum delay that held 150 ps free on
  the coverage stage in the frozen design.
* ``err_status`` also reports length drops, and ``ERR_STATUS`` of the top with
  it.

The figures of the ECO stage (cells added, nets rerouted, timing of the
coverage stage before and after) are in its run record.

The length-check slice's frozen check excepts the new registers by their RTL
names and six removed gates and one repair buffer by the names of one
synthesis result (``_44155_``, ``hold4020`` and others). Release 1.0 keeps it
so. A rebuild whose synthesis names those cells differently fails that check
until the list is renewed.

The tag-clear ECO
-----------------

The second ECO adds the coverage tag clear of the Interface page, section
Coverage tag clear, to the length-check slice's routed database. It closes the
tag alias of the Design review page, rows M4 and E4, in which a message
completes on bytes it never received.

* Outline, pins, pin order, LEF and port budgets are those of the other two
  builds, and the top's own layout is again the frozen top's, cell for cell.
* The slice gains two clear queues of eight entries, 148 registers with their
  logic, and a hold on descriptor issue. Every cell that the ECO adds,
  including its repair buffers, ten clock-leaf buffers and fill, is named
  behind ``eco2_``. The old cones of the changed pins are left in place and
  unloaded rather than removed, so no cell of the length-check slice moves
  or goes. The new registers join the nearest chains, which grow from 742 or
  743 flops to 760 or 761 in each slice (run 015).
* An expired retirement holds the slice's descriptor issue for a few cycles,
  and a burst of expiries holds it until its last clear is written. The ack
  latency of 9 cycles holds only while no clear is queued or committing.

Spare cells and metal-only fixes
--------------------------------

From release 2.0 both levels carry spare cells in their base layers (the
specification, section Spare cells). Each group is one tie cell and 14 spares,
all RVT: two ``SDFHx1``, three ``INVx1``, one ``BUFx2``, two ``NAND2x1``, two
``NOR2x1`` and one each of ``AOI21x1``, ``OAI21x1``, ``XOR2x2`` and ``AO22x1``.

================ ======= ====== ===== ======= ======= ======= ======= ======= ======= =======
level            groups  SDFHx1 INVx1 BUFx2   NAND2x1 NOR2x1  AOI21x1 OAI21x1 XOR2x2  AO22x1
================ ======= ====== ===== ======= ======= ======= ======= ======= ======= =======
``rsm_slice``    38      76     114   38      76      76      38      38      38      38
``rsm_top`` own  23      46     69    23      46      46      23      23      23      23
================ ======= ====== ===== ======= ======= ======= ======= ======= ======= =======

The groups are named ``spare_<group>_<cell>_<index>``, with the tie cell
``spare_<group>_tie`` and its net ``spare_<group>_low``. In the slice they lie
on a 22 um grid over the logic, four more among the cells of each of the
coverage unit, the retirement and the window, and every logic cell is within
24 um of a group's centre. At the top they lie on a 30 um grid over the spine,
within 36 um of every logic cell. All are marked dont_touch and their outputs
are open. The spare flops' clocks are tied as well, so they are on no clock
tree and no scan chain until a fix uses them.

A metal-only fix is made as the third ECO was:

* write the change as a small gate-level module in the spare types, whose
  ports name signals of the design (``eco/turn3.v``);
* bring those signals out as ports of a copy of the design
  (``eco/probe3.patch``) and synthesise it, so that ``flow/eco_metal.py`` can
  find each signal's net in the routed netlist by its function and hold the
  patched netlist to the patched design's by simulation;
* run ``flow/eco.tcl`` with ``ECO_METAL_PATCH`` on the routed database. It
  wires each patch cell into the nearest free spare of its type, frees the
  spare's tie inputs, joins a used spare flop to the nearest ungated clock
  leaf, scan enable and scan link, and reroutes only the nets whose pins
  changed;
* sign the level off with a ``[frozen]`` table that keeps placement, base
  layers, clock tree, pins and outline and excepts ``spare_*``.

Which slice to take
~~~~~~~~~~~~~~~~~~~

Chip integration takes ``rsm_slice_eco3``, in all four instances, with
``rsm_top_eco3`` (release 2.2, laid out in run 019 and signed off in run 020).
In release 2.2, as in 2.1, the tag-clear levels
``rsm_slice_eco2`` and ``rsm_top_eco2``, which the third ECO starts from, are
not signed off: the tag-clear ECO rerouted 1,827 nets against its own goal of
at most 1,800, and every other check passed. The four slice builds differ only
inside the slice:

================== ============================ =================================================
build              function                     notes
================== ============================ =================================================
``rsm_slice``      frozen design                tag alias (rows M4 and E4) present
``rsm_slice_eco``  adds the length check        tag alias present; release 1.0
``rsm_slice_eco2`` adds the coverage tag clear  tag alias closed; issue held after expiries;
                                                release 1.1
``rsm_slice_eco3`` adds the re-read slot turn   made in metal from spare cells; retirement wait
                                                bound 149 (row C4); release 2.0 to 2.2
================== ============================ =================================================

Release 2.0 revised the base layers of every build to carry the spare cells,
so its four slice builds share one outline, pin placement and set of budgets.
Release 2.1 keeps the outline, pins, budgets and function of release 2.0 and
lays every level out again with far fewer hold cells (specification, sections
Clocks, Test and Timing margins), so its layouts are not those of release 2.0.
``rsm_slice_eco3`` shares every cell's place and the base layers with
``rsm_slice_eco2`` of the same release, and differs from it in the metal of
the 43 nets that the fix rerouted (run 018; 29 in release 2.0). Each top build differs from the frozen top
only in the slice views and GDS that it merges.

Release 2.2 keeps the slice builds of release 2.1, whose final DEFs are the
same, and lays the top out again with the ack merge's mends (review rows Y1
and Y2). Its top has 149 more flops than release 2.1's, and the slice budgets
hold on it with less margin (section Slice budgets).

The scan chains of release 2.1 and 2.2 run in clock-leaf order inside each slice and
at the top, so a test program must take each chain's order from the routed
netlist of the release it tests. Chain lengths, scan ports and the order of
the slices on each chain are unchanged.

What rests on estimates or was not run
--------------------------------------

* Timing, power and IR drop rest on the SRAM and register-file views, which
  are typical only. Their delays carry a 10% derate each way, and their power
  is the 3 mW a macro that the specification assumes.
* The flat timing runs at SS and FF only. The typical corner is timed by the
  sign-off command on each level with the slice's views.
* The antenna check has nothing to judge, because the kit has no antenna
  rules.
* The slice's budgets hold on the routed top of run 010 and on its rebuilds
  in runs 013 and 014, which gave the same least margin (5.7 ps), and on the
  revised top of release 2.0 (run 017, least margin 8.5 ps, ``tok_rsp_head``
  at FF), on the top of release 2.1 (run 018, least margin 8.1 ps,
  ``desc_credit`` at SS) and on the top of release 2.2 (run 019, least margin
  1.3 ps, ``err_status`` at FF). Another top layout needs ``make
  check-budgets`` before the views are reused.
* The ECO stage's fallback for a router stop on a pin without access has run
  only when forced (``make eco-retry-probe``, run 014's record). It routed
  clean and met timing, but rerouted 2,504 nets, over the ECO's own target of
  700; a later ECO that needs it should expect that.
