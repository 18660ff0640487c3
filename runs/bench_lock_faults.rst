Bench checks for lock after a disturbance
=========================================

Three faults were seen at the ports of release 4.0 (commit 03a0a6b). A lane that is unlocked
beside locked lanes can sit at a false timing lock and never lock. After a wrong LOOP setting
(or an ADC stop, an idle fill or a new transmitter offset) the frequency integrators run to
their limits and no lane locks again. A lane without signal comes to count as locked under
adaptation. The top-level testbench passed on release 4.0, because none of its runs drove these
cases. We added one check for each to an existing run, so the bench still has twelve runs. Each
check is written from the rule that it tests, and each fails on release 4.0.

Checks
------

============  ============================================  ==============================================
Run           Drives                                        Checks
============  ============================================  ==============================================
skew          A channel without ISI or crosstalk (post-     Every lane locks within 20,000 symbols of the
              cursors and coupling at 0), 0.3 LSB noise,    apply, frame sync comes with DESKEW delays 1,
              0 ppm, phases 0.40 0.40 0.30 0.30 symbol,     2, 0 and 0, and every lane's decisions match
              skews 2 1 3 3 symbols, frame of 115 vectors   the sent symbols, aligned across the lanes
              with a 40-vector preamble, CONTROL = enable,
              recommended settings, from power-on, before
              the run's own steps
precursor     After the integrator rail check, LOOP = 0x00  Every lane locks within 20,000 symbols of the
              for 2,000 symbols, then 0xC4 with             apply, frame sync comes and the decisions
              PROFILE.reload, on the pre-cursor channel at  match the sent symbols
              100 ppm
dark          Every lane dark (1 LSB rms noise), CONTROL =  No ``dec_lock`` bit is high on any core cycle
              enable and adapt, profiles reloaded, frame    for 25,000 symbols after the apply
              of 1,024 vectors
============  ============================================  ==============================================

The rules are those of the specification and the interface. In the specification, an unlocked
channel's proportional path still acts, so it pulls in to phase ("Timing recovery"), every channel
locks within 20,000 symbols ("Reference channel"), and a dark channel never counts as locked ("Lock
detection"). In the interface, lock is acquired again once the words return ("Frames and
configuration"), and ``dec_lock`` means that the channel is locked and its decisions are valid
("Ports").

The clean case runs first in the skew run, and the run's own channel settings return afterwards
with the receiver disabled. The all-dark case follows a disable at the end of the dark run. In both
the channel's random stream is reseeded from a plusarg (``+acquisition_seed`` and ``+dark_seed``,
defaults 7 and 3), so that other cases can be tried by hand. The run list and its plusargs are
unchanged. The reference channel has its two direct post-cursors as settings now (``postcursor``,
0.35 and 0.10 from ``start``), which the clean case sets to 0.

Run on release 4.0
------------------

``signoff run signoff/kenora_rx.toml --only design,bench`` on the RTL of 03a0a6b with this bench
passes 9 of the 12 runs, and each of the other three fails on its new check alone::

    FAIL  bench        15 of 18 items passed, 28 s
    fail run/test=skew,seed=9,...: ERROR at 270575.0 ns: clean channel: lanes 1111 not locked 30000 symbols after enable (dec_lock 0111)
      clean channel: first lock of each lane after 787 22294 1044 never symbols

    fail run/test=precursor,ppm=100: ERROR at 516576.4 ns: pre-cursor 0.15, LOOP restored: lanes 1111 not locked 30000 symbols after enable (dec_lock 0000)
      pre-cursor 0.15, LOOP restored: FREQUENCY 6750207 -8388608 8388607 -8388608 before LOOP returns to 0xc4
      pre-cursor 0.15, LOOP restored: first lock of each lane after never never never never symbols
      pre-cursor 0.15, LOOP restored: FREQUENCY 8385135 8388607 8377759 8381999 at the end

    fail run/test=dark,ppm=1000: ERROR at 356181.4 ns: every lane dark: lanes 0100 locked on 17275 core cycles, first 8210 symbols after the apply
      every lane dark: lane 2 DFE and level words 0 0 -37 0 -42 78 288

In the clean case lane 1 locks only after 22,294 symbols and lane 3 stays unlocked beside three
locked lanes. In the LOOP case every integrator ends within 11,000 of 2^23 - 1 and no lane locks.
In the all-dark case lane 2 locks with its own DFE tap at -37, its offset at -42 and its inner level
at 78, above LOCK.floor (64) and above a quarter of its outer level (288).

=============  ====================  ====================  ===========================
Run            Simulated, before     Simulated, after      Result on 03a0a6b, after
=============  ====================  ====================  ===========================
skew           269 us                535 us                BENCH FAIL, new check only
precursor      250 us                518 us                BENCH FAIL, new check only
dark           153 us                371 us                BENCH FAIL, new check only
all twelve     29 s, all pass        28 s and 32 s         9 pass, 3 fail
=============  ====================  ====================  ===========================

The last row is the wall time of the sign-off's bench step, which varies with the load of the
shared machine (two runs of the final bench, and 37 s for an earlier version of these checks in a
busier hour). A failing lock check waits 30,000 symbols, so the simulated times above are the
worst case. Once the lanes lock in time, the skew and precursor additions take their lock time
plus frame sync, and the dark addition keeps its fixed 25,000 symbols (200 us).

How the cases were chosen
-------------------------

Each case was picked from scratch runs of the present RTL, outside the repository.

* Clean channel: from power-on in the skew run, 8 of 16 acquisition seeds fail, 7 of them with a
  lane that never locks within 30,000 symbols, and the run's older checks pass with every seed.
  The same case at the end of the run fails far less often: 3 of 16 seeds after a core reset and 1
  of 40 after a disable and an enable.
* LOOP: holds of 2,000, 4,000, 8,000, 16,000, 32,000 and 50,000 symbols at 0x00 all fail (four with
  no lock, two with lock at 22,951 and 25,139 symbols). With an ADC stop of 1 to 10 us at seven
  points placed before it, 27 of 35 variants of the run's history fail, so the case depends on the
  run's earlier steps.
* All dark: dark seeds 1 to 12 all lock a lane, first at 8,210 to 62,739 symbols after the apply,
  and 10 of the 12 do so within the 25,000-symbol window.

Where the present RTL does lock in time, the whole run passes: 8 clean-channel seeds, 8 histories of
the LOOP case and the 2 dark seeds without an early lock each gave BENCH PASS. So the checks that
follow a lock (frame sync, the DESKEW delays, decisions that match the sent symbols) hold on a
receiver that locks. These passing runs also give the cost once the RTL locks in time: the skew run
grows by 45 to 95 us, the dark run by 218 us and the precursor run by about 150 to 200 us (its
passing histories locked after 11,789 to 19,939 symbols), about 3 s in all at the bench's speed.

What is not checked
-------------------

The three cases are narrow. Every run is deterministic, but a change to the earlier steps of the
skew or precursor run moves the state that the case starts from, and the present RTL may then pass
it. The older skew checks now start after a disable instead of from power-on, and the skew run's
lane report counts the lock drop of that disable. The all-dark check covers 25,000 symbols, not
the whole time. A dark lane beside lit lanes is still watched only over the dark run's 6,000 ADC
words, with no check that frame sync holds over 150,000 symbols.

For the frequency integrators only the LOOP case is covered. An ADC stop of 1 to 10 us after the
pre-cursor run's tracking checks relocked in 526 to 3,087 symbols in all 35 trials. A new
transmitter offset and new phases at the end of the overflow run relocked within 6,389 symbols for
40 seeds. Neither case gave a failure to test against, so neither was added. The idle fill of
250,000 symbols would take 2 ms of simulation, far beyond the bench's time.

The precursor run's older integrator check expects FREQUENCY to reach 2^23 - 1 and -2^23 with
LOOP.integral at 0. That check will fail once the specification limits the integrators to a smaller
range, and it must then be changed to the new limits.
