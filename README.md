# Fulton-EQ

Fulton-EQ is the uplink MMSE equalizer and transform-precoding despreader of a
5G base-station SoC. One instance serves two layers of a 100 MHz carrier from
four receive antennas: a complex MAC lane equalizes each subcarrier with
per-PRB weights, the equalized layers are stored in SRAM, a mixed-radix
IDFT of up to 3,240 points despreads them in place, and a max-log demapper
delivers 6-bit LLRs to the decoder. The block, `fulton_eq`, is one flat hard
macro on ASAP7 at 1.125 GHz, with nine SRAM macros on an L-shaped outline;
release 1.2 added a 1.2 GHz speed grade of the same layout, and release
1.2.1 mends two faults at the weight port. The SoC places eight instances;
`doc/integration.rst` tells you how.

![Routed fulton_eq, release 1.2.1, with the nine SRAM macros outlined](runs/fulton_eq_routed.png)

## Release 1.2.1

Release 1.2.1 is commit 099182d. Each grade's sign-off comes from
`make release` on a clean checkout, which builds the RTL to GDS, the views
and the reports and then runs the sign-off with the release bars: the
1.125 GHz grade's on the release commit, and the 1.2 GHz grade's on commit
aed4430, which adds only documents to it and whose routed DEF and views are
the same byte for byte (`runs/signoff.rst`). The own checks, the reports and the recorded figures
come from the working tree's build of the same sources, whose DEF the clean
checkout reproduces byte for byte (`runs/port_faults.rst`).

Release 1.2.1 mends two faults of release 1.2 at its ports, with a new run of
the flow on the released outline, pins and macros:

* `wgt_ready` is masked with the `rst_n` pin, as `llr_valid` is, so that the
  weight source can no longer hand a beat to a core that is already in
  reset between two `clk` edges.
* A `bin_sym` that arrives while the core is configured but disabled drops
  its tag, so that the weight sets sent for an ignored symbol are discarded.
  A weight source that keeps streaming through `CTRL` = 0 or an APB reset no
  longer jams the block.
* With these changes, synthesis for 833.3 ps drove one value bit of the IDFT
  butterfly to 25 sinks. The two multiplies by the twiddle constant's high
  part are now split over two copies of their value operand, as the
  low-by-low multiply already was (136 registers more, the same
  arithmetic); the largest datapath register drives 24 sinks.

Both grades are **signed off: each release run gave SIGNOFF PASS**, with
31 checks passed, the lock, the rebuilt views and the record among them,
all 14 planted faults caught and the release bars met. The 1.125 GHz grade:
setup +79.3 ps, hold +9.7 ps, 85.56 mW at 1.125 GHz, IR drop 0.85% on VDD.
The 1.2 GHz grade: setup +23.8 ps, hold +9.7 ps, 90.93 mW at 1.2 GHz, IR
drop 0.91% on VDD. The 1.2 GHz grade's release run came a session after the
release commit: its earlier run on commit 9ac8155 had caught 13 of the 14
planted faults, since the fanout fault's script could no longer plant the
fault on the new netlist, and the script was mended in the release commit
(`runs/signoff.rst`).

Since the release, two statements of the interface document have been
completed, with no change to the block: which weight set the source sends
first after a core reset (Release timing), and the tolerated decoder stall
at `LAYERS` = 1 (LLR stream, and the plan's Cycle budgets); the figures and
their source are in `runs/interface_notes.rst`.

Since the release, the tests also drive every allocation length at the
ports: the twelve bench runs reach 28 of the 53 lengths, and six more runs
of the same bench on the cases of `tests/sizes` (`make bench-sizes`, a CI
step of its own) reach the other 25. A one-line fault in the IDFT's pass
table, at the row of `NPRB` 192, had passed every test in CI; the sweep
fails it (`tb/README.rst`, Allocation sweep; `runs/allocation_sweep.rst`).
The sweep is not part of the sign-off's bench, which allows twelve runs.

Release 1.2 is commit e873cc0, release 1.1 commit c016bc3 and release 1.0
commit 6804153, all signed off with SIGNOFF PASS. `git checkout e873cc0` (or
another) followed by `make signoff` rebuilds each as it was released; their
records stay in `runs/signoff.rst` below the release 1.2.1 runs. No script or
patch of an earlier ECO or metal change exists: every release is built by
the flow alone.

## Release 1.2

Release 1.2 is commit e873cc0. Its figures come from a clean checkout of
that commit, built with `make signoff SIGNOFF_ARGS=--record` from the RTL to
GDS, the views, the own checks and the reports, and then judged by the
sign-off of each grade (`runs/signoff.rst`). Later commits add records and
documents, and change how `make signoff` schedules the two sign-offs (one
after the other, commit d4982f1); no built file changes.

Release 1.2 closes the released block at 1.2 GHz (833.3 ps) on the
released outline, so that one layout serves two grades: the
specification's 1.125 GHz and 1.2 GHz (`runs/speed_grade.rst`).

* Both grades sign off one netlist, DEF, GDS and set of views:
  `signoff/fulton_eq_1200.toml` (locked limits of the grade, `design_1200.json`,
  `constraints/fulton_eq_func.sdc`) and `signoff/fulton_eq.toml` (the
  specification's limits, `design.json`, `constraints/fulton_eq_func_1125.sdc`).
  Synthesis, the flow, the reports and the views read the 833.3 ps file.
* Release 1.1's RTL already meets 833.3 ps once synthesis and the flow aim
  at it: +10.6 ps placed and +18.4 ps in the sign-off, with no failing path
  to mend. No pipeline stage was added, the equalizer latency stays exactly
  15 cycles (the MAC unit bench now fails on any other figure), and the
  symbol time in cycles is release 1.1's.
* Synthesized for 833.3 ps, the IDFT butterfly's low-by-low multiplies drove
  one value bit to 27 sinks, over the register fanout limit of 24. That
  multiply is now split over two copies of its value operand (64 registers
  more, the same arithmetic); the largest datapath register drives 23.
* The scan chains are ordered by clock branch after the tree, which cuts
  the hold buffers on shift paths (leaf clock changes along the chains
  14,163 to 6,185); with the rest, the hold buffers fall from
  9,812 to 5,605.
* The register skew at SS is 36.0 ps against the plan's 40 ps, by the trim
  on the routed layout (the tree alone left 54.9 ps on this placement).
* The SLVT share is now counted on the final routed netlist.

The 1.2 GHz grade is **signed off: its sign-off gave SIGNOFF PASS**, with
30 checks passed, the lock and the rebuilt views among them, and all 14
planted faults caught; both goals of this release are met (109,001 cells by
the sign-off's count against 112,000, 92.72 mW at 1.2 GHz against 98.0).
The 1.125 GHz grade is **signed off too: its sign-off of the same build gave
SIGNOFF PASS**, 30 checks passed and 14 of 14 faults caught (87.26 mW at
1.125 GHz). `make signoff` had started it beside the 1.2 GHz one, the
kernel ended it for memory, and it was run again by hand in the same build
with the command that `make signoff` runs, on 3 cores instead of 4
(`runs/signoff.rst`); `make signoff` now runs the
grades one after the other. The release bars (`make release`) have not been run on this
build yet. The plan's clock insertion stays open in `signoff/pending`, as in
releases 1.0 and 1.1.


## Release 1.1

Release 1.1 is commit c016bc3. Its figures come from a clean checkout of
that commit, built with `make signoff SIGNOFF_ARGS=--record` from the RTL to
GDS, the views, the own checks and the reports, and then judged by the
sign-off (`runs/signoff.rst`). Later commits add only records and documents.

Release 1.1 keeps the function, the ports, the pins, the outline and the
macro placement of release 1.0, and recovers cells, power and placement
margin (`runs/area_power.rst`):

* Synthesis turns every enable of 16 bits or more into a clock gate, which
  removes the hold multiplexer and its inverter from each gated bit.
* The RTL states which registers of its copy chains hold the complement
  (names ending in `_n` or `_inverted`), so that the QN-only scan flops
  load one another without an inverter, and adds 84 register copies for
  the register fanout. Inverters beside registers fall from 16,656 to
  7,740, and the cells after synthesis from 123,412 to 107,780 (goal
  110,000).
* The IDFT butterfly and the demapper's fold and lane stages, which had no
  enable and clocked every cycle, sit behind clock gates of their own, and
  the bin buffers hold their SRAM write words inverted. 88.9% of the
  registers are behind a gate (50.8% in 1.0). Power on the workload falls
  from 102.31 to 85.83 mW.
* The layout bounds `scan_en` by its shift budget instead of timing it at
  speed into 32,500 scan and clock-gate test enables, a path that the
  sign-off never times. The placement repair no longer stops early: the
  placed design meets +14.6 ps against the project's -45 ps (-227.6 ps in
  1.0).
* The outline is fixed at release 1.0's instead of being sized from the
  cells, so the die, the pins and the macros equal release 1.0's.
* After detailed routing, a trim buffers the 131 earliest leaf clock nets,
  so the register skew at SS is 35.8 ps against the plan's 40 ps (49.4 ps
  without it, `runs/clock_tree.rst`).

Release 1.1 is **signed off: the sign-off gave SIGNOFF PASS**, with 30
checks passed, the lock and the rebuilt views among them, and all 13
planted faults caught. Every target of the specification in the sign-off's
limits holds, and both goals of this release are met (107,780 cells,
85.83 mW). The plan's clock insertion stays open in `signoff/pending`, as
in release 1.0. The release bars (`make release`) on the same build also gave SIGNOFF
PASS, with 31 checks passed, the record of the 17 figures among them
(`runs/signoff.rst`).

Release 1.0 is commit 6804153, signed off with SIGNOFF PASS. `git checkout
6804153` followed by `make signoff` rebuilds it as it was released; its
records stay in `runs/signoff.rst` below the release 1.1 runs.

## Targets and results

The sign-off figures are from the release runs (`make release`) on the clean
checkout of commit 099182d, and the own checks from the working tree's build of commit
12e528f, whose layout the clean checkout's equals. SRAM figures rest on
typical-only views and are estimates.

### Both grades: the one layout

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Core clock at SS, placed (project target) | WNS no worse than -10 ps at 833.3 ps | +18.32 ps, no failing endpoint (`build/placed`) | met |
| Symbol time, last bin to last LLR | 40,000 cycles | 23,916 at M = 3240 (19.93 us at 1.2 GHz, 21.26 us at 1.125 GHz), also for the second of two 270-PRB symbols at the minimum spacing (`runs/latency_report.rst`) | met |
| Equalizer latency | 16 cycles, exactly 15 as released | 15 (MAC unit bench; the planted 16-cycle build fails it) | met |
| IDFT accuracy | stated bound 68 dB | 68.1 dB worst (model, NPRB 192) | met |
| Datapath register fanout after placement | 24 sinks | 24, `u_idft.u_butterfly.constant_1[7][0][0][1]` (`runs/fanout_report.rst`), 5,486 RTL copies traced | met, no sink to spare |
| SLVT share, final routed netlist | 35% of cells | 6.79% of 125,836 | met |
| Outline | freeze outline within 0.5%, die area 105,800 to 106,400 um2 | release 1.0's: core 369.31 x 284.04 um, notch 184.68 x 142.02 um, die 371.466 x 286.200 um; the sign-off's outline goals pass | met |
| Starting utilization | 54% | 52.75% of the released L (78,669.4 um2); the outline is kept | met for the outline |
| Pins, layers, macros, supplies, chains | edges, M1 to M7, R0 and MY, all connected, 17 chains | all 13 floorplan checks pass; pins and macros equal release 1.1's; 52.87% after placement | met |
| Cells after synthesis (release 1.2 goal) | 112,000 | 109,617 (109,608 by the sign-off's count; release 1.2: 109,001) | met |
| Hold buffers (project target) | release 1.1's 9,812 | 4,671: 46 placed, 2,094 after the tree, 2,238 at global routing, 293 after routing; 2,852 of them before 2,381 scan inputs (`make layout-cells`) | met |
| Clock insertion at SS (plan goal) | 300 ps | 277.9 to 313.8 ps | **missed** by 13.8 ps, pending |
| Clock skew at SS (plan goal) | 40 ps | 35.9 ps registers (the trim buffers 10 leaf nets), 8.1 ps SRAM pins (`make check-clock-skew`) | met |
| Clock-gate enables | timed at every gate | worst +107.6 ps setup, +126.9 ps hold at SS over 629 enables, at 833.3 ps (`make gate-enables`) | met |
| Scan shift | every chain flushed | 17 chains pass on the routed netlist | met |
| Four-state after reset | no control output unknown | passes | met |
| Equivalence to the RTL | proved | synthesized netlist to the RTL (56 s), routed netlist to the synthesized one (118 s) | met |
| Views | LEF, Liberty SS/FF, netlists, SPEF, SDC of each grade, GDS; checked against the layout | pins, GDS and port slacks pass, model minus flat -7.4 to +0.2 ps at SS and -3.2 to +0.1 ps at FF, with the models derated as flat timing is; equal to the committed ones (rebuilt 5 of 5) | met |
| CI | passes within about 20 minutes | every step passed in 760 s on a clean clone of commit d567ce3 (the release 1.2.1 build with its records and the allocation sweep; 775 s on the release commit), under an empty `HOME` | met |

### 1.2 GHz grade (`signoff/fulton_eq_1200.toml`)

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Setup, routed, every mode and corner | 0 at 833.3 ps | +23.8 ps (`func` at SS) in the sign-off (+18.98 ps in the flow's final report) | met |
| Hold, routed, every mode and corner | 0 | +9.7 ps (FF) in the sign-off (+10.13 ps in the flow) | met |
| Power on the workload at 1.2 GHz (release 1.2 goal) | 98.0 mW | 90.93 mW (release 1.2: 92.72; estimate, SRAM power from the stated 3.2 and 1.07 mW) | met |
| Static IR drop | 3% per rail | 0.91% (6.35 mV) on VDD, 0.79% (5.51 mV) on VSS | met |
| Testbench | twelve runs pass | twelve runs pass at 0.8333 ns (bench check 16 of 16) | met |
| Mutants | 85% of 30 and 70% of 20 caught | 93.3% (28 of 30) and 90% (18 of 20); survivors 24, 29, 92 and 110 (`tb/README.rst`) | met |
| Coverage | 90% of lines and branches | 97.2% of lines, 92.96% of branches | met |
| Equivalence (sign-off) | proved | equiv and rtl pass (the rtl check rests 4,079 of 109,440 compare points on random cycles) | met |
| Every own check seen to fail | one planted fault each | 14 of 14 caught (13 of 14 on commit 9ac8155, before the fanout fault's script was mended) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars (31 passed), clean checkout of commit aed4430 | met |

### 1.125 GHz grade (`signoff/fulton_eq.toml`)

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Setup, routed, every mode and corner | 0 at 888.8 ps | +79.3 ps (`func` at SS) in the sign-off | met |
| Hold, routed, every mode and corner | 0 | +9.7 ps (FF) in the sign-off | met |
| Power on the workload at 1.125 GHz (goal) | 98.0 mW | 85.56 mW (release 1.2: 87.26; estimate, SRAM power from the stated 3.0 and 1.0 mW) | met |
| Static IR drop | 3% per rail | 0.85% (5.96 mV) on VDD, 0.74% (5.18 mV) on VSS | met |
| Testbench | twelve runs pass | twelve runs pass at 0.8888 ns (bench check 16 of 16) | met |
| Mutants | 85% of 30 and 70% of 20 caught | 93.3% and 90%; survivors 24, 29, 92 and 110 | met |
| Coverage | 90% of lines and branches | 97.2% of lines, 92.96% of branches | met |
| Every own check seen to fail | one planted fault each | 14 of 14 caught | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars (31 passed) | met |

## What is closed and what is open

Closed in release 1.2.1:

* `wgt_ready` is low from the fall of `rst_n`, and the lock's bench checks
  it a twentieth of a period after the fall; the `core_reset` and `resets`
  runs, which failed on release 1.2, pass.
* A `bin_sym` while the core is configured but disabled drops its tag; the
  lock's `apb_reset` run, which streams a disabled symbol's weight sets
  after an APB reset and after `CTRL` = 0 and failed on release 1.2, passes.
* The interface document, the integration notes and the model's weight-set
  rule state both rules, and the interface's stall figure and thirteen
  other statements and gaps are corrected.
* Datapath register fanout: 24 against 24 after the high-part multiplies
  were split (25 before).
* The views check times the models with the 5% derates, which the models
  do not hold, and with flat timing's reference arrivals; before, the two
  errors cancelled on short arcs and left the model 7.6 ps optimistic at
  `apb_ready` on this layout. The integration notes now tell you to derate
  the models.
* `make release` builds the placed DEF and the reports that the sign-off's
  planted faults start from.
* The sign-off of each grade with the release bars, the views of release
  1.2.1, equal to the built ones, and a layout picture of the new layout.

Open, listed in `signoff/pending` with its figure:

* Clock insertion: 313.8 ps at the latest register against the plan's
  300 ps (330.9 ps in release 1.2, 331.5 ps in release 1.1).

Known weaknesses, not in `signoff/pending`:

* Datapath register fanout has no sink to spare, and a netlist built from
  changed RTL can change a multiplier's structure again, as release 1.2.1's
  first layout did (25 sinks).
* The tree's skew follows the placement: 35.9 ps on this layout, where the
  trim buffers 10 leaf nets, 54.9 ps before the trim on release 1.2's.
* At FF the registers spread over 32.0 ps; the plan's 40 ps is judged at SS
  only.
* The scan chains ordered by clock branch take more scan wire than the
  stitched order (65,969 against 52,729 um on release 1.2's layout; not
  measured on this one), and their order between the ends differs from the
  stitched one, so scan patterns follow the chain report of the layout.
* Mutant 110 survives, as in releases 1.1 and 1.2: it adds up to 60 cycles
  of latency within the 40,000-cycle bound, and only an exact cycle check,
  outside the locked bench, would kill it. Mutants 24, 28 and 92 survive as
  before (`tb/README.rst`).
* The multiply-accumulate products of `u_mac` and the ingest registers
  still clock every cycle.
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
| `make sizes` | Regenerates `tests/sizes/`, the allocation sweep's cases, from the model |
| `make bench` | Runs the twelve testbench runs in the simulator, then the allocation sweep |
| `make bench-sizes` | Runs the allocation sweep alone: six runs of the bench on `tests/sizes` |
| `make synth` | Synthesis into `build/syn/` |
| `make floorplan`, `make place` | The flow through placement, in `build/flow/` |
| `make placed` | The placed DEF and netlist |
| `make early` | `signoff run --early` on the placed DEF |
| `make check` | The floorplan and scan check on the placed DEF |
| `make check-fanout`, `make check-vt` | Register fanout of the placed design, SLVT share of the final routed netlist |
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
| `make gate-duty`, `make gate-enables` | The clock gates' enable duty on the workload, and the routed timing of their enables |
| `make power-split` | The sign-off's power by group and by unit, in `build/reports/power_split.tsv` (`POWER_RUN` names the sign-off folder) |
| `make check-grades` | Holds `design_1200.json` to `design.json` (`scripts/grade_design.py` writes it) |
| `make signoff` | Views, then the own checks and the reports beside the sign-off of the first grade, and the grades' sign-offs one after the other (`SIGNOFF_JOBS` cores, 4 by default), with their logs in `build/own_checks.log` and `build/signoff_NAME.log` |
| `make release` | The sign-off of both grades with the release bars on the same build, one after the other (`RELEASE_JOBS` cores, 4 by default) |
| `make ci` | What CI runs (`.ci/run`) |

Each stage reruns only when the content of its inputs changes. `GRADE=1125` runs the bench, the
four-state and duty runs, the early sign-off and the power split at the 1.125 GHz grade's period and
configuration; the default, `GRADE=1200`, is the 1.2 GHz grade that the layout is built for.

## Documents

* `doc/plan.rst`: the specification of the implementation.
* `doc/interface.rst`: ports, protocols, registers and arithmetic.
* `doc/floorplan.rst`: the outline, macros, pins and power grid.
* `doc/model.rst`: the reference model and the IDFT's accuracy.
* `doc/design_review.rst`: the review findings and the runs that cover them.
* `doc/integration.rst`: the integration notes for the SoC team.
* `tb/README.rst`: the testbench runs and the surviving mutants.
* `tests/cases/README.rst`, `tests/sizes/README.rst`: the test cases and the allocation sweep's cases.
* `tests/faults/README.rst`: the faults planted in the sign-off for each own check.
* `views/`: the LEF and Liberty views of the release.
* `runs/`: the table of runs and a record of each run that decided something.
* `signoff/pending`: every item that is not met yet, with its figure.
