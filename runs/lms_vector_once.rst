One step from each LMS update vector
====================================

The LMS engine keeps the latest update vector that the slicer sends and visits live word s in slot
s of a round of 16 slots. The "Kenora-RX specification" (section "LMS engine") lets each word take
at most one step from each vector. Its slot marks the word done, and only the next vector makes it
pending again. In the RTL this is ``step_pending`` in the engine, set by ``update_valid`` and cleared
bit by bit by the adaptation reads. Without the clear, the vector would be applied again in every
round while no new vector arrives. With adc_clk stopped for 10 us at 140 MHz that is 87 extra steps
for every enabled word (finding W2 of the "Design review"). The RTL already clears the bit, but
no unit test checked the rule directly.

New check
---------

The LMS unit test now writes every live word with adaptation off to a positive value below 2^22,
sets all three step shifts to 14 and enables adaptation. It then sends one vector with every enable
set and random directions, and runs 1620 cycles (just over 101 rounds) with ``update_valid`` low.
A monitor counts the cycles in which each word's coefficient on ``live_coefficient`` changes. With
a shift of 14 every step moves the coefficient by exactly one and no word gets near the 24-bit
limits, even after 102 steps. Word 0 must not change, and every other word must change exactly
once. The accumulators read back through the host port must match the model, which has taken one
step per word. A second vector must then step every word once more, with the same checks.

Runs
----

We ran the LMS unit test in Verilator on the engine and on a mutant of it in a copy outside the
repository. The mutant drops the branch that clears ``step_pending`` in the adaptation read, so the
engine reuses the vector. The build line is the one that ``tests/unit/run_datapath.sh`` uses for
the LMS runs, with the engine file swapped::

    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
        -DFUNCTIONAL --assert --top-module lms_engine_tb --Mdir $OUT/obj -GDIRECT_TAPS=3 \
        $SRAM_MODELS tests/unit/sg13g2_slgcp_1.sv rtl/clock_gate.sv rtl/sram_2p_256x32.sv \
        $ENGINE tests/unit/lms_engine_tb.sv
    $OUT/obj/Vlms_engine_tb

Design, three direct taps (five gives the same result with 497 live reads)::

    lms_engine_tb: DIRECT_TAPS=3, 445 live reads, 138 met a write-back, 23 of them with a step, 805 slicer word changes
    1 passed, 0 failed

Mutant, three direct taps (exit code 1)::

    lms_engine_tb: vector 0 and 100 rounds without one: coefficient 1 changed 101 times
    lms_engine_tb: vector 0 and 100 rounds without one: coefficient 10 changed 102 times
    lms_engine_tb: vector 0 and 100 rounds without one: live word 1 reads 002b7e33, expected 00123e33
    lms_engine_tb: vector 1 and 100 rounds without one: coefficient 1 changed 102 times
    [185547000] %Error: lms_engine_tb.sv:708: Assertion failed in lms_engine_tb.unnamedblk6: lms_engine_tb: 309 failures

Word 1 in the mutant is 0x194000 above its expected value, which is 101 steps of 2^14 in place of
one. Every word from 1 up failed the count after both vectors, with 101 or 102 changes.

The test as it was before this change also fails on the mutant (234 failures with three taps and
264 with five). Its sparse vectors come 21 cycles apart, so some slots come round twice before the
next vector, and the model compare every 40 vectors sees the extra steps. Those failures do not
name the cause.

The columns give the engine and the number of direct taps. Word 0 never steps, so the first row
gives its count and then that of the other words.

=====================================================  ========  ========  ========  ========
LMS unit test                                          Design 3  Design 5  Mutant 3  Mutant 5
=====================================================  ========  ========  ========  ========
Changes per word in 101 rounds after a vector          0 and 1   0 and 1   0 and     0 and
                                                                           101-102   101-102
Failures of the new check (count and read-back lines)  0         0         71        84
Failures of the whole test                             0         0         309       371
Failures of the test before the change                 0         0         234       264
=====================================================  ========  ========  ========  ========

``make unit`` passed after the change: the six control tests and all 14 datapath runs with rc=0,
in 2 min 18 s.

Not checked
-----------

The new check does not cover the clearing of the vector. No section of the test sends a vector
and then, before the slots of its words, switches adaptation off, starts a copy or resets the core
and checks that the vector is dropped. The top-level bench was not run for this record.
