Slice placement density, chain order and M5 pitch
=================================================

The same netlist as run 001 in the outline of 81.43 x 201.96 um. Three changes were judged at
placement and trial global route, each against the run before it.

Placement density
-----------------

At a target density of 0.60 the trial route still overflowed over the window rows (tightest area
107% at (41.0, 111.7) um). The cells fill about 43% of the free rows, so a target of 0.60 lets the
placer pack the window's read logic tighter than needed. Routability-driven placement alone gave the
same placement and figures. We lowered the target to 0.50.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.60
     - density 0.50
   * - setup WNS, slow corner
     - +58.2 ps
     - +61.2 ps
   * - overflow (tracks)
     - 10
     - 2
   * - die above 100%
     - 0.5%
     - 0.4%
   * - HPWL
     - 285,369 um
     - 305,110 um
   * - utilisation
     - 52.75%
     - 52.95%

Chain order
-----------

The first stitching walked horizontal strips of 10 um and cut the walk into eight runs, so chain 7
started and ended near the top of the slice, 180 um from its scan pins, and at the top level the
tails ran the length of the spine (run 003). We now cut the flops into sixteen strips of equal count
along the long side and walk each pair up and back, so every chain starts and ends at the south
edge. Chain wire fell from 21,049 um to 15,229 um, setup WNS moved to +66.5 ps and overflow to 1.

M5 strap pitch
--------------

An IR estimate at the slow corner (49 mW, the timer's default activity, all M6 pins fed) gave
9.4 mV on the cell rails (1.5%) with M5 pairs every 5.4 um, against the slice's 1.0% share; the
worst node, 1.9%, was the retirement register file, whose current the analysis puts on one node. The
drop is along the thin M1 and M2 rails, so we rebuilt the grid on the same placement with closer M5
straps.

.. list-table::
   :header-rows: 1

   * - M5 pair pitch
     - IR estimate
     - trial route overflow
     - die above 100%
   * - 5.4 um
     - 1.90%
     - 1
     - 0.3%
   * - 2.7 um
     - 0.85%
     - 4
     - 1.0%
   * - 2.16 um
     - 0.61%
     - 33
     - 1.4%

We took 2.7 um. The estimate does not use the workload's activity or the typical corner that sign-off
uses, so it is a trend only; sign-off's IR check has not been run.

With all three changes the run ends at setup WNS +66.5 ps, 4 tracks of overflow and 53.11%
utilisation (its ``6_place.rpt``).
