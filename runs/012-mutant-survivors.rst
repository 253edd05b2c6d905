Directed tests for the mutant survivors, and sign-off on them
=============================================================

The mutants check of run 010 passed at every level, but left survivors: five
in the slice's draw, three in the top's, four in each ECO level's. Each got a
look at what it changes and, where the specification tells the two designs
apart, a directed test. The tests joined existing runs, since the sign-off
command takes at most twelve. Run 012 is then one ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` at commit ``6560360`` in the build folder that holds
run 010's layouts. Every layout stage's inputs were unchanged, so make reran
none of them, and the sign-off command, the own checks and the views ran on
run 010's databases with the new bench.

Survivors and tests
-------------------

=========== ================================================================ =========================== ===============
level       what the mutant changes                                          new test (run)              result
=========== ================================================================ =========================== ===============
slice, ECO  one bit of the bitmap word written at a peer init (position      ``init_base``               caught
            0xBF, base on lap 1 in group 0xB): a new packet there is acked   (``peer_init``)
            DUP
slice       row 17 takes the expire of row 25; every row had stalled in the  ``expire_rows`` (``loss``)  caught
            same slot, so the other row's expire hid it
slice, ECO  a peer init over a message waiting in re-read slot 1 leaves the  ``init_reread``             caught
            slot busy, and the peer never retires again                      (``models``)
top, ECO    row 41 of slice 2 takes its new base one cycle late, seen by a   ``window_spacing``          caught
            packet 256 PSNs on at an issue spacing of 3                      (``window``)
top, ECO    a carry into the upper byte of covered bytes sets bit 19 (slice  ``coverage_carry``          caught
            3, bank 1); the 256-packet message of ``window`` cancelled it    (``window``)
slice, ECO  reset value of ``u_ack.init_ahead_q``                            none                        survives
slice, ECO  ack clock-gate enable held at 1                                  none                        survives
top, ECO    held retirement cancelled by an init of any peer of the slice    none                        survives
ECO top     one bank's MSN address bit inverted on packet reads, writes and  none                        survives
            re-reads
=========== ================================================================ =========================== ===============

The reasons for the four survivors are in the specification, section
Verification. They rest on reading the RTL and the Interface, and no tool
proved them. A probe of the ``peer_init`` run with eight peers traced showed
no output difference for the retirement mutant. The Verilator runs took 27.2 s
in all before and about 30 s after, under the 40 s that the command asks.

Verdicts
--------

::

    SIGNOFF PASS rsm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rsm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rsm_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

================== ================= ================= ==========================
level              mutants, run 010  mutants, run 012  lines / branches, run 012
================== ================= ================= ==========================
``rsm_slice``      93.3%, 85.0%      100%, 90.0%       99.7%, 99.6%
``rsm_top``        96.7%, 90.0%      100%, 95.0%       99.5%, 99.3%
``rsm_slice_eco``  96.7%, 85.0%      100%, 90.0%       99.7%, 99.6%
``rsm_top_eco``    93.3%, 90.0%      96.7%, 95.0%       99.5%, 99.3%
================== ================= ================= ==========================

``rsm_top_eco`` now reads OPEN rather than FAIL: its only failing check is
``frozen``, which is the ``tool:`` row of ``signoff/pending`` (the start layout
equals the final one, as in run 010), and the ECO goals no longer read that
check's figures.

Timing, power, IR drop, utilisation and the ECO's figures equal run 010's,
since the layouts are the same: setup +21.8 / +99.3 / +19.6 ps and hold
+10.3 / +9.6 / +10.3 ps for the slice, the top and the ECO slice; 329 cells
added, 6 removed, none moved or resized, 594 nets rerouted.

The whole ``make signoff`` took 2 h 9 min, most of it in the sign-off runs and
in the simulator's compilation of the bench, whose generated root file grew
from 29 to 38 MB with the new tests and took about 20 min to compile in each of
the frozen and ECO builds. It ended with exit 0. Every own check passed: scan
shift through every chain (frozen and ECO), four-state outputs after reset,
utilisation, channels, SLVT share, the slice budgets against the routed top,
equivalence, the floorplan rules, ``make check-eco-top``, and the bench in both
simulators for the frozen design and the ECO (12 runs each). Flat timing
across both levels gave setup +28.9 ps and hold +10.2 ps at FF (frozen), and
+29.0 ps and +10.2 ps (ECO), as in run 010.

Not run: ``signoff run --release`` on this build, and a rebuild of the layouts
from an empty build folder at this commit.
