Tag-clear ECO, six levels in one clean make signoff, release 1.1
================================================================

Release 1.0 kept the coverage tag alias of review rows M4 and E4: a slot whose
message expires with no packet 8,192 times in a row keeps its word's tag, and
the message 65,536 MSNs later completes on bytes it never received. The
second ECO clears the tag at every expired retirement (Interface page,
section Coverage tag clear). The retirement commits as before and queues the
clear, and the slice issues no descriptor until the clear is written.

A first draft retired the expired message through the re-read slot, after its
clear. Its cone in the routed database reached the retirement arbiter and the
window's 64-way head multiplexers: the ECO stage copied 3,613 gates and the
router ended with 39,280 violations. The final rule leaves the retirement
logic alone. A second attempt still copied 3,028 gates, 2,181 of them the
bitmap SRAM's enable cone, because the enable took the held issue. The bitmap
now reads on the unheld issue, which brought the copy to 859 gates.

Three fixes to the ECO stage followed from the sign-off command's reports on
the dev build:

* The 148 new flops, hung on the frozen clock leaves around them, broke the
  clock slew limit of 60 ps at TT (101.6 ps, 31 pins). They now get leaves of
  their own, ten copies of the nearest leaf buffer with 16 flops each.
* Removed gates of the old cones could only be excepted by their names of one
  synthesis result. The tag clear leaves them in place, unloaded, so the
  frozen check's only exception is ``eco2_*``.
* A gate with two outputs could lose both nets while the removal followed its
  inputs, and the stage stopped on a destroyed net. Destroyed nets are now
  skipped.

Run 015 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a new
clone of commit ``017c5ae`` with an empty build folder. It took 2 h 22 min (8,540 s) of
wall time and ended with exit 0. An earlier start at ``451dc67`` was
stopped after 11 minutes: two of the new simulation lanes made the length-check
copy of the sources at the same time, and ``tag-alias-fails`` failed on a
missing folder. ``make signoff`` now makes both copies before its lanes.

Verdicts
--------

::

    SIGNOFF PASS rsm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rsm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rsm_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsm_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

``--release`` compares the figures with ``runs/signoff.csv``. The rows of the
two new levels were written by ``--record`` runs on the dev build of the same
layouts, whose final DEFs have the same sha256 sums.

Final DEF sha256 sums (first 16 digits); the four levels of release 1.0 equal
run 014's:

=================== ==================
``rsm_slice``       ``5bd6682eb8dd04ec``
``rsm_top``         ``50441d48fdb5f3b1``
``rsm_slice_eco``   ``207191f7c7519fd4``
``rsm_top_eco``     ``50441d48fdb5f3b1``
``rsm_slice_eco2``  ``1da03ea6b9c8368f``
``rsm_top_eco2``    ``50441d48fdb5f3b1``
=================== ==================

Own checks
----------

Each step of ``make signoff`` in its lane, with its time:

::

    pass top-layout (178 s)
    pass eco (102 s)
    pass eco-top (65 s)
    pass eco2 (170 s)
    pass eco2-top (70 s)
    pass check-floorplan LEVEL=rsm_slice (3 s)
    pass check-floorplan LEVEL=rsm_top (4 s)
    pass equivalence LEVEL=rsm_slice EQ_STAGE=finish (12 s)
    pass equivalence LEVEL=rsm_top EQ_STAGE=finish (12 s)
    pass flat-timing (31 s)
    pass check-scan-shift (13 s)
    pass check-xprop (20 s)
    pass check-targets (14 s)
    pass check-budgets (46 s)
    pass eco-checks (57 s)
    pass eco2-checks (55 s)
    pass views (41 s)
    pass check-views (9 s)
    pass sim THREADS=2 (1505 s)
    pass sim ECO=1 THREADS=2 (1835 s)
    pass sim ECO=2 THREADS=2 (2816 s)
    pass tag-alias THREADS=2 (371 s)
    pass tag-alias-fails THREADS=2 (3071 s)
    pass whole-rsm_slice (1194 s)
    pass whole-rsm_top (1662 s)
    pass whole-rsm_slice_eco (1063 s)
    pass whole-rsm_top_eco (1690 s)
    pass whole-rsm_slice_eco2 (1197 s)
    pass whole-rsm_top_eco2 (1626 s)

The long test on the length-check build, the demonstration of row M4::

    ERROR: cycle 4195164: tag alias, message 65,536: peer 3 msn 0 completed with length 128 status 0, expected 0 status 1
    BENCH FAIL: 2 errors, the first at cycle 4195164

On the second ECO build the same test passed in 4,196,844 cycles (371 s in
the faster simulator). It takes 8,192 rounds of one sweep of 512 cycles, about
half the 8.4 million cycles that the earlier documents estimated.

``make check-fails`` ran on the working build of the same layouts without
``tag-alias-fails``, which run 015 ran: nine bad cases caught
in 4 min 29 s.

The ECO stage
-------------

From ``eco.rpt`` of run 015:

=================================== =========================================
figure                              ``rsm_slice_eco2``
=================================== =========================================
changed points, new registers       79 (SRAM pins, clock-gate enables, queue
                                    and credit registers), 148
gates copied from the patched       859
netlist
cells added                         1,100 (sign-off: 1,100)
cells removed, resized, moved       0, 0, 0
nets rerouted                       1,462 (sign-off counts 1,676)
router violations                   0
clock leaves added                  10, of 16 flops each but one of 4
scan chains                         742 or 743 flops before, 760 or 761 after
=================================== =========================================

Sign-off counts every net whose wires differ from the start, which adds the
nets that the router redrew beside new cells to the stage's own count of nets
whose pins changed. The goals are set from these figures with some room:
cells added at most 1,200, nets rerouted at most 1,800, none removed,
resized or moved, and slack at most 10 ps (setup) and 5 ps (hold) below the
length-check slice's 19.6 ps and 10.3 ps.

Coverage stage, worst paths from the coverage banks before and after the ECO
(the stage's own timing, slow and fast corner):

=============== ===================================== =====================================
check           before                                after
=============== ===================================== =====================================
setup, SS       82.9 ps, ``length_drop`` D            36.5 ps, bank 0 ``we_in``
hold, SS        199.2 ps, ``event_msg_len[2]`` D      201.2 ps, ``slot[1].msg_len_q[10]`` D
setup, FF       328.5 ps, bank 0 ``we_in``            302.8 ps, bank 0 ``we_in``
hold, FF        173.5 ps, bank 1 ``wd_in[1]``         174.9 ps, bank 0 ``wd_in[23]``
=============== ===================================== =====================================

The write enable now also takes the clear's grant, after the length
compare's chain, so its setup margin fell by 46 ps and stays positive.

Worst functional paths
----------------------

The slices' reported setup slack is set by ``scan_in`` paths into scan-flop
SI pins in mode func. The worst path to any other endpoint, from the sign-off
command's timing at SS in mode func:

=================== ========= ============================================================
build               slack     path
=================== ========= ============================================================
``rsm_slice``       +36.7 ps  ``u_dedup.s2_base_q[6]`` to ``u_dedup.base_value[2]``
``rsm_slice_eco``   +36.8 ps  ``u_dedup.s2_base_q[6]`` to ``u_dedup.base_value[2]``
``rsm_slice_eco2``  +37.0 ps  ``u_dedup.s2_base_q[6]`` to ``u_dedup.base_value[2]``
=================== ========= ============================================================

All three are the base update of the duplicate filter, which neither ECO touches.

Not run, or open
----------------

* The hold of 7 cycles after a peer init is not reached by any test or model.
* Review row U1 (ack latency and descriptor rate during expiries) is open.
* A CI run from a fresh clone of ``017c5ae`` with an empty HOME passed on this
  machine in 1,048 s, beside the last sign-off run of run 015.
