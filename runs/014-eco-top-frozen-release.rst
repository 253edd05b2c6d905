ECO top's frozen check from the routed database, clean make signoff and release
===============================================================================

Until run 013, ``rsm_top_eco`` was open on the sign-off command's ``frozen``
check alone. Its start was the frozen top's final DEF, which the ECO top
equals byte for byte, and the command (version 1.6d) refuses a start equal to
the final layout ("frozen.start is the final layout itself"). The ECO's plan
asks for the frozen level's routed database as the start. That database
(``8_route``) is now written as DEF, since the command's reader takes DEF and
not the router's database, and it is the start of the ECO top's frozen
check. The frozen top's final layout is that routed database with the rows
filled, and the ECO top takes the final layout unchanged, so the fill cells
are the only difference; they are listed under ``except`` with their reason.
All eight kept kinds stay: ports, netlist, clock tree, placement, base layers,
pins, pin order and outline.

On run 013's build, ``signoff run --only frozen`` with the routed database as
start and no exception failed ``base_layers`` alone, on 458,061 new fill cells
(``FILLER_*``) and on nothing else. With the fill cells excepted, it passed 9
of 9 items with no cell added, removed, resized or moved and no net rerouted.
The ``tool:`` row then left ``signoff/pending``, which is empty.

Run 014 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a new
clone of commit ``3438067`` with an empty build folder. It rebuilt both
frozen levels and the ECO from the sources to GDS, ran the sign-off command
whole on all four levels, then the own checks, the hand-off views and the new
views check. It took 2 h 32 min of wall time (9,146 s) and ended with exit 0.

Verdicts
--------

::

    SIGNOFF PASS rsm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rsm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO top's frozen check in this run::

    PASS  frozen       9 of 9 items passed, 107 s
            note: base_layers: frozen.except allows 458061 changes

``runs/signoff.csv`` was renewed by ``--record`` and came out unchanged.

Release runs
------------

``signoff run --release`` then ran on run 014's build, one level at a time,
in the order of ``make signoff`` (``make whole-LEVEL THREADS=8
SIGNOFF_FLAGS=--release``):

=================== ================================================ ==========
level               ``--release`` verdict                            run time
=================== ================================================ ==========
``rsm_slice``       SIGNOFF PASS (29 passed)                         16 min
``rsm_top``         SIGNOFF PASS (30 passed)                         27 min
``rsm_slice_eco``   SIGNOFF PASS (30 passed)                         18 min
``rsm_top_eco``     SIGNOFF PASS (31 passed)                         28 min
=================== ================================================ ==========

Under ``--release`` the record check compares the figures with
``runs/signoff.csv`` rather than writing them, and passed at every level, so
each level counts one check more than in ``make signoff``.

Figures
-------

No source of a layout changed after run 013. Every sign-off figure equals run
013's, and the final DEFs have the same sha256 sums (first 16 digits):

=================== ==================
``rsm_slice``       ``5bd6682eb8dd04ec``
``rsm_top``         ``50441d48fdb5f3b1``
``rsm_slice_eco``   ``207191f7c7519fd4``
``rsm_top_eco``     ``50441d48fdb5f3b1``
=================== ==================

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
   * - cells added / removed / resized / moved, nets rerouted
     -
     -
     - 329 / 6 / 0 / 0, 594
     - 0 / 0 / 0 / 0, 0

Own checks
----------

All passed on this run's layouts, with the figures of run 013:

* scan shift: slice 8 chains, 5,889 flops in 1,249 cycles; top 8 chains,
  28,277 flops in 4,051 cycles; after the ECO, 5,938 flops in 1,255 cycles
  and 28,473 flops in 4,075 cycles;
* four-state outputs after reset on the RTL, synthesised and final netlists
  of both levels, and on the final netlists of both ECO levels;
* targets: SLVT 4.79% of the slice's cells and 4.16% of the top's, slice
  utilisation 51.46% at placement and 52.95% after routing, channels
  10.26 um, slice clock skew 21.3 ps at its registers;
* slice budgets against the routed top: every pin within its budget, the
  least margin 5.7 ps (``tok_exp_msn`` at FF) and, at SS, 15.2 ps
  (``cfg_write``);
* flat timing across both levels: frozen ``func`` setup +28.9 ps and hold
  +10.2 ps at FF; ECO ``func`` setup +29.0 ps and hold +10.2 ps;
* equivalence of each level's final netlist with its RTL (EQUIVALENT), the
  floorplan check of both levels, ``make check-eco-top`` (ECO TOP UNCHANGED:
  DEF, netlist and SPEF equal to the frozen top's), and the bench in both
  simulators, frozen and patched (12 runs each);
* the timing views' corner order, below.

Timing views in corner order
----------------------------

Each level's Liberty views are written one corner a session, because a view
written with several corners loaded carries the slow clock-to-output into the
fast view and hides hold misses at the level above. ``make check-views``
(``scripts/check_views.py``) now shows it: for every delay arc of a level's
views it compares the least delay (shortest transition, least load) across
the corners, and fails unless fast < typical < slow. Entries are not compared
one by one, since each corner's view has its own table templates.

In run 014 every level passed::

    level rsm_slice: 400 of 400 delay arcs compared across fast, typical, slow
    highest fast/slow ratio of least delays: 0.654 (clk/?/max_clock_tree_path/cell_fall)
    level rsm_top: 366 of 366 delay arcs compared across fast, typical, slow
    highest fast/slow ratio of least delays: 0.638 (clk/?/min_clock_tree_path/cell_fall)
    level rsm_slice_eco: 400 of 400 delay arcs compared across fast, typical, slow
    highest fast/slow ratio of least delays: 0.654 (clk/?/max_clock_tree_path/cell_fall)
    level rsm_top_eco: 366 of 366 delay arcs compared across fast, typical, slow
    highest fast/slow ratio of least delays: 0.637 (clk/?/min_clock_tree_path/cell_fall)

The slice's fastest output, ``cfg_rdata[29]``, has a least clock-to-output of
176 ps in the fast view and 295 ps in the slow one.

Its bad case (``make check-views-fails``) gives the slice's slow view as its
fast one; on run 013's build it failed with all 400 arcs out of order, as it
must. The check compares one point of each arc, so a view that is right at
its least load and wrong elsewhere would pass it.

Router fallback of the ECO stage
--------------------------------

The ECO stage falls back on a router stop on a pin without access (DRT-1231)
by taking away the wires of every net within 2 um of a new cell and routing
again. The real ECO has never needed it. ``make eco-retry-probe`` runs the
stage from a copy of the layout scripts whose first detailed route stops so.
On run 013's slice, at four threads, in 53 s:

* ``nets_rerouted 536``, then ``nets_rerouted_on_retry 3714``, and
  ``route_violations 0``;
* the stage's own timing: setup +27.0 ps at SS and hold +7.4 ps at FF,
  against +27.1 and +7.2 ps of the real ECO.

The sign-off command then ran on the probe's DEF and GDS in place of the
ECO slice's (a scratch configuration, ``--only
frozen,routing,slack,drc,lvs,electrical,goals``): frozen, lvs, electrical,
slack (setup +20.2 ps, hold +10.3 ps), routing and drc passed. Of the goals,
``nets_rerouted`` failed at 2,504 against the ECO's target of at most 700,
and the goals that need the whole run (die area and the like) had no figure.
So an ECO that needed the fallback would route clean and meet timing, but miss
its own reroute target. ``make eco-retry-probe-fails`` runs the unforced copy,
in which the fallback does not run, and the probe fails as it must.

Bad cases and probe on run 014's build
--------------------------------------

After the release runs, at commit ``d747415`` (whose changes since
``3438067`` touch no layout input), ``make check-fails THREADS=8`` ran on run
014's build: each of the nine bad-case targets failed its check as it must
("BAD CASES CAUGHT: 9 checks", 104 s). ``make eco-retry-probe THREADS=4`` on
the same build passed with the figures above (setup +27.0 ps, hold +7.4 ps,
0 violations).

Not run
-------

The fallback was forced; no real DRT-1231 stop has been seen on this design,
so the probe shows the path's code, not the router's state after a real stop.
