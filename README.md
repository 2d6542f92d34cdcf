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
floorplan within its timing target, and a first full pass reaches GDS; the
clock tree, the last setup paths and a whole sign-off run are the next
milestone. The table below gives each target against the last measurement.

## RTL freeze

The RTL is frozen at commit 9ddeb45. Any later change to `rtl/` names, in its
commit, the report, review or failing test that asks for it. At 54% starting
utilization the frozen netlist (19,462.8 um2 of cells before scan, 23,046.2
um2 of macros) gives an L-shaped core of 78,692.4 um2 in a 369.414 x 284.040
um rectangle less a 184.734 x 142.020 um notch, and a die bounding box of
371.574 x 286.200 um (106,344.5 um2; 80,108.6 um2 of L). The derivation is in
`doc/plan.rst` (RTL freeze) and the sign-off holds the outline as goals.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | WNS no worse than -45 ps | -44.5 ps, TNS -4.3 ns (-16.1 ps on the RTL of 06:25 UTC) | full flow of commit 4acd5fc |
| Core clock at SS, routed | WNS 0 | +5.9 ps in the sign-off's slack check (-3.4 ps in the flow's own report) | whole sign-off run on 4acd5fc |
| Hold, routed | 0 | +4.4 ps at FF, +13.2 ps at SS, in both modes | whole sign-off run on 4acd5fc |
| Symbol time, last bin to last LLR | 40,000 cycles | 23,916 at M = 3240, 20,272 at M = 2916 | bench runs `workload` and `odd`, commit 4acd5fc |
| Equalizer latency | 16 cycles | 15 | MAC unit bench (`runs/equalizer_latency.rst`) |
| IDFT accuracy | stated bound 68 dB | 68.1 dB worst (NPRB 192) | `model/fulton_model.py sqnr` |
| Register fanout after placement | 24 sinks | 24 bits over, up to 35 sinks | `make check-fanout`, commit 4acd5fc |
| SLVT share | 35% of cells | 10.54% | `make check-vt`, commit 4acd5fc |
| Starting utilization | 54% | 54.08% of the L core (77,797.5 um2) | `make check`, commit 1255fd1 |
| Outline | 1.3:1 L, northeast quarter removed | 367.52 x 282.42 um, notch 183.76 x 141.48 um | `make check`, commit 1255fd1 |
| Pins, layers, macros, supplies, chains | edges, M1 to M7, R0 and MY, all connected, 17 chains | all 13 floorplan checks pass | `make check`, commit 1255fd1 |
| Clock insertion and skew at SS | 300 ps and 40 ps | 318 to 356.5 ps (mean 333.6), skew 38.5 ps | `scripts/clock_report.tcl`, full flow of 4acd5fc |
| Scan shift | every chain flushed | 17 chains pass on the routed netlist | `make scan-sim`, commit 4acd5fc |
| Static IR drop | 3% per rail | VDD 0.97%, VSS 0.93% (fed over the M9 pins, macros at 3.0 and 1.0 mW) | whole sign-off run on 4acd5fc |
| Size | about 52,000 cells (estimate) | 121,409 cells after synthesis | synthesis of 4acd5fc |
| Testbench | twelve runs pass | twelve runs pass in 10.4 s | Verilator, commit 91f87ec |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 | sign-off `--only mutants`, commit 91f87ec |
| Equivalence to the RTL | proved | synthesized and placed netlists proved in about 85 s each | `make equivalence`, CI |
| CI | passes within about 20 minutes | passes in 11 to 16 minutes on a clean checkout | `.ci/run`, commits e34ee8e, 847ae83, 5e36b33 and 9773f89 |
| Sign-off | SIGNOFF PASS | 18 groups passed (slack, electrical, IR drop and coverage among them), the rest unfinished | whole run on 4acd5fc (`runs/full_flow.rst`) |

## What is closed and what is open

Closed: the specification and the bit-exact model; the full RTL at
`LAYERS` = 2 with every unit and nine macros; the testbench, which passes its
twelve runs on the RTL; the sign-off's lock, design, bench and mutant checks;
the L-shaped floorplan with its macro, pin, tap and power-grid scripts; the
placed design within the -45 ps target; equivalence of the synthesized and
placed netlists; the floorplan, supply, SLVT and scan-chain checks; and CI
through placement. The current RTL also reaches GDS, where the sign-off's
slack check passes in both modes at every corner.

Open, each with its figure in `signoff/pending` or in `runs/`:

* Register fanout: 24 bits, all in the IDFT and its twiddle generator, still
  drive more than 24 sinks after placement.
* Clock insertion misses its 300 ps target by up to 56 ps.
* The whole sign-off run had not finished (routing, DRC and gate-level
  simulation had not reported).
* Four mutants survive that no port behaviour in the specification can tell
  apart (`runs/` and the mutant check's list).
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
