Integration notes
=================

The reassembler is delivered as one hard macro, ``rsm_top``, about
340 x 255 um in ASAP7, with its power fed from bumps on M9. Inside it the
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
slices take the core reset one edge after the top. The clock of a domain must
run while its reset is low, or the reset does not reach the logic.

After ``rst_n`` rises, ``re_up`` and bit 0 of ``STATUS`` go high once the top
and all four slices have finished their initialisation. Descriptors are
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
u_slice0   7          62.5       R0
u_slice1   91         62.5       R0
u_slice2   175        62.5       R0
u_slice3   259        62.5       R0
========== ========== ========== ===========

Positions are planned and are snapped to the row grid by the floorplan script.
The slice outline is 78.30 x 194.13 um and stays frozen from RTL freeze on,
through the ECO. The rules at the slice boundary are:

* every signal pin is on the south edge, facing the spine, on M5,
* the slice routes signals on M1 to M6 and the top routes no signal over it,
* the slice's supply pins are its M6 straps, which the top's M7 straps meet at
  every crossing,
* the channels between slices are 10 um wide and hold no standard cells,
* every slice port is registered inside the slice, with first budgets of
  384 ps (40% of the period) each way from the top. Flat timing of run 009
  leaves at least 142 ps of setup and 38 ps of hold at FF on every group of
  slice pins, so these budgets stand.

Scan chain k enters at ``scan_in[k]``, runs through chain k of ``u_slice0`` to
``u_slice3``, then through the top's own flops, and leaves at ``scan_out[k]``.
A chain holds 3,534 or 3,535 flops (590 or 591 at the top and 736 in each
slice), as the scan-shift check measured on the layout of run 009. A chain may
invert, because the kit's scan flops have only an inverted output (chain 7
does).

Power
-----

Each rail has bumps at 50 um pitch, offset by 25 um from the other rail's,
landing on the M9 straps of the top's M8 and M9 mesh. The static IR-drop limit
of 3% per rail is split into 2% for the top and 1% for each slice. Every SRAM
counts 3 mW (57 mW for the 19). The block's total power is not yet measured.

Hand-off views
--------------

``make views`` collects the views of both levels into ``build/views/LEVEL/``
(LEVEL is ``rsm_slice`` or ``rsm_top``) after ``make signoff`` or the layout
targets have built them. None of them is committed.

================= ============================================ ====================================
view              contents                                     file
================= ============================================ ====================================
GDS               layout, slices merged at the top             ``LEVEL.gds``
LEF               abstract of the slice: outline, pins,        ``rsm_slice.lef``
                  obstructions
Liberty           timing model of the slice, one file per      ``rsm_slice.slow.lib``,
                  corner (SS, TT, FF)                          ``rsm_slice.typical.lib``,
                                                               ``rsm_slice.fast.lib``
netlist           routed netlist with scan chains              ``LEVEL.v``
SPEF              extracted parasitics                         ``LEVEL.spef``
SDC               constraints per mode                         ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
================= ============================================ ====================================

The top is the block's outermost level, so no abstract or timing model is
written for it. The ECO levels are not built yet.

ASAP7 has one set of extraction rules, so each level has one SPEF. The
Liberty views are written one corner at a time, from constraints without the
driving cell of the ports. The hand-over also includes the slice budgets and
the flat timing results across both levels, which stand in the run records
(run 009). The routed ECO database does not exist yet.
