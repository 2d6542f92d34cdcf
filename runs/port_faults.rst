Release 1.2.1: the wgt_ready mask and the disabled bin_sym drop
================================================================

Release 1.2 had two faults at its ports, both in the RTL, and release 1.2.1
mends them and lays the block out again with a new run of the flow. The
outline, the pins, the macros and the flow are release 1.2's.

Faults and fixes
----------------

``wgt_ready`` left its register straight for the port. The core reset
asserts at once through its synchronizer, but the control registers reset
synchronously, so ``wgt_ready`` stayed high up to the next ``clk`` edge. A
core reset that fell between edges while the next weight set was incomplete
let the weight source hand over a beat at that edge to logic already in
reset, and the beat was lost. The port is now masked with the ``rst_n`` pin,
as ``llr_valid`` was. ``apb_ready`` was already masked with ``apb_rst_n``, and
no other output completes a handshake.

A ``bin_sym`` that arrived while the core was configured but disabled, with no
symbol open, was neither checked nor dropped. The weight sets sent for that
ignored symbol stayed queued, and after ``CTRL`` = 1 each ``bin_sym`` found a
stale set, raised a weight error and emptied only that one set. A weight
source that kept streaming through a disable or an APB reset therefore
jammed the block until a core reset. Every ``bin_sym`` of a configured core
that starts no symbol now drops its tag, and one that is ignored while the
core is disabled ends the discard of older tags when it passes the spacing
check, like a checked one.

The bench of the lock checks ``wgt_ready`` a twentieth of a period after
``rst_n`` falls, and its ``apb_reset`` run streams the weight sets of a
disabled symbol after an APB reset and after ``CTRL`` = 0. On release 1.2's
RTL its ``core_reset``, ``resets`` and ``apb_reset`` runs fail at 833.3 ps
(simulator logs of that RTL with this bench):

* ``core_reset``: 27 checks failed, the first ``wgt_ready 1 just after rst_n
  fell``.
* ``resets``: 37 checks failed, the same message first.
* ``apb_reset``: ``weight beat 51 not taken (45 taken)`` after the disabled
  symbol, then a symbol not complete within 60,000 cycles, and the watchdog
  ended the run at 150,000 cycles.

With both fixes (commit b406f5b) all twelve runs pass at 833.3 ps and at
888.8 ps.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Flow final (SS setup, FF hold)
     - Global route
     - Fanout after placement
     - Outcome
   * - Release 1.2
     - commit e873cc0
     - +22.11 / +7.74 ps
     - 10 gcell edges
     - 23
     - released
   * - L1
     - commit b406f5b, the two fixes
     - +7.27 / +7.41 ps, 0 router violations
     - 8 gcell edges
     - **25**, ``u_idft.u_butterfly.value_1[0][0][0][1]``
     - not kept: ``make check-fanout`` fails
   * - L2
     - commit 543b354, the high-part multiplies split
     - +18.98 / +10.13 ps, 0 router violations
     - 3 gcell edges
     - 24, ``u_idft.u_butterfly.constant_1[7][0][0][1]``
     - release 1.2.1

Run L1 changed only the two fixes, but the flat synthesis for 833.3 ps built
the butterfly's multiply of the constant's high part by the value's high part
otherwise than before. Its value bit 1 in lane 0 read 24 cells of the
synthesized netlist, and the scan link made 25 sinks after placement, over
the limit of 24. The same bit read 23 in three other lanes, and value bit 2
of the high-by-low multiply 23. The sign-off's timing of L1 read +16.8 ps
setup and +7.3 ps hold at 1.2 GHz and 91.14 mW (run with ``--only
bench,size,layout,timing``).

Release 1.2 had split only the low-by-low multiply over two value copies
(``value_low_1``). Run L2 splits both multiplies by the constant's high part
the same way: its high five bits, signed, times ``value_1``, plus its low
five bits times a new copy, ``value_split_1``. That adds 136 registers and
keeps the arithmetic, which the IDFT unit benches (53 of 53), the twelve
bench runs at both grades and the equivalence proofs confirm. The largest
datapath register of L2 drives 24 sinks, a constant operand bit, so the
limit is met with no sink to spare, as in release 1.1.

The views check failed on L1 at ``wgt_ready``: the flat layout's worst setup
slack there came from the new feed-through from ``rst_n``, which is bounded
by a set_max_delay -ignore_clock_latency that a model does not carry
(171.6 ps flat against 212.2 ps in the model at SS, +40.6 ps against the
6 ps allowed, and +18.9 ps at FF). The reset ports were already left out of
the comparison for that reason, so an output's slack is now taken over
clocked paths only (commit b4a5c15). On L2 the check passes.

Figures of the release layout (L2)
----------------------------------

From ``make final``, the own checks (``make -k`` of the targets that
``make signoff`` runs, with ``reports``, ``layout-cells``, ``synth-cells`` and
``gate-enables``) and ``make power-split`` on the working tree's build of
commit 12e528f, and from the sign-off runs ``signoff run CONFIG --only
bench,size,layout,timing --record`` of each grade on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
   * - Cells after synthesis
     - 109,010
     - 109,617 (32,727 registers)
   * - Placed WNS at 833.3 ps
     - +8.28 ps
     - +18.32 ps
   * - Flow final, setup and hold
     - +22.11 / +7.74 ps
     - +18.98 / +10.13 ps
   * - Sign-off setup at 1.2 GHz and 1.125 GHz (SS)
     - +26.2 / +81.7 ps
     - +23.8 / +79.3 ps
   * - Sign-off hold (FF)
     - +7.6 ps
     - +9.7 ps
   * - Power at 1.2 GHz and 1.125 GHz (TT)
     - 92.72 / 87.26 mW
     - 90.93 / 85.56 mW
   * - Cells and area after layout, taps and fill apart
     - 125,775, 44,980.7 um2
     - 125,263, 44,926.7 um2
   * - Hold buffers (placed, tree, global route, routed)
     - 5,605 (50, 2,062, 2,682, 811)
     - 4,671 (46, 2,094, 2,238, 293)
   * - Register skew at SS, trim buffers
     - 36.0 ps, 501
     - 35.9 ps, 10
   * - Clock insertion at SS, latest register
     - 330.9 ps
     - 313.8 ps (pending, target 300 ps)
   * - Register spread at FF
     - 42.6 ps
     - 32.0 ps
   * - Largest datapath register fanout
     - 23
     - 24
   * - SLVT share of the final netlist
     - 14.71%
     - 6.79% of 125,836 cells
   * - Equivalence, synthesized to RTL and routed to synthesized
     - 122 s, 269 s
     - 56 s, 118 s
   * - Views check
     - pass
     - pass after the check's fix (below)

The floorplan and scan check (13 of 13), the scan shift of all 17 chains,
the four-state check, the latency check (exactly 15 cycles) and the
gate-enable timing (worst setup +107.6 ps and hold +126.9 ps over 629 enables at 833.3 ps) pass. Clock insertion misses the plan's 300 ps by
13.8 ps, as it missed by 30.9 ps on release 1.2, and stays pending.

The views check first failed at SS on one port. The model read 7.6 ps more
setup slack at ``apb_ready`` than flat timing (2,568.4 against 2,560.8 ps),
where the check allows 6 ps; at FF it passed (-14.4 to +0.4 ps). The flat
path runs from the APB reset synchronizer through the reset's buffering and
the mask to the port, 530.8 ps with the derates. Two runs found the cause:

* With every derate set to 1, flat timing gives 505.5 ps at ``apb_ready``
  and 603.2 ps at ``scan_out[11]``, and the model's arcs give 505.9 and
  603.5 ps. The models hold no derate, although the check stripped the
  derates from the wrapper's constraints and the integration notes told you
  not to derate the models, both on the premise that they did.
* Flat timing captures an output's setup at the reference register's latest
  clock arrival (118.5 ps at ``u_apb_regs.apb_rdata[7]``), and the wrapper
  took the earliest (101.4 ps). On short arcs that pessimism more than
  covered the missing derate; on the 530 ps arc of ``apb_ready`` it did not.

The wrapper now keeps the derates and takes the latest arrival for every
maximum delay and the earliest for every minimum delay (commit 9ac8155).
Model minus flat is then -7.4 to +0.2 ps at SS and -3.2 to +0.1 ps at FF over
868 port slacks, with the bounds unchanged. The views themselves do not
change; the integration notes now tell you to derate them.

The first release run of the 1.2 GHz grade (``make release RELEASE_JOBS=12``
on a clean checkout of commit d1add3b, 00:18 to 01:10 UTC) passed 30 checks
and failed on its faults, 7 of 14. The two views faults could not be judged,
because the views check failed on the clean copy, and four floorplan faults
and the fanout fault found no placed DEF and no register list: ``make
release`` had built only the routed layout and the views, while ``make
signoff`` builds those files with its own checks. ``make release`` now
builds the placed DEF and the reports first, and the 1.125 GHz run was
stopped.

The second release run of the 1.2 GHz grade (commit 9ac8155, 01:20 to 02:16
UTC) caught 13 of the 14 faults, the two views faults among them. The
fanout fault's script could not plant its fault: with the high-part
multiplies split, ``value_1[0][0][0][0]`` drives 9 sinks and its one donor
bit 11, short of the 30 that the fault needs. The script now takes sinks
from the next bits in turn (commit 099182d); on the placed DEF of this
layout it moves 21 sinks from bits 1 and 2, and the fanout check fails with
the message that the configuration expects. The 1.125 GHz run was stopped
again, and the release runs were made once more, the 1.125 GHz grade first.
That run of the 1.125 GHz grade (commit 099182d) gave SIGNOFF PASS with all
14 faults caught; the 1.2 GHz run after it was stopped at its start.

The 1.2 GHz grade's release run was made in the next session, alone, on a
second clean checkout (commit aed4430, which adds only documents; the same
routed DEF and views byte for byte), 04:31 to 05:33 UTC: SIGNOFF PASS, 31
passed, all 14 faults caught, the fanout fault among them. Both grades of
release 1.2.1 are signed off (``signoff.rst``).
