Placement runs
==============

The trial netlist was placed on the designed floorplan four times while the
RTL was pipelined. Each run is synthesis, the floorplan, global placement
with the scan chains stitched, and detailed placement with the flow's setup
repair (``make place``).

First placement
---------------

The netlist of 04:37 UTC (101,074 cells) gave the first outline, 351.27 x
270.00 um with a 175.66 x 135.00 um notch, at 54.04% utilization. Before
repair, 17,095 of the failing endpoints started at ``scan_en``, whose 340 ps
input budget in the functional constraints fans out to about 23,000 scan
enable pins. The repair buffered that tree until it met. What remained was
logic depth, not placement: paths of about 20 gates with small wire loads.

::

  u_demap.gain_low[66] -> u_demap.g_lane[5].u_llr.product_low[25]   -119.9 ps
  u_scale.mean[*]      -> u_scale.unit_product[*]                     -116.5 ps
  u_idft.u_butterfly.minus_* -> u_idft.u_butterfly.u_minus.*           -95.5 ps

612 datapath registers drove more than 24 sinks, with the twiddle
generator's ``full_rate`` at 279 and the butterfly's ``shift_pipe`` at 267.
Synthesis gives a multiplier operand about 2.5 loads for each bit of the
other operand, so every operand needed copies, not only the controls.

Pipelining and tiling
---------------------

Three rounds of RTL changes split the twiddle, butterfly, scale and LLR
products into tiles with their own operand copies, copied the pass controls
per slice and moved the scale unit's rounding into its divide.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Registers over 24 sinks
     - Cells
   * - netlist of 04:37 UTC
     - -121.4
     - -21.7
     - 545
     - 612
     - 101,074
   * - commit e11b4ed
     - -49.6
     - -3.4
     - about 200
     - 178
     - 119,662
   * - RTL of 06:25 UTC (bebd862)
     - -16.1
     - -0.20
     - 18
     - 18
     - 121,500

The last run meets the placement target of -45 ps. Its worst path is the
butterfly's 10 x 9 constant multiply::

  u_idft.u_butterfly.product_2[0][0][0][17]   -16.1 ps
  u_idft.u_butterfly.u_minus.first[*]          -9 to -13 ps (16 endpoints)
  u_mac.slice_product                          1 endpoint

The floorplan check passed all eleven items on this placement (outline
367.74 x 282.96 um, notch 183.87 x 141.48 um, 53.98% utilization, 17 chains
of 278 and 1,959 to 1,960 flops), and SLVT was 11.87% of 140,803 cells.

The fanout check still fails on 18 bits: the twiddle generator's
``u_square.second`` (10 bits, up to 34 sinks) and ``u_multiply.second`` (4
bits, up to 27), whose recurrence loop cannot take another stage, and four
IDFT control copies at 25 to 35 sinks. They stand in ``signoff/pending``.

Clock-tree trial
----------------

On the netlist of 04:37 UTC, the clock-tree hooks (trunk from the south edge
to the bend, SRAM clock pins hung on the register tree afterwards) gave
354 ps of insertion and 31.8 ps of skew at SS against targets of 300 and 40,
and 12,458 hold buffers, nearly all on the SRAM write-data and address pins.
The SRAMs of the layer 1 bank's east pair were clocked at about 400 ps,
because the registers in their channel are all behind clock gates. Not
routed.

Placement repair at a higher area price
---------------------------------------

On the netlist of the release, the setup repair at placement stops early:
its log says that the target was taken to be out of reach, and that one
percent of the period was priced at 1.2% of area while the core had room
for 28% more cells. The flow log's worst slack after the repair is
-227.6 ps, against the project's target of -45 ps at placement. The tree,
global-route and routed-timing repairs close it later.

One trial raised the repair's price of period against area to 20% and let it
go on closing the endpoints within reach, from the placement repair on (in a
copy of commit 85083c4, ``make final``). It met the placement target, but
the layout came out worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 85083c4
     - Trial
   * - Worst setup slack after placement repair (ps)
     - -227.6
     - -35.4
   * - Worst setup slack after the tree (ps)
     - -101.1
     - -100.3
   * - Design area after the tree (um2)
     - 45,755
     - 46,758
   * - Final design area (um2)
     - 46,319
     - 47,317
   * - Flow's final setup and hold slack (ps)
     - +4.31 and +9.34
     - +2.56 and +6.04
   * - Global-route congestion (gcell edges)
     - 1
     - 6

The slack won at placement was lost again in the tree step, whose own
repair ends at the same place either way, and the extra 1,000 um2 of cells
cost routing room and hold margin. The setting was not kept, so the
placement target stays missed (listed in the README).

What was not run
----------------

Hold was not timed at placement. The placed netlist's equivalence to the RTL
was not proved in these runs.

Placement repair and scan_en
----------------------------

The early stop of the placement repair was caused by the flow timing
``scan_en`` at speed into its 32,500 scan and clock-gate test enables, a path
that the sign-off never times, since both its modes hold ``scan_en``
constant. The functional constraints now bound ``scan_en`` in the layout by
its shift budget (7,840 ps from the port). On release 1.1 the placement
repair ends at -15.0 ps with 3 failing endpoints, within the project's
-45 ps. The paths, the other candidates that were ruled out and the figures
before and after are in ``area_power.rst`` (Placement far from closure).
