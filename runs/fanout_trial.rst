Register fanout after the post-freeze fixes
===========================================

The placed fanout check of the layout of commit 55c957d's sources (RTL of
commit d797fbe, flow of commit 121fb84, 4 threads) failed on one datapath
register: ``u_idft.local_mode_data[13]`` drove 25 sinks against the limit
of 24. The freeze netlist had met the limit with a largest count of 24.

Where the sinks come from
-------------------------

``local_mode_data`` is 32 equal copies of one select bit, one written in the
RTL for each byte of the IDFT's write data (``rtl/idft_engine.sv``). Counted
through buffers and inverters in the synthesized netlist, the copies drive
between 2 and 24 cell pins each: synthesis treats equal registers as one
signal and shares their readers out as it builds the logic, not as the RTL
assigns them. Copy 13 got 24 pins, one of them its own enable multiplexer
(the library has no flip-flop with an enable, so the hold path is a
multiplexer that reads the register's output). The scan chain then adds the
next flip-flop's scan input as the 25th sink. Other datapath registers of
the same netlist sit just below the limit: the butterfly's ``value_1`` bits
reach 23 pins and ``u_scale.unit_mean`` 22, each plus its scan link.

Trial: one copy for every 4 bits
--------------------------------

A trial doubled the copies (64, one for every 4 bits of write data), on a
clone of the repository, through synthesis and the flow to placement
(``make placed``), and ran ``make check-fanout``. The unit benches (IDFT over
all 53 lengths and the twiddle bench) and the 12 bench runs passed on that
RTL. The check then failed on 10 datapath register bits:

.. list-table::
   :header-rows: 1

   * - Register group
     - Bits over 24
     - Largest sink count
   * - ``u_idft.local_kind_gather[*][*]``
     - 3
     - 34
   * - ``u_idft.u_butterfly.value_1[*][*][*][*]``
     - 6
     - 25
   * - ``u_scale.unit_mean[*][*]``
     - 1
     - 25

The new copies themselves stayed under the limit, but the rebuilt netlist
shared the readers of another group of equal copies (``local_kind_gather``,
16 copies of the gather kind) more unevenly still, and six butterfly bits
moved from 23 to 24 pins. The change was not kept.

The netlist of the final sources
--------------------------------

The constraint change of commit 3c3d570 (``rst_n`` bounded as an
asynchronous input) is an input of synthesis, so the netlist was built
anew. In it the largest datapath count is 24
(``u_idft.local_mode_data[12]``, its scan link included), and ``make
check-fanout`` passes on the placed design of the final sources (0 flow
clones, 5,229 RTL copies traced). The flow stages after synthesis do not
change the placed netlist's fanout when only later stages change, since
placement repeats exactly at four threads (the same database hash).

The margin is none: a change that builds the netlist anew can give one copy
25 sinks again, since synthesis shares the readers of equal copies as it
likes.

What would fix it at the cause
------------------------------

Synthesis can copy registers by their reader count (counted through buffers
and inverters, as the check counts) and share the readers out by place.
Here the registers in question have no reset, so synthesis copies them only
where it may take a copy's power-up value as unknown, and the equivalence
proof then needs three jobs: the RTL against the netlist without copies, that
netlist against the one with copies under reset, and a third that assumes
copies power up like their sources. That was not built.
