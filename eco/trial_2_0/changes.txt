# Trial of the metal-only ECO on the routed layout of release 2.0 (6_final.def SHA-256 bb6b40d40843b426...)
# One net of each clock domain's logic is re-driven through the two inverters of the nearest spare group, which
# leaves the function as it was. Domain, driver, load and the farthest pin's distance from the group:

# core_clk, nand2_1 _065165_ into _078459_, 4.5 um
redrive _018404_ spare_010_inv_0 spare_010_inv_1

# adc_clk, and2_1 _067545_ into the capture register u_adc_capture.fifo_data[8], 14.5 um
redrive _020784_ spare_096_inv_0 spare_096_inv_1

# cfg_clk, a22oi_1 _088716_ into _088717_, 9.0 um
redrive _041955_ spare_097_inv_0 spare_097_inv_1
