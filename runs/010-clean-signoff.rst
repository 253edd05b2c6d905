Clean make signoff of both levels and the ECO
=============================================

Run 010 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit ``4aa7cb9`` with an empty build folder. It rebuilt both frozen
levels and the ECO from the sources to GDS, ran the sign-off command whole on
``rsm_slice``, ``rsm_top``, ``rsm_slice_eco`` and ``rsm_top_eco`` in that order,
and then the project's own checks and the hand-off views. It took 1 h 43 min
46 s of wall time and at most 7.6 GB of memory in one process. The frozen
layouts are byte for byte those of a rebuild at the same thread count in
another folder (final DEF of each level, compared by sha256).

Against run 009 the frozen slice has the port budgets derived from the top,
the fixed retirement arbiter (review row C2) and the new bench runs, so both
levels were laid out again.

Verdicts
--------

::

    SIGNOFF PASS rsm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rsm_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rsm_top_eco (not signed off): 27 passed; failed: frozen, goals; not applicable: lock, antenna, rebuilt, faults, record

With ``--record`` the lock and record checks write rather than compare, so
they read N/A. ``runs/signoff.csv`` was renewed from this run.

``rsm_top_eco`` failed two checks, and only those:

* ``frozen`` stopped with "frozen.start is the final layout itself". The ECO
  leaves the top's layout as it was, and its final DEF has the same sha256 as
  the frozen top's. The command refuses to compare a layout with an equal
  start, so it cannot judge a level that the ECO does not change. The item is
  now a ``tool:`` row in ``signoff/pending``, and ``make check-eco-top``, which
  holds the ECO top's DEF, netlist and SPEF equal to the frozen top's and fails
  on a copy with one cell moved, stands in. It passes on this run.
* ``goals`` could not read ``cells_added``, ``cells_removed``, ``cells_moved``
  and ``nets_rerouted``, which only the frozen check measures. Those goals
  were taken out of the configuration, because the check that stands in covers
  them, and the setup and hold goals remain.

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
     - 93.3 / 85.0
     - 96.7 / 90.0
     - 96.7 / 85.0
     - 93.3 / 90.0
   * - DRC beyond stock rules / router violations / LVS
     - 0 / 0 / clean
     - 0 / 0 / clean
     - 0 / 0 / clean
     - 0 / 0 / clean

The slice's own report was overwritten by the release run that followed on
the same build, so its mutant figures are those of that run; this run printed
PASS for coverage and mutants. ``desc_per_kcycle`` is 1000 and the
ack latency 9 cycles at every level, and the retirement test's worst wait is
134 retirements.

Own checks
----------

All passed on this run's layouts:

* scan shift: slice 8 chains of 736 flops (737 in the inverting chain 7), top
  8 chains of 3,534 flops (3,539 in chain 7); after the ECO, slice 5,938 flops
  and top 28,473 flops in 8 chains each;
* four-state outputs after reset on RTL, synthesised and final netlists of
  both levels, and on the final netlists of both ECO levels;
* targets: SLVT 4.79% of the slice's cells and 4.16% of the top's, slice
  utilisation 52.95%, channels 10.26 um;
* slice budgets (``make check-budgets``): every pin within its budget, the
  least margin 5.7 ps (token inputs at FF);
* flat timing across both levels: frozen ``func`` setup +28.9 ps and hold
  +10.2 ps at FF, ``shift`` setup +948.6 ps; ECO ``func`` setup +29.0 ps and
  hold +10.2 ps;
* equivalence of each level's final netlist with its RTL, the floorplan check
  of both levels, and the bench in both simulators, frozen and patched
  (12 runs each).

Not run in this run: ``make model`` (the protocol models, unchanged since run
009) and the own checks' bad cases, which were run on their own.
