Clock tree at RTL freeze
========================

The routed tree of commit 4acd5fc reached its registers at 318.0 to 356.5 ps
at SS against the 300 ps target. The latest register's clock path at SS
(placement estimate, no derate) showed where the time went::

  clk (in)                                        7.5
  clkbuf_0_clk/Y          BUFx24_ASAP7_75t_SL    23.0   buffer the tree builder put at the pin
  clock_trunk_entry/Y     BUFx16f_ASAP7_75t_L    23.6
  clock_tree_root/Y       BUFx16f_ASAP7_75t_L    65.9   trunk wire and root
  three tree levels                              110.9
  u_idft.u_write_gate.u_icg/GCLK  ICGx1_ASAP7_75t_R  43.4
  two levels behind the gate                      72.5
                                                 348.7

Three changes went into ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``. The
clock gates are swapped for ICGx4_ASAP7_75t_SL, the trunk buffers are
BUFx24_ASAP7_75t_SL, and the buffer at the pin is taken out once the tree is
built, so the trunk entry is driven by the pin. Each variant below was run
from the placed design of commit 9ddeb45 to the flow's final report (4
threads, about 8 minutes each), and the clock report then read the routed
DEF with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Clock-gate group
     - Gates and trunk
     - Latency at CTS (ps)
     - Setup, final report (ps)
     - Hold, final report (ps)
     - Routed insertion at SS (ps)
     - Routed skew at SS (ps)
   * - 256 (commit f3d1a96)
     - RVT x1, LVT trunk, pin buffer kept
     - 356.9 to 380.5
     - -14.2
     - +5.1
     - not measured
     - not measured
   * - 24
     - SLVT x4, SLVT trunk, pin buffer removed
     - 312.6 to 340.3
     - -50.1
     - +5.4
     - not measured
     - not measured
   * - 128
     - SLVT x4, SLVT trunk, pin buffer removed
     - 324.3 to 346.1
     - +6.5
     - +0.3
     - not measured
     - not measured
   * - 256 (kept)
     - SLVT x4, SLVT trunk, pin buffer removed
     - 325.0 to 343.9
     - +12.1
     - +4.4
     - 279.1 to 315.9, mean 296.8
     - 36.8

The CTS latencies still count the pin buffer, which is removed after them.
On the netlist of commit 4acd5fc, groups of 24 read 279.9 to 344.4 ps after
routing with 64.5 ps of skew: the gated branches were balanced coarsely, and
a twiddle multiply path lost 53 ps between neighbouring gates, so the groups
stay at 256.

The insertion target is still missed, by 15.9 ps at the latest register
(``g_layer[1].g_buffer.u_bin_buffer.g_macro[0].read_data_q[56]``), and skew
meets its target. The remaining latency is the trunk (about 85 ps to the
root, which the plan places at the bend) and five to six tree levels across
the L. The 300 ps figure is the plan's target, measured by
``scripts/clock_report.tcl`` (``make check-clock``), not a sign-off limit.

Insertion after the freeze
==========================

You can read the latest register's clock path from the routed freeze run
(commit eb15532) at SS, with its SPEF and derates off, as
``scripts/clock_report.tcl`` times it. The register
``g_layer[1].g_buffer.u_bin_buffer.g_macro[0].read_data_q[56]`` is placed at
(166.3, 45.0) um, 67 um from the clock pin at (143.0, 0), but its clock
travels 468 um of wire:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wire (um)
     - Wire delay (ps)
     - Cell delay (ps)
     - Arrival (ps)
   * - Pin and ``clock_trunk_entry`` (BUFx24 SLVT)
     - 2
     - 0.0
     - 7.7 + 23.8
     - 31.5
   * - Trunk to ``clock_tree_root`` (BUFx24 SLVT), 73 ps slew at its input
     - 130.7
     - 22.5
     - 34.2
     - 88.2
   * - Four tree levels (BUFx12f SLVT) to the clock gate
     - 267.2
     - 36.2
     - 98.7
     - 223.3
   * - ``u_gate_read.u_icg`` (ICGx4 SLVT)
     - 2.3
     - 0.0
     - 21.2
     - 244.4
   * - Two levels behind the gate (BUFx24, BUFx6f) to the register
     - 67.7
     - 11.4
     - 60.1
     - 315.9

The trunk was routed on M5 with five M6 jogs, and the router wrote all of it
as taper, at the least width (``DRT-9973``: the width tables of M5 and M6
lack a doubled width). Its SPEF gave 2.72 kohm and 17.5 fF. The root sat at
the mean height of the sinks (132.5 um), so the registers of the south strip
east of the bend were the farthest from it (338 um against 296 um for the
northwest arm) and were reached last. Every register later than 310 ps lay
south of 144 um, and the northwest arm ended at about 300 ps.

Two attempts were run, each from synthesis's netlist through the flow to its
final report (4 threads) and then ``make check-clock`` on the routed DEF and
SPEF.

Attempt 1 placed the root where the farthest registers on both sides are
equally far (``flow/cts_pre.tcl``, the block under "Find the root position").
The root moved to (143.44, 101.75) um and the farthest register came to
306.7 um. The trunk shrank to 100 um and its part of the path to 78.5 ps,
and the tree estimate at CTS fell by 11 ps. After routing, though, the tree
builder's new topology had a level-2 net of 87 um and 42 fF
(``clknet_2_0_0_clock_tree``) that took 27.8 ps of wire and left a 95 ps slew.
Its 3,647 registers arrived after 316 ps, up to 336.9 ps. Two SRAM clocks
were also taken from level-2 and level-3 buffers, which spread the SRAMs to
75 ps. The change was taken back.

Attempt 2 keeps the freeze root and gives the trunk a rule that the width
tables accept: 0.12 um on M5 and 0.16 um on M6 with 0.072 um of space
(``flow/cts_pre.tcl``, the ``create_ndr`` under "Route the trunk"). The
router kept the rule on the whole trunk (0 um of taper), whose SPEF now gives
0.77 kohm and 30.8 fF. The tree itself is the freeze run's, with the same CTS
latency of 325.0 to 343.9 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed insertion at SS (ps)
     - Mean (ps)
     - Skew (ps)
     - SRAM clocks at SS (ps)
     - Setup, final report (ps)
     - Hold, final report (ps)
   * - Freeze (commit eb15532)
     - 279.1 to 315.9
     - 296.8
     - 36.8
     - 234.3 to 273.2
     - +12.06
     - +4.42
   * - Attempt 1, root at the balance height
     - 273.8 to 336.9
     - 293.6
     - 63.1
     - 188.7 to 263.7
     - +12.91
     - +6.49
   * - Attempt 2, trunk at 0.12 and 0.16 um (kept)
     - 268.0 to 302.7
     - 284.7
     - 34.7
     - 222.6 to 259.9
     - +13.21
     - +5.63

Attempt 2 reads 178.9 to 207.1 ps at FF (skew 28.2 ps). The 300 ps target is
still missed, by 2.7 ps at the same register, with skew inside its 40 ps.
What remains is the tree's own route to the south strip: four levels that
run 267 um to reach a gate 119 um from the root, and a gate whose 256
registers spread over 76 um, so that its leaf wire alone takes 9 ps. The root
position and the clock pin were not tried together with the wide trunk, and
the pin was not moved.

Final netlist
-------------

The attempts above ran on the freeze netlist. The netlist after the three
post-freeze fixes places differently, and the same tree settings gave the
figures below on it (``make check-clock`` on the routed database of each
commit; the tree builder's own estimate was 315.2 to 337.6 ps with 22.4 ps
of skew in both).

.. list-table::
   :header-rows: 1

   * - Layout
     - Registers at SS (ps)
     - Skew (ps)
     - SRAM clock pins at SS (ps)
     - SRAM skew (ps)
   * - Commit e2a1faf, wide trunk, SRAM taps per macro
     - 267.0 to 308.8
     - 41.8
     - 186.5 to 318.5
     - 132.0
   * - Commit 121fb84, one SRAM target for all macros
     - 268.9 to 318.5
     - 49.6
     - 218.5 to 262.8
     - 44.3

On the first, each SRAM aimed at its own registers less 100 ps, one SRAM
buffer was hung on the buffer added for another macro, and the only tap
within 80 um of the last layer 1 macro arrived at 315.6 ps. The change to one
common target, with taps up to 120 um away and no SRAM buffer taken as a tap,
brought the SRAM pins within 44.3 ps of each other. The taps that it picked
are mid-level buffers of the register tree, and the long SRAM branches that
hang on them slowed the registers under those buffers: the latest register
(``u_idft.issue_sample[52]``) moved to 318.5 ps and register skew to 49.6 ps.
At FF the registers read 180.7 to 227.0 ps and the SRAM pins 150.2 to 182.2
ps.

Both plan targets are missed on the final layout, and both are listed in
``signoff/pending``. The cure that this points to is to take the SRAM
branches off the register tree's mid levels (a tap of their own below the
root, balanced to the common target), which was not tried. Setup and hold
are met in the sign-off on this layout (see ``signoff.rst``).

SRAM branch at the root
-----------------------

The SRAM taps of commit 121fb84 were the cause of the register skew: each
long SRAM branch loaded a mid-level buffer of the register tree and slowed
only the registers below it. ``flow/cts_post.tcl`` now takes the SRAM clocks
off the register tree altogether. A buffer beside ``clock_tree_root`` drives
one chain of BUFx12f SLVT buffers to each SRAM clock pin, evenly spaced on
the line from the root to the pin and moved off the macros; its load on the
root net delays every register alike. The chains aim at the same arrival as
before (the mean clock arrival of the registers that drive the macros, less
100 ps), and each chain starts with three stages and gains or loses one a
round while its pin misses that target by more than 8 ps early or 12 ps late.
On the layout of this change (4 threads, placement estimate) the target was
226.2 ps, and every chain stayed at three stages, with the pins at 218.2 to
234.6 ps.

The same change named each chain buffer apart from the net that it drives.
The first layout of this change gave a buffer and its net one name, and
the sign-off's extraction then wrote that net's inner nodes in a form that
its timer read as pins of the buffer (``STA-1652``), so the SRAM clock pins'
wires went unread and the clock report read all nine pins at 160.0 ps. The
figures below are from the layout with distinct names, which the flow
reached with the routed-timing repair (``tools/routed_eco.tcl``) after
detailed routing.

.. list-table::
   :header-rows: 1

   * - Layout
     - Registers at SS (ps)
     - Skew (ps)
     - SRAM clock pins at SS (ps)
     - SRAM skew (ps)
   * - Commit 121fb84, SRAM taps on the register tree
     - 268.9 to 318.5
     - 49.6
     - 218.5 to 262.8
     - 44.3
   * - SRAM branch at the root (this change)
     - 272.7 to 300.8
     - 28.1
     - 190.2 to 208.9
     - 18.7

At FF the registers read 183.3 to 208.8 ps (skew 25.5 ps) and the SRAM pins
129.7 to 144.1 ps. Register skew and SRAM skew now meet the plan's 40 ps.
The latest register arrives at 300.8 ps, 0.8 ps over the plan's 300 ps: the
insertion target stays missed, by less than at any earlier layout, and stays
listed in ``signoff/pending``. The SRAM pins lead the mean register arrival
by 87.6 ps at SS, which covers the fakeram's 50 ps hold need on its inputs.

Input buffers at the pins
-------------------------

The input buffers placed at the pins before global routing (commit 85083c4)
left the tree as built: the database after the tree equals that of commit
c7ff93e byte for byte. The routed clock wires moved, though. The net from
``clkbuf_2_1_0_clock_tree`` to its two buffers took 51.6 um of M5 against
35.0 um before, which slowed ``clkbuf_3_2_0_clock_tree`` by 5.1 ps, and the
latest register is now ``u_idft.g_entry[0].entry_q[29]`` (``make
check-clock`` on the layout of commit 85083c4):

.. list-table::
   :header-rows: 1

   * - Layout
     - Registers at SS (ps)
     - Skew (ps)
     - SRAM clock pins at SS (ps)
     - SRAM skew (ps)
   * - Commit c7ff93e
     - 272.7 to 300.8
     - 28.1
     - 190.2 to 208.9
     - 18.7
   * - Commit 85083c4, input buffers at the pins
     - 272.9 to 307.2
     - 34.3
     - 189.0 to 206.8
     - 17.8

At FF the registers read 183.4 to 216.1 ps (skew 32.7 ps). Skew still meets
40 ps, and the insertion target stays missed, now by 7.2 ps. The figure
follows the detailed routes of the upper clock nets, which change with any
change to the signal wiring around them, so 300.8 ps is the best figure
reached and not a stable one. No further attempt was made.

Release 1.1
-----------

The first release 1.1 candidate (commit 802ca2c) added clock gates to the
butterfly and the demapper's lanes, so 75 gates clocked 81.8% of the
registers (50.8% in release 1.0). At SS its registers read 285.8 to
322.6 ps (skew 36.8 ps) and the SRAM clock pins 207.8 to 220.9 ps.

Release 1.1 adds the clock gates that synthesis infers for enables of 16
bits or more: 497 gates of 8 to 16 registers each, 572 gates in all. The
hooks swap each for the SLVT ``ICGx4`` and move it to the middle of its
registers, so a synthesized gate drives its registers directly or through
one leaf buffer. On the layout of commit 18c52c4 (the release's design) the
clock report gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Pins
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - SS
     - registers on ``clk``
     - 32,247
     - 282.1
     - 331.5
     - 49.4
   * - SS
     - SRAM clock pins
     - 9
     - 210.3
     - 219.7
     - 9.4
   * - FF
     - registers on ``clk``
     - 32,247
     - 193.8
     - 229.2
     - 35.4

The register skew misses the plan's 40 ps, and the latest register misses
its 300 ps by 31.5 ps. The tree builder reports a skew of 25.8 ps for its
own tree, with 21.7 ps that routing may add, and routing added about
24 ps. The spread is not confined to the new gates: the 3,482 registers on
no gate read 286.7 to 326.9 ps, the RTL gates' registers 289.1 to
331.5 ps and the synthesized gates' 282.1 to 327.2 ps. The earliest are the
13 registers behind ``clockgate$_90`` (the twiddle generator's
``last_index`` and ``full_rate``), the latest the bin buffers' read
registers behind ``g_layer[1].g_buffer.u_bin_buffer.g_macro[1].u_gate_read``
(320.6 to 331.5 ps), as in the first candidate.

Three changes to the tree settings were tried on this layout, each from
the tree step on, and none was kept:

* A tree skew limit of 30 ps in place of 40 gave the same tree (25.8 ps,
  the same latency and wire), as the builder already reports that it keeps
  back its whole limit for routing.
* Leaf clusters of at most 24 sinks and 25 um gave a worse tree: 32.6 ps of
  its own skew and 372.0 ps of latency at the estimate, against 25.8 and
  364.8 ps.
* Clock wires estimated on M3 instead of M5, since the leaf nets route on
  the lower layers, gave the same tree again: the builder does not take the
  clock wire setting for its own estimate.

Two more attempts split the clock-gate domains into copies of at most 128
and 64 registers instead of 256 (``flow/cts_pre.tcl``), since the bin
buffers' read gates of 256 registers each hang two buffer levels behind the
gate and clock the latest registers:

.. list-table::
   :header-rows: 1

   * - Gate copies of at most
     - Tree's own skew (ps)
     - Registers at SS, routed (ps)
     - Skew at SS (ps)
     - Flow's final setup / hold (ps)
   * - 256 (release 1.1)
     - 25.8
     - 282.1 to 331.5
     - 49.4
     - +20.74 / +5.86
   * - 128
     - 21.3
     - 281.8 to 325.3
     - 43.5
     - +22.20 / +7.46
   * - 64
     - 26.1
     - 279.4 to 321.6
     - 42.2
     - +8.82 / +6.03

Neither reached 40 ps. With 128, the copies of one read gate still differ
by about 20 ps, and the 300 registers at each end of the spread lie 35 ps
apart, so the skew sits in the tails on both sides, near the SRAM channels
late and at small gates early. Trimming those tails on the routed layout,
branch by branch, is the remaining cure and was not built. Release 1.1
keeps 256, on which the views, the records and the sign-off were made.

Setup and hold are met at both corners on this tree, and the skew is the
plan's target, measured by the project's own clock report. Because the
planted slow SRAM branch is judged by the same report, that fault could not
fail on its own while the clean layout failed, so it stood in
``signoff/pending`` too, until the trim below.

Skew trim on the routed layout
------------------------------

The arrivals of the layout of commit a207075 (``make check-clock`` at SS,
no derates) show compact leaf nets at the early end: the 1,128 leaf clock
nets of ``clk`` each spread over 4 ps or less there, and the 616 registers
before 292 ps sit on 27 leaf nets (the 13 registers behind
``clockgate$_90`` at 282.1 to 286.9 ps, a tree leaf of 39 registers at
286.7 to 289.0 ps, and the leaves of the butterfly's pipe gate copies at
289 to 293 ps). The late end is the bin buffers' read registers behind
``g_layer[1].g_buffer.u_bin_buffer.g_macro[1].u_gate_read`` (BUFx8 leaves of
40 registers, 330.3 to 331.5 ps).

The router's own tree evening (``repair_clock_tree`` on the routed layout,
limit 32 ps) was tried first, on a copy of the routed database of commit
a207075: it judges the skew of all clock pins, the SRAM pins too, which the
SRAM branch sets about 110 ps early on purpose, so it read 129.2 ps, kept a
round that took the skew to 127.9 ps and hold from +7.3 to -0.5 ps, and did
not come near the register spread. It is not used.

``flow/clock_trim.tcl`` now runs after detailed routing, ahead of the
routed-timing repair, in OpenROAD's commands. It extracts the routed wires,
times every register clock pin of ``clk`` at the slow corner with the 1.05
late derate taken out (so that it reads what the clock report reads), and
puts one buffer of the leaf driver's size (BUFx8 SLVT behind a clock gate)
between each leaf net whose registers arrive more than 36 ps before the
latest register and all of its loads, at the middle of the loads. Only the
new buffers are legalized, the old leaf wires are taken up, and the router
routes the touched nets again; a second round trims what the first left.
A net whose registers would come within 4 ps of the latest is left alone;
none was. The routed-timing repair then mends the hold that the later
clocks cost.

On the sources of this change (synthesized netlist of commit a207075,
4 threads, the flow's log and ``make check-clock`` on its routed DEF):

.. list-table::
   :header-rows: 1

   * - Layout
     - Trim buffers
     - Registers at SS (ps)
     - Skew at SS (ps)
     - Skew at FF (ps)
     - SRAM pins at SS (ps)
     - Flow's final setup / hold (ps)
   * - Commit a207075
     - 0
     - 282.1 to 331.5
     - 49.4
     - 35.4
     - 210.3 to 219.7
     - +20.74 / +5.86
   * - With the trim
     - 131 (130 in round 1, 1 in round 2)
     - 295.7 to 331.5
     - 35.8
     - 32.1
     - 210.3 to 219.7
     - +23.21 / +8.43

The trim read 295.5 to 331.5 ps itself, within 0.2 ps of the clock report.
Its cost is hold: the trimmed registers' clocks come 8 to 14 ps later at
SS, so scan shift paths into them from untrimmed neighbours failed hold by
up to 5.77 ps at the routed repair's first extraction (58 endpoints, the
worst ``u_idft.u_twiddle.index_select[0][0]`` on its scan input), and the
repair resized 993 cells and inserted 1,780 hold buffers to reach +8.43 ps.
The repair aims at 5 ps of hold at every end, so the buffers stand at every
end that the later clocks took under 5 ps, not only at the 58 that failed:
on the routed DEF of the release run they form 1,682 chains, whose ends are
970 scan inputs, 732 functional D inputs and a few logic inputs.
The register skew now meets the plan's 40 ps with 4.2 ps in hand, so the
``clock_skew`` row and the planted slow SRAM branch's row are taken out of
``signoff/pending``. The latest register is untouched, so clock insertion
stays at 331.5 ps and stays listed.

