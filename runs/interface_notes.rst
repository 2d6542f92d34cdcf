Interface statements corrected after release 1.2.1
==================================================

Two statements of the interface document were incomplete. Both concern the
user's side of a port; the RTL, the layout and the release are unchanged.
No test or run of this project made the figures below: they come from the
probe reported against release 1.2.1, at ``LAYERS`` = 2 and 1. This
project's testbench builds ``LAYERS`` = 2 only, so the ``LAYERS`` = 1 figure
is not measured here.

Weight sets after a core reset
------------------------------

Interface, Release timing (the ``rst_n`` Weights row) and Where cases meet.
The document said to restart the weight stream "at a set boundary" after
``rst_n``, without saying which set. The probe, at NPRB 2, 8 and 15 with
``rst_n`` low for 6 to 10 cycles at three placements, found:

* A source that goes on with the rest of the cut symbol's sets jams the
  stream: none of the ten following symbols came out, and 62 to 491 beats
  were left waiting. The block cannot drop the cut symbol's tag, since the
  reset cleared it, or its ``bin_sym`` came during the reset or before the
  core was configured again; each later ``bin_sym`` then finds a stale set.
* A source that leaves out the rest of the cut symbol's sets and starts with
  the next symbol's first set: all ten came out with ``ERROR`` at 0.
* A ``bin_sym`` at ``clk`` edge 35 or 36 after the release, with its sets
  sent from edge 36: that symbol was dropped with the weight bit, and all ten
  after it came out.

The Weights row now states the rule for the source (no set of a symbol that
the reset cut or whose ``bin_sym`` came before edge 34; start with the next
symbol's first set), and the Where cases meet bullet points to it.

Tolerated decoder stall at ``LAYERS`` = 1
-----------------------------------------

Interface, LLR stream, and plan, Cycle budgets. The stated stall figure (the
span less 23,916 cycles, and about 7,000 more during layer 0's output) is the
``LAYERS`` = 2 figure. The probe measured, searched to 64 and 128 cycles:

* ``LAYERS`` = 2: back to back 1,984 to 2,048 from layer 1's first beat (the
  rule gives 2,012) and 9,024 to 9,088 from the first beat; at starts 40,000
  cycles apart 30,144 to 30,240 (the rule gives 30,172) and 37,152 to 37,248.
* ``LAYERS`` = 1, where the symbol time at M = 3240 is 13,608 cycles: back
  to back 12,288 to 12,352 (25,928 less 13,608 is 12,320); at starts 40,000
  cycles apart 40,416 to 40,512 (54,088 less 13,608 is 40,480).

Both documents now add that with ``LAYERS`` = 1 the span less 13,608 cycles
is tolerated, wherever the stall falls.
