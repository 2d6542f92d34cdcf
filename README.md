# Fulton-EQ

Fulton-EQ is the uplink MMSE equalizer and transform-precoding despreader of a
5G base-station SoC. One instance serves two layers of a 100 MHz carrier from
four receive antennas: a complex MAC lane equalizes each subcarrier with
per-PRB weights, the equalized layers are stored in SRAM, a mixed-radix
IDFT of up to 3,240 points despreads them in place, and a max-log demapper
delivers 6-bit LLRs to the decoder. The block, `fulton_eq`, is one flat hard
macro on ASAP7 at 1.125 GHz, with nine SRAM macros on an L-shaped outline.
The SoC places eight instances; `doc/integration.rst` tells you how.

![Routed fulton_eq, release 1.1, with the nine SRAM macros outlined](runs/fulton_eq_routed.png)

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

Every figure is from the clean-checkout run of commit c016bc3 unless the row
says otherwise. SRAM figures rest on typical-only views and are estimates.

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Core clock at SS, placed (project target) | WNS no worse than -45 ps | +14.6 ps, no failing endpoint (flow's placement repair) | met |
| Setup, routed, every mode and corner | 0 | +27.5 ps (`func` at SS) in the sign-off (+23.21 ps in the flow's final report) | met |
| Hold, routed, every mode and corner | 0 | +8.3 ps (FF, a scan shift path) in the sign-off (+8.43 ps in the flow) | met |
| Symbol time, last bin to last LLR | 40,000 cycles | 23,916 at M = 3240, also for the second of two 270-PRB symbols at the minimum spacing (`runs/latency_report.rst`) | met |
| Equalizer latency | 16 cycles | 15 (MAC unit bench) | met |
| IDFT accuracy | stated bound 68 dB | 68.1 dB worst (model, NPRB 192) | met |
| Register fanout after placement | 24 sinks | 24 (`runs/fanout_report.rst`), 5,286 RTL copies traced | met, no margin |
| SLVT share | 35% of cells | 4.57% of 117,368 | met |
| Outline | freeze outline within 0.5%, die area 105,800 to 106,400 um2 | release 1.0's: core 369.31 x 284.04 um, notch 184.68 x 142.02 um, die 371.466 x 286.200 um; the sign-off's outline goals pass | met |
| Starting utilization | 54% | 52.56% of the released L (78,669.4 um2); the outline is kept and fills less as cells go | met for the outline |
| Pins, layers, macros, supplies, chains | edges, M1 to M7, R0 and MY, all connected, 17 chains | all 13 floorplan checks pass; pins and macros equal release 1.0's | met |
| Cells after synthesis (release goal) | 110,000 | 107,780 (the sign-off counts 107,771; release 1.0: 123,412) | met |
| Power on the workload (release goal) | 98.0 mW | 85.83 mW (release 1.0: 102.31; estimate, SRAM power from the stated macro figures) | met |
| Clock insertion at SS (plan goal) | 300 ps | 295.7 to 331.5 ps | **missed** by 31.5 ps, pending |
| Clock skew at SS (plan goal) | 40 ps | 35.8 ps registers, 9.4 ps SRAM pins (`make check-clock-skew`) | met |
| Clock-gate enables | timed at every gate | worst +108.5 ps setup, +143.7 ps hold at SS over 628 enables (`make gate-enables` on the release run's build) | met |
| Scan shift | every chain flushed | 17 chains pass on the routed netlist | met |
| Four-state after reset | no control output unknown | passes | met |
| Static IR drop | 3% per rail | 0.82% (5.72 mV) on VDD, 0.75% (5.24 mV) on VSS | met |
| Testbench | twelve runs pass | twelve runs pass (bench check 16 of 16) | met |
| Mutants | 85% of 30 and 70% of 20 caught | 93.3% (28 of 30) and 90% (18 of 20); survivors 24, 28, 92 and 110 (`tb/README.rst`) | met |
| Coverage | 90% of lines and branches | 97.2% of lines, 92.9% of branches | met |
| Equivalence to the RTL | proved | synthesized netlist to the RTL (80 s), routed netlist to the synthesized one (189 s); the sign-off's equiv and rtl checks pass (4,022 of 107,767 compare points of the rtl check rest on random cycles) | met |
| Views | LEF, Liberty SS/FF, netlists, SPEF, SDC, GDS; checked against the layout | equal to the committed ones (rebuilt 5 of 5); pins, GDS and port slacks pass, model minus flat -27.9 to +0.9 ps at SS and -19.1 to +0.6 ps at FF | met |
| Every own check seen to fail | one planted fault each | 13 of 13 caught | met |
| CI | passes within about 20 minutes | passed in 864 s on a clean clone of commit 77464e0 (the records of commit c016bc3) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed); release bars SIGNOFF PASS (31 passed) | met |

## What is closed and what is open

Closed in release 1.1:

* Cells after synthesis: 107,780 against the goal of 110,000 (123,412 in
  release 1.0), with synthesis clock gating and complement stages in the
  RTL's copy chains; the register fanout still meets 24.
* Power on the workload is 85.83 mW against the goal of 98.0 mW; the
  enables of all 572 gates are timed and met.
* Register clock skew: 35.8 ps at SS against the plan's 40 ps, by a trim
  on the routed layout (49.4 ps without it), so the planted slow SRAM
  branch is caught again.
* The placement repair closes: +14.6 ps placed, with `scan_en` bounded by
  its shift budget in the layout.
* The record of release 1.0's cost and of every recovery attempt
  (`runs/area_power.rst`), with the cell, layout and power reports that made
  it (`make synth-cells`, `make layout-cells`, `make power-split`,
  `make gate-duty`, `make gate-enables`).
* The views of release 1.1, equal to the built ones, and a layout picture
  that shows the macros with their names.

Open, listed in `signoff/pending` with its figure:

* Clock insertion: 331.5 ps at the latest register against the plan's
  300 ps (307.2 ps in release 1.0). The skew trim delays only the earliest
  leaves and leaves the latest register as it was.

Known weaknesses, not in `signoff/pending`:

* Register fanout meets 24 with no margin (`u_idft.u_butterfly.constant_1`,
  a multiplier operand), and any change in synthesis's operand logic can
  break it (runs 2 to 5 of `runs/area_power.rst`).
* The hold buffers grew from 5,571 to 9,812, most of them on scan shift
  paths between neighbouring registers of different gate branches; 1,780
  of them come with the skew trim, whose later leaf clocks cost hold at
  the inputs of the trimmed registers (970 scan inputs and 732 D inputs).
* The skew trim aims at 36 ps from the routed arrivals of the layout at
  hand, and keeps 4.2 ps of the plan's 40 in hand; a layout that routes the
  late bin buffer leaves later still would need the trim to reach them.
* Mutant 110 of the release 1.1 draw survives: it adds up to 60 cycles of
  latency within the 40,000-cycle bound, and only an exact cycle check,
  outside this release's locked bench, would kill it (`tb/README.rst`).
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
| `make gate-duty`, `make gate-enables` | The clock gates' enable duty on the workload, and the routed timing of their enables |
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
