run,date,commit,stage reached,wns_slow_ns,tns_slow_ns,worst_hold_ns,grt_overflow,router_drc,cell_area_um2,note
r01,2026-12-22 22:36,50ce59e,synthesis,-1.20,,,,,778652,first full-size synthesis: 53810 cells (55490 with hierarchy kept)
r02,2026-12-22 22:50,50ce59e,GDS,+0.504,0.00,+0.081,30,0,992132,first routed layout; timing sign-off only
r03,2026-12-22 23:05,50ce59e,sign-off (whole run),+0.119,0.00,-2.467,30,0,983620,shift-mode hold on reset pins; scan port budgets missing; crossings unlisted
r04,2026-12-22 23:40,f7368d3,global route (failed),+0.395,0.00,+0.100,17495,,,soft channel blockages removed and read-flop regions added; congestion at channel mouths
r05,2026-12-22 23:42,f7368d3,global route (failed),+0.395,0.00,+0.100,17153,,,read-flop regions alone; same congestion; regions dropped
r06,2026-12-22 23:44,f7368d3,sign-off (whole run),+0.395,0.00,-0.035,54,0,,read flops left to the placer; shift-mode hold on core_rst_n; gate-level bench starts from all ones
r07,2026-12-22 23:47,063faea,sign-off (whole run),+0.501,0.00,+0.085,35,0,998902,after lock floor and ratio rule; shift-mode resets bounded; crossings listed
r08,2026-12-23 00:52,19f48ed,equivalence (placed),,,,,,,placed netlist proved equal to the RTL in 9 s with synthesis stages as hints (no answer in 1800 s without)
r09,2026-12-23 01:20,4b264bd,sign-off (whole run),+0.339,0.00,+0.014,32,0,1044782,grouping by sample time and reset flag fix; 29 checks pass; mutants 24 of 30 (bar 26)
r10,2026-12-23 01:45,ba971ee,timing sign-off (slack only),+0.155,0.00,+0.077,,0,,functional inputs timed under scan_clk in layout; shift-mode hold misses on the ADC pins repaired
r11,2026-12-23 02:00,2d73bdf,sign-off (whole run),+0.155,0.00,+0.077,,0,1050532,28 checks pass; mutants 25 of 30; gate-level registers run fails from random starts (bench check fragile)
r12,2026-12-23 02:35,3bc2b7d,sign-off (whole run),+0.209,0.00,+0.075,,0,1053215,SIGNOFF OPEN: 28 checks pass; mutants 25 of 30 and the fragile gate-level registers check stand in signoff/pending
r13,2026-12-23 04:05,a4f139e,sign-off (whole run),+0.375,0.00,+0.073,,0,1042990,all checks pass; verdict FAIL only because the two pending rows matched nothing
r14,2026-12-23 04:25,1d28783,sign-off (whole run),+0.375,0.00,+0.073,,0,1042990,SIGNOFF PASS: 30 checks pass; mutants 27 of 30; gate-level runs all pass
r15,2026-12-23 04:56,6a4cc48,sign-off (whole run),+0.147,0.00,+0.047,,0,1048019,SIGNOFF PASS: 30 checks pass after the stream-stop lock clear; own checks pass
r16,2026-12-23 05:18,50e5b83,make signoff from a clean clone (build/ empty),+0.147,0.00,+0.047,,0,1048019,SIGNOFF PASS and own checks pass; every sign-off figure equals r15 except the bench's wall time
r17,2026-12-23 06:51,3810a77,sign-off (whole run),+0.197,0.00,+0.081,,0,1045572,SIGNOFF PASS: 30 checks pass after the first-lock rule; own checks pass
r19,2026-12-23 08:33,752436c,ECO stage on a damaged copy; six sign-off checks (--only),+0.114,0.00,+0.100,,0,1045699,ECO stage demonstration: 5 DFE cells downsized and a 0.1 ns hold margin; 2 cells resized and 20 buffers added; 43 nets routed again; slack electrical placement routing antenna frozen pass
