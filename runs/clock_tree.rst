Clock tree at RTL freeze
========================

The routed tree of commit 4acd5fc reached its registers at 318.0 to 356.5 ps
at SS against the 300 ps target. The latest register's clock path at SS
(placement estimate, no derate) showed where the time went::

  clk (in)                                        7.5
  clkbuf_0_clk/Y          BUFx24_ASAP7_75t_SL    23.0   buffer the tree builder put at the pin
  clock_trunk_entry/Y     BUFx16f_ASAP7_75t_L    23.6
  clock_tree_root/Y       BUFx16f_ASAP7_75t_L    65.9   trunk wire and root
  three tree levels                              110.9
  u_idft.u_write_gate.u_icg/GCLK  ICGx1_ASAP7_75t_R  43.4
  two levels behind the gate                      72.5
                                                 348.7

Three changes went into ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``. The
clock gates are swapped for ICGx4_ASAP7_75t_SL, the trunk buffers are
BUFx24_ASAP7_75t_SL, and the buffer at the pin is taken out once the tree is
built, so the trunk entry is driven by the pin. Each variant below was run
from the placed design of commit 9ddeb45 to the flow's final report (4
threads, about 8 minutes each), and the clock report then read the routed
DEF with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Clock-gate group
     - Gates and trunk
     - Latency at CTS (ps)
     - Setup, final report (ps)
     - Hold, final report (ps)
     - Routed insertion at SS (ps)
     - Routed skew at SS (ps)
   * - 256 (commit f3d1a96)
     - RVT x1, LVT trunk, pin buffer kept
     - 356.9 to 380.5
     - -14.2
     - +5.1
     - not measured
     - not measured
   * - 24
     - SLVT x4, SLVT trunk, pin buffer removed
     - 312.6 to 340.3
     - -50.1
     - +5.4
     - not measured
     - not measured
   * - 128
     - SLVT x4, SLVT trunk, pin buffer removed
     - 324.3 to 346.1
     - +6.5
     - +0.3
     - not measured
     - not measured
   * - 256 (kept)
     - SLVT x4, SLVT trunk, pin buffer removed
     - 325.0 to 343.9
     - +12.1
     - +4.4
     - 279.1 to 315.9, mean 296.8
     - 36.8

The CTS latencies still count the pin buffer, which is removed after them.
On the netlist of commit 4acd5fc, groups of 24 read 279.9 to 344.4 ps after
routing with 64.5 ps of skew: the gated branches were balanced coarsely, and
a twiddle multiply path lost 53 ps between neighbouring gates, so the groups
stay at 256.

The insertion target is still missed, by 15.9 ps at the latest register
(``g_layer[1].g_buffer.u_bin_buffer.g_macro[0].read_data_q[56]``), and skew
meets its target. The remaining latency is the trunk (about 85 ps to the
root, which the plan places at the bend) and five to six tree levels across
the L. The 300 ps figure is the plan's target, measured by
``scripts/clock_report.tcl`` (``make check-clock``), not a sign-off limit.
