Area and power recovery
=======================

Release 1.0 (commit 6804153) is signed off, but its netlist spends cells,
area and power that do no work, and its placement starts far from closure.
This record measures release 1.0, then gives each recovery with its cause
and its figures before and after. Release 1.1 keeps the function, every
target of the specification, the outline, the pins and the macro placement.

Release 1.0
-----------

The figures below come from a rebuild of release 1.0: ``make final`` on a
clean clone of commit f3e7082 (the design of commit 6804153 with its
records), run 1 in the table at the end. The flow reproduced the recorded
layout: final setup +4.31 ps and hold +9.34 ps in the flow's report, as in
the release. Synthesis gave 123,421 cells, 9 more than the recorded sign-off
run (123,412), because synthesis does not repeat exactly from run to run.
The power is ``signoff run --only power`` on this build, which gave
102.31 mW, the recorded figure, split by ``make power-split``.

Cells after synthesis (``make synth-cells``):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - Registers (``DFFHQNx1``)
     - 32,443
   * - of which register copies written in the RTL
     - 5,229
   * - Inverters on a register's QN output only
     - 10,590
   * - Inverters on a register's D input only
     - 2,993
   * - Inverters between two registers (QN of one, D of the next)
     - 3,073
   * - Other inverters
     - 8,561
   * - Clock gates
     - 73
   * - Buffers and ties
     - 60
   * - Other logic
     - 65,619
   * - SRAM macros
     - 9
   * - Total
     - 123,421

So 16,656 inverters, one for every two registers, sit beside a register, and
13,663 of the 32,443 register outputs have one.

Cells after layout by origin (``make layout-cells``). Each final cell is
followed back to the first stage DEF in which it appears. Area is the LEF
size.

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um2)
   * - Synthesis, unchanged
     - 42,776
     - 5,467.7
   * - Synthesis, resized by a repair
     - 45,723
     - 3,802.3
   * - Synthesis, clock gates swapped for the tree
     - 73
     - 22.4
   * - Scan flops (swapped from synthesis)
     - 32,439
     - 11,841.5
   * - Scan chain buffers
     - 23
     - 1.7
   * - Clock tree, trunk, gate copies and SRAM branch
     - 1,526
     - 320.7
   * - Hold buffers (placement, tree, global route, routed repair)
     - 73 + 2,003 + 2,908 + 587 = 5,571
     - 433.8
   * - Setup repair during global placement (kept rebuffers)
     - 6,479
     - 395.8
   * - Setup repair at placement (rebuffer, remap, slew)
     - 4,329
     - 306.3
   * - Setup repair after the tree
     - 3,768
     - 356.0
   * - Setup repair at global route and routed repair
     - 322
     - 36.7
   * - Port buffers (placement) and input buffers at the pins
     - 401 + 63
     - 31.4
   * - SRAM macros
     - 9
     - 23,046.2
   * - Total without taps, ties and fill
     - 143,502
     - 46,062.5
   * - Taps and tie cells (counted apart)
     - 8,530
     - 256.9
   * - Decaps and fillers (counted apart)
     - 218,347
     - 29,634.8

The repairs removed 2,401 synthesized cells (192.1 um2), most of them
buffers and inverters, so kept and removed cells give back the 123,421 of
synthesis. The flow reports a design area of 46,319 um2 at 44% utilization
of the outline.

Power on the workload, by group. The SRAM row holds the Liberty power of the
macros and the sign-off's fixed 3.0 mW for each 256x256 macro and 1.0 mW for
the seed macro (25.0 mW in all). The groups do not overlap, and a register's
clock-pin power stays in the registers row, because the power report gives
one internal power for each instance.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
   * - Clock tree buffers and inverters
     - 1,492
     - 12.98
   * - Clock gates
     - 107
     - 0.14
   * - Registers
     - 32,443
     - 28.20
   * - Combinational logic
     - 110,014
     - 7.20
   * - SRAM macros
     - 9
     - 53.80
   * - Total
     -
     - 102.31

Power by unit. A synthesized cell without a unit in its name takes the unit
of the named cells that it drives, so the clock tree's upper levels and the
scan enable's repair buffers, which serve every unit, form rows of their
own.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Power (mW)
   * - ``u_mac`` (equalizer)
     - 7,055
     - 4.24
   * - Bin buffers, SRAMs included
     - 11,721
     - 51.53
   * - ``u_idft``, seed SRAM included
     - 82,991
     - 31.92
   * - ``u_scale``
     - 4,327
     - 1.24
   * - ``u_demap``
     - 26,157
     - 8.22
   * - The rest
     - 6,028
     - 1.19
   * - Upper clock tree
     - 257
     - 3.81
   * - Repair buffers of several units
     - 5,162
     - 0.17
   * - Logic of several units
     - 367
     - 0.01
   * - Total
     -
     - 102.31

The registers alone take 28.2 mW, and an ungated register takes about
1.6 uW against 0.15 to 0.26 uW behind a mostly closed gate. The butterfly's
6,855 registers, which have no enable, take 10.9 mW.

Inverters beside registers
--------------------------

The scan flops have only a QN output, so a register that holds the value of
the RTL needs an inverter wherever its true value is read. Synthesis keeps
every register of the RTL under its name and polarity (register policy
``keep``, kept registers and the same-polarity rule in the synthesis
script), because the sign-off's ``rtl`` check pairs the routed netlist's
registers with the RTL's by name and compares their next states. Synthesis
trials on the release RTL, one setting changed at a time, showed which
setting holds the inverters:

.. list-table::
   :header-rows: 1

   * - Synthesis settings
     - Cells
     - Registers
     - Registers that store the complement
     - Inverters between two registers
   * - Release 1.0 (keep, kept registers, same polarity)
     - 123,421
     - 32,443
     - 0
     - 3,073
   * - Same-polarity rule left out
     - 123,421
     - 32,443
     - 0
     - 3,073
   * - Kept registers left out
     - 108,182
     - 26,752
     - 0
     - 2,980
   * - Policy ``free``, kept registers
     - 122,198
     - 32,443
     - 0
     - 3,074
   * - Policy ``free`` alone
     - 103,070
     - 26,645
     - 10,410
     - 403

Only the free policy without kept registers lets a register store the
complement, and then synthesis also joins 5,206 of the RTL's 5,229 register
copies, which the fanout limit needs. Keeping the copy registers by
``set_dont_touch`` gave each copy its own logic (145,516 cells). Marking the
copy registers ``(* keep *)`` in the RTL kept them apart and let 12,459
registers store the complement: 108,090 cells, proved equal to the RTL by the
equivalence checker in 92 s (run 3). The sign-off's ``rtl`` check then
failed, as its register matching allows no complement and the free policy
also renames the bits of unpacked arrays::

  FAIL  rtl  3 of 6 items passed, 1022 s
    fail registers: 18433 of 28338 registers' next states differ from the RTL
    note: 9835 registers of the RTL have no partner: u_demap.g_lane[0].u_llr.tile[0][43], ...

So every register keeps its polarity, and an inverter can go only where the
logic that reads a register can take its QN output as it is.

The largest such group was the bin buffers' write data: 2,048 inverters
between the ``wdata_q`` registers and the SRAM data pins. These registers
now hold the write word inverted and drive the macro from QN, which the RTL
states as ``write_data (~wdata_inverted_q)``. Most of the other inverters on
register outputs stood on the hold multiplexers of registers with an
enable, where the register's own value comes back through an inverter to an
AO32 cell at its D input. Synthesis can turn every enable of 16 bits or
more into a clock gate (``set_clock_gating -cells ICGx1_ASAP7_75t_R
-min_bits 16``), which removes the multiplexer and its inverter from each
gated bit: it built 495 gates for 7,495 bits. With its test enables joined
to ``scan_en`` in the layout (``flow/scan_swap.tcl``) and synthesis at high
effort, this gave 109,587 cells, routed at +36.8 ps setup and +6.3 ps hold
in the sign-off's slack check, with the equivalence proofs and the sign-off's
``rtl`` check passing (run 5). But the rebuilt operand logic raised the
register fanout after placement to 34 sinks, with 79 datapath bits over the
specification's 24 (``u_demap.gain`` 34, ``u_idft.u_butterfly.value_1`` 33,
``u_idft.issue_second`` 31 and five more groups). The RTL's register copies
hold the fanout to 24 only for the operand logic that synthesis builds at the
default effort without inferred gates. Synthesis can copy registers by
itself, but not registers behind its own gates nor, without a reset,
registers whose copy could power up otherwise, and neither case was taken
further. The first release 1.1 candidate (commit 802ca2c, run 6) therefore
kept the inverted write data and left out the inferred gates and the high
effort: 122,107 cells.

The fourth attempt (run 7) keeps the inferred gates at the default effort
and removes the inverters between registers in the RTL itself. With the
gates, 3,749 inverters still joined the QN output of one register to the D
input of another that copies it, mostly in delay chains (the twiddle,
butterfly and demapper pipes, the next and active weight sets, the read word
and output entries of the IDFT, the seed and ring registers of the twiddle
generator, the descriptor copies of the symbol control). Where register B
copies register A, the RTL now declares B to hold the complement (``b_n <=
~a``, read as ``~b_n``), so that A's QN drives B's D directly, and the next
register of the chain takes B's QN in turn. Every register stays an RTL
register under its RTL name, so the sign-off's ``rtl`` check pairs them as
before, and synthesis keeps its polarity rule. In each unit a complement was
kept only where synthesis gave fewer cells; storing a multiplier's output
inverted, for example, cost cells and was undone. Behaviour at the ports is
unchanged: the twelve bench runs, the IDFT and twiddle unit benches and the
MAC latency bench pass, and the equivalence checker proves the synthesized
netlist equal to the RTL in 97 s.

The rebuilt logic raised a few register fanouts over 22 in the netlist, so
the RTL gained 84 register copies: the butterfly's output shift has a copy
for each half byte and each limit test, the IDFT's local mode one more copy
for the high half of the low eight bytes, its gather kind one copy a byte,
and the demapper's threshold modulation one copy a third. The largest
placed fanout is then 24 (``u_idft.u_butterfly.constant_1``, a multiplier
operand), the limit, as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Synthesis of run 7
     - Cells
     - Inverters between two registers
     - Largest register fanout in the netlist
   * - Release 1.1 candidate RTL with inferred gates
     - 111,769
     - 3,749
     - 26
   * - Complement stages in the IDFT butterfly alone
     - 109,975
     - 2,955
     - 26
   * - Twiddle generator alone
     - 110,140
     - 3,099
     - 25
   * - IDFT engine and bin buffers alone
     - 110,514
     - 3,388
     - 25
   * - Equalizer alone
     - 110,410
     - 3,106
     - 26
   * - Demapper, scale unit and symbol control alone
     - 109,503
     - 2,757
     - 25
   * - All units together
     - 107,782
     - 316
     - 26
   * - All units and the 84 copies (release 1.1)
     - 107,780
     - 317
     - 23

The unit trials are separate syntheses of the same candidate RTL with one
unit's complement stages each; their savings overlap, and a change of a few
register bits moves a few hundred cells elsewhere in the netlist.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Inverters beside registers
     - Clock gates
     - Largest register fanout in the netlist
   * - Release 1.0
     - 123,421
     - 16,656
     - 73
     - 23
   * - Inferred clock gates (run 2)
     - 112,498
     - 12,807
     - 568
     - 27
   * - Inferred gates, the RTL's two new gates (run 4)
     - 112,090
     - 12,670
     - 570
     - 28
   * - Inferred gates, write data inverted, high effort (run 5)
     - 109,587
     - 11,260
     - 570
     - 33 (34 after placement)
   * - High effort alone, the RTL's two new gates
     - 119,932
     - 15,403
     - 75
     - 33
   * - First 1.1 candidate: write data inverted, the RTL's two new gates (run 6)
     - 122,107
     - 14,794
     - 75
     - 23
   * - Release 1.1: run 6 with inferred gates, complement stages and copies (run 7)
     - 107,780
     - 7,740
     - 572
     - 23 (24 after placement)

The first three attempts missed the goal of at most 110,000 cells (inferred
gates with high effort: fanout; the free policy: the ``rtl`` check; high
effort alone: fanout). The fourth meets it with 107,780 cells, 2,220 under
the goal. Of the 7,740 inverters still beside registers, 317 sit between
two registers, 4,797 on an output only and 2,626 on an input only
(``make synth-cells``). The fanout in the netlist is counted through buffers
and inverters by a script of the run, and reads one less than the placed
check.

Clock power
-----------

In release 1.0, 16,495 of the 32,443 registers (50.8%) sat behind one of the
RTL's 73 clock gates. The gate-duty monitor (``make gate-duty``) runs the
testbench's ``workload`` run on a synthesized netlist and counts the cycles
in which each gate's enable is high, out of 142,774 core clock cycles out of
reset. About 11,800 of them load the seed table before the first symbol.
The table gives the share of each group behind a gate and the mean duty of
its gates, weighted by their registers. Registers without a gate clock in
every cycle.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers in 1.0
     - Gated in 1.0
     - Duty in 1.0
     - Registers in 1.1
     - Gated in 1.1
     - Duty in 1.1
   * - IDFT twiddle generator
     - 4,649
     - 83.7%
     - 37.4%
     - 4,649
     - 95.9%
     - 32.4%
   * - IDFT butterfly
     - 6,855
     - 0
     - (every cycle)
     - 6,893
     - 97.6%
     - 42.7%
   * - Rest of the IDFT engine
     - 6,305
     - 83.2%
     - 11.6%
     - 6,339
     - 87.9%
     - 3.7%
   * - Demapper
     - 5,459
     - 29.2%
     - 0.7%
     - 5,471
     - 95.6%
     - 9.1%
   * - Scale unit
     - 723
     - 0
     - (every cycle)
     - 723
     - 87.3%
     - 10.0%
   * - Bin buffers' read registers
     - 2,156
     - 95.0%
     - 3.2%
     - 2,156
     - 95.0%
     - 3.2%
   * - Rest of the bin buffers
     - 2,756
     - 92.9%
     - 1.5%
     - 2,756
     - 93.6%
     - 1.6%
   * - Equalizer (``u_mac``, ``u_weights``, ``u_ingest``)
     - 2,490
     - 31.4%
     - 2.1%
     - 2,490
     - 36.3%
     - 3.1%
   * - Symbol control
     - 578
     - 64.7%
     - 0.0%
     - 578
     - 92.9%
     - 0.0%
   * - APB registers
     - 436
     - 0
     - (every cycle)
     - 436
     - 48.4%
     - 34.6%
   * - All
     - 32,443
     - 50.8%
     - 13.3%
     - 32,527
     - 88.9%
     - 18.2%

The largest groups without a gate were the butterfly, whose 6,855 registers
took 10.9 mW, and the demapper's fold and lane stages. Neither has an
enable in the RTL, yet the butterfly works for 42.7% of the workload and the
demapper's lanes for 13.7%. Each now has a gate of its own in the RTL,
opened while a sample is on its way through it. The gate is the RTL's
clock-gate wrapper, so the tree treats it as every other gate: it is swapped
for the SLVT ``ICGx4``, moved to the middle of its registers, and split into
copies of at most 256 registers (``flow/cts_pre.tcl``).

Release 1.1 adds the gates that synthesis infers for every enable of 16
bits or more (run 7): 572 gates in the netlist, 28,904 of the 32,527
registers (88.9%) behind a gate, with a mean duty of 18.2%. Nine of them,
with 135 registers, are open nearly always (the scale unit's
``mean_numerator`` and ``mean_divisor``, whose enable is the unit's idle
state, and the APB side's ``seed_address`` and ``seed_data``), and a few
never open on the workload (such as the IDFT's straddle registers, unused at
270 PRB). The multiply-accumulate products of ``u_mac`` and the ingest
registers still clock every cycle.

The enables close at every gate (``make gate-enables``): worst setup
+108.5 ps and worst hold +143.7 ps at SS over the 628 enable pins of the
release 1.1 layout (572 gates and their copies, build of the release run),
none failing; run 7's layout gave +110.7 and +142.3 ps. On the first
candidate (run 6, 75 gates and 148 enable pins) the figures were +61.5 ps
and +177.1 ps. There, after the tree, the repair started at -983.8 ps on
``u_demap.u_lane_gate.u_icg_copy13/ENA``, whose enable meets the gate's
early clock, and closed it.

Placement far from closure
--------------------------

On release 1.0 the placement repair started at -307.8 ps with 3,541 failing
endpoints, inserted 8,758 buffers, resized 69,573 cells, removed 15,600
buffers again and stopped at -227.6 ps, as it took the target to be out of
reach (RSZ-9960). The placed paths were read on the release's placement
databases with the flow's constraints. Before the repair, 2,781 register
ends failed by up to -330.3 ps, and 1,473 more ends were ``scan_en`` to the
SE pins of scan flops and clock gates, failing by up to -165 ps. No
clock-gate enable and no SRAM pin failed. The worst register path is logic
depth (27 gates, 895.8 ps of cells and 131.7 ps of wire over 85 um)::

  u_idft.u_butterfly.cosine_re_low[0] -> u_plus.first[0][0][1][0][5]   arrival 1156.6  slack -330.3
    _177285_ OA332x1_ASAP7_75t_R 68.2 | _177292_ AO332x1_R 63.0 | _224872_ FAx1_R 83.9 ...

The cause was the ``scan_en`` check. The flow's functional constraints leave
``scan_en`` free so that the shift paths get hold repair, and so they also
timed it as a 340 ps input at 888.8 ps into 32,512 scan and clock-gate test
enables. The sign-off holds ``scan_en`` by case analysis in both modes, so it
never times that path. In the flow it drove the timing-driven global
placement (TNS -299.3 ns, against -15.9 ns without it), which moved 13,626
cells from LVT to RVT, many on the datapath, and its thousands of nearly
critical ends made the repair's first steps fail and stop::

  0  | -307.815 | -256400.8 |  3541
  1s | -315.234 | -633195.4 | 11581
  2b | -310.047 | -975149.3 | 17458
  [INFO RSZ-9960] The target was taken to be out of reach ...

The repair after the tree then started at -598.9 ps on
``u_idft.u_twiddle.u_pipe_gate.u_icg_copy10/SE``. The other candidates did
not show in the placed paths: the port budgets count from the ideal edge
before the tree and from the reference register after it, with the same
effect; the SRAM clock branch and the buffers at the pins come after
placement; and the clock-gate enables, which the flow times for the tree to
come, did not fail. The freeze netlist, placed again with today's tools,
started at -263.8 ps and ended at -97.8 ps with the same artefact, so the
recorded -16.1 ps of the freeze does not reproduce.

The flow now bounds ``scan_en`` by its shift budget (a maximum delay of
7,840 ps from the port, the 10 ns shift period less 2.5 ns outside the
block, counted from the port's input delay) and no longer at speed. Hold
from ``scan_en`` and the shift paths stay timed. Synthesis and the sign-off
see the constraints as before. In a scratch run on the release 1.0 netlist
with the setup check from ``scan_en`` simply cut, the placement met +15.19 ps
with no failing endpoint, the placement repair inserted 1,403 buffers and
removed 2,459, and the tree ended at +15.06 ps setup and +5.71 ps hold (not
routed). A bound is kept instead of a cut, so that ``scan_en`` stays timed
against the shift period. On the first release 1.1 candidate (run 6) the
placement repair started at -227.6 ps on 14 ends (``scan_out`` paths that
the stitching leaves), inserted 865 buffers, removed 2,253 and ended at
-15.0 ps with 3 failing endpoints (TNS -42.3 ps), within the project's
-45 ps. On the release 1.1 netlist (run 7) it starts at -196.3 ps on 13
such ends, inserts 1,035 buffers, removes 2,341 and ends at +15.1 ps with
no failing endpoint (+14.6 ps after detailed placement). The setup repairs
after placement add fewer cells than in release 1.0 (881 after the tree and
at global route, against 4,090), but the hold repair adds more (8,032
against 5,571, see below).

Outline
-------

The floorplan sized the L from the synthesized cell area at 54% utilization,
so the first layouts of this release (runs 2 to 5) came out smaller, with a
core of 364.23 x 280.26 um, and moved the macros and pins. The core and the
notch are now fixed at release 1.0's 369.306 x 284.040 um and 184.680 x
142.020 um (``flow/config.mk``), and the floorplan check holds the L to the
released 78,669.4 um2. The die, the 441 pins and the nine macros of the
release 1.1 layout equal release 1.0's in the DEF. The synthesized cells
and the macros fill 52.56% of the L at the floorplan (54.01% in release 1.0,
53.94% on the first 1.1 candidate).

Release 1.0 against release 1.1
-------------------------------

The release 1.0 figures are those of run 1 and of its recorded sign-off;
the release 1.1 figures come from the release 1.1 run (run 8), ``make
signoff`` on a clean checkout of commit c016bc3 (``signoff.rst``). Run 8 is
run 7 with the register clock skew trim after detailed routing
(``clock_tree.rst``); synthesis and placement are run 7's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Source
   * - Cells after synthesis
     - 123,421 (123,412 in the recorded run)
     - 107,780 (107,771 by the sign-off's count)
     - run 1; release 1.1 run
   * - Inverters beside registers
     - 16,656
     - 7,740
     - ``make synth-cells``
   * - Clock gates in the netlist
     - 73
     - 572
     - 
   * - Registers behind a clock gate
     - 16,495 (50.8%)
     - 28,904 (88.9%)
     - ``make gate-duty``
   * - Cells after layout, taps and fill apart
     - 143,502
     - 127,834 (125,923 in run 7)
     - ``make layout-cells``
   * - Cell area after layout, macros included, taps and fill apart (um2)
     - 46,062.5
     - 45,058.8 (44,933.9 in run 7)
     - 
   * - Utilization of the L at the floorplan
     - 54.01%
     - 52.56%
     - ``make check``
   * - Placed WNS at SS (ps)
     - -227.6 (6,613 failing endpoints)
     - +14.6 (none failing)
     - flow placement log
   * - Setup repair cells kept after placement (tree, global route)
     - 4,090
     - 881
     - ``make layout-cells``
   * - Hold buffers (placement, tree, global route, routed repair)
     - 5,571
     - 9,812 (8,032 in run 7)
     - 
   * - Global-route overflow (gcell edges)
     - 1
     - 3
     - flow log
   * - Setup slack in the sign-off (ps)
     - +10.9
     - +27.5
     - slack check
   * - Hold slack in the sign-off (ps)
     - +9.2
     - +8.3
     - slack check
   * - Power on the workload (mW)
     - 102.31
     - 85.83 (85.38 in run 7)
     - power check
   * - Static IR drop, VDD / VSS
     - 1.09% / 1.00%
     - 0.82% / 0.75%
     - ir check
   * - Clock insertion at SS, latest register (ps)
     - 307.2
     - 331.5
     - ``make check-clock-insertion``
   * - Clock skew at SS, registers (ps)
     - 34.3
     - 35.8 (49.4 in run 7)
     - ``make check-clock-skew``
   * - SLVT share after placement
     - 6.13% of 136,664
     - 4.57% of 117,368
     - ``make check-vt``
   * - Largest register fanout after placement
     - 24
     - 24
     - ``make check-fanout``

Most of the added hold buffers stand on scan shift paths: in run 7, 4,918
scan inputs lay behind a chain of them, since neighbouring registers on
different gate branches of the wider tree were clocked up to 49 ps apart.
Run 8's skew trim adds 131 clock buffers and, through the routed repair,
1,780 more hold buffers, at the inputs of the trimmed registers that the
later clocks took under the repair's 5 ps hold margin (the chains end on
970 scan inputs and 732 D inputs, ``clock_tree.rst``).

Power by group and by unit on release 1.1 (``make power-split`` on the
build of the release run):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells in 1.0
     - Power in 1.0 (mW)
     - Cells in 1.1
     - Power in 1.1 (mW)
   * - Clock tree buffers and inverters
     - 1,492
     - 12.98
     - 1,166
     - 7.69
   * - Clock gates
     - 107
     - 0.14
     - 628
     - 0.67
   * - Registers
     - 32,443
     - 28.20
     - 32,527
     - 16.88
   * - Combinational logic
     - 110,014
     - 7.20
     - 94,086
     - 6.79
   * - SRAM macros
     - 9
     - 53.80
     - 9
     - 53.80
   * - Total
     - 
     - 102.31
     - 
     - 85.83

.. list-table::
   :header-rows: 1

   * - Unit
     - Power in 1.0 (mW)
     - Power in 1.1 (mW)
   * - ``u_mac`` (equalizer)
     - 4.24
     - 4.28
   * - Bin buffers, SRAMs included
     - 51.53
     - 51.48
   * - ``u_idft``, seed SRAM included
     - 31.92
     - 23.79
   * - ``u_scale``
     - 1.24
     - 0.40
   * - ``u_demap``
     - 8.22
     - 2.44
   * - The rest
     - 1.19
     - 1.01
   * - Upper clock tree
     - 3.81
     - 2.34
   * - Repair buffers of several units
     - 0.17
     - 0.09
   * - Logic of several units
     - 0.01
     - 0.00
   * - Total
     - 102.31
     - 85.83

The groups do not overlap, and each table adds up to the sign-off's
``power_mw``. The registers' clock-pin power stays in the registers row.
By unit, the IDFT falls by 8.1 mW, the demapper by 5.8 mW and the scale unit
by 0.8 mW. By group, the registers fall by 11.3 mW and the clock tree's
buffers by 5.3 mW, as the leaves behind a closed gate stop too. The first
1.1 candidate gave 89.02 mW (registers 19.68, clock tree 8.11 mW), and run
7 gave 85.38 mW; the skew trim's buffers and hold buffers add 0.45 mW, most
of it in the IDFT's clock leaves (clock tree buffers 7.24 to 7.69 mW).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Cells after synthesis
     - Placed WNS (ps)
     - Final setup / hold (ps)
     - Power (mW)
     - Kept
   * - 1
     - release 1.0 rebuilt (commit f3e7082)
     - 123,421
     - -227.6 (repair stopped early)
     - +4.31 / +9.34 in the flow
     - 102.31
     - reference
   * - 2
     - synthesis clock gates (``-min_bits 16``), test enables joined to ``scan_en``
     - 112,498
     - -69.8
     - +2.46 / +8.57 in the flow
     - not measured
     - led to run 4
   * - 3
     - free register policy, copy registers marked ``keep``, synthesis clock gates
     - 108,090
     - -49.0
     - +2.73 / +9.25 in the flow
     - 95.18
     - no, the sign-off's ``rtl`` check failed
   * - 4
     - run 2 with ``scan_en`` bounded by the shift budget and the butterfly and demapper gates
     - 112,090
     - +14.9
     - +27.50 / +6.67 in the flow; +33.8 / +6.4 in the sign-off
     - 85.36
     - led to run 5
   * - 5
     - run 4 with the write data inverted and synthesis at high effort
     - 109,587
     - +15.1
     - +31.08 / +6.63 in the flow; +36.8 / +6.3 in the sign-off
     - 85.57
     - no, register fanout 34 against 24
   * - 6
     - first 1.1 candidate (commit 802ca2c): run 5 without the synthesis gates and the high effort, on the outline of release 1.0
     - 122,107
     - -15.0
     - +14.15 / +6.83 in the flow; +18.8 / +6.75 in the sign-off
     - 89.02
     - no, 122,107 cells against the goal of 110,000
   * - 7
     - second 1.1 candidate (commit a207075): run 6 with the synthesis gates at the default effort, complement stages in the RTL's copy chains and 84 more register copies
     - 107,780
     - +14.6
     - +20.74 / +5.86 in the flow; +25.1 / +5.2 in the sign-off
     - 85.38
     - yes, as the base of run 8; register skew 49.4 ps against 40
   * - 8
     - release 1.1 (commit c016bc3): run 7 with the register clock skew trim after detailed routing
     - 107,780
     - +14.6
     - +23.21 / +8.43 in the flow; +27.5 / +8.3 in the sign-off
     - 85.83
     - yes

Runs 2 to 5 were made on the smaller outline of the utilization-sized
floorplan. Runs 1, 3 to 5 had their power measured by ``signoff run --only
power`` on their build; runs 6 to 8 by the clean-checkout sign-offs of
their commits. The synthesis trials of the first section were synthesis
alone.
