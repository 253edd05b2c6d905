Slice at the planned outline
============================

The first synthesized slice (netlist sha256 ``239d604e``, 33,142 cells, 6,340 registers) was taken
through placement in the outline of the specification (section Floorplan), 73.98 x 184.95 um with a
core of 13,404 um2.

Result
------

Placement met setup, but the slice did not fit the utilisation target and routed tightly over the
per-peer window rows. Figures are from that run's ``6_place.rpt``; the clocks are ideal, so hold is
not judged here.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner
     - +59.6 ps
   * - utilisation (cells, taps and macros over the core)
     - 63.68%
   * - cell area with taps
     - 5,341.7 um2
   * - trial global route overflow
     - 15 tracks, 2.5% of the die above 100%

The trial route's tightest area was at (44.5, 109.4) um, 113% full, among the window row flops and
the unnamed logic of their read multiplexers.

Cause and fix
-------------

The specification sized the slice for about 4,000 um2 of cells. With scan flops (6,340 swaps from DFFHQN to
SDFH add 462 um2), taps and repair the placed cells take 5,342 um2, so 53% needs a core of about
16,100 um2. We changed the outline to 1,488 sites by 744 rows (81.43 x 201.96 um, core 16,141 um2),
keeping the ratio near 1:2.5. Run 002 follows on it.

Not checked here: routing, clock tree, hold, DRC.
