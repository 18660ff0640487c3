r12: last whole sign-off run
============================

After r11 the RTL gained two rules from a second reading of the plan (an apply goes ahead once no
vector has been decided for 64 core cycles, and an ADC reset holds every lane's lock clear), the
bench gained their tests, and the scan stitch stopped ending a chain on a flop that takes another
domain's data (chain 7 had ended on the bridge's captured read data, which the floorplan check
refused). The run gave::

    SIGNOFF OPEN kenora_rx (not signed off): 28 passed; open: mutants, gatesim

=====================  ===========  ===========
Figure                 r11          r12
=====================  ===========  ===========
setup slack, slow      +0.155 ns    +0.209 ns
hold slack, worst      +0.077 ns    +0.075 ns
synthesized cells      58,090       58,259
cell area (um2)        1,050,532    1,053,215
core_clk insertion     1.85 ns      2.05 ns
hold cells             211          253
IR drop                0.21%        0.09%
mutants, all           25 of 30     25 of 30
gate-level runs        22 of 24     22 of 24
=====================  ===========  ===========

The two open items are the same as in r11 (runs/r11_final_signoff.rst). The project's own checks
passed on this layout, and each of their self-tests failed on its damaged input as planned
(make checks-selftest). The continuous-integration run (``.ci/run`` in a fresh clone with an empty
HOME) passed its six steps in 7 minutes before the last RTL change. Not run: the kit's extra DRC
rules and its density rules.
