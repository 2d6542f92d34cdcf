Reference model
===============

The reference model is a bit-exact description of the arithmetic of
``fulton_eq`` in Python with NumPy. It follows the sections "Equalizer
arithmetic", "IDFT", "Twiddle generator", "Seed table", "Scale", "Demapper"
and "LLR stream" of the Fulton-EQ interface, one function per step, and is
meant to be read next to the RTL. It uses integer arithmetic only. Every
intermediate value fits in 64 bits (the widest is the demapper product
``G t`` at about 45 bits), so NumPy ``int64`` arrays are used throughout.

The model also writes the seed table and the test cases that the top-level
testbench reads. Both are generated files and are committed with their
generator.

Running the model
-----------------

You need Python 3.11 and NumPy. The scripts pin NumPy to one thread. Run
them from the repository root.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``python3 model/fulton_model.py seeds OUT.hex``
     - Writes the 256 seed words, one line of 16 hex digits each
   * - ``python3 model/fulton_model.py passes``
     - Prints the pass list (radix and sub-length ``L``) and the default
       shifts with their ``SHIFT`` value for every allocation
   * - ``python3 model/fulton_model.py sqnr``
     - Prints the IDFT SQNR against floating point for each of the 53
       allocations, then the worst
   * - ``python3 model/fulton_model.py twiddle``
     - Prints the largest twiddle error of every sub-length and radix, then
       the worst
   * - ``python3 model/fulton_model.py selftest``
     - Runs the model's own checks, prints one PASS or FAIL line per check
       and exits with 1 on any failure
   * - ``python3 model/make_cases.py``
     - Writes ``tests/cases/`` from fixed seeds, reads every case back
       against the model and prints the signal levels reached
   * - ``python3 model/make_sizes.py``
     - Writes ``tests/sizes/``, the cases of every allowed ``NPRB`` that
       ``tests/cases`` does not reach, in six part folders from fixed seeds;
       reads each back, holds it to the bench's array sizes and to at most
       half of a layer's LLRs at 0 or at the clamps, and prints the levels

Each command takes about a second. The test cases and their file format
are described in the generated "Test cases" page beside them, and the
sweep's cases in the generated "Allocation sweep" page.

Model functions
---------------

.. list-table::
   :header-rows: 1

   * - Function
     - Step
   * - ``mac_lane``, ``bias_sum``
     - Complex sum over the four antennas, round by 15 bits and sat16, and
       the exact bias sum
   * - ``pass_radices``, ``pass_list``
     - Radix 5 passes, then radix 3, then radix 4, then one radix 2, with
       ``L`` and ``S`` of each pass
   * - ``butterfly_constant``
     - ``C_r(e)`` to 17 fractional bits
   * - ``seed_table``
     - ``W^1`` to ``W^4`` for each of the 63 sub-lengths, words 252 to 255
       zero
   * - ``rotation_sequence``, ``twiddles``
     - ``b_j`` from four interleaved recurrences, ``p_2`` to ``p_4`` and
       ``R_8`` to Q2.16
   * - ``idft_pass``
     - Butterfly, round to 2 fractional bits, twiddle multiply, shift with
       rounding and sat16, stored in place
   * - ``idft_buffer``, ``digit_reversed_position``, ``idft``
     - All passes in buffer order, the position of ``X[k]`` in the buffer,
       and the output in natural order
   * - ``scale``
     - Mean bias with its clamps and error bit, ``G`` and ``A``
   * - ``demap``, ``pack_llrs``
     - LLR recursion, rounding and sat6 in stream order, and packing eight
       to a 48-bit beat
   * - ``process_symbol``
     - One symbol from bin words to LLR beats, for both layers

Two rules of the control path are also written down, since the testbench
needs them to predict which symbols come out:

.. list-table::
   :header-rows: 1

   * - Function
     - Rule
   * - ``WeightSets``
     - The next weight set and the tags being discarded after dropped
       symbols, event by event (drop, ``bin_sym``, completed set, swap)
   * - ``core_applies``
     - Whether the core applies a configuration transfer after a core
       reset, from whether the core is configured and whether the transfer
       was launched while the APB side saw it unconfigured

The sub-length list that the model derives from the pass order is the same
as the list under "Seed table" in the interface, and the butterfly constants
are the same as its table. The self-test checks both.

Default shift rule
------------------

The ``SHIFT`` register is free, so the model offers one rule, used by the
``sqnr`` command and by the test cases. A pass of radix ``r`` raises the RMS
of noise-like data by ``sqrt(r)``. The rule tracks the excess of the signal
level over a target in log2 units, adds ``0.5 log2 r`` for each pass, and
shifts that pass by the rounded excess, held to 0 to 3. When the input is at
the target level, the cumulative shift follows the rounded cumulative growth,
so every intermediate result stays within a factor of ``sqrt(2)`` of the
input level. For NPRB 270 this gives shifts 1, 1, 1, 1, 0, 1, 1 (``SHIFT`` =
0x1455). The test cases start the rule from the equalized level of the
stronger layer, so that its output reaches 0.2 of full scale.

IDFT accuracy
-------------

The ``sqnr`` command feeds each allocation with random QPSK at 2896 per
part (-18 dBFS complex RMS) and the default shifts, and compares the
natural-order output with ``X[k] = sum x[n] exp(+2 pi i n k / M) /
2^(sum of shifts)`` computed in floating point. No allocation saturates
(the largest output part is at -5.5 dBFS). The median SQNR is 71.4 dB,
and every allocation is above 68 dB.

.. list-table:: Lowest SQNR (``python3 model/fulton_model.py sqnr``)
   :header-rows: 1

   * - NPRB
     - M
     - Shifts
     - SQNR (dB)
   * - 192
     - 2304
     - 1 1 1 1 1 1
     - 68.12
   * - 180
     - 2160
     - 1 1 1 1 1 1
     - 68.27
   * - 48
     - 576
     - 1 1 1 1 1
     - 69.18
   * - 240
     - 2880
     - 1 1 1 1 1 1
     - 69.30
   * - 270
     - 3240
     - 1 1 1 1 0 1 1
     - 69.37

The IDFT SQNR bound of the specification is 68 dB, at this input level and
with the default shifts. The self-test holds every allocation to it. The
lowest figures come from allocations whose rounded shifts leave the output
about 0.4 octave below the input level (NPRB 192 has a growth of 5.58 octaves
against 6 shifts), so the rounding noise of the last passes weighs more. The
allocations of NPRB 1 to 5 reach 72.8 to 110.7 dB because they have fewer
passes.

The twiddle error grows with the number of recurrence steps in a pass
(``S / 4``). It is about 0.6 LSB of Q2.16 at 16 steps, 1.06 LSB at 108 steps
and, as the worst that the ``twiddle`` command gives, 1.57 LSB at ``L`` = 3072
in its radix 3 pass (256 steps). This is about -92 dB relative to a unit
twiddle, well below the IDFT rounding noise. The self-test bounds the error
at 2 LSB.

Self-test
---------

The self-test checks the following:

* the 53 allocation lengths, the sub-length list and the butterfly constants
  against the interface
* the MAC lane against complex floating point (within 0.75 LSB) and its
  saturation
* the natural-order IDFT of every allocation against NumPy, with the SQNR
  bound, which also tests the digit-reversed order of every allocation
* an impulse at ``n = 1`` for five allocations, which shows the sign of the
  exponent and the order
* the vectorized passes against a step-by-step loop written from the
  interface, bit for bit, at NPRB 1, 3, 5, 10, 27 and 45 with full-scale
  input that saturates, and with shifts of 0 to 3
* the twiddle error bound
* the scale against hand-computed values at and beyond both clamps
* hard decisions of noise-free points of every modulation against the NR
  Gray mapping, and the lane order of a packed beat

Every check was seen to fail on at least one known fault. You can inject a
fault by naming it after ``selftest``. Each of them makes the command exit
with 1.

.. list-table:: Faults (``python3 model/fulton_model.py selftest FAULT``)
   :header-rows: 1

   * - Fault
     - Injected error
     - Failing checks
   * - ``truncate``
     - Every rounding truncates
     - 53, among them the step-by-step loop, the MAC lane and the SQNR of
       most allocations
   * - ``no-saturation``
     - sat16 and sat6 pass values through
     - 6, the MAC saturation and the step-by-step loop at shifts of 0 and 1
   * - ``allocation-limit``
     - Allocations up to NPRB 540
     - 5, the allocation count, the sub-length list, the pass count, the
       seed table size and the twiddle error (2.91 LSB at ``L`` = 6480)
   * - ``constant-scale``
     - Butterfly constants at half scale
     - 63, every constant table, every SQNR and every impulse response
   * - ``seed-order``
     - ``W^4`` to ``W^1`` stored in reverse order
     - 61, the seed word of ``L`` = 3240, the twiddle error, every SQNR and
       every impulse response
   * - ``no-clamp``
     - Mean bias not clamped
     - 1, the scale
   * - ``lane-order``
     - Lanes packed in reverse order
     - 1, the packed beat
   * - ``swap-passes``
     - The first two passes run in the wrong order
     - 20, the SQNR of the allocations affected, one impulse response and
       the step-by-step loop at NPRB 45
   * - ``digit-order``
     - Output order weighted from the last pass instead of the first
     - 59, the SQNR of every allocation and every impulse response
   * - ``llr-order``
     - LLRs of the Q axis placed before those of the I axis
     - 4, the Gray decisions of every modulation

The read-back check of ``make_cases.py`` was seen to fail once when one bit
of an LLR beat was flipped in a copy of the ``small`` case.

Test-case levels
----------------

The test cases use weights and noise from a random four-antenna, two-layer
channel, so the levels depend on the case. Antenna samples are at 0.18 of
full scale (complex RMS) and no bin saturates. Because the weights are held
to Q1.15, a layer at a lower SNR needs larger weights and so reaches a lower
equalized level. In each symbol the stronger layer peaks at 0.26 to 0.58 of
full scale after the equalizer and at 0.17 to 0.33 after the IDFT. The SQNR
of each layer's IDFT against floating point on the same equalized samples is
between 64 and 82 dB.

.. list-table:: Saturated LLRs (``python3 model/make_cases.py``)
   :header-rows: 1

   * - Case
     - Symbols
     - Saturated LLRs
   * - ``workload``
     - 3
     - 1.8 %
   * - ``mixed``
     - 4
     - 4.0 %
   * - ``odd``
     - 3
     - 12.9 %
   * - ``small``
     - 4
     - 7.3 %
   * - ``bias``
     - 4
     - 58.5 %

The ``bias`` case saturates by design, because a mean bias clamped to 32766
makes ``G`` about a hundred times larger than in the other cases.

Limitations
-----------

The LLR scale grows with the square of the output level, since both ``D``
and ``t_i`` scale with it. At the levels above, the LLRs of a weaker layer
are small (in the ``workload`` case up to a quarter of the LLRs of one layer
are 0), and an accurate LLR needs the output near 0.2 of full scale.

At a high SINR the mean bias is close to 1, so ``V`` is small (``U`` reaches
32762 in the test cases, which gives ``V`` = 6) and ``G`` can only move in
steps of several percent.

The clamp of a mean bias at 0 to 1 changes ``G`` and ``A`` by at most one
LSB, so the LLRs hardly show it. Only the layer's bias error bit does.

The model has not yet been compared with the RTL. The test cases have been
read back against the model only.
