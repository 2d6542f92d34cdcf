Floorplan
=========

``fulton_eq`` is an L: a rectangle 1.3 times as wide as it is tall, with its
northeast quarter removed for the weight-computation block. The layer 0 bin
buffer fills the southwest corner, the layer 1 bin buffer runs under the
notch, and the IDFT engine sits in the bend between them, where it meets the
read and write buses of both banks. The MAC lane takes the northwest strip
between the bin pins on the west edge and the weight pins on the notch edge.
The demapper, scale unit and APB registers take the south strip, next to the
LLR, APB and scan pins.

The scripts in ``flow/`` build this floorplan from the synthesized netlist,
so a new netlist gives a new outline without edits. They find every macro by
its master and every port by its name.

Outline
-------

Utilization is the standard-cell area plus the macro area over the area of
the L-shaped core, taken from the synthesized netlist before the scan swap,
and is set to 54%. The core of width *W* and height *H* loses a notch of
*W*/2 by *H*/2, so its area is 3\ *WH*/4, and *H* = *W*/1.3 gives

.. math::

   H = \sqrt{\frac{A_{cells} + A_{macros}}{0.54} \cdot \frac{1}{1.3 \cdot 0.75}}

``flow/floorplan.tcl`` measures both areas on the netlist as the flow loads
it, snaps the height and notch to pairs of rows (0.54 um) and the width to
sites (0.054 um), and hands the polygons to ``initialize_floorplan`` through
``DIE_AREA`` and ``CORE_AREA``. ``CORE_UTILIZATION`` and ``CORE_ASPECT_RATIO``
in ``flow/config.mk`` hold the 54% and the ratio of height to width. The die
is the core grown by a margin of 1.08 um on every side.

The first full netlist (101,074 cells) gives these figures:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area, before scan
     - 15,394.3 um2
   * - Macro area (8 x 33.25 x 84 um, 1 x 16.72 x 42 um)
     - 23,046.2 um2
   * - Core area at 54%
     - 71,186 um2
   * - Core, full rectangle
     - 351.27 x 270.00 um
   * - Notch
     - 175.66 x 135.00 um
   * - L-shaped core area
     - 71,128.5 um2
   * - Utilization
     - 54.04%
   * - Die, full rectangle
     - 353.43 x 272.16 um

The plan's estimate of 7,500 um2 of cells gave 313 x 241 um. The netlist has
twice that cell area, so the outline grew by about 12% on each side.

The L is drawn as a polygon die and core, not as a rectangle with a blocked
notch. ``initialize_floorplan`` makes rows only inside the L, the tap and
power-grid commands stop at the notch edge, and no blockage is needed on any
layer. The database and the DEF carry the outline, so the block's abstract can
carry it to the top. Note that ``place_pins`` puts no pins on the inner
edges of a polygon die by default, so every pin is placed by
``flow/pins.tcl`` instead. Whether the router's checker accepts pins on the
notch edge is not yet known, because the block has not been routed.

Macros
------

``flow/macros.tcl`` places the macros. It sorts the eight
``fakeram7_256x256`` instances by name, which puts the four of
``g_layer[0]`` first, and pairs ``g_macro[0]`` with ``g_macro[1]`` and
``g_macro[2]`` with ``g_macro[3]``, the two macros of each half. A fakeram
has all its pins on its west edge on M4, so the left macro of a pair is
mirrored (MY) and the right one is not (R0), and their pins face a shared
channel.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Orientation
   * - Layer 0, half 0
     - Southwest corner, flush with the south and west edges
     - MY, R0
   * - Layer 0, half 1
     - Above half 0, across a corridor of 20 um
     - MY, R0
   * - Layer 1, both halves
     - One row of two pairs, flush with the east edge and the notch's horizontal edge
     - MY, R0, MY, R0
   * - Twiddle seeds (``fakeram_256x64``)
     - In the bend, its back against the lower layer 0 pair, its top level with that pair's top
     - MY, pins facing east

A pair is 84.7 um wide: two macros of 33.25 um and a channel of 18.2 um. The
channel is drawn 0.2 um wider than the 18 um it needs, because
``place_macro`` snaps the pins to M4 tracks. With halos of 2 um, each channel
row is 14.15 um long and holds the read mux, the write and address registers
and the hold buffers of its pair. The corridor joins both layer 0 channels to
the IDFT. ``place_macro`` snaps the layer 1 row up to the next M4 track, so
the script lowers the row by one M4 pitch until its top lies on or below the
notch edge. On the full netlist it lies exactly on the edge.

Taps
----

``flow/taps.tcl`` runs the stock tap pattern (distance 25 um, tap cells as
end caps) and then walks every row. Wherever a point of a row lies more than
25 um from the nearest tap in that row, it adds one. The stock command gives
no taps to rows under about 14 um beside a macro, and the pass covers any such
row if a later change makes the channels narrower. On the full netlist the
stock pattern already covers every row, and the pass adds none.

Pins
----

``flow/pins.tcl`` spreads each group evenly over its part of an edge and fixes
every pin. A port that belongs to no group stops the flow.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge and layer
     - Place (full netlist)
   * - Bins
     - ``bin_*`` (135)
     - West, M4
     - Above layer 0, y = 192.1 to 269.1 um
   * - Weights
     - ``wgt_*`` (131)
     - Notch's vertical edge, facing east, M4
     - y = 140.2 to 269.1 um
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - South, M5
     - Below the middle of the bend
   * - LLRs
     - ``llr_*`` (52)
     - South, M5
     - East of the clock, into the first layer 1 pair
   * - APB, APB clock and reset
     - ``apb_*`` (84)
     - South, M5
     - Under the first layer 1 pair
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out`` (35)
     - South, M5
     - Under the second layer 1 pair

The weight pins stand two routing pitches inside the notch edge, on M4
tracks. The router treats the notch as a wide obstruction, so a pin that
touched the edge gave shorts and end-of-line faults (391 markers in the
routing trial), and one a single pitch in broke the 72 nm spacing (131
markers). The two-pitch position routed with no marker on the current
netlist.

Power grid
----------

``flow/pdn.tcl`` builds one core grid, whose M9 straps are the block's supply
pins. M8 and M9 carry supply alone, since signals route on M2 to M7
(``MAX_ROUTING_LAYER`` is M7).

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails on the rows
     - 0.018
     - 0.54
   * - M5
     - Vertical straps
     - 0.12
     - 5.4
   * - M6
     - Horizontal straps
     - 0.288
     - 5.4
   * - M7
     - Vertical straps
     - 0.544
     - 10.8
   * - M8
     - Horizontal straps
     - 1.6
     - 21.6
   * - M9
     - Vertical straps, block pins
     - 1.6
     - 21.6

The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9
one of 0.114 um, because the default arrays break the cut spacing rules of
V6 and V8. The fakeram supply pins are M4 bars across the macro. The macros
block only M1 to M4, so the core's M5 straps cross them, and a macro grid
with 2 um halos joins the bars to those straps.

Scan
----

``flow/scan_swap.tcl`` runs right after the floorplan. It rebuilds every
``DFFHQN`` and ``DFFLQN`` flop as the ``SDFH`` or ``SDFL`` flop of the same
drive and Vt under the same name, joins ``SE`` to ``scan_en`` and leaves
``SI`` open. ASAP7's scan flops have only ``QN``, as the plain flops of the
netlist do, so no inversion is added. Flops with an asynchronous reset (the
reset synchronizers) have no scan twin and stay as they are. The chains are
to be stitched by location after global placement, in the hook after
``global_placement`` (``POST_GLOBAL_PLACE_TCL``), which is free. Note that
every pin is fixed in the floorplan, so the flow skips its placement without
pins, and the hook after that step (``POST_GLOBAL_PLACE_SKIP_IO_TCL``) runs on
a design whose cells are not yet placed.

Placement
---------

Global placement is driven by timing and routability at a target density of
0.5. The cells fill about a third of the core that the macros leave free, so
this target keeps each unit together instead of spreading it over the whole
L. After detailed placement, ``flow/place_repair.tcl`` repairs setup once on
placement parasitics at the slow corner and legalizes the result again.

Checks
------

The check scripts read a DEF in ``openroad`` and print one line for each
check and a count at the end. Each exits 1 if a check fails or cannot run.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - ``scripts/check_floorplan.tcl``
     - Outline and notch, utilization against the synthesis area report, macro
       orientations, pairs and channels, bank places, the twiddle macro's pin
       side, keep-outs, pin sides, scan chains once stitched, routing layers
   * - ``scripts/check_vt_share.tcl``
     - SLVT at most 35% of the standard cells
   * - ``scripts/check_fanout.tcl``
     - No datapath register drives more than 24 sinks through buffers and
       inverters, and every register added after synthesis appears in the
       placed-timing report
   * - ``scripts/report_placed.tcl``
     - Writes the placed-timing report, the failing endpoints by module and
       the global-route congestion
   * - ``scripts/layout_picture.tcl``
     - Draws the placed design with its cell density. It made
       ``runs/fulton_eq_placed.png`` from the placement of the first full
       netlist

You run each with ``openroad -no_init -exit SCRIPT`` and give its inputs in
the environment. ``*_LEFS`` lists the technology LEF first, then the cell
LEFs of the three Vt flavors and the two fakeram LEFs.

.. list-table::
   :header-rows: 1

   * - Script
     - Inputs
   * - ``check_floorplan.tcl``
     - ``CHECK_DEF`` (placed DEF), ``CHECK_LEFS``, ``CHECK_AREA`` (synthesis
       area report), ``CHECK_CONFIG`` (``flow/config.mk``)
   * - ``check_vt_share.tcl``
     - ``CHECK_DEF``, ``CHECK_LEFS``
   * - ``check_fanout.tcl``
     - ``CHECK_DEF``, ``CHECK_LEFS``, ``CHECK_NETLIST`` (synthesized netlist),
       ``CHECK_TIMING`` (``paths.rpt`` of the report below)
   * - ``report_placed.tcl``
     - ``REPORT_DEF``, ``REPORT_LEFS``, ``REPORT_LIBS`` (slow Liberty, macros
       included), ``REPORT_SDC``, ``REPORT_NETLIST``, ``REPORT_DIR``;
       ``REPORT_ROUTE=0`` leaves out the global route
   * - ``layout_picture.tcl``
     - ``PICTURE_DEF``, ``PICTURE_LEFS``, ``PICTURE_PNG``, ``PICTURE_WIDTH``
       (pixels, default 1200), with ``QT_QPA_PLATFORM=offscreen``

You run the floorplan check on the DEF after detailed placement. Before
legalization, cells still reach into the halos by a fraction of a micron, and
the keep-out check fails there (719 cells on the first full netlist).
Until the chains are stitched, the chain check reports SKIP and counts as
neither a pass nor a failure. The global route of ``report_placed.tcl``
leaves the clock nets out, because they have no tree yet.

The utilization check takes the cell area from the synthesis report and the
macro area from the layout, because the report counts the macros from their
Liberty area (22,703 um2 against 23,046 um2 in the LEF). The fanout check
treats a register whose name carries synthesis's mark of a synchronous reset
(``$_SDFF``) as a control register. Such registers are counted but not held
to the limit.
