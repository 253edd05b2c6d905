Both levels routed from the committed RTL
=========================================

Run 005 laid out netlists that had been synthesized from RTL edits not yet committed. This run takes
committed RTL through synthesis and every layout stage of run 005, from a clean export of the
committed tree with the layout scripts as they stand after it. It was driven by ``make finish
slice-views LEVEL=rsm_top``, ``make flat-timing`` and ``make equivalence LEVEL=rsm_slice
EQ_STAGE=finish``. Two trees were built:

.. list-table::
   :header-rows: 1

   * - tree
     - slice netlist
     - top netlist
   * - ``df8e8c5`` (first)
     - ``ffd8c7f5``, 25,572 cells, 5,861 registers
     - ``6932b70f``, 11,892 cells, 4,725 registers
   * - ``d8a32b5`` (final, with the slice's acknowledge change of ``66d268d``)
     - ``bbe019a5``, 25,477 cells, 5,888 registers
     - ``6932b70f``

Results
-------

Figures of the final tree, from each level's ``8_route.rpt``, ``9_finish.rpt`` and
``flat_timing_func.rpt``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rsm_slice``
     - ``rsm_top``
     - flat, ``func``
   * - setup WNS, slow corner (placed / routed)
     - +56.2 / +36.4 ps
     - +94.7 / +72.1 ps
     - +36.4 ps
   * - hold WNS, slow / fast corner, routed
     - +31.9 / +9.4 ps
     - +36.6 / +10.1 ps
     - +33.3 / +10.1 ps
   * - global route overflow / router violations
     - 0 / 0
     - 0 / 0
     -
   * - cells (without taps and fillers) / cell area with taps
     - 29,062 / 4,737.3 um2
     - 17,151 / 3,072.5 um2
     -
   * - utilisation, placed / routed
     - 51.78% / 53.21%
     -
     -

Flat timing in ``shift`` reads +950.6 ps of setup and the same hold as ``func``. The paths through
the slice pins keep at least 142.8 ps of setup (scan) and 46.8 ps of hold at the fast corner
(descriptors). The equivalence check passed on the final slice netlist of both trees against its RTL,
with scan_en held at 0 and registers matched freely rather than one to one (the checker's own verdict
line is in the tools notes, section Equivalence).

At the top it found a difference at ``u_slice0.scan_in[3]``, which the RTL ties to the port
``scan_in[3]`` and the layout feeds from the tail of the top's own chain. The top's job compares the
slices' scan inputs as outputs of the top, so it cannot pass on a stitched layout as it stands.

The whole sign-off of the final slice, run from the clean export so that it read the committed RTL,
passed every item of equivalence, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, IR, DRC, LVS, corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions; each of these checks still prints FAIL for its stale row in ``signoff/pending``. The
verdict is SIGNOFF FAIL, for the testbench (the ``resets`` run fails the sweeper assertion at
``rsm_top_sweeper.sv`` line 412, and coverage, mutants and gate simulation with it) and for the
missing row in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - sign-off figure, final ``rsm_slice``
     - value
   * - setup slack / hold slack
     - +44.3 ps / +6.4 ps
   * - port registers off their mean (limit 48 ps) / clock slew (limit 60 ps)
     - 8.3 ps / 32.1 ps
   * - static IR drop, VDD / VSS (limit 1.0%)
     - 0.764% / 0.641%
   * - power, workload at the typical corner
     - 30.3 mW
   * - DRC
     - 0 markers outside the 25,510 in rules that stock blocks break too
   * - LVS
     - 0 opens of 29,797 nets, 0 shorts, 0 ports without label

The top's sign-off with ``--only slack,electrical,clocks,rtl,equiv`` on the final tree read setup
slack +74.7 ps and hold slack +11.4 ps and passed slack, electrical and clocks. Its rtl and
equivalence checks could not run, because the configuration's new ``[[inserted]]`` entry names pins
of a block, which that key does not take::

    error run: [[inserted]] ports: u_slice0/scan_in* matches no port of the final netlist

Sign-off of the slice of ``df8e8c5`` with ``--only slack,electrical,clocks,rtl``, run from the clean
export so that it read the committed RTL, passed every item of the four checks but their stale
pending rows, with setup slack +42.9 ps and hold slack +10.7 ps. Its rtl check, which had found
2,537 registers whose next state differed on run 005's netlist, passes here, so that failure came
from the uncommitted RTL of run 005's netlist.

Flat hold at the slow corner
----------------------------

The first flat run of ``df8e8c5`` missed hold at the slow corner on one endpoint::

    304.2  304.2   clock network delay (propagated)
     10.6  314.9 v scan_in[2] (in)
      6.8  389.6 v u_axi.request_wdata[3]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
    384.7  384.7   clock network delay (propagated), axi_clk
     -4.1   slack (VIOLATED)

The input delay of ``scan_in`` counts from the mean clock arrival at the top's registers. The
constraints' helper takes the register nearest the mean of every register that it sees. Timed alone,
the top's reference arrives at 317.7 ps and this path keeps +9.5 ps. Linked flat, the slices'
registers joined the mean and the reference moved to 304.2 ps, 13.5 ps earlier, which moved every
top port's budget with it. The flat script now reads a copy of the SDC in which the reference is the
top register nearest the mean of the top's registers alone (345.5 ps at the slow corner, 209.8 ps at
the fast one).

.. list-table::
   :header-rows: 1

   * - flat, ``func``, ``df8e8c5``
     - setup, slow
     - hold, slow
     - hold, fast
   * - reference from every register
     - +31.5 ps
     - -4.1 ps
     - +9.5 ps
   * - reference from the top's registers
     - +31.5 ps
     - +10.1 ps
     - +10.7 ps

The flat script also ends with an error now when a slack is negative. With the hold uncertainty
raised to 30 ps in a copy of the SDC it stopped so on run 005's layout::

    flat_timing func FAIL: hold at slow, hold at fast

Top hold after detailed routing
-------------------------------

On the final tree the top met hold on its global routes (+25.9 ps slow, +9.7 ps fast) and missed it
on the extracted wires of the detailed route, on the same kind of path::

    326.1  326.1   clock network delay (propagated)
     14.3  340.4 v scan_in[2] (in)
     10.7  393.1 v u_axi.request_wdata[3]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
    403.7  403.7   clock network delay (propagated), axi_clk
    -16.9   slack (VIOLATED)

Each top chain begins with its AXI flops, which the AXI clock delay brings to the core registers'
arrival or a little later (16 buffers, 4.3 ps after them here), while the scan inputs count from the
core clock. The routing stage now repairs what misses on the extracted wires and routes again.

.. list-table::
   :header-rows: 1

   * - ``rsm_top``, extracted
     - setup, slow
     - hold, slow
     - hold, fast
     - router violations
   * - after detailed routing
     - +72.1 ps
     - -16.9 ps
     - -3.0 ps
     - 0
   * - after repair on the extracted wires
     - +72.1 ps
     - +36.6 ps
     - +10.1 ps
     - 0

Not run
-------

The whole sign-off of the final top was not run. The pictures ``doc/rsm_slice.png`` and
``doc/rsm_top.png`` are written by ``flow/picture.tcl`` from the final DEFs of this run.
