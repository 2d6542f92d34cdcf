Allocation sweep
================

The sweep runs the testbench's ``lengths`` test on the six part folders of
``tests/sizes``, which ``model/make_sizes.py`` writes with the 25 allowed
``NPRB`` that no case of ``tests/cases`` reaches (``tb/README.rst``,
Allocation sweep). These runs were made on the working tree of the commit
that adds the sweep, with the RTL of release 1.2.1 unchanged.

Runs on the RTL
---------------

``make bench-sizes`` in the simulator at 0.8333 ns, seeds 13 to 18. The
cycle of the last beat and the largest symbol time (cycles from a symbol's
last bin to its last beat) come from each run's log.

.. list-table::
   :header-rows: 1

   * - Part
     - NPRB in order
     - Last beat (cycle)
     - Largest symbol time (cycles)
     - Verdict
   * - 1
     - 256, 54, 144, 120
     - 94,078
     - 21,205
     - BENCH PASS
   * - 2
     - 250, 75, 150, 108
     - 89,886
     - 19,233
     - BENCH PASS
   * - 3
     - 240, 90, 160, 96
     - 89,944
     - 19,207
     - BENCH PASS
   * - 4
     - 225, 12, 162, 18, 135
     - 105,200
     - 16,953
     - BENCH PASS
   * - 5
     - 216, 20, 180, 125
     - 91,083
     - 19,682
     - BENCH PASS
   * - 6
     - 200, 48, 192, 128
     - 91,003
     - 15,955
     - BENCH PASS

The six runs took 6 s together. ``make GRADE=1125 bench-sizes`` (0.8888 ns)
passes the six runs too. Built in Verilator 5.046 (``verilator --binary
--timing --timescale 1ns/1ps``, the RTL, the bench files and
``tb/models/*.sv``) and run at 0.8333 ns with the same plusargs, the six
parts pass.

The fault of the IDFT's pass table
----------------------------------

In a copy of the working tree, line 79 of ``rtl/idft_engine.sv`` was changed
from ``9'd192: value = {2'd0, 3'd2, 4'd8};`` to ``9'd192: value = {2'd1,
3'd2, 4'd8};``. Then:

* ``make bench`` in the simulator: the twelve runs of ``design.json`` pass,
  sweep parts 1 to 5 pass, and part 6 fails, so the target fails. The log of
  part 6::

    [    80012] MISMATCH symbol 2 (lengths/2) layer 0 beat 0: expected layer 0 last 0 data e47e86e87e7a, got layer 0 last 0 data xxxxxxxxxxxx
    [    80012] MISMATCH unknown llr_data xxxxxxxxxxxx with llr_valid
    ...
    [    95767] symbol 2 (lengths/2) out, 29271 cycles after its last bin
    3456 checks failed, 1728 of them LLR beats
    BENCH FAIL

* The six parts in Verilator, built from the same copy: parts 1 to 5 pass;
  part 6 ends ``1728 checks failed, 1728 of them LLR beats`` and
  ``BENCH FAIL``.
* The IDFT unit bench (``tests/unit/idft``, not run by CI) at ``M`` = 2,304:
  the engine reads and writes words beyond the symbol, all 2,304 samples are
  unknown, and the bench fails; over all 53 lengths, 52 pass and 1 fails.

Not run: the sign-off's checks, which this change does not enter (its bench
runs the twelve runs of ``design.json``, and the sweep is not one of them).

CI
--

``.ci/run`` on a clean clone of commit d567ce3 under an empty ``HOME``,
20:38 to 20:51 UTC: the step ``sizes`` passed the six runs in 6 s, and every
step passed in 760 s.
