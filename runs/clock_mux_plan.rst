Clock multiplexer placement: scratch builds of release 2.0
==========================================================

Each functional clock enters at its pin and passes a test multiplexer (``u_core_clock_mux.u_cell``,
``u_adc_clock_mux.u_cell``, ``u_cfg_clock_mux.u_cell``) that selects scan_clk in shift mode, and the
tree builder grows the clock tree from the multiplexer's output. Global placement puts the three
multiplexers where their nets pull them. In release 2.0 (run r38) that is the middle of the die,
about (750 to 765, 1085 to 1104) um, while in release 1.1 the core_clk and cfg_clk multiplexers
lay beside their pins on the east edge. Between the two releases core_clk's latest arrival rose from
1.619 to 1.853 ns and the trees grew from 2,929 to 3,195 buffers, and the multiplexers' place was
the suspected cause. Two placement plans were built from the RTL of release 2.0 to test that. Neither
layout is released.

Plans
-----

``CLOCK_MUX_PLAN`` in ``flow/place.mk`` selects the plan. The default, 0, leaves the multiplexers to
global placement. Otherwise ``flow/place_global.tcl`` moves each multiplexer, after the spares and
the read flops have been placed, to the free row slot nearest a target and locks it before
legalization.

``pins`` (run cmux-pins) places each multiplexer beside the pin of its functional clock. The net from
the pin to the multiplexer is the only part of a functional clock that the tree builder neither
buffers nor balances. In r38 it is 610 um of Metal5 for core_clk, and the slow slew at the end of it
puts the multiplexer's output 0.077 ns later than in release 1.1 (0.264 against 0.187 ns on the
latest path). The multiplexers came to lie 2.8 to 4.1 um
from the core edge at their pins: core_clk and cfg_clk at x = 1,356.0 um, adc_clk at x = 25.4 um.

``sinks`` (run cmux-sinks) places each multiplexer at the centroid of the clock pins that it drives
at global placement (flops, clock gates and SRAM clock pins, 1,167 for core_clk, 178 for adc_clk and
157 for cfg_clk). We tried it after reading the trees of cmux-pins. The tree builder grows its tree
about the centre of the sinks and joins the root to that centre with a trunk, so every path carries
that trunk. The centroids were (625.2, 1062.9), (911.7, 1533.1) and (581.4, 880.6) um, and each
multiplexer went within 1.7 um of its own.

Results
-------

All figures are at the slow corner, from the clock report (``make check-clocks``) and the sign-off's
``power`` and ``slack`` checks on each final layout. Buffers are the clock tree cells (``clkbuf_*``) of
each clock, found by following its net from the multiplexer through buffers and clock gates, together
with any that the tree builder put ahead of the multiplexer. The clock power of a clock adds up the
sign-off's power of its multiplexer, the cells ahead of it, its tree buffers and its clock gates (the
flops' own clock pins are not in it). Earliest is latest minus skew.

==============================  ==================  ==================  ==================
Figure                          r38 (release 2.0)   cmux-pins           cmux-sinks
==============================  ==================  ==================  ==================
core_clk buffers                2,706               2,719               2,754 (2 ahead)
core_clk latest, earliest       1.853, 1.630 ns     2.062, 1.809 ns     1.971, 1.769 ns
core_clk mean                   1.721 ns            1.922 ns            1.860 ns
core_clk skew                   0.223 ns            0.253 ns            0.202 ns
core_clk clock power            13.37 mW            13.06 mW            14.00 mW
adc_clk buffers                 350                 372                 372 (2 ahead)
adc_clk delay cells             4                   4                   3
adc_clk latest, earliest        3.276, 3.227 ns     3.249, 3.199 ns     3.162, 3.105 ns
adc_clk skew                    0.049 ns            0.050 ns            0.057 ns
adc_clk clock power             1.87 mW             2.07 mW             2.02 mW
cfg_clk buffers                 127                 136                 136 (2 ahead)
cfg_clk latest, earliest        1.052, 1.036 ns     1.379, 1.356 ns     1.240, 1.222 ns
cfg_clk skew                    0.016 ns            0.023 ns            0.018 ns
cfg_clk clock power             0.21 mW             0.30 mW             0.28 mW
scan_clk buffers                12                  11                  12
scan_clk latest, skew (shift)   2.073, 0.223 ns     2.343, 0.304 ns     2.125, 0.202 ns
All buffers                     3,195               3,238               3,274
Clock power (sign-off)          15.71 mW            15.69 mW            16.56 mW
Total power                     82.42 mW            81.39 mW            82.72 mW
Setup, worst of both modes      +0.274 ns           +0.304 ns           +0.240 ns
Setup, func slow                +0.408 ns           +0.321 ns           +0.390 ns
Hold, worst of both modes       +0.079 ns           +0.027 ns           +0.051 ns
Cell area                       1,081,029 um2       1,074,069 um2       1,080,800 um2
==============================  ==================  ==================  ==================

Every clock target of the specification is met in all three layouts (the report's 30 checks), and
both sign-off checks pass. The worst hold of cmux-pins (+0.027 ns) is in shift mode at the fast
corner, from ``u_cfg_bridge.access_address[1]`` to ``held_address[1]``, a path that runs on scan_clk
through both the cfg_clk and the core_clk tree in that mode.

Why neither plan helps
----------------------

With the multiplexer at the pin, the multiplexer itself got faster (0.148 ns against 0.264 ns in r38
on the latest path), but the tree then needs a trunk from the east edge to where it branches.
The latest core_clk register of cmux-pins, ``spare_019_flop``, is reached like this::

    u_core_clock_mux.u_cell/X       0.148  (1360, 1124)
    clkbuf_0__000369_/X  buf_4      0.383  (1329, 1151)
    clkbuf_2_0_0__000369_  inv_16          (1072, 1019)
    clkbuf_3_0_0__000369_  buf_16          (780, 852)
    clkbuf_4_0_0__000369_/Y         0.748  (820, 554)

Levels 2 and 3 each have a single branch, so they form a trunk, and the tree first splits at (780,
852) um. The path reaches (820, 554) um at 0.748 ns. In r38 the first buffer sits beside the
multiplexer in the middle of the die and branches at once, and its path reaches about the same
place, (756, 576) um, at 0.499 ns. The trunk costs more than the shorter pin net saves, and core_clk's whole tree moved 0.20 ns later (mean 1.922 against 1.721 ns).

At the centroid the pin net became long enough (about 820 um for core_clk) that the tree builder
put two inverters on it (0.109 ns to the multiplexer's input), and the root's first buffer came out
as a sg13g2_inv_4. The latest register then sits behind an LMS read gate at (230, 1650) um, 1.971 ns
in all. Note that the multiplexers kept their placed size, sg13g2_mux2_1, in both plans, presumably
because they were locked, while r38 has sg13g2_mux2_2 there.

In r38, global placement has already put the core_clk multiplexer about 110 um from the centroid
of all the clock pins below it (758.6, 992.4) and 140 um from that of the pins it drives directly. The
release's position is thus close to the tree's centre, and it gave the shortest core_clk insertion
and the fewest buffers of the three. The rise from 1.619 ns in release 1.1 does not come from the
multiplexers having left the east edge: on the 2.0 placement, the east edge gives 2.062 ns. Leaving
out the 68 spare flops does not explain it either, since r38's latest register that is not a spare
is still at 1.840 ns (a capture ring read flop). Its cause is not known.

Plan for the next base layout: the multiplexers stay where global placement puts them
(``CLOCK_MUX_PLAN`` = 0).

Commands
--------

Each layout was built in a folder of its own, because the stage stamps do not include
``CLOCK_MUX_PLAN``. The default build is the release: its GDS (6e68c8f5...), final DEF (bb6b40d4...)
and placed DEF (3735aff1...) equal those of r39.

::

    make gds THREADS=4
    make gds THREADS=4 CLOCK_MUX_PLAN=pins FLOW_BUILD=$PWD/build/flow-pins
    make gds THREADS=4 CLOCK_MUX_PLAN=sinks FLOW_BUILD=$PWD/build/flow-sinks
    make check-clocks FLOW_BUILD=$PWD/build/flow-pins CHECKS_BUILD=$PWD/build/checks-pins RUN_NAME=cmux-pins
    signoff run signoff/kenora_rx.toml -j 4 -D results=build/flow-pins/results/ihp-sg13g2/kenora_rx/base \
        --only power --out build/signoff-power-pins
    signoff run signoff/kenora_rx.toml -j 4 -D results=build/flow-pins/results/ihp-sg13g2/kenora_rx/base \
        --only slack --out build/signoff-slack-pins

The same report and checks ran on cmux-sinks, and on the r39 build folder for the r38 column
(``FLOW_BUILD`` and ``results`` pointing there), which gave the release's figures again (1.853 ns,
0.223 ns, 82.42 mW, setup +0.274 ns, hold +0.079 ns). cmux-pins has final DEF b2cc5dc5... and GDS
92df6fd3..., and cmux-sinks DEF b7d239be... and GDS 69063e99....

What was not checked
--------------------

- Only the power and slack checks of the sign-off ran on the scratch layouts. DRC, LVS, electrical
  and the rest did not run, nor ``make checks`` beyond the clock report.
- Each plan was built once, with one seed. How far core_clk's insertion moves between two placements
  that differ only slightly was not measured, so differences under about 0.1 ns may be noise.
- The split of clock power and buffers by clock was made with a script that is not in the
  repository. Its sum for r38 (15.45 mW) is 0.26 mW below the sign-off's clock power.
- No picture of the trees was made. The reading above rests on pin-by-pin traces of the latest
  registers.
