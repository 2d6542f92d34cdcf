Full flow of the current RTL
============================

The RTL of commit 4acd5fc was taken from synthesis to GDS with ``make final``
(10 minutes 38 seconds on 4 threads), then a whole ``signoff run`` was
started on it (``build/signoff_full``, 2 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold (ps)
     - Other
   * - Placement with repair
     - -44.5, TNS -4.3 ns, 263 endpoints
     -
     - SLVT 10.54% of 138,580 cells, 24 register bits over 24 sinks
   * - Clock tree and repair
     - -90.7
     - +1.9
     - 3,126 hold buffers
   * - Global route and repair
     -
     -
     - 3,201 hold buffers, 3 gcell edges over
   * - Detailed route
     -
     -
     - 0 markers after the router's last pass, 0 antenna violations
   * - Final report
     - -3.4, TNS -0.05 ns
     - +4.5 at FF
     - 45,781 um2 with macros, 44% of the L core

The placement WNS of this run (-44.5 ps) is worse than the -16.1 ps of the
RTL of 06:25 UTC: the worst endpoints moved to the LLR lane tiles and the
butterfly's first sum, with no change to their logic, so placement
variation between netlists is about 30 ps here. It still meets the -45 ps
target, by 0.5 ps.

``scripts/clock_report.tcl`` on the routed design, with the flow's
extraction::

  slow  registers clk  31357 pins  318.0 to 356.5 ps, mean 333.6, skew 38.5  FAIL
  slow  sram      clk      9 pins  246.1 to 269.2 ps, mean 259.3, skew 23.1  PASS
  targets at the slow corner on clk: insertion 300 ps, skew 40 ps

Skew now meets its target, and insertion misses by 56 ps at the latest
register. The scan shift test flushed all 17 chains of the routed netlist
(``make scan-sim``): 16 chains of 1,959 or 1,960 flops and one of 278.

Whole sign-off run
------------------

These groups had finished when this record was written (after 124 minutes
on 2 threads)::

  PASS  lock         2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed (no device extracted: asap7 has no LVS deck)
  PASS  equiv        6 of 6 items passed (compared with scan_en = 0)
  PASS  crossings    10 of 10 items passed
  PASS  macros       11 of 11 items passed
  PASS  bench        16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        42 of 42 items passed (fakeram paths are estimates: typical views only)
  PASS  corners      11 of 11 items passed
  PASS  ir           2 of 2 items passed (static drop VDD 0.97%, VSS 0.93%, fed over the 17 M9 pin shapes of each rail)
  PASS  coverage     3 of 3 items passed (lines and branches of all runs together, at least 90%)

With the sign-off's own extraction, the worst slack in each mode and corner
was (from its setup and hold reports):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +5.9
     - +13.2
   * - func
     - TT
     - +186.0
     - +11.4
   * - func
     - FF
     - +248.4
     - +4.4
   * - shift
     - SS
     - +7,074.5
     - +13.2
   * - shift
     - FF
     - +7,252.5
     - +4.4

So the setup miss of 3.4 ps in the flow's own final report does not appear
with the sign-off's parasitics. Routing, DRC, gate-level simulation,
mutants and the remaining groups had not reported, so the design
has no verdict yet.

Remaining groups
----------------

The groups that had not reported were run afterwards on the same layout
(``signoff run --only routing,drc,gatesim,mutants,rtl,clocks,sdc,constrained,exceptions,...``,
6 threads, ``build/signoff_rest``, 85 minutes)::

  PASS  routing      6 of 6 items passed, 3238 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  gatesim      24 of 24 items passed, 3598 s
  PASS  mutants      2 of 2 items passed, 4419 s
  PASS  drc          3 of 3 items passed, 4877 s
          note: the deck ran on 215 of the die's 1073 windows; --seed draws others
          note: 129404 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  rtl          7 of 7 items passed, 5069 s
          note: not a full proof: 4051 of 104205 compare points rest on 20000 random cycles
  ERROR goals        this run measured no figure bench_symbol_cycles (bench was not in --only)
  ERROR record       runs/signoff.csv has no row for fulton_eq

So every check of the sign-off passed on this layout at least once, in two
runs; goals and record need a whole run, with the bench and ``--record``.
The router markers that the sign-off's checker had found on the older
routing trial did not appear here. The DRC deck ran on a fifth of the die
(215 windows), as the sign-off does for every die of this size.
