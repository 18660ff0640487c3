r11: last whole sign-off run
============================

The layout of commit ba971ee (with the functional inputs timed under scan_clk) was run with the
bench of commit 2d73bdf, which added the check of a live write held during a profile copy. 28
checks passed and two failed::

    FAIL  gatesim      22 of 24 items passed
          fail synth/test=registers: fails from seed1, seed2, seed3: only 60 of 400 live writes met a profile copy
    FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught

The gate-level miss is in the bench. Its new check paces 400 trials to the frame boundaries and
asks that half of them meet a copy. On the RTL with a zero start about 300 do, but from random start
states the frame phase differs and only 60 did. No check found a wrong value. The check stays as a
listed miss, because making it independent of the frame phase needs another way of hitting the copy
window, which was not written.

The mutant check caught 25 of 30, one short of the bar. The survivors and why each is hard to reach
are listed in signoff/pending.

=====================  ===========  ===========
Figure                 r09          r11
=====================  ===========  ===========
setup slack, slow      +0.339 ns    +0.155 ns
hold slack, worst      +0.014 ns    +0.077 ns
mutants, all           24 of 30     25 of 30
gate-level runs        24 of 24     22 of 24
cell area              1,044,782    1,050,532
hold cells             129          211
IR drop                0.16%        0.21%
=====================  ===========  ===========

The project's own checks (make checks) passed on the same layout: floorplan rules, clock insertion
1.85 ns and skew 0.14 ns, every scheduled offset, hold cells at 0.23% of the cell area, the scan
shift through all eight chains and the four-state reset simulation with three seeds. Not run: the
kit's extra DRC rules and its density rules.
