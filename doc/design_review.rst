Fulton-EQ design review
=======================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second time later by reading the plan and
the requirements. Rows F1 to F3 are RTL changes made after the freeze,
rows G1 to G5 the reading of the 1.2 GHz speed grade plan of release 1.2,
and rows F4 and F5 the port faults mended in release 1.2.1. Each
row gives the failing case, its severity, the fix now
in the specification, and the test or run that covers it. Bench runs are
named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Settings and scale were kept once while two symbols are in flight, so a 27-PRB QPSK symbol starting during a 270-PRB symbol's IDFT corrupted it
     - serious
     - A descriptor per half, captured whole at ``bin_sym`` and completed with bias sums and scale
     - bench ``mixed``
   * - R2
     - Half-word strides for odd ``NPRB`` overwrote finished results, since the macros have no write mask (``M`` = 324: 4 of every 24 outputs lost)
     - serious
     - Each word written once per pass with all 8 samples new, a carry register for finished halves, small sub-transforms computed whole
     - bench ``odd`` (``M`` = 36, 324, 2916), IDFT unit bench over all 53 lengths
   * - R3
     - One twiddle recurrence through a pipelined multiplier could not keep the radix-3 rate, so ``M`` = 3240 took 40,088 cycles
     - serious
     - Four interleaved recurrences stepping by ``W^4``
     - bench ``workload`` (``symbol_cycles`` at ``M`` = 3240), bench ``odd`` (``symbol_cycles_2916``)
   * - R4
     - A core reset alone lost the core's configuration with nothing to resend it
     - serious
     - The core asks for a replay of the master copy after its reset and ignores bins until it has arrived
     - bench ``core_reset``, bench ``apb_reset``
   * - R5
     - Weight beats carried no PRB identity, so after a reset or a late beat every PRB used another PRB's weights
     - serious
     - PRB index, first-PRB flag and symbol tag in the bias beat, checked at every swap
     - bench ``errors`` (late set, extra beat), bench ``core_reset``
   * - R6
     - A synchronous reset did not reach registers behind a closed clock gate, so a stale LLR beat left after a reset during a stall
     - serious
     - ``clock_gate`` ORs the synchronized reset into its enable
     - bench ``core_reset`` (reset during a stall), four-state check
   * - R7
     - A long decoder stall had no overrun rule, so a new symbol overwrote a half still being read
     - serious
     - A ``bin_sym`` that finds no free half is an overrun, and the tolerated stall is specified
     - bench ``stall``
   * - R8
     - Bank channels of 11.7 um held rows too short for taps
     - serious
     - Channels of at least 18 um with a tap in every row placed by the floorplan script, and the banks rearranged
     - tap rule of the early sign-off run in CI, floorplan check script
   * - R9
     - The locked cell count allows 156,000 cells
     - note
     - None. The count is a ceiling, and every synthesis records its count
     - synthesis cell-count record in ``runs/``
   * - R10
     - APB writes outran the four-phase crossing, and seed writes waited for a symbol that never came
     - minor
     - ``apb_ready`` stays low until the previous acknowledge has fallen, and seed writes apply while the core is idle
     - bench ``apb`` (seed table loaded back to back)
   * - R11
     - Shift-mode hold would not be repaired with ``scan_en`` held in the flow
     - minor
     - The flow leaves ``scan_en`` free and the sign-off modes hold it
     - sign-off hold slack in ``shift`` at FF
   * - R12
     - The scale divided by zero at a mean bias of 0 or 1
     - minor
     - The mean is clamped before the divisions and the case is flagged
     - bench ``errors`` (biases all 0 and all full scale)
   * - R13
     - The modes gave only the 5% derates although the fakeram views are typical only
     - minor
     - 10% derate on the fakeram instances in both modes
     - sdc check of the early sign-off run
   * - S1
     - A late weight set for PRB 0 was kept after the error, so every later symbol used the previous symbol's weights, unflagged
     - serious
     - A symbol tag in the bias beat and with ``bin_sym``; sets of a dropped symbol are discarded and the tag is checked at every swap
     - bench ``errors`` (late set, then the next symbol checked)
   * - S2
     - Registers crossing one by one let a symbol capture a new ``NPRB`` with old shifts or modulation
     - serious
     - The configuration crosses whole on a ``CTRL`` commit and replaces the working copy in one cycle
     - bench ``mixed``, bench ``resets`` (resets in each cycle of a commit)
   * - S3
     - Error toggles lost two close events and reported false errors after a one-sided reset
     - serious
     - Error events held as levels with a four-phase handshake that either reset returns to idle
     - bench ``errors`` (close events), bench ``core_reset``, bench ``apb_reset``
   * - S4
     - A surplus bin after the IDFT or output had started released a half still in use
     - serious
     - The ``M``-th bin closes the symbol, and surplus bins are flagged and ignored
     - bench ``errors`` (long symbol)
   * - F1
     - A spacing, count or overrun drop left the dropped symbol's remaining weight sets in the stream, so the next symbol's first swap found the old tag and was dropped with a weight error
     - serious
     - Every drop discards the sets tagged like the dropped symbol up to the next ``bin_sym`` that passes the spacing check, as a weight error did before (``eq_ingest`` names the dropped tags, ``eq_weights`` keeps them as a 16-bit mask)
     - bench ``errors`` (spacing, ``bin_prb`` and overrun drops with the remaining sets queued, each followed by a symbol checked exactly)
   * - F2
     - ``llr_valid`` stayed high from the fall of ``rst_n`` to the next ``clk`` edge, so the decoder could take a beat from a core in reset
     - serious
     - ``llr_valid`` is the registered valid ANDed with the ``rst_n`` pin at the port, as ``apb_ready`` is with ``apb_rst_n``
     - bench ``core_reset`` and every run that resets the core (``llr_valid`` checked just after ``rst_n`` falls)
   * - F3
     - A core reset during a ``CTRL`` commit left the core with that commit's snapshot, because the commit set the core configured again and the replay was skipped
     - serious
     - A configuration launched while the APB side sees the core unconfigured is marked, and an unconfigured core applies only marked transfers, so the replay of the master copy follows. Seed words are acknowledged one cycle after they are applied, so a core reset cannot cut a written word.
     - bench ``resets`` (a reset in each cycle of a commit), reset release bench (48 core resets in a commit with ``ALLOC`` written after it, and 48 in a seed write)
   * - G1
     - The 1.2 GHz configuration would measure power at 1.125 GHz, since both configurations named one design file whose ``clk`` is 0.8888 ns and the make files passed ``+period_ns=0.8888`` to the bench
     - serious
     - The grade has its own design file, ``design_1200.json`` (``clk`` at 0.8333 ns, written by ``scripts/grade_design.py``), the make files take the bench, duty and four-state period from the grade's design file, and the 98 mW goal sits in ``signoff/fulton_eq_1200.toml``
     - the power check of ``signoff/fulton_eq_1200.toml`` on the workload at 1.2 GHz (``runs/signoff.rst``); ``make check-grades`` (fails on a stale design file)
   * - G2
     - Keeping the 1.125 GHz SDC would leave the layout at 888.8 ps, since synthesis, the flow, the reports, the gate-enable timing and the views all read the one functional SDC
     - serious
     - ``constraints/fulton_eq_func.sdc`` is the 833.3 ps file that builds and reports the layout; only ``signoff/fulton_eq.toml`` names ``constraints/fulton_eq_func_1125.sdc`` (888.8 ps); both source one file of port budgets, and the hand-off carries both
     - the sdc and slack checks of both configurations (``runs/signoff.rst``)
   * - G3
     - Nothing would catch an equalizer stage that keeps the latency within 16 cycles, while the weight block is timed to the released 15
     - serious
     - No stage between the bin input register and the samples; the MAC unit bench fails on any latency other than 15
     - ``make check-latency`` and the planted fault ``mac_latency_16`` (a 16-cycle build, which the bench fails)
   * - G4
     - Dropping the skew trim would fail the sign-off's faults check, since without it the register skew had been 49.4 ps and the planted slow SRAM branch could no longer turn the skew check from pass to fail
     - serious
     - The register skew stays within 40 ps at SS in every attempt (the trim stays in the flow), and the scan chains are ordered by clock branch after the tree to win back hold buffers
     - ``make check-clock-skew`` and the faults check with ``slow_sram_clock_branch`` (``runs/speed_grade.rst``)
   * - G5
     - Goals on flow figures could not be judged, and the placed bound of -42 ps was too kind for an RTL that would place near -41 ps; the fallback would leave the 1.2 GHz grade OPEN
     - minor
     - Goals only on sign-off figures (``synth_cells``, ``power_mw``) in each grade's configuration; placed WNS no worse than -10 ps and hold buffers at most 9,812 are targets of the project's reports, listed under project keys if missed; a grade left open ships described as not signed off
     - the goals check of both configurations; ``build/placed`` (``make check-fanout``) and ``make layout-cells`` (``runs/speed_grade.rst``)
   * - F4
     - ``wgt_ready`` stayed high from the fall of ``rst_n`` to the next ``clk`` edge, so the weight source could hand a beat to a core in reset, and the beat was lost
     - serious
     - ``wgt_ready`` is the registered ready ANDed with the ``rst_n`` pin at the port, as ``llr_valid`` is; the one-period bound from ``rst_n`` covers the gate
     - bench ``core_reset`` and ``resets`` (``wgt_ready`` checked just after ``rst_n`` falls)
   * - F5
     - A ``bin_sym`` while the core was disabled dropped nothing, so a weight source that kept streaming through ``CTRL`` = 0 or an APB reset left stale sets queued, and every later symbol failed its weight check until a core reset
     - serious
     - Every ``bin_sym`` of a configured core that starts no symbol drops its tag, and one ignored while disabled ends the discard of older tags when it passes the spacing check
     - bench ``apb_reset`` (weight sets of a disabled symbol after an APB reset and after ``CTRL`` = 0, then symbols after the enable)
