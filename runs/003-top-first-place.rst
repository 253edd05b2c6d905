Top level first placement
=========================

The first top netlist (sha256 ``2c6ab11f``, 11,625 cells, 4,693 registers) was placed with the
slice's views from run 002 (outline 81.43 x 201.96 um), which gives a die of 369.14 x 257.58 um.
The slice views came from its placed database, so their clocks are ideal.

Scan outputs
------------

Placement missed setup by 119.9 ps (TNS -785.0 ps) on nine endpoints, all of the form::

    Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[3] (output port clocked by clk)
      342.0  ^ u_slice3/scan_out[3] (rsm_slice)
      569.9  ^ scan_out[3] (out)
    -119.9   slack (VIOLATED)

The functional SDC gives the scan ports 50% of the period, and the scan outputs were placed at the
south-west while the chains leave from the east slice, 300 um away. We now place each scan output
straight below ``u_slice3``'s own by query, and with the chain order of run 002 each top chain ends
at the west end of the spine, next to ``u_slice0``'s scan inputs.

Congestion under the slices
---------------------------

With the scan fix, setup WNS was +79.9 ps, but the trial route overflowed by 516 tracks, 354 of its
432 markers at y 45 to 55 um, just under the slice pins, all on the horizontal layers. The wires into
the 388 pins of each slice turn there, among the cells placed against the slices. A soft placement
blockage over the 8 um band under the slices (soft, since the taps stay in its rows) cleared it.

.. list-table::
   :header-rows: 1

   * - figure
     - first
     - scan pins and chains
     - soft band
   * - setup WNS, slow corner
     - -119.9 ps
     - +79.9 ps
     - +91.0 ps
   * - overflow (tracks)
     - 391
     - 516
     - 8
   * - HPWL
     - 244,801 um
     - 240,804 um
     - 249,700 um

The remaining overflow lies at the pin side of token bank 0 and in the mouth of the channel between
slices 1 and 2. Not checked here: routing, the clock tree, hold and the top's IR drop.
