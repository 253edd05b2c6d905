Coverage modify stage margin
============================

The specification keeps 150 ps of setup slack on the coverage modify stage at
the slow corner, because the later length check adds a compare there. Run 004
placed the slice with 73.7 ps on that stage, so we rebuilt the stage in the
RTL. All figures are at placement, slow corner, ideal clocks, from each run's
``6_place.rpt`` and path report.

Cause
-----

The worst path started at bank 0's read data, passed a bank-select gate into
one adder that synthesis shared between the two banks (about 370 ps of
full-adder and majority cells), then the tag select and the write-data gating,
and arrived at 806 ps. Synthesis had also turned the adder into a slow chain
wherever it saw slack, so the layout could not recover the time.

Fix
---

* Each bank computes its own new word in every cycle, so no adder is shared.
* The add is a carry-select tree whose bits are kept as written, and each
  covered bit is prepared for both carry values with the tag choice, so the
  carry selects last.
* The tag and completion compares are split into small groups.

In the same change the base advance became a search in 16 groups of 16, the
input queue became 7 entries plus the input register, and peer init and
retirement share one head bus, which together saved about 2,100 cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - worst modify-stage endpoint
     - slack
     - slice worst setup
     - cells placed
     - utilisation
   * - base
     - as in run 004
     - bank 1 ``wd_in[46]``
     - 73.7 ps
     - +53.1 ps
     - 30,032
     - 53.02%
   * - v5
     - per-bank datapath
     - bank 1 ``wd_in[45]``
     - 158.9 ps
     - +60.8 ps
     - 27,843
     - 51.68%
   * - md
     - v5 and set_max_delay 810 on the stage
     - bank 1 ``wd_in[31]``
     - 246.0 ps
     - +53.7 ps
     - 28,175
     - not noted

About 109 ps of the v5 path is the last gate driving the wire to the SRAM pin,
which placement decides, and placement alone moved the figure by about 40 ps
between otherwise equal runs. The set_max_delay of run md is therefore kept in
the slice constraints. Not run on these netlists: clock tree, routing and
sign-off.
