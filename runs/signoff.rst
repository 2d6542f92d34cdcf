Sign-off of release 1.1
=======================

Commit 802ca2c was built in a clean checkout beside the locked limits, so
that the lock check compares them. The checkout was cloned at commit 82b366e
and started at 17:36 UTC with ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8``; while the flow ran, the checkout was moved on to commit
802ca2c, which adds only the committed views (``views/``), read by the
sign-off's rebuilt check alone. Its sources and settings were those of
802ca2c when the views, the own checks and the sign-off ran. The make ended
at 20:23 with exit status 2, because the clock insertion check failed and
the sign-off gave SIGNOFF OPEN on the release's cell goal. A second build of
the same sources gave identical views, netlist and DEF.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan (``make check``)
     - pass, 13 of 13; the released L of 78,669.4 um2 at 53.94%, 17 chains of
       278 to 2,011 flops
   * - Fanout (``make check-fanout``)
     - pass: largest 24 sinks, limit 24; 5,229 register copies of the RTL
       traced, 0 made by the flow
   * - SLVT share (``make check-vt``)
     - pass, 5.09% of 133,592 cells
   * - Clock skew (``make check-clock-skew``)
     - pass: registers 285.8 to 322.6 ps (36.8 ps), SRAM pins 207.8 to
       220.9 ps (13.1 ps), target 40 ps at SS
   * - Clock insertion (``make check-clock-insertion``)
     - **fail**: latest register 322.6 ps, target 300 ps at SS
       (``runs/clock_tree.rst``)
   * - Latency (``make check-latency``)
     - pass, 15 cycles (limit 16)
   * - Scan shift (``make scan-sim``)
     - pass, 17 chains
   * - Four-state after reset (``make xcheck``)
     - pass
   * - Equivalence (``make equivalence-final``)
     - pass: synthesized netlist equal to the RTL (75 s), routed netlist
       equal to the synthesized one (427 s)
   * - Views (``make check-views``)
     - pass: pins, GDS and port slacks; model minus flat from -24.6 to
       +3.8 ps at SS and -13.9 to +0.4 ps at FF
   * - Reports (``make reports``)
     - written: ``latency_report.rst`` and ``fanout_report.rst`` here are
       their copies
   * - Clock-gate enables (``make gate-enables``, on a second build of the
       same sources)
     - pass: worst setup +61.5 ps, worst hold +177.1 ps over 148 enables

Sign-off
--------

The sign-off's lines, as printed::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      5 of 5 items passed, 4 s
  PASS  lock         3 of 3 items passed, 4 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 120 s
  PASS  bench        16 of 16 items passed, 132 s
  PASS  design       14 of 14 items passed, 135 s
  PASS  placement    4 of 4 items passed, 148 s
  PASS  structure    6 of 6 items passed, 163 s
  PASS  grid         7 of 7 items passed, 215 s
  PASS  coverage     3 of 3 items passed, 248 s
          note: 41 points in constant functions, or in code that constants switch off, are not counted
  PASS  crossings    10 of 10 items passed, 410 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  equiv        6 of 6 items passed, 715 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
  PASS  lvs          7 of 7 items passed, 932 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  macros       11 of 11 items passed, 964 s
  PASS  electrical   13 of 13 items passed, 1015 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 1019 s
  PASS  slack        42 of 42 items passed, 1032 s
          note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 1034 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  power        4 of 4 items passed, 1808 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  gatesim      24 of 24 items passed, 2044 s
  PASS  ir           2 of 2 items passed, 2472 s
          note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 17 pin shapes on M9
  PASS  exceptions   3 of 3 items passed, 3117 s
  PASS  constrained  19 of 19 items passed, 3119 s
          note: timed by set_max_delay alone, with no port budget: apb_rst_n, rst_n
  PASS  clocks       16 of 16 items passed, 3120 s
  PASS  sdc          21 of 21 items passed, 3121 s
  PASS  routing      6 of 6 items passed, 3129 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  mutants      2 of 2 items passed, 3500 s
          note: survivor 2 (all): rtl/demap.sv:230: u_core_reset.stage2_n stuck at 1 as the condition of 'request_valid <= '0;', in the logic of u_demap.request_valid
          note: survivor 92 (control): rtl/idft_engine.sv:292: 'state == Idle && idft_start' stuck at 1 as the condition of 'if (state == Idle && idft_start) begin', in the logic of u_idft.total_quads
          note: survivor 102 (control): rtl/symbol_control.sv:349: u_symbol_control.demap_launch stuck at 1 as the condition of 'if (demap_launch) begin', in the logic of u_symbol_control.demap_unit
  PASS  drc          3 of 3 items passed, 4126 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
          note: the deck ran on 221 of the die's 1102 windows; --seed draws others
          note: 135331 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  rtl          7 of 7 items passed, 4884 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
          note: not a full proof: 3926 of 107509 compare points rest on 20000 random cycles (u_demap.g_lane[0].u_llr.scaled[0], u_demap.g_lane[0].u_llr.scaled[10], u_demap.g_lane[0].u_llr.scaled[11] a
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        12 of 13 items passed, 0 s
          fail synth_cells: 1.221e+05 (at most 1.1e+05) [open: 122,107 cells after synthesis against the goal of 110,000 (release 1.0: 123,412); the scan flops have only QN, and every register keeps i
  PASS  faults       13 of 13 items passed, 1122 s
          note: the project is over 3 GB, so its copies lack 83 built files of over 1 MB; a fault's needs = [paths] adds some
  N/A   record       15 figures were written to runs/signoff.csv, not compared

Main figures: setup slack +18.8 ps (``func`` at SS) and hold slack +6.8 ps
(FF) over every mode and corner; power 89.02 mW on the workload; static IR
drop 0.90% (6.28 mV) on VDD and 1.04% (7.26 mV) on VSS; 122,107 cells after
synthesis. The run wrote its figures to ``runs/signoff.csv``.

The verdict is SIGNOFF OPEN: every check passes but the goals check, whose
``synth_cells`` item (at most 110,000) stands in ``signoff/pending`` after
three attempts (``area_power.rst``). The release bars (``make release``)
were not run on this build.

Sign-off of release 1.0
=======================

Commit 6804153 was cloned into a clean checkout under ``/var/cache`` (no
``build`` folder in it before the run) and built with ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` from 04:39 UTC: synthesis, the flow to
GDS (input buffers at the pins, routed-timing repair), the views, the own
checks and the reports, then ``signoff run signoff/fulton_eq.toml -j 8
--record``. The make ended at 07:26 with exit status 2, because the clock
insertion check failed (below). The routed DEF of that build is byte for
byte the one that the working tree had built from the same sources, and the
views equal the committed ones (rebuilt 5 of 5).

The lock check had nothing to compare in this run: the clean checkout stood
in a folder without the locked limits beside it. The release run below
compared them on the same build and passed it (2 of 2).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan (``make check``)
     - pass, 13 of 13; 54.01% of the L (78,669.4 um2), 17 chains of 278 to
       2,011 flops
   * - Fanout (``make check-fanout``)
     - pass: largest 24 sinks, limit 24; 5,229 register copies of the RTL
       traced, 0 made by the flow
   * - SLVT share (``make check-vt``)
     - pass, 6.13% of 136,664 cells
   * - Clock skew (``make check-clock-skew``)
     - pass: registers 272.9 to 307.2 ps (34.3 ps), SRAM pins 189.0 to
       206.8 ps (17.8 ps), target 40 ps at SS
   * - Clock insertion (``make check-clock-insertion``)
     - **fail**: latest register 307.2 ps, target 300 ps at SS
       (``runs/clock_tree.rst``)
   * - Latency (``make check-latency``)
     - pass, 15 cycles (limit 16)
   * - Scan shift (``make scan-sim``)
     - pass, 17 chains
   * - Four-state after reset (``make xcheck``)
     - pass
   * - Equivalence (``make equivalence-final``)
     - pass: synthesized netlist equal to the RTL (72 s), routed netlist
       equal to the synthesized one (271 s)
   * - Views (``make check-views``)
     - pass: pins, GDS and port slacks; model minus flat from -23.0 to
       +2.6 ps at SS and -13.7 to +0.4 ps at FF (``runs/views_check.rst``)
   * - Reports (``make reports``)
     - written: ``latency_report.rst`` and ``fanout_report.rst`` here are
       their copies

Sign-off
--------

The sign-off's lines::

  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  rebuilt      5 of 5 items passed, 4 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 111 s
  PASS  design       14 of 14 items passed, 135 s
  PASS  bench        16 of 16 items passed, 146 s
  PASS  placement    4 of 4 items passed, 146 s
  PASS  structure    6 of 6 items passed, 165 s
  PASS  coverage     3 of 3 items passed, 179 s
          note: 41 points in constant functions, or in code that constants switch off, are not counted
  PASS  grid         7 of 7 items passed, 216 s
  PASS  equiv        6 of 6 items passed, 472 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
  PASS  macros       11 of 11 items passed, 781 s
  PASS  crossings    10 of 10 items passed, 898 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  lvs          7 of 7 items passed, 999 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  electrical   13 of 13 items passed, 1217 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 1217 s
  PASS  slack        42 of 42 items passed, 1227 s
          note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 1230 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  power        4 of 4 items passed, 2173 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  gatesim      24 of 24 items passed, 2499 s
  PASS  ir           2 of 2 items passed, 2838 s
          note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 17 pin shapes on M9
  PASS  routing      6 of 6 items passed, 3064 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  exceptions   3 of 3 items passed, 3328 s
  PASS  constrained  19 of 19 items passed, 3330 s
          note: timed by set_max_delay alone, with no port budget: apb_rst_n, rst_n
  PASS  clocks       16 of 16 items passed, 3331 s
  PASS  sdc          21 of 21 items passed, 3332 s
  PASS  mutants      2 of 2 items passed, 3696 s
          note: survivor 2 (all): rtl/demap.sv:230: u_core_reset.stage2_n stuck at 1 as the condition of 'request_valid <= '0;', in the logic of u_demap.request_valid
          note: survivor 92 (control): rtl/idft_engine.sv:292: 'state == Idle && idft_start' stuck at 1 as the condition of 'if (state == Idle && idft_start) begin', in the logic of u_idft.total_quads
          note: survivor 102 (control): rtl/symbol_control.sv:349: u_symbol_control.demap_launch stuck at 1 as the condition of 'if (demap_launch) begin', in the logic of u_symbol_control.demap_unit
  PASS  drc          3 of 3 items passed, 4468 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
          note: the deck ran on 221 of the die's 1102 windows; --seed draws others
          note: 131205 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  rtl          7 of 7 items passed, 5082 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
          note: not a full proof: 4105 of 107509 compare points rest on 20000 random cycles (u_demap.g_lane[0].u_llr.scaled[0], u_demap.g_lane[0].u_llr.scaled[10], u_demap.g_lane[0].u_llr.scaled[11] and 4102 more)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       13 of 13 items passed, 858 s
          note: the project is over 3 GB, so its copies lack 81 built files of over 1 MB; a fault's needs = [paths] adds some
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fulton_eq: 29 passed; not applicable: lock, frozen, antenna, levels, record
  

The verdict is SIGNOFF PASS: 29 checks passed, the faults check caught all
13 planted faults, and nothing failed. Lock, frozen, antenna, levels and
record had nothing to judge, each for the reason on its line.

Main figures: setup slack +10.9 ps (``func`` at SS) and hold slack +9.2 ps
(FF, a scan shift path into ``u_demap.operand[170]``) over every mode and
corner; power 102.3 mW on the workload; static IR drop 1.09% (7.61 mV) on
VDD and 1.00% (7.03 mV) on VSS; 0 DRC violations beyond the rules that stock
blocks break; mutants 29 of 30 caught (one more equivalent) and 18 of 20
control mutants caught, with survivors 2, 92 and 102 (``tb/README.rst``);
coverage 97.1% of lines and 92.9% of branches. ``runs/signoff.csv`` holds
the 15 figures that this run recorded.

The own clock insertion check fails, so the block is not signed off in the
project's terms even though the sign-off passed: the README names the item.

Release run
-----------

``make release RELEASE_JOBS=8`` was started at 07:33 UTC on the same build,
from a second clean clone of the records commit (sources equal to commit
6804153) whose ``build`` is a link to the recorded build, so that nothing
was rebuilt. It ended at 09:16 UTC with exit status 0. Its last lines::

  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       13 of 13 items passed, 843 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fulton_eq: 31 passed; not applicable: frozen, antenna, levels

Lock passed 2 of 2 in this run. Every other check gave the same verdict as
in the recorded run, and record found the run's figures within 2% of
``runs/signoff.csv``. The clock insertion row of ``signoff/pending`` has a
key of the project's own, which the release bars do not judge, so the item
stays open although the bars pass.

Clean run of commit c7ff93e
---------------------------

Commit c7ff93e was cloned into a clean checkout, with ``build`` a link to an
empty folder, and built with ``make signoff SIGNOFF_ARGS=--record`` from
23:50 UTC: synthesis, the flow to GDS (with the routed-timing repair), the
views, the own checks and the reports, then ``signoff run
signoff/fulton_eq.toml -j 4 --record``. The routed DEF of that build is
byte for byte the one that the working tree had built from the same
sources, and the views equal the committed ones. The release bars (``make
release RELEASE_JOBS=4``) were started on the same build at 00:56, beside
the recorded run, which the sign-off does not allow in one run.

Own checks of commit c7ff93e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan (``make check``)
     - pass, 13 of 13; 54.01% of the L (78,669.4 um2), 17 chains of 278 to
       2,011 flops
   * - Fanout (``make check-fanout``)
     - pass: largest 24 sinks (``u_idft.local_mode_data[12]``), limit 24;
       5,229 register copies of the RTL traced, 0 made by the flow
   * - SLVT share (``make check-vt``)
     - pass, 6.13% of 136,664 cells
   * - Clock skew (``make check-clock-skew``)
     - pass: registers 272.7 to 300.8 ps (28.1 ps), SRAM pins 190.2 to
       208.9 ps (18.7 ps), target 40 ps at SS
   * - Clock insertion (``make check-clock-insertion``)
     - **fail**: latest register 300.8 ps, target 300 ps at SS
   * - Latency (``make check-latency``)
     - pass, 15 cycles (limit 16)
   * - Scan shift (``make scan-sim``)
     - pass, 17 chains
   * - Four-state after reset (``make xcheck``)
     - pass
   * - Equivalence (``make equivalence-final``)
     - pass: synthesized netlist equal to the RTL (67 s), routed netlist
       equal to the synthesized one (281 s)
   * - Views (``make check-views``)
     - **fail**: pins and GDS pass; FF passes (model minus flat from -14.0
       to +5.6 ps); at SS two input hold slacks are out: ``scan_in[13]``
       +7.0 ps and ``bin_sym`` +6.7 ps against +6 ps
   * - Reports (``make reports``)
     - written: ``latency_report.rst`` and ``fanout_report.rst`` here are
       their copies

Sign-off of commit c7ff93e
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      5 of 5 items passed, 4 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 90 s
  PASS  size         2 of 2 items passed, 97 s
  PASS  placement    4 of 4 items passed, 146 s
  PASS  structure    6 of 6 items passed, 150 s
  PASS  grid         7 of 7 items passed, 259 s
  PASS  equiv        6 of 6 items passed, 397 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
  PASS  crossings    10 of 10 items passed, 495 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  lvs          7 of 7 items passed, 1001 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  coverage     3 of 3 items passed, 1254 s
          note: 41 points in constant functions, or in code that constants switch off, are not counted
  PASS  parasitics   3 of 3 items passed, 1566 s
  PASS  electrical   13 of 13 items passed, 1566 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        42 of 42 items passed, 1577 s
          note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 1579 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  macros       11 of 11 items passed, 2278 s
  PASS  power        4 of 4 items passed, 3640 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  bench        16 of 16 items passed, 3742 s
  PASS  exceptions   3 of 3 items passed, 4032 s
  PASS  constrained  19 of 19 items passed, 4034 s
          note: timed by set_max_delay alone, with no port budget: apb_rst_n, rst_n
  PASS  clocks       16 of 16 items passed, 4034 s
  PASS  sdc          21 of 21 items passed, 4035 s
  PASS  ir           2 of 2 items passed, 4415 s
          note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 17 pin shapes on M9
  PASS  routing      6 of 6 items passed, 5356 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  gatesim      24 of 24 items passed, 5485 s
  PASS  rtl          7 of 7 items passed, 6563 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
          note: not a full proof: 4100 of 107509 compare points rest on 20000 random cycles (u_demap.g_lane[0].u_llr.scaled[0], u_demap.g_lane[0].u_llr.scaled[10], u_demap.g_lane[0].u_llr.scaled[11] and 4097 more)
  PASS  mutants      2 of 2 items passed, 7069 s
          note: survivor 2 (all): rtl/demap.sv:230: u_core_reset.stage2_n stuck at 1 as the condition of 'request_valid <= '0;', in the logic of u_demap.request_valid
          note: survivor 92 (control): rtl/idft_engine.sv:292: 'state == Idle && idft_start' stuck at 1 as the condition of 'if (state == Idle && idft_start) begin', in the logic of u_idft.total_quads
          note: survivor 99 (control): rtl/idft_twiddle.sv:125: bit 1 of the value after 'state <= Run;' inverted in 'end else if (twiddle_start) begin', in the logic of u_idft.u_twiddle.state (Yosys's $mux, pin A, bit 1 of 2)
          note: survivor 102 (control): rtl/symbol_control.sv:349: u_symbol_control.demap_launch stuck at 1 as the condition of 'if (demap_launch) begin', in the logic of u_symbol_control.demap_unit
  PASS  drc          3 of 3 items passed, 7920 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
          note: the deck ran on 221 of the die's 1102 windows; --seed draws others
          note: 131821 markers lie in 15 rules that stock blocks break too, and are not judged
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed, 0 s
  ERROR faults       10 of 13 items passed, 1048 s
          note: the project is over 3 GB, so its copies lack 82 built files of over 1 MB; a fault's needs = [paths] adds some
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL fulton_eq (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The verdict is SIGNOFF FAIL, on the faults check alone (10 of 13). Two of
its three errors are the planted views faults, which cannot be judged while
the views check fails on the clean design (listed in ``signoff/pending``).
The third is a fault of the fault: ``tests/faults/row_in_notch.py`` named the
row to damage (``ROW_737`` of 3,420 sites), and the floorplan of the new
netlist is 0.108 um narrower, so its rows have 3,419 sites and the build
step found no such row. The script now finds the lowest row above the bend
by query. It was checked by hand after the run on a copy of this build's
placed DEF: the floorplan check then failed with ``1 rows and 0 cells reach
into the notch``, as planted. The recorded run was not repeated for it.

Main figures: setup slack +10.0 ps (``func`` at SS) and hold slack +9.3 ps
(FF) over every mode and corner; power 0.102 W on the workload; static IR
drop 1.09% (7.62 mV) on VDD and 1.01% (7.04 mV) on VSS; 0 DRC violations
beyond the rules that stock blocks break; mutants 29 of 30 caught (one more
equivalent) and 17 of 20 control mutants caught, with survivors 2, 92, 99
and 102. Survivor 99 (``rtl/idft_twiddle.sv`` line 125) is new in this
draw and has no test or explanation yet. ``runs/signoff.csv`` holds the 15
figures that this run recorded.

Release run of commit c7ff93e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release RELEASE_JOBS=4`` was started on the same build at 00:56,
beside the recorded run. The sign-off's own process held about 17.8 GB in
each run, and at 01:08 the free memory fell to 2.3 GB, so a watchdog script
stopped the release run to keep the recorded one alive. It had passed lock,
rebuilt (5 of 5), design, size, structure and grid. It was not started
again: run after the recorded one it would have ended past the session's
time. While ``signoff/pending`` lists items, the release bars fail by
definition, so release 1.0 has no release verdict from this build.

Release candidate of commit 1ffc5ca
-----------------------------------

Commit 1ffc5ca was cloned into a clean checkout and built with ``make
signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from 19:02 UTC: synthesis,
the flow to GDS, the views, then the own checks and the reports. To save
time the sign-off step (``signoff run signoff/fulton_eq.toml -j 8
--record``) was started by hand at 19:32, beside the own checks, and the
make recipe was stopped so that it would not start a second one. The
release bars (``make release RELEASE_JOBS=5``) started on the same build at
the same time. Three heavy runs together ran the machine out of memory: the
kernel killed the recorded sign-off after 599 s, when 11 checks had passed
and none had failed. So ``runs/signoff.csv`` was not renewed, and the
release run below is the only whole sign-off of this layout.

Own checks (same build)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan (``make check``)
     - pass, 13 of 13; 54.02% utilization, 17 chains of 278 to 2,011
   * - Fanout (``make check-fanout``)
     - **fail**: ``u_idft.local_mode_data[13]`` drives 25 sinks (limit 24);
       5,229 register copies of the RTL traced, 0 made by the flow
   * - SLVT share (``make check-vt``)
     - pass, 10.14% of 140,813 cells
   * - Clock skew (``make check-clock-skew``)
     - **fail**: registers 268.9 to 318.5 ps (49.6 ps), SRAM pins 218.5 to
       262.8 ps (44.3 ps), target 40 ps at SS
   * - Clock insertion (``make check-clock-insertion``)
     - **fail**: latest register 318.5 ps, target 300 ps at SS
   * - Latency (``make check-latency``)
     - pass, 15 cycles (limit 16)
   * - Scan shift (``make scan-sim``)
     - pass, 17 chains
   * - Four-state after reset (``make xcheck``)
     - pass
   * - Equivalence (``make equivalence-final``)
     - pass: synthesized netlist equal to the RTL (72 s), routed netlist
       equal to the synthesized one (253 s)
   * - Views (``make check-views``)
     - **fail**: pins and GDS pass; the models read ``llr_valid`` setup
       42.8 ps below flat timing at SS and ``scan_in[13]`` hold 8.9 ps
       above it (tolerance -30 to +6 ps); 7 slacks out at SS, 2 at FF
   * - Reports (``make reports``)
     - written: ``latency_report.rst`` and ``fanout_report.rst`` here are
       their copies

Release run
~~~~~~~~~~~

``signoff run signoff/fulton_eq.toml -j 5 --release --out
build/signoff_release`` on the same build. Its lines, as far as the run had
reached when this record was written::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 3 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 81 s
  PASS  size         2 of 2 items passed, 88 s
  PASS  structure    6 of 6 items passed, 171 s
  PASS  placement    4 of 4 items passed, 174 s
  PASS  grid         7 of 7 items passed, 264 s
  PASS  crossings    10 of 10 items passed, 635 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  equiv        6 of 6 items passed, 905 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
  PASS  bench        16 of 16 items passed, 1101 s
  PASS  coverage     3 of 3 items passed, 1200 s
          note: 41 points in constant functions, or in code that constants switch off, are not counted
  PASS  lvs          7 of 7 items passed, 1251 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  electrical   13 of 13 items passed, 1973 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 1975 s
  PASS  slack        42 of 42 items passed, 1990 s
          note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 1991 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  macros       11 of 11 items passed, 2430 s
  PASS  power        4 of 4 items passed, 3418 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  ir           2 of 2 items passed, 4394 s
          note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 17 pin shapes on M9
  PASS  routing      6 of 6 items passed, 4565 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  gatesim      24 of 24 items passed, 5583 s
  PASS  exceptions   3 of 3 items passed, 5833 s
  FAIL  constrained  18 of 19 items passed, 5836 s
          fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): rst_n
          note: timed by set_max_delay alone, with no port budget: apb_rst_n
  PASS  clocks       16 of 16 items passed, 5837 s
  PASS  sdc          21 of 21 items passed, 5838 s

At 21:26 UTC the run had not yet reported mutants, rtl, drc, goals, faults
and record, and this record was written then; the session's time ran out before the run could end, so it
has no verdict. The faults check cannot pass: four of its faults plant on
own checks that fail on the clean design, and they are listed in
``signoff/pending``. The constraint check failed on ``rst_n`` (port_hold: setup timed by the
port budgets, hold cut), as the early sign-off of CI had shown on the same
constraints; the next commit corrects the constraint. The clock check of
the sign-off passed, 16 of 16 items.

Figures read from the run's own logs: static IR drop 0.85% on VDD and
0.98% (6.83 mV) on VSS, and about 0.101 W on the workload. The slack check
passed in func and shift at SS, TT and FF; its figures sit in the report
that the run writes at its end, which does not exist yet.

Freeze run
----------

``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` ran on a clean
checkout of commit eb15532 (RTL of 9ddeb45), from synthesis to GDS and
through the whole sign-off and the project's own checks, in 104 minutes. The
layout equals the one of the clock-tree run with groups of 256 in
``clock_tree.rst`` (setup +12.06 ps, hold +4.42 ps in the flow's final
report). ``runs/signoff.csv`` holds the figures that this run recorded.

The sign-off's lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 81 s
  PASS  design       14 of 14 items passed, 84 s
  PASS  bench        16 of 16 items passed, 96 s
  PASS  placement    4 of 4 items passed, 144 s
  PASS  structure    6 of 6 items passed, 147 s
  PASS  coverage     3 of 3 items passed, 172 s
          note: 41 points in constant functions, or in code that constants switch off, are not counted
  PASS  grid         7 of 7 items passed, 214 s
  PASS  crossings    10 of 10 items passed, 402 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  equiv        6 of 6 items passed, 448 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
  PASS  lvs          7 of 7 items passed, 888 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  electrical   13 of 13 items passed, 958 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 966 s
  PASS  slack        42 of 42 items passed, 982 s
          note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 986 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  macros       11 of 11 items passed, 1083 s
  PASS  power        4 of 4 items passed, 2136 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  gatesim      24 of 24 items passed, 2154 s
  PASS  routing      6 of 6 items passed, 2498 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  ir           2 of 2 items passed, 2715 s
          note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 17 pin shapes on M9
  PASS  mutants      2 of 2 items passed, 2894 s
          note: survivor 2 (all): rtl/demap.sv:230: u_core_reset.stage2_n stuck at 1 as the condition of 'request_valid <= '0;', in the logic of u_demap.request_valid
          note: survivor 14 (all): rtl/idft_rotate_square.sv:48: bit 4 of 'b_low[i] ? a_low : 7'd0' stuck at 1 in 'total + ({8'd0, b_low[i] ? a_low : 7'd0} << i)', in the logic of u_idft.u_twiddle.u_square.partial (Yosys's $add, pin B, bit 10 of 13)
          note: survivor 18 (all): rtl/reset_sync.sv:13: u_core_reset.stage1_n stuck at 1
          note: survivor 92 (control): rtl/idft_engine.sv:292: 'state == Idle && idft_start' stuck at 1 as the condition of 'if (state == Idle && idft_start) begin', in the logic of u_idft.total_quads
          note: survivor 102 (control): rtl/symbol_control.sv:349: u_symbol_control.demap_launch stuck at 1 as the condition of 'if (demap_launch) begin', in the logic of u_symbol_control.demap_unit
  PASS  exceptions   3 of 3 items passed, 2965 s
  PASS  constrained  19 of 19 items passed, 2968 s
          note: timed by set_max_delay alone, with no port budget: apb_rst_n, rst_n
  PASS  clocks       16 of 16 items passed, 2968 s
  PASS  sdc          21 of 21 items passed, 2968 s
  PASS  drc          3 of 3 items passed, 3338 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
          note: the deck ran on 221 of the die's 1102 windows; --seed draws others
          note: 132149 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  rtl          7 of 7 items passed, 4530 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
          note: not a full proof: 4091 of 107885 compare points rest on 20000 random cycles (u_demap.g_lane[0].u_llr.product[0][23], u_demap.g_lane[0].u_llr.scaled[0], u_demap.g_lane[0].u_llr.scaled[10] and 4088 more)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fulton_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures: setup slack +18.9 ps and hold slack +1.7 ps over every
mode and corner, power 101.1 mW on the workload, static IR drop 0.90%
(6.28 mV), 0 DRC violations beyond the rules that stock blocks break, 0
router violations, mutants 90% and 90%.

The project's own checks of that run all passed but the clock report
(latest register 315.9 ps against 300 ps). Both equivalence proofs ended
with equal netlists: synthesized against the RTL in 65 s, routed against
synthesized in 180 s.
