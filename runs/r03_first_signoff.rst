r03: first whole sign-off run
=============================

The routed layout of 22:50 was run through the sign-off command as a copy, while the RTL and bench
were still changing. Of 33 checks, 20 passed. The layout checks (placement, macros, grid, routing,
antenna, power, IR with ideal supplies, parasitics, electrical, corners) passed at once.

Failures and what followed::

    fail hold/shift/slow_1p08V_125C: -2.4666 ns, adc_rst_n to u_adc_reset.stage_first
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.3581 ns (at most 1.2), u_adc_capture.fifo_data[22]
    fail input_delay/func: scan_in[0] ...: no [[timing.port]] gives input_ns
    fail unlisted/func: 767 crossings with no [[crossing]] entry
    fail synth/test=workload: lane 1 is -1 symbols off lane alignment after frame sync

- The late adc_clk delay sat behind the test multiplexer, so scan_clk was late in the adc domain in
  shift mode. The delay cells moved ahead of the multiplexer, onto the functional input.
- The test ports got budgets in the sign-off configuration.
- The crossings were listed by scheme (r07).
- The lane slip after frame sync was a training fault: a lane that locked after sync dropped the
  sync when it joined. Training was changed so a late lane joins with only its own delay.

Not run or not judged here: the bench passed only 4 of 12 runs at this commit, so gatesim,
coverage and mutants said little, and DRC and LVS had not yet run to the end.
