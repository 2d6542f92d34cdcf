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

Release 1.0 is commit 1ffc5ca plus the records and one constraint
correction that follow it. Its figures come from a clean checkout of 1ffc5ca,
built from the RTL to GDS, the views and the reports with the steps of `make
signoff` (about 30 minutes to the own checks), and judged by the sign-off's
release run on that build (`make release`).

Release 1.0 is **not signed off**. The release run passed every check that
had reported when this was written (slack in every mode and corner, routing,
IR drop, power, gate-level simulation, equivalence, LVS and the others in
`runs/signoff.rst`), but it cannot end in SIGNOFF PASS: its constraint check
fails on `rst_n` (setup timed, hold cut; corrected in the next commit, which
CI's early sign-off passes, but the layout was not rebuilt with it), four
planted faults cannot be judged because their own checks fail on the clean
design, and the fanout limit and the plan's clock goals below are missed.
The recorded sign-off of the same build was killed by the out-of-memory
killer after 599 s, so `runs/signoff.csv` still holds the freeze run's
figures.

The RTL was frozen at commit 9ddeb45. Three behaviours were fixed after the
freeze (commit d797fbe): every drop now discards the dropped symbol's weight
sets, `llr_valid` falls at once when `rst_n` asserts, and a core reset during
a `CTRL` commit ends with a replay of the master copy. The outline did not
move: an L-shaped core of 78,692.4 um2 in a 369.414 x 284.040 um rectangle
less a 184.734 x 142.020 um notch, in a 371.574 x 286.200 um die.

## Targets and results

Every figure is from the release run unless the row says otherwise.

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Core clock at SS, placed | WNS no worse than -45 ps | -25.7 ps (flow's placement report) | met |
| Setup, routed, every mode and corner | 0 | slack check passed (42 of 42 items) ps in the sign-off (+8.35 ps in the flow's final report) | met |
| Hold, routed, every mode and corner | 0 | slack check passed ps in the sign-off (+8.71 ps in the flow) | met |
| Symbol time, last bin to last LLR | 40,000 cycles | 23,916 at M = 3240, 20,272 at M = 2916 (`runs/latency_report.rst`) | met |
| Equalizer latency | 16 cycles | 15 (MAC unit bench) | met |
| IDFT accuracy | stated bound 68 dB | 68.1 dB worst (model, NPRB 192) | met |
| Register fanout after placement | 24 sinks | 25 at `u_idft.local_mode_data[13]` (`runs/fanout_report.rst`) | **missed**, pending |
| SLVT share | 35% of cells | 10.14% of 140,813 | met |
| Starting utilization | 54% | 54.02% of the L core (78,692.4 um2) | met |
| Outline | freeze outline within 0.5%, die area 105,800 to 106,400 um2 | core 369.41 x 284.04 um, notch 184.73 x 142.02 um, die 106,344 um2 | met |
| Pins, layers, macros, supplies, chains | edges, M1 to M7, R0 and MY, all connected, 17 chains | all 13 floorplan checks pass | met |
| Clock insertion at SS (plan goal) | 300 ps | 268.9 to 318.5 ps | **missed**, pending |
| Clock skew at SS (plan goal) | 40 ps | 49.6 ps registers, 44.3 ps SRAM pins | **missed**, pending |
| Scan shift | every chain flushed | 17 chains pass on the routed netlist | met |
| Four-state after reset | no control output unknown | passes | met |
| Static IR drop | 3% per rail | 0.85% on VDD, 0.98% (6.83 mV) on VSS | met |
| Power on the workload | reported | about 101 mW | recorded |
| Size | about 52,000 cells (estimate) | about 123,500 cells after synthesis | above the estimate, see the plan (Size) |
| Testbench | twelve runs pass | twelve runs pass | met |
| Mutants | 85% of 30 and 70% of 20 caught | checked in CI on the RTL of 1ffc5ca (passes); the release run had not reported | met in CI |
| Coverage | 90% of lines and branches | passes | met |
| Equivalence to the RTL | proved | synthesized netlist to the RTL (72 s), routed netlist to the synthesized one (253 s) | met |
| Views | LEF, Liberty SS/FF, netlists, SPEF, SDC, GDS; checked against the layout | built; pins and GDS pass, the models miss the tolerance by up to 12.8 ps (`make check-views`) | **missed**, pending |
| Every own check seen to fail | one planted fault each | 13 faults; 9 judged by the sign-off, 4 on checks that fail clean | 4 open |
| CI | passes within about 20 minutes | passes in 951 s on a clean clone of the final commit | met |
| Sign-off | SIGNOFF PASS | no SIGNOFF PASS | **not met** |

## What is closed and what is open

Closed:

* The specification, the bit-exact model, and the full RTL at `LAYERS` = 2
  with every unit and nine macros, with the three post-freeze fixes and their
  bench runs (`errors`, `core_reset`, `resets`; see `doc/design_review.rst`,
  rows F1 to F3).
* The testbench kills mutants 14 and 18 of the freeze run. Mutants 2, 92 and
  102 are explained in `tb/README.rst` as not visible at the ports (by
  reading the RTL, not proved).
* The layout from the RTL to GDS with 0 router violations and a global-route
  overflow of 1 track, the hand-off views (`make views`, committed LEF and
  Liberty under `views/`), the latency, fanout and pin reports
  (`make reports`, copies in `runs/`) and the integration notes.
* A planted fault for every own check (`tests/faults/README.rst`).

Open, each listed in `signoff/pending` with its figure:

* Register fanout: `u_idft.local_mode_data[13]` drives 25 sinks after
  placement, against 24. The netlist after the post-freeze fixes shares the
  loads of the 32 equal copies unevenly. The freeze netlist met the limit.
* Clock insertion (318.5 ps) and skew (49.6 ps at the registers, 44.3 ps at
  the SRAM pins) miss the plan's 300 ps and 40 ps at SS. Two attempts on the
  freeze netlist reached 302.7 ps and 34.7 ps (`runs/clock_tree.rst`), and
  the SRAM tap change on the final netlist traded SRAM skew for register
  skew.
* The views check misses its tolerance: the models read `llr_valid` setup
  42.8 ps below flat timing at SS, on the new path from `rst_n`, and up to
  8.9 ps more hold slack at scan inputs, against -30 to +6 ps.
* Four planted faults cannot be judged by the sign-off while their checks
  fail on the clean design (fanout, clock skew, both views faults). Each
  failed by hand on the freeze build as planted.
* The routed netlist is proved against the synthesized one, which is proved
  against the RTL; a direct proof against the RTL gave no answer in 1,500 s.
* A short symbol whose later weight sets are still queued costs the next
  symbol too (interface document, Errors).
* `LAYERS` = 2 is kept although 1 is nearer the size estimate (see the plan,
  Size).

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
