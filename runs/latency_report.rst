.. Written by scripts/latency_report.py (make reports). Do not edit.

Latency and symbol time
=======================

Cycles are of ``clk``: 833.3 ps at the 1.2 GHz grade and 888.8 ps at the 1.125 GHz grade,
whose bench runs differ only in that period. The figures come from simulations of the RTL.
Sources: commit 12e528f.
The synthesized netlist is proved equal to the RTL, and the routed netlist
to the synthesized one, so every cycle count holds for the routed block.

Equalizer latency
-----------------

From the bin in the input register (cycle 0) to both layers' samples
registered, measured on every subcarrier of the MAC unit bench
(``make check-latency``, log ``build/reports/mac_unit.log``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Equalizer latency
     - 16 cycles, exactly 15 as released
     - 15 to 15 cycles
     - MAC unit bench, PASS

Symbol time
-----------

From the last bin of a symbol to its last LLR beat, in the testbench runs
whose decoder is always ready (workload, mixed, odd, lengths, twiddle; logs in
``build/sim/``). A symbol that arrives while the one before it is still in
the IDFT or the demapper waits for it, so the shortest figure of a length is
nearest its own time and the longest includes that wait. M = 3240 is the
full-load figure of the workload run, three back-to-back 270-PRB symbols.

.. list-table::
   :header-rows: 1

   * - M
     - Symbols
     - Shortest (cycles)
     - Longest (cycles)
     - Runs
   * - 3240
     - 6
     - 23,916
     - 23,916
     - mixed, workload
   * - 2916
     - 1
     - 20,272
     - 20,272
     - odd
   * - 1200
     - 1
     - 6,948
     - 6,948
     - mixed
   * - 972
     - 1
     - 6,277
     - 6,277
     - twiddle
   * - 960
     - 1
     - 5,826
     - 5,826
     - lengths
   * - 864
     - 1
     - 6,089
     - 6,089
     - lengths
   * - 768
     - 1
     - 4,892
     - 4,892
     - lengths
   * - 720
     - 1
     - 4,344
     - 4,344
     - lengths
   * - 600
     - 1
     - 3,654
     - 3,654
     - lengths
   * - 540
     - 2
     - 3,228
     - 3,228
     - lengths, twiddle
   * - 480
     - 1
     - 3,094
     - 3,094
     - lengths
   * - 432
     - 1
     - 2,756
     - 2,756
     - lengths
   * - 384
     - 1
     - 4,137
     - 4,137
     - lengths
   * - 360
     - 1
     - 2,340
     - 2,340
     - lengths
   * - 324
     - 4
     - 2,046
     - 21,816
     - mixed, odd, twiddle
   * - 300
     - 1
     - 1,657
     - 1,657
     - lengths
   * - 288
     - 1
     - 1,998
     - 1,998
     - lengths
   * - 192
     - 1
     - 4,965
     - 4,965
     - twiddle
   * - 180
     - 1
     - 1,115
     - 1,115
     - lengths
   * - 108
     - 1
     - 771
     - 771
     - mixed
   * - 60
     - 2
     - 468
     - 468
     - mixed, twiddle
   * - 36
     - 1
     - 364
     - 364
     - odd
   * - 24
     - 1
     - 492
     - 492
     - mixed
   * - 12
     - 3
     - 411
     - 2,030
     - mixed

The limit is 40,000 cycles, one symbol period. The testbench prints FIGURE lines for two of these lengths: ``symbol_cycles`` 23,916 (run workload), ``symbol_cycles_2916`` 20,272 (run odd). The others are read from its notes of each symbol's output, with M from
the case files in ``tests/cases/``.
