Fulton-EQ design plan
=====================

Fulton-EQ equalizes the uplink of one carrier and despreads its
transform-precoded layers. Antenna bins from four receive antennas enter on
the west edge, one subcarrier every 8 cycles at most. A single complex
multiply-accumulate lane applies the per-PRB MMSE weights and writes two
equalized layers into SRAM. Once a symbol is complete, a shared mixed-radix
IDFT despreads each layer in place, and the demapper turns the result into
6-bit LLRs for the decoder on the south edge. The block is one flat hard
macro, ``fulton_eq``, on ASAP7, closed at 1.125 GHz.

This document is the specification of the implementation. What is seen at
the ports and registers, with all arithmetic, is specified in the Fulton-EQ
interface document. The reference model in ``model/`` is bit-exact with both.

Data flow and units
-------------------

Each unit is one module in its own file. SRAMs, clock gates and synchronizers
sit behind the wrappers ``sram_256x256``, ``sram_256x64``, ``clock_gate``,
``sync_cell`` and ``reset_sync``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Rate
   * - Ingest
     - ``eq_ingest``
     - Registers the bin word at the west edge, checks spacing, PRB framing and symbol length
     - 1 bin per 8 cycles
   * - Weights
     - ``eq_weights``
     - Takes three beats per PRB, holds the active and next set in flops, checks tag, PRB index and completeness at each swap
     - 3 beats per 96 cycles
   * - MAC lane
     - ``eq_mac``
     - Eight complex multiplies per subcarrier, single-cycle complex accumulate, round and saturate, bias sum per layer
     - 1 complex MAC per cycle
   * - Bin buffer
     - ``bin_buffer`` (one per layer)
     - Two halves of two macros each, write staging of 8 samples per word, port muxing by owner, registered macro ports
     - 1 word per cycle per macro
   * - Symbol control
     - ``symbol_control``
     - Half states, one descriptor per half, ordering of IDFT, scale and demapper, error events
     - once per symbol
   * - IDFT engine
     - ``idft_engine``
     - Pass control, address generation, gather and carry buffers, radix 2/3/4/5 butterflies, twiddle multiply, per-pass shift
     - 2 samples per cycle
   * - Twiddle generator
     - ``idft_twiddle``
     - Complex rotation from per-length seeds held in the seed macro
     - up to 4 twiddles per butterfly
   * - Scale
     - ``demap_scale``
     - Mean bias, clamps, LLR gain and threshold unit per layer and symbol
     - once per symbol
   * - Demapper
     - ``demap``
     - Digit-reversed read order, max-log Gray LLRs, packing, valid/ready output
     - 1 sample per cycle, up to 8 LLRs per cycle
   * - Registers
     - ``apb_regs``
     - APB register file on ``apb_clk``, configuration and status crossings
     - one transfer per about 5 APB cycles

``symbol_control`` is a unit of its own because the half states and
descriptors are shared by ingest, IDFT, scale and demapper, and keeping them
in one place gives one owner for every release and overrun decision.

Cycle budgets
-------------

The equalizer latency counts from the bin in the input register (cycle 0) to
both layers' rounded samples registered. The limit is 16 cycles, because the
weight-computation block times each PRB's weights against this fixed
latency, so the complex accumulate stays single-cycle. The accumulators use a
carry-select split as in "A 32-bit Pipelined Carry-select Adder Using the
Complementary Scheme" (section III), and their early low bits can use LVT
cells, as "An Implementation of Low Power 16bit ELM Adder by Glitch
Reduction" (section II) argues for sizing by logic depth.

A symbol's allocation is ``M = 12 NPRB`` subcarriers with ``NPRB = 2^a 3^b
5^c`` of at most 270 (53 lengths). The longest symbol, ``M = 3240``, takes
25,920 cycles to arrive, and symbol starts are at least 40,000 cycles apart.
After the last bin each layer needs at most seven passes of ``M/2`` cycles
plus the pipeline drain of each pass. Layer 0 is demapped while layer 1's
IDFT runs, and layer 1 follows at one sample per cycle. The bound, from the
last bin to the last LLR beat taken with ``llr_ready`` high, is 40,000 cycles,
and the testbench reports it as ``FIGURE symbol_cycles``.

A decoder stall is tolerated while the symbol's half is free again before
the next-but-one symbol starts. For 270-PRB symbols the tolerated stall is the
time from the symbol's last bin to the next-but-one ``bin_sym`` less 23,916
cycles: about 2,000 cycles back to back and about 30,000 at symbol starts
40,000 cycles apart, and about 7,000 more for a stall during layer 0's output.
With ``LAYERS`` = 1, subtract 13,608 cycles instead, wherever the stall falls.
A longer stall is an overrun.

Memories
--------

Each layer has four ``fakeram7_256x256`` macros (33.25 x 84 um, single port,
no write mask, typical view only). They form two halves of 512 words, and a
word holds 8 samples, so a half holds 4,096 samples against the 3,240
needed. The MAC lane writes symbol ``n`` into one half, one word per 64
cycles per layer, while the IDFT and the demapper work on symbol ``n-1`` in
the other. At two samples per cycle the IDFT needs one word read and one
written every 4 cycles on average, against 8 port cycles in the two macros
of a half.

Because the macros have no write mask, the IDFT writes each word exactly once
per pass with all 8 samples new, and never reads a word for a pass after it
has been written in that pass. When ``NPRB`` is odd, ``M`` is only a multiple
of 4 and radix-3 and radix-5 strides are 4 modulo 8 samples, so a group of
butterflies can finish half a word. The finished half then waits in a carry
register until the word is complete, as the IDFT section below describes.

Every half has a descriptor, captured whole at ``bin_sym``: ``NPRB``, the
per-pass shifts, and each layer's modulation and amplitude, completed with
each layer's bias sum once the last PRB is in and then with its scale. The
IDFT, scale unit and demapper read only the descriptor of their own half, so
a new configuration or a new symbol's biases never reach a symbol in flight.

The twiddle seeds are held in one ``fakeram_256x64`` macro (16.72 x 42 um).
The pass order (radix 5, 3, 4, then 2) reaches 63 distinct sub-lengths over
the 53 allocations. Each sub-length has four words, ``W``, ``W^2``, ``W^3``
and the step ``W^4`` of the four interleaved recurrences, so 252 words are
used. This replaces the plan's single seed and 193 restart points: with
four recurrences each stepping by ``W^4``, a pass of stride ``S`` takes at
most ``S/4`` steps, 256 at the worst, and the reference model shows that the
error stays within the SQNR bound stated in the model document without
restarts. SRAM contents are undefined at power-up, so software loads the
table over APB through the seed window while the core is idle.

Weights are double-buffered in flops: 2 layers x 4 antennas x 32 bits plus
two 16-bit biases, a PRB index, a first-PRB flag and a symbol tag per set.

Each bank's read data is registered in its channel, within about 100 um of
the pins, and every macro input is driven from flops in the same channel.
Nothing combinational runs between two macros.

IDFT
----

The engine runs decimation-in-frequency passes in place, radix 5 first, then
3, then 4, then one radix-2 pass where the power of two in ``M`` is odd, with
a configured shift per pass. The result stays in digit-reversed order, and
the demapper's read address generator computes each natural index's position
with a mixed-radix digit counter.

The twiddle generator runs four interleaved recurrences, each stepping by
``W^4``, so the loop through its pipelined multiplier tolerates four cycles
of latency and still delivers one base twiddle per cycle, which radix 2
needs. The higher powers come from two more multipliers per set.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Registers
   * - Core
     - ``clk``
     - 888.8 ps (1.125 GHz) at SS, 0.63 V, 100 C
     - everything but the APB side
   * - APB
     - ``apb_clk``
     - 5.0 ns, asynchronous to ``clk``
     - ``apb_regs`` and the APB side of the crossings

There are two modes. ``func`` runs both clocks at speed. ``shift`` runs both
clocks at 10 ns with ``scan_en`` held at 1. Both have uncertainty of 27 ps
for setup and 8 ps for hold, derates of 5% on cells and nets, and 10% on the
fakeram instances, whose views are typical only. The flow's own constraints
leave ``scan_en`` free, so that shift paths get hold repair, and the
sign-off modes hold it by case analysis.

Each domain has its own active-low reset, asserted asynchronously and
released through a ``reset_sync`` in its domain. Only the reset synchronizers
have asynchronous resets. Control registers reset synchronously and datapath
registers have no reset, so every other flop can be a scan flop. The
``clock_gate`` wrapper ORs its domain's synchronized reset into the enable,
so a synchronous reset reaches registers behind a closed gate.

Configuration crosses from APB to the core as a whole. The APB registers
hold the master copy, and a write to ``CTRL`` sends the complete copy through
one four-phase request and acknowledge whose data is held stable until the
acknowledge returns (crossing scheme ``qualified``). The core replaces its
working copy, enable included, in one cycle. A symbol can therefore never
capture a mixture of an old and a new configuration. Seed words travel
through the same channel. Error events are held as levels in the core until
the APB side has set its sticky bits and acknowledged them through a second
four-phase handshake, so events that come close together are all reported,
and either reset returns the handshake to idle without creating an event.
The interface document gives what each reset alone does and the minimum
length of each.

Scan uses 16 chains on ``clk`` and one on ``apb_clk`` (``scan_in[16:0]``,
``scan_out[16:0]``, ``scan_en``). The ports stand in the RTL, outputs tied
low, until the flow stitches the chains. Clock gates use the ASAP7 ICG with
its test enable on ``scan_en``. No chain ends on a synchronizer's first
stage.

Timing plan
-----------

The period leaves about 750 ps of logic after clock-to-output, setup,
uncertainty and derate. Every multiplier is pipelined, and the butterfly and
demap datapaths are registered between the add, constant-multiply, twiddle
multiply and rounding steps. An SRAM read has about 590 ps for the read mux
and the wire after its 240 ps derated access. Inputs are registered at the
edge, so a bin has about 370 ps from its pin to the first flop.

LVT is the base library for flops, clock buffers and logic. SLVT is used on
critical paths and held to 35% of cells. RVT recovers leakage where slack
allows.

High-fanout controls are registered and copied near their loads. The
per-symbol gain and threshold unit have a copy in each LLR lane, the pass
controls have a copy in each butterfly slice, and the weight operand select
is registered. After placement, no datapath register may drive more than 24
sinks, and each clone must trace to a placed-timing report.

Size
----

``LAYERS`` sizes the block. The first synthesis gave 93,971 cells at
``LAYERS`` = 2 and 85,760 at ``LAYERS`` = 1, both far above the 52,000 of the
estimate, because the shared IDFT alone holds about 10,000 registers and
every ASAP7 flop without a scan twin comes with an output inverter. The
plan's rule would keep the value nearer 52,000, which is 1. The block keeps
2, because the difference between the two is small against the excess, the
requirements name nine SRAM macros, and at one layer the SoC would need
twice the instances, each with its own IDFT (1.37 against 0.75 million cells
for eight carriers). The timing work since then has added pipeline
registers and operand copies, and the counts of each synthesis are recorded
in ``runs/``.

RTL freeze
----------

The RTL is frozen at commit 9ddeb45, the last change to ``rtl/`` before the
freeze, which brought every IDFT register under the fanout limit. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason.

The outline follows from the synthesized area of the frozen netlist (123,613
cells) at 54% starting utilization, by the formula of the floorplan document:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area, before scan
     - 19,462.8 um2
   * - Macro area (8 x 33.25 x 84 um, 1 x 16.72 x 42 um)
     - 23,046.2 um2
   * - L-shaped core area at 54%
     - 78,720.5 um2, 78,692.4 um2 once snapped to rows and sites (54.02%)
   * - Core, full rectangle
     - 369.414 x 284.040 um
   * - Notch, northeast
     - 184.734 x 142.020 um
   * - Die bounding box (core and 1.08 um margin)
     - 371.574 x 286.200 um, 106,344.5 um2
   * - Die area, L-shaped
     - 80,108.6 um2

``signoff/fulton_eq.toml`` holds the die and core width and height as goals
within 0.5%, so that a run on another outline fails.

Three RTL changes followed the freeze, each at the cause of a failing case
(rows F1 to F3 of the design review). Synthesis of the changed RTL gives
123,421 cells and 19,446.3 um2 of standard cells, so the outline stands.

Levels, names and sign-off
--------------------------

There is one level, ``fulton_eq``, so flat timing is the sign-off timing of
that level. Modes are named ``func`` and ``shift``, clocks ``clk`` and
``apb_clk``, and port prefixes are ``bin_``, ``wgt_``, ``llr_``, ``apb_`` and
``scan_``. Corners are ASAP7 SS, TT and FF. The fakeram views are typical
only, so every figure that rests on them is an estimate.

Changes from the plan
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``bin_tag[3:0]`` added to the bin port, and a symbol tag in the bias beat
     - After a late weight set the PRB index alone matched the next symbol's set, so every later symbol used the previous symbol's weights. The tag tells the sets of a dropped symbol apart.
   * - Configuration commits whole on a ``CTRL`` write
     - Registers that crossed one by one let a ``bin_sym`` capture a new ``NPRB`` with old shifts.
   * - Error events cross as held levels with a handshake, not as toggles
     - Two events in successive core cycles cancelled in a toggle, and a one-sided reset made a toggle report a false event.
   * - The ``M``-th bin closes a symbol, and surplus bins are flagged and ignored
     - A surplus bin after the IDFT had started would have released a half still in use.
   * - Four seed words per sub-length and no restart points
     - See Memories.
   * - ``symbol_control`` added as a unit
     - See Data flow and units.
   * - ``LAYERS`` = 2 kept although 1 is nearer the estimate
     - See Size.
   * - Equalizer latency 15 cycles, not 14
     - A third multiplier stage was needed at 888.8 ps. The limit is 16.
