# Fulton-EQ

Fulton-EQ is the uplink MMSE equalizer and transform-precoding despreader of a
5G base-station SoC. One instance serves two layers of a 100 MHz carrier from
four receive antennas: a complex MAC lane equalizes each subcarrier with
per-PRB weights, the equalized layers are stored in SRAM, a mixed-radix
IDFT of up to 3,240 points despreads them in place, and a max-log demapper
delivers 6-bit LLRs to the decoder. The block, `fulton_eq`, is one flat hard
macro on ASAP7 at 1.125 GHz, with nine SRAM macros on an L-shaped outline.

![Placed fulton_eq](runs/fulton_eq_placed.png)

The block is **not signed off**. The trial netlist is placed on the designed
floorplan; routing, the clock tree and a whole sign-off run are the next
milestone. The table below gives each target against the last measurement.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | WNS no worse than -45 ps | -16.1 ps, TNS -0.20 ns | placement of the RTL of 06:25 UTC (bebd862) |
| Core clock at SS, routed | WNS 0 | +21.8 ps in the flow, +29.4 ps in the sign-off's slack check | routing trial of the older netlist of 04:37 UTC |
| Hold at FF | 0 | +6.2 ps in the flow, +5.3 ps in the sign-off | routing trial of 04:37 UTC |
| Symbol time, last bin to last LLR | 40,000 cycles | 23,916 at M = 3240, 20,272 at M = 2916 | bench runs `workload` and `odd`, commit 4acd5fc |
| Equalizer latency | 16 cycles | 15 | MAC unit bench |
| IDFT accuracy | stated bound 68 dB | 68.1 dB worst (NPRB 192) | `model/fulton_model.py sqnr` |
| Register fanout after placement | 24 sinks | 18 bits over, up to 35 sinks | placement bebd862, `scripts/check_fanout.tcl` |
| SLVT share | 35% of cells | 11.87% | placement bebd862 |
| Starting utilization | 54% | 53.98% of the L core (78,041.8 um2) | placement bebd862 |
| Outline | 1.3:1 L, northeast quarter removed | 367.74 x 282.96 um, notch 183.87 x 141.48 um | placement bebd862 |
| Pins, layers, macros | edges, M1 to M7, R0 and MY | all floorplan checks pass | placement bebd862, `scripts/check_floorplan.tcl` |
| Clock insertion and skew at SS | 300 ps and 40 ps | 322 ps mean (298 to 371), 72.5 ps | routing trial of 04:37 UTC |
| Static IR drop | 3% per rail | not run | |
| Size | about 52,000 cells (estimate) | 121,500 cells after synthesis | synthesis of bebd862 |
| Testbench | ten runs pass | ten runs pass in 6.6 s | Verilator, commit 4acd5fc |
| Mutants | 26 of 30 and 14 of 20 caught | pass, 6 survivors | sign-off `--only mutants`, commit 4acd5fc |
| Sign-off | SIGNOFF PASS | not run whole | |

## What is closed and what is open

Closed: the specification and the bit-exact model; the full RTL at
`LAYERS` = 2 with every unit and nine macros; the testbench, which passes its
ten runs on the RTL; the sign-off's lock, design, bench and mutant checks;
the L-shaped floorplan with its macro, pin, tap and power-grid scripts; the
placed design at -16.1 ps against the -45 ps target; the floorplan, SLVT and
scan-chain checks; and CI through placement.

Open, each with its figure in `signoff/pending` or in `runs/`:

* Register fanout: 18 bits still drive more than 24 sinks after placement.
* The placed netlist is not yet proved equal to the RTL.
* The clock tree misses its 300 ps and 40 ps targets, the router leaves
  markers at the notch pins, and the sign-off's routing check finds markers
  that the router does not (routing trial).
* No whole sign-off run has been made, and IR drop, DRC and LVS have not run.
* After a spacing, count or overrun drop, the dropped symbol's remaining
  weight sets cause a weight error on the next symbol (see the interface
  document, Errors).
* `LAYERS` = 2 is kept although 1 is nearer the size estimate (see the plan,
  Size).

The RTL is not frozen.

## Building

You need the installed tools that the flow uses (see `tools/README.rst` for
the synthesis, place-and-route, simulation and equivalence tools and their
versions), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Verilator, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off and which this project needs to judge its results.

| Target | What it does |
|---|---|
| `make model` | Self-test of the reference model |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make bench` | Runs the ten testbench runs in the simulator |
| `make synth` | Synthesis into `build/syn/` |
| `make floorplan`, `make place` | The flow through placement, in `build/flow/` |
| `make placed` | The placed DEF and netlist |
| `make early` | `signoff run --early` on the placed DEF |
| `make check` | The floorplan and scan check on the placed DEF |
| `make eqcheck` | Equivalence of the synthesized and placed netlists to the RTL |
| `make cts`, `make route`, `make final` | The later flow stages |
| `make signoff` | The whole sign-off and the project's own checks |
| `make ci` | What CI runs (`.ci/run`) |

Each stage reruns only when the content of its inputs changes.

## Documents

* `doc/plan.rst`: the specification of the implementation.
* `doc/interface.rst`: ports, protocols, registers and arithmetic.
* `doc/floorplan.rst`: the outline, macros, pins and power grid.
* `doc/model.rst`: the reference model and the IDFT's accuracy.
* `doc/design_review.rst`: the review findings and the runs that cover them.
* `runs/`: the table of runs and a record of each run that decided something.
* `signoff/pending`: every item that is not met yet, with its figure.
