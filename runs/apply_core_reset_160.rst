Core reset and the repeated apply at the 160 MHz grade
======================================================

The bench run ``test=sweep_core`` failed at the 6.25 ns core clock and passed at 7.142 ns. The
RTL of release 2.0 fails the same way, so the fault is older than release 2.1. The sign-off's bench
reported::

    ERROR at 182614.3 ns: write to 0x002: cfg_err 1, expected 0
    ERROR at 182734.3 ns: write to 0x001: cfg_err 1, expected 0
    ERROR at 188614.3 ns: core reset 0.6 ns after an apply: the automatic apply did not take the shadow set
      core reset swept over 84 core-cycle offsets of a 10-cycle transfer: 40 completed, 44 refused (10 writes landed), 0 without cfg_ack
      core reset swept over 48 offsets of an apply: 1 kept the old set, 47 took the new one

Trace
-----

We rebuilt the bench in Verilator with a monitor bound into cfg_bridge (kept in the build folder)
and printed the handshake on every edge. The two refused writes are the PROFILE and CONTROL writes
at the start of the apply sweep, before its first APPLY. They meet the apply that the bridge
repeats after the last core reset of the memory-window sweep. The first apply point (0.61 ns) then
applies the old set (profile 0x1111, no capture) because the new one was never written, which is
the third error. The table gives the value that each register takes at the cfg_clk edge.

==========  ========================================================================
Edge (ns)   Register side (cfg_clk) and host
==========  ========================================================================
182354      core_flag falls, fresh_seen rises (the core left reset at 182302)
182394      ready_count = 1
182434      ready_count = 2, so core_ready = 1
182474      apply_request and apply_pending rise (the repeat). The STATUS response
            loaded at this edge shows core ready 1 and apply pending 0
182489.9    core_clk: the core takes the set, apply_ack rises
182554      PROFILE write accepted from cfg_req, apply_ack_seen rises
182594      PROFILE refused (shadow_write is gated by apply_pending), apply_request falls
182674      CONTROL write accepted from cfg_req, apply_ack_seen falls
182714      CONTROL refused, apply_pending falls
==========  ========================================================================

Cause
-----

The repeat started on the registered ``core_ready`` (``ready_count == 2``), so apply_pending rose
one cfg_clk edge after core ready. A STATUS read whose response was loaded at that edge showed the
core ready with nothing pending, and the repeat then held the shadow set for six cycles. Any write
to the set in that time is refused, as the specification requires. A host has no way to see the
repeat coming, and even a read one cycle later would only show it pending.

The race does not depend on the core clock. The core period sets the number of points of the
memory-window sweep (``int'(13 * 40 / period) + 1``), which is 84 at 6.25 ns and 74 at 7.142 ns.
Every sixth point reads a core register and skips the read-back. At 6.25 ns the last point (83) is
such a read, so the PROFILE write follows the STATUS read at once. At 7.142 ns the last point (73)
reads the window word back, and that access takes 12 cycles, longer than the repeat.

Fix
---

The ready count in cfg_bridge now waits at 2 while the first apply since the core's reset is due
or pending, and core ready is its value 3. That apply is the bridge's repeat or an APPLY that was
pending at the reset (taken after it, or taken just before it and then repeated). One flop
(first_pending) marks it until its handshake ends, because the core's fresh flag clears when it
takes the apply, a few cycles before the acknowledge falls. With a shadow write since the last
APPLY there is no repeat and core ready rises as before. After a cfg reset with the core running,
fresh_seen is 0 and nothing changes. The repeat still starts at count 2, as before.

Synthesis of cfg_bridge alone, for area only, gave 1,399 cells with 394 registers against 1,393
and 393, or 83 um2 more (28,712 against 28,629 um2).

The specification ("cfg_clk registers") now says that core ready rises only once that apply has
ended, so a shadow write made as soon as core ready reads 1 is accepted.

Unit test
---------

``tests/unit/run_control.sh bridge_handshake`` now resets the core alone 25 times at each core
clock: a committed set at eight phases of cfg_clk, an APPLY request 0.61 ns to 16 core cycles
before the reset, and an unapplied shadow write. After each reset it writes PROFILE in the access
right after the first STATUS read with core ready and expects the write accepted, and it checks
the applied settings. The RTL before the fix was a copy of the tree in the build folder.

==============================  ==================  ==================
Core resets alone with a        RTL before the fix  RTL with the fix
failing check
==============================  ==================  ==================
core_clk 7.142 ns               19 of 25            0 of 25
core_clk 6.25 ns                18 of 25            0 of 25
Result                          UNIT FAIL           UNIT PASS
==============================  ==================  ==================

All six tests of ``tests/unit/run_control.sh`` pass with the fix.

Bench
-----

``signoff run --only lock,design,bench`` on the fixed RTL, once per grade:

==============================  ====================  ====================
Check                           160 MHz (6.25 ns)     140 MHz (7.142 ns)
==============================  ====================  ====================
lock                            N/A                   N/A
design                          PASS, 14 of 14        PASS, 14 of 14
bench                           PASS, 18 of 18        PASS, 18 of 18
sweep_core, apply sweep         48 took the new set   48 took the new set
==============================  ====================  ====================

Before the fix the 160 MHz bench passed 16 of 18 runs. Besides sweep_core, ``test=offset`` at
-1000 ppm failed in its training capture (entry 21, lane 3), a fault of the training that is
handled on its own. It passed after the fix, but only because core ready now rises a few cycles
later at power-up and moves the host's timing. With the debug build of the old RTL that run fails
only with seed 1 of seeds 1 to 40, so it is still open.

Not checked
-----------

The lock check found no lock to compare in this work tree. Coverage, mutants, the gate-level
bench, equivalence, crossings and the layout checks were not run, and the block was not
synthesized as a whole. The four-state reset simulation was not run either.
