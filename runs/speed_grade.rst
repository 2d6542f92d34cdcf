Release 1.2: the 1.2 GHz speed grade
====================================

Release 1.2 closes the released block at 1.2 GHz (833.3 ps) on the released
outline, so that one layout serves two grades: the specification's 1.125 GHz
(888.8 ps) and 1.2 GHz. Both grades sign off the same netlist, DEF, GDS and
views: ``signoff/fulton_eq.toml`` with ``constraints/fulton_eq_func_1125.sdc``
and ``design.json``, and ``signoff/fulton_eq_1200.toml`` with
``constraints/fulton_eq_func.sdc`` and ``design_1200.json``. Synthesis, the
flow, the placed and routed reports, the gate-enable timing, the fanout and
copy traces and the views read the 833.3 ps file. Port budgets, uncertainty
and derates are those of release 1.1, in picoseconds.

Each figure names its run. Runs B0, A1 and A2 were made in working trees at
the commits named; the release figures come from the clean-checkout run in
``runs/signoff.rst``.

Baseline (run B0)
-----------------

Run B0 is release 1.1's RTL and flow with the core clock at 833.3 ps (commit
1a78010: the SDC split and the 1.2 GHz configuration, no other change).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 109,393 cells (release 1.1: 107,780), 32,527 registers, 41,157.4 um2;
       synthesis estimates the clock missed by 2 ps, on ``llr_valid``
   * - Placement (``build/placed``, SS, scan flops, clock gates, derates
       and uncertainty in, before the tree)
     - WNS +10.64 ps, TNS 0, no failing endpoint (target: no worse than
       -10 ps)
   * - After the tree and its repairs (flow)
     - setup +2.51 ps, hold +5.95 ps
   * - Routed, after the routed repair (flow)
     - setup +13.12 ps, hold +7.15 ps; final report +12.99 / +7.21 ps,
       TNS 0, no failing endpoint
   * - Skew trim
     - 0 buffers: the tree alone gave 35.7 ps of register skew at SS
       (registers at 278.3 to 314.0 ps)
   * - Sign-off timing, 1.2 GHz configuration (``--only timing``)
     - 8 of 8 timing checks pass; setup +18.4 ps (``func``, SS), hold
       +6.5 ps (FF, ``apb_addr[4]`` into ``u_apb_regs.bus_addr[4]``)
   * - Hold buffers
     - 6,697: 49 after placement, 3,160 after the tree, 3,488 at global
       routing, 0 from the trim (release 1.1: 9,812)
   * - SLVT share of the final routed netlist
     - 9.55% of 127,762 cells

No endpoint fails at 833.3 ps, placed or routed. The paths nearest the
clock, the 199 endpoints within 50 ps of it at SS in the sign-off's timing,
sort by unit as follows; no port, SRAM pin or clock-gate enable is among
them, and the complex accumulate of the MAC unit holds 9 of them.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints within 50 ps (SS, B0 sign-off timing)
   * - IDFT butterfly, register to register
     - 99
   * - Demapper lanes, register to register
     - 46
   * - IDFT twiddle generator, register to register
     - 40
   * - MAC unit, complex accumulate
     - 9
   * - Demapper order and scale units
     - 5
   * - Ports, SRAM pins, clock-gate enables
     - 0

What this tells: the logic of release 1.1 meets 833.3 ps once synthesis and
the flow's repairs aim at it. Synthesis sized the cells for the shorter clock
(1,613 cells more than release 1.1's netlist, none of them registers), and the
placement repair reached +10.6 ps where release 1.1's RTL alone had been
expected near -41 ps (that estimate moved release 1.1's placed +14.6 ps by
the 55.5 ps of the two periods, at release 1.1's cell sizes).

RTL
---

No RTL change was needed for timing: no class of path fails at 833.3 ps,
placed or routed, so no stage, operand split or adder change has a long path
to mend. The function stays release 1.1's, bit for bit (the locked bench
passes at 0.8333 ns), the equalizer latency stays exactly 15 cycles, and the
symbol time in cycles is release 1.1's.

One RTL change was needed for the register fanout (attempt A3 below):
synthesized for the shorter clock, the butterfly's low-by-low multiplies took
a structure in which one value bit drives more than 24 sinks. The change
splits that multiply; it keeps the arithmetic bit for bit and adds 64 copy
registers, which the fanout report traces as RTL copies.

Attempts
--------

A1: scan chains ordered by clock branch, whole chains (not kept)
    ``flow/scan_reorder.tcl`` after the tree, with every chain reordered as
    one window: the flops of each leaf clock net together, the groups in the
    order of their mean stitched position. On run B0's tree-stage database
    (a probe, after its repairs) this cut the leaf clock changes along the
    chains from 14,076 to 1,699, but lengthened the scan wire from 53,424 to
    81,812 um and moved almost every link. In the flow the tree stage's
    repair then ended at -55.3 ps with 178 failing endpoints (it starts at
    -1,087 ps on an enable net of the butterfly's clock-gate copies in both
    runs; B0's repair closes it, A1's did not). The repair was held at
    ``scan_out[1]`` for most of its rounds, since the chain's new last flop
    lay far from its port, and the flops' outputs carried the new links'
    wire. The run was stopped at the tree stage.

A2: scan chains ordered by clock branch, windows of 32 (kept)
    The same script keeps each chain's first and last flop at their ports
    and reorders window by window of 32 stitched units, going to the nearest
    flop of the group next. On the probe, windows of 16, 32, 64 and 128
    gave 7,564, 6,203, 4,822 and 3,499 leaf changes for 63,462, 67,618,
    72,221 and 75,288 um of scan wire; 32 was taken as the middle. In the
    flow (commit fa79885):

    * leaf clock changes 14,076 to 6,203, scan wire 53,424 to 67,833 um,
      longest link unchanged at 151 um;
    * hold buffers after the tree 3,160 to 1,970, at global routing 3,488 to
      2,748: 4,767 in all against B0's 6,697 and release 1.1's 9,812;
    * flow final setup +11.89 ps, hold +5.54 ps (B0: +12.99 / +7.21);
    * sign-off slack of the 1.2 GHz configuration (``--only
      slack,electrical``): setup +15.4 ps, hold +4.7 ps (FF, ``bin_data[121]``
      into ``u_ingest.data_q[121]``, an input hold under its port budget);
    * register skew at SS 33.8 ps from the tree alone; the trim adds no
      buffer;
    * all 17 chains flush in the scan shift test of the routed netlist.

    It costs 1.1 ps of flow setup, 1.7 ps of hold margin, and 14,409 um of
    scan wire on M2 and M3; it saves 1,930 hold buffers (about 380 um2).

A3: the butterfly's low-by-low multiply split (kept; the release layout)
    Run A2's placed design failed the register fanout check: 8 bits of
    ``u_idft.u_butterfly.value_1[o][1][1][2]`` drove 26 to 27 sinks (limit
    24). Synthesis for 833.3 ps built each of the eight low-by-low multiplies
    (the constant's low part times the value's low part) so that value bit 2
    reads 25 to 26 cells, where release 1.1's netlist read at most 23 on any
    operand bit. The multiply is now written as the constant's high four bits
    times ``value_1[o][1][1]`` plus its low five bits times a new copy
    ``value_low_1[o]`` of the value's low eight bits (commit d07a3a4). Each
    copy feeds about half the rows.

    * synthesis: 109,010 cells (B0: 109,393), 32,591 registers (+64), the
      largest datapath register reads 22 cells;
    * placed (``build/placed``): WNS +8.28 ps, TNS 0, no failing endpoint;
    * register fanout after placement: largest 23 (limit 24), 5,350 RTL
      copies traced;
    * the tree gave 54.9 ps of register skew at SS this time (registers at
      275.9 to 330.8 ps); the trim buffered 501 leaf nets and left 36.0 ps,
      and the routed repair added 811 hold buffers behind them;
    * flow final setup +22.11 ps, hold +7.74 ps; global route left 10 tracks
      of overflow on 10 gcell edges, and detailed routing ended with no
      violation;
    * sign-off slack (``--only slack,electrical``): +26.2 ps setup and
      +7.6 ps hold at 1.2 GHz, +81.7 ps and +7.6 ps at 1.125 GHz;
    * scan chains ordered by clock branch as in A2: leaf clock changes
      14,163 to 6,185, scan wire 52,729 to 65,969 um;
    * hold buffers 5,605: 50 after placement, 2,062 after the tree, 2,682 at
      global routing, 811 in the routed repair after the trim;
    * SLVT share of the final routed netlist 14.71% of 126,348 cells.

Hold buffers by cause
---------------------

``make layout-cells`` follows each hold buffer of the final layout through
the next ones to the pins that its chain ends on.

.. list-table::
   :header-rows: 1

   * - Chains ending on
     - A2: buffers (pins)
     - A3, the release layout: buffers (pins)
   * - scan inputs (SI)
     - 2,732 (2,245)
     - 3,616 (2,788)
   * - data inputs (D)
     - 1,913 (1,262)
     - 1,819 (1,082)
   * - SRAM inputs
     - 49 (49)
     - 50 (50)
   * - mixed ends
     - 67 (112)
     - 48 (79)
   * - other cell inputs
     - 6 (9)
     - 72 (130)
   * - all
     - 4,767
     - 5,605

Release 1.1's run 7 had 4,918 scan inputs behind hold chains; with the
chains ordered by clock branch 2,245 (A2) and 2,788 (A3) remain, and the
hold buffers stay well under release 1.1's 9,812. The remaining scan links
cross leaf nets at window edges and inside windows whose flops sit on
several leaves, and the flow pads every end under its 5 ps hold margin. On
A3, 811 of the buffers come from the routed repair after the skew trim,
whose later leaf clocks cost hold at the trimmed registers' inputs.

Clock tree
----------

The register skew at SS stayed within the plan's 40 ps in every attempt
that was routed: 35.7 ps (B0) and 33.8 ps (A2) from the tree alone, and
36.0 ps on A3 after the trim. The tree builder's result follows the
placement it is given: on A3's placement it left 54.9 ps (registers at
275.9 to 330.8 ps), so the trim that release 1.1 added is what holds the
40 ps on the release layout, as design review row G4 asks. There it
buffered 501 leaf clock nets in two rounds, and the routed repair added 811
hold buffers behind them; on release 1.1's layout it had added 131 and
1,780. Whether the tree alone reaches 40 ps is a matter of the layout at
hand, so the trim stays in the flow for every layout.

``make check-clock-skew`` and ``make check-clock-insertion`` on the release
layout (working-tree run of commit 20d2527, equal to the clean checkout's
layout):

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - SS
     - ``clk`` registers (32,311)
     - 294.9
     - 330.9
     - 36.0
   * - SS
     - ``clk`` SRAM clock pins (9)
     - 197.4
     - 213.4
     - 16.0
   * - SS
     - ``apb_clk`` registers (280)
     - 122.3
     - 131.0
     - 8.7
   * - FF
     - ``clk`` registers
     - 192.4
     - 235.0
     - 42.6
   * - FF
     - ``clk`` SRAM clock pins
     - 133.5
     - 146.7
     - 13.2

Clock insertion at SS reads 330.9 ps at the latest register against the
plan's 300 ps (331.5 ps in release 1.1); it stays in ``signoff/pending``
under the project's own key. The plan's 40 ps is judged at SS; at FF the
registers spread over 42.6 ps, which no target judges.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are from its clean-checkout run (commit c016bc3) and
release 1.2's from the clean-checkout run of commit e873cc0
(``signoff.rst``), unless the cell says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at 1.125 GHz (sign-off, SS)
     - +27.5 ps
     - +81.7 ps
   * - Setup at 1.2 GHz (sign-off, SS)
     - -28.0 ps by subtraction of the periods (55.5 ps) from +27.5 ps on
       the same paths; not run
     - +26.2 ps
   * - Hold (sign-off, FF)
     - +8.3 ps
     - +7.6 ps at both grades
   * - Placed WNS at SS
     - +14.6 ps at 888.8 ps
     - +8.28 ps at 833.3 ps
   * - Cells after synthesis
     - 107,780
     - 109,010 (109,001 by the sign-off's count)
   * - Cells after layout, taps and fill apart (``make layout-cells``)
     - 127,834
     - 125,775 (working tree of commit 20d2527, the same layout)
   * - Cell area after layout
     - 45,058.8 um2
     - 44,980.7 um2
   * - Power on the workload at 1.125 GHz
     - 85.83 mW
     - 87.26 mW
   * - Power on the workload at 1.2 GHz
     - not run
     - 92.72 mW
   * - SLVT share of the final routed netlist (``make check-vt``)
     - 8.44% of 128,407 cells (measured on its clean build's final DEF;
       4.57% of 117,368 after placement)
     - 14.71% of 126,348 cells
   * - Clock insertion at SS, latest register
     - 331.5 ps
     - 330.9 ps
   * - Register skew at SS
     - 35.8 ps (131 trim buffers)
     - 36.0 ps (501 trim buffers)
   * - Hold buffers
     - 9,812
     - 5,605
   * - Register fanout after placement, largest
     - 24
     - 23
   * - Symbol time, 270 PRB
     - 23,916 cycles (21.26 us)
     - 23,916 cycles (19.93 us at 1.2 GHz, 21.26 us at 1.125 GHz)

