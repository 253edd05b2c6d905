Clean make signoff with the survivor tests, and the release runs
================================================================

Run 012 signed off the bench's new tests on run 010's layouts, and ``signoff
run --release`` had not run since. Run 013 is one ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a new checkout of commit ``06f1ba4`` with an
empty build folder. It rebuilt both frozen levels and the ECO from the sources
to GDS, ran the sign-off command whole on ``rsm_slice``, ``rsm_top``,
``rsm_slice_eco`` and ``rsm_top_eco``, then the own checks and the hand-off
views. It took 2 h 20 min of wall time and ended with exit 0. ``signoff run
--release`` then ran on that build at every level, one level at a time.

No source file of the layouts changed after run 010. Every figure that the
sign-off command and the own checks report equals run 012's, and every layout,
timing, power and IR figure equals run 010's.
The final DEFs' sha256 sums are given below, so a later rebuild can be
compared byte for byte. Run 010's files were not kept, so that comparison was
not made here.

Verdicts
--------

::

    SIGNOFF PASS rsm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rsm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rsm_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

``runs/signoff.csv`` was renewed by ``--record`` and came out unchanged.

``rsm_top_eco`` is open on ``frozen`` alone, which stopped after 12 s with
"frozen.start is the final layout itself", as in runs 010 and 012. The ECO
top's final DEF has the same sha256 as the frozen top's. The command version
is still 1.6d. The row stays in ``signoff/pending`` as a tool fault, and
``make check-eco-top`` stands in; it printed ECO TOP UNCHANGED in this run.

Release runs
------------

``signoff run --release`` ran on run 013's build, one level at a time, in
the order of ``make signoff``:

=================== ================================================ ==========
level               ``--release`` verdict                            run time
=================== ================================================ ==========
``rsm_slice``       SIGNOFF PASS (29 passed)                         17 min
``rsm_top``         SIGNOFF PASS (30 passed)                         26 min
``rsm_slice_eco``   SIGNOFF PASS (30 passed)                         16 min
``rsm_top_eco``     SIGNOFF FAIL (30 passed; failed: ``frozen``)     25 min
=================== ================================================ ==========

A release may hold nothing open, so the ``tool:`` row of ``rsm_top_eco`` reads
as a failure there, with the same refusal::

    ERROR frozen       0 of 1 items passed, 12 s
            error run: frozen.start is the final layout itself [open: tool: ...]

Under ``--release`` the record check compares the figures with
``runs/signoff.csv`` rather than writing them, and passed at every level, so
each level counts one check more than in ``make signoff``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rsm_slice``
     - ``rsm_top``
     - ``rsm_slice_eco``
     - ``rsm_top_eco``
   * - setup slack at SS / hold slack at FF (ps)
     - +21.8 / +10.3
     - +99.3 / +9.6
     - +19.6 / +10.3
     - +99.3 / +9.6
   * - IR drop, worst rail (limit)
     - 0.764% (1%)
     - 1.078% (2%)
     - 0.764% (1%)
     - 1.078% (2%)
   * - power at typical, ``+test=workload`` (mW)
     - 30.2
     - 146.7
     - 30.3
     - 146.9
   * - cells after synthesis / placed without taps and fillers
     - 25,248 / 29,073
     - 11,885 / 16,475
     - 25,304 / 29,396
     - 11,885 / 16,475
   * - line / branch coverage (%)
     - 99.7 / 99.6
     - 99.5 / 99.3
     - 99.7 / 99.6
     - 99.5 / 99.3
   * - mutants caught, all / control (%)
     - 100 / 90.0
     - 100 / 95.0
     - 100 / 90.0
     - 96.7 / 95.0
   * - DRC beyond stock rules
     - 0
     - 0
     - 0
     - 0

The ECO on the slice added 329 cells and removed 6, moved or resized none,
and rerouted 594 nets. The bench figures are the same at every level:
1000 descriptors per 1000 cycles, an ack latency of 9 cycles (loaded maximum
30, 99th percentile 25), and a worst retirement wait of 134 retirements.

Final DEFs (sha256, first 16 digits):

=================== ==================
``rsm_slice``       ``5bd6682eb8dd04ec``
``rsm_top``         ``50441d48fdb5f3b1``
``rsm_slice_eco``   ``207191f7c7519fd4``
``rsm_top_eco``     ``50441d48fdb5f3b1``
=================== ==================

Own checks
----------

All passed on this run's layouts:

* scan shift: slice 8 chains, 5,889 flops in 1,249 cycles; top 8 chains,
  28,277 flops in 4,051 cycles; after the ECO, 5,938 and 28,473 flops;
* four-state outputs after reset on the RTL, synthesised and final netlists
  of both levels, and on the final netlists of both ECO levels;
* targets: SLVT 4.79% of the slice's cells and 4.16% of the top's, slice
  utilisation 51.46% at placement and 52.95% after routing, channels
  10.26 um, slice clock skew 21.3 ps at its registers;
* slice budgets against the routed top: every pin within its budget, the
  least margin 5.7 ps (``tok_exp_msn`` at FF) and, at SS, 15.2 ps
  (``cfg_write``);
* flat timing across both levels: frozen ``func`` setup +28.9 ps and hold
  +10.2 ps at FF, ``shift`` setup +948.6 ps; ECO ``func`` setup +29.0 ps and
  hold +10.2 ps;
* equivalence of each level's final netlist with its RTL (EQUIVALENT), the
  floorplan check of both levels, ``make check-eco-top``, and the bench in
  both simulators, frozen and patched (12 runs each).

Bad cases
---------

The placement and floorplan checks had bad-input scripts under
``tests/cases``, but no make target ran them; the floorplan check's had last
run by hand in run 004, and no record shows the placement check's. Commit
``343baeb`` adds ``check-place-fails`` and ``check-floorplan-fails``, and ``make
check-fails``, which runs every own check's bad-case target. On run 013's
build each bad input failed its check with the finding it must give::

    PLACEMENT CHECK FAILED: 2 findings      (constraint on ack_dta[*], STA-0366)
    PLACEMENT CHECK FAILED: 65 findings     (ack_valid, ack_data[*] unconstrained)
    PLACEMENT CHECK FAILED: 8 findings      (register file over a bank, outside the core)
    PLACEMENT CHECK FAILED: 1 findings      (scan flop's VDD not on a power net)
    FLOORPLAN CHECK FAILED: 5 findings, 8 passes, slice.odb
    SCAN SHIFT FAILED of rsm_slice: 2 findings
    SCAN SHIFT FAILED of rsm_top: 1 findings
    XPROP FAILED: 833 unknown control outputs in 835 cycles   (RTL and synthesised)
    TARGETS CHECK FAILED: 2 findings, final.odb of rsm_slice
    TARGETS CHECK FAILED: 1 findings, final.odb of rsm_top
    BUDGETS FAILED: 4 pins outside their budgets
    ECO TOP CHANGED
    BAD CASES CAUGHT: 7 checks

``make check-fails`` itself fails when a listed target does not catch its
bad input (tried with a target that does not exist).

Not run in this run: ``make model`` (the protocol models, whose files have not
changed since they were added).
