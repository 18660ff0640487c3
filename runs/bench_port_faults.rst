Bench checks for six port faults of release 4.0
===============================================

Six functional faults of release 4.0 (commit 03a0a6b) show at the block's ports: applies that do
not switch at the frame boundary, missing training references in the frame of an apply, frame sync
that outlives every lock, a sync search ended early by a lock that falls in its window, a refused
first access after a cfg reset, and an apply that a cfg reset starts by itself. The top-level
testbench had no check that fails on any of them. We added one test for each, written from the
"Kenora-RX interface" and the "Kenora-RX specification", and folded them into two existing runs.
No run was added and no plusarg of ``design.json`` changed.

========================  ==================================================================
Run                       New tasks, in order, after the run's existing checks
========================  ==================================================================
``+test=skew +seed=9``    ``check_apply_boundary``, ``check_search_lock_fall``,
                          ``check_disable_boundary``
``+test=resets``          ``check_first_access_after_cfg_reset``, ``check_sync_follows_lock``,
                          ``check_cfg_reset_apply_needed``
========================  ==================================================================

The tasks sit together in their own part of ``tb/kenora_rx_tb.sv``, ahead of the final
``initial`` block. The reference channel got one addition, kept apart from the rest: the preamble
indices marked in ``flip_index`` are sent inverted on lane ``flip_lane`` for source indices in
``[flip_from, flip_to)``. The optional plusarg ``+lock_fall_trials=N`` (14 by default) sets the
number of placed lock falls in the skew run. It is not used in ``design.json``, and with
``+lock_fall_trials=0`` the disable check can be seen failing on its own.

Tests
-----

Each test prints a ``remember`` line in the run's summary that states what it checks and what it
found. The seeds are those of the runs, so every run repeats exactly.

===========================  ===============================================================  ==================================================================
Test                         Drives                                                           Checks
===========================  ===============================================================  ==================================================================
Apply boundary (skew)        Lanes in sync with delays 2, 0, 2, 2, frame 512 with a preamble  Capture entry e holds frame position e: its slicer input decides
                             of 64, adaptation off. APPLY is written in the middle of a       the transmitted symbol p + delay(c) of every lane, for entries 0 to
                             transmitter frame, so the apply takes effect at the next         47. With training on in both sets (CONTROL = enable, train,
                             boundary. In that frame lane 1 (delay 0) sends preamble          capture, capture_once), every captured error for an index below
                             indices 0, 2, ..., 30, 33 and 37 inverted. These 18 errors are   FRAME.preamble matches preamble vector p + delay(c) as reference,
                             fewer than the 32 in 256 symbols that a locked lane may have.    within one step. The positions are taken from the decisions, so a
                                                                                              misplaced capture does not hide a missing reference.
Capture stop (skew)          A running capture started by one apply and stopped by the next,  CAPTURE_STATUS next entry is 0 after exactly 512 entries, and done
                             one frame of 512 later.                                          is 0.
Training off (skew)          From CONTROL = enable, train to enable, capture, capture_once    Entries 0 to 15 hold positions 0 to 15. Every error on an inverted
                             in a frame in which lane 1 sends preamble indices 0 to 3         symbol, and all but one of the others, match the slicer input
                             inverted.                                                        against its own decision, so position 0 was not decided with the
                                                                                              old set.
Sync search with a lock      Frame 163 with a preamble of 40, CONTROL = enable. Lane 2        Two preambles after each fall, DESKEW has frame sync and the
fall (skew)                  inverts preamble index 5 in every frame, so while it is locked   other lanes' delays from their skews (0x1402 outside lane 2), and
                             every search fails. Its lock is taken away by writing its        the other lanes' output has not moved by a vector when they are
                             inner level word to LOCK.floor (outer raised to keep the         aligned again. The bench counts the fall position at the port
                             thresholds), at positions that step from 27 to 40 of the         and places the next fall from the latency of clean trials. A frame
                             frame, 14 times, and given back.                                 of 32.6 cfg_clk cycles lets the write reach every position.
Disable boundary (skew)      All lanes in sync and checked, CONTROL = 0 applied.              The last vector out carries frame position 162 of 163, and no
                                                                                              vector follows.
First access after cfg       Core running, every lane locked, port idle. cfg_rst_n low for    The read is answered with cfg_err = 0 and the stored word, or
reset (resets)               640 ns from a random phase, then one read raised on the first    STATUS[6:0] as read before the reset (0x3f). The answer's timing
                             to fourth falling cfg_clk edge after the pin rises: a            is judged by the bench's host process as before.
                             coefficient word or STATUS, eight resets in all.
Sync with the locks          From lock and sync: adc_clk stopped for 2 us, adc_rst_n low for  STATUS[4:0] and DESKEW[12] read 0 in each case. Lock and frame
(resets)                     640 ns (read 300 ns into it and right after it), and CONTROL =   sync must return after the stopped clock and the adc reset.
                             0 applied.
cfg reset with an apply      A shadow write without APPLY, a core reset (STATUS 0x200020),    Forty STATUS reads back to back never show a profile copy or an
needed (resets)              a live coefficient word written by the host, then cfg_rst_n low  apply pending, the live word still reads the host's value, and no
                             for 640 ns.                                                      vector or lock comes in 3 us.
===========================  ===============================================================  ==================================================================

Runs
----

The bench ran in sign-off on the present RTL (03a0a6b with these bench changes)::

    signoff run signoff/kenora_rx.toml --only design,bench --out /var/cache/kenora_rx/tbproto-bench

    PASS  design       14 of 14 items passed, 1 s
    FAIL  bench        16 of 18 items passed, 40 s
            fail run/test=skew,seed=9,verilator+rand+reset+2,verilator+seed+92: BENCH FAIL
            fail run/test=resets,verilator+rand+reset+2,verilator+seed+7: BENCH FAIL

The other ten runs pass, and their logs are the same as before the change, line for line apart
from the wall and CPU times. In both changed runs every check that existed before passes and the
summary lines up to the new tasks are unchanged. The failing lines of the skew run::

    ERROR at 329374.3 ns: apply with training: capture entry 0 holds frame position 2, 133 of 192 lane decisions in entries 0 to 47 are not those of frame positions 0 to 47
    ERROR at 329374.3 ns: apply with training: 8 captured errors do not use preamble vector p + delay as reference, 8 of them on the 17 inverted symbols of lane 1
    ERROR at 341054.3 ns: capture stopped by an apply 512 vectors after the apply that started it: CAPTURE_STATUS 0x1ff, expected next entry 0
    ERROR at 359654.3 ns: apply without training: capture entry 0 holds frame position 2, 40 of 64 lane decisions in entries 0 to 15 are not those of frame positions 0 to 15
    ERROR at 359654.3 ns: apply that clears CONTROL.train: 1 of 2 inverted symbols of lane 1 and 0 other entries were not decided against their decision (entry 0 lane 1: error -8)
    ERROR at 425894.3 ns: lock of lane 2 fell at frame position 32 in a failing search: DESKEW 0x160b two preambles later, expected 0x1402 for lanes 1011
    ERROR at 426614.3 ns: lock of lane 2 fell at frame position 32 in a failing search: the output of lanes 1011 moved by 1 vectors
    ERROR at 433734.3 ns: lock of lane 2 fell at frame position 33 in a failing search: DESKEW 0x1814 two preambles later, expected 0x1402 for lanes 1011
    ERROR at 434454.3 ns: lock of lane 2 fell at frame position 33 in a failing search: the output of lanes 1011 moved by 1 vectors
    ERROR at 440254.3 ns: lock of lane 2 fell at frame position 32 in a failing search: DESKEW 0x1814 two preambles later, expected 0x1402 for lanes 1011
    ERROR at 448054.3 ns: lock of lane 2 fell at frame position 34 in a failing search: DESKEW 0x1c26 two preambles later, expected 0x1402 for lanes 1011
    ERROR at 448774.3 ns: lock of lane 2 fell at frame position 34 in a failing search: the output of lanes 1011 moved by 2 vectors
    ERROR at 454614.3 ns: lock of lane 2 fell at frame position 32 in a failing search: DESKEW 0x1c26 two preambles later, expected 0x1402 for lanes 1011
    ERROR at 463134.3 ns: lock of lane 2 fell at frame position 34 in a failing search: the output of lanes 1011 moved by -4 vectors
    ERROR at 485654.3 ns: apply of CONTROL = 0: the last vector out carries frame position 6 of lane 0, expected 162
      (the same for lanes 1 to 3; the log has 18 error lines)

With the capture read at the position that its decisions show (entry 0 holds position 2, and all
192 decisions agree with that), 8 of the 17 inverted symbols of lane 1 in entries 0 to 47 have an
error that no reference gives, for example position 2 with slicer input -70 and error -1 where
the preamble symbol +3 gives -8. After the apply that clears training, entry 0 of lane 1 still
has that training error, -8. In the lock-fall sweep the falls landed at positions 29 29 28 30
30 32 32 33 32 34 32 34 38 40. The first six and the last two gave 0x1402 and an unmoved output.
The seventh, at 32, gave delays raised by 1 (0x160b) and moved the other lanes' output back by one
vector. Once the output has moved, the positions are counted in the moved frame, and the trials
that follow repeat the fault (0x1814 and 0x1c26, raised by 2 and 4) or show the output moving
back to its place when a later sync has the right delays (the -4 line). Every lane was in sync
with 0x1482 again before the disable check, whose last vector carried position 6. A run with
``+lock_fall_trials=0`` keeps the frame counter of a clean sync and ends the output at
position 5, so the disable check fails on its own fault. The failing lines of the resets run::

    ERROR at 538054.3 ns: read of 0x6e6 raised 0 cfg_clk cycles after cfg_rst_n rose: cfg_ack 1, cfg_err 1, data 0x00000000, expected 0x00c35a96
    ERROR at 538854.3 ns: read of 0x011 raised 1 cfg_clk cycles after cfg_rst_n rose: cfg_ack 1, cfg_err 0, data 0x00000000, expected 0x0000003f
    ERROR at 539774.3 ns: read of 0x6e6 raised 1 cfg_clk cycles after cfg_rst_n rose: cfg_ack 1, cfg_err 1, data 0x00000000, expected 0x00c35a96
    ERROR at 540574.3 ns: read of 0x011 raised 2 cfg_clk cycles after cfg_rst_n rose: cfg_ack 1, cfg_err 0, data 0x00000000, expected 0x0000003f
    ERROR at 542614.3 ns: read of 0x011 raised 3 cfg_clk cycles after cfg_rst_n rose: cfg_ack 1, cfg_err 0, data 0x0000001f, expected 0x0000003f
    ERROR at 544814.3 ns: read of 0x011 raised 3 cfg_clk cycles after cfg_rst_n rose: cfg_ack 1, cfg_err 0, data 0x0000001f, expected 0x0000003f
    ERROR at 547494.3 ns: ADC clock stopped for 2 us: STATUS 0x00000030, DESKEW 0x1000, expected frame sync to fall with every lock
    ERROR at 556814.3 ns: inside an adc reset: STATUS 0x00000030, DESKEW 0x1000, expected frame sync to fall with every lock
    ERROR at 557374.3 ns: right after an adc reset: STATUS 0x00000030, DESKEW 0x1000, expected frame sync to fall with every lock
    ERROR at 568014.3 ns: CONTROL = 0 applied: STATUS 0x00000030, DESKEW 0x1000, expected frame sync to fall with every lock
    ERROR at 576155.3 ns: cfg reset with an apply needed: STATUS bits seen set 0x001e0060, an apply or a profile copy without APPLY
    ERROR at 576614.3 ns: cfg reset with an apply needed: live word 5 of lane 1 reads 0x0007d371 after the host wrote 0x00123a5c

The coefficient reads raised two and three cycles after the rise returned the word, as the fault
has it. The edge counts in the lines are the rising cfg_clk edges between the pin's rise and the
request, so two trials of the same falling edge can show different counts.

Cost
----

The simulated times are exact. The CPU times come from sign-off's build on a machine with a load
of 6 to 15, and vary by about a third from run to run.

==========================  ============  ============  ==================  ==================
Run                         Before (us)   After (us)    CPU before (s)      CPU after (s)
==========================  ============  ============  ==================  ==================
skew                        269           486           1.56                2.80 to 4.21
resets                      537           580           3.24                3.50 to 4.85
Errors in the two runs      0             18 + 12
==========================  ============  ============  ==================  ==================

At sign-off's rate of 150 to 170 us of simulation per second the 260 us added take 1.5 to 1.7 s
on the present RTL. The other ten runs simulate exactly as before.

The build grew more than the runs. The simulator's compiler inlines the whole test program into
one coroutine, which went from 84,000 to 100,000 lines of C++ (11.9 MB to 13.1 MB of C++ in
all). Run back to back on the same machine, sign-off's bench stage took 30 s before and 38 s after,
of which the build took 23 s and 30 s. A first version with loops of constant bounds over the
capture entries, shifts and resets was unrolled to 20.2 MB, and those bounds are now variables.

Not checked
-----------

None of the new tests has been seen to pass, because no mended RTL exists yet. What shows that
they check the rule and not an artefact of the bench: the decisions in the capture agree with the
transmitted symbols at the position found (0 of 192 off), 184 of the 192 captured errors match
their references, and eight of the fourteen lock falls (before the first match and after the
window) gave the expected delays and an unmoved output.

The lock-fall test covers the first input of that fault alone, a lane that never matches and
loses lock inside the window. A fall in the search that follows two missed preambles of a lane,
and an adc reset that clears every lock inside a window (a sync with no lane), are not driven. The
second is partly covered by the sync-with-the-locks test, which reads frame sync during and after
an adc reset, but not at a reset placed in a search window. The sweep reached positions 28 to 34,
38 and 40 of the frame on this seed, and not 35 to 37 or 39.

In the bench's runs every capture started at position 2. Outside them we ran ``+test=skew
+seed=4`` and ``+test=resets +seed=2`` at a core period of 6.25 ns by hand. The same checks failed
there, the first capture of seed 4 started at position 1, and no check that existed before
failed. The apply of
CONTROL = 0 that stops the output is checked only at a frame of 163. The wrapped bit of
CAPTURE_STATUS after exactly 512 entries is not judged, because the interface does not say
whether it is set then.

The sync test does not check the order of events after the lanes lock again (the fault showed
STATUS 0x3f, 0x2f and 0x3f), because a lane that locks after the sync and misses its first
preamble drops the sync by the rules too. After CONTROL = 0 and a new apply with CONTROL = enable,
adapt, train, the test does not wait for lock. On the present RTL the lanes did not lock within
30,000 symbols there, which we take to be the stale sync training against wrong references, but
we did not check that cause.

The first-access test reads only. A write as the first access, and the answer's timing beyond what
the host process already checks, are not covered. After a cfg reset with an apply needed,
STATUS.apply needed is not judged. The interface counts the reset values as a set with no write
since the last APPLY request, but does not say whether the bit then falls.
