r17: sign-off after the first-lock rule
=======================================

Probe runs showed lanes that locked before the first measurement after the first lock keeping
their arrival-order grouping, up to a symbol off their neighbours (314 such lock rises in 92 of 916
runs), and the skew run with seed 9 from one random start read the wrong deskew delays. Commit
afd3b5e lets only one lane take the first lock and every other lane lock once symbol_align has
placed it. Sign-off allows twelve bench runs, so commit 3810a77 turned the skew run into that
failing case rather than adding a run (a first attempt with thirteen entries failed the design
check and was stopped). The layout was rebuilt (flow at 8 threads, snapshot build/snap11) and the
sign-off command ran whole::

    SIGNOFF PASS kenora_rx: 30 passed; not applicable: frozen, levels, faults, record

Excerpts of the report (build/so-r17/report.json)::

    slack setup/func/fast_1p32V_m40C 0.19725 ns (at least 0), adc_data[49] to u_adc_capture.fifo_data[49]/D
    slack setup/func/slow_1p08V_125C 0.32389 ns, u_capture_ring.u_memory_odd.u_macro/A_DOUT[23] to rdata[23]/D
    slack hold/func/fast_1p32V_m40C 0.081136 ns, g_fifo[3].u_fifo.u_write_gray_sync.stage_second[2] to history[4][2]
    mutants all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
    coverage lines 99.7 %, branches 98.6 %
    ir drop/VSS 0.099583 % (at most 3), 1.2 mV

=====================  ===========  ===========
Figure                 r15          r17
=====================  ===========  ===========
setup slack, worst     +0.147 ns    +0.197 ns
hold slack, worst      +0.047 ns    +0.081 ns
synthesized cells      58,122       58,406
cell area (um2)        1,048,019    1,045,572
die (um)               1,395.84 x   1,396.80 x
                       2,071.44     2,071.44
core_clk insertion     1.73 ns      1.57 ns
core_clk skew          0.13 ns      0.23 ns
hold cells             186          236
IR drop                0.09%        0.10%
power (workload)       95.3 mW      94.8 mW
mutants, all           27 of 30     27 of 30
=====================  ===========  ===========

The die grew by one site column because the floorplan is sized from the synthesized area. The
project's own checks passed on this layout (make checks: floorplan, clocks and skew schedule, hold
cells 0.25%, scan shift of all eight chains, four-state reset with three seeds).

The kit's extra DRC rules ran on this GDS in a DRC-only run with them switched on (862 rules,
no marker, 22 minutes at 4 threads). Not run on this layout: the kit's density rules and metal
fill, and a rebuild from a clean checkout (done for r15 as r16). CI passed in a fresh clone of
9b2bbf2 with an empty HOME (six steps, 7 minutes).
