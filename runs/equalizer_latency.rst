Equalizer latency
=================

The weight-computation block times each PRB's weights against the
equalizer latency, counted from the bin in the input register (cycle 0) to
both layers' rounded samples registered. The specification's limit is 16
cycles. The unit bench in ``tests/unit/mac/`` drives ``eq_ingest``,
``eq_weights`` and ``eq_mac`` with 312 subcarriers over five symbols,
measures the latency of every subcarrier and checks each equalized sample
and bias sum against the reference model (``make -f tools/unit_mac.mk
unit-mac``, commit 4acd5fc)::

  mac_tb: latency from 15 to 15 cycles
  FIGURE equalizer_latency 15
  mac_tb: PASS

The plan used 14 cycles. A third multiplier stage was needed at 888.8 ps,
which leaves one cycle of the limit unused.
