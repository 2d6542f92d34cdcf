# Fulton-EQ

Fulton-EQ is the uplink MMSE equalizer and transform-precoding despreader of a
5G base-station SoC. One instance serves two layers of a 100 MHz carrier from
four receive antennas: a complex MAC lane equalizes each subcarrier with
per-PRB weights, the equalized layers are stored in SRAM, a mixed-radix
IDFT of up to 3,240 points despreads them in place, and a max-log demapper
delivers 6-bit LLRs to the decoder. The block, `fulton_eq`, is one flat hard
macro on ASAP7 at 1.125 GHz, with nine SRAM macros on an L-shaped outline.

![Routed fulton_eq](runs/fulton_eq_routed.png)

The block is **signed off**: a whole `signoff run` on the routed layout of
the frozen RTL, rebuilt by `make signoff` from a clean checkout of commit
eb15532, ended in SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable). Of the project's own checks, all
pass but the clock report, whose latest register arrives 15.9 ps after the
plan's 300 ps insertion target. The table below gives each target against
the last measurement, and `runs/signoff.rst` has the report lines.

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
| Core clock at SS, placed | WNS no worse than -45 ps | +1.42 ps, TNS 0 | freeze run (`make signoff`, commit eb15532) |
| Core clock at SS, routed | WNS 0 | +18.9 ps in the sign-off (+12.06 ps in the flow's final report) | freeze run |
| Hold, routed | 0 | +1.7 ps in the sign-off (+4.42 ps at FF in the flow) | freeze run |
| Symbol time, last bin to last LLR | 40,000 cycles | 23,916 at M = 3240, 20,272 at M = 2916 | bench runs `workload` and `odd`, RTL of 9ddeb45 |
| Equalizer latency | 16 cycles | 15 | MAC unit bench (`make check-latency`) |
| IDFT accuracy | stated bound 68 dB | 68.1 dB worst (NPRB 192) | `model/fulton_model.py sqnr` |
| Register fanout after placement | 24 sinks | largest 24 (`u_idft.u_butterfly.value_1`), no bit over | `make check-fanout`, freeze run |
| SLVT share | 35% of cells | 10.20% | `make check-vt`, freeze run |
| Starting utilization | 54% | 54.02% of the L core (78,692.4 um2) | floorplan of the freeze run |
| Outline | 1.3:1 L, northeast quarter removed | core 369.414 x 284.040 um, notch 184.734 x 142.020 um | floorplan of the freeze run, sign-off goals |
| Pins, layers, macros, supplies, chains | edges, M1 to M7, R0 and MY, all connected, 17 chains | all 13 floorplan checks pass | `make check`, freeze run |
| Clock insertion and skew at SS | 300 ps and 40 ps | 279.1 to 315.9 ps (mean 296.8), skew 36.8 ps: insertion misses by 15.9 ps | `make check-clock`, freeze run (`runs/clock_tree.rst`) |
| Scan shift | every chain flushed | 17 chains pass on the routed netlist | `make scan-sim`, freeze run |
| Four-state after reset | no control output unknown | passes | `make xcheck`, freeze run |
| Static IR drop | 3% per rail | 0.90% (6.28 mV), fed over the M9 pins, macros at 3.0 and 1.0 mW | freeze run |
| Size | about 52,000 cells (estimate) | 123,613 cells after synthesis | synthesis of 9ddeb45 |
| Testbench | twelve runs pass | twelve runs pass | sign-off bench check, freeze run |
| Mutants | 26 of 30 and 14 of 20 caught | 90% of 30 and 90% of 20 | sign-off mutants check, freeze run |
| Coverage | 90% of lines and branches | passes (all runs together) | sign-off coverage check, freeze run and CI |
| Equivalence to the RTL | proved | synthesized netlist to the RTL (65 s), routed netlist to the synthesized one (180 s) | `make equivalence`, `make equivalence-final` |
| CI | passes within about 20 minutes | passes in 11.6 minutes on a clean checkout | `.ci/run`, commit eb15532 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | freeze run (`runs/signoff.rst`) |

## What is closed and what is open

Closed: the specification and the bit-exact model; the full RTL at
`LAYERS` = 2 with every unit and nine macros, frozen at 9ddeb45; the
testbench, coverage and mutant checks; the L-shaped floorplan; the clock
tree, routing and GDS; the whole sign-off (SIGNOFF PASS); scan shift,
four-state, fanout, SLVT, floorplan and latency checks; equivalence of the
synthesized and routed netlists; and `make signoff` from a clean checkout
(105 minutes at `SIGNOFF_JOBS=10`).

Open, each with its figure in `runs/`:

* Clock insertion misses the plan's 300 ps target by 15.9 ps at SS
  (`runs/clock_tree.rst`). Skew meets its target.
* The routed netlist is proved against the synthesized netlist, not against
  the RTL directly: against the RTL reference the proof gave no answer in
  1,500 s. The two proofs together reach the RTL.
* Hold slack in the sign-off is +1.7 ps, a thin margin.
* Five mutants survive (three of 30, two of 20): two on reset
  synchronizer stages, one in a twiddle partial-product row, and two load
  conditions whose sources are stable; the sign-off's mutant check lists them.
* After a spacing, count or overrun drop, the dropped symbol's remaining
  weight sets cause a weight error on the next symbol (see the interface
  document, Errors).
* `LAYERS` = 2 is kept although 1 is nearer the size estimate (see the plan,
  Size).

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
