Routing trial
=============

The netlist of 04:37 UTC, an older RTL than the one now committed, was taken
from the floorplan to GDS with every hook of the flow (scan stitch, clock
tree, post-tree repair, routing reserve, final report per corner), to find
the problems of the later stages before the RTL settles. It ran in 7 minutes
on 8 threads. The layout picture is ``fulton_eq_routed_trial.png``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
     - Other
   * - Placement
     - +1.9
     -
     - 41,126 um2 with macros
   * - Clock tree, after repair
     - -51
     - +3.8
     - 2,664 hold buffers
   * - Global route, after repair
     - +12.6
     - +7.5
     - 3,153 more hold buffers, 2 gcell edges over by 2 tracks
   * - Detailed route
     -
     -
     - 131 markers, all M4 spacing between the weight pins and the notch
   * - Final report
     - +21.8
     - +6.2
     - no antenna violation

Before the routing reserve was set in the global-route hook, 348 gcell edges
overflowed, 314 of them on M6. The weight pins first touched the notch edge
(391 markers), then stood one pitch in (131 markers). ``flow/pins.tcl`` now
puts them two pitches in on M4 tracks, which has not been routed yet.

Sign-off
--------

``signoff run --only slack,electrical`` on this layout (a copy of the
configuration with ``[files]`` pointed at the trial) passed: setup +29.4 ps,
hold +5.3 ps, in 23 minutes. A note says that paths touching the fakeram
rest on its typical view. ``--only layout`` passed placement, grid and macros,
found antenna rules not applicable to the kit, and had found these routing
markers in two tiles when it was stopped at 19 minutes::

  112 Lef58EolKeepOut, 29 Metal Spacing, 22 Corner Spacing, 19 EndOfLine, 16 Min Width
  e.g. M2 at (10.32, 205.94), M6 at (48.56, 108.48)

The router reported none of these away from the notch. Power and IR drop did
not start, and DRC and LVS were not run.

Clock tree
----------

``scripts/clock_report.tcl`` on the extracted routing gave, at SS:

.. list-table::
   :header-rows: 1

   * - Pins
     - Insertion (ps)
     - Skew (ps)
     - Target
   * - Registers on ``clk``
     - 298 to 371
     - 72.5
     - 300 and 40, missed
   * - SRAM clock pins
     - 228 to 285
     -
     - hung early on purpose

The entry and root buffers cost 87 to 93 ps, because the root sits 124 um
north of the clock pin in the bend. The tree is 10 to 11 levels deep,
because it is balanced to the gated branches: the largest clock gate drives
2,521 flops over 104 x 83 um. SLVT tree buffers gave 318 to 347 ps against
365 to 388 with LVT. Skew grew from 29 ps after the tree to 72 ps after
repair and routing, at the layer 1 read-data registers, whose gate domain
spans 157 um.
