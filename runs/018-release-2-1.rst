Release 2.1: hold and area recovery at both levels
==================================================

Release 2.0 (run 017) was signed off with most of its hold cells padding ends
that sign-off did not need padded: 1,732 in the slice and 3,379 at the top.
Release 2.1 changes only the layout scripts, the ECO goals and the own checks.
The RTL, the ECO patches and the testbench are those of release 2.0, and the
three ECOs ran on the new base with their patches and stage unchanged.

Tally first
-----------

``make hold-tally`` counts each level's hold cells (the repair's ``holdN``
buffers, with an ECO's prefix where it has one) by the first stage whose
database holds them and by the class of the worst hold path through them.
Release 2.0's figures come from run 017's build of ``5553940``, which was kept.

Hold cells of release 2.0 by stage:

================== ===== ============ ===== ==== ===== =====
level              tree  global route route eco  eco 2 total
================== ===== ============ ===== ==== ===== =====
``rsm_slice``      740   433          559               1,732
``rsm_top``        1,177 1,298        904               3,379
``rsm_slice_eco``  740   433          559   13          1,745
``rsm_slice_eco2`` 740   433          559   13   33    1,778
================== ===== ============ ===== ==== ===== =====

``rsm_slice_eco3`` equals ``rsm_slice_eco2``, and the three ECO tops equal
``rsm_top``. Worst hold of each class on the tree stage's database with its
hold cells taken out again (release 2.0, FF unless marked):

================== ======================= =======================
class              ``rsm_slice``           ``rsm_top``
================== ======================= =======================
scan inputs        -44.5 ps (SS -50.0 ps), -6.5 ps, 709 ends under
                   527 ends under 12 ps    12 ps
macro inputs       -22.6 ps                -3.5 ps
ports              -9.0 ps                 -16.8 ps (SS -13.7 ps)
register to        +18.2 ps                +4.7 ps
register
================== ======================= =======================

Reading the paths gave three causes:

* Scan. The chains were stitched by location before the tree existed, so a
  shift path changed clock leaf at almost every other flop (3,936 leaf
  crossings in the slice). Leaf arrivals at FF lay within about 10 ps, but
  the OCV derates act on both clock paths below their common buffer, which
  a path within one leaf shares almost to the end. A sample crossing at FF
  read +9.3 ps with 10.6 ps of common-path credit.
* Margins and padding. 527 of the slice's scan ends sat between 0 and 12 ps,
  so the tree stage's margin of 12 ps padded them all. The repair also pads
  ends that already meet hold narrowly (its message RSZ-9495: 626 ends on the
  slice's global routes) and aims past the margin.
* Macros. The slice's retirement FIFO was clocked 20 ps late for its inputs'
  50 ps hold, which needed about five buffers an input.

The ports keep their least delay of 0 at the top, since no neighbour gives a
figure (specification, section Top ports).

Fixes
-----

All in the layout scripts, judged at the tree stage and on the global routes
before each full layout (specification, sections Clocks, Test and Timing
margins):

* The tree stage puts each run of a chain in clock-leaf order, leaves in the
  tree's own order and each leaf's flops in the stitched order. Leaf
  crossings: slice 3,936 to 908, top 3,180 to 900. No crossing needs a lockup
  latch.
* Each macro's clock buffer moves up the tree by what its inputs' hold lacks
  below the stage's margin, limited by 40 ps of input setup, and the move is
  taken back if it gains nothing. The slice's FIFO went 21.9 ps earlier
  (hold -20.2 to +6.2 ps, setup 322.6 to 291.1 ps), the top's token bank 0
  3.2 ps.
* Every hold repair treats only the ends under its margin and aims them at
  it, without padding. The margins are how far each stage's estimate read
  above sign-off's parasitics, endpoint by endpoint (``make hold-estimate``):
  3 ps after the tree, 4 ps on the global routes, 7 ps (slice) and 6 ps (top)
  on the extracted wires. The slice's last margin also covers sign-off's lower
  reading of input ports (``desc_data[45]``: +7.4 ps at the route stage,
  +1.1 ps at sign-off) and the 1.4 ps that flat timing lost inside the slice
  in release 2.0.
* The top's route stage repairs setup to 5 ps like the slice's, without the
  100 ps aim. Sign-off reads the top at +111.0 ps all the same.
* The metal-only ECO puts spare gates into two paths that the new base had
  left with less slack than release 2.0 had by chance (below). The base's
  layout stages hold both paths 110 ps inside the period with a
  ``set_max_delay`` that sign-off, the views and the ECO stages never read.
* ECO goals follow each base's slack on the working build, less the ECO's own
  allowance as before, and never below 0 for hold.

Hold-estimate figures (``make hold-estimate``, working build of release 2.1,
slice, hold at FF, estimate less sign-off's parasitics):

::

    estimate_error placement hold fast endpoints 4768 mean 0.77 p95 3.22 most 22.28 least -8.00
    estimate_error global_route hold fast endpoints 4743 mean 0.88 p95 2.96 most 18.36 least -5.76
    estimate_error extracted hold fast endpoints 4779 mean 0.58 p95 1.30 most 3.60 least -5.20

The same comparison on release 2.0's databases read 2.7 / 3.3 / 3.4 ps
(95th percentile, 95th percentile, most) in the slice and 2.8 / - / 5.2 ps at
the top. That comparison ran as a session script before it was kept as
``scripts/hold_estimate.tcl``.

Tried and not kept
------------------

* Chains walked in bands of clock arrival (15 ps) left every crossing in
  place (2,498 before and after on the placed slice), because the leaves'
  arrivals at FF lay within 10 ps. The loss is the derate on the clock paths'
  uncommon part, which the leaf order removes.
* The three margins (3, 4, 5 / 6 ps) without turning off the padding: slice
  717 hold cells, top 1,218.
* The first chain walk followed buffers but not the inverter pairs that setup
  repair had put on some shift paths. It cut four chains short, and the first
  ECO's chain check stopped on it (4,307 of 5,889 flops on chains). The walk
  now follows buffers and inverters, and fails on a fork, a break or an odd
  inversion. The tree stage also counts every chain before and after.
* The metal-only ECO on the first new base missed setup by 14.5 ps into slot
  0's ``sent_q``: the path had 62.3 ps in the tag-clear slice, against
  121.4 ps in release 2.0, and the spare OAI21 and INV cost 77 ps. With a
  reserve on that path alone, the next path was slot 0's re-read request
  through a spare NAND2 into the tag-clear cone (+11.7 ps, against +43.2 ps in
  release 2.0). A reserve from the coverage event registers to every
  endpoint, ports included, left one overflowing edge on the repaired global
  route.
* The route margin of 5 ps in the slice gave sign-off's hold +0.34 ps, on
  ``scan_in[5]`` into its chain's first flop.
* The reserve seen only after the tree, not at placement: the slice's clock
  tree stayed at 295 buffers, where the kept flow builds 355, but the top's
  repaired global route overflowed on one edge and the tag-clear ECO's setup
  fell to +19.6 ps at its stage. It was not pursued further in this release.

Working build
-------------

The final DEFs of the working build equal run 018's byte for byte. Own
checks on it: floorplan rules at both levels, equivalence at both levels,
flat timing, scan shift through every chain, four-state outputs, targets at
all eight levels, slice budgets, the three ECOs' checks, views and their
corner order all passed. The eleven bad-case targets of ``make check-fails``
other than the two long simulations (which ran in run 018) each caught their
bad inputs, the new ``hold-tally-fails`` and ``power-report-fails`` among
them. A CI run from a fresh clone of ``ec4b8f4`` with an empty HOME passed in
1,592 s beside run 018.

Run 018
-------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a new clone of
commit ``ec4b8f4`` with an empty build folder, started at 10:36. It took
3 h 32 min (12,718 s) and ended with exit 2, on the two failed
levels alone. Its final DEFs equal the working build's
byte for byte at every level. Every layout, own check and simulation step
passed, the power report included (``make power-report``: leakage -0.3 to
-1.5%, total power +0.9 to +1.1% at every level).

Verdicts (``--release``):

::

    SIGNOFF PASS rsm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rsm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL rsm_slice_eco2 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL rsm_top_eco2 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rsm_slice_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsm_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults

Release 2.0 (run 017) against release 2.1 (run 018), from the sign-off
command's figures and the hold tally:

.. list-table:: Release 2.0 (run 017) against release 2.1 (run 018), sign-off figures and the hold tally
   :header-rows: 1

   * - level
     - hold cells
     - cell area (um2)
     - placed cells
     - leakage (mW)
     - power (mW)
     - setup (ps)
     - hold (ps)
     - utilisation
   * - ``rsm_slice``
     - 1,732 → 38
     - 4,732.6 → 4,620.2
     - 30,169 → 28,542
     - 0.552 → 0.543
     - 30.25 → 30.58
     - +26.3 → +34.7
     - +13.1 → +1.1
     - 53.60 → 52.84%
   * - ``rsm_top``
     - 3,379 → 419
     - 3,131.6 → 2,900.2
     - 18,434 → 15,541
     - 0.406 → 0.405
     - 146.64 → 148.07
     - +104.5 → +111.0
     - +10.9 → +4.0
     -
   * - ``rsm_slice_eco``
     - 1,745 → 48
     - 4,781.5 → 4,668.8
     - 30,496 → 28,867
     - 0.553 → 0.545
     - 30.29 → 30.63
     - +28.4 → +33.9
     - +13.1 → +2.4
     - 53.93 → 53.17%
   * - ``rsm_top_eco``
     - 3,379 → 419
     - 3,131.6 → 2,900.2
     - 18,434 → 15,541
     - 0.406 → 0.405
     - 146.81 → 148.24
     - +104.5 → +111.0
     - +10.9 → +4.0
     -
   * - ``rsm_slice_eco2``
     - 1,778 → 74
     - 4,923.9 → 4,811.4
     - 31,573 → 29,950
     - 0.554 → 0.546
     - 30.63 → 30.96
     - +27.2 → +32.2
     - +8.4 → +1.3
     - 54.88 → 54.13%
   * - ``rsm_top_eco2``
     - 3,379 → 419
     - 3,131.6 → 2,900.2
     - 18,434 → 15,541
     - 0.406 → 0.405
     - 148.18 → 149.56
     - +104.5 → +111.0
     - +10.9 → +4.0
     -
   * - ``rsm_slice_eco3``
     - 1,778 → 74
     - 4,923.9 → 4,811.4
     - 31,573 → 29,950
     - 0.554 → 0.546
     - 30.63 → 30.96
     - +25.4 → +34.2
     - +8.4 → +1.7
     - 54.88 → 54.13%
   * - ``rsm_top_eco3``
     - 3,379 → 419
     - 3,131.6 → 2,900.2
     - 18,434 → 15,541
     - 0.406 → 0.405
     - 148.19 → 149.57
     - +104.5 → +111.0
     - +10.9 → +4.0
     -

Hold cells by class (release 2.0, run 017 → release 2.1, run 018):

================== ============ =========== ========== ========= ========= ======= ==============
level              scan inputs  macro       port       slice pin register  ECO     unloaded, old
                                inputs                           to reg.   cones   cones
================== ============ =========== ========== ========= ========= ======= ==============
``rsm_slice``      1,321 → 6    286 → 14    114 → 18   -         11 → 0    -       -
``rsm_top``        1,877 → 1    268 → 74    418 → 328  435 → 0   381 → 16  -       -
``rsm_slice_eco``  1,321 → 6    287 → 16    114 → 18   -         11 → 0    12 → 8  -
``rsm_slice_eco2`` 1,321 → 6    289 → 30    113 → 18   -         15 → 0    22 → 16 18 → 4
================== ============ =========== ========== ========= ========= ======= ==============

``rsm_slice_eco3`` equals ``rsm_slice_eco2``, and the ECO tops equal
``rsm_top`` (at the tag-clear and third ECO tops of release 2.0, two cells
counted as register to register instead of slice pin). The unloaded cells
are hold cells of the cones that the tag-clear ECO keeps in place unloaded.
At the top, 328 of the 419 serve port registers whose least delay is 0.

Power (TT, the workload; the sign-off command's power check):

* Slice: 30.25 → 30.58 mW (+1.1%). Leakage 0.552 → 0.543 mW (-1.5%),
  combinational 0.585 → 0.548 mW (-6.5%), but clock 1.760 → 2.123 mW (+21%)
  and switching 1.50 → 1.61 mW (+7.5%). The clock tree has 355 buffers
  against 295. Placement sees the third ECO's reserve, and a trial without
  it at placement built 295 (Tried and not kept). The chains in leaf order
  also hang longer shift wires on functional nets: wire length 273,166 →
  289,778 um.
* Top with its four slices: 146.64 → 148.07 mW (+1.0%), leakage 0.406 →
  0.405 mW.
* ECO levels: the length-check slice 30.29 → 30.63 mW, the tag-clear and
  third ECO slices 30.63 → 30.96 mW; their tops 146.81 → 148.24 mW and
  148.18 → 149.56 mW (tag clear), 148.19 → 149.57 mW (third ECO).

ECOs on the new base, against release 2.0:

================== ================== ================== =================
ECO                cells added        nets rerouted      own hold cells
================== ================== ================== =================
length check       327 → 325          573 → 621          13 → 10
tag clear          1,077 → 1,083      1,640 → 1,827      33 → 26
re-read slot turn  0 → 0              29 → 43            0 → 0
================== ================== ================== =================

No ECO removed, moved or resized a cell. The metal-only ECO used 14 spares and
moved the loads of the same four nets. The nets are sign-off's count: the tag
clear's 1,827 miss its own goal of at most 1,800. Compared net by net between
the start and final DEFs, 1,097 are new, 353 existing nets changed pins and
379 were only rerouted to make room, against 1,091, 349 and 200 on release
2.0's base. The goal, set from release 1.1's 1,676, stays, so
``rsm_slice_eco2`` and, through its ``levels`` check, ``rsm_top_eco2`` are not
signed off (``signoff/pending``).

Other figures of run 018: flat timing (``make flat-timing``, mode func, setup
at SS / hold at FF) frozen +46.1 / +5.8 ps, length check +46.2 / +5.8 ps, tag
clear +30.8 / +5.8 ps, third ECO +31.3 / +5.8 ps, mode shift +952.7 ps setup.
The slice budgets leave 8.1 ps at the least (``desc_credit`` at SS). Static IR
drop 0.764% (slice) and 1.078% (top). The ECO tops' final DEFs equal the
frozen top's.

Worst functional path of each slice build
-----------------------------------------

Sign-off's slack run at SS in mode ``func``, leaving out the scan paths
(``scan_in`` into the first flops' ``SI``, which set each slice build's
figure in both releases):

.. list-table::
   :header-rows: 1

   * - build
     - release 2.0 (run 017)
     - release 2.1 (run 018)
   * - ``rsm_slice``
     - +45.9 ps, ``u_dedup.s2_base_q[8]`` to ``u_ack.ack_data[25]``
     - +53.8 ps, ``u_dedup.s2_base_q[4]`` to ``u_dedup.base_value[1]``
   * - ``rsm_slice_eco``
     - +45.8 ps, the same path
     - +53.7 ps, the same path
   * - ``rsm_slice_eco2``
     - +45.8 ps, the same path
     - +47.1 ps, ``u_retire.commit_peer[5]`` to ``u_retire.pointer_q[5]``
   * - ``rsm_slice_eco3``
     - +45.8 ps, the same path
     - +47.0 ps, the same path

Unchecked and open
------------------

* The tops' power figures in ``runs/signoff.csv`` stayed run 017's for this
  run, because a run of the power check alone counts each slice at 0.
* The hold estimates of the global route were measured on the slice alone.
* The slice's sign-off hold is +1.1 ps (input ports), the power of both
  levels rose by about 1%, and the reserve of the metal-only ECO holds only
  its two paths. These are listed in the README's Status.

