Spare cells in the base and a metal-only ECO, first clean run of eight levels
==============================================================================

Release 2.0 revises the base of both levels once to carry spare cells, and
proves them with a metal-only ECO on the tag-clear slice that closes review
row C4 (the specification, sections Spare cells and Third ECO; Interface page,
section Re-read slot turn).

Spare cells
-----------

The placement stage inserts the groups after setup repair, legalises them
with the rest, marks them dont_touch and reports them by name. The flops were
first hung on the clock net. That raised the slice's insertion delay from 197
to 244 ps (minimum, SS, before repair), and the top's setup at route fell from
100.1 to 0.6 ps on an AXI-to-core path behind new hold buffers. With the
flops' clocks tied the slice reads 211 to 281 ps against 197 to 267 ps in run
015. Repair then split every tie net into one tie cell for each input (929 tie
cells instead of 55), until the spares and their nets were marked dont_touch.

================ ======= ====== ===== ===== ======= ====== ======= ======= ====== ======
level            groups  SDFHx1 INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x2 AO22x1
================ ======= ====== ===== ===== ======= ====== ======= ======= ====== ======
``rsm_slice``    38      76     114   38    76      76     38      38      38     38
``rsm_top`` own  23      46     69    23    46      46     23      23      23     23
================ ======= ====== ===== ===== ======= ====== ======= ======= ====== ======

In the slice 21 groups lie on the grid, 12 among the coverage unit, the
retirement and the window, and 5 cover logic out of reach; the farthest logic
cell is 23.3 um from a group's centre (limit 24). At the top the farthest is
33.2 um (limit 36). The targets check reads 1.47% and 1.39% of the cell area.

The metal-only ECO
------------------

The first form of the turn masked slot 0's ready on the grant path. Its patch
needed the slot ready, select, commit and free nets, which synthesis had
computed apart from each other, and the stage's timing after it was -336.4 ps
at SS on the path from the cancel compare through ``room`` to the retirement
pointer, behind one to three x1 spare gates on each net. The second form
holds back slot 0's read request instead and leaves the grant alone. Its
first patch read only the request net and missed three places where
synthesis had rebuilt the request from registers: the grant's sent flag, and
the issue bubble, which sign-off's equivalence checks found (1 macro input,
then 851 register inputs differed) where 16,384 random patterns had not. The
bubble now reads the request before the turn in the RTL too, and the patch
keeps that load on its old net.

::

    metal_move eco2__06914_ eco3_new_inv_reread_grant_0 1
    metal_move _06652_ eco3_new_reread_valid_0 3
    metal_move eco2__06850_ eco3_new_inv_reread_valid_0 2
    metal_move _24982_ eco3_new_sent_d_0 1
    spares_used 14
    nets_rerouted 29
    route_violations 0
    cells_added 0 / cells_resized 0 / cells_moved 0

On the dev build the sign-off command's frozen, equiv and rtl checks of
``rsm_slice_eco3`` passed (``--only`` runs; frozen excepts ``spare_*`` and
notes the one clock-tree change, the leaf that the used spare flop joined).
The bench gave a worst retirement wait of 129 on the third ECO build and 247
on the tag-clear build under the same bench, against the bound of 149
(four-state simulator, run ``+test=backpressure,retire_fairness,reread_turn``).

Run 016
-------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a new clone of commit
``b270889`` with an empty build folder. Its final DEFs equal the dev build's
byte for byte.

RESULTS

Open after this run
-------------------

OPEN
