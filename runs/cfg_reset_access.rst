Bridge accesses and the apply repeat after a cfg reset
======================================================

Two faults of the register bridge of release 4.0 (commit 03a0a6b) showed at the ports with legal
input. A bridge access raised 0 or 1 cfg_clk cycles after cfg_rst_n rose was refused with
cfg_err = 1, and STATUS read 0x000000, then 0x00000f, and reached 0x00003f only three cycles after the
pin. And a cfg reset while the core waited for APPLY after a core reset (STATUS.apply needed = 1)
made the bridge apply the reset values and copy every profile, which overwrote a live word that the
host had written meanwhile.

Cause
-----

Both come from the cfg reset clearing the port's view of the core, although the core keeps running
through it. The reset cleared the ready count and the two synchronizers that bring the core's reset
flag, acknowledges and status across, so after the reset core ready read 0 until the count had run
up again. STATE_START refused every bridge access in that time, and STATUS showed no lock, sync or
core ready.

The apply repeat was a combination of the core's fresh flag and the set's write mark
(``set_unapplied``). A cfg reset clears the write mark, while the core stays fresh until an apply,
so the register side saw a fresh core with a clean set and repeated the apply. The bridge repeats an
apply only after a core reset, and the choice belongs to the moment the core leaves reset.

The same cause also showed at power-up. With the core's reset pin released about 90 ns after the
port's, the core left reset just before the port's synchronizers started, so they never showed the
core in reset, and the fresh flag arrived one cycle after the count had passed 2. Core ready then
rose before the repeated apply, and a shadow write made at once was refused. In test mode, where
every domain runs on scan_clk, the bench's power-up hit the same window.

Fix
---

The synchronizers of the core's flag, acknowledges and status, and the ready count, no longer take
the cfg reset. cfg_clk runs while cfg_rst_n is low, so they keep following the core, and the core's
own reset flag still clears the count. A new flop, ``repeat_owed``, is set by that flag and dropped
once the core has left reset with an unapplied write in the set. The repeat needs it, so a later cfg
reset can no longer bring the repeat back. The flop also ignores the cfg reset. All of these are
unknown until two cfg_clk edges into the first core reset, which every power-up includes, and the
four-state reset check still finds no unknown control output.

With core ready now waiting for the repeat at power-up, the bench run ``test=registers`` failed at
both grades in test mode::

    ERROR at 1694.3 ns: 0x011 reads 0x001e0020, expected 0x00000020 under mask 0xffffffbf

On scan_clk the copy of every profile and its 24-cycle busy hold last about 1.7 us, far longer than
the apply handshake, and release 4.0 passed only because core ready rose before the repeat. The
ready count now also waits while any lane shows profile copy busy. In functional mode the copies end
within a few cfg_clk cycles of the handshake. The interface's STATUS and reset sections and the
specification's register port section were brought in line with the RTL.

Synthesis of cfg_bridge alone, for area only, gave 1,452 cells with 415 registers and 30,035 um2,
against 1,492 cells, 414 registers and 30,353 um2 on release 4.0, because 24 registers lose their
reset gate.

Evidence
--------

The new unit tests were run on the RTL of release 4.0 and on the mended RTL (Verilator,
``tests/unit/run_control.sh``).

The middle column is the first mend alone, without the wait for the profile copies.

=============================================================  ==========================  ===================  ==========
Unit test lines                                                Release 4.0                 Without copy wait    Mended
=============================================================  ==========================  ===================  ==========
cfg_port: first bridge access after cfg reset                  1 of 8 served               8 of 8               8 of 8
cfg_port: cfg reset while apply needed                         1 apply, profile load 1111  0 applies            0 applies
cfg_port                                                       UNIT FAIL (14 errors)       UNIT PASS            UNIT PASS
bridge_handshake, 7.142 ns: first accesses after cfg reset     56 of 64 failed             0 failed             0 failed
bridge_handshake, 6.250 ns: first accesses after cfg reset     56 of 64 failed             0 failed             0 failed
bridge_handshake, both grades: cfg reset while apply needed    failed                      passed               passed
bridge_handshake, 7.142 ns: power-ups                          1 of 64 failed              0 failed             0 failed
bridge_handshake, 6.250 ns: power-ups                          2 of 64 failed              0 failed             0 failed
bridge_handshake, core 40 to 49.8 ns: copy busy at core ready  3 of 8                      8 of 8               0 of 8
bridge_handshake                                               UNIT FAIL (124 errors)      UNIT FAIL (8)        UNIT PASS
bench, test=registers, both grades                             BENCH PASS                  BENCH FAIL           BENCH PASS
=============================================================  ==========================  ===================  ==========

On release 4.0, cfg_port reported for example::

    coefficient read raised 0 cycles after cfg reset error: 00000001, expected 00000000
    STATUS read raised 2 cycles after cfg reset: 00000000, expected 0000003f
    STATUS read raised 3 cycles after cfg reset: 0000001f, expected 0000003f
    no apply after cfg reset while apply needed: 0000035c, expected 0000035b

On the mended RTL, ``make unit`` passes 6 of 6 control tests and every datapath case, the four-state
reset check passes seeds 1 to 3 with 0 unknown samples, and the bench (``signoff run --only
design,bench``) passes 12 of 12 runs at 140 MHz and at 160 MHz.

Unchecked
---------

The wait for the profile copies relies on the copy's busy bit reaching the port before the apply
handshake ends, which holds with core_clk at 140 or 160 MHz and on scan_clk. With a core clock of
160 ns, outside the specification, a trial of bridge_handshake still found core ready risen while
the copies showed busy, and the bridge without the copy wait even let core ready rise ahead of the
repeated apply, because the core's fresh flag then arrives after the ready count's two cycles. That
check is not kept. Gate-level simulation, mutants,
coverage, crossings, equivalence and timing were not run, and no layout was built. The four-state
check asserts all three resets together, so it does not cover a power-up with cfg_rst_n alone, after
which the port's view of the core stays unknown until the first core reset.
