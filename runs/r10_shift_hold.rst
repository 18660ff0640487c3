r10: ADC pins under scan_clk
============================

After the pin regions moved by a fraction of a micron, sign-off found hold misses in shift mode at the
fast corner::

    fail hold/shift/fast_1p32V_m40C: -0.019778 ns (at least 0), adc_data[14] to
         u_adc_capture.fifo_data[14]$_SDFF_PP0_/D; 31 of 15880 endpoints miss, by 0.2619 ns in all

The shift-mode constraints time every functional input against scan_clk, and in shift mode the ADC
capture flops are clocked 0.155 ns after the mean scan_clk arrival while the pin path is only
0.09 ns long. The layout never repaired these paths, for two reasons. Its constraints gave the
functional inputs no scan_clk delay, and its hold exception under scan_clk (kept so that repair does
not pad the functional paths behind the late adc_clk tree) covered paths from the ports as well.
The earlier layout had passed with 0.014 ns to spare, by chance.

The layout constraints now give the functional inputs the same scan_clk delays as the shift-mode
constraints, and the exception starts only at registers. Repair then padded the ADC pins.

=====================  ==========  ==========
Figure                 before      after
=====================  ==========  ==========
hold, shift, fast      -0.020 ns   +0.077 ns
setup, worst           +0.210 ns   +0.155 ns
hold cells (count)     129         211
=====================  ==========  ==========
