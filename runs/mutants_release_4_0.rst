Surviving mutants of release 4.0
================================

The mutants check of release run r49 drew 30 mutants over all modules, and the top-level
testbench caught 24 of them against a bar of 26. Six survived: 7, 11, 25, 27, 29 and 32. The
testbench is locked, so we answer each survivor in the unit tests, or show from the RTL that it
changes no port. Four of the six are real functional changes and now fail a unit test. Two (7 and
11) change only clock power once a reset has been applied. The sign-off count itself is unchanged,
because the sign-off runs only the top-level testbench.

Each mutation was made by hand in a copy of the repository outside it, one copy per mutant, and the
copy's unit test was built and run with the same options as ``tests/unit/run_datapath.sh`` and
``tests/unit/run_control.sh`` use. The datapath runs were repeated with Verilator's ``--no-assert``, which stands for the
sign-off's mutant runs, and gave the same results. The sign-off mutates one instance (lane 2's
engine, say), while a unit copy mutates the module, so in the unit every instance carries the change.

================  ==================================================================================
Mutant            Edit in the copy
================  ==================================================================================
25                ``lms_engine.sv``, held gate: ``.reset_active(reset_n)``
27                ``lms_engine.sv``, live select: ``= (s == 3) ? {1'b0, held[s][8:0]} : held[s];``
29                ``training.sv``: the register is renamed and read as ``load_word_register ^ 4'b1000``
32                ``timing_recovery.sv``: ``assign hold = 1'b1 & difference[29];``
7                 ``dfe_slicer.sv``, term gate: ``.reset_active((i == 0) ? 1'b1 : ~reset_n)``
11                ``timing_recovery.sv``, bank gate: ``.test_enable (1'b1)``
================  ==================================================================================

Mutant 25, held gate shut in reset
----------------------------------

Lane 2's held gate opens in reset only while a slicer word is in the written stage, so a reset
of a quiet engine leaves the held DFE and level words at their old values. The specification
("LMS engine") says that after a core reset the coefficient and held registers are zero until the
first copy. The older LMS unit test already caught this mutant, but only because its reset
falls in the middle of adaptation and checks the words during the reset. We added a reset at the
specification's minimum length (90 core cycles) with no word in flight, after which the live and
held words and the load flags to the slicer must stay zero for 40 cycles::

    mutant 25, three direct taps
    lms_engine_tb: engine not cleared by reset
    lms_engine_tb: after a reset without a copy: live 3d8eda09f07d0af26b000000000000000, held 3d8eda09f07d0af26b, load flags 0000000
    0 passed, 1 failed

    mutant 25, five direct taps
    lms_engine_tb: after a reset without a copy: live 34ec7fd8eda09f07d000000000000000000000, held 34ec7fd8eda09f07d0, load flags 0000000

The held words are what the slicer takes as its single terms (``tap_single``) and as the levels of
its error stage, and the zero load flags mean that its terms and thresholds stay at their reset
values.

Mutant 27, sign bit of the own DFE tap
--------------------------------------

Lane 3's own DFE tap (slicer word 3) loses its sign bit in the live value whenever the word is not
in the written stage. The older LMS unit test caught it through its check that a slicer word
changes only with its load flag. We added a direct case: every slicer word is written negative with
adaptation off, and for 32 cycles afterwards the live and held words must equal the written word::

    mutant 27, three direct taps
    lms_engine_tb: negative slicer word 3: live 1c1, held 3c1, written 3c1
    lms_engine_tb: negative slicer words: coefficient 9 is 1c1, expected 3c1
    lms_engine_tb: slicer word 3 changed without its load flag

    mutant 27, five direct taps
    lms_engine_tb: negative slicer word 3: live 1b6, held 3b6, written 3b6
    lms_engine_tb: negative slicer words: coefficient 11 is 1b6, expected 3b6

Each of the 32 cycles fails on the mutant, at both sizes.

Mutant 29, preamble load in another order
-----------------------------------------

With bit 3 of ``load_word`` inverted, the register load after an apply visits the preamble words
in the order 8, 1, 10, 3, 12, 5, 14, 7, 0, 9, 2, 11, 4, 13, 6, 15. It ends on the same cycle with
the same contents. The lookup waits only for ``load_active``, and the last two words are still in
flight for two cycles after it falls. In the design those are words 14 and 15 (vectors 28 to 31),
which the frame position has not reached then. In the mutant word 6 (vectors 12 and 13) is one of
them. No earlier test applied a new preamble while training and sync were on, so nothing caught
it.

The training unit test now writes new vectors 12 to 31 into the memory during a frame's data, sends
them from the next frame on, and gives the apply a cycle after that frame's boundary, as the bridge
does. This is repeated 24 times at 35 to 70% decisions, so that the lookup reaches vectors 12 to 15
in the first cycles after the load. Every reference given must be the new preamble's vector
("Training and deskew": the registers are loaded from the memory after every apply), and sync must
hold throughout. The design gave 85 references at vectors 12 to 31 in those two cycles, 30 of them
at vectors 12 to 15, all correct::

    design
    new preamble: 85 references at vectors 12 to 31 in the two cycles after the load, 30 of them at 12 to 15
    UNIT PASS

    mutant 29
    %Error: training_tb.sv:160: Assertion failed in training_tb.unnamedblk5.unnamedblk6: reference of lane 0 is 1, decision 2
    %Error: training_tb.sv:160: Assertion failed in training_tb.unnamedblk5.unnamedblk6: reference of lane 1 is 2, decision 3
    UNIT FAIL (6 errors)

Verilator seeds 1 to 8 all passed on the design and all failed on the mutant, with 5 to 14 errors
each. The design also passed with ``+valid_percent=78``.

Mutant 32, a kept word while disabled
-------------------------------------

On lane 1 the mutant ignores the enable in the hold term, so in the cycle in which CONTROL.enable
falls at a hold instant it keeps a word that it should pop. The specification ("Timing recovery")
says that the unit pops every word while the enable is 0. The unit case
``timing_recovery_disable.txt`` was written for this, and it already failed the mutant in its
compare with the model's trace. We added a check of the rule at the ports that does not depend
on the trace. Every word offered while the unit is disabled must be popped::

    design
    PASS tests/cases/timing_recovery_disable.txt: 3000 cycles, 2202 symbols, 261 words popped while disabled

    mutant 32
    line 66: word kept while disabled
    FAIL tests/cases/timing_recovery_disable.txt: 64 of 261 words kept while disabled

Mutant 7, term gate held open
-----------------------------

Channel 0's term gate in the slicer takes every edge, so ``tap_triple[0]`` reloads three times the
live DFE words (``tap_word``) in every cycle. We argue from the RTL that its value is the same as in
the design in every cycle after a core reset.

1. In the LMS engine a live slicer word is the written stage while its flag is set and the held
   register otherwise, and the held register loads the stage only after a cycle with the flag set.
   So a live word can change from one cycle to the next only when its flag is set in the later
   cycle. When a flag falls, the held register has taken the stage's value, and the live word keeps
   it.
2. The design's term bank loads at every edge with ``term_load`` (any of the four DFE flags of
   channel 0) high, and at every reset edge, because the gate is open in reset. The mutant loads at
   the same edges, with the same data.
3. Take an edge at which ``term_load`` is low and the core is out of reset, and the last edge
   before it at which the design's bank loaded. No flag has been set since that load. If the load
   was at a flagged edge, then by step 1 the live words have not changed since, so the bank holds
   three times the current live words. If it was the reset edge, the reset also cleared the
   engine's stage and held registers, so the live words and the bank are both zero.
4. So at every edge at which only the mutant loads, it writes the value that the bank already
   holds. By induction from the reset the two banks are equal in every cycle.
5. Nothing else reads the gated clock. In shift mode both gates are open through ``scan_enable``.

Every port of the slicer, and so of the block, is therefore unchanged. The mutant costs only the
clock power of 48 flops. The argument needs a core reset after the last scan shift, since shifted
data in the bank is not three times the live words. The design then keeps that data until the next
flagged edge, while the mutant corrects it at once. The DFE and equalizer unit tests pass on the
mutated copy at both sizes, as they must::

    dfe_slicer_tb: DIRECT_TAPS=3, 18704 vectors, 19 lock changes, 1692 saturated slicer inputs, 2005 word steps
    equalizer_case_tb: DIRECT_TAPS=3, 531 decisions against the model

No proof of mutant 7 was attempted for this record. The attempts recorded in
``runs/mutants_7_95.rst`` for release 3.0 did not complete, and the sign-off's check lists 7 and 11
as survived, not as equivalent.

Mutant 11, timing recovery gate held open
-----------------------------------------

The test enable of channel 3's timing recovery gate is tied high, so its bank takes every edge,
also while the unit is disabled.

1. Every register behind that gate (NCO position, sample history, Farrow stages, output, error and
   loop filter registers) has ``if (clear)`` as its first branch, with
   ``clear = ~reset_n | ~setting_enable``, and each clear branch loads only constants (position
   ``TWO_SAMPLES``, everything else zero).
2. The gate's enable is ``setting_enable | enable_delayed``, and ``enable_delayed`` is the enable of
   the cycle before, on the ungated clock. The gate is held open in reset.
3. In the design the gate is shut only in a cycle with the core out of reset, the enable low and
   the enable of the cycle before low. Follow the shut cycles back to the last open one. In that
   cycle either the core was in reset or the enable was low with its delayed copy high. In both,
   ``clear`` was high, so the bank took the cleared state at that edge and has held it since.
4. The mutant's extra edges all fall in shut cycles, where ``clear`` is high, so they load the same
   constants that the bank already holds. The word count runs on the ungated clock and is not
   affected.
5. The banks are equal in every cycle after the first reset, and so are ``fifo_pop``, the symbol
   outputs and ``frequency``. With ``scan_enable`` high both gates are open.

The difference is only from a start without a reset (the design keeps whatever the bank powered up
with, the mutant clears it at the first edge) or from scan data left in a disabled bank with no
core reset after the shift. The testbench resets the core first, and outputs are not judged before
a reset. The timing recovery unit cases all pass on the mutated copy.

For mutant 11 a bounded check of a miter of the unit against its mutated copy (open formal tools,
a free start state, one reset cycle, the outputs compared) was started and stopped after ten
minutes at step 7 of the bound, about three clock cycles, held up by the Farrow multipliers. It
proves nothing. A proof would need the datapath cut out and an invariant that ties a shut gate to the
cleared bank.

Results
-------

=========  ===========================================  ==================  ===================
Mutant     Unit test                                    Before              After
=========  ===========================================  ==================  ===================
25         LMS engine, reset of a quiet engine (new)    failed (older       fails on the new
                                                        reset check)        check and the older
27         LMS engine, negative slicer words (new)      failed (load flag   fails on the new
                                                        check)              check and the older
29         Training, new preamble while training (new)  passed              fails, 6 wrong
                                                                            references
32         Timing recovery, pop while disabled (new)    failed (trace       fails on the new
                                                        compare)            check and the trace
7          none, argument above                         passed              passed
11         none, argument above                         passed              passed
=========  ===========================================  ==================  ===================

``make unit`` passes on the design with the new tests: 6 control unit tests and 14 datapath runs.

Not done
--------

The sign-off's mutants check was not run again. Its count stays at 24 of 30 until the top-level
testbench can take new steps, because the survivors fail only unit tests. The testbench has since
taken top-level tests that catch 25 and 27, and the count is 26 of 30 (run record "Top-level tests
for the surviving mutants of release 4.0"). Mutants 7 and 11 are not machine-proved. The new
reference check of mutant 29 relies on decision rates below the 78% of the fast grade to reach
vectors 12 to 15 right after the load. At 78% and above the mutant may never reach a port.
