Applies at the frame boundary and frame sync without locks
==========================================================

Release 4.0 (03a0a6b) showed four faults at the ports with legal input: an apply that reached the
units one and two vectors after the frame boundary, training references withheld in the frame of
an apply, frame sync that outlived every lock, and a search window that a lost lock completed
without a match. This record covers the RTL mends and their evidence.

Apply at the boundary
---------------------

Training registered ``frame_boundary`` from the decision of position 0, so the bridge's
``apply_now`` came a cycle after that vector, the settings a cycle later still, and position 1
was often decided by then. The capture ring restarted on ``apply_strobe`` and took entry 0 from
position 2 (sometimes 1), the reference for the next vector had been registered under the old
CONTROL.train, and a cleared enable stopped only timing recovery, so the vectors already in
symbol_align, the FFE and the slicer still left.

Training now flags the boundary while the frame's last vector is decided (``wrap``) and in the
cycles without a decision after it (one new register, ``frame_start``). ``frame_boundary`` is a
select between two registers on ``decision_valid``, so ``apply_now`` gains one cell level. The
bridge now also gives ``setting_enable_next`` (``apply_now ? shadow_control[0] :
setting_enable``), and the slicer's valid register takes it, so the vector decided after an apply
that clears the enable is dropped. A first version masked ``decision_valid`` after its register
instead; the gate on that wide net grew the synthesized block by 2,161 um2, against 868 um2 less
for the other mends alone, so it was replaced. The capture ring registers CONTROL.capture,
capture_once and the apply once more, because its entries come a cycle after the decision, and a
restart in a cycle with a vector writes it to entry 0. CONTROL.train now gates the reference after
its register.

References in the frame of an apply
-----------------------------------

Every apply reloaded the 32 preamble registers, and the reference of every index below 32 was
withheld for those 16 reads, and for the vector decided in the cycle of ``apply_strobe``. Giving
the reference during the load would have used old words after a preamble change, which the
training unit test checks. The registers are now loaded only after a core reset, and a host write
to preamble words 0 to 15 writes its register pair in the same cycle as the memory. Host accesses
wait while a load read is in flight, so a load never overwrites a newer host word. Both
withholdings are gone.

Frame sync and locks
--------------------

Frame sync fell only on a missed preamble, which needs decisions in the preamble slots. It now
falls while no lane is locked. The unit test then showed wrong references after the next sync: a
loss at a late frame position left the preamble stream buffer holding vectors beyond 47, which a
new sync at position 32 reads. The stream now restarts with that loss too.

A lane that lost lock inside a search window left ``required``, so the window completed in that
cycle without a match, and the delays and the frame position came from that cycle. With every
lock gone the required set was empty and sync came with no lane. ``required`` now stays at the
lanes of the open window, so such a window expires with the range error.

Evidence
--------

Unit tests, new checks on the previous RTL and on the mended one (training_tb in full with
``+verilator+error+limit+1000000``)::

    previous RTL
    frame position 0 with training 0: reference_use 1111             (10 of 12 switches)
    no reference for lane 0 at preamble vector 4                     (690 lines)
    every lock fell: frame sync held
    lock of lane 2 lost in a window: delay of lane 0 is 6, expected 5 (6 lines)
    lock of lane 3 lost in the window after a sync loss: delay of lane 0 is 1, expected 0 (4 of 4 rounds)
    frame sync with no lane locked
    capture_ring_tb: stop: next entry 20, expected 21                 (8 errors)
    dfe_slicer_tb: decision with the enable cleared                   (40 failures, slicer ignoring the new port)

    mended RTL
    training applies 74, switches 12, wrong first vectors 0
    new preamble: 466 references at vectors 12 to 31 in the 24 cycles after the apply, 263 of them at 12 to 15
    UNIT PASS
    capture_ring: passed
    dfe_slicer_tb: DIRECT_TAPS=3, ..., 13 vectors dropped at a cleared enable (rc=0, and rc=0 at five taps)

training_tb also passed with seeds 1 to 4. The control script gives 6 of 6 and the datapath script
14 runs with rc=0. The top-level testbench passes all 12 runs (design 14 of 14, bench 18 of 18).
Its host run now simulates 688 us against 598 us, because the lanes took 8,919 symbols to lock
after the switch to profile 5 against 4,559 before. The apply now comes two vectors earlier, which
moves every later step of the adaptation. Over the host run's seeds 1 to 10 that lock took 7,220
symbols on average against 6,400, with 14,288 the longest against 10,191, and the two later locks
of the run took 5,682 against 5,529 and 5,937 against 6,316, so we read the difference as spread
and not as a slower lock. The limit is 20,000 symbols. The 12 runs took 41 s in all on the loaded
machine, and the release 4.0 RTL took 42 s there.

A copy of the top-level testbench outside the repository ran the inputs of the reported faults on a
clean channel, FRAME.length 300 with a 40-vector preamble. Lane 1 sent preamble vector 10 inverted
in odd frames for the reference case::

    Case                                          Previous RTL                 Mended RTL
    Capture entry 0 after an apply (12 applies)   position 2 (10), 1 (2)       position 0 (12)
    Error of the wrong symbol, train and capture  0 to 3 in 14 odd frames      7 in 10 odd frames
    ADC stopped 2 us                              STATUS 0x30, DESKEW 0x1000   STATUS 0x20, DESKEW 0x0000
    STATUS after the ADC returns                  0x31, 0x21, 0x2f, 0x3f       0x21, 0x31, 0x3b, 0x3f
    CONTROL = 0 applied                           4 vectors after dec_lock     none, last out position 299
                                                  fell, last out position 5

A second seed at 6.25 ns gave the same results (entry 0 at position 2 in 12 of 12 before, 7 of 7
wrong symbols with the full error after).

Synthesis of the whole block (``make synth THREADS=2``)::

    Release 4.0        52,678 cells, 7,190 registers, 1,340,122.5 um2, core_clk missed by 1.00 ns (estimate)
    Mended             52,577 cells, 7,194 registers, 1,338,725.5 um2, core_clk missed by 0.95 ns (estimate)

Release 4.0 synthesized here to 52,678 cells, not the 52,671 of the specification's "RTL freeze".
The area fell by 1,397 um2, which is the synthesis's own restructuring around the change: a
register renamed alone gave identical results, and the modules synthesized alone at 6.25 ns
changed by -49 um2 (training), +208 um2 (capture ring) and +134 um2 (dfe_slicer). The bridge
gained one 2:1 select. With ideal wires the settings' clock gate enable arrives at 1.16 ns
(1.09 ns before), the slicer's valid register at 1.47 ns and ``frame_start`` at 2.28 ns.

What went unchecked
-------------------

- Layout, timing with wires, gate-level simulation, equivalence, coverage and mutants were not run.
- The top-level copy did not run the lock-loss cases of the search window or the training switch at
  an apply. The unit tests cover both.
- Lock detection and the LMS engines already use the new settings for the error of the frame's
  last vector, because they work a cycle after the decision. No port shows this at a frame
  position, and it was not tested.
- Sync found in the same cycle as the free-running counter's boundary flag can still take an apply
  there, at a position that the sync then redefines. This was so before and was not mended.
- Frame sync now also falls during a profile copy of all four lanes (PROFILE.reload), since every
  lock is held clear then. The sync is found again after the locks return.
- A host write to preamble vectors 0 to 31 now reaches the reference without an apply.
