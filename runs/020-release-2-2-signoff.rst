Release 2.2 signed off, and a bench trial for the credit queue's survivor
=========================================================================

Run 019 laid out release 2.2 but left its sign-off unfinished: ``rsm_top``
failed on a stale record, ``rsm_top_eco`` on a stale setup goal, the
tag-clear levels were stopped at the start and ``rsm_top_eco3`` had no
verdict. The bench of ``5979fdf``, which was meant to catch the one mutant
that survived at the top, had not been read by any sign-off run. Run 020 runs
the sign-off command whole at every level on commit ``bb0d754``.

Run 020
-------

A new clone of ``bb0d754`` took a copy of run 019's build folder. Between
``e9aa55c`` and ``bb0d754`` only documents, records, the ECO tops' setup goal,
``signoff/pending`` and the bench changed, so ``make`` found every layout
stage of the eight levels up to date. It made the patched source copies of
the three ECOs again (for the bench) and exported the top's route-stage DEF
and netlist again, byte for byte the same. The final DEFs of all eight levels
equal run 019's. The sign-off command then ran whole
with ``--release``, one level at a time at ten threads, each slice build
ahead of its top, from 05:56. The bench in both simulators (``make sim``)
ran beside it for the frozen, length-check and third ECO builds. The
tag-clear build's was stopped after 2,054 s to free two cores for the check
below.

Verdicts::

    SIGNOFF PASS rsm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rsm_slice_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsm_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rsm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL rsm_slice_eco2 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
        fail nets_rerouted 1827 (at most 1800)
    SIGNOFF FAIL rsm_top_eco2 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
        fail build/signoff/rsm_slice_eco2/report.json says FAIL

Steps::

    pass whole-rsm_slice (1711 s)
    pass whole-rsm_top (2426 s)
    pass whole-rsm_slice_eco3 (2427 s)
    pass whole-rsm_top_eco3 (2811 s)
    pass whole-rsm_slice_eco (2141 s)
    pass whole-rsm_top_eco (2681 s)
    FAIL whole-rsm_slice_eco2 (2210 s)
    FAIL whole-rsm_top_eco2 (2825 s)
    pass power-report (3 s)
    pass sim (2732 s)
    pass sim ECO=1 (3429 s)
    pass sim ECO=3 (8274 s)
    FAIL sim ECO=2 (2054 s), stopped

The power report read every level's whole run and passed::

    level            leakage_power_mw  release 2.0   change   power_mw  release 2.0   change
    rsm_slice                  0.5434       0.5519   -1.53%    30.5843      30.2458   +1.12%
    rsm_top                    0.4075       0.4061   +0.37%   148.3241     146.6441   +1.15%
    rsm_top_eco2               0.4075       0.4061   +0.37%   149.8129     148.1805   +1.10%
    rsm_top_eco3               0.4075       0.4061   +0.37%   149.8187     148.1882   +1.10%
    POWER REPORT PASSED: 8 levels

Every figure equals run 019's at the levels that run 019 finished, and
run 018's at the tag-clear slice, so every level passed the record check
against ``runs/signoff.csv``. The tops' surviving mutants:

.. list-table::
   :header-rows: 1

   * - level
     - all, control
     - survivors
   * - ``rsm_top``
     - 96.7%, 95.0%
     - credit queue's pointer bit; held retirement's cancel
   * - ``rsm_top_eco``
     - 93.3%, 95.0%
     - credit queue's pointer bit; coverage bank's MSN bit; held retirement's
       cancel
   * - ``rsm_top_eco2``
     - 93.3%, 100%
     - coverage bank's MSN bit; credit queue's pointer bit
   * - ``rsm_top_eco3``
     - 93.3%, 100%
     - coverage bank's MSN bit; credit queue's pointer bit

The survivor
------------

Survivor 6 of run 019 survived again at ``rsm_top``, and its twin at each ECO
top::

    survivor 6 (all): rtl/top/rsm_top_queue.sv:66: bit 1 of 'read_pointer + 1'b1' stuck at 1, in the logic of u_ack_merge.g_slice[3].u_credits.next_data

The sign-off's mutant runs read the RTL without its assertions, so a mutant
counts as caught only when a bench run fails. The RTL assertion on the early
clearance, which fired on the mutated copy in run 019's record, therefore
does not count, and the port showed nothing. With the mutant, when the head
credit sits at entry 0, 3, 4 or 7 of its queue, the clearance of the credit
behind it reads the tag of the entry three places on, which is stale. A
port-visible miss needs an old credit of the slice at the head while the
peer's INIT_DONE waits, the new connection's first credit behind it, and the
stale entry written with the old credit's report count. No trial of
``init_credit_order`` had an old credit of the slice ahead of the new one.

Commit ``c55631e`` adds 32 trials to ``init_credit_order``. Each completes six
or more messages of other peers of the slice, stops the engine's credits,
completes one more message so that its credit waits at the top, initialises
a peer, sends the new connection's first message once the write is answered,
and lets the engine grant again. The number of earlier messages is chosen
from the slice's credits seen at the port, so that the waiting credit leaves
from each of the eight entries of each slice's queue. A trial fails unless
the old credit leaves first, from the planned entry, ahead of the INIT_DONE.

With the sign-off's mutated RTL of run 020 (its ``mutated.v``) built with
the new bench in the faster simulator, the twelfth bench line::

    ERROR: cycle 33251: peer 33: credit of the new connection in a word before the INIT_DONE
    ERROR: cycle 34859: peer 46: credit of the new connection in a word before the INIT_DONE
    ERROR: cycle 35395: peer 48: credit of the new connection in a word before the INIT_DONE
    ERROR: cycle 37003: peer 63: credit of the new connection in a word before the INIT_DONE
    BENCH FAIL: 4 errors, the first at cycle 33251

Without the mutant it passes, and all twelve lines pass in the four-state
simulator on the frozen build and on the patched sources of each ECO::

    init credit order, old credit ahead: 32 inits, the old credit before the INIT_DONE in 32, the new connection's credit in the INIT_DONE word in 0, before it in 0, after it in 32, entries reached per slice 11111111 11111111 11111111 11111111

The line grows from 41,318 to 45,694 cycles. The sign-off command's bench
check of ``rsm_slice_eco2`` alone (``make bench-rsm_slice_eco2``) also passed
on it.

Runs of the bench, gate-level, coverage and mutant checks alone read the
bench of ``c55631e`` at ``rsm_top`` and ``rsm_top_eco3``, on the working
build (whose final DEFs equal run 019's), each with its own output folder and
beside run 020, at four and three threads::

    SIGNOFF PARTIAL rsm_top (not signed off): 5 passed
    mutants all: 100 % (at least 85), 30 of 30 caught
    mutants control: 95 % (at least 70), 19 of 20 caught
    SIGNOFF PARTIAL rsm_top_eco3 (not signed off): 5 passed
    mutants all: 96.667 % (at least 85), 29 of 30 caught
    mutants control: 100 % (at least 70), 20 of 20 caught

The credit queue's mutant is caught at both, on the twelfth bench line. The
survivors left are the held retirement's cancel at ``rsm_top`` and the
coverage bank's MSN bit at ``rsm_top_eco3``, which the specification's
section Verification lists. The mutant checks of ``rsm_top_eco`` and
``rsm_top_eco2`` did not read the new bench.

Unchecked and open
------------------

* ``rsm_slice_eco2`` misses its own goal of at most 1,800 rerouted nets with
  1,827, as in run 018, so it and ``rsm_top_eco2`` are not signed off.
* The top's cell area is over release 2.1's own target (run 019's own check,
  on the same layout).
* The own checks were not run again, apart from the power report and the
  bench: run 019's results on the same layouts stand.
* No whole run has read the bench of ``c55631e``. It ran in the four-state
  simulator on all four builds and in the faster simulator on the frozen
  build. The faster simulator's run of ``bb0d754``'s bench on the tag-clear
  build was stopped.
* The old-credit trials wait 4 cycles after the new connection's completion
  before the engine grants again, a margin that no check confirms. They also
  require another peer's old credit to leave ahead of the INIT_DONE, which
  the Interface page asks only of the initialised peer's own credits.
* No local CI run was made.
