Training capture at 160 MHz: run offset at -1,000 ppm
=====================================================

At a core period of 6.25 ns the bench run ``+test=offset +ppm=-1000`` (seed 1) fails its training
capture check, and it passes at 7.142 ns. We traced it to the adaptive level words of lane 3, which
moved between the moment the bench read them and the third captured frame. The training reference
was right in every cycle, so the RTL is unchanged.

Report
------

The sign-off bench at 6.25 ns (``--only bench``) gave::

    289614.3 ns: offset training: capture entry 21 lane 3: slicer input -80, error -4
    307854.3 ns: offset training: capture entry 40 lane 3: slicer input -74, error -1
    309774.3 ns: offset training: capture entry 42 lane 3: slicer input -70, error 1
    ERROR at 314574.3 ns: offset training: 3 of 384 captured errors around preamble vector 32
    do not match their slicer input and decision

The check reads the offset, inner and outer level words of every lane once, then captures three
frames from their boundary and compares each captured error with the error that the slicer input
gives against those levels, within one step of the 4-bit error.

Trace
-----

We rebuilt the bench from the sign-off's own command lines with three probe modules bound into
training, dfe_slicer and lms_engine (kept in the build folder, not committed). The first compares,
in every cycle with a decision, the reference level that training hands to the slicer with the
slicer's own decision for each lane where the reference is used. The others print lane 3's level
words whenever they change, the slicer sum and error at each captured entry, and the host reads of
the level words.

The reference never differed from the decision: 0 of 7,788 used references at 6.25 ns and 0 of
8,006 at 7.142 ns. A second comparison against the unregistered decision index, which also flags a
reference for a lane without a symbol, found none either. With ``+seed=1`` to ``+seed=10`` at both
periods it stayed at 0, and of those 20 runs only seed 1 at 6.25 ns fails the capture check.

The levels tell the story. The bench read lane 3 at 193.8 us, and the slicer held the reference
levels below at the three captures (sums and levels in quarter LSB, as the slicer keeps them):

=============================  ======  =====  =======  ================
Lane 3                         Offset  Inner  Outer    Reference for -3
=============================  ======  =====  =======  ================
Read by the bench, 193.8 us    3       92     276      -273
Frame 1, 196.8 us              1       92     277      -276
Frame 2, 237.8 us              -1, -2  93-94  278      -279, -280
Frame 3, 278.8 us              -4      95     281-282  -285, -286
=============================  ======  =====  =======  ================

The three failing entries are all in frame 3, and all three decide -3:

=======  ==========  =========  ==============  ===================  ==========================
Entry    Slicer sum  Input (8)  Error (slicer)  Captured error (4)   Expected from the read
=======  ==========  =========  ==============  ===================  ==========================
21       -317        -80        -32             -4                   -7 or -6
40       -293        -74        -7              -1                   -4 or -3
42       -278        -70        +8              1                    -2 or -1
=======  ==========  =========  ==============  ===================  ==========================

Each captured error is exactly the slicer sum minus the live level (-285), so the error is right
for the slicer as it stood. The level had moved 12 quarter LSB from the value that the check uses,
which is more than its tolerance of one step (8 quarter LSB) can absorb with the input known only
to a whole LSB.

Why 6.25 ns and not 7.142 ns
----------------------------

A level word takes at most one step per round of 16 LMS slots, so its step rate follows the core
clock and not the symbol rate. A round is 12.5 vectors at 6.25 ns and 14.3 vectors at 7.142 ns,
so the level loops take 14% more steps per symbol at 160 MHz and their walk is wider. Over 100 to
300 us of seed 1 the offset word of lane 3 had a standard deviation of 1.41 (range -5 to +4) at
6.25 ns and 1.04 (-3 to +3) at 7.142 ns. Seed 1 at 6.25 ns is the one of our 20 runs in which the
walk carried the offset from +3 at the read to -4 at the third frame. The missing decisions at 78%
valid play no part in it, since training gave the right reference in every cycle.

The same step rate also shortens lock. The listed lock-time misses of ``make extra-runs`` lock
within 8,200 to 12,800 symbols at 6.25 ns.

Outcome
-------

No RTL change was made, because no wrong or stale reference exists to fix. The check in the
testbench compares three frames over about 90 us against levels that it reads once while
adaptation runs. Reading the levels again before each frame would make it follow the walk. That
change belongs to the testbench, which we do not edit, so the run still fails at 6.25 ns.

The training unit test now takes the share of cycles with a decision from ``+valid_percent``
(89 by default), so its reference checks can run at the 160 MHz cadence too. It passes at both,
and a copy of training.sv that looks up the next index in every cycle (a stale reference after a
cycle without a decision) fails it at both.

=====================================================  ============  ============  ============
Run                                                    89% valid     78% valid     Stale lookup
=====================================================  ============  ============  ============
References checked (streamed from the memory)          24,945        23,682        stopped
                                                       (13,736)      (13,133)
Syncs, joins                                           26, 17        26, 17
Other lanes with a reference after a join, missing     45 and 45, 0  39 and 45, 0
Result                                                 UNIT PASS     UNIT PASS     stopped at 50 errors
=====================================================  ============  ============  ============

================================================  ====================  ====================
Run                                               6.25 ns               7.142 ns
================================================  ====================  ====================
``--only lock,design,bench``                      16 of 18 bench runs   18 of 18 bench runs
Failing bench runs                                offset -1000 ppm,     none
                                                  sweep_core
``make extra-runs``, 15 runs                      15 passed             4 passed, 11 failed
================================================  ====================  ====================

The unit tests count cycles and do not depend on the period. ``tests/unit/run_control.sh`` passed
6 of 6. The lock check found nothing to compare in this checkout and reported itself not
applicable. sweep_core fails at 6.25 ns only, with ``write to 0x002: cfg_err 1, expected 0`` in the
register bridge, which is being fixed separately.
``make extra-runs`` builds at the period of design.json (7.142 ns). For 6.25 ns we ran the same
list with ``+period_ns=6.25`` added to each line, ahead of the script's own. The 11 failures at
7.142 ns are the listed lock-time misses, and they are unchanged, since the RTL is.
