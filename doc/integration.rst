Fulton-EQ integration notes
===========================

``fulton_eq`` is the uplink MMSE equalizer and transform-precoding despreader
of the baseband SoC. It is delivered as one flat hard macro on ASAP7, clocked
at 1.125 GHz or, in the 1.2 GHz speed grade added in release 1.2, at 1.2 GHz, and
the SoC places eight instances of it. Each instance serves
two layers of one 100 MHz carrier from four receive antennas. This guide
gives what you need to place, connect, time and power the macro. The ports,
protocols and registers are specified in the Fulton-EQ interface document.

The power, slack and drop figures of release 1.2.1 come from its release
runs: ``make release`` on a clean checkout of commit 099182d
(``runs/signoff.rst``), whose layout equals the working tree's of commit
12e528f, where the clock and cell figures were measured. Unless another
figure names its run, it comes from the freeze run (``make signoff`` on a
clean checkout of commit eb15532, RTL frozen at 9ddeb45). The outline and
the pins of all releases are the same.

Outline
-------

The macro is an L. Its bounding box is 371.574 x 286.200 um, and its
northeast corner is cut away by a notch of 184.734 x 142.020 um, which is
left for the weight-computation block. The L covers 80,108.6 um2. The
outline polygon, from the lower left corner and in um, is:

.. list-table::
   :header-rows: 1

   * - Corner
     - x
     - y
   * - Southwest
     - 0
     - 0
   * - Northwest
     - 0
     - 286.200
   * - North end of the notch
     - 186.840
     - 286.200
   * - Inner corner of the notch
     - 186.840
     - 144.180
   * - East end of the notch
     - 371.574
     - 144.180
   * - Southeast
     - 371.574
     - 0

The routed DEF carries the L as a polygon die area, and the LEF abstract is
to carry the same outline (see Views), so no blockage is needed in the
notch. The macro draws nothing in the notch on any layer, and you can place
the weight block and route over the notch freely. Inside the L, the
macro's rows start 1.08 um from every edge, including both notch edges, and
the macro's wires and cells take M1 to M7 and its power grid M8 and M9. You
must keep your own cells and wires off the L on M1 to M9, apart from the
connections to the M9 supply pins described below.

Because the outline is not a rectangle, check that your floorplanning tool
reads the polygon from the LEF. A tool that takes only the bounding box
will leave the notch empty.

Macros inside
~~~~~~~~~~~~~

The block contains nine SRAM macros, all in R0 or MY: eight
``fakeram7_256x256`` (33.25 x 84 um) in the southwest corner and under the
notch, and one ``fakeram_256x64`` (16.72 x 42 um) in the bend. The GDS
holds them as references to cells of those names, without their layout, so
you must merge the macro layouts when you stream out the SoC.

Pins
----

Signal pins sit on three edges, grouped by interface. The bins enter on the
west edge above the layer 0 bank, the weights on the notch's vertical edge
facing the weight block, and everything else on the south edge. The table
is generated from the routed DEF of the freeze run by
``scripts/pin_table.py`` (``make reports`` writes it, with the full list of
every pin and its coordinates). Positions are the pins' centres in um from
the lower left corner of the bounding box.

.. Written by scripts/pin_table.py from build/flow/results/asap7/fulton_eq/base/6_final.def (freeze run).

.. list-table::
   :header-rows: 1

   * - Interface
     - Port
     - Bits
     - Direction
     - Edge
     - Layer
     - Position (um)
   * - Bins
     - ``bin_valid``
     - 1
     - input
     - west
     - M4
     - y = 192.060
   * -
     - ``bin_sym``
     - 1
     - input
     - west
     - M4
     - y = 192.780
   * -
     - ``bin_prb``
     - 1
     - input
     - west
     - M4
     - y = 193.452
   * -
     - ``bin_tag``
     - 4
     - input
     - west
     - M4
     - y = 194.124 to 196.140
   * -
     - ``bin_data``
     - 128
     - input
     - west
     - M4
     - y = 196.860 to 283.212
   * - Weights
     - ``wgt_valid``, ``wgt_last``
     - 2
     - input
     - notch, vertical
     - M4
     - x = 186.624, y = 147.180 and 148.236
   * -
     - ``wgt_data``
     - 128
     - input
     - notch, vertical
     - M4
     - x = 186.624, y = 150.300 to 283.212
   * -
     - ``wgt_ready``
     - 1
     - output
     - notch, vertical
     - M4
     - x = 186.624, y = 149.292
   * - Core clock and reset
     - ``clk``
     - 1
     - input
     - south
     - M5
     - x = 142.956
   * -
     - ``rst_n``
     - 1
     - input
     - south
     - M5
     - x = 143.916
   * - LLRs
     - ``llr_valid``
     - 1
     - output
     - south
     - M5
     - x = 146.460
   * -
     - ``llr_layer``, ``llr_last``
     - 2
     - output
     - south
     - M5
     - x = 148.332 and 150.252
   * -
     - ``llr_ready``
     - 1
     - input
     - south
     - M5
     - x = 152.124
   * -
     - ``llr_data``
     - 48
     - output
     - south
     - M5
     - x = 154.044 to 243.468
   * - APB
     - ``apb_clk``, ``apb_rst_n``
     - 2
     - input
     - south
     - M5
     - x = 246.444 and 246.924
   * -
     - ``apb_sel``, ``apb_enable``, ``apb_write``
     - 3
     - input
     - south
     - M5
     - x = 247.404 to 248.364
   * -
     - ``apb_ready``, ``apb_slverr``, ``apb_irq``
     - 3
     - output
     - south
     - M5
     - x = 248.796 to 249.756
   * -
     - ``apb_addr``
     - 12
     - input
     - south
     - M5
     - x = 250.236 to 255.468
   * -
     - ``apb_wdata``
     - 32
     - input
     - south
     - M5
     - x = 255.948 to 270.636
   * -
     - ``apb_rdata``
     - 32
     - output
     - south
     - M5
     - x = 271.116 to 285.804
   * - Scan
     - ``scan_en``
     - 1
     - input
     - south
     - M5
     - x = 288.780
   * -
     - ``scan_in``
     - 17
     - input
     - south
     - M5
     - x = 291.132 to 328.668
   * -
     - ``scan_out``
     - 17
     - output
     - south
     - M5
     - x = 331.020 to 368.556
   * - Supplies
     - ``VDD``, ``VSS``
     - 17 straps each
     - inout
     - over the core
     - M9
     - vertical straps 1.6 um wide, VDD at x = 8.280 to 353.880 and VSS at x = 5.080 to 350.680, pitch 21.6 um

The west and notch pins are M4 shapes on the M4 track grid, and the south
pins M5 shapes. The weight pins stand 0.216 um (two routing pitches) inside
the notch edge, because pins that touched the edge gave router faults in
the block. Bus bits are spread in index order, lowest index at the lowest
coordinate. Every input is registered close to its pin and every output
leaves from a register, so you can drive the buses straight from your
registers within the budgets below. An input whose first cell would stand
more than 10 um inside the block has a buffer at its pin instead (63
inputs), so the pin capacitance in the models is that of one buffer and a
short wire.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use in the macro
   * - M1 to M7
     - Signal routing, the clock trunk on M5 and M6, and the power rails and
       straps of M1, M2, M5, M6 and M7
   * - M8
     - Horizontal power straps, 1.6 um wide at a pitch of 21.6 um
   * - M9
     - Vertical power straps, 1.6 um wide at a pitch of 21.6 um, which are
       the supply pins

No signal of the macro is routed above M7, so you cannot cross the macro
with signals on any layer. The SoC power grid joins the macro on M9. You
connect your top-level grid to the 17 VDD and 17 VSS M9 straps with vias
from your layer above M9, or by running your M9 straps over them at the
same x positions. The nine straps of each net west of x = 186.8 um run the
full height of the L, and the eight to the east end at y = 143.18 um, under
the notch. The IR drop below assumes that every strap is fed along its whole
length, so feed each one.

Clock
-----

The clock enters at ``clk`` on the south edge, below the bend, and a trunk
on M5 and M6 carries it to the root of the tree in the bend. The tree is
built inside the macro, so you deliver an ideal-edged clock to the pin and
balance the eight instances against the insertion delays below. Each figure
is the arrival at the clock pins measured from the ``clk`` or ``apb_clk`` pin
on the routed layout of release 1.2.1, with the flow's extraction, by
``scripts/clock_report.tcl`` (``make check-clock-skew`` and ``make
check-clock-insertion``). The tree does not depend on the grade.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Pins
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Skew (ps)
   * - SS
     - ``clk`` registers
     - 32,447
     - 277.9
     - 313.8
     - 291.5
     - 35.9
   * - SS
     - ``clk`` SRAM clock pins
     - 9
     - 204.2
     - 212.3
     - 207.8
     - 8.1
   * - SS
     - ``apb_clk`` registers
     - 280
     - 109.4
     - 116.3
     - 113.3
     - 6.9
   * - FF
     - ``clk`` registers
     - 32,447
     - 182.4
     - 214.4
     - 195.4
     - 32.0
   * - FF
     - ``clk`` SRAM clock pins
     - 9
     - 136.4
     - 145.8
     - 140.7
     - 9.4
   * - FF
     - ``apb_clk`` registers
     - 280
     - 70.8
     - 76.1
     - 74.4
     - 5.3

The Liberty models carry the insertion delay on the clock pin as clock-tree
arcs at each corner, so a top-level timer that propagates clocks applies it
for you. The SRAM clock pins lead the registers on purpose, by about 84 ps
at SS, to cover the SRAMs' hold need on their inputs. The register skew
meets the plan's 40 ps at SS with 35.9 ps, after a trim on the routed
layout that puts a buffer on each of the earliest leaf clock nets (10 on
this layout). The latest register (a bin buffer's read data register)
arrives 13.8 ps after the plan's 300 ps (see Known limitations). Release
1.2 read 294.9 to 330.9 ps at SS with 36.0 ps of skew. Budget the latest figure, not the target; setup and hold inside
the macro are met on this tree at both corners and both grades.

``apb_clk`` is asynchronous to ``clk``, and every crossing between them is
inside the macro. You need not relate the two clocks at the top.

Speed grades
------------

Release 1.2.1, like release 1.2, is one layout with two speed grades: the specification's
1.125 GHz and a 1.2 GHz grade. The netlist, the GDS, the LEF and the
Liberty models are the same for both; a grade is the clock that you deliver
to ``clk`` and the constraints that you time the macro with. Nothing else
changes between them: the port budgets below are in picoseconds at both
grades, as are the uncertainty and the derates, ``apb_clk`` stays at
200 MHz and scan shift at 100 MHz.

.. list-table::
   :header-rows: 1

   * - 
     - 1.125 GHz grade
     - 1.2 GHz grade
   * - ``clk`` period
     - 888.8 ps
     - 833.3 ps
   * - Functional SDC of the hand-off
     - ``fulton_eq_func_1125_ss.sdc``, ``fulton_eq_func_1125_ff.sdc``
     - ``fulton_eq_func_ss.sdc``, ``fulton_eq_func_ff.sdc``
   * - Sign-off configuration
     - ``signoff/fulton_eq.toml`` (``design.json``)
     - ``signoff/fulton_eq_1200.toml`` (``design_1200.json``)
   * - Stated SRAM power, each 256x256 macro and the seed macro
     - 3.0 and 1.0 mW
     - 3.2 and 1.07 mW (the same energy per access)
   * - Setup and hold slack in the sign-off
     - +79.3 ps (SS) and +9.7 ps (FF)
     - +23.8 ps (SS) and +9.7 ps (FF)
   * - Power on the workload, TT
     - 85.56 mW
     - 90.93 mW
   * - Static IR drop, VDD and VSS
     - 0.85% and 0.74%
     - 0.91% and 0.79%

In release 1.2.1 both grades are signed off, each by its own release run
on the same layout (see the README).

For each grade, set the ``clk`` period at the top to that grade's, read
that grade's functional SDC with the views (or give your timer the same
clock on the ``clk`` pin), and budget that grade's power and drop. At
1.2 GHz each port path outside the macro has 55.5 ps less of the period
than at 1.125 GHz, since the macro's budgets do not shrink with the
period. The 1.2 GHz grade also covers 1.125 GHz: a part that meets 833.3 ps
meets 888.8 ps.

Port budgets
------------

The constraints have two modes, ``func`` and ``shift``. A budget is the
external delay that the macro allows outside itself, counted from the mean
clock arrival at the port registers. Your top-level path from your register
to the pin (or from the pin to your register) must fit within it. Inputs
are timed with a ``BUFx2_ASAP7_75t_L`` drive and outputs with a load of
10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (1.125 or 1.2 GHz, ``apb_clk`` 200 MHz)
     - ``shift`` (both clocks 100 MHz)
   * - ``bin_*`` inputs
     - ``clk``
     - 445 ps
     - 2.5 ns
   * - ``wgt_valid``, ``wgt_last``, ``wgt_data``
     - ``clk``
     - 340 ps
     - 2.5 ns
   * - ``wgt_ready``
     - ``clk``
     - 340 ps
     - 2.5 ns
   * - ``llr_ready``
     - ``clk``
     - 400 ps
     - 2.5 ns
   * - ``llr_valid``, ``llr_layer``, ``llr_last``, ``llr_data``
     - ``clk``
     - 400 ps
     - 2.5 ns
   * - APB inputs
     - ``apb_clk``
     - 2.0 ns
     - 2.5 ns
   * - APB outputs
     - ``apb_clk``
     - 2.0 ns
     - 2.5 ns
   * - ``scan_en``, ``scan_in[15:0]``
     - ``clk``
     - 340 ps
     - 2.5 ns
   * - ``scan_out[15:0]``
     - ``clk``
     - 400 ps
     - 2.5 ns
   * - ``scan_in[16]``, ``scan_out[16]``, ``scan_en``
     - ``apb_clk``
     - 340 ps in, 400 ps out
     - 2.5 ns

The resets have no port budget, and no clock launches them. Every path from
``rst_n`` (to its synchronizer, and through the masks of ``llr_valid`` and
``wgt_ready``) is
held to one ``clk`` period (888.8 ps at 1.125 GHz, 833.3 ps at 1.2 GHz) and every path from ``apb_rst_n`` to
one ``apb_clk`` period (5 ns), without regard to clock latency, and none is
checked for hold. The release is synchronized inside the macro, so only this
path delay matters at the top. The masks carry only the assertion of
``rst_n``: at the release ``llr_valid`` and ``wgt_ready`` are already low, and
they stay low until a symbol accepted after the release and until the
configuration has been replayed (see Resets and start-up), so their release
needs no hold check, and the assertion reaches both ports asynchronously, as
the interface document states.

Both modes use 27 ps of setup and 8 ps of hold uncertainty, derates of 5% on
cells and nets, and 10% on the SRAM macros. ``func`` holds ``scan_en`` at 0
and ``shift`` holds it at 1. In the freeze run the worst setup slack over
every mode and corner was +18.9 ps (``func`` at SS) and the worst hold slack
+1.7 ps (FF).

Resets and start-up
-------------------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a synchronizer inside the macro. You can assert them in any
order and release them independently.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - 4 cycles of ``clk``, with ``clk`` running
   * - ``apb_rst_n``
     - ``apb_clk``
     - 4 cycles of ``apb_clk``, with ``apb_clk`` running

A core reset alone returns the core to idle and discards symbols in
flight. The APB registers keep their values and are replayed to the core,
and bins are then ignored up to the next ``bin_sym``. An APB reset alone
returns the registers to their defaults, which disables the core after the
symbols in flight. The seed table survives both resets but is undefined at
power-up. The start-up sequence is:

#. Run both clocks and release both resets.
#. Write the 256 seed words through the seed window.
#. Write ``ALLOC``, ``SHIFT``, ``LAYER0``, ``LAYER1`` and ``IRQ_EN``.
#. Write ``CTRL`` = 1.
#. Start the weight stream, then the bins.

The interface document (Resets, Start-up sequence) gives the full outcome of
each reset and the register fields.

Latency and throughput
----------------------

The weight block must time each PRB's weights against the equalizer
latency, which is 15 cycles of ``clk`` from a bin in the input register to
both layers' samples registered (limit 16). The block accepts a subcarrier
every 8 cycles without back-pressure, and it finishes a 270-PRB symbol
(M = 3240) 23,916 cycles after its last bin at full load, within the
40,000-cycle symbol period. The latency comes from the MAC unit bench
(``make check-latency``) and the symbol time from the testbench run
``workload``, both on the frozen RTL. The synthesized netlist is proved
equal to the RTL and the routed netlist to the synthesized one, so the cycle
counts hold for the macro. ``make reports`` writes the latency report with
the symbol time at every length that the testbench runs.

Scan
----

The macro has 17 scan chains, stitched by placement order. Chains 0 to 15
are on ``clk`` and chain 16 on ``apb_clk``. Every flop is a scan flop except
the reset synchronizers, and the clock gates are enabled by ``scan_en``
during shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
   * - 0 to 15
     - ``clk``
     - 2,009 (ten chains) or 2,010 (six chains)
   * - 16
     - ``apb_clk``
     - 278

Shift runs both clocks at 100 MHz with ``scan_en`` held at 1, so a full load
takes 2,010 cycles (20.1 us). The scan shift simulation flushed all 17
chains of the routed netlist in the freeze run (``make scan-sim``). The
freeze run left 7,078 ps of setup slack in shift at SS. No test patterns or
fault coverage have been produced.

Power and IR drop
-----------------

On the ``workload`` run (three back-to-back 270-PRB symbols: 126.8 us at
1.125 GHz, 118.9 us at 1.2 GHz), the sign-off power check of each grade on
the release 1.2.1 layout gave the figures below per instance at TT, split by
``make power-split`` (release 1.2: 87.26 and 92.72 mW). The parts do not overlap and add up to the total. A
register's clock-pin power is in the registers row, and the SRAM row holds
both the macros' Liberty power and the stated power of each 256x256 macro
and of the seed macro (3.0 and 1.0 mW at 1.125 GHz, 3.2 and 1.07 mW at
1.2 GHz).

.. list-table::
   :header-rows: 1

   * - Part
     - 1.125 GHz (mW)
     - 1.2 GHz (mW)
   * - Clock tree and clock gates
     - 8.07
     - 8.57
   * - Registers
     - 17.01
     - 18.04
   * - Combinational logic
     - 6.73
     - 7.12
   * - SRAM macros
     - 53.75
     - 57.21
   * - Total
     - 85.56
     - 90.93

The activity comes from a simulation without cell delays, so glitch power is
left out. Static IR drop, with ideal supplies at every M9 strap and the
macros taken at their stated power, was 6.35 mV (0.91%) on VDD and
5.51 mV (0.79%) on VSS at 1.2 GHz, and 5.96 mV (0.85%) on VDD and 5.18 mV
(0.74%) on VSS at 1.125 GHz, in the release 1.2.1 runs, against a limit of 3% per rail.
That limit covers the macro alone. Your top-level drop to the M9 straps adds
to it, so the SoC grid must hold its own share of the supply budget.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the
routed database of the same checkout, and ``make check-views`` checks them
against the layout. The LEF and the four Liberty models of release 1.0 are
also committed in ``views/``, and the sign-off holds them equal to the ones
that the layout gives.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - LEF abstract
     - ``fulton_eq.lef``: the L as two OVERLAP rectangles inside a
       371.574 x 286.200 um SIZE, every signal pin on its edge and layer,
       ``VDD`` and ``VSS`` on M9, M1 to M7 obstructed over the L and the M8
       straps drawn
   * - Liberty timing models
     - ``fulton_eq_func_ss.lib``, ``fulton_eq_func_ff.lib`` (functional mode)
       and ``fulton_eq_shift_ss.lib``, ``fulton_eq_shift_ff.lib`` (scan shift)
   * - Netlists
     - ``fulton_eq.v`` without supplies, ``fulton_eq_supplies.v`` with
       ``VDD`` and ``VSS`` connected
   * - SPEF
     - ``fulton_eq_ss.spef``, ``fulton_eq_tt.spef``, ``fulton_eq_ff.spef``
       (one extraction: the kit has one set of RC rules)
   * - SDC
     - ``fulton_eq_func_ss.sdc`` and the other three, the constraints of each
       mode as the sign-off reads them
   * - GDS
     - ``fulton_eq.gds``, in which the nine SRAM macros are references to
       empty cells: the fakeram macros have no layout, so you must merge
       their layout at the top

Note the following when you use them:

* Time the models with propagated clocks. The clock pin carries the
  insertion delay as clock-tree arcs; with ideal clocks the port timing is
  off by 200 to 350 ps.
* The models hold the delays without the derates. Derate them as you
  derate your own cells (5% on cells and nets in these constraints), as the
  views check does. Releases up to 1.2 said the opposite: a top timed by
  that advice read the macro's arcs 5% short.
* Each model was written in a session of its own corner, so the FF model
  holds the fast clock-to-output times.
* Shift-mode timing at the scan ports is given by the shift models. The
  functional models keep the ``scan_in`` setup arcs, although ``scan_en`` is
  held at 0 in that mode.
* The technology LEF of the kit has no OVERLAP layer defined. Your tool
  needs a technology file that defines it, or it will drop the outline and
  see only the bounding box.
* The check compares the models, timed in a one-instance wrapper with the
  port budgets, with flat timing of the routed layout. A model may read at
  most 6 ps more slack than the flat layout, which stays under the 8 ps hold
  uncertainty, and at most 30 ps less, which only costs margin. These bounds
  were set after the first comparison on the freeze layout, where the model
  read 5.3 ps more to 22.1 ps less, so they are fitted to that data rather
  than derived. The reset ports are not compared, nor are the paths from
  them through the masks of ``llr_valid``, ``wgt_ready`` and ``apb_ready``:
  their one-period bound has no counterpart in a model. A model lumps the
  wire between a pin and its first cell into the pin capacitance, which your driver then sees
  without the wire's resistance. On the layout of commit c7ff93e that read
  up to 7.0 ps more input hold slack at SS, for first cells 89 to 96 um from
  their pins, and the input buffers at the pins removed it. The wrapper
  applies the derates and takes each reference register's clock arrival as
  flat timing does, the latest for a maximum delay and the earliest for a
  minimum one. On the release 1.2.1 layout the model then reads 7.4 ps less
  to 0.2 ps more than flat timing at SS, and 3.2 ps less to 0.1 ps more at
  FF.

The tools that write each view and their versions are listed in the Tools
document (Versions, Steps).

Estimates
---------

The SRAM macros have typical-only Liberty views and no layout. Every figure
that rests on them is an estimate: timing of every path to or from an SRAM
(derated by 10% to cover this), the SRAM clock insertion, the 53.8 mW
(1.125 GHz) and 57.2 mW (1.2 GHz) of macro power, and the IR drop, which takes the macro powers assumed above.
The same RC rules serve the slow and fast corners.

Changes in release 1.2.1
------------------------

Release 1.2.1 has the ports, the pins, the outline, the macro placement and
the LEF of release 1.2, so the SoC's slot stays. These changed:

* ``wgt_ready`` is masked with the ``rst_n`` pin after its register, like
  ``llr_valid``, so it falls with ``rst_n`` without a clock edge (interface
  document, Where cases meet).
* A ``bin_sym`` that arrives while the core is configured but disabled
  drops its tag, so the weight sets sent for the ignored symbol are
  discarded, and a weight source may keep streaming through ``CTRL`` = 0 or
  an APB reset (interface document, Weight sets of a dropped symbol).
* In the IDFT butterfly, the two multiplies by the twiddle constant's high
  part are split over two copies of their value operand, as the low-by-low
  multiply already was, so that the register fanout stays within 24. The
  arithmetic is the same bit for bit, 136 registers are added, and
  synthesis gives 109,617 cells (release 1.2: 109,010).
* The layout is a new run of the same flow: hold buffers 4,671 (release 1.2:
  5,605), 125,263 cells after layout (125,775), and the clock and power
  figures above.

The record of the faults and of the layout runs is
``runs/port_faults.rst``.

Changes in release 1.2
----------------------

Release 1.2 has the function, the ports, the pins, the outline and the
macro placement of release 1.1, and its LEF equals release 1.1's, so the
SoC's slot stays. These changed:

* The layout is built and timed for 1.2 GHz (833.3 ps), and both grades
  sign off the same layout (see Speed grades). The hand-off carries the
  functional SDC of each grade; the Liberty models serve both.
* In the IDFT butterfly, the low-by-low multiply of each of the eight
  multiplier lanes is split over two copies of its value operand, so that
  the register fanout stays within 24 when synthesized for the shorter
  clock. The arithmetic is the same bit for bit, 64 registers are added,
  and synthesis gives 109,010 cells (release 1.1: 107,780).
* The scan chains keep their number, lengths, ports and end flops' places,
  but their order between the ends changes: after the clock tree, the flops
  of each chain that share a leaf clock net follow each other, which cuts
  the hold buffers on the shift paths. Scan patterns must be made for the
  new order; the chain list (``scan_chains.rpt`` of the flow's reports)
  gives each chain's first and last flop.
* The hold buffers fall from 9,812 to 5,605, and the cells after layout
  from 127,834 to 125,775.
* The clock figures change with the layout (see Clock); the equalizer
  latency stays exactly 15 cycles, and the symbol time in cycles is
  release 1.1's.

The record of the grade's baseline and of each attempt is
``runs/speed_grade.rst``.

Changes in release 1.1
----------------------

Release 1.1 has the function, the ports, the pins, the outline and the
macro placement of release 1.0, and every register keeps its name. Its
LEF equals release 1.0's in outline and pins, so the SoC's slot stays.
These changed:

* Synthesis turns every enable of 16 bits or more into a clock gate (497
  gates of 8 to 16 registers), in place of a hold multiplexer and an
  inverter on each bit.
* Registers that copy another register in the RTL's delay chains and
  double buffers hold the complement on every second stage, so the QN-only
  scan flops load one another without an inverter. 84 register copies
  were added to keep the register fanout at 24. Nothing changes at the
  ports. Synthesis gives 107,780 cells (release 1.0: 123,412).
* The IDFT butterfly and the demapper's fold and lane stages clock only
  while a sample is on its way through them, behind two new clock gates.
  Their outputs are read only with their valid flags, so nothing changes
  at the ports.
* The bin buffers hold their SRAM write words inverted, which saves 2,048
  inverters, since the scan flops have only a QN output.
* The layout bounds ``scan_en`` by its shift budget rather than at speed,
  which let the placement repair close: the placed design meets +14.6 ps
  against the -45 ps goal, and the later setup repairs add fewer cells.
  The hold repair adds more (9,812 hold buffers against 5,571), most of
  them on scan shift paths between registers on different gate branches
  and, 1,780 of them, after the skew trim below.
* The outline is fixed at release 1.0's, so the utilization falls as cells
  go.
* The clock tree is later: 295.7 to 331.5 ps at SS with 35.8 ps of
  register skew (272.9 to 307.2 ps and 34.3 ps in release 1.0). The tree
  that the wider gating gave spread to 49.4 ps once routed; a trim after
  detailed routing buffers the 131 earliest leaf clock nets, and the
  routed repair then adds 1,780 hold buffers for the later clocks.

Power, cells, clock insertion and skew are given in the sections above.
The record of each change and of the attempts that were not kept is
``runs/area_power.rst``.

Known limitations and pending items
-----------------------------------

* Clock insertion at SS reaches 313.8 ps at the latest register against the
  plan's 300 ps (330.9 ps in release 1.2, 331.5 ps in release 1.1). The
  register skew meets the plan's 40 ps with 35.9 ps, by the trim on the
  routed layout; the SRAM clock pins are within 8.1 ps of each other. The
  attempts on the tree are recorded in ``runs/clock_tree.rst`` and
  ``runs/speed_grade.rst``.
* Datapath register fanout meets the limit of 24 sinks with no sink to
  spare: the largest datapath register drives 24
  (``runs/fanout_report.rst``). A netlist built from changed RTL or for
  another clock can change the multiplier structure, as release 1.2.1's
  first layout did (25 sinks) before the high-part multiplies were split.
* The routed netlist is proved equal to the synthesized netlist, which is
  proved equal to the RTL. A direct proof of the routed netlist against the
  RTL gave no answer in 1,500 s.
* Equivalence is shown with ``scan_en`` at 0, and the scan outputs are not
  compared.
* The sign-off's DRC deck runs on a sample of the die's windows, and markers
  in rules that stock blocks also break are not judged. ASAP7 has no LVS
  deck, so the connectivity is traced to the cell pins and no device is
  extracted. The kit has no antenna rules.
* The crossing check covers structure only. Gray coding, pulse widths and
  data stability rest on the testbench, and the ``shift`` mode was not
  searched.
* Mutants 24, 28 and 92 of the draw are not visible at the
  ports, by reading of the RTL, and mutant 110 shows only as a few cycles
  of latency within the bound (``tb/README.rst``).
* A short symbol whose later weight sets are still queued costs the next
  symbol too (interface document, Errors). Any other drop costs only the
  dropped symbol.
* The macro has 109,617 cells after synthesis against a planned estimate
  of 52,000, with ``LAYERS`` = 2.
* No scan patterns or fault coverage exist yet.
