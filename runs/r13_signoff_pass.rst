r13 and r14: first sign-off pass
================================

After r12 the RTL gained the rule that a core reset repeats only an apply that the host committed
(case 3 of the second reading), and the bench gained checks for two promises that no run reached
(a late unlocked lane is waited for, the frequency integrator saturates) and a copy-hold check that
no longer depends on the start state. The layout was rebuilt from the new RTL (flow at 8 threads,
snapshot build/snap9) and the sign-off command ran whole on it twice:

    r13 (a4f139e)  SIGNOFF FAIL kenora_rx (not signed off): 28 passed; failed: mutants, gatesim
    r14 (1d28783)  SIGNOFF PASS kenora_rx: 30 passed; not applicable: frozen, levels, faults, record

Every check passed in r13 as well. It failed only because the two rows of the pending list matched
nothing ("nothing fails under the pending row: remove the row"). Commit 1d28783 removed the list,
and r14 is the same layout and RTL with no pending row.

=====================  ===========  ===========
Figure                 r12          r14
=====================  ===========  ===========
setup slack, worst     +0.209 ns    +0.375 ns
hold slack, worst      +0.075 ns    +0.073 ns
synthesized cells      58,259       58,262
cell area (um2)        1,053,215    1,042,990
IR drop                0.09%        0.09%
power (workload)       98.2 mW      94.9 mW
mutants, all           25 of 30     27 of 30
mutants, control       17 of 20     17 of 20
gate-level runs        22 of 24     24 of 24
lines / branches       99.3 / 98.1  99.3 / 98.1
=====================  ===========  ===========

The worst setup path is now an ADC input at the fast corner (adc_data[61], +0.375 ns), and the worst
hold is in shift mode at the fast corner (+0.073 ns). The three mutants that survive are a clock
gate's test enable stuck at 1 (it only keeps the gate open), training's preamble load order (the
same sixteen words in another order) and timing recovery's hold condition with 'emit' stuck at 1
(the difference cannot be negative while emit is 0). None has a port-visible effect that a run
could show.

Not run here: the kit's extra DRC rules and its density rules, and metal fill.
