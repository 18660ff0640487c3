# Trial of the metal-only ECO on the routed layout of release 2.0 (6_final.def SHA-256 a3a33f59f7110be6...)
# One net of each clock domain's logic is re-driven through the two inverters of the nearest spare group, which
# leaves the function as it was. Domain, driver and the farthest pin's distance from the group:

# core_clk, a22oi_1 _065554_, 5.0 um
redrive _018793_ spare_001_inv_0 spare_001_inv_1

# adc_clk, o21ai_1 _077501_ into a FIFO write pointer, 20.8 um
# The nearer and2_1 _060038_ (18.7 um) feeds the second stage of a Gray pointer synchronizer, whose path should
# not get two more gates.
redrive _030740_ spare_070_inv_0 spare_070_inv_1

# cfg_clk, nand3b_1 _070637_, 5.2 um
redrive _023876_ spare_108_inv_0 spare_108_inv_1
