Views check at SS
=================

The views check times each Liberty model in a one-instance wrapper with the
port budgets and compares every port slack with flat timing of the routed
layout. A model may read at most 6 ps more slack than the layout. On the
layout of commit c7ff93e the SS model read more than that on two input hold
slacks, and FF passed (``make check-views``).

Cause
-----

The ports that read high in the model were the ones whose first cell stood
far from the pin. Their setup slacks read low by about the same amount, so
the model saw a later input, not a different clock:

.. list-table::
   :header-rows: 1

   * - Port
     - First cell from its pin (um)
     - Hold, model minus flat (ps)
     - Setup, model minus flat (ps)
   * - ``scan_in[13]``
     - 88.5
     - +7.04
     - -4.39
   * - ``bin_sym``
     - 96.3
     - +6.70
     - -3.05
   * - ``scan_in[9]``
     - 78.0
     - +5.87
     - -2.83
   * - ``scan_in[4]``
     - 81.7
     - +5.87
     - -0.87
   * - ``apb_wdata[30]``
     - 0.3
     - +0.1
     - +0.3

A Liberty model gives an input pin one capacitance, which holds the whole
wire to the first cell. The driving cell of the wrapper then sees that wire
as a lumped load, without its resistance, and its delay grows. In the flat
layout the same driver sees the distributed wire, whose far end is shielded
by the wire's resistance. The effect scales with the wire and with the
driver's delay, so it is largest at SS. The derates were ruled out before:
with them taken out of both sides the model still read 6.1 ps more at
``scan_in[13]``.

The first cells had moved inward during placement and the timing repairs,
which pull a lone port buffer toward its sinks. 63 inputs had their farthest
sink more than 10 um from the pin.

Fix
---

``flow/port_buffers.tcl`` runs before global routing. Every input other
than the clocks whose farthest sink lies more than 10 um from its pin gets a
``BUFx4_ASAP7_75t_R`` at the pin, which drives the old loads, and the short
net between them is marked dont_touch so that the later repairs put nothing
on it. The placement and the tree are unchanged (the database after the tree
is the same file). The results on the layout of commit 85083c4:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit c7ff93e
     - Commit 85083c4
   * - Model minus flat at SS (ps)
     - -22.3 to +7.0
     - -23.0 to +2.6
   * - Model minus flat at FF (ps)
     - -14.0 to +5.6
     - -13.7 to +0.4
   * - Views check
     - fail at SS
     - pass
   * - Flow's final setup and hold slack (ps)
     - +2.28 and +9.49
     - +4.31 and +9.34
   * - Global-route overflow
     - 2
     - 1
   * - Latest register at SS (ps)
     - 300.8
     - 307.2

The check's output on the new layout::

    views: ss 868 port slacks compared, model minus flat from -23.0 ps (llr_data[27] hold) to +2.6 ps (apb_rdata[12] setup)
    views: ss PASS, every model slack within -30.0 to +6.0 ps of the flat one
    views: ff 868 port slacks compared, model minus flat from -13.7 ps (llr_data[24] hold) to +0.4 ps (wgt_data[84] hold)
    views: ff PASS, every model slack within -30.0 to +6.0 ps of the flat one

The clock insertion got worse for a reason of its own, recorded in
``runs/clock_tree.rst``. The outputs keep their pessimism (the model reads
up to 23.0 ps less output hold slack), which stays within the 30 ps
tolerance and only costs margin.

Planted faults
--------------

With the check passing on the clean build, both planted views faults were
run by hand on a copy of this build, as the sign-off's faults check runs
them. The moved pin (``wgt_data[0]`` 0.096 um off) failed with ``views: pin
places FAIL, 1 pins differ``, and the late arc (``llr_valid``, 50 ps on the
SS model) failed with ``views: ss FAIL, 1 slacks outside -30.0 to +6.0 ps``.

Release 1.2.1: derates and reference arrivals
---------------------------------------------

On the release 1.2.1 layout the check failed at one port, ``apb_ready``
setup at SS, where the model read 7.6 ps more slack than flat timing. The
output pessimism noted above came from the same two faults of the wrapper
(``runs/port_faults.rst``):

* The models hold no derate. With every derate set to 1, flat timing gives
  the models' arcs within 0.4 ps (``apb_ready`` 505.5 against 505.9 ps,
  ``scan_out[11]`` 603.2 against 603.5 ps), while the wrapper dropped the
  derates on the premise that the models held them.
* Flat timing captures an output's setup at the reference register's
  latest clock arrival and its hold at the earliest; the wrapper took them
  the other way round.

On short arcs the second more than hid the first. The wrapper now keeps the
derates and takes the latest arrival for every maximum delay and the
earliest for every minimum delay (commit 9ac8155). The check's output on
the release 1.2.1 layout, with the same views and bounds::

    views: ss 868 port slacks compared, model minus flat from -7.4 ps (llr_ready hold) to +0.2 ps (scan_in[2] setup)
    views: ss PASS, every model slack within -30.0 to +6.0 ps of the flat one
    views: ff 868 port slacks compared, model minus flat from -3.2 ps (llr_ready hold) to +0.1 ps (scan_in[4] setup)
    views: ff PASS, every model slack within -30.0 to +6.0 ps of the flat one

The planted views faults are judged by the release runs of both grades
(``runs/signoff.rst``).
