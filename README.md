# Fulton-EQ

Fulton-EQ is the uplink MMSE equalizer and transform-precoding despreader of a
5G base-station SoC. One instance serves two layers of a 100 MHz carrier from
four receive antennas: a complex MAC lane equalizes each subcarrier with
per-PRB weights, the equalized layers are stored in SRAM, a mixed-radix
IDFT of up to 3,240 points despreads them in place, and a max-log demapper
delivers 6-bit LLRs to the decoder. The block, `fulton_eq`, is one flat hard
macro on ASAP7 at 1.125 GHz, with nine SRAM macros on an L-shaped outline.
The SoC places eight instances; `doc/integration.rst` tells you how.

![Routed fulton_eq, release 1.0](runs/fulton_eq_routed.png)

## Release 1.0

Release 1.0 is commit 6804153. Its figures come from a clean checkout of
that commit, built with `make signoff SIGNOFF_ARGS=--record` from the RTL to
GDS, the views, the own checks and the reports, and then judged by the
sign-off (`runs/signoff.rst`). The release bars were run on the same build
with `make release`. Later commits add only these records and documents.

Release 1.0 is **signed off, with one plan goal missed**. The sign-off of
that build gave SIGNOFF PASS (29 checks passed, all 13 planted faults
caught), and every own check of a target of the specification passes. The
plan's clock insertion goal is missed: the latest register arrives at
307.2 ps against 300 ps at SS (`runs/clock_tree.rst`). It stays in
`signoff/pending` as a row of the project's own, which the sign-off does
not judge. The release bars (`make release`, same build, from a clean clone
whose sources equal commit 6804153) gave SIGNOFF PASS with 31 checks passed,
lock and record (17 of 17 figures within 2%) among them.

The RTL was frozen at commit 9ddeb45. Three behaviours were fixed after the
freeze (commit d797fbe): every drop now discards the dropped symbol's weight
sets, `llr_valid` falls at once when `rst_n` asserts, and a core reset during
a `CTRL` commit ends with a replay of the master copy. The outline did not
move: an L-shaped core of 78,692.4 um2 in a 369.414 x 284.040 um rectangle
less a 184.734 x 142.020 um notch, in a 371.574 x 286.200 um die.

## Targets and results

Every figure is from the clean-checkout run of commit 6804153 unless the
row says otherwise. SRAM figures rest on typical-only views and are
estimates.

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Core clock at SS, placed (project target) | WNS no worse than -45 ps | -223.3 ps (placed timing report; the setup repair stops early, see `runs/placement.rst`) | **missed** at placement, closed after the tree |
| Setup, routed, every mode and corner | 0 | +10.9 ps (`func` at SS; slack check 42 of 42) in the sign-off (+4.31 ps in the flow's final report) | met |
| Hold, routed, every mode and corner | 0 | +9.2 ps (FF, a scan shift path) in the sign-off (+9.34 ps in the flow) | met |
| Symbol time, last bin to last LLR | 40,000 cycles | 23,916 at M = 3240, also for the second of two 270-PRB symbols at the minimum spacing (`runs/latency_report.rst`) | met |
| Equalizer latency | 16 cycles | 15 (MAC unit bench) | met |
| IDFT accuracy | stated bound 68 dB | 68.1 dB worst (model, NPRB 192) | met |
| Register fanout after placement | 24 sinks | 24 at `u_idft.local_mode_data[12]` (`runs/fanout_report.rst`) | met, no margin |
| SLVT share | 35% of cells | 6.13% of 136,664 | met |
| Starting utilization | 54% | 54.01% of the L core (78,669.4 um2) | met |
| Outline | freeze outline within 0.5%, die area 105,800 to 106,400 um2 | core 369.31 x 284.04 um, notch 184.68 x 142.02 um, die 371.466 x 286.200 um (106,314 um2) | met |
| Pins, layers, macros, supplies, chains | edges, M1 to M7, R0 and MY, all connected, 17 chains | all 13 floorplan checks pass | met |
| Clock insertion at SS (plan goal) | 300 ps | 272.9 to 307.2 ps | **missed** by 7.2 ps, pending |
| Clock skew at SS (plan goal) | 40 ps | 34.3 ps registers, 17.8 ps SRAM pins | met |
| Scan shift | every chain flushed | 17 chains pass on the routed netlist | met |
| Four-state after reset | no control output unknown | passes | met |
| Static IR drop | 3% per rail | 1.09% (7.61 mV) on VDD, 1.00% (7.03 mV) on VSS | met |
| Power on the workload | reported | 0.102 W (estimate: SRAM power from the stated macro figures) | recorded |
| Size | about 52,000 cells (estimate) | 123,412 cells after synthesis | above the estimate, see the plan (Size) |
| Testbench | twelve runs pass | twelve runs pass (bench check 16 of 16) | met |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30 caught (one more equivalent), 18 of 20 control mutants caught; survivors 2, 92 and 102 | met |
| Coverage | 90% of lines and branches | 97.1% of lines, 92.9% of branches | met |
| Equivalence to the RTL | proved | synthesized netlist to the RTL (72 s), routed netlist to the synthesized one (271 s); the sign-off's equiv and rtl checks pass (4,105 of 107,509 compare points of the rtl check rest on random cycles) | met |
| Views | LEF, Liberty SS/FF, netlists, SPEF, SDC, GDS; checked against the layout | built and equal to the committed ones; pins, GDS and port slacks pass at SS and FF (`runs/views_check.rst`) | met |
| Every own check seen to fail | one planted fault each | 13 faults, all caught by the sign-off | met |
| CI | passes within about 20 minutes | passed in 787 s on a clean clone of commit 6804153 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | met |
| Release bars | no open item | SIGNOFF PASS, 31 passed (lock 2 of 2, record 17 of 17, faults 13 of 13); the project's own clock insertion row stays open | met |

## What is closed and what is open

Closed:

* The specification, the bit-exact model, and the full RTL at `LAYERS` = 2
  with every unit and nine macros, with the three post-freeze fixes and their
  bench runs (`errors`, `core_reset`, `resets`; see `doc/design_review.rst`,
  rows F1 to F3).
* The testbench kills mutants 14 and 18 of the freeze run and mutant 99 of
  the later draw (every symbol is held to the 40,000-cycle bound, and
  `mixed` sends two 270-PRB symbols at the minimum spacing). Mutants 2, 92
  and 102 are explained in `tb/README.rst` as not visible at the ports (by
  reading the RTL, not proved).
* The layout from the RTL to GDS with 0 router violations, the input buffers
  at the pins, the routed-timing repair after detailed routing, the hand-off
  views (`make views`, committed LEF and Liberty under `views/`, which the
  sign-off's rebuilt check finds equal to the built ones), the latency,
  fanout and pin reports (`make reports`, copies in `runs/`) and the
  integration notes.
* The views check passes at SS and FF. The SS model had read up to 7.0 ps
  more input hold slack where a pin's first cell stood far inside the block;
  the buffers at the pins removed that (`runs/views_check.rst`).
* The clock tree: the SRAMs are clocked from a branch of their own at the
  root, so skew meets 40 ps at the registers and the SRAM pins
  (`runs/clock_tree.rst`).
* `rst_n` is bounded as an asynchronous input, through the `llr_valid` mask
  too, which the sign-off's constraint check accepts.
* Register fanout meets the limit of 24 (with no margin; see
  `runs/fanout_trial.rst`).
* A planted fault for every own check (`tests/faults/README.rst`), each
  caught by the sign-off's faults check.

Open, each listed in `signoff/pending` with its figure:

* Clock insertion: the latest register arrives at 307.2 ps against the
  plan's 300 ps at SS. The best layout so far read 300.8 ps (commit
  c7ff93e); the figure follows the detailed routes of the upper clock nets.
  Two attempts on the freeze netlist and the SRAM branch on the final one
  are recorded in `runs/clock_tree.rst`.

Known weaknesses, not in `signoff/pending`:

* The flow's placement repair stops early on this netlist, so placed
  timing reads -223.3 ps against the project's -45 ps. The tree,
  global-route and routed-timing repairs close it. A higher area price met
  the placement target but ended with less slack, more area and more
  congestion, and was not kept (`runs/placement.rst`).
* The lock check had nothing to compare in the recorded run, whose clean
  checkout stood where the locked limits could not be found; the release
  run compared them and passed (2 of 2).
* The routed netlist is proved against the synthesized one, which is proved
  against the RTL; a direct proof against the RTL gave no answer in 1,500 s.
* A short symbol whose later weight sets are still queued costs the next
  symbol too (interface document, Errors).
* `LAYERS` = 2 is kept although 1 is nearer the size estimate (see the plan,
  Size).

The layout picture is drawn from the release GDS by
`scripts/layout_picture.py`, with the Python that has the KLayout module. It
shows the signal wiring of M2 to M9 dimmed, the supply straps faint and the
die outline, and draws each fakeram macro in orange with the indexed scopes
of its instance (`g_layer[0]` and `g_macro[2]`, or `u_seed` for the twiddle
seeds). You give it the GDS, the PNG and the two fakeram LEFs, from which it
takes the macro sizes, because the macro cells are empty in the GDS.

## Building

You need the installed tools that the flow uses (see `tools/README.rst` for
the synthesis, place-and-route, simulation and equivalence tools and their
versions), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Verilator, Yosys (the register-copy finder of the fanout report), Python 3 with NumPy and the KLayout module, and the `signoff` command, which is the
project's sign-off and which this project needs to judge its results.

| Target | What it does |
|---|---|
| `make model` | Self-test of the reference model |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make bench` | Runs the twelve testbench runs in the simulator |
| `make synth` | Synthesis into `build/syn/` |
| `make floorplan`, `make place` | The flow through placement, in `build/flow/` |
| `make placed` | The placed DEF and netlist |
| `make early` | `signoff run --early` on the placed DEF |
| `make check` | The floorplan and scan check on the placed DEF |
| `make check-fanout`, `make check-vt` | Register fanout and SLVT share of the placed design |
| `make scan-sim`, `make xcheck` | Scan shift through every chain, four-state check after reset |
| `make equivalence` | Equivalence of the synthesized and placed netlists to the RTL |
| `make cts`, `make route`, `make final` | The later flow stages |
| `make check-clock`, `make check-clock-skew`, `make check-clock-insertion` | Clock report of the routed tree, both targets or one |
| `make check-latency` | Equalizer latency in the MAC unit bench |
| `make equivalence-final` | Equivalence of the routed netlist to the synthesized one |
| `make views`, `make check-views` | The hand-off views in `build/views/`, and their check against the layout |
| `make reports` | The latency, fanout and pin reports in `build/reports/` |
| `make synth-cells` | The synthesized cells by class (registers, inverters beside registers, clock gates, the rest) in `build/reports/synth_cells.tsv` |
| `make layout-cells` | The final layout's cells by origin, from the DEF of every stage, in `build/reports/layout_cells.tsv` |
| `make power-split` | The sign-off's power by group and by unit, in `build/reports/power_split.tsv` (`POWER_RUN` names the sign-off folder) |
| `make signoff` | Views, own checks, reports, then the whole sign-off |
| `make release` | The sign-off's release bars on the same build |
| `make ci` | What CI runs (`.ci/run`) |

Each stage reruns only when the content of its inputs changes.

## Documents

* `doc/plan.rst`: the specification of the implementation.
* `doc/interface.rst`: ports, protocols, registers and arithmetic.
* `doc/floorplan.rst`: the outline, macros, pins and power grid.
* `doc/model.rst`: the reference model and the IDFT's accuracy.
* `doc/design_review.rst`: the review findings and the runs that cover them.
* `doc/integration.rst`: the integration notes for the SoC team.
* `tb/README.rst`: the testbench runs and the surviving mutants.
* `tests/faults/README.rst`: the faults planted in the sign-off for each own check.
* `views/`: the LEF and Liberty views of the release.
* `runs/`: the table of runs and a record of each run that decided something.
* `signoff/pending`: every item that is not met yet, with its figure.
