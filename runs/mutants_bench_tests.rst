Top-level tests for the surviving mutants of release 4.0
========================================================

The mutants check of ``signoff/kenora_rx_160.toml`` (``--only design,bench,mutants -j 2``) draws
the same 30 mutants over all modules as release run r49, and on the release 4.0 testbench it caught
24 against the bar of 26. The six survivors are those of the run record "Surviving mutants of
release 4.0", with these places in ``mutants/mutants.csv``::

    25,all,survived,,rtl/lms_engine.sv:374: g_lms[2].u_lms_engine.u_held_gate.reset_active inverted
    27,all,survived,,"rtl/lms_engine.sv:395: g_lms[3].u_lms_engine.held[39] stuck at 0 in ..."
    29,all,survived,,"rtl/training.sv:206: u_training.load_word[3] inverted ..."
    32,all,survived,,"rtl/timing_recovery.sv:72: g_timing[1].u_timing_recovery.emit stuck at 1 in 'emit & difference[29]' ..."

The testbench was locked for the release and is open again, so we added top-level tests for 25, 27
and 32 from the specification and the interface description. Mutant 29 was left out, because the
preamble load is being reworked. Mutants 7 and 11 change no port after a reset (see that record)
and were not attempted.

Both new tests run at the end of the resets run. Its plusargs and the bench's list of runs are
unchanged. The tests leave the channel on its random data again but keep the receiver enabled with
adaptation off and capture set, so a step added after them must set up its own state.

Own DFE tap with its sign (mutant 27)
-------------------------------------

The specification ("DFE and slicer") subtracts every channel's term from the slicer input, and the
own term is used whether the lane is locked or not. A host write to the live area with adaptation
off loads the word as a write-back does ("LMS engine"), and the other words keep their values.

With a constant sample of 45 on every lane and profile 1 (main cursor 1.0, levels 96 and 288,
every other word 0), the FFE output is 180 quarter LSB, below the outer threshold of 192, so every
lane decides +1. An own tap of -16 adds 48 after a +3 and 16 after a +1, so the lane settles at +3,
and a tap of +16 holds it at +1. Each lane's own tap is written first and its three other DFE words
after it. No lane can lock (LOCK.floor 255), so only the own terms act. Over 64 vectors every lane
must decide the expected level in every vector.

On mutant 27 the later DFE writes reload lane 3's triple terms from its live own tap without the
sign bit (496 in place of -16), so the lane swings between +3 and -3::

    ERROR at 571589.8 ns: own DFE taps at -16: lane 3 decided code 00 on 32 of 64 vectors, expected 10 on every vector

Slicer words after a core reset (mutant 25)
-------------------------------------------

After a core reset the coefficient and held registers are zero until the first copy ("LMS
engine"), and the bridge's own apply after the reset copies every lane's profile (interface,
"Resets"). The committed set has CONTROL.enable, capture and capture_once, so that apply also
restarts the capture ring at entry 0, and the first entries are decided while the copy runs.

Before each core reset the host writes every lane's own DFE tap (20) and level words (offset 8,
inner 40, outer 48), values that neither zero words nor profile 1 give. With a constant sample of
24 the slicer input is then 0 (main cursor not yet copied) or 96, and the captured error must fit
that input under reference levels built from zero or profile words. Entries 0 to 5 of all four
lanes are checked after each of three resets.

On mutant 25 lane 2 keeps the old words through the reset, and the first entries show them. At
160 MHz every one of the three resets fails, and at 140 MHz the first two fail before the bench stops
printing (8 lines)::

    160 MHz
    ERROR at 598614.3 ns: core reset 0: capture entry 0 lane 2 has slicer input 15 and error 0, which zero or profile words do not give
    ERROR at 612014.3 ns: core reset 1: capture entry 0 lane 2 has slicer input 0 and error -6, which zero or profile words do not give
    ERROR at 625414.3 ns: core reset 2: capture entry 0 lane 2 has slicer input 0 and error -7, which zero or profile words do not give
      reset slicer words: 65 of 72 captured entries after 3 core resets fit zero or profile words

    140 MHz
    ERROR at 595494.3 ns: core reset 0: capture entry 1 lane 2 has slicer input 29 and error 7, which zero or profile words do not give
      reset slicer words: 54 of 72 captured entries after 3 core resets fit zero or profile words

These lines come from the sign-off's own mutated netlist (``mutants/mutated.v`` with
``+signoff_mutant=25`` or ``27``), built with the new testbench in a scratch folder and run with the
resets run's plusargs. The design passes the same run at both grades::

    own tap: own DFE taps of 0, -16 and +16 decide +1, +3 and +1 on every lane
    reset slicer words: 72 of 72 captured entries after 3 core resets fit zero or profile words
    BENCH PASS

Mutant 32, not caught
---------------------

On lane 1 the mutant keeps a word in the cycle in which CONTROL.enable falls, if the NCO stands at
an instant that asks for a second interpolant from the word. The lane pops the word one cycle later,
so its word count and instants are the same as the other lanes' again within a few cycles. The
change lasts only if the FIFO is full then: the lane drops one more ADC word than the others and its
instants move by a symbol until the next reset ("Timing recovery"). A test therefore needs a full
FIFO and a hold instant in the same cycle as the enable falls.

We tried a test in which every lane carries the same symbols (the channel's lanes made equal, with
no noise or crosstalk), the core runs at 9 ns so that the FIFOs stay full and every lane drops the
same words, and the receiver is disabled and enabled again 30 times. Afterwards every vector must
decide the same level on all four lanes. It passed on the design and on a copy of the mutant made by
hand (lane 1 only), because hold instants are rare by design: the NCO keeps its position in the
middle of a window of seven samples. In the resets run at 0 ppm lane 1 stood at a hold instant in 2
of 93,590 enabled cycles. With every transmitter 5 to 15% fast and loop settings from the fastest to
the recommended, 0.2 to 4.3% of the enabled cycles were hold instants, and none of the 30 disables
fell on one. In a variant with 400 vectors before each of 10 disables one did, and lane 1 then lost
a word against the others, which shows the mechanism. About 70 disables with a settled loop would be
needed for a 95% chance, some 250 us of simulation, far beyond the bench's time budget, so the test
was not committed. Mutant 32 stays answered by the timing recovery unit case.

Results
-------

The design passes every run of the bench at both grades. The resets run grew from 554 to 608 us of
simulated time at 160 MHz, about 0.3 s at the usual 160 us per second. On the shared machine the
bench's runs took 34.7 s together at 160 MHz (32.6 s before). At 140 MHz they took 44 s while the
machine ran 107 to 160 us per second, and the last run at 160 MHz took 46 s with the same simulated
times at 93 to 148 us per second. The sign-off noted the time over 40 s in both without failing the
check.

======  ============================================  ===========  ============
Mutant  Top-level test                                Before       After
======  ============================================  ===========  ============
25      resets run, slicer words after a core reset   survived     caught
27      resets run, own DFE tap with its sign         survived     caught
29      none (preamble load reworked)                 survived     survived
32      none, see above                               survived     survived
7       none, changes no port                         survived     survived
11      none, changes no port                         survived     survived
======  ============================================  ===========  ============

The sign-off's check on the branch, and the two new rows of its ``mutants/mutants.csv``::

    FAIL  mutants      2 of 3 items passed, 1063 s
            fail pending/all: nothing fails under the pending row kenora_rx*:mutants:all: remove the row
    25,all,caught,"test=resets,verilator+rand+reset+2,verilator+seed+7",rtl/lms_engine.sv:374: ...
    27,all,caught,"test=resets,verilator+rand+reset+2,verilator+seed+7","rtl/lms_engine.sv:395: ...

Both bars are met, and the only failing item was the row in ``signoff/pending`` that recorded the
miss. With the row removed the check passes::

    PASS  mutants      2 of 2 items passed, 1358 s

The check of ``signoff/kenora_rx.toml`` at 140 MHz draws the same mutants and gives the same
result, with the same single failing item.

============================  ===============  ================  ================
Mutants check                 Before, 160 MHz  After, 160 MHz    After, 140 MHz
============================  ===============  ================  ================
All modules (bar 26 of 30)    24 of 30         26 of 30          26 of 30
Control logic (bar 14 of 20)  15 of 20         15 of 20          15 of 20
============================  ===============  ================  ================

Not done
--------

Mutant 32 has no top-level test, 29 was not attempted, and 7 and 11 stay unproved. The two new
tests were run with the one seed of the resets run, and the 140 MHz bench time was not measured
again on an idle machine. The README still gives the count of 24 of 30 for release 4.0.
