Runs
====

Each row is a run that decided something. Slack is at SS with 5% derates,
27 ps of setup uncertainty and the placement estimate of the wires, on
``clk`` register to register, unless the row says otherwise. The fakeram
views are typical only, so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - First synthesis
     - trial RTL of 04:32 UTC
     - synthesis
     - 7.6 (ideal clocks, no wires)
     - 0
     - not timed
     - none
     - none
     - 93,971 cells, 14,225 um2 of cells
     - ``synthesis_cells.rst``
   * - First placement
     - netlist of 04:37 UTC
     - detailed placement
     - -121.4
     - -21.7
     - not timed
     - 1 M6 tile in a trial global route
     - not routed
     - 101,074 cells, L core 71,128.5 um2, 54.04%
     - ``placement.rst``
   * - Clock-tree trial
     - netlist of 04:37 UTC
     - clock tree and repair
     - +1.3
     - 0
     - +3.0 at FF
     - not routed
     - not routed
     - 12,458 hold buffers added
     - ``placement.rst``
   * - Placement after the first pipelining
     - commit e11b4ed
     - detailed placement
     - -49.6
     - -3.4
     - not timed
     - not routed
     - not routed
     - 119,662 cells
     - ``placement.rst``
   * - Placement after tiling the multipliers
     - RTL of 06:25 UTC, committed as bebd862
     - detailed placement
     - -16.1
     - -0.20
     - not timed
     - not routed
     - not routed
     - 121,500 cells, L core 78,041.8 um2, 53.98%, SLVT 11.87%
     - ``placement.rst``
   * - Routing trial
     - netlist of 04:37 UTC
     - GDS
     - +21.8 (flow), +29.4 (sign-off slack check)
     - 0
     - +6.2 at FF (flow), +5.3 (sign-off)
     - 2 gcell edges over by 2 tracks
     - 131 router markers at the weight pins; sign-off routing check stopped at 19 minutes with markers in two tiles
     - 41,602 um2 with macros, 5,817 hold buffers
     - ``route_trial.rst``
   * - Full flow of the current RTL
     - commit 4acd5fc
     - GDS
     - -44.5 placed, -90.7 after the tree, -3.4 final (TNS -0.05 ns); +5.9 in the sign-off
     - -4.3 placed
     - +1.9 after the tree, +4.5 final at FF; +4.4 in the sign-off
     - 3 gcell edges
     - 0 router markers, 0 antenna violations
     - 45,781 um2 with macros, 121,409 cells after synthesis, 6,404 hold buffers
     - ``full_flow.rst``
   * - Freeze run
     - commit eb15532 (RTL of 9ddeb45), ``make signoff`` from a clean checkout
     - GDS
     - +1.42 placed, +12.06 final
     - 0 placed, 0 final
     - +4.42 final at FF
     - not recorded
     - 0 router markers in the flow; see ``signoff.rst`` for the sign-off's routing and DRC checks
     - 46,227 um2 with macros, 123,613 cells after synthesis
     - ``clock_tree.rst``, ``signoff.rst``
   * - Release 1.0 run
     - commit 1ffc5ca (RTL of d797fbe), ``make signoff`` steps and ``make release`` from a clean checkout
     - GDS, views, reports
     - -25.7 placed, +8.35 final; sign-off slack check passed
     - 0 final
     - +8.71 final at FF; sign-off slack check passed
     - 1 track on one M6 gcell edge after global route
     - 0 router violations; see ``signoff.rst`` for the sign-off's routing and DRC checks
     - about 123,500 cells after synthesis, 54.02% of the L at the floorplan
     - ``signoff.rst``, ``clock_tree.rst``, ``latency_report.rst``, ``fanout_report.rst``
   * - Placement of the 64-copy trial
     - trial RTL (one mode copy for every 4 bits), on a clone
     - detailed placement
     - -3.0 placed (flow's placement log)
     - not read
     - not timed
     - not routed
     - not routed
     - 10 datapath register bits over 24 sinks, up to 34
     - ``fanout_trial.rst``
   * - Release 1.0 run
     - commit c7ff93e, ``make signoff`` and ``make release`` from a clean checkout
     - GDS, views, reports
     - -223.3 placed (the placement repair stopped early), +2.28 final after the routed-timing repair; +10.0 in the sign-off (``func`` at SS)
     - -220.8 placed, 0 final
     - +9.49 final at FF; +9.3 in the sign-off (FF)
     - 2 tracks on 2 gcell edges after global route
     - 0 router violations; see ``signoff.rst`` for the sign-off's routing and DRC checks
     - 123,421 cells after synthesis, 136,664 placed, 54.01% of the L at the floorplan
     - ``signoff.rst``, ``clock_tree.rst``, ``hold.rst``, ``latency_report.rst``, ``fanout_report.rst``
   * - Trial: higher area price in the placement repair
     - commit 85083c4 on a copy, ``make final``
     - GDS
     - -35.4 after the placement repair (flow log), +2.56 final
     - 0 final
     - +6.04 final at FF
     - 6 gcell edges after global route
     - 0 router violations
     - 47,317 um2 final design area (46,319 without the setting)
     - ``placement.rst``; not kept
   * - Release 1.0 run
     - commit 6804153, ``make signoff`` from a clean checkout, then ``make release`` on its build
     - GDS, views, reports
     - -223.3 placed (the placement repair stopped early), +4.31 final after the routed-timing repair; +10.9 in the sign-off (``func`` at SS)
     - -220.8 placed, 0 final
     - +9.34 final at FF; +9.2 in the sign-off (FF)
     - 1 track on one gcell edge after global route
     - 0 router violations; see ``signoff.rst`` for the sign-off's routing and DRC checks
     - 123,412 cells after synthesis, 136,664 placed, 54.01% of the L at the floorplan
     - ``signoff.rst``, ``views_check.rst``, ``clock_tree.rst``, ``latency_report.rst``, ``fanout_report.rst``
   * - Release 1.0 rebuilt (run 1 of ``area_power.rst``)
     - commit f3e7082 on a clean clone, ``make final``, power by ``signoff run --only power``
     - GDS
     - -227.6 placed (repair stopped early), +4.31 final
     - 0 final
     - +9.34 final at FF
     - 1 gcell edge after global route
     - 0 router violations
     - 123,421 cells after synthesis, 143,502 cells and 46,062 um2 without fill, 102.31 mW
     - ``area_power.rst``
   * - Synthesis clock gates (run 2)
     - release RTL, ``set_clock_gating -min_bits 16``, test enables joined to ``scan_en``; outline sized by utilization
     - GDS
     - -69.8 placed, +2.46 final
     - 0 final
     - +8.57 final at FF
     - 4
     - 0 router violations
     - 112,498 cells after synthesis; clock insertion 308.3 ps, skew 36.0 ps
     - ``area_power.rst``; led to run 4
   * - Free register policy (run 3)
     - run 2 with ``set_register_policy free`` and the copy registers marked ``keep``
     - GDS, sign-off subset
     - -49.0 placed, +2.73 final
     - 0 final
     - +9.25 final at FF
     - not read
     - 0 router violations
     - 108,090 cells after synthesis, 95.18 mW; the sign-off's ``rtl`` check failed
     - ``area_power.rst``; not kept
   * - ``scan_en`` bound and RTL gates (run 4)
     - run 2 with ``scan_en`` bounded by the shift budget and the butterfly and demapper gates
     - GDS, sign-off subset
     - +14.9 placed, +27.50 final; +33.8 in the sign-off
     - 0
     - +6.67 final; +6.4 in the sign-off
     - 4
     - 0 router violations
     - 112,090 cells after synthesis, 85.36 mW
     - ``area_power.rst``; led to run 5
   * - Inverted write data, high effort (run 5)
     - run 4 with the write data inverted and synthesis at high effort
     - GDS, views, sign-off subset
     - +15.1 placed, +31.08 final; +36.8 in the sign-off
     - 0
     - +6.63 final; +6.3 in the sign-off
     - 4
     - 0 router violations
     - 109,587 cells after synthesis, 85.57 mW; register fanout 34 sinks (limit 24)
     - ``area_power.rst``; not kept
   * - First release 1.1 candidate (run 6 of ``area_power.rst``)
     - commit 802ca2c, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
     - GDS, views, reports
     - -15.0 placed (3 failing endpoints), +14.15 final; +18.8 in the sign-off (``func`` at SS)
     - -0.04 placed, 0 final
     - +6.83 final at FF; +6.8 in the sign-off (FF)
     - 5 gcell edges after global route
     - 0 router violations; the sign-off's routing and DRC checks pass
     - 122,107 cells after synthesis, 139,531 cells and 45,780 um2 without fill, 53.94% of the L, 89.02 mW
     - ``signoff.rst``, ``area_power.rst``, ``clock_tree.rst``, ``latency_report.rst``, ``fanout_report.rst``
   * - Release bars on the first candidate
     - ``make release`` on the build of the run above (commit 802ca2c), 20:56 to 22:57 UTC
     - sign-off, release bars
     - as above
     - as above
     - as above
     - as above
     - the sign-off's routing and DRC checks pass
     - SIGNOFF FAIL on the goals check alone (``synth_cells`` 122,107 against 110,000); 30 passed, lock 3 of 3, record 17 of 17, faults 13 of 13
     - ``signoff.rst``
   * - Complement stages in the copy chains (run 7 of ``area_power.rst``)
     - synthesis clock gating at the default effort, every second register of the copy chains holding the complement, 84 more register copies (commit 18c52c4)
     - GDS, views
     - +14.6 placed, +20.74 final
     - 0 placed, 0 final
     - +5.86 final
     - 3 gcell edges after global route
     - 0 router violations
     - 107,780 cells after synthesis, 125,923 cells and 44,934 um2 without fill; register fanout 24; skew 49.4 ps
     - ``area_power.rst``, ``clock_tree.rst``
   * - Clock tree trials on run 7
     - tree skew limit 30 ps; leaf clusters of 24 sinks and 25 um; clock wires estimated on M3; gate copies of at most 128 and 64 registers
     - GDS (from the tree step)
     - +22.20 final (128), +8.82 final (64)
     - 
     - +7.46 (128), +6.03 (64)
     - 
     - 
     - routed register skew at SS 49.4 (the first three), 43.5 (128), 42.2 ps (64), against 40
     - ``clock_tree.rst``; none kept
   * - Release 1.1 run (run 7 of ``area_power.rst``)
     - commit a207075, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 00:09 to 02:56 UTC
     - GDS, views, reports, sign-off
     - +14.6 placed, +20.74 final; +25.1 in the sign-off (``func`` at SS)
     - 0 placed, 0 final
     - +5.86 final at FF; +5.2 in the sign-off (FF)
     - 3 gcell edges after global route
     - 0 router violations; the sign-off's routing and DRC checks pass
     - 107,780 cells after synthesis, 125,923 cells and 44,934 um2 without fill, 52.56% of the L, 85.38 mW; SIGNOFF OPEN on the slow SRAM branch fault; skew 49.4 ps
     - ``signoff.rst``, ``area_power.rst``, ``clock_tree.rst``, ``latency_report.rst``, ``fanout_report.rst``
   * - Release bars on commit a207075
     - commit a207075, ``make release RELEASE_JOBS=6`` on the build of the release 1.1 run above, 03:26 to 05:17 UTC
     - release bars
     - +25.1 (sign-off)
     - 
     - +5.2 (sign-off)
     - 
     - the sign-off's routing and DRC checks pass
     - SIGNOFF FAIL on the faults check alone (the slow SRAM branch, open); 30 passed, record 17 of 17
     - ``signoff.rst``
   * - Tree evening by the router on the routed layout
     - routed database of commit a207075, ``repair_clock_tree -max_skew 32``, 4 threads
     - routed ECO (copy of the database)
     - +20.9
     - 0
     - -0.5 (from +7.3)
     - 
     - 0 router violations
     - skew of all clock pins 129.2 to 127.9 ps (the SRAM pins lead on purpose); register skew not improved
     - ``clock_tree.rst``; not used
   * - Register clock skew trim (run 8 of ``area_power.rst``)
     - synthesized netlist of commit a207075 with ``flow/clock_trim.tcl`` after detailed routing (commit 01df89c), 4 threads
     - GDS, views
     - +14.6 placed, +23.21 final
     - 0 placed, 0 final
     - +8.43 final
     - 3 gcell edges after global route
     - 0 router violations
     - 131 trim buffers and 1,780 more hold buffers; 127,834 cells and 45,059 um2 without fill; register skew 35.8 ps at SS (49.4 before)
     - ``clock_tree.rst``
   * - Release 1.1 run (run 8 of ``area_power.rst``)
     - commit c016bc3, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 04:07 to 06:33 UTC
     - GDS, views, reports, sign-off
     - +14.6 placed, +23.21 final; +27.5 in the sign-off (``func`` at SS)
     - 0 placed, 0 final
     - +8.43 final at FF; +8.3 in the sign-off (FF)
     - 3 gcell edges after global route
     - 0 router violations; the sign-off's routing and DRC checks pass
     - 107,780 cells after synthesis, 127,834 cells and 45,059 um2 without fill, 52.56% of the L, 85.83 mW; skew 35.8 ps; SIGNOFF PASS, 30 passed, faults 13 of 13
     - ``signoff.rst``, ``area_power.rst``, ``clock_tree.rst``, ``latency_report.rst``, ``fanout_report.rst``
   * - Release bars on release 1.1
     - commit c016bc3, ``make release RELEASE_JOBS=8`` on the build of the release 1.1 run above, 06:33 to 08:02 UTC
     - release bars
     - +27.5 (sign-off)
     - 
     - +8.3 (sign-off)
     - 
     - the sign-off's routing and DRC checks pass
     - SIGNOFF PASS, 31 passed, faults 13 of 13, record 17 of 17, lock 3 of 3
     - ``signoff.rst``
   * - B0: release 1.1's RTL at 833.3 ps (``speed_grade.rst``)
     - commit 1a78010 in a working tree, 08:48 to 08:59 UTC
     - GDS; sign-off ``--only timing`` of the 1.2 GHz configuration
     - +10.64 placed, +12.99 final; +18.4 in the sign-off (``func`` at SS)
     - 0 placed, 0 final
     - +7.21 final; +6.5 in the sign-off (FF)
     - 3 gcell edges after global route
     - 0 router violations
     - 109,393 cells after synthesis; 6,697 hold buffers; skew 35.7 ps without the trim; SLVT 9.55% of 127,762 (final)
     - ``speed_grade.rst``
   * - A1: scan chains ordered by clock branch, whole chains
     - B0 with ``flow/scan_reorder.tcl`` as one window, working tree, 09:22 UTC
     - tree stage, stopped
     - -55.3 after the tree stage's repair (178 failing endpoints)
     - -2.25 after the tree stage
     - +5.65 after the tree stage
     - not routed
     - not routed
     - scan wire 81,831 um (53,424 stitched); 1,193 hold buffers after the tree
     - ``speed_grade.rst``
   * - A2: scan chains ordered by clock branch, windows of 32
     - commit fa79885 (working tree), 09:36 to 09:45 UTC
     - GDS, views; sign-off ``--only slack,electrical`` of the 1.2 GHz configuration
     - +10.64 placed, +11.89 final; +15.4 in the sign-off
     - 0 placed, 0 final
     - +5.54 final; +4.7 in the sign-off (FF)
     - 3 gcell edges after global route
     - 0 router violations
     - 4,767 hold buffers; skew 33.8 ps without the trim; views check passes; register fanout 27 (8 bits over 24, check fails)
     - ``speed_grade.rst``
   * - A3: low-by-low multiply split, the release 1.2 layout
     - commit d07a3a4 (working tree), 10:16 to 10:25 UTC
     - GDS, views, own checks; sign-off ``--only slack,electrical`` of both configurations
     - +8.28 placed, +22.11 final; +26.2 in the sign-off at 1.2 GHz, +81.7 at 1.125 GHz
     - 0 placed, 0 final
     - +7.74 final; +7.6 in the sign-off (FF)
     - 10 gcell edges after global route
     - 0 router violations
     - 109,010 cells after synthesis, 125,775 cells and 44,981 um2 after layout; 5,605 hold buffers; fanout 23; skew 36.0 ps after the trim (54.9 before, 501 trim buffers); SLVT 14.71% of 126,348; every own check passes but clock insertion (330.9 ps)
     - ``speed_grade.rst``
   * - Release 1.2 run, 1.2 GHz grade
     - commit e873cc0, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` from a clean checkout, 11:15 to 14:02 UTC
     - GDS, views, own checks, reports, sign-off of ``signoff/fulton_eq_1200.toml``
     - +8.28 placed, +22.11 final; +26.2 in the sign-off (``func`` at SS)
     - 0 placed, 0 final
     - +7.74 final; +7.6 in the sign-off (FF)
     - 10 gcell edges after global route
     - 0 router violations; the sign-off's routing and DRC checks pass
     - 109,010 cells after synthesis (109,001 by the sign-off), 125,775 cells and 44,981 um2 after layout, 92.72 mW at 1.2 GHz; skew 36.0 ps; SIGNOFF PASS, 30 passed, faults 14 of 14
     - ``signoff.rst``, ``speed_grade.rst``
   * - Release 1.2 run, 1.125 GHz grade
     - the same checkout and build; ``signoff run signoff/fulton_eq.toml -j 3 --record`` by hand, 11:53 to 14:53 UTC, after the kernel had ended the run that ``make signoff`` started
     - sign-off of ``signoff/fulton_eq.toml``
     - +81.7 in the sign-off (``func`` at SS)
     - 
     - +7.6 in the sign-off (FF)
     - 
     - the sign-off's routing and DRC checks pass
     - 87.26 mW at 1.125 GHz; SIGNOFF PASS, 30 passed, faults 14 of 14
     - ``signoff.rst``
   * - CI dry run on the release 1.2 records
     - clean clone of commit c93515a, ``.ci/run`` under an empty ``HOME``
     - placement, early sign-off, function checks at 1.2 GHz
     - 
     - 
     - 
     - 
     - 
     - every step passed in 790 s
     - ``README.md``

   * - L1: ``wgt_ready`` mask and disabled ``bin_sym`` drop
     - commit b406f5b (working tree), 22:03 to 22:09 UTC
     - GDS, views, own checks; sign-off ``--only bench,size,layout,timing`` of the 1.2 GHz configuration
     - +7.27 final; +16.8 in the sign-off at 1.2 GHz
     - 0 final
     - +7.41 final; +7.3 in the sign-off (FF)
     - 8 gcell edges after global route
     - 0 router violations
     - 91.14 mW at 1.2 GHz; register fanout 25 (check fails), views check fails at ``wgt_ready`` until outputs are compared over clocked paths; not kept
     - ``port_faults.rst``
   * - L2: high-part multiplies split, the release 1.2.1 layout
     - commit 543b354 (working tree), 22:50 to 22:56 UTC
     - GDS, views, own checks, reports; sign-off ``--only bench,size,layout,timing --record`` of both configurations
     - +18.32 placed, +18.98 final; +23.8 in the sign-off at 1.2 GHz, +79.3 at 1.125 GHz
     - 0 placed, 0 final
     - +10.13 final; +9.7 in the sign-off (FF)
     - 3 gcell edges after global route
     - 0 router violations
     - 109,617 cells after synthesis, 125,263 cells and 44,927 um2 after layout; 4,671 hold buffers; fanout 24; skew 35.9 ps; 90.93 and 85.56 mW; every own check passes but clock insertion (313.8 ps); the views check failed at ``apb_ready`` (+7.6 ps at SS) until its wrapper was mended in commit 9ac8155, then passed
     - ``port_faults.rst``
   * - First release run, 1.2 GHz grade
     - commit d1add3b, ``make release RELEASE_JOBS=12`` from a clean checkout, 00:18 to 01:10 UTC
     - sign-off of ``signoff/fulton_eq_1200.toml`` with the release bars
     - +23.8 in the sign-off
     - 
     - +9.7 in the sign-off (FF)
     - 
     - the sign-off's routing and DRC checks pass
     - SIGNOFF FAIL: 30 passed, faults 7 of 14 (views faults unjudged while the views check failed; five faults without the placed DEF and reports); the 1.125 GHz run was stopped
     - ``port_faults.rst``
   * - Second release run, 1.2 GHz grade
     - commit 9ac8155, ``make release RELEASE_JOBS=12`` from the same clean checkout, 01:20 to 02:16 UTC
     - sign-off of ``signoff/fulton_eq_1200.toml`` with the release bars
     - +23.8 in the sign-off
     - 
     - +9.7 in the sign-off (FF)
     - 
     - the sign-off's routing and DRC checks pass
     - SIGNOFF FAIL: 30 passed, faults 13 of 14 (the fanout fault's script could not reach 30 sinks); the views faults were caught; the 1.125 GHz run was stopped
     - ``port_faults.rst``
   * - Release run, 1.125 GHz grade
     - commit 099182d, ``make release RELEASE_JOBS=12 SIGNOFF_CONFIGS="signoff/fulton_eq.toml signoff/fulton_eq_1200.toml"`` from the same clean checkout, 02:18 to 03:17 UTC
     - sign-off of ``signoff/fulton_eq.toml`` with the release bars; the 1.2 GHz run that followed was stopped at its start
     - +79.3 in the sign-off (``func`` at SS)
     - 
     - +9.7 in the sign-off (FF)
     - 
     - the sign-off's routing and DRC checks pass
     - 85.56 mW at 1.125 GHz, IR 0.85% / 0.74%; SIGNOFF PASS, 31 passed, faults 14 of 14, record 17 of 17
     - ``signoff.rst``
   * - CI dry run on the release 1.2.1 commit
     - clean clone of commit 099182d, ``.ci/run`` under an empty ``HOME``, 03:17 to 03:30 UTC
     - placement, early sign-off, function checks at 1.2 GHz
     - 
     - 
     - 
     - 
     - 
     - every step passed in 775 s
     - ``README.md``
   * - Release run, 1.2 GHz grade
     - commit aed4430 (the release commit's build; documents added), ``make release RELEASE_JOBS=12 SIGNOFF_CONFIGS=signoff/fulton_eq_1200.toml`` from a second clean checkout built with ``make final views placed reports``, 04:31 to 05:33 UTC the next session
     - sign-off of ``signoff/fulton_eq_1200.toml`` with the release bars
     - +23.8 in the sign-off (``func`` at SS)
     - 
     - +9.7 in the sign-off (FF)
     - 
     - the sign-off's routing and DRC checks pass
     - 90.93 mW at 1.2 GHz, IR 0.91% / 0.79%; SIGNOFF PASS, 31 passed, faults 14 of 14, record 17 of 17; routed DEF and views equal to the first clean checkout's
     - ``signoff.rst``
   * - CI dry run after the 1.2 GHz release run
     - clean clone of commit f17ed48, ``.ci/run`` under an empty ``HOME``, 05:35 to 05:48 UTC
     - placement, early sign-off, function checks at 1.2 GHz
     - 
     - 
     - 
     - 
     - 
     - every step passed in 766 s
     - ``README.md``
   * - CI dry run with the allocation sweep
     - clean clone of commit d567ce3, ``.ci/run`` under an empty ``HOME``, 20:38 to 20:51 UTC
     - allocation sweep (six runs, 6 s), placement, early sign-off, function checks at 1.2 GHz
     - 
     - 
     - 
     - 
     - 
     - every step passed in 760 s
     - ``README.md``, ``allocation_sweep.rst``
