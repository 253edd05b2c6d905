Both levels through clock tree, routing and GDS
===============================================

Both levels were taken from placement to a streamed GDS with the new stages (clock tree, routing,
finish and views), and then timed flat with the parasitics of both levels. The runs used the
netlists of run 004: slice sha256 ``4d3e3575`` (27,782 cells, 5,966 registers) and top ``cabb0465``.
Both were synthesized from the RTL as it stood in the working tree at that time, with edits on top of
commit ``df8e8c5``, not from a commit. Run 008 takes committed RTL through the same stages. Figures
are from the stage reports (``7_cts.rpt``, ``8_route.rpt``, ``9_finish.rpt``), the flat timing report and
sign-off's ``report.json``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rsm_slice``
     - ``rsm_top``
   * - setup WNS / TNS, slow corner, extracted
     - +48.0 ps / 0
     - +88.6 ps / 0
   * - hold WNS, slow / fast corner, extracted
     - +22.7 / +5.5 ps
     - +13.9 / +10.0 ps
   * - global route overflow
     - 0
     - 0
   * - router violations after detailed routing
     - 0
     - 0
   * - cells (without taps and fillers) / cell area with taps
     - 31,186 / 4,864.2 um2
     - 15,838 / 2,931.6 um2
   * - utilisation (cells, taps and macros over the core)
     - 54.06%
     - (not a target)
   * - hold buffers / SLVT share of cells
     - 985 / 2.8%
     - 1,407 / 3.5%
   * - clock latency at the registers, slow corner
     - 184 to 241 ps
     - 337 to 340 ps mean at the port registers
   * - port registers off their interface's mean, worst of both corners
     - 7.0 ps (acks, at the clock tree)
     - 7.7 ps (completions, at the clock tree)

At the top the tree builder takes each slice's clock pin as a sink with the insertion delay of its
view (181 to 251 ps at the slow corner). The trunk reaches the four pins at 121 to 125 ps, so the
slices' registers are clocked within about 30 ps of the top's port registers (337 to 340 ps).

The whole sign-off of the final slice (``signoff run signoff/rsm_slice.toml`` on its final DEF and
GDS) passed every item of placement, macros, grid, routing, antenna, power, IR, DRC, LVS, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, crossings and equivalence. Those
checks still print FAIL only because their rows in ``signoff/pending`` are now stale::

    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row rsm_slice:slack: remove the row

.. list-table::
   :header-rows: 1

   * - sign-off figure, ``rsm_slice``
     - value
   * - setup slack / hold slack
     - +50.9 ps / +5.9 ps
   * - port registers off their mean (limit 48 ps)
     - 8.9 ps, slow corner
   * - clock slew at the registers, typical corner (limit 60 ps)
     - 34.7 ps
   * - static IR drop, VDD / VSS (limit 1.0%)
     - 0.764% / 0.641%, at the retirement register file
   * - power, workload at the typical corner
     - 30.1 mW
   * - DRC
     - 0 markers outside the 26,515 in rules that stock blocks break too
   * - LVS
     - 0 opens of 31,922 nets, 0 shorts, 0 ports without label

The verdict is SIGNOFF FAIL. What fails beside the stale rows lies outside the layout: the
testbench runs ``resets`` and ``models`` fail, and with them coverage, mutants and gate simulation;
the rtl check finds 2,537 registers whose next state differs from the RTL, because the netlist was
synthesized from RTL that differs from what sign-off read, while equivalence between the synthesized
and the final netlist passes; structure lists 31 unread inputs (``cfg_wdata[10]``
and up); and ``runs/signoff.csv`` has no row yet.

The whole sign-off of the top, on the views and GDS of the final slice, passed every item of
placement, macros, grid, routing, antenna, power, IR, DRC, LVS, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and crossings, again with stale pending rows:

.. list-table::
   :header-rows: 1

   * - sign-off figure, ``rsm_top``
     - value
   * - setup slack / hold slack (slices by their views)
     - +91.6 ps / +10.2 ps
   * - port registers off their mean, ``clk`` (limit 48 ps) / ``axi_clk`` (limit 96 ps)
     - 7.0 ps / 1.6 ps
   * - mean clock arrival, slow corner, ``clk`` / ``axi_clk``
     - 323.3 ps / 336.3 ps
   * - clock slew at the registers, typical corner (limit 60 ps)
     - 30.9 ps
   * - static IR drop, VDD / VSS (limit 2.0%)
     - 1.075% / 0.837%, at the ack-state register file
   * - power, workload at the typical corner
     - 25.6 mW
   * - DRC (180 of the die's 900 windows)
     - 0 markers outside the 149,726 in rules that stock blocks break too
   * - LVS
     - 0 opens of 17,105 nets, 0 shorts, 0 ports without label

The top's drop and the slice's add to 1.84% against the specification's 3%. The top's verdict is
SIGNOFF FAIL as well. Beside the stale rows and the testbench, its equivalence check finds the eight
``u_slice0/scan_in`` pins driven by the top's chain tails after stitching, its rtl check finds 1,754
registers that differ (the top netlist, too, came from uncommitted RTL), structure lists the three
lockup latches, 34 constant outputs and four unread address bits, and the levels check finds no
passing run of the slice for this GDS.

Flat timing (``flow/flat_timing.tcl``) links both final netlists and reads each slice's SPEF under
its instance path:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, slow
     - hold WNS, slow
     - hold WNS, fast
   * - ``func``
     - +48.0 ps
     - +15.1 ps
     - +8.4 ps
   * - ``shift``
     - +950.1 ps
     - +15.1 ps
     - +8.4 ps

The top's ports count from the mean clock arrival at the top's own registers, as in run 008. The
worst setup path in ``func`` lies inside the slices. The paths through the slice pins keep at least
140.8 ps of setup (scan) and 49.3 ps of hold at the fast corner (descriptors), so the first
budget of 384 ps each way holds with room on every interface:

.. list-table::
   :header-rows: 1

   * - slice interface
     - setup, slow
     - hold, slow
     - hold, fast
   * - acks, ``ack_credit``
     - +268.0 ps
     - +115.5 ps
     - +51.9 ps
   * - descriptors, ``desc_credit``
     - +214.5 ps
     - +121.8 ps
     - +49.3 ps
   * - tokens
     - +164.7 ps
     - +175.6 ps
     - +78.5 ps
   * - configuration, ``err_status``
     - +192.7 ps
     - +144.4 ps
     - +63.9 ps
   * - ``rst_n``
     - +548.1 ps
     - +175.5 ps
     - +70.3 ps
   * - ``scan_in``, ``scan_out``
     - +140.8 ps
     - +139.1 ps
     - +62.7 ps
   * - completions, ``cmp_credit``
     - +194.4 ps
     - +124.4 ps
     - +59.7 ps

Macro pins off the M4 tracks
----------------------------

The first detailed route of the slice stopped at once::

    [ERROR DRT-0073] No access point for u_coverage.g_bank\[0\].u_bank.u_macro/rd_out[0] (fakeram_256x64).
    278 pins have none

The floorplan placed the coverage banks at a whole number of rows (y = 42.93 um), which puts their M4
pins 0.018 um off the 0.048 um track grid. The bitmap and the register file happened to stand on a
multiple of 2.16 um, which is both a row and a track step. The floorplan now raises every SRAM and
register file to the next multiple of 2.16 um (the banks to 43.20 and 90.72 um). At the top this moved
the token banks from 0.54 to 2.16 um. The slices are not snapped, because their pins are on M5.

Global route over the window rows
---------------------------------

With the placement's reserve of 0.25 on every layer, global routing ended with 25 gcell edges over
their adjusted capacity, all on M2, M4 and M6 between x 33 and 39 um and y 160 and 173 um, where the
read multiplexers of the window rows sit::

    [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 25 tracks; all have free tracks.

At 0.15 above M2 nine edges remained. The routing stage now keeps 0.20 on M2 and 0.10 above it, which
gave no overflow, and detailed routing then finished with no violation on either level.

SRAM clock pins
---------------

The SRAM clock pins are taken off the clock net before the tree is built and joined to it afterwards.
Hung straight on the nearest leaf, the register file's two pins (25 fF each) left it 100 ps behind the
earliest registers. They now get a buffer of their own fed from the net above the nearest leaf. The
first version of that choice took a leaf behind the clock gate of ``u_dedup``'s second stage, which
would have clocked the retirement FIFO by a gated clock. The search now follows the leaf back through
buffers alone to the clock port.

Slice port slew at the top
--------------------------

The top's first electrical check failed on the slices' token answers::

    fail slew/func/SS: 8 pins over; worst load_slew2419/A 0.3723 ns (at most 0.32),
      u_slice3/tok_rsp_waiting[1] 0.3722 ns (at most 0.32)

In the slice, the output buffer of ``tok_rsp_waiting[1]`` stood next to its register in the window
rows, 150 um from the pin. The slice's own check passed, since its SDC sets no slew limit on ports,
but its view gives every pin the cells' 320 ps limit. The routing stage now sets that limit on the
slice outputs and repairs the design on the global routes, which added 12 buffers. The worst output
port slew of the routed slice fell from 379.5 ps to 230.3 ps, and the top's electrical check passed.

SRAM clock arrival
------------------

At first each SRAM's buffer hung on the net above the nearest leaf. The worst coverage write path then
ran from bank 1's read data into bank 0's write data, with bank 1 clocked at 244.0 ps and bank 0 at
196.5 ps (slow corner), which cost that path 47.5 ps::

    244.0  ^ u_coverage.g_bank[1].u_bank.u_macro/clk (fakeram_256x64)
    1046.3 v u_coverage.g_bank[0].u_bank.u_macro/wd_in[39] (fakeram_256x64)
    1156.5   clock network delay (propagated), bank 0
      42.3   slack (MET)

The stage now measures the buffer's own delay and takes, among the leaves within 40 um, the one that
brings the SRAM nearest the registers' mean arrival (220.8 ps). The five SRAM clock pins then arrive
at 223.4 to 229.1 ps.

AXI clock
---------

The AXI tree is small, so its registers were clocked at 126 ps against 342 ps for the core registers,
although their transfers are single-cycle paths between one source. The clock tree stage now adds
buffers at the root of ``axi_clk`` until its port registers are within 12 ps of the core port
registers' mean (15 buffers, 2.4 ps apart; 13 buffers, 1.3 ps in the final run). Setup at the top after the tree went from +35.7 ps to
+80.1 ps.

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - macro y on the track step
     - 278 pins without access, no route
     - 0 router violations
   * - routing reserve 0.20 on M2, 0.10 above
     - overflow 25
     - overflow 0
   * - slew limit on slice outputs
     - 379.5 ps worst port slew
     - 230.3 ps
   * - SRAM clocks at the registers' mean
     - slice setup +34.3 ps, coverage write +42.3 ps
     - slice setup +48.0 ps, coverage write +48.0 ps
   * - delay at the ``axi_clk`` root
     - 216 ps between the trees, setup +35.7 ps
     - 2.4 ps, setup +80.1 ps

Checks of the flow
------------------

The routing stage refuses detailed routing after a global route with overflow, and was seen to stop
so at 25 and at 9 tracks of overflow above. The GDS merge refuses a placed cell without a layout: run
with no cell allowed to be empty, on the final slice, it stopped with ``no layout for 3 placed cells,
such as fakeram7_64x256, fakeram_256x64, fakeregfile_64x64``. The slice was built a second time from
``synth.v`` through ``finish`` with the scripts as they stand now, and gave the same final DEF, byte for
byte.

Open
----

* The slice's utilisation is 54.06% after the tree and repair, against the specification's 53%: the
  tree, about 1,000 hold buffers and repair added 169 um2 to the placed 4,695 um2 (52.93%). The
  floorplan check holds 53% within 2 points at placement, and the outline leaves no room for that
  growth.
* The coverage write into the banks keeps +48.0 ps at the slow corner, against the 150 ps that the
  specification keeps on that stage for the ECO (section Timing margins). The path is the SRAM read,
  the add and the compare, almost all cell delay.
* The clock tree stage asks for 30 ps of setup margin and reaches 15.8 ps on the slice. The routed
  slice keeps +48.0 ps, so no timing ECO was needed.
* The netlists of this run do not come from committed RTL (run 008 does).
