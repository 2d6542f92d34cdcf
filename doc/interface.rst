Fulton-EQ interface
===================

This document specifies what `fulton_eq` shows at its ports and registers. It is
the reference for the testbench and the reference model. Numbers are decimal
unless written with ``0x``. A signed value is two's complement. "Round" means
round half up, that is ``floor((v + 2^(s-1)) / 2^s)`` for a shift by ``s``, and
``sat_n`` clips to the range of an ``n``-bit signed number.

Ports
-----

Every input is registered at its edge of the block, and every output leaves
from a register. The three outputs that complete a handshake are also masked
by their reset pin after the register: ``llr_valid`` and ``wgt_ready`` by
``rst_n``, and ``apb_ready`` by ``apb_rst_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz; 1.2 GHz in the 1.2 GHz speed grade of release 1.2
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``bin_valid``
     - in
     - 1
     - ``clk``
     - A bin is present
   * - ``bin_sym``
     - in
     - 1
     - ``clk``
     - First bin of a symbol
   * - ``bin_prb``
     - in
     - 1
     - ``clk``
     - First bin of a PRB
   * - ``bin_tag``
     - in
     - 4
     - ``clk``
     - Symbol tag, read with ``bin_sym``
   * - ``bin_data``
     - in
     - 128
     - ``clk``
     - Four antenna samples
   * - ``wgt_valid``
     - in
     - 1
     - ``clk``
     - A weight beat is present
   * - ``wgt_last``
     - in
     - 1
     - ``clk``
     - Last beat of a weight set
   * - ``wgt_data``
     - in
     - 128
     - ``clk``
     - Weight beat
   * - ``wgt_ready``
     - out
     - 1
     - ``clk``
     - The block takes a weight beat
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - An LLR beat is present
   * - ``llr_layer``
     - out
     - 1
     - ``clk``
     - Layer of the beat
   * - ``llr_last``
     - out
     - 1
     - ``clk``
     - Last beat of a layer's symbol
   * - ``llr_data``
     - out
     - 48
     - ``clk``
     - Eight 6-bit LLRs
   * - ``llr_ready``
     - in
     - 1
     - ``clk``
     - The decoder takes the beat
   * - ``apb_addr``
     - in
     - 12
     - ``apb_clk``
     - Byte address
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - ``apb_clk``
     - APB controls
   * - ``apb_wdata``
     - in
     - 32
     - ``apb_clk``
     - Write data
   * - ``apb_rdata``
     - out
     - 32
     - ``apb_clk``
     - Read data
   * - ``apb_ready``
     - out
     - 1
     - ``apb_clk``
     - Ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - ``apb_clk``
     - Error response, valid with ``apb_ready``
   * - ``apb_irq``
     - out
     - 1
     - ``apb_clk``
     - Interrupt, level
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 17
     - both
     - Chain inputs, bit 16 on ``apb_clk``
   * - ``scan_out``
     - out
     - 17
     - both
     - Chain outputs, 0 until the chains are stitched

Sample formats
--------------

A complex sample is 32 bits, with I in bits 31 to 16 and Q in bits 15 to 0,
each a signed Q1.15 number. ``bin_data`` carries antenna ``a`` (0 to 3) in bits
``32a+31`` to ``32a``. ``llr_data`` carries lane ``i`` (0 to 7) in bits
``6i+5`` to ``6i``, each a signed 6-bit LLR.

The allocation has ``NPRB`` PRBs and ``M = 12 NPRB`` subcarriers, where
``NPRB = 2^a 3^b 5^c`` is at most 270. There are 53 such lengths.

Bin stream
----------

A bin is taken in each cycle with ``bin_valid`` high. The stream has no
back-pressure. A symbol is ``M`` bins in subcarrier order, the first with
``bin_sym`` high. ``bin_prb`` is high on the first bin of every PRB, so it is
high exactly on the bins whose index in the symbol is a multiple of 12,
including the first. ``bin_tag`` is read with ``bin_sym`` and names the symbol
for the weight check. Successive bins must be at least 8 cycles apart.

A symbol is accepted at its ``bin_sym`` when the core is enabled, configured,
and one half of the bin buffer is free. Its descriptor (``NPRB``, the pass
shifts, and each layer's modulation and amplitude) is captured from the
working copy of the configuration in that cycle. Later configuration changes
do not reach it. A symbol whose ``bin_sym`` arrives while the core is disabled
is ignored without an error.

Symbol starts are normally one symbol period, at least 40,000 cycles, apart,
and then every allocation is accepted while ``llr_ready`` stays high. A symbol
that starts sooner is accepted if a half is free. Back to back, ``NPRB`` 1 to
4 and 6 overrun (``NPRB`` 1 alone at ``LAYERS`` = 1).

The ``M``-th bin closes the symbol. Bins that follow it before the next
``bin_sym`` are ignored.

Weight stream
-------------

A weight set is three beats, accepted on ``wgt_valid`` and ``wgt_ready``
both high. ``wgt_last`` is high on the third beat only.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - 127:0
     - Layer 0 weights, antenna ``a`` in bits ``32a+31`` to ``32a``, as a sample
   * - 1
     - 127:0
     - Layer 1 weights, same packing (ignored when ``LAYERS`` is 1)
   * - 2
     - 15:0
     - Layer 0 bias, signed Q1.15
   * - 2
     - 31:16
     - Layer 1 bias, signed Q1.15
   * - 2
     - 40:32
     - PRB index in the symbol
   * - 2
     - 41
     - First-PRB flag, 1 exactly when the PRB index is 0
   * - 2
     - 47:44
     - Symbol tag
   * - 2
     - 127:48, 43:42
     - Reserved, written as 0 and ignored

The block holds the active set and one next set. ``wgt_ready`` is low while
the next set is complete, during a core reset and until the configuration has
been replayed. While the third beat of a set is awaited it is high in every
other cycle. The set for PRB ``p`` of the symbol tagged ``t`` must be
complete before that PRB's first bin. At each bin with ``bin_prb`` high in an
accepted symbol, the next set becomes active only if it is complete and
carries tag ``t``, PRB index ``p`` and a first-PRB flag equal to ``p == 0``.

With ``LAYERS`` = 1 only layer 0 exists: each symbol gives layer 0's beats,
beat 1 and the layer 1 bias are ignored, ``LAYER1`` is unused and ``ERROR``
bit 5 stays 0.

Equalizer arithmetic
--------------------

For each subcarrier with antenna samples ``y_a`` and the active set's weights
``w_la``, layer ``l`` gets

``x_l = sum over a of w_la * y_a``

with exact complex products and sums, ``I = wI yI - wQ yQ`` and
``Q = wI yQ + wQ yI``. Each part is then rounded by 15 bits and saturated to
16 bits: ``sat16(floor((acc + 2^14) / 2^15))``.

Each layer's bias sum is the exact sum of the active set's bias over the PRBs
of the symbol, taken once per PRB.

The equalizer latency, from the bin in the input register to both layers'
samples registered, is at most 16 cycles. Releases 1.0, 1.1 and 1.2 have
exactly 15 cycles, and the weight-computation block times each PRB's
weights against that figure, so a release keeps it.

Bin buffer layout
-----------------

Sample ``n`` of a layer's symbol lies in word ``n / 8``, lane ``n mod 8``,
bits ``32 lane + 31`` to ``32 lane``. Words 0 to 255 of a half are in its first
macro and words 256 to 511 in its second. The IDFT works in place.

IDFT
----

The IDFT is ``X[k] = sum over n of x[n] exp(+2 pi i n k / M)``, scaled by the
configured shifts. It runs as decimation-in-frequency passes, first every
radix-5 pass, then every radix-3 pass, then radix-4 passes, then one radix-2
pass if the power of two in ``M`` is odd. ``P`` is the number of passes (at
most 7). Pass ``p`` (0 to ``P-1``) has radix ``r``, sub-length
``L = M / (r_0 r_1 ... r_(p-1))`` and stride ``S = L / r``, and uses shift
``s_p`` from the ``SHIFT`` register.

For every block ``b`` (0 to ``M/L - 1``) and ``j`` (0 to ``S - 1``), with
``u_k = x[bL + j + kS]`` for ``k`` = 0 to ``r-1``:

#. Butterfly: ``v_m = sum over k of u_k * C_r(m k mod r)``, exact, where
   ``C_r(e)`` is the complex constant ``(nearest(cos(2 pi e / r) 2^17),
   nearest(sin(2 pi e / r) 2^17))``. The result has 17 fractional bits.
#. Round each part to 2 fractional bits: ``v'_m = floor((v_m + 2^14) / 2^15)``.
#. Twiddle: ``y_m = v'_m * tw_m``, exact, with ``tw_m`` from the twiddle
   generator below (Q2.16, and ``tw_0 = 65536``). The result has 18
   fractional bits.
#. Shift, round and saturate:
   ``z_m = sat16(floor((y_m + 2^(17 + s_p)) / 2^(18 + s_p)))``.
#. Store ``x[bL + j + mS] = z_m`` for ``m`` = 0 to ``r-1``.

.. list-table:: Butterfly constants
   :header-rows: 1

   * - Radix
     - ``C_r(0)``
     - ``C_r(1)``
     - ``C_r(2)``
     - ``C_r(3)``
     - ``C_r(4)``
   * - 2
     - (131072, 0)
     - (-131072, 0)
     -
     -
     -
   * - 3
     - (131072, 0)
     - (-65536, 113512)
     - (-65536, -113512)
     -
     -
   * - 4
     - (131072, 0)
     - (0, 131072)
     - (-131072, 0)
     - (0, -131072)
     -
   * - 5
     - (131072, 0)
     - (40503, 124657)
     - (-106039, 77042)
     - (-106039, -77042)
     - (40503, -124657)

The result is left in digit-reversed order. ``X[k]``, with
``k = m_0 + r_0 m_1 + r_0 r_1 m_2 + ...``, lies at position
``m_0 (M / r_0) + m_1 (M / (r_0 r_1)) + ... + m_(P-1)``, where ``m_p`` is
the butterfly output index of pass ``p``.

Twiddle generator
-----------------

For a pass of sub-length ``L`` and radix ``r``, the twiddles of index ``j``
are ``tw_m ~ W^(j m)`` with ``W = exp(+2 pi i / L)``, for ``m`` = 1 to
``r-1``. They are computed from the seed table as follows. ``R_s(z)`` rounds
each part of ``z`` by ``s`` bits, and ``*`` is the exact complex product.

* ``b_0 = (2^24, 0)``, ``b_1``, ``b_2`` and ``b_3`` are the table's first
  three words for ``L``, and ``step`` is its fourth word (``W^4``).
* ``b_j = R_24(b_(j-4) * step)`` for ``j`` of 4 and more.
* ``p_1 = b_j``, ``p_2 = R_24(b_j * b_j)``, ``p_3 = R_24(p_2 * b_j)``,
  ``p_4 = R_24(p_2 * p_2)``.
* ``tw_m = R_8(p_m)``.

The sequence starts again from ``b_0`` in every pass, and depends only on
``L`` and ``j``.

Seed table
----------

The table holds four 64-bit words for each of the 63 sub-lengths that the 53
allocations reach with the pass order above, in ascending order of ``L``:
sub-length number ``i`` uses words ``4i`` to ``4i+3``, holding ``W^1``,
``W^2``, ``W^3`` and ``W^4``. A word holds ``nearest(cos 2^24)`` in bits 63 to
32 and ``nearest(sin 2^24)`` in bits 31 to 0, each a signed 32-bit number.
Words 252 to 255 are not read. The reference model writes the table
(``model/fulton_model.py seeds``).

.. list-table:: Sub-lengths in table order
   :header-rows: 0

   * - 2, 4, 8, 12, 16, 24, 32, 36, 48, 60, 64, 72, 96, 108, 120, 128, 144,
       180, 192, 216, 240, 256, 288, 300, 324, 360, 384, 432, 480, 512, 540,
       576, 600, 648, 720, 768, 864, 900, 960, 972, 1024, 1080, 1152, 1200,
       1296, 1440, 1500, 1536, 1620, 1728, 1800, 1920, 1944, 2160, 2304,
       2400, 2592, 2700, 2880, 2916, 3000, 3072, 3240

The list is reproduced by the model, which is the reference if the two
differ.

Scale
-----

Once a symbol's last PRB is in, each layer's scale is computed from its bias
sum ``B``, ``NPRB`` and the layer's amplitude ``D`` (unsigned Q0.15, at most
32767):

* Mean bias ``U = floor((2B + NPRB) / (2 NPRB))``.
* If ``U`` is 0 or less, ``U = 1``; if ``U`` is 32767 or more, ``U = 32766``.
  Either clamp sets the layer's bias error bit.
* ``V = 32768 - U``.
* LLR gain ``G = floor((D 2^11 + V) / (2V))``, which is ``4D/(1-mu)`` with 8
  fractional bits.
* Threshold unit ``A = floor((U D + 2^14) / 2^15)``, which is ``mu D``.

Demapper
--------

Each layer has a modulation ``q`` bits per axis (code 0 QPSK ``q = 1``, 1
16QAM ``q = 2``, 2 64QAM ``q = 3``, 3 256QAM ``q = 4``). For each IDFT output
``X[k]``, ``k`` = 0 to ``M-1`` in natural order, and for each axis value ``x``
(I, then Q):

* ``t_0 = x``, and ``t_i = (A 2^(q-i)) - |t_(i-1)|`` for ``i`` = 1 to ``q-1``.
* ``LLR_i = sat6(floor((G t_i + 2^21) / 2^22))``.

The sample gives ``2q`` LLRs in the order ``I_0, Q_0, I_1, Q_1, ...``, where
``I_i`` is the LLR of axis I at level ``i``. A positive LLR favours bit 0, so
the order is that of the Gray mapping of the NR modulation tables.

LLR stream
----------

A layer's LLRs for one symbol form a sequence of ``2 q M`` values, sample by
sample. They are packed eight to a beat, value ``8 t + i`` in lane ``i`` of
beat ``t``. ``2 q M`` is always a multiple of 8. Beats of layer 0 come first,
then those of layer 1, with ``llr_layer`` giving the layer and ``llr_last``
high on the last beat of each layer. A beat is taken on ``llr_valid`` and
``llr_ready`` both high, and the beat's signals hold while ``llr_valid`` is
high and ``llr_ready`` low.

Symbols leave in the order they were accepted. From the last bin of a
symbol to its last LLR beat taken with ``llr_ready`` high, at most 40,000
cycles pass for every allocation and modulation when ``llr_ready`` stays high.

A half is free for a ``bin_sym`` from the first ``clk`` edge after its
symbol's last beat is taken. A decoder stall is tolerated until the
next-but-one symbol's ``bin_sym`` finds the half still held. For 270-PRB
symbols the tolerated stall is the time from the symbol's last bin to that
``bin_sym`` less 23,916 cycles: about 2,000 cycles back to back and about
30,000 at symbol starts 40,000 cycles apart, and about 7,000 more for a stall
during layer 0's output. With ``LAYERS`` = 1, subtract 13,608 cycles instead,
wherever the stall falls. A longer stall is an overrun.

Registers
---------

The APB interface is APB4 without ``PPROT`` and ``PSTRB``. An access ends with
``apb_ready`` high in its access phase. Addresses are byte addresses of 32-bit
registers. Reads of addresses not listed return 0 and writes to them are
ignored, both without an error. Bits outside a register's fields read 0 and are
ignored on write (``ALLOC`` judges bits 8:0 only). ``SEED_HI`` reads 0, and
writes to ``STATUS`` and ``ID`` are ignored, all without an error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - RW
     - 0: enable
     - 0
     - A write commits the whole configuration to the core
   * - 0x004
     - ``ALLOC``
     - RW
     - 8:0: ``NPRB``
     - 270
     - A value that is not an allowed length gives ``apb_slverr`` and is not stored
   * - 0x008
     - ``SHIFT``
     - RW
     - 13:0: shift of pass ``p`` in bits ``2p+1:2p``
     - 0x1555
     - Per-pass shift ``s_p``, 0 to 3
   * - 0x00C
     - ``LAYER0``
     - RW
     - 1:0 modulation, 30:16 amplitude ``D``
     - 0
     - Layer 0 demapping
   * - 0x010
     - ``LAYER1``
     - RW
     - 1:0 modulation, 30:16 amplitude ``D``
     - 0
     - Layer 1 demapping
   * - 0x014
     - ``STATUS``
     - RO
     - 0 idle, 1 crossing busy, 2 configured
     -
     - Core state as seen from the APB side. The busy bit is 1 from the end of a ``CTRL`` or ``SEED_HI`` write until its transfer has finished, and while a replay is pending
   * - 0x018
     - ``ERROR``
     - W1C
     - 5:0, see below
     - 0
     - Sticky error bits
   * - 0x01C
     - ``IRQ_EN``
     - RW
     - 5:0
     - 0
     - ``apb_irq`` is high while ``ERROR & IRQ_EN`` is not 0
   * - 0x020
     - ``SEED_ADDR``
     - RW
     - 7:0
     - 0
     - Seed table word address
   * - 0x024
     - ``SEED_LO``
     - RW
     - 31:0
     - 0
     - Seed word bits 31 to 0
   * - 0x028
     - ``SEED_HI``
     - WO
     - 31:0
     -
     - Writes ``{SEED_HI, SEED_LO}`` to the table at ``SEED_ADDR``, then increments ``SEED_ADDR``
   * - 0x030
     - ``ID``
     - RO
     - 31:0
     - 0x4645_0100
     - Block identifier and version

``ERROR`` bits: 0 spacing, 1 count, 2 weight, 3 overrun, 4 layer 0 bias, 5
layer 1 bias.

The APB registers hold the master copy of the configuration. Writes to
``ALLOC``, ``SHIFT``, ``LAYER0``, ``LAYER1``, ``SEED_ADDR`` and ``SEED_LO``
complete at once and change only the master copy. A write to ``CTRL`` sends
the whole master copy to the core, which replaces its working copy in one
cycle. The core applies a ``CTRL`` commit before the write ends, so a
``bin_sym`` after the end of the write captures the new configuration and one
before the write began the old. A write to ``SEED_HI`` sends one table word to
the core. Each of these two writes holds ``apb_ready`` low until the previous
transfer has finished (its acknowledge has fallen), so you can issue them back
to back. A ``SEED_HI`` write while the core is not idle ends with
``apb_slverr``, writes nothing and leaves ``SEED_ADDR`` unchanged. The core is
idle when it is disabled, no ``CTRL`` commit is on its way, and no symbol is
held in the bin buffer or being output. Idleness is judged when the
``SEED_HI`` transfer starts, after the previous transfer has finished, so a
``SEED_HI`` write right after ``CTRL`` = 0 is carried out when no symbol is
held. To change the configuration, write the registers and then ``CTRL``.
Symbols already accepted keep their descriptors. After a core reset the core
receives the master copy as it then stands (see Resets).

Errors
------

Each error sets its bit in ``ERROR``. Errors raised in the core reach
``ERROR`` within 40 ``apb_clk`` cycles, and errors that occur close together
are all reported.

.. list-table::
   :header-rows: 1

   * - Case
     - Bit
     - Outcome
   * - A bin less than 8 cycles after the previous bin
     - spacing
     - The bin is ignored. The symbol it belongs to (the new one if it has ``bin_sym``) is released without output, and bins are ignored up to the next ``bin_sym``
   * - ``bin_sym`` before the current symbol has ``M`` bins (short symbol)
     - count
     - The short symbol is released without output. The new ``bin_sym`` starts a symbol as usual and can take the short symbol's half
   * - A bin after the ``M``-th, before the next ``bin_sym`` (long symbol)
     - count
     - The bin is ignored. The complete symbol finishes normally
   * - ``bin_prb`` high on a bin whose index is not a multiple of 12, or low on one that is
     - count
     - The symbol is released without output, and bins are ignored up to the next ``bin_sym``
   * - At a PRB's first bin, the next weight set is incomplete, or its tag, PRB index or first-PRB flag does not match
     - weight
     - The symbol is released without output, bins are ignored up to the next ``bin_sym``, and the next set is emptied whatever its tag
   * - ``wgt_last`` on the first or second beat, or missing on the third
     - weight
     - The partial set is discarded and the next beat starts a new set
   * - ``bin_sym`` while no half of the bin buffer is free (overrun)
     - overrun
     - The new symbol is ignored up to the next ``bin_sym``. Symbols in flight finish untouched
   * - Mean bias of 0 or less, or 32767 or more
     - layer bias
     - The mean is clamped before the divisions and the symbol is output. A symbol released without output raises no bias error

A symbol "released without output" frees its half and produces no LLR beat.

Weight sets of a dropped symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol is dropped when it is released without output, or when its
``bin_sym`` arrives while the core is configured and the symbol is not
accepted (a spacing, count, weight or overrun error at that ``bin_sym``, or
the core disabled).
Every drop discards the weight sets tagged like the dropped symbol, so that the
next symbol finds its own sets:

* In the cycle of the drop, the next set is emptied if it is complete and
  carries a dropped tag.
* Every set with a dropped tag whose third beat is taken from then on is
  discarded, up to the next ``bin_sym`` that passes the spacing check.
  Discarded sets never fill the next set, so they drain at the rate of the
  weight stream.
* At that ``bin_sym`` the dropped tags are forgotten, and a set that completes
  in its cycle is kept, unless the ``bin_sym`` itself drops a symbol with that
  tag. One ``bin_sym`` can drop two tags, those of a short symbol and of the
  new symbol.
* Sets with other tags are held as usual.

A ``bin_sym`` that breaks the spacing rule while a symbol is receiving drops
the new symbol, and the tag of the open one at once. The open symbol's half
is released at the next ``bin_sym``, and the open symbol can receive no
further bins. A ``bin_sym`` while the core is disabled raises no error and
drops its own tag, and it ends the discard of earlier tags if it passes the
spacing check. It still closes an open symbol, a short one with the count
bit. A surplus bin drops nothing.

After a spacing, count or overrun drop of one symbol, the next symbol is
therefore checked normally, provided every set of the dropped symbol that the
weight source sends has been taken before the next ``bin_sym``. A short symbol
costs the next symbol as well when its remaining sets are still in the stream,
because the next ``bin_sym`` finds one of them as the next set and raises a
weight error. Both tags are then dropped, and the symbol after is checked
normally.

Where cases meet, these rules decide:

* Bins are checked only while a symbol is open, or when they carry
  ``bin_sym`` and the core is enabled. Before the configuration has arrived
  after a core reset, nothing is checked.
* A ``bin_sym`` that breaks the spacing rule while a symbol is open is
  ignored, and the open symbol receives no further bins. It is released as a
  short symbol at the next ``bin_sym``, which sets the count bit and drops its
  tag again.
* A surplus bin that also breaks the spacing rule raises only the spacing
  bit. The complete symbol is unaffected.
* When the next weight set is emptied while its beats are still arriving,
  the set is discarded at its last beat. A beat taken in the cycle of the
  emptying counts as arriving after it.
* When ``M`` is not a multiple of 8, lanes 4 to 7 of the last word of a half
  hold leftover samples, which nothing reads.
* ``llr_valid`` and ``wgt_ready`` fall as soon as ``rst_n`` falls, without a
  clock edge, so neither the decoder nor the weight source completes a
  transfer with a core in reset. ``llr_layer``, ``llr_last`` and ``llr_data``
  hold until the next ``clk`` edge and have no meaning while ``llr_valid`` is
  low. A set whose beats were partly taken before the reset is lost with the
  rest of the weight state, so restart the weight stream as the release
  table says.

Resets
------

Each clock domain has its own reset. Each must be held low for at least 4
cycles of its own clock with that clock running, which covers its two-stage
synchronizer and one cycle of synchronous reset. The crossing handshakes
return to idle in the other domain without any further wait, because a
handshake that loses its partner is either completed or abandoned with its
data held stable.

A core reset alone (``rst_n``) returns the core to idle and discards symbols
in flight. ``llr_valid`` and ``wgt_ready`` are low during it. After release,
the core asks the APB side to replay its master copy. Until the replay has
arrived, ``wgt_ready`` stays low and bins are ignored. Bins are then ignored
up to the next ``bin_sym``. The APB registers keep their values, and
``STATUS.configured`` reads 0 until the replay has arrived.

After a core reset the core holds the master copy as it stands when the
replay is launched, that is ``CTRL.enable`` as last written and every value
written to ``ALLOC``, ``SHIFT``, ``LAYER0`` and ``LAYER1`` before that moment,
whether it was committed or not. The APB side marks every configuration
transfer that it launches while it sees the core unconfigured, and an
unconfigured core applies only marked transfers. A ``CTRL`` commit that was in
flight when the core reset came is therefore acknowledged without being
applied, ``STATUS.configured`` stays 0, and the replay follows. A ``CTRL``
write made while ``STATUS.configured`` reads 0 is itself a replay. If a
second core reset comes while the replay is in flight, that replay is applied
after the second reset.

A seed word in flight when the core reset comes is written to the table once
the reset's settle wait has ended, before the replay. Its ``SEED_HI`` write
completes as usual and ``SEED_ADDR`` increments once, so you need not reload
the table. The core acknowledges a seed word only after its write can no
longer be cut by a core reset. A ``SEED_HI`` write made while
``STATUS.configured`` reads 0 waits until the replay has arrived.

An APB reset alone (``apb_rst_n``) returns the APB registers to their reset
values, so the core is disabled. After release, the defaults are sent to the
core, which finishes the symbols in flight and then accepts no new symbol
until it is enabled again. Error events raised during the APB reset are lost.
While the APB side is in reset, ``apb_ready`` is low and an access waits.

With both resets, the block starts as after power-up. The seed table keeps
its contents through either reset, but is undefined after power-up, so
software must load it before the first enable.

Release timing
~~~~~~~~~~~~~~

The table gives the first transfer of each port after a reset. Edges are
counted on the port's own clock, and edge 1 is the first rising edge after the
reset pin rises. The ``rst_n`` rows hold when ``apb_rst_n`` rises no later than
``rst_n`` and no configuration or seed transfer is in flight when ``rst_n``
falls. A transfer in flight delays the replay by its own round trip.

.. list-table:: First transfer after a reset (reset release bench, 40 trials of each reset at seeds 1, 7 and 13, every trial at the same edge)
   :header-rows: 1

   * - Reset
     - Port
     - First transfer
   * - ``rst_n``
     - Bins
     - A bin sampled at ``clk`` edge 34 or later is checked, and earlier bins
       are ignored without an error. A ``bin_sym`` is accepted only once its
       first weight set is complete.
   * - ``rst_n``
     - Weights
     - ``wgt_ready`` is first high at edge 36, so the first beat is taken
       there. Send no set of a symbol that the reset cut or whose
       ``bin_sym`` came before edge 34. Start with the first set of the
       next symbol. The block would keep such a set and take it for the
       next symbol's, and the stream would stay jammed.
   * - ``rst_n``
     - LLRs
     - ``llr_valid`` is low from the fall of ``rst_n`` up to the first beat of
       a symbol accepted after the release
   * - ``rst_n``
     - APB
     - Not affected
   * - ``apb_rst_n``
     - APB
     - An access held in its access phase through the reset ends with
       ``apb_ready`` high at ``apb_clk`` edge 5, or at edge 10 for a ``CTRL``
       or ``SEED_HI`` write, which waits for the defaults. The access acts on
       the registers' reset values
   * - ``apb_rst_n`` alone
     - Bins, weights, LLRs
     - Not interrupted. The core is disabled, so no new symbol is accepted
       until ``CTRL`` = 1 has been written and has arrived

After ``rst_n``, edges 1 and 2 release the synchronizer and the settle wait
ends at edge 33. The waiting replay is applied at edge 34, and ``wgt_ready``
is registered at edge 35. After ``apb_rst_n``, edges 1 and 2 release the
synchronizer, edge 3 registers the access and edge 4 raises ``apb_ready``.

Start-up sequence
-----------------

#. Release both resets.
#. Write the 256 seed words: ``SEED_ADDR`` = 0, then ``SEED_LO`` and
   ``SEED_HI`` for each word.
#. Write ``ALLOC``, ``SHIFT``, ``LAYER0``, ``LAYER1`` and ``IRQ_EN``.
#. Write ``CTRL`` = 1.
#. Start the weight stream, then the bins.
