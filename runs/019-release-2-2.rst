Release 2.2: credit order at a peer init, AXI readies in a core reset, and the top laid out again
================================================================================================

A reading of release 2.1 at the top's ports found two faults in the RTL of the
top (review rows Y1 and Y2). This record covers their fixes, the tests that
show them, the top's new layout and run 019.

Faults and fixes
----------------

* Credit order (row Y1). ``rsm_top_ack_merge`` held a slice's INIT_DONE until
  the credits counted ahead of it had left, but granted every later credit of
  the slice on its own. A credit of the re-initialised peer's new connection,
  which can retire while the INIT_DONE waits behind other acks of the slice,
  therefore left in the INIT_DONE word or before it. The single count of
  credits ahead was also overwritten when a second report came in before the
  first had left. Each credit now carries the number of reports that its
  slice had sent in before it (four bits). A report waits for the credits
  with its own count, and a credit with a higher count waits for the report.
* AXI readies (row Y2). ``rsm_top_axi`` drove its readies from its own reset
  and holding state, so it took AW, W and AR while the core was in reset. They
  now also need the synchronised core reset, brought into the ``axi_clk``
  domain by one plain flop.

The first form of the credit fix compared the head credit's tag in the
arbitration path. Synthesis estimated -43.6 ps on ``engine_count`` through
it, so the clearance is formed a cycle ahead from the head and the entry
behind it (estimate -12.4 ps, on a path through the ack queue's read pointer
that the layout closes). An RTL assertion holds the early clearance equal to
the head's own compare. With the clearance mutated to ignore a report's grant,
it fired in the ``peer_init`` run.

Tests
-----

``init_credit_order`` and ``axi_core_reset`` were written from the
specification and the fault descriptions, apart from the RTL. Both run in the
twelfth bench line. On release 2.1's RTL, in the four-state simulator::

    init credit order: 24 inits, the new connection's credit in the INIT_DONE word in 5, before it in 11, after it in 8
    BENCH FAIL: 16 errors, the first at cycle 518
    ERROR: cycle 300: axi core reset, trial 0 (8 cycles, fall before an axi_clk falling edge, clk low): awready, wready, arready high at axi_clk edge 4 after rst_n fell, with rst_n low
    BENCH FAIL: 24 errors, the first at cycle 300

On release 2.2's RTL both pass in both simulators, and all twelve bench lines
pass in the four-state simulator on the patched sources of each ECO::

    init credit order: 24 inits, the new connection's credit in the INIT_DONE word in 0, before it in 0, after it in 24
    axi core reset: the readies rise at axi_clk edge 4 to 4 after rst_n rose, clk edge 7 to 8

The port check also fails any credit in its own peer's INIT_DONE word, in
every run. Not reached by the tests: the term that keeps a credit in the
report's own slice word ahead of it (removing it leaves every run passing),
the order of credits of peers that were not initialised, which the port does
not show, and a bound on how late the readies rise.

Top layout
----------

The new logic is 149 flops and their multiplexers and compares in the four
slice sections of the ack merge. With it the top's repaired global routes
overflowed over token bank 0 (x 81.5 to 98.3 um), where horizontal routes
have only the 11 um band between the bank and the slices. Of the 792 nets
that crossed the bank's column, 255 were the queues of slices 0 and 1:
placed freely, the merge stage sat at the middle of the four slices' queues,
east of the bank, and slice 0's queue followed it, so slice 0's acks crossed
the bank twice. Judged on global routes of the working build:

.. list-table::
   :header-rows: 1

   * - top layout
     - overflow (gcell edges)
     - setup on global routes
   * - tag compare in the arbitration path
     - 9
     - +98.2 ps
   * - clearance formed a cycle ahead
     - 28
     - +67.6 ps
   * - and routability-driven placement
     - 28 (placement unchanged)
     - +67.6 ps
   * - and a fence of 16 x 18 um for the merge stage
     - 3
     - +92.5 ps
   * - and slice 0's queue in a fence of 30 x 18 um
     - 1
     - +86.2 ps
   * - and the spare group that falls in the fence kept there
     - 0
     - routed: +87.8 ps, hold +6.0 ps at FF, 0 router violations
   * - the whole merge fenced west of the bank (dropped)
     - 16,272
     - -14.7 ps

A fence keeps other cells out of its box, so a spare group placed in it was
pushed out by legalisation, and the fence's cells were 38.7 um from the next
group (limit 36). A spare group that lands in a fenced region now joins it
(spare reach 32.8 um). The slice has no region, and its final DEFs are
unchanged.

The top's standard-cell area rose from 2,900.2 to 3,041.0 um2, over release
2.1's own target of at most 2,990.9 um2. Against release 2.1's top laid out
again from commit ``127e674`` (2,900.2 um2, equal to run 018's), the flops
add 61.6 um2, other logic 60.2 um2, and repair, clock, hold and spare cells
18.9 um2. The item stands in ``signoff/pending``.

Record before the run
---------------------

The record check holds a run's main figures within 2% of ``runs/signoff.csv``
(a slack within 2% of the period). The file at ``e9aa55c`` still held release
2.1's top, so run 019's ``rsm_top`` failed that check alone::

    FAIL  record       18 of 23 items passed
    cell_area_um2 3041, recorded as 2900.2 (within 58)
    setup_slack_ns 0.087804, recorded as 0.11104 (within 0.0192)
    synth_cells 12485, recorded as 11885 (within 238)
    timed_endpoints 21876, recorded as 21278 (within 426)
    wire_length_um 3.0026e+05, recorded as 2.823e+05 (within 5.65e+03)

``--only size,constrained,exceptions,placement,slack,routing --record`` runs on
the working build, whose final DEFs equal run 019's, renewed the four tops'
figures (commit ``35d9670``). That file was copied into run 019's clone
before ``rsm_top_eco`` started, so the ECO tops' runs read it; ``rsm_top``'s
run was not repeated. The tops' power rows stay run 017's, since a run of the
power check alone counts each slice at 0; the whole runs' 148.3 mW lies 1.2%
above them.

Run 019
-------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a new clone of
commit ``e9aa55c`` with an empty build folder, started at 01:04. The runs of the two tag-clear levels were stopped as they started, to leave time for the third ECO's levels. The whole run of ``rsm_top_eco3`` was still running when this record was written and the work was landed, so it has no verdict here.

Verdicts (``--release``):

::

    SIGNOFF PASS rsm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rsm_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rsm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL rsm_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rsm_slice_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

    pass whole-rsm_slice (2030 s)
    FAIL whole-rsm_top (2510 s)
    pass whole-rsm_slice_eco (2061 s)
    FAIL whole-rsm_top_eco (2821 s)
    FAIL whole-rsm_slice_eco2 (9 s)
    FAIL whole-rsm_top_eco2 (20 s)
    pass whole-rsm_slice_eco3 (2374 s)

Every layout and own check passed but the top's cell area::

    FAIL cell_area: 3040.97 um2 of standard cells, over 2990.9 um2

The slice budgets passed on the new top with 1.3 ps at the least
(``err_status`` at FF into ``u_slice1``; 8.1 ps on release 2.1's top). Flat
timing gave setup +46.1, +46.2, +30.8 and +31.3 ps and hold +6.5 ps for the
four builds (release 2.1: hold +5.8 ps).

.. list-table:: Release 2.1 (run 018) against release 2.2 (run 019), the top
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - setup at SS / hold at FF
     - +111.0 / +4.0 ps
     - +87.8 / +4.0 ps
   * - cells after synthesis / placed
     - 11,885 / 15,541
     - 12,485 / 16,224
   * - cell area
     - 2,900.2 um2
     - 3,041.0 um2
   * - hold cells
     - 419
     - 427
   * - wire length
     - 282,301 um
     - 300,262 um
   * - power / leakage at TT on the workload
     - 148.07 / 0.405 mW
     - 148.32 / 0.408 mW
   * - IR drop
     - 1.077%
     - 1.082%
   * - line and branch coverage
     - 99.5%, 99.3%
     - 99.7%, 99.3%
   * - mutants, all and control
     - 100%, 95.0%
     - 96.7%, 95.0%

The new survivor is bit 1 of the pointer to the entry behind a credit queue's
head stuck at 1, in slice 3's credits::

    survivor 6 (all): rtl/top/rsm_top_queue.sv:66: bit 1 of 'read_pointer + 1'b1' stuck at 1, in the logic of u_ack_merge.g_slice[3].u_credits.next_data

``init_credit_order`` granted one credit per trial, so no grant read that
entry. The bench of commit ``5979fdf`` sends three messages per trial; with
the mutant applied to slice 3's credit queue in a copy, the RTL assertion on
the early clearance fires in the four-state simulator, and the fixed RTL
passes that bench line in both simulators. No sign-off run has been made with
that bench.

Unchecked and open
------------------

* ``rsm_top``'s whole run read release 2.1's record and ``rsm_top_eco``'s
  release 2.1's setup goal; neither was repeated. Partial runs on the working
  build passed the record against the renewed file and met the renewed goal.
* The tag-clear levels were not run (their runs were stopped at the start),
  and ``rsm_slice_eco2`` misses its own reroute goal as in run 018.
* The power report of ``make signoff`` needs every level's whole run, so it
  cannot pass without the tag-clear levels; run by hand on the five levels
  with a finished run, it passed.
* The top's cell area is over release 2.1's own target (Top layout).
* The bench of ``5979fdf`` kills the new survivor in a copy, but no sign-off
  run has read it. The bench does not reach the term that keeps a credit in a
  report's own slice word ahead of it, the order of credits of peers that were
  not initialised, or a bound on how late the AXI readies rise.
* The slice budgets leave 1.3 ps at the least on the new top.
* No local CI run was made for release 2.2.
* ``rsm_top_eco3``, the top that chip integration takes, has no verdict from run 019.
