Length-check ECO on the signed-off slice
========================================

The ECO of run 010 starts from the slice that the same run signed off
(``build/rsm_slice/final.odb``). ``make eco`` synthesises the patched RTL,
lists the changed points with the equivalence checker, and runs
``flow/eco.tcl`` on the routed database.

The checker found 49 new registers (``u_dedup.s2_end_q``,
``u_coverage.s3_end_q``, ``u_coverage.length_drop``) and four points whose
function changed: the next state of ``u_coverage.event_valid`` and
``u_regs.err_status``, and the write enable of both coverage banks. Its third
round proved every other point equal. The stage copied the cones of those
points (266 gates), removed the six gates of the old cones that then drove
nothing, linked the new flops into the nearest chains and hung their clocks on
the nearest leaves of their neighbours' tree.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's count)
     - value
     - target
   * - cells added / removed
     - 329 / 6
     - at most 400 / 10
   * - cells moved / resized
     - 0 / 0
     - 0 / 0
   * - nets rerouted
     - 594
     - at most 700
   * - router violations
     - 0
     - 0
   * - setup at SS / hold at FF, whole slice (ps)
     - +19.6 / +10.3 (frozen +21.8 / +10.3)
     - at least +12.0 / +5.0

The targets allow for the cones of four points and 49 registers with their
repair buffers, and for a few ps of slack lost where new clock sinks and
rerouted nets sit. No frozen cell may move or change size.

The coverage stage, from the flow's report on extracted wires, before and
after the ECO. Both are timed with the ECO's constraints, which drop the
810 ps maximum delay, so the frozen figure of 256.3 ps is 106.3 ps against the
810 ps bound that it was signed off with.

.. list-table::
   :header-rows: 1

   * - coverage stage
     - before
     - after
   * - setup at SS, worst endpoint (ps)
     - +256.3 at bank 0 ``wd_in[38]``
     - +82.9 at ``u_coverage.length_drop``
   * - setup at FF (ps)
     - +435.3 at bank 0 ``wd_in[38]``
     - +328.5 at bank 0 ``we_in``
   * - hold at SS / FF (ps)
     - +198.5 / +172.7
     - +199.2 / +173.5

The new compare runs from the bank's read data to the registered drop and to
the bank's write enable. It takes about 173 ps more than the frozen stage's
worst path, so it would not have fitted the 150 ps that the frozen design
held free, and it closes only because the ECO's constraints give the whole
period back.

``rsm_slice_eco`` gave SIGNOFF PASS in run 010 with its frozen check keeping
pins, pin order, outline, placement and clock tree except for the 49 new
registers and the six removed gates. The top's layout is unchanged
(``make check-eco-top``), and flat timing across both ECO levels passes in
both modes.

Not checked: the router's DRT-1231 fallback of the stage (destroying wires
near new cells) never ran, so it is untested.
