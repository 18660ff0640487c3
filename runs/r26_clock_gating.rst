r26 to r29: clock gating of the register banks
===============================================

Release 1.0 gated 2,836 of its 7,740 flops behind 13 clock gates, and 3,286 more held their value
through an enable multiplexer while taking every clock edge. Its workload run drew 97.3 mW at the
typical corner, 19.0 mW of it in the clock trees and 44.7 mW in the flops. The specification gained a
goal of at most 90 mW. The register banks of every unit were listed with their load condition and
their duty in the workload activity of run r22 (specification, "Clock gating"), and every bank that
pays was put behind a gate of its own. The estimate before the change was about 13 mW.

Runs
----

===========  ========  ===================================================================================
Run          Commit    What was run, and what it decided
===========  ========  ===================================================================================
r26          ae42102   Gated RTL in the outline of release 1.0 (utilization 55.1%), flow to GDS, sign-off's
                       power, slack and clocks only: 82.3 mW, setup +0.357 ns, hold +0.073 ns.
r27          5d5ae0b   Outline derived again (core 1,335.36 x 2,003.40 um), whole sign-off run: 79.1 mW,
                       global-route overflow 17 tracks. SIGNOFF FAIL on rtl and mutants (below).
r28          e921867   FIFO words and queue entries as separate registers, flow fixes (below), whole
                       sign-off run. The model check of ``make views`` failed on the cfg ports (below).
r29          4cfce49   Port registers of the register port back on the free clock (commit 207a562), the FIFO
                       crossing named by its new registers, whole sign-off run: SIGNOFF PASS, 30 checks.
                       The model check of ``make views`` still failed on the cfg ports (below).
===========  ========  ===================================================================================

r27: the RTL read as a memory
-----------------------------

The FIFO storage words and the symbol queue entries had become elements of one array each, written
from a separate gated clock per element. The sign-off's RTL reader kept such an array as a memory
with several write clocks, which no Liberty cell models::

    ERROR rtl          0 of 1 items passed, 106 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The same cell stopped the mutant proofs, so 12 survivors were never tried for equivalence (24 of 30
and 14 of 20 caught). Each word and each entry is now a register of its own inside its gate's
generate block, and the array is only a set of wires that the read multiplexer takes
(commit d07bf62).

r28: flow faults that the gates showed
--------------------------------------

The late adc_clk is built by walking from the first adc_clk flop up to the test multiplexer through
buffers. With the new register names the first flop sat behind a storage word's gate, and the walk
stopped there::

    [ERROR FLW-0934] no adc_clk input found on g_fifo\[0\].u_fifo.g_storage\[0\].u_storage_gate.u_cell

The walk now passes clock gates through their clock pin (commit a0af718). The next build reached the
ECO stage with one setup miss at the slow corner, an SRAM read enable that the flow's own timing had
passed at +0.25 ns::

    setup_end -0.1031 g_lms[1].u_lms_engine.u_memory.u_macro/A_REN g_lms[1].u_lms_engine.slot[1]$_SDFF_PP0_/Q

The ECO stage resized one inverter and then stopped while putting the decap cells back, on a gap of
five sites that no combination of four- and eight-site decap cells fills::

    [ERROR DPL-0002] Could not fill gap of 5 sites (2.40x3.78 um) at (902.40, 26.46) um between output9407 and output9408

Two causes were fixed. The ECO stage now lets the fill cells narrower than four sites take the rest
of such a gap (commit 783109f). The flow's timing read the worst path of release 1.0 0.27 ns more
kindly than sign-off (+0.36 against +0.089 ns), and repair stopped at zero slack, so timing repair
now works on every path within 0.3 ns of a miss (``SETUP_SLACK_MARGIN``, commit e921867). With both,
the ECO stage found nothing to repair (setup +0.262 ns, hold +0.086 ns in its own timing).

The whole sign-off run r28 passed every check it finished. ``make views`` then failed its model
check on the ports of the register port::

    MODEL FAIL 80 problems (942 figures, build/views/model_check.rst)
    slow    clock to output, late   cfg_rdata  32     1.905 to 2.158    1.916 to 2.169    -0.012

The staged request and the response registers at the cfg ports were behind gates, so those two
banks went back to the free clock (commit 207a562), for a loss under 0.05 mW at cfg_clk. That was
the wrong cause: r29, with every port register free, gave the same 80 problems, 11 to 13 ps from
flat timing at the slow corner against the check's 10 ps, where release 1.0 lay within 4 ps. The
early clock to output agrees to the picosecond and only the late figures and the input hold part,
so the difference lies in how the late clock arrival at the cfg port registers is modelled. The
cause was not found. The miss stands in signoff/pending under ``views-model``, and the integration
notes give the SoC a margin for those ports.

Findings of the review of release 1.0
-------------------------------------

The worst core_clk path of r22 ran from a read flop of coefficient memory 3 to the LMS bypass
register and spent 1.14 ns in one sg13g2_a21o_1. On the r22 layout that gate drove 239 fF: a wire
of about 450 um to a slew buffer (``load_slew13261``, sg13g2_buf_8) that feeds the memory's
B_DIN[10] pin. Repair had put the buffer at x = 485 um, 270 um east of the pin's diode, because the
rows in front of the pins are kept for the read flops, and it left the driver at size 1 because the
flow's timing gave the path +0.36 ns. The launch flop's clock came 0.24 ns after the capture flop's
(leaf driven by an sg13g2_buf_1): the read flops sit in a row in front of a 703 um wide macro,
away from the engine, and the tree builder may spend up to its 0.3 ns skew bound on them. The
margin of timing repair (above) answers the first cause. The second is left as it is: the same
offset widens the SRAM read into the read flops, and the bypass register is now gated, so on the
r28 layout the read-flop-to-bypass paths have 1.43 to 1.62 ns of slack in the flow's timing
(launch 1.753 ns, capture 1.511 ns).

The ECO stage's own timing and sign-off's were compared mode by mode on the layouts of r22 and
r27 (specification, "ECO stage"). The stage read hold up to 0.013 ns and setup up to 0.005 ns more
kindly than sign-off, so its hold margin went from 0.01 to 0.025 ns (commit f06777c).

The lock-time miss of ``make extra-runs`` stands in signoff/pending under the key ``extra-runs``.

Figures
-------

Figures of r22 (release 1.0) and of the whole run r29 on the layout of commit 207a562 (sign-off's
report, typical corner for power):

==================================  ==============  ==============
Figure                              r22             r29
==================================  ==============  ==============
Power, total                        97.3 mW         78.8 mW
Internal / switching / leakage      71.0 / 26.2 /   56.4 / 22.4 /
                                    0.066 mW        0.064 mW
Clock trees (clock buffers)         19.0 mW         13.1 mW
Flops behind clock gates            2,836 of 7,740  6,625 of 7,860
Clock gates                         13              129
Cells (synthesis)                   58,406          55,001
Cell area (placed)                  1,056,846 um2   1,049,710 um2
Die area                            2,893,387 um2   2,850,553 um2
Setup slack (worst mode, corner)    +0.089 ns       +0.309 ns
Hold slack (worst mode, corner)     +0.049 ns       +0.053 ns
Global-route overflow               47 tracks       8 tracks
==================================  ==============  ==============

Power of the flops per unit, from the sign-off's power report of each run:

==============================  ==========  ==========
Unit                            r22 (mW)    r29 (mW)
==============================  ==========  ==========
timing recovery (four)          10.70       10.69
LMS engines (four)              7.14        5.19
DFE slicer                      6.25        2.62
FFE                             4.98        4.12
training                        4.49        3.62
FIFOs (four)                    4.24        3.45
symbol alignment                3.54        2.19
register bridge                 1.53        0.33
capture ring                    0.93        0.20
all flops                       44.72       33.31
==============================  ==========  ==========

Not run: a per-endpoint comparison of the ECO stage's timing with sign-off's (worst slacks per
mode and corner only), and an equivalence proof of the release 1.1 RTL against that of release
1.0, which ended without an answer after 21 minutes on the placed netlist of one branch. The old
and new modules were run side by side in simulation on the twelve bench runs and on random
traffic with resets, with no difference at the ports.
