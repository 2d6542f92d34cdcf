First synthesis and the choice of LAYERS
========================================

The first synthesis counts the cells of ``fulton_eq`` at ``LAYERS`` = 2 and
``LAYERS`` = 1, so that the value nearer the planned 52,000 cells can be kept.
It ran on the trial RTL of 04:32 UTC, a copy of ``rtl/`` taken before any of
it was committed, with every module of the design present.

Commands
--------

The synthesis script (``tools/synth.tcl``, see ``tools/README.rst``) ran on a
copy of ``rtl/``, ``design.json``, ``constraints/`` and ``tools/``, once with
``LAYERS`` = 2 and once with ``LAYERS`` = 1 as its argument. The script reads the SS libraries of LVT, RVT and SLVT, keeps every register
of the RTL under its name and polarity, and bars ``DFFHQx4``. It runs on four
threads. The timing below was then read with OpenSTA from the netlist of
``LAYERS`` = 2 and the functional SDC at SS, with ideal clocks and no wires.

Results
-------

.. list-table::
   :header-rows: 1

   * - LAYERS
     - Cells
     - Registers
     - Cell area (um2)
     - Macro area (um2)
     - SLVT share
     - Synthesis estimate of the clock
   * - 2
     - 93,971
     - 20,985
     - 14,225.4
     - 22,703.0
     - 12.2%
     - met with 2 ps to spare
   * - 1
     - 85,760
     - 17,793
     - 12,837.9
     - 11,695.5
     - 12.9%
     - missed by 32 ps

The cell counts include the nine (or five) macros. ``LAYERS`` = 1 is nearer
52,000, so the plan's rule alone would keep it. ``LAYERS`` = 2 is kept
instead, for these reasons:

* Both values miss the estimate by far more than they differ. The excess
  comes from the shared IDFT, twiddle generator and demapper, which one
  layer does not shrink.
* The requirements name nine SRAM macros, which only two layers give.
* At one layer the SoC needs twice the instances, each with its own shared
  IDFT and demapper: 16 x 85,760 cells against 8 x 93,971, or 1.37 against
  0.75 million cells for the same eight carriers.

This departs from the plan's sizing rule, and the specification says so.
Both counts lie under
the specification's ceiling of 104,000 cells. Dropping a layer saves only
8,211 cells, because the IDFT engine, the twiddle generator and the demapper
are shared.

The count is well over the plan's estimate for two reasons. The IDFT engine
holds 10,184 of the 20,985 registers, against the 20,000 cells planned for it
in all. Also every register is a ``DFFHQNx1`` followed by an inverter (about
20,000 inverters), since ``DFFHQx4`` is barred and the remaining flops have
only a QN output. The cell area is about twice the 7,500 um2 from which the
outline was first sized, so the floorplan must be sized again from these
figures.

.. list-table:: Registers by unit (LAYERS = 2)
   :header-rows: 1

   * - Unit
     - Registers
   * - ``u_idft``
     - 10,184
   * - bin buffers (``g_layer``)
     - 4,912
   * - ``u_demap``
     - 2,677
   * - ``u_mac``
     - 883
   * - ``u_weights``
     - 734
   * - ``u_symbol_control``
     - 575
   * - ``u_apb_regs``
     - 434
   * - ``u_scale``
     - 382
   * - ``u_ingest``
     - 168

Worst paths at SS
-----------------

OpenSTA found no setup violation in the netlist of ``LAYERS`` = 2 (worst
slack 7.6 ps, 5% derates, ideal clocks, no wire load). These endpoints lie
within 40 ps and will miss once wires and the tree are added:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_idft.u_twiddle.multiply_x_im[14]``
     - ``u_idft.u_twiddle.u_multiply.ii_low[34]``
     - 7.6
   * - ``u_idft.u_twiddle.multiply_x_im[14]``
     - ``u_idft.u_twiddle.u_multiply.ir_high[34]``
     - 14.4
   * - ``llr_ready``
     - ``u_demap.fill[3]``
     - 16.1
   * - ``u_idft.u_twiddle.multiply_x_im[*]``
     - ``u_idft.u_twiddle.u_multiply.ir_low[*]``
     - 23.2
   * - ``llr_ready``
     - ``u_demap.credits[*]``
     - 34.0

The twiddle multiplier decodes its operand through AND gates into a net of
121 loads behind one ``BUFx12`` before the partial products, 28 cells deep.
``llr_ready`` passes a four-stage carry chain before its first register,
although every port is to be registered at its edge. The same netlist of
04:15 UTC missed by 15 ps on the first path.

What was not run
----------------

Hold, the fast corner and the shift mode were not timed here, since the tree
and wires are not built yet. The netlist of ``LAYERS`` = 1 was not timed.
