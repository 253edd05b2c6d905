Reset at a clock edge in Verilator
==================================

The ``+test=resets`` run of the testbench failed in Verilator 5.046 and passed in the
project's simulator. It failed in its last step, where ``rst_n`` and ``axi_rst_n`` fall at
exactly a ``clk`` rising edge (the edge after cycle 43,658, at 41,912 ns)::

    [41913000] %Error: rsm_top_sweeper.sv:412: Assertion failed in rsm_tb.dut.u_sweeper: 'assert' failed.

With assertions off (``+verilator+noassert``) the testbench reports the next symptom::

    ERROR: cycle 43661: peer 80: ACK for psn 16 with no descriptor or command waiting for it

Cause
-----

The fault is in the simulator, not in the design. In the time step of a ``clk`` rising
edge the clock process resumes first and raises ``clk``. The test process resumes after
it, drives the resets and then starts to wait on ``@(negedge clk)``. The C++ that
Verilator writes for that wait (read in the reproduction's build) updates the stored previous value of ``clk``, which every trigger on ``clk``
shares, and keeps only the falling-edge trigger that it computed. The rising-edge trigger
of that step is therefore lost for every process clocked by ``clk`` itself, including the
testbench's own. A gated clock is computed later in the step from ``clk`` and the latch of
the clock-gate model, and has a previous value of its own, so the gated flops take the
edge. The design then advances its gated registers by one edge more than its plain ones.
At the assertion, the sweeper's result registers (on ``result_clk``) had moved while its
stage and phase flops had not, so a bank read and a write-back met on one token bank.

The reset plays no part: the edge is lost in the same way when the process wakes up and
waits with the reset left high. It is not lost when the process wakes up 1 ps after the
edge, or when it waits a delay before it waits on ``clk``. We found no report of this case
among Verilator's stored issues.

Evidence
--------

``tests/cases/verilator_reset_edge`` holds the reproduction: two counters, one on ``clk``
and one behind the clock-gate model, a reset synchroniser of the design's structure, the
testbench's clock process and a reset that falls at an edge. It checks both counters and
the testbench's own edge count at every falling edge.

.. list-table::
   :header-rows: 1

   * - case
     - Verilator 5.046
     - project's simulator
   * - reset at the edge
     - FAIL, the edge at 29.28 ns is missing for the plain counter and the testbench
     - PASS
   * - ``+late``, reset 1 ps after the edge
     - PASS
     - PASS
   * - ``+no_reset``, same wake-up and wait, reset high
     - FAIL, the same edge is missing
     - PASS

Fix in the testbench
--------------------

The resets of the edge-aligned step now fall 1 ps after the edge, and ``+reset_on_edge``
keeps the exact time. In both variants the test process waits a quarter period before it
waits on ``clk`` again. The release falls at the same edge as before, so the step tests
the same reset length.

.. list-table::
   :header-rows: 1

   * - ``+test=resets``
     - 3.30
     - this change
     - this change, ``+reset_on_edge``
   * - Verilator 5.046
     - FAIL (assertion at 41,913 ns)
     - PASS, 45,900 cycles
     - PASS, 45,900 cycles
   * - project's simulator
     - PASS
     - PASS, 44,826 cycles
     - PASS, 44,826 cycles

All twelve runs of the sign-off bench pass in Verilator with this change and the cases
added with it (peer init over a held expire, the expire race on every window row, the
retirement round-robin and the base on every row), run one after the other on one core in
16.9 s:

.. list-table::
   :header-rows: 1

   * - run
     - seconds
   * - ``+test=workload``
     - 2.23
   * - ``+test=latency``
     - 0.09
   * - ``+test=resets``
     - 3.30
   * - ``+test=loss``
     - 1.76
   * - ``+test=expire_race``
     - 1.12
   * - ``+test=peer_init``
     - 1.48
   * - ``+test=window``
     - 0.68
   * - ``+test=backpressure``
     - 1.67
   * - ``+test=errors``
     - 0.28
   * - ``+test=axi``
     - 0.61
   * - ``+test=models``
     - 0.87
   * - ``+test=workload +seed=2``
     - 2.63

The same twelve runs with ``+reset_on_edge`` pass in the project's simulator.

Left open
---------

- The simulator target of the Makefile does not pass ``+reset_on_edge`` yet, so the
  exact-edge variant runs only when it is given by hand.
- Other Verilator versions were not tried.
- The ``resets``, ``window`` and ``backpressure`` runs take a different number of cycles
  in the two simulators from the same seed (for example 42 and 45 descriptors taken after
  the engine credits stop in ``backpressure``). Both pass, and the cause was not looked
  into.
- From a random or all-ones start state (``+verilator+rand+reset+2`` with seeds 1 and 3,
  ``+verilator+rand+reset+1``, assertions off) the ``latency`` and ``backpressure`` runs
  fail: the first descriptor gets no ack, or intake stops. Seed 2 passes. This was not
  diagnosed, and it may lie in the design or in the testbench.
