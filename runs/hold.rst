Hold margin
===========

Hold is checked by the sign-off at SS, TT and FF in both modes, with 5%
derates, 8 ps of hold uncertainty and its own extraction. The flow repairs
hold after the clock tree with 5 ps in hand (``HOLD_SLACK_MARGIN``), at both
corners and with the flow's parasitics. FF is the corner that binds.

Freeze run
----------

The sign-off of commit eb15532 passed hold at every corner. Its worst slacks
(``report.json``) were:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``func``
     - +18.5
     - +10.6
     - +1.7
   * - ``shift``
     - +18.5
     - +10.6
     - +1.7

The endpoints below are the worst of each class in the FF ``func`` report
(``timing/func/FF/sta.tsv`` of that sign-off; ``shift`` gives the same
list). 106 endpoints had less than 10 ps: 1 scan input, 16 APB inputs and
89 scan shift paths.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst endpoint
     - Start
     - Slack (ps)
   * - Input port register (scan)
     - ``u_idft.work[161]$_DFFE_PP_/SI``
     - ``scan_in[10]``
     - +1.7
   * - Input port register (APB)
     - ``u_apb_regs.bus_addr[5]$_DFF_P_/D``
     - ``apb_addr[5]``
     - +4.1
   * - Scan shift, register to register
     - ``u_idft.u_twiddle.u_multiply.first[2][2][1][0][5]$_DFF_P_/SI``
     - ``u_idft.u_twiddle.u_multiply.second[2][2][0][1][3]$_DFF_P_``
     - +5.7
   * - Functional, register to register
     - ``u_demap.g_lane[6].u_llr.product[3][7]$_DFF_P_/D``
     - ``u_demap.g_lane[6].u_llr.tile[3][0][7]$_DFF_P_``
     - +15.1
   * - SRAM input pin
     - ``g_layer[1].g_buffer.u_bin_buffer.g_macro[3].u_sram.u_macro/wd_in[188]``
     - ``g_layer[1].g_buffer.u_bin_buffer.g_macro[3].wdata_q[188]$_DFF_P_``
     - +15.3
   * - Output port
     - ``llr_data[27]``
     - ``u_demap.llr_data[27]$_DFF_P_``
     - +58.5
   * - SRAM read data
     - ``g_layer[0].g_buffer.u_bin_buffer.g_macro[2].read_data_q[240]$_DFF_P_/D``
     - ``.../u_sram.u_macro/rd_out[240]``
     - +112.5

The crossings between ``clk`` and ``apb_clk`` have no hold check. They are
bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path
-hold``, and their safety rests on the synchronizers.

The worst path is a port path. Its input delay of 0 ps at ``-min`` counts
from the mean clock arrival (186.9 ps at FF), while ``u_idft.work[161]`` is
clocked at 223.8 ps behind the ``u_idft.u_work_gate`` clock gate, so the
port's buffer and wire must cover 37 ps of clock lead plus 8 ps of
uncertainty. The APB inputs behave the same way on ``apb_clk``. The scan
shift paths are direct QN to SI connections between neighbouring registers
on different tree leaves.

After the wide trunk
--------------------

The layout with the wide clock trunk (attempt 2 in the clock tree record)
was timed by ``signoff run signoff/fulton_eq.toml --only slack,clocks,corners``.
Its FF report puts the worst hold at +4.1 ps, on ``u_apb_regs.bus_addr[5]``
from ``apb_addr[5]``. The scan input path to ``u_idft.work[161]`` rose to
+6.7 ps and the worst scan shift path stayed at +5.8 ps. The other classes
moved by less than 0.5 ps. 106 endpoints again had less than 10 ps (1 scan
input, 15 APB inputs, 90 scan shift paths). SS gave +18.8 ps.

No hold fix is needed, because every class meets hold at every corner with
the sign-off's uncertainty and derates. The margin of the port and scan
paths is thin, though, and any change of the clock tree moves the mean
arrival that the port budgets count from, so hold must be read again after
it. A separate sta run at FF on the routed database, with the flow's SPEF,
was not made for lack of time, so the figures above rest on the sign-off's
reports alone.

Release layout
--------------

On the release layout (commit 1ffc5ca) the flow's final report gives +8.71
ps of hold at FF, and the sign-off's slack check of the release run passed
in every mode and corner. Its hold figure and worst endpoints come only in
the report that the run writes at its end, which the session's time did not
reach, so the classes above were not read again on this layout.

Reset mask of llr_valid
-----------------------

The mask of ``llr_valid`` by ``rst_n`` (post-freeze fix F2) was timed by the
port budgets of ``clk`` for setup and hold. On the trial layout of
``fanout_trial.rst`` (64 mode copies, with the SRAM branch of
``clock_tree.rst``), the flow's final report read that feed-through at
-4.89 ps of hold at FF (arrival 211.21 ps against 216.10 ps required), and
the repair after global route could not mend it, since the same path had
5.4 ps of setup in hand at SS. The window is too narrow for any chain of
cells: setup leaves about 92 ps at SS between the 340 ps input and 400 ps
output budgets, the uncertainty and the spread of the reference pin, and
hold asks for about 36 ps at FF, while the cells' delays at SS are about
three times those at FF.

Only the assertion of ``rst_n`` travels the mask, so ``rst_n`` is now
bounded as an asynchronous input (commit 3c3d570). On the routed layout of
the sources before that commit, timed again with the new constraints, the
mask reads 71.87 ps against 488.8 ps required, and it has no hold check.

Final layout
------------

The layout of release 1.0 (SRAM branch at the root, ``rst_n`` bounded as an
asynchronous input, input buffers at the pins, routed-timing repair) was
timed by the clean-checkout sign-off of commit 6804153 (``runs/signoff.rst``).
The worst hold slacks were:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``func``
     - +27.2
     - +15.6
     - +9.2
   * - ``shift``
     - +27.2
     - +15.6
     - +9.2

The ten worst FF ``func`` paths (``timing/func/FF/hold.rpt`` of that run)
fall in two classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst endpoint
     - Start
     - Slack (ps)
   * - Scan shift, register to register
     - ``u_demap.operand[170]$_DFF_P_/SI``
     - ``u_demap.g_lane[2].u_llr.tile[0][1][9]$_DFF_P_``
     - +9.2
   * - Input port register (APB)
     - ``u_apb_regs.bus_wdata[27]$_DFF_P_/D``
     - ``apb_wdata[27]``
     - +10.2

No hold fix is needed: every class meets hold at every corner with the
sign-off's uncertainty and derates, and the worst margin rose from +1.7 ps
at the freeze to +9.2 ps. The routed-timing repair after detailed routing
aims at 5 ps of hold on the flow's extraction (+9.34 ps there). The SRAM
input pins, which need 50 ps of hold, are clocked about 91 ps ahead of the
registers that drive them and do not appear among the worst paths. The
input buffers at the pins add delay ahead of the input registers, so they
can only raise the input hold slacks. Only the ten worst paths of each
report were read; the classes of the paths behind them were not counted.

The layout of commit c7ff93e, before the input buffers, read +27.1, +15.5
and +9.3 ps at SS, TT and FF, with the APB input class at +9.7 ps.
