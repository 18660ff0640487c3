Mutants 7 and 95 of release run r48
===================================

Release 3.0's sign-off run r48 drew two mutants that the top-level testbench did not catch. Mutant
7 (all modules) holds channel 0's term gate in the DFE open, and mutant 95 (control) takes away the
LMS engine's bypass for a host read that meets a write-back. From ``mutants/mutants.csv``::

    7,all,survived,,rtl/dfe_slicer.sv:132: u_dfe_slicer.g_channel[0].u_term_gate.reset_active stuck at 1
    95,control,survived,,"rtl/lms_engine.sv:190: 'host_address == b_address' stuck at 0, in the logic of g_lms[0].u_lms_engine.host_meets_write"

Mutant 95 changes ``coefficient_rdata`` and is now caught by the LMS unit test at the ports.
Mutant 7 changes no port, which we show by an argument from the RTL below. Neither mutant was
removed by a design change.

Mutant 95, lost write bypass
----------------------------

A host read of a live word goes to port A in a slot that the round robin leaves idle. When port B
writes the same word back at that edge, ``host_meets_write`` sends the read to the bypass register,
which takes port B's write data, and port A stays idle. With the compare stuck at 0 the read goes
to port A at the address that port B writes. The kit's two-port model then returns the word as it
was before the write, and the real macro does not define the result. The wrong value leaves on
``coefficient_rdata`` and, in the block, on ``cfg_rdata``. The interface description gives the
outcome in its table of requests that meet (a read of a live word in its write-back cycle returns
the new value), so the test checks that.

Such a read meets the write-back of an adaptation step (words 11 and 12 with three direct taps)
and the write-back of a profile copy, where the host takes port A only in slot 15, in which word 13
is written back. The top-level testbench reaches neither at the exact edge. The LMS unit test
already caught the first case through its timed reads and through the two-port wrapper's
assertion. We added reads that meet a copy. Each of 64 trials starts a copy of profile 6 or 7 and
reads word 13 or 14 at one of 20 lags. The edge at which coefficient 0 changes gives the slot of
every edge, because slot s writes word s back two edges later. The read must return the copied word
from its write-back edge on, and the old word before it.

Runs of the LMS unit test alone, with the mutation made in a copy of the repository outside it
(``assign host_meets_write = b_enable & 1'b0;``). The copy's runs without assertions (Verilator's
``--no-assert``) stand for the sign-off's mutant runs, which leave assertions out::

    design, three direct taps, --assert
    lms_engine_tb: timed reads 48 at, 4 before and 28 after the write-back of a step, latency 2
    lms_engine_tb: copy reads 17 at, 18 before and 29 after the write-back of a copy
    1 passed, 0 failed

    design, five direct taps, --assert
    lms_engine_tb: copy reads 13 at, 21 before and 30 after the write-back of a copy
    1 passed, 0 failed

    mutant, three direct taps, --assert
    %Error: sram_2p_256x32.sv:109: Assertion failed in lms_engine_tb.dut.u_memory.ports_apart

    mutant, three direct taps, --no-assert
    lms_engine_tb: timed reads: read at edge 11602, write-back at 11602, returns 00104000, expected the stepped 00108000
    lms_engine_tb: copy reads: word 13 read at edge 19885, write-back at 19885, returns 00642c25, expected the copied 0059b2f6

    mutant, five direct taps, --no-assert
    lms_engine_tb: copy reads: word 13 read at edge 20591, write-back at 20591, returns 00642c25, expected the copied 0059b2f6

``tests/unit/run_datapath.sh build/unit/datapath`` passes all 14 runs on the design. In the
mutated copy its two LMS runs end with rc=1 on the assertion.

=====================================  =========  ========
LMS unit test                          Design     Mutant 95
=====================================  =========  ========
Timed reads at a step's write-back     pass       fail
Reads at a copy's write-back (new)     pass       fail
Two-port wrapper assertion             pass       fail
=====================================  =========  ========

Mutant 7, term gate held open
-----------------------------

Channel 0's term gate clocks ``tap_single[0]`` and ``tap_triple[0]``. Its enable is ``term_load``,
which is high when the channel's four DFE words (``tap_word``) differ from ``tap_single[0]``, and
its ``reset_active`` input holds it open while ``reset_n`` is low. With that input stuck at 1 the
bank takes every edge. We argue from the RTL that its registers still hold the same values in every
cycle after the first reset.

1. In a reset cycle both versions load zeros, because the gate is open in both.
2. After any edge at which the bank loaded, ``tap_triple[0][j]`` equals three times
   ``tap_single[0][j]`` in 12 bits. A reset gives 0 and 0, and a load gives ``tap`` and
   ``3 * tap`` from the same word.
3. Outside reset with ``term_load`` high, both versions load the same words.
4. Outside reset with ``term_load`` low, ``tap_word`` equals ``tap_single[0]``. The mutant
   loads ``tap_word`` and three times ``tap_word``, which by step 2 are the values that the bank
   already holds, so its registers do not change.
5. No other logic reads the gate. With ``scan_enable`` high both gates are open.

The terms are therefore equal in every cycle, and every port of ``dfe_slicer`` and of
``kenora_rx`` is unchanged. The mutant costs only clock power. In a mutated copy of the repository,
``tests/unit/run_datapath.sh`` passes all 14 runs, as it must. This is an argument and not a proof. We tried the open equivalence passes
(``equiv_make``, ``equiv_induct`` after ``clk2fflogic``) on the unit with and without the change.
A first attempt proved every signal except the gate's own enable, but that proof assumed the two
enables equal and is void. With the enable left out of the matching, the induction fails on
``tap_triple``, because after ``clk2fflogic`` the clock is a free input and the six steps of the
induction need not hold two rising edges. A proof needs the clock constrained to toggle, which we
did not complete.

Step 2 rests on the bank's reset. Where that reset is taken off the term bank, with the gate
closed in reset, a start state in which ``tap_triple[0]`` is not three times ``tap_single[0]``
survives for as long as the DFE words equal ``tap_single[0]``. After a core reset the words are 0
until the first profile copy, so a bank that starts with ``tap_single`` at 0 and ``tap_triple``
elsewhere subtracts a wrong outer term. The design and mutant 7 can then differ at
``decision_level``, which a port test from a random start state could see. We did not run such a
case. The DFE unit test now runs from the
simulator's default start and does not cover this.

Not done
--------

The sign-off mutant check was not run again, and the mutant runs used the unit tests only. No
machine proof of mutant 7 was completed. No DFE unit test from a random start state was written.
