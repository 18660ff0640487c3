r15: sign-off after the first change to the frozen RTL
======================================================

Extra seeds of the resets run failed after an apply with the ADC clock stopped (10 of 96). No word
is lost then, so lock and frame sync stayed up while the transmitter ran on, and when the words
returned the lanes trained against the wrong preamble vectors with dec_lock still 1. Commit 6a4cc48
holds lock clear once no vector has been decided for 64 core cycles, with a bench check that
dec_lock is low one microsecond after the last word. The layout was rebuilt from that RTL (flow at
8 threads, snapshot build/snap10) and the sign-off command ran whole::

    SIGNOFF PASS kenora_rx: 30 passed; not applicable: frozen, levels, faults, record

Excerpts of the report (build/so-r15/report.json)::

    slack setup/func/fast_1p32V_m40C 0.14741 ns (at least 0), adc_data[41] to u_adc_capture.fifo_data[41]/D
    slack setup/func/slow_1p08V_125C 0.18326 ns, g_lms[0].u_lms_engine.u_memory.u_macro/A_DOUT[2] to a_rdata[2]/D
    slack hold/func/fast_1p32V_m40C 0.046572 ns, scan_in[6] to g_fifo[0].u_fifo.storage[0][12]/SCD
    mutants all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
    mutants control 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    ir drop/VSS 0.092417 % (at most 3), 1.11 mV

=====================  ===========  ===========
Figure                 r14          r15
=====================  ===========  ===========
setup slack, worst     +0.375 ns    +0.147 ns
hold slack, worst      +0.073 ns    +0.047 ns
synthesized cells      58,262       58,122
cell area (um2)        1,042,990    1,048,019
core_clk insertion     1.60 ns      1.73 ns
hold cells             76           186
IR drop                0.09%        0.09%
power (workload)       94.9 mW      95.3 mW
mutants, all           27 of 30     27 of 30
=====================  ===========  ===========

The setup margin fell by 0.23 ns, though the change adds only one gate in the core. The worst path
is still an ADC input at the fast corner, and the adc_clk tree of this layout reaches the capture
flops earlier (3.29 against 3.35 ns slow, 1.40 against 1.42 ns fast), which takes from that input's
setup window. The likely reading is placement and tree variation between two builds of the flow, but it
was not traced further. Both slacks stay met at every corner. The project's own checks passed on this layout (make checks: floorplan, clocks and
skew schedule, hold cells 0.17%, scan shift of all eight chains, four-state reset with three
seeds).

Not run here: metal fill and the kit's density rules. The kit's extra DRC rules were started on
this GDS as a separate run (build/so-extra) and are reported in the README when finished.

Rebuild from a clean checkout (r16)
-----------------------------------

``make signoff`` ran in a fresh clone of 50e5b83 with an empty build folder, at the same 8 threads:
synthesis, layout, GDS, views, the whole sign-off command and the project's checks, in 19 minutes
54 seconds. It gave SIGNOFF PASS (31 passed, record included), and all checks passed. Of the 89
figures of the report, 88 equal those of r15; the one that differs is the bench's wall time
(31.9 against 28.1 s).
