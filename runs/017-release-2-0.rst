Release 2.0: the revised base's fixes and one clean release run of eight levels
===============================================================================

Run 016 left release 2.0 with three open items: the hold goal of the
length-check slice, the setup goal of the three ECO tops, and no ``--release``
run. This record covers the fixes, the records they moved and run 017.

Fixes after run 016
-------------------

* Hold of the slices. The route stage repairs on the extracted wires whenever
  hold is under 10 ps (commit after ``b270889``). In run 017 the slice read
  +3.86 ps hold after detailed routing and +13.5 ps after one round of repair,
  which added 559 hold buffers; sign-off reads +13.1 ps (run 016: +4.45 ps).
* Setup of the top, third attempt. Run 016 read +85.9 ps, against the ECO
  tops' goal of at least +94 ps, on one path: ``re_credit`` into
  ``u_ack_merge.engine_credit``. Two attempts had not moved it (a top without
  spares; later clock leaves for early port registers, at the tree stage).
  Reading the path on the working build (sign-off's slack run and its
  parasitics): the port's least delay is 0, so the register holds at FF only
  through two hold buffers, 33 ps at FF that cost 69 ps at SS; the reference
  register's late arrival and the capturing register's early one were 62 ps
  apart at SS, of which their mean arrivals made 7 ps, the rest being the
  derates on the whole latency, which get no common-path credit. Hold at FF
  was +20 ps on the path. The route stage of the top now aims setup at 100 ps
  on the extracted wires (the ECO tops' goal plus what sign-off reads off the
  stage's figure). Its one round sized two cells down, swapped the threshold
  of three and the pins of one, and took the stage's setup from +80.9 to
  +100.6 ps; after hold repair it ended at +101.3 / +11.0 ps. Sign-off reads
  +104.5 / +10.9 ps (working build +79.7 / +14.2 ps before).
* CI. CI of commit ``9082f45`` failed on the floorplan check of the
  stitched slice: its spare rule asked for the
  plan's 30 groups, which the placement stage inserts later. The check now
  takes the stage from make, asks a database before placement for no spares,
  and fails, as a new bad case, on the placed slice given as stitched.
* Scan shift. Its spare rule got its bad case: an unused spare flop given an
  ordinary scan enable but left off every chain, which the check counts and
  fails with one flop missing (5,889 flops shifted through, the netlist holds
  5,890).
* Record. Both fixes moved the top's cell area by 4.7% and its setup by
  18.6 ps, so ``--only placement,slack --record`` runs on the working build of
  ``618eed1`` renewed those checks' figures at all eight levels before the
  release run. The third ECO's timing goals follow the tag-clear slice's new
  figures, +27.22 ps and +8.41 ps, less the same 5 and 3 ps.
* Picture. ``make picture`` now also draws each level with only its macros
  and spare groups.

Run 017
-------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a new clone of
commit ``5553940`` with an empty build folder, started at 03:19. It took
3 h 9 min (11,367 s) and ended with exit 0. Its final DEFs equal the working build's
byte for byte at every level. Every layout, own check and simulation step
passed.

Verdicts (``--release``):

::

    SIGNOFF PASS rsm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rsm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rsm_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsm_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rsm_slice_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsm_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults

Figures of the sign-off command, against run 015 (release 1.1, before the
revision) and run 016 (the revised base before these fixes):

=================== ====================== ====================== ========== ====== ========== ========
level               setup ps (016, 015)    hold ps (016, 015)     cell um2   placed placed 015 mutants
=================== ====================== ====================== ========== ====== ========== ========
``rsm_slice``       +26.3 (+27.7, +21.8)   +13.1 (+4.45, +10.3)   4,732.6    30,169 29,073     100 / 90
``rsm_top``         +104.5 (+85.9, +99.3)  +10.9 (+11.0, +9.6)    3,131.6    18,434 16,475     100 / 95
``rsm_slice_eco``   +28.4 (+27.6, +19.6)   +13.1 (+3.95, +10.3)   4,781.5    30,496 29,396     100 / 90
``rsm_top_eco``     +104.5 (+85.9, +99.3)  +10.9 (+11.0, +9.6)    3,131.6    18,434 16,475     96.7 / 95
``rsm_slice_eco2``  +27.2 (+27.9, +21.4)   +8.4 (+5.47, +8.7)     4,923.9    31,573 30,496     100 / 90
``rsm_top_eco2``    +104.5 (+85.9, +99.3)  +10.9 (+11.0, +9.6)    3,131.6    18,434 16,475     96.7 / 100
``rsm_slice_eco3``  +25.4 (+26.5, new)     +8.4 (+5.45, new)      4,923.9    31,573            100 / 90
``rsm_top_eco3``    +104.5 (+85.9, new)    +10.9 (+11.0, new)     3,131.6    18,434            96.7 / 100
=================== ====================== ====================== ========== ====== ========== ========

Power at the slice is 30.2 to 30.6 mW and at the top, with its four slices,
146.6 to 148.2 mW, within 0.1% of run 016. Flat timing across both levels
(``make flat-timing``, mode func, setup at SS / hold at FF): frozen and
length check +39.1 / +11.7 ps, tag clear +30.4 / +9.3 ps, third ECO +30.0 /
+9.3 ps; mode shift +954.4 ps setup. The slice budgets leave 8.5 ps at the
least (``tok_rsp_head`` at FF). The ECO tops' final DEFs equal the frozen
top's.

The metal-only ECO
------------------

The metal-only ECO ran unchanged on the new tag-clear slice. From its report
(``build/rsm_slice_eco3/eco.rpt``):

::

    spare_cells 570
    metal_move eco2__06914_ eco3_new_inv_reread_grant_0 1
    metal_move _06652_ eco3_new_reread_valid_0 3
    metal_move eco2__06850_ eco3_new_inv_reread_valid_0 2
    metal_move _24982_ eco3_new_sent_d_0 1
    metal_clock eco3_u_retire.turn_q$_SDFFE_PP0P_ clknet_leaf_51_clk from u_retire.slot_msn_q\[29\]$_SDFFE_PP0P_
    cells_copied 0 / registers_added 0 / spares_used 14
    nets_rerouted 29 / route_violations 0
    setup_wns_ps slow 25.5 before, 25.4 after; hold_wns_ps fast 9.3 before and after

Sign-off's goals: cells added, removed, moved and resized 0, nets rerouted 29
(at most 120), setup +25.4 ps (at least +22.22), hold +8.4 ps (at least
+5.41). Its frozen check kept pins, pin order, outline, placement, base
layers and clock tree with no change outside ``spare_*``. The used spare flop
holds the turn and joined chain 0 (761 flops). The bench gave a worst
retirement wait of 129 against the bound of 149; ``make
retire-fairness-fails`` holds the tag-clear build to failing it (247).


Worst functional path of each slice build
-----------------------------------------

Sign-off's slack run at SS in mode ``func``, leaving out the scan paths
(``scan_in`` into the first flops' ``SI``, which set the figure of every slice
build at +26 to +28 ps):

=================== ======== ============================== ===============================
build               slack    from                           to
=================== ======== ============================== ===============================
``rsm_slice``       +45.9 ps ``u_dedup.s2_base_q[8]``       ``u_ack.ack_data[25]``
``rsm_slice_eco``   +45.8 ps ``u_dedup.s2_base_q[8]``       ``u_ack.ack_data[25]``
``rsm_slice_eco2``  +45.8 ps ``u_dedup.s2_base_q[8]``       ``u_ack.ack_data[25]``
``rsm_slice_eco3``  +45.8 ps ``u_dedup.s2_base_q[8]``       ``u_ack.ack_data[25]``
=================== ======== ============================== ===============================

In run 015 the worst was also in the duplicate filter, ``u_dedup.s2_base_q[6]``
to ``u_dedup.base_value[2]``, at +36.7 to +37.0 ps. The third ECO's stage
report gives the coverage stage at +99.4 ps at SS before the fix.


Spare cells by level and type
-----------------------------

================ ======= ====== ===== ===== ======= ====== ======= ======= ====== ======
level            groups  SDFHx1 INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x2 AO22x1
================ ======= ====== ===== ===== ======= ====== ======= ======= ====== ======
``rsm_slice``    38      76     114   38    76      76     38      38      38     38
``rsm_top`` own  23      46     69    23    46      46     23      23      23     23
================ ======= ====== ===== ===== ======= ====== ======= ======= ====== ======

The targets check reads 1.45% of the slice's cell area and 1.33% of the
top's (run 016: 1.47% and 1.39%; the hold buffers of the route stage grew the
rest).

Open after this run
-------------------

* The route stage's hold repair on the extracted wires pads far more ends
  than the few that miss: 559 hold buffers in the slice for 3 ends under
  10 ps, 904 at the top for one end at +9.7 ps. The top's hold cells rose from
  1,594 to 3,379 and its cell area by 4.7% (from the route logs; not changed).
* The open items of the README's Status stay as they were, but for the two
  goals and the release that this run closed.

