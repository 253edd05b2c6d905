Both levels placed from the current RTL
=======================================

The RTL changed after run 001 (the slice now synthesizes to 27,782 cells and 5,966 registers, netlist
sha256 ``4d3e3575``; the top to 11,611 cells, ``cabb0465``). Both levels were run from synthesis
through placement with the layout scripts as they now stand, the top on the slice views written from
this slice placement. Figures are from each level's ``6_place.rpt``, with ideal clocks.

Slice outline
-------------

At the outline of run 002 the placed slice took 48.9%. Its cells and taps now take 4,704 um2 and the
macros 3,195 um2, so the outline became 1,430 sites by 715 rows: 78.30 x 194.13 um, core 14,907 um2.
The top follows from it at 356.94 x 249.75 um with 10.26 um channels.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rsm_slice``
     - ``rsm_top``
   * - setup WNS / TNS, slow corner
     - +53.1 ps / 0
     - +98.6 ps / 0
   * - hold WNS, fast corner (ideal clocks)
     - -3.3 ps
     - +7.2 ps
   * - cells (without taps) / taps
     - 30,032 / 2,150
     - 13,905 / 2,393
   * - cell area with taps
     - 4,708.8 um2
     - 2,703.1 um2
   * - utilisation
     - 53.02%
     - (not a target)
   * - SLVT share of cells
     - 3.7%
     - 3.1%
   * - trial route overflow
     - 40 tracks, 0.6% of the die above 100%
     - 3 tracks
   * - IR estimate, slow corner, default activity
     - 0.59% VDD, 0.53% VSS
     - not run
   * - scan chains
     - 8 of 745 to 746 flops
     - 8 of 586 to 587 top flops, 3 lockup latches

The slice's 40 tracks of overflow exceed the derated capacity only: the router reports free tracks on
every one of those edges. They lie over the window rows at about (31, 164) um.

The worst slice path runs from a window row's state through the round-robin retirement arbiter to
``u_retire.pointer_q[2]`` (847 ps of logic). The coverage write data into the coverage banks has
73.7 ps of slack at placement, short of the 150 ps that the specification keeps on that stage for the ECO (section Timing
margins).
That path is an SRAM read (240 ps), the length add and compare, and the write data, almost all cell
delay, so the layout cannot recover it.

Checks
------

The floorplan check passes on ``5_scan_stitch`` and ``6_place`` of both levels. On the bad case of
``tests/cases/check_floorplan`` (bitmap unmirrored, ``ack_valid`` moved to the east end, one flop cut
out of its chain) it fails with exit 1 and these findings::

    FAIL macros: bitmap u_dedup.u_bitmap.u_macro is R0 at 0.54 10.80
    FAIL pins: ack_data starts west of the end of ack_valid
    FAIL chains: chain 5 forks or breaks after 184 flops: 0 next elements
    FAIL chains: 562 scan flops are in no chain, such as expire_msn_q\[0\]$_SDFF_PP0_, ...
    FAIL chains: 7 of 8 chains traced

The case script reads a placed slice (``STAGE_DB``) and writes the faulty database (``BAD_DB``), on
which the check is then run with ``STAGE_DB`` pointing at it, in the same way as on the placed slice.

``signoff run signoff/rsm_slice.toml --early`` on the slice's ``6_place.def`` gave SIGNOFF PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passed. The top's early run was not made,
since its configuration reads the slice views from the project's build folder.

Not run: clock tree, routing, DRC, sign-off IR, equivalence of these netlists.
