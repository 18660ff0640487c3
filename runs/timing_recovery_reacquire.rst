Timing recovery: reacquisition after a false lock or a slip
===========================================================

Two faults of release 4.0 (commit 03a0a6b) could keep lanes unlocked for good on legal input. Both
sat in the timing recovery loop. Both are mended in the model (``model/receiver.py``) first and
then in the RTL (``rtl/timing_recovery.sv``), which stays bit-exact with it.

Cause
-----

The frequency integrator saturated at -2^23 and 2^23 - 1, about 62,500 ppm, while the receiver
only has to track 1,000 ppm. When a loop slipped with no lane locked (adc_clk stopped for a few
microseconds, an idle fill of +3/-3, LOOP = 0x00 for a while), the mean of the detector's error
drove the integrator to the rail. From there the proportional path could not pull the loop in,
and nothing returned the integrator of a lane that stayed unlocked.

A lane that is not locked beside a locked lane takes that lane's integrator, so only its phase is
free. The decision-directed Mueller-Muller detector has a stable point about 0.4 symbol from the
eye centre, where enough decisions are wrong that the mean error is zero, and nothing moved a lane
out of it. On a clean channel with 0.3 LSB of noise a lane could stay there for good. On the
reference channel lanes wandered near it for thousands of symbols, which gave the late locks of
the pre-cursor extra runs (up to 28,695 symbols, and two runs not locked in 30,000).

Fix
---

The integrator now has 19 bits and saturates at -2^18 and 2^18 - 1 (1,953 ppm). Its sum is taken
in 21 bits, because a step of 2^19 or more saturates it whatever the integrator holds.

Each unit has a retry timer that counts its lane-valid symbols while its channel is not locked,
and restarts when the channel locks and when the first channel locks. After 8,192 symbols beside
a locked channel, or 16,384 with none, the unit takes one sample off the NCO correction for one
step, which moves its instant half a symbol later. With no locked channel it also restarts its
integrator from zero. The correction register has two more bits for this, and the loop keeps
its latency.

We chose the periods with the model. The clean-channel case needs the 40-vector preamble in
frames of 115 and the lane skews of the fault (2, 1, 3 and 3 symbols): without them the model
locked every lane, so the repeated pattern is part of what holds a lane at the false point.

==============================================  =============  ==============  ================
Model, 24 runs each                             Release 4.0    Timer from      As built (8,192
                                                               reset, 8,192    after the first
                                                               in both cases   lock, 16,384)
==============================================  =============  ==============  ================
Clean channel, phases 0.4 0.4 0.3 0.3, runs     4 (in 60,000)  0 (in 30,000)   0 (in 30,000)
with a lane not locked
Same, worst lock of the runs that locked        44,288         8,704           17,920
Pre-cursor 0.15 at 100 ppm, worst lock          17,663         20,479          16,895
Reference channel, 0, +1000, -1000 ppm, worst   11,775,        11,519,         9,215, 11,263,
lock                                            15,359, 7,679  11,007, 6,399   6,399
==============================================  =============  ==============  ================

The timer from reset locked the clean-channel case sooner (with 4,096 symbols it gave 8,192 at
worst) but moved pre-cursor lanes that were still acquiring, and the last lane of one run then
locked at 20,479. The model's first lock comes at most 11,775 symbols after reset, below the 16,384 of
a retry with no lock.

Evidence
--------

The unit case timing_recovery_retry (30,000 cycles: both limits at LOOP.integral 0, a retry with
no peer, restarts at a lock and at a peer's lock, a retry beside a peer) passes on the new RTL. On
the release 4.0 RTL it fails in 29,800 of 30,000 cycles. With the jump or the integrator restart
taken out of the new RTL it fails from its first retry (from cycle 16,559 with 13,184 cycles
differing, and from cycle 16,553 with 13,204). The four older cases were regenerated and pass.

Scratch copies of the top-level testbench and the reference channel (not committed) ran the
faults' scenarios at 140 MHz on both RTL versions. Relock counts from the end of the disturbance
to a lock of every lane that then holds for 8,192 symbols.

=======================================================  ==================  ==================
Scenario                                                 Release 4.0         This change
=======================================================  ==================  ==================
Clean channel, 0.3 LSB, phases 0.4 0.4 0.3 0.3, enable   12 of 24 fail (9    0 of 24 fail,
only, lanes locked within 20,000 symbols                 never locked in     worst 11,284
                                                         30,000)
Pre-cursor at 109 ppm, adc_clk stopped 1 to 10 us,       4 of 120 fail       0 of 120 fail,
relock within 104,000 symbols                                                worst 4,111
Same channel, new offset within +-1,000 ppm and new      1 of 40 fail        0 of 40 fail,
phases, relock within 104,000 symbols                                        worst 2,629
LOOP = 0x00 for 2,000 to 50,000 symbols, then 0xC4,      6 of 24 fail        0 of 24 fail,
relock within 60,000 symbols                                                 worst 2,652
Clean channel at +1,000 ppm, idle fill of 250,000        11 of 12 fail       0 of 12 fail,
symbols, relock within 60,000 symbols                                        worst 40,300
Same at -1,000 ppm                                       12 of 12 fail       1 of 12 fail (it
                                                                             relocks at 57,040)
=======================================================  ==================  ==================

After an ADC stop that fails, the release 4.0 lanes end at FREQUENCY 8,375,807 to 8,388,607, and
after the idle fill at 8,358,927 to 8,378,127. With the fix they end the fill at 240,000 to
262,143, lock on and off at that frequency for a while, and relock after 10,387 to 57,040
symbols, which is slower than the other cases. The same 24 runs with the integrator restart taken
out relock after 10,387 to 47,554 symbols, so in them the limit does the work and the restart
neither helps nor hurts. We keep the restart because it bounds the time for which an integrator
can sit away from the truth while no lane is locked, which the limit alone does not, but no run
here shows a case that needs it.

One of the 120 ADC-stop runs of the new RTL did not lock lane 1 within 30,000 symbols of the first
enable (seed 73, lock at 33,551). Its sampling phase tracked the other lanes from symbol 11,000
on, so its lock waited on something other than timing (the equalizer adapting on wrong decisions,
which the notes of the extra runs describe). Release 4.0 had one late first lock in these runs as
well (21,528 symbols).

``make extra-runs``, pre-cursor runs, symbols from enable to the last lock. Release 4.0 figures
are the list's own notes at 140 MHz, and 160 MHz uses ``EXTRA_RUNS_DESIGN=design_160.json``:

==========  ================  ==========  ==========
Seed        Release 4.0       140 MHz     160 MHz
==========  ================  ==========  ==========
667         passes            10,770      9,231
721         passes            11,539      10,511
18          not in 30,000     10,515      8,462
45          22,056            10,002      8,982
167         20,017            19,231      10,771
247         25,391            11,800      9,741
672         23,071            10,771      11,536
694         23,313            12,059      9,494
736         21,013            12,302      11,280
783         22,295            9,752       10,003
839         not in 30,000     10,260      8,725
921         28,695            12,818      8,978
977         24,603            13,074      7,952
==========  ================  ==========  ==========

Every lane of these runs locks within 20,000 symbols at both grades, seed 167 at 140 MHz with 769
symbols to spare. The resets run of seed 148 (22,325 symbols on release 4.0) locks after 6,420
(6,673 at 160 MHz). Release 4.0 was not run at 160 MHz here. The pre-cursor runs still end in
BENCH FAIL, on the testbench's check of the integrator rails alone (see below).

Lock times that the top-level testbench prints (140 MHz):

=======================================================  ===========  ===========
Step                                                     Release 4.0  This change
=======================================================  ===========  ===========
dark lane 3 (lanes 0111)                                 6,432        5,654
host, profile 3 (lanes 1111)                             6,163        8,726
host, profile 5 (lanes 1111)                             4,559        6,344
host, reload of profile 5 (lanes 1111)                   4,325        4,326
host, after the reloads (lanes 1111)                     4,518        7,608
lock hysteresis, after (lanes 1111)                      1,009        747
lock rule, every lane (vectors)                          743          752
level rule, before (lanes 1111)                          0            0
level rule, outer level restored (lanes 0001)            526          532
level rule, inner level restored (lanes 0001)            157          158
offset -1000 ppm (lanes 1111)                            6,946        7,196
offset 1000 ppm (lanes 1111)                             8,729        7,193
overflow (lanes 1111)                                    5,400        5,912
pre-cursor 0.15 (lanes 1111)                             9,491        9,491
resets, first lock (lanes 1111)                          5,139        5,139
after adc reset (lanes 1111)                             1,300        1,300
apply with the ADC stopped (lanes 1111)                  784          784
apply with the ADC in reset (lanes 1111)                 788          788
after core reset, with the automatic apply (lanes 1111)  5,930        5,930
after core reset, with the host's apply (lanes 1111)     5,395        5,395
after core reset, with an apply pending (lanes 1111)     7,705        7,705
after all resets (lanes 1111)                            5,139        5,139
skew (lanes 1111)                                        5,907        5,907
workload (lanes 1111)                                    7,189        7,189
=======================================================  ===========  ===========

The two host steps that lock later (profile 3, after the reloads) stay within 20,000 symbols.

Synthesis (``make synth THREADS=2``) gave 52,678 cells and 1,340,122.5 um2 before and 52,623 cells
and 1,342,252.8 um2 after, 2,130 um2 more for the four units, with 47 more registers. A first
version with a 32-bit integrator sum gave 4,958 um2 more, which the 21-bit sum brought down. A
static timing check of the synthesized netlist at 6.25 ns with ideal clocks gives the loop's
registers 1.71 ns (integrator), 1.33 ns (correction) and 1.28 ns (position) of slack, against
1.20 ns for the unit's Farrow stage, and the timer and jump registers more than 3 ns.

Retry held in a good window
---------------------------

A retry could fall due at the window end at which its lane locks, and move the lane just as it
locked on windows measured at the old instant. Timing recovery now skips a retry while the lane's
last lock window was good (the slicer's good-window flag), in the RTL and the model alike. The
model's table (``python3 model/sweep.py --processes 2``) is unchanged by it:

.. code-block:: text

   case        runs  worst lock  median  losses errors(runs)  cross off  spread       words
   0             24        9215    6143       0        0 (0)          5   0.154   -50 to 38
   +1000         24       11263    7807       0        3 (3)          9   0.164   -52 to 41
   -1000         24        6399    5375       0        0 (0)         17   0.172   -51 to 40
   precursor     24       16895   10239       0       23 (9)          -   0.273   -69 to 57

The latest first lock of these runs is still 11,775 symbols (pre-cursor). No test forces a retry
and a lock into the same window end, so the hold is checked only by runs that pass with it.

The hold was later changed to a wait. A retry that falls due in a good window now fires at the
first symbol at which the flag is clear, the flag counts only with the levels in view, and the
timer also restarts when the peer flag falls (the specification's "Timing recovery", and "Review
of the retry hold" in the design review). The model table above was measured with the skipping
hold and was not run again with the wait.

What failed or went unchecked
-----------------------------

The top-level testbench's pre-cursor run (``+test=precursor +ppm=100``) fails, so 11 of the 12
bench runs pass. Its last check sets LOOP.integral to 0 and expects every lane to lose lock
within 2,000 vectors and every FREQUENCY to reach 2^23 - 1 and then -2^23. The rails are now
2^18 - 1 and -2^18, and with the narrower swing the lanes keep their lock. The check follows the
old range, and the testbench was not changed here.

The faults' scenarios ran only in scratch testbenches, at 140 MHz, over the seeds above, and the
clean-channel case also at 160 MHz (0 of 24 fail, worst 10,512, against 12 of 24 on release
4.0). The idle fill ran at +-1,000 ppm only. Timing was
checked on the synthesized netlist alone, without a layout, and the 160 MHz layout was not
rebuilt. Lock times near 20,000 symbols remain possible when a peer locks late and a lane needs
its retry (seed 167 at 19,231).
