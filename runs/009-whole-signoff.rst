Whole sign-off of both levels
=============================

Run 009 takes both levels from the RTL of commit ``81feff4`` (RTL freeze) to
GDS with ``make finish`` and ``make slice-views``, and runs the sign-off
command whole on each, the slice first. The slice netlist (sha256
``bbe019a5``) and its layout are byte for byte those of run 008. The top was
laid out again after the two scan changes below.

Slice
-----

``signoff run signoff/rsm_slice.toml``::

    SIGNOFF PASS rsm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / hold slack, FF
     - +44.3 ps / +6.4 ps
   * - clock latency / skew / slew at typical
     - 226.8 ps / 20.5 ps / 32.1 ps
   * - utilisation / placed cells / registers
     - 53.2% / 29,062 / 5,888
   * - IR drop (limit 1.0%) / power at typical
     - 0.764% / 30.3 mW (26.6 mW in the SRAMs)
   * - DRC / router violations / LVS
     - 0 markers outside the 25,510 of rules that stock blocks break / 0 / clean
   * - line / branch coverage
     - 99.7% / 99.6%
   * - mutants caught, all / control
     - 93.3% / 85.0%
   * - ``desc_per_kcycle`` / ``ack_latency_cycles``
     - 1000 / 9

The coverage modify stage is held to 810 ps by its set_max_delay, and setup
passes with it, so the stage keeps the 150 ps that the specification sets
aside for the later length check.

Two earlier whole runs of the slice failed on the way:

* The first failed every item of gatesim. An assertion of the top's sweeper
  fired at time 0 of runs from random and all-ones starts, because the
  synchronised reset comes from plain flops and starts random. With
  assertions off, the bench still stopped: its resets had no falling edge
  when a random start held them low, and it took a random ``re_up`` at
  cycle 1 as the end of a reset, so it never judged or credited an ack word.
  The assertions now wait until their module has seen its reset at two edges
  in a row, and the bench gives both resets a falling edge and judges
  ``re_up`` only after the reset. All 24 gatesim items then passed.
* The second failed only because its open-items row for gatesim had been read
  before it was removed.

Top
---

``signoff run signoff/rsm_top.toml``, on the slice's views and GDS and after
the slice's passing run::

    SIGNOFF PASS rsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / hold slack, FF (slices by their views)
     - +94.3 ps / +9.4 ps
   * - clock latency / skew / port-register skew
     - 349.3 ps / 18.9 ps / 9.8 ps
   * - die / placed cells of the top / cells of all levels
     - 356.94 x 249.75 um / 16,802 / 113,701
   * - IR drop (limit 2.0%) / power at typical, slices included
     - 1.077% / 146.9 mW
   * - DRC / router violations / LVS
     - 0 markers outside the 149,807 of stock rules / 0 / clean
   * - line / branch coverage, mutants all / control
     - 99.5% / 99.1%, 96.7% / 90.0%

The top's drop and the slice's add to 1.84% against the specification's 3%.

Two whole runs of the top failed before this one:

* ``slack`` failed hold by 16 ps at SS from ``scan_in[2]`` into the first
  flop of its chain, an ``axi_clk`` flop clocked about 16 ps after the
  ``clk`` mean that the port delay counts from. ``equiv`` and ``rtl`` failed
  on the eight ``u_slice0/scan_in`` pins, which the stitched chains drove from
  the top's flops while the RTL drives them from the ports. Top chains now run
  from ``scan_in`` through the four slices first and then through the top's
  own flops to ``scan_out``, so the slice pins keep their RTL drivers and the
  scan inputs reach a slice pin, not an ``axi_clk`` flop.
* ``slack`` then failed output setup in shift mode by 284 ps at
  ``scan_out[0]``: the stitch still closed the last run of each chain with a
  lockup latch, which held the data for half a cycle before the port. The
  last run now goes straight to its port.

Own checks and flat timing
--------------------------

On the same layouts: ``make check-targets`` (SLVT 1.26% of the slice's cells
and 4.59% of the top's, channels 10.26 um, utilisation 53.21%), ``make
scan-shift`` at both levels (slice 8 chains of 736 flops; top 8 chains of
3,534 or 3,535 flops, chain 7 inverting), the floorplan check on the top's
stitched database, and ``make flat-timing`` (func setup +36.4 ps, hold +9.5 ps
at FF; shift passes) all passed, and the floorplan check passed on the
top's placement. ``make check-xprop`` passed afterwards at both levels on the
frozen RTL and its netlists. It ran with ``THREADS=2``, and since the thread
count is part of every stage's stamp, the layout stages ran again; the top's
final DEF came out byte for byte as signed off. A rebuild with the default
four threads then gave both levels' final DEF files byte for byte as signed
off. The GDS files were streamed again and not compared.
