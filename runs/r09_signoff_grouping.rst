r09: sign-off after grouping by sample time
===========================================

This run took the RTL with the vectors grouped by sample time, the reset flags between the ADC and
core domains starting at "other side in reset", and the bench with the crosstalk on each channel's
own timing. It was the first run in which every bench run passed, on RTL, on both netlists from
three random starts and from all ones, so coverage and mutants could run.

Before it, run r07 failed bench (lane skew: DESKEW 0x1683, cross taps at 3 and -1 instead of about
-26), and with it coverage and mutants, and gatesim from every start. Two causes lay in the design:
vectors formed in arrival order left some lanes a vector away from their interferers, and a side
released from reset first wrote into a FIFO whose other side was still in reset (STICKY 0x00f with
seeds 4, 6 and 9). One lay in the bench: its channel coupled every source at the victim's phase.

=========================  =============  ============
Figure                     r07            r09
=========================  =============  ============
bench runs passing         11 of 12       12 of 12
gate-level runs passing    0 of 24        24 of 24
coverage (lines)           not run        passes
mutants, all modules       not run        24 of 30
mutants, control logic     not run        17 of 20
setup slack, slow          +0.398 ns      +0.339 ns
synthesized cells          56,238         58,090
=========================  =============  ============

The mutant bar of 26 of 30 was missed. Survivors: a bit of the backlog count in symbol_align, the
hold condition of timing recovery, the last cycle of copy-busy in the LMS engine, a clock gate's
test enable stuck at 1 (power only), the training unit's load order (not visible at the ports) and
the negative saturation of the frequency integrator (no limit stated in the specification).
