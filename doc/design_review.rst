Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it and reported the faults that
they could show. The plan was then fixed. This table keeps each finding, its fix and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With an adapted pre-cursor direct tap, sign-sign LMS drives the equalized pre-cursor to zero
       at any sampling phase and the DFE removes the post-cursor, so the Mueller-Muller error has
       zero mean at every phase. The NCO phase walks until the tap clips.
     - serious
     - The first direct tap is the main cursor, fixed by the profile. The other direct taps are
       post-cursor taps, and no adapted tap lies ahead of the main cursor.
     - Reference model with a 0.15 pre-cursor. Bench run ``test=precursor``.
   * - R2
     - At FFE_DIRECT_TAPS = 5 the only free port-A slot is the one in which port B writes back
       word 13, so a host read of that word reads and writes one address in one cycle, which the
       macro does not define.
     - serious
     - Host accesses use idle port-A slots. A read of the word being written takes the write data,
       and the wrapper asserts that the two ports never address one word in a cycle.
     - Wrapper assertion in every run. Bench run ``test=host`` reads every live word while adapting.
   * - R3
     - With channel 1 two symbols late and coupled into channel 0, slipping channel 1 before the
       FFE moves the interferer out of the cross tap's reach, and the cross tap adapts to zero.
     - moderate
     - The FFE and DFE work on vectors in arrival order. Lane skew is removed after the slicer,
       and data-aided training uses each channel's own offset.
     - Bench run ``test=skew``.
   * - R4
     - The capture and preamble row covers part of coefficient memory 0, and the staggered
       coefficient memories cover part of each other's pins, so read flops cannot sit at those pins.
     - moderate
     - Every shelf macro is flush west. Coefficient memory 0 (MX) faces the capture row across one
       cell channel, and coefficient memory 1 sits back to back with it, facing the middle band.
     - Floorplan check in CI (strip in front of each pin edge free of macros and halos).
   * - R5
     - With 16 pages adapted in place, switching away from profile 3 and back returns the drifted
       values, and only 15 loaded profiles survive.
     - moderate
     - 16 profiles of 15 words plus a live area of 16 words. A profile is copied into the live area
       at a switch.
     - Bench run ``test=host`` (adapt on a profile, switch away, read it back).
   * - R6
     - The ADC window was read as change times, so a capture at the next edge with a small tree
       samples while the data changes.
     - serious
     - Capture on the rising edge with a deliberately late adc_clk. The limits hold the input
       delay to -min at most 3.4 ns and -max at least 8.6 ns against the pin.
     - Sign-off timing on adc_data at both corners, and the adc_clk insertion in the skew schedule.
   * - R7
     - SRAM input hold is not closed by the clock offset alone (1.04 ns of DIN hold against
       0.29 to 0.34 ns of clock to Q).
     - moderate
     - Bit-mask pins tied high, delay cells budgeted on data and address pins, corrected clock-to-Q
       figures.
     - Sign-off hold at both corners, and the fast-corner hold buffer area script.
   * - R8
     - Bounding each crossing at the destination period gives 8.0 ns on the read pointer into
       adc_clk, while it changes every 7.142 ns.
     - moderate
     - Every crossing is bounded at 7.0 ns in both directions.
     - Sign-off sdc and constrained checks against max_delay_ns.
   * - R9
     - The locked cell ceiling of 62,000 is three times the plan once the sign-off margin of 1.5
       is applied.
     - moderate
     - No change. The ceiling is twice the estimate, and the size is held by FFE_DIRECT_TAPS and
       the area goal added at RTL freeze.
     - Cell count of the first synthesis, in runs/.
   * - R10
     - The corridor beside the capture and preamble row is 337 um, under the plan's 400 um. Tie
       cells and the scan_en tree were left out of the area.
     - minor
     - Corridor stated as at least 300 um, and tie cells and the scan_en tree counted at the first
       synthesis.
     - Floorplan check in CI, and global-route overflow at the first placement.
   * - R11
     - With channel 3 dark and the transmitter 300 ppm fast, the other three queues overflow in
       about 0.2 ms and drop words while their lock stays 1.
     - serious
     - An unlocked channel follows a locked channel's frequency integrator, is left out of the
       release condition and has its DFE terms zeroed. Queue overflow drops the oldest symbol,
       sets a sticky bit and clears lock, and each ADC FIFO has a sticky overflow bit.
     - Bench run ``test=dark`` (lane 3 dark, 1,000 ppm). Bench run ``test=overflow`` forces a
       queue overflow, and ``test=registers`` a FIFO overflow.
   * - R12
     - An access in flight when the core resets can land after the reset or complete with stale
       data, and a cfg reset can let a frame boundary copy a changing set.
     - serious
     - Four-phase handshakes that watch the other side's reset flag, cfg_err for accesses in
       flight, shadow reset one cfg cycle after the apply is withdrawn, automatic apply after a
       core reset.
     - Bench runs ``test=sweep_core`` and ``test=sweep_cfg`` sweep each reset across a bridge
       transfer and an apply, and ``test=resets`` covers each reset alone and all together.
   * - R13
     - A bank behind a closed clock gate sees no edge during reset, so the NCO stays unknown and
       dec_valid goes X.
     - serious
     - Every clock gate is held open while its domain is in reset, with an assertion in the wrapper.
     - Four-state reset simulation (``make check-reset-xcheck``), and bench run ``test=resets``
       (cfg reset alone, defaults read).

Faults found after the review
-----------------------------

These changed the design after the plan was fixed. They were found by the reference model and the
benches, not by a second review, and a second review of them has not been held.

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - Failing case
     - Fix
     - Covered by
   * - A channel whose instant lies late in its vector keeps crosstalk that no tap reaches, sits at
       the lock count, drops and regains lock, and its queue slips (seed 1, phase 0.95: never locked).
     - Lock hysteresis (kept up to twice the count), and an unlocked channel takes its newest
       interpolant only when more than two entries behind.
     - Model sweep m01, unit test of dfe_slicer.
   * - With the instants on an ADC word boundary the words come as pairs of no instant and two
       instants, 93 M words/s against 125 M, and the FIFO overflows.
     - Timing recovery keeps a window of two words.
     - Model sweep m02, unit case timing_recovery_boundary.
   * - A dark lane's level words shrink with its noise, so it takes lock and holds up frame sync.
     - A lock window counts only when all four levels were decided in it (specification, "Lock
       detection"). The floor and quarter rule on the level words stays, but a dark lane under
       adaptation passes it in about one window in eight, so it does not keep the lane unlocked.
     - The bench's dark run checks that no dec_lock rises for 25,000 symbols with every lane dark
       under adaptation. Unit test dfe_slicer_tb.
   * - A lane that locks after frame sync drops the sync when it joins, and the other lanes' delays
       change while sync is reported.
     - A late lane joins in its own slot with only its own delay set.
     - Unit test of training, bench runs ``test=offset`` and ``test=skew``.
   * - After power-up the automatic apply copies profile 0 before the host loads it, and an
       unchanged selection is never copied again.
     - PROFILE bit 16 (reload) copies every channel's profile at the next apply.
     - Unit test of the register port, bench run ``test=workload`` on profile 0.
   * - With adc_clk stopped no word is lost, so lock and frame sync stayed up, while the
       transmitter ran on. When the words returned the frame counter was behind and the sampling
       phase had moved, and the lanes trained against the wrong preamble vectors with dec_lock
       still 1 (10 of 96 extra seeds of the resets run failed).
     - Lock is held clear on every lane once no vector has been decided for 64 core cycles, so
       lock, grouping and frame sync are acquired again when the words return.
     - Bench run ``test=resets`` (dec_lock low 1 us after the last word, with the ADC stopped and
       in reset), and 48 extra seeds of it.
   * - Lanes that lock within the first vectors after the first lock were never placed by
       instant, because the vectors released before the first measurement after a lock place no
       channel. They kept the arrival-order grouping, which could be a symbol off (314 such lock
       rises in 92 of 916 probe runs; skew seed 9 from one random start read DESKEW 0x1242
       against delays 2, 0, 2, 2).
     - Only one lane takes the first lock, and every other lane locks only once symbol_align has
       placed it since the first lock.
     - Bench run ``test=skew``, now with seed 9 from that random start (it failed before the
       fix).

Cases from a second reading of the plan
---------------------------------------

These cases came from a second reading of the plan and the requirements. Each was checked against
the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - 1
     - An unlocked channel's symbols arrive a core cycle after a locked channel's, a zero is
       released in its place, and it locks a symbol late, so its one-tap cross paths see the wrong
       symbol.
     - Fixed. Every interpolant carries its instant and an unlocked channel is placed by instant
       against the locked ones. With no channel locked, vectors still leave when any queue holds a
       symbol, which only affects acquisition.
     - Bench run ``test=skew`` (cross taps near -26), model runs m03 and later.
   * - 2
     - An ADC reset drops words while lock, frame sync and deskew stay, so lanes can mix symbol
       times.
     - Fixed. Every lane's lock is held clear while the core sees the ADC reset flag, which also
       takes the lanes out of the sync.
     - Bench run ``test=resets`` (ADC reset alone in mid-traffic).
   * - 3
     - A core reset while the host is between two related shadow writes makes the automatic apply
       copy a set that the host never committed.
     - Fixed. The register side remembers a shadow write made since the last APPLY request and
       then does not repeat the apply after a core reset. The core keeps its reset settings and
       STATUS.apply needed tells the host to finish the set and apply it.
     - Bench run ``test=resets`` (core reset after a shadow write that was not applied).
   * - 4
     - The LMS engines keep adapting the DFE weight of an unlocked channel whose term is switched
       off, so it drifts and returns wrong.
     - Already handled by the gate of the DFE words (specification, "LMS engine", update
       directions).
     - Unit test of dfe_slicer (update enables).
   * - 5
     - With the ADC stopped no frame boundary comes, a pending apply never completes and every
       further shadow write is refused.
     - Fixed. After 64 core cycles without a decision a pending apply goes ahead.
     - Bench run ``test=resets`` (apply with adc_clk stopped and with the ADC in reset).
   * - 6
     - A memory write caught by a core reset returns cfg_err but may already be done.
     - Fixed in the specification: the write may or may not take effect and lands whole.
     - Bench run ``test=sweep_core``.

Review of the revised floorplan
-------------------------------

The SRAM shelves were rebuilt so that each channel holds one macro row's pins and the read flops
sit at their pins (specification, "Floorplan"). Before that layout was signed off, the revised
floorplan section was reviewed by a reviewer who had no part in it and was given only the
requirements and that section, with the kit's LEF and Liberty files for facts.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The rails are stacked from Metal1 to TopMetal1 under every TopMetal1 strap, and each stack's
       Metal5 pad blocks 3 of the 9 Metal5 tracks of a row there, where the mouth count held back
       15%. Counted so, the first channels (105.84 and 75.60 um) fall short of 45% for 151 and 108
       nets.
     - serious
     - The rows behind the four open rows of each channel are cut, so that part has no rails and
       no stacks. The 45% rule stands on the measured factor of 1.6.
     - Global route of run r18: no overflow inside any channel.
   * - F2
     - A street 20 um east of the coefficient memories would lie under the preamble memory, over
       its address, clock and control pins.
     - moderate
     - Each stack of macros that ends at one east edge gets its own street, over its height only,
       and a street that would meet another macro's halo is left out. The street beside the
       coefficient memories ends below the capture row.
     - Floorplan check (open cell rows in front of every pin edge).
   * - F3
     - With the SRAM clocks 0.6 ns early, data-in hold at the slow corner is still -0.155 ns before
       delay cells, and without the offset -0.755 ns, which needs two delay cells a pin.
     - moderate
     - The offset stays at 0.4 to 0.7 ns early, so one delay cell a pin closes hold at both corners.
     - Sign-off hold at both corners. SRAM input hold slack per macro (scripts/sram_paths.tcl).
   * - F4
     - The test ports in the middle third of the south edge could sit under the south shelf, which
       blocks Metal1 to Metal4 on the core's lower edge.
     - moderate
     - The test ports start east of the south shelf, its halo and its street (flow/pins.tcl).
     - Floorplan check (pin sides).
   * - F5
     - The count of 105 nets for a coefficient memory could not be rebuilt from the LEF (86 if port
       A only reads).
     - minor
     - No change: port A also carries the host's writes. The section now lists the counted pins.
     - Count printed by macro placement.
   * - F6
     - TopMetal1 straps alone give 5.8% density against the 25% minimum, and the block has no fill.
     - minor
     - No fill in the block. Fill and density are left to the SoC, as the integration notes say.
     - Not run: density rules.
   * - F7
     - The section did not state the SRAM clock offset, nor where cfg_clk and the domain resets are
       placed.
     - minor
     - The section now refers to the offset and its reason, and places cfg_clk and cfg_rst_n with
       the register port and adc_clk and adc_rst_n with the ADC pins.
     - Floorplan check (pin sides).
   * - F8
     - The block takes the whole 3% IR limit, although a hierarchy shares it between levels.
     - minor
     - The integration notes give the SoC the rest of the 3% above the block's measured drop.
     - Sign-off IR check.
   * - F9
     - The fast cell Liberty is at -40 C and the SRAMs' at -55 C, so the fast hold corner mixes
       temperatures.
     - minor
     - No change: the kit ships no other pair. The mix is noted with the corners.
     - Not run: a matched fast corner.

Review of the clock gating
--------------------------

Release 1.1 put 116 more register banks behind clock gates (specification, "Clock gating"). The
revised clocking sections were reviewed by a reviewer who had no part in them and was given only the
requirements and those sections, with the kit's Liberty files for facts. The reviewer worked enable
setup and hold at the gate, scan shift and reset through the gates, the FIFO words and their
crossing, gated against free neighbours, and the scheduled offsets. These held, each for a reason
now given in the specification: enable setup leaves at least 2.7 ns on the deepest enable with
the widest gate lead, enable hold at least 0.11 ns with no lead, the cell ignores its enable while
the clock is high, SCE opens every gate in shift mode, a gated bank takes its reset at the same edge
as a free one, a FIFO word settles at least 6.9 ns before the read side takes it, and the ADC
capture flops and DFE decision registers stay free-running. The faults follow.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Every gate opens in reset, so a reset of one domain alone clears data that the other domain
       still reads. (a) An ADC reset jumps the write Gray pointer (binary 4 to 0 changes two bits),
       and if the jump were seen a core cycle before the reset flag the reader would take words
       that were never written. (b) A core reset clears the bridge's answer while the cfg side may
       still take it, so the host would get the reset value with a normal acknowledge.
     - serious (as reported)
     - (a) Does not occur as stated: the flag leaves one adc_clk cycle (8 ns) before the pointer,
       and both crossings are bounded at 7.0 ns, so the first core edge that can take the pointer
       also takes the flag, and a metastable flag stage resolves no later than the pointer's next
       edge. What remains is older than the gating (release 1.0 reset the words the same way): a
       word cleared by the ADC reset can be taken in the cycle in which the flag's first stage
       samples, so one wrong sample can enter a lane while the same flag clears every lane's lock.
       Listed under "Open findings". (b) Does not occur: the cfg side takes the answer together
       with the acknowledge, which the same core reset clears, and a read waits three cfg cycles
       for the core's reset flag. Either guard alone closes the case.
     - (b) Unit test of the register port: a core reset of the minimum length at each of 80 core
       cycles of a core register read and a memory read, from five cfg_clk start edges. Every
       read ends with its word or with cfg_err. A scratch copy without both guards failed it 50
       times with 0x00000000 and no error.
   * - G2
     - The rule keeps pipelines that step every cycle free, yet the FFE and DFE stages that load
       on every valid vector are gated. Their estimates use the duty of a run that is disabled
       for a fifth of its time: at the 89% of steady traffic the five stages save 0.45 mW, not
       1.27 mW. The threshold row left out its 120 new copy flops.
     - moderate
     - The rule now says that a stage loading on every valid vector pays from about 17 flops in
       steady traffic, and the steady-traffic figures are given beside the table. The threshold
       row counts 320 free flops and 120 new copies behind the same gates (1.65 mW).
     - Measured duty and power of every gate (specification, "Gate figures").
   * - G3
     - The clock report reads insertion with the nominal extraction and no derate, which puts the
       latest register 0.13 ns (extraction) to about 0.25 ns (with the 5% late derate) earlier than
       the sign-off's slow view, and gating adds a cell to the gated branches.
     - moderate
     - The specification gives the sign-off's own clock figures beside the report's. On run r27
       the sign-off's mean core_clk arrival at the slow corner is 1.71 ns and the report's latest
       register 1.88 ns, so even the report's latest plus 0.25 ns stays below 2.7 ns.
     - Clock report (``make check-clocks``) and the sign-off's clock figures.
   * - G4
     - The lead of a gate over its flops was given as 0.2 to 0.5 ns, while the kit's tables give
       about 0.5 ns for 16 flops and more for larger banks, and no figure covers it.
     - minor
     - The figure is corrected from the layout (0.63 ns for the 448 flops of the FFE products on
       run r27) with the deepest enable's slack.
     - Sign-off setup of every gate's enable (clock gating checks, both modes and corners).
   * - G5
     - The crossing list leaves out the FIFO storage words, which the read side takes as
       qualified data.
     - minor
     - Listed. The constraints already bound every path from one functional clock to another at
       7.0 ns, the storage words included.
     - Sign-off crossings and sdc checks.
   * - G6
     - The DFE terms and thresholds load only when their sources differ from the held copy, so a
       derived register that reset to anything but the function of its reset copy would stay
       wrong until a source moved.
     - minor
     - Holds: the copies and the derived registers all reset to zero, and the function of zero
       words is zero. The invariant is stated in the specification.
     - Unit test of the DFE slicer, which checks terms and thresholds from reset on.
   * - G7
     - A reference to a section that the reviewed sections did not hold, "the wrapper asserts
       this", and the SRAM offset given three ways.
     - minor
     - Reworded. The offset's target stands once, in "Clock trees and skew schedule".
     - Not a test matter.

Open findings
-------------

These were found by extra bench seeds, unit tests and probes after the cases above. Each was
worked through against the reference model and the bench, and its status says whether it is open,
closed, or fixed by the ECO of release 1.2. The runs of the bench findings are in the extra bench
runs (``make extra-runs``). The last eight rows are the mutants that survived the sign-off mutant
check of release 1.1 (run r29: 27 of 30 caught, and 15 of 20 in control logic), numbered as in its
draw. Each was applied by hand to a scratch copy of the RTL to see its test fail. With the present
bench the sign-off catches 28 of 30 and 15 of 20 on release 1.1 (run r31) and on release 1.2 (run
r32), because it judges mutants by the bench alone.

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - Failing case
     - Status
     - Evidence
   * - Pre-cursor case at 100 ppm: a lane that is unlocked while another lane is locked can take
       thousands of symbols to lock. Of 990 bench seeds, 11 miss the promise of lock within 20,000
       symbols (99th percentile 21,013, seed 18 after about 36,000, seed 839 at 14,098 before the
       first-lock rule). The lane is not held at a wrong sampling phase. Its own DFE tap and first
       post-cursor FFE tap lag behind (median 18 and -20, against 28 to 40 and -24 to -43 when
       lanes lock), the uncancelled post-cursor gives 79 to 120 of 256 errors per window, and
       sign-sign LMS on these decisions moves the two taps slowly. The Mueller-Muller error then
       has no consistent sign. Six such windows in a row are seen on lanes of 626 of the 979 seeds
       that lock in time, so the late seeds are the tail of ordinary acquisition and not a separate
       state. Resets seed 148 shows the same at 0 ppm without a pre-cursor (lock 22,325 symbols
       after a core reset).
     - Open. The RTL matches the model bit for bit on a failing run, so the gap is in the specified
       algorithm. Three rules were tried and not taken. A lane unlocked for 16 windows running its
       own integrator within 300 ppm of the locked lane's still missed on seed 247 and lost lock on
       seed 131. A phase sweep of eight windows, started after ten windows without progress, left 2
       of 990 seeds late (one of them new) and slowed 33 seeds by up to 6,900 symbols. A step of
       half a symbol, taken when six windows in a row have more than twice LOCK.count errors and a
       Mueller-Muller error sum under an eighth of its magnitude sum, and ten windows have brought
       no new lowest count, gave the best figure: 987 of 990 seeds pass (all but seed 543 and the
       two of the next row), 99th percentile 17,952 symbols, and resets seed 148 passes. It made
       seed 543 late (23,571 symbols against 19,218) and slowed seven other seeds by 1,300 to 4,100
       symbols, because the signature cannot tell a lane about to lock from a stuck one. Without
       the ten-window condition the step slowed 65 of 210 seeds. A restart of the lane's equalizer
       from its profile, or larger LMS steps for it, left more seeds late.
     - Extra seeds of bench run ``test=precursor`` (2 to 991) and ``test=resets`` (1 to 150, and 1
       to 50 from a random start), on the RTL of commit 752436c, with a monitor of each window's
       error count, Mueller-Muller error sums and coefficient words. The twelve sign-off runs pass.
   * - Pre-cursor case at 100 ppm, seeds 667 and 721: a lane loses its symbol alignment near symbol
       16,400 to 17,500 after lock and makes about 10,600 symbol errors.
     - Closed, a fault of the bench. The lane (lane 3 of seed 667, lane 2 of seed 721) locked after
       frame sync and then made one decision error within the 32 symbols of its first preamble, so
       it did not join. Because it had not been locked at the preamble before, that counted as its
       second miss, and frame sync fell for every lane as the specification says. The search
       window expired (deskew range error), and one frame later sync was found again with every
       lane, which set the lane's delay from 0 to 1. The bench had started its symbol checks while
       sync was down and took that correction for a lost symbol. Timing recovery and symbol_align
       show no event on the lane (no held word, no word without an interpolant, no overflow, no
       lock change), so the model and the RTL are unchanged. The bench now reads STATUS after the
       first preamble that follows the last lock, waits for frame sync again if it has fallen, and
       checks in the pre-cursor run that the four lanes leave aligned.
     - Extra seeds 2 to 201 of the pre-cursor run, with 667 and 721. Before the bench change 197
       passed, 3 locked late (seeds 18, 45 and 167, the finding above) and 2 lost alignment (667
       and 721). After it 199 passed, the same 3 locked late and none lost alignment. Sync fell
       with an expired window in 4 of these 202 runs (15, 195, 667 and 721), and in 15 and 195 the
       lane's right delay was its old one. The twelve sign-off runs passed before and after. Unit
       test of training (a late lane that misses its first preamble).
   * - An unlocked lane is placed within 0.625 symbol of the centre of the locked heads. With a
       single locked lane as the anchor, two lanes can be placed on opposite sides of it at exactly
       that limit and end up a whole symbol apart (instants 0, -5, 2 and 3 quarter samples).
       Measured 1,000 vectors into each all-locked stretch, lanes were a whole symbol apart in 15
       of 1,599 stretches of 200 extra resets runs and in 2 of 990 pre-cursor seeds (128 and 605),
       and 7/8 symbol apart in 70 and 36. Most stretches lie within 3 to 6 quarter samples.
     - Open, no rule found. Every lane must find a place, so its window must span a whole symbol,
       and a locked lane does not move. Even placed one at a time against the centre of the lanes
       placed before, with a window of exactly one symbol, four lanes can end 7/8 symbol apart
       (0, -4, 2, then 3 or -5), and any margin for the jitter of a lane at the edge of its window
       brings back the whole symbol. A half-open window of one symbol, which bounds the spread at
       placement to 7/8, still left 5 stretches a whole symbol apart after the loop jitter and
       failed 3 of the 200 resets runs (a lane a symbol off after frame sync, and symbol errors
       through a cfg reset alone). At 7/8 symbol the later lane keeps 0.97 of the crosstalk of its
       neighbour's next symbol, so such a bound would gain little.
     - Extra seeds of bench runs ``test=resets`` (1 to 150, and 1 to 50 from a random start) and
       ``test=precursor`` (2 to 991), on the RTL of commit 752436c, with a monitor of the instants
       of every released vector.
   * - An ADC reset alone clears the FIFO words at its first adc_clk edge. A word that the read side
       takes in the same core cycle in which the reset flag's first stage samples high can be taken
       while it changes, so one wrong or metastable sample can enter a lane. The same flag clears
       every lane's lock one cycle later. Found while working the review's case G1.
     - Fixed in release 1.2 by the ECO. The storage words have no reset, their gates stay shut
       while the ADC domain is in reset, and no word loads then. A word changes only at a write
       that also steps the Gray pointer into a free slot, so every word that the read side takes,
       also before it sees the flag, holds the sample that its pointer step announced.
     - Unit test ``cdc_fifo_reset``: 1,144 ADC resets of 640 ns at 143 core phases and 15 adc_clk
       offsets, with the flag's crossing delayed 0 to 7 ns. On release 1.1 a cleared word is
       presented after 109 of 143 resets with no delay (read_clear already high), and with
       read_clear still low after 3 to 109 resets at each delay from 1 ns on (5,728 errors). The
       patched RTL passes. A scratch FIFO that presents one word twice fails it.
   * - Training gives no reference to the first vector of each frame (the wrap uses a stale
       index), and a few vectors after each frame sync miss their streamed reference, where the
       specification gives one to every vector below FRAME.preamble.
     - Fixed in release 1.2 by the ECO. The next index takes the lane's delay when the next
       vector is a frame's first, and the preamble stream holds vectors 32 to 47 while there is no
       sync and restarts only at an apply or a frame start in sync. Still open: vectors decided in
       the two core cycles after sync is found, and after a lane joins, have no reference, as the
       specification now says, because the indices are rebuilt from the new delays.
     - Training unit test without its two exclusions: on release 1.1 it fails with 102 missing
       references (96 first vectors of a frame, 6 streamed vectors 49 to 54 after a sync), and it
       fails on seeds 1 to 40 with 73 to 128 misses each; the patched RTL has none on those seeds.
   * - The training unit test passes on its default seed, but 29 of seeds 1 to 40 fail once on
       "reference for unlocked lane 0", on release 1.1 and on the release 1.2 patch alike, always
       where the test drops lane 0's lock in the case of a lane that slips while unlocked.
     - Closed as a fault of the test. The reference of a vector is registered from the lock that
       training sampled at the edge before, so the vector decided in the cycle in which a lane's
       lock falls can still have its reference, and the lane has left the sync at the next edge.
       The specification now says so. The test dropped the lock at the clock edge and compared it
       with the reference registered at that edge. It now accepts a reference in the cycle in which
       the lock falls and none after it.
     - Training unit test, seeds 1 to 40, on release 1.1 and on the patch: 0 failures. Scratch
       copies of training that give a reference to a lane a cycle after it left the sync, to a
       locked lane outside the sync and to every lane fail it on 30, 40 and 40 of those seeds.
   * - In 24 further bench runs ``test=resets`` (random starts), release 1.1 passes 23 and the
       release 1.2 ECO 22. The ECO's new miss is random start 303 of seed 3, where a lane locks
       at 25,121 symbols after a core reset, later than the specified 20,000.
     - Open, the same gap as the first row. The ECO changes only the training references and the
       FIFO words, which alter the decisions that the LMS sees and so the course of acquisition.
     - Bench runs on the RTL of release 1.1 and of the patch, run by name outside ``make
       extra-runs``.
   * - The unit test of the register port leaves cfg_regs.core_fresh, set_unapplied,
       status_fresh, stream_idle and setting_lock_floor unconnected and drives the 24-bit
       shadow_lock from 16 bits, so it never exercises the rule of no automatic apply after an
       unapplied write, nor STATUS.apply needed.
     - Closed. The test connects every port between cfg_regs and the bridge, with shadow_lock at
       24 bits, and checks that no automatic apply follows an unapplied write, that STATUS.apply
       needed reads 1 until APPLY, that reset values are applied after a cfg reset, and that a
       pending APPLY is taken after a core reset.
     - Unit test ``cfg_port``. Scratch copies of cfg_regs with set_unapplied tied to 0, with the
       change flag never set, and with STATUS bit 21 tied to 0 each fail it.
   * - The Liberty view of the cfg ports lies up to 12 ps from flat timing at the slow corner,
       against the model check's 10 ps (80 of 942 figures of ``make views``): late clock to output
       earlier and input hold shorter than flat timing with OCV. Release 1.0 lay within 4 ps.
     - Fixed. The model writer's timer gave the select net of the clock multiplexers, which
       test_mode holds, no slew, while flat timing carries its 0.83 ns through the select arc into
       the late clock. The models are written with test_mode free and the scan clock inputs of the
       multiplexers disabled, and every figure lies within 1 ps of flat timing.
     - ``make views`` model check, runs r28 and r29 (failed), and runs r32 and r33 on the layouts
       of release 1.1 and 1.2 (passed). ``make views-held-select`` shows the timers' difference on
       five cells (11.3 ps with the select held, 0.6 ps free).
   * - From one random start state (``+verilator+seed+213``) every bench run stops at 9 ns on the
       two-port wrapper's assertion that its ports never meet on one word, because the
       synchronized reset starts high and the random state is checked before the reset arrives.
     - Fixed. The assertion is checked from the first cycle in which the wrapper sees its reset
       low. The flag that records this is read only by the assertion, so synthesis leaves it out
       and gives the same netlist as before.
       A scratch copy in which port A takes port B's address whenever port B is enabled still
       stops on the assertion at 931 ns, after the reset, from the default start and from this
       random start.
     - Bench run ``test=resets`` from this random start, which stopped at 10 ns before the fix and
       passes after it.
   * - Mutant 17: scan_clk held at 1 at the core clock multiplexer. In test mode the core domain
       gets no clock, so its six scan chains cannot shift and the bridge cannot answer. Functional
       mode is unchanged, and no bench run used test mode.
     - Closed. The registers run now starts in test mode with core_clk and adc_clk held low, and
       STATUS.core ready, DESKEW, STICKY and a preamble and a coefficient word must answer on
       scan_clk alone.
     - Bench run ``test=registers`` on the mutant: STATUS.core ready never rises and every bridge
       access is refused with cfg_err. The design passes, and the sign-off mutant check now counts
       the mutant as caught (28 of 30).
   * - Mutant 28: bit 3 of training's load counter inverted. The sixteen preamble words are then
       fetched in another order (words 0, 2, 4 and 6 change places with 8, 10, 12 and 14), and
       every preamble register holds the same word when the load ends.
     - Stays. The reference waits for the end of the load, so only a preamble match within the 16
       cycles after an apply could differ, against registers that are half old and half new. The
       specification does not define that match, and a transmitted preamble can end there only
       while frame sync is down.
     - Reasoning on the RTL. The training unit test and the bench pass on the mutant.
   * - Mutant 31: timing recovery of lane 1 keeps its word whenever the NCO difference is
       negative, also in the cycle in which CONTROL.enable falls. The unit then misses one pop
       while disabled, where the specification has it pop every word. At the top one word leaves
       the FIFO a cycle later, which no port shows unless the FIFO is full.
     - Closed by the unit case timing_recovery_disable from the reference model, which drops the
       enable in cycles where a word is kept (64 of them in 3,000 cycles).
     - ``tests/unit/run_datapath.sh`` on the mutant: 1,968 of 3,000 cycles differ, the first a pop of
       0 against 1 at the first such disable. The design passes.
   * - Mutant 91: bit 2 of lane 2's profile-copy counter inverted. The counter then reads 4, 1, 6,
       3 and so on, still reads 15 in the sixteenth cycle of a copy, and every copy restarts it, so
       the copy's length, addresses and busy flag do not change.
     - Stays, equivalent in function. The count is read only by the copy's own next state.
     - Induction on the copy block, with its clock gate written as an enable, against the same
       block with the bit inverted: copy_active and copy_address are equal from reset (Yosys sat,
       induction length 16). The LMS unit test passes on the mutant.
   * - Mutant 93: lane 1's engine forgets that a host access is outstanding and takes a held
       request again in each cycle until the bridge drops it, so one access gives several
       acknowledges in a row. The bridge takes the first. At the top only an apply that turns
       adaptation on between two repeats of a live write would show it, as a refusal of a write
       that landed.
     - Closed by the LMS unit test, which now fails an acknowledge that is high in two cycles in a
       row (a target answers each request with one).
     - LMS unit test on the mutant at 3 and 5 taps: "acknowledge high in two cycles in a row".
       Before the check the test failed on it only through reads of 0. The design passes.
   * - Mutant 94: lane 0's host read never takes the write data of the word that port B writes in
       the same cycle. A read of the inner level word while adapting waits for the first free slot,
       in which that word is written back, and returns the word before the step where the
       specification gives the new value. The bench cannot time a read to the core cycle.
     - Closed by the LMS unit test, which times 80 reads around the write-back of one step at the
       ports (the coefficient register loads at the write-back edge) and wants the stepped word
       from that edge on.
     - LMS unit test on the mutant with the wrapper's assertion taken out: 48 of 80 reads (3 taps)
       and 51 (5 taps) at the write-back edge return the old word. With the assertion, the
       assertion stops the test first. The design passes.
   * - Mutant 108: the bridge's 45 held request flops load in every core cycle outside a cfg
       reset, not only when an access starts. They copy the register side's held access, which
       changes only when an access starts there, after the core's acknowledge of the last one. A cfg
       reset changes it too, but the core then sees cfg_flag, which stops the load until the reset
       ends, and by then every target has answered (in about 20 core cycles, against 640 ns).
     - Stays. The mutant costs clock edges and changes no port.
     - Reasoning on the RTL. A scratch trial of 40 cfg resets of the minimum length, each while a
       target held its answer for 40 core cycles, passed on the mutant with the request checked at
       the target in every cycle.
   * - Mutant 109: when an access starts while the core's acknowledge of the last one is still
       seen high, the register side of the bridge leaves its start state for an unused state and
       goes idle without an answer, and the port never answers again. At the specification's
       clocks the acknowledge is seen low before the host's next access reaches that state, so
       only a core clock slower than cfg_clk shows it.
     - Closed by the bridge handshake unit test, which runs core_clk at 160 ns under back-to-back
       accesses with cfg_req held.
     - Unit test on the mutant: no cfg_ack for the read after the first write, nor for any access
       after it. The design passes.

Release 2.0
-----------

Release 2.0 is a new base layout with spare cells, built from the RTL of release 1.2. The reading of
release 1.2 and the work on the new layout gave these findings. The run records are
``runs/r34_release_2_0.rst`` and ``runs/r31_release_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - Failing case
     - Status
     - Evidence
   * - The block had no spare cells, so any functional fix after the base masks needed a new mask
       set.
     - Fixed. 131 spare groups (gates, buffers, inverters, 68 scan flops, 48 clock gates) cover
       the block within 130 um along x and y for every gate and 260 um for the flop and the clock
       gate (specification, "Spare cells").
     - ``make check-spares`` on the layout of run r38 (all rules met), and its self-test, in
       which a moved spare, a changed cell, a spare output joined to logic and a missing spare
       each fail.
   * - The spare groups were first placed after the first global placement, which places without
       the pins. There the control units lay far from where the final placement put them (the
       register bridge's flops about 870 um apart in x), so groups meant for the control logic and
       the clock of each spare flop followed a placement that no longer held.
     - Fixed. The groups are placed after the global placement with pins, and each spare flop
       joins its domain's scan chain next to the nearest chain flop.
     - Flop centroids of the release 1.1 build at both placements. Run r34's layout had the
       first way; r35, r36 and r38 the second.
   * - Moving the scan stitch to after the global placement with pins, together with the
       spares, left the LMS coefficient paths of lane 0 1.1 ns short after the clock tree.
     - Not taken. The stitch stays after the first global placement, where it was.
     - Scratch build of commit 6e43f83's parent with the stitch moved: slow setup -1.10 ns after
       the tree and -0.55 ns at the ECO stage, against +0.49 ns and +0.33 ns with the stitch in
       place.
   * - The select net of the clock multiplexers came from the test_mode pin over 0.117 pF with
       0.827 ns of slew, which the flat timer and the timing-model writer read differently.
     - Fixed at the cause. A buffer beside each multiplexer drives its select alone (0.063 ns).
       The first layout with the buffers lost them to the timing repair after the tree, so they
       are dont_touch.
     - Model check of run r38's views with the select held and free (specification, "Clock trees
       and skew schedule").
   * - The GDS of the release 1.2 ECO differed between runs r32 and r33 built from the same DEF.
     - Fixed. The difference was the time stamps of the library and its 409 cells, which the GDS
       merge writes from the clock. The gds stage now sets them to 1970-01-01, and the same DEF
       gives the same GDS bit for bit.
     - Record-by-record comparison of the two files (only BGNLIB and the 409 BGNSTR records
       differ, 2026-12-23T23:58:38 against 2026-12-24T01:17:15). Builds of the same release 2.0 DEF
       in the work tree and in the fresh clones of the release runs gave one GDS hash each.
   * - The ECO stage's list of nets routed again missed 19 nets that the router changed around
       them, one a core_clk leaf net. A metal-only fix must know every net it touches.
     - Fixed for metal-only ECOs, whose list is taken from a comparison of the two DEFs' wiring
       (``eco/README.rst``). The functional ECO stage keeps its own list, and the release 1.2
       record stands as it was.
     - The metal-only ECO trial of release 2.0 (run record) and the comparison's self-test.
   * - The model check timed the block's clock pins at zero input transition only.
     - Fixed. It also times every figure at the transition that the constraints' driving cell
       gives each clock port (0.029 to 0.124 ns at the slow corner on release 2.0), and fails on
       either figure.
     - ``make views`` of run r38, and the self-test with a Liberty whose transition index is
       pushed out, which fails all 314 slow figures at the constraints' transition.
   * - The README gave 518 of 25,385 compare points left to random simulation on both release
       1.1 and 1.2. Release 1.1 gave 516 in runs r31 and r33, the ECO 518 in r32 and r33, and a
       rebuild of release 1.2 outside this record is said to have reported 677 and 676, a figure
       that no output kept here shows.
     - Explained. The count follows the netlist: the prover stops each compare point after a
       fixed number of conflicts, with no time limit and no seed, so the same netlist gives the
       same count (r31 and r33) and a netlist changed elsewhere moves which points run out.
       Release 2.0 gives 518 (run r38; 519 and 523 on the layouts of runs r36 and r35) and the
       figure is quoted with its run.
     - ``points.txt`` of the rtl check in each run's output folder. 319 of release 1.1's 516
       points are in the MIMO FFE products, not in timing recovery as the README said.
   * - The clock trees of release 2.0 have 3,195 buffers against 2,929 in release 1.1, and clock
       buffer power is 2.1 mW higher (15.2 against 13.1 mW in the workload run of run r38).
     - Explained in part. The spare flops and clock gates are not the cause: the same flow with
       their clocks left open built 3,340 buffers. Their own clock pins take 0.5 mW. The rest
       follows the new placement. Release 2.1's scratch builds show that the place of the clock
       multiplexers is not the cause (section "Release 2.1").
     - Buffer counts of the tree in both builds, and the power of each instance class in runs
       r33 and r38.

Release 2.1
-----------

Release 2.1 is a fix in metal and via layers on the spares of release 2.0 (specification,
"Release 2.1 on the spares"). The reading of release 2.0 gave these findings. The run record is
``runs/r40_release_2_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - Failing case
     - Status
     - Evidence
   * - Training gives no reference to the vectors decided in the two core cycles after frame sync
       is found, and after a lane joins none to the joining lane in the next two cycles and none to
       the other lanes in the second (the specification's own listed gap).
     - Fixed in part. The lanes already in the sync keep their reference through a join (four
       spare flops and 14 spare gates, metal and vias only). The references of every lane in the
       two cycles after sync and of a joining lane in the two cycles after it joins stay open:
       they need the rebuilt index in the cycle of the lookup, and the first mapping that gave
       the second cycle after sync and join alike failed setup by 2.40 ns.
     - Unit test of training (``eco/release_2_1/30_unit_tests.patch``): 45 references missing on
       the release 2.0 RTL, none on release 2.1; it also fails when the new register is taken
       out of the enable. Timing of the first mapping in the run record.
   * - No sign-off mutant lands on the new lane_ready register, and the bench passes on release
       2.0 and 2.1 alike, so only the unit test tells them apart. The unit test finds joins and
       the lanes in the sync from the internal sync_lanes register.
     - Open, listed.
     - Mutant list of the sign-off run of the patched RTL (``runs/release_2_1_verification.rst``).
   * - The README's cells row gave the synthesized count (54,761), which holds no spare, clock tree
       or repair cell.
     - Fixed. The final layout's cells are counted by class beside it (``make
       check-cell-classes``): 68,317 cells, fill and decap aside, on release 2.0 and 2.1 alike.
     - Run record ``runs/utilization_and_cells.rst`` and the check's self-test.
   * - Utilization was given three ways for one layout (56.9% and 61.2% in the README, 0.569 and
       61.4 to 61.6% in the flow's log, 56.5% and 59.3% in the floorplan check).
     - Fixed. The specification defines it once ("Floorplan"), and the floorplan check measures
       it at start, placed and final: 56.9%, 59.3% and 61.2% on release 2.0. The legalizer rounds
       the macros to whole rows (0.4 point), and the old check counted only the synthesized cells
       still in the placed layout.
     - ``make check-floorplan`` on the layout of run r39, and its self-test.
   * - The figures of 677 and 676 compare points left to random simulation, given for a rebuild
       of release 1.2, are shown by no kept output.
     - Closed. They are not used. Every count in the documents is quoted with its run (518 on
       release 2.0, run r38).
     - ``points.txt`` of the rtl check of each run.
   * - The three clock multiplexers are placed by the placer and sit in the middle of the die, and
       core_clk's latest arrival rose from 1.619 ns (release 1.2) to 1.853 ns and the trees from
       2,929 to 3,195 buffers.
     - Explained in part, with a plan. Two scratch builds of release 2.0 placed them beside their
       pins (core_clk 2.062 ns, skew 0.253 ns, 3,238 buffers, clock power 15.69 mW) and at the
       centroid of their sinks (1.971 ns, 0.202 ns, 3,274 buffers, 16.56 mW), against r38's 1.853
       ns, 0.223 ns, 3,195 buffers and 15.71 mW. Both were worse, so the next base layout leaves
       them to the placer (specification, "Clock trees and skew schedule"). The cause of the
       0.23 ns rise is still open.
     - ``runs/clock_mux_plan.rst`` (runs cmux-pins and cmux-sinks, ``CLOCK_MUX_PLAN``, off by
       default, and the default build equal to the release).
   * - Standing findings of release 2.0: the lock tail, the lane spread, mutants 28 and 108, the
       equivalent mutant 91, no metal fill, nominal SPEF, and the functional ECO stage's own list
       of nets routed again.
     - Open, listed in the README of release 2.1 with their figures, unchanged by it (the lock tail is
       11 of 15 extra runs on both releases, at the same lock times).
     - ``make extra-runs`` on the RTL of both releases (``runs/release_2_1_verification.rst``).
   * - The metal-only trial's proof against the RTL ended undecided after 5,393 s on 33 compare
       points.
     - Listed. For release 2.1 the sign-off's equiv check against the resynthesized patched RTL
       decided every point (runs r40 and r41). The project's own proof of release 2.1's final
       netlist ended undecided after 5,393 s on 28 points, and did not pair the four lane_ready
       registers, named after their spare flops in the layout (64 points rest on them).
     - ``make metal-eco-equiv`` log (run record ``runs/r40_release_2_1.rst``).

Release 3.0: the 160 MHz grade
------------------------------

The revised sections of the specification ("Clocks, resets and modes", "Speed grades", "Timing
budgets", "Floorplan", "Clock trees and skew schedule" and "Scan") were reviewed by a reviewer who
had no part in them and was given only the requirements, those sections, the locked limits of both
grades and the data of the scratch layout s160 after its ECO stage (its sign-off timing reports of
run s160b at 6.25 ns, and those of s160 at 7.142 ns). The reviewer worked the worst path of each
class at the slow corner with 5% OCV, hold at the fast corner beside each scheduled offset, scan
shift, the SRAM input hold at both corners and the area budget.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The ADC capture window assumed 0.4 ns (slow) and 0.2 ns (fast) from pin to flop. The layout
       has 1.006 ns on adc_data[24] at the slow corner and 0.391 ns on adc_data[12] at the fast
       corner, so the window's lower edge is about 2.0 ns slow and 1.25 ns fast, and fast setup is
       +0.159 ns, not the 0.3 ns promised. A fast tree of 1.0 ns would have met the old target
       (0.9 to 2.5 ns) and failed setup by about 0.22 ns.
     - moderate
     - The window is derived from the traced path, and the clock report holds the fast ADC capture
       arrival to 1.25 ns and more (slow 2.0 ns).
     - ``make check-clocks`` on the release layout; sign-off setup at the fast corner.
   * - V2
     - The definition of utilization still divided by the release 2.0 core (2,675,260 um2), which
       would put the release 3.0 start at 57.06%, outside 56% +/- 1%.
     - moderate
     - The definition names the core of the current outline (2,722,825 um2), which the floorplan
       check reads from the DEF.
     - ``make check-floorplan`` (56.0% at start on run r42).
   * - V3
     - The floorplan section said the SRAM read could spare the early clock. At 6.25 ns the worst
       read has +0.482 ns with 0.527 ns of offset in it, so -0.045 ns without.
     - minor
     - Corrected: at 160 MHz the read needs the offset.
     - Sign-off setup, SRAM read class.
   * - V4
     - The channel pin counts did not add up (coefficient memory 107, not 105; north first
       channel 152, not 151), and the release 2.0 die is 2,850,553 um2.
     - minor
     - Corrected. The channel heights still hold (74.0 of 75.60 um and 105.1 of 105.84 um).
     - flow/macro_place.tcl computes the heights from the netlist.
   * - V5
     - The function was not the same at 160 MHz: the RTL bench at 6.25 ns failed sweep_core
       (writes refused after a core reset) and offset at -1,000 ppm (three captured training
       errors of lane 3).
     - serious
     - sweep_core: the register side repeated the last apply one cfg_clk edge after it showed core
       ready, so a shadow write in the next access was refused (at both grades, hidden at 140 MHz
       by the bench's access order). Core ready now waits for that apply
       (``runs/apply_core_reset_160.rst``). offset: the training reference was right in every
       cycle. Lane 3's adaptive levels moved after the bench read them, which the faster LMS step
       rate per symbol at 160 MHz makes more likely (``runs/training_reference_160.rst``). The run
       passes after the bridge fix, which shifts the host's timing, and the check's sensitivity
       stays listed.
     - Bench 18 of 18 at both grades; the bridge unit test fails 18 and 19 of 25 resets on the old
       RTL and passes on the new one.
   * - V6
     - The clock gating section said the deepest gate enable has more than 2.5 ns of slack. At
       6.25 ns it has 2.236 ns, and the tightest enable is a reset term with 0.521 ns.
     - minor
     - Corrected with the 160 MHz figures.
     - Sign-off gating check.
   * - V7
     - The sections said the 6.0 ns crossing and reset bounds hold in both grades, while the
       140 MHz limits allow 7.0 ns.
     - minor
     - The specification says the constraints use 6.0 ns in both grades, tighter than the 140 MHz
       limits.
     - Sign-off sdc check (longest set_max_delay) under both configurations.
   * - V8
     - The budgets had no row for the LMS write-back into port B, the tightest datapath at 6.25 ns
       (+0.296 ns, with 0.87 ns of clock skew against it, part of it the SRAM offset).
     - minor
     - Row added, with the offset charged to it (about +0.20 ns at the offset's limit).
     - Sign-off setup; the ECO stage's repair of that path on run r42.
   * - V9
     - The DFE decision registers' target (no offset, within 1.0 ns) cannot protect the loop, which
       has +0.488 ns.
     - minor
     - The specification says so. The loop is covered by sign-off setup on every layout, and the
       registers' spread by the unintended-skew limit.
     - Sign-off setup, DFE loop class.
   * - V10
     - The ADC class's miss after global placement (-2.31 ns) was put down to the missing adc_clk
       tree, but the placement constraints carry the 3.4 ns stand-in latency, and with it the
       class does not miss.
     - minor
     - Corrected in the specification. The stand-in is an ideal clock latency, which also delays
       the edge that launches the pins' input delay, so on the paths from the pins it cancels and
       the class reads as if it had no latency. It takes effect only inside the adc_clk domain.
       The paths from the pins are judged after the tree, where they meet (+1.243 ns slow).
     - ``make path-classes`` output of run s160 (kept in the run record); sign-off setup.

Release 3.0: findings of the reading of release 2.1
---------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - Failing case
     - Status
     - Evidence
   * - Training gives no reference to any lane in the two cycles after frame sync, nor to a joining
       lane in its two cycles.
     - Open and listed. Release 3.0 takes release 2.1's lane_ready register into the RTL and no
       more; the rest would put the index rebuild in front of the lookup.
     - Training unit test (release 2.1's scenario, also at 78% of cycles with a decision).
   * - The project's own proof of release 2.1's final netlist did not pair the lane_ready
       registers, which the layout named after their spare flops.
     - With the register in the RTL the proof of release 3.0's final netlist was run; its decided
       and undecided points are in the run record.
     - ``make equiv STAGE=6_final`` (``runs/r42_release_3_0.rst``).
   * - The repair classes were large (7,150 repair cells, 2,476 tie cells) and not broken down.
     - Closed. ``make check-cell-classes`` gives the repair cells by kind. On release 2.0 load_slew
       is the largest by area, two thirds of it on the scan enable net (8,057 pins after the scan
       swap) and the core reset's copies; 1,144 of the tie cells hold unused flop resets and 1,310
       SRAM pins; the 1,355 synthesis buffers are removed at the floorplan and rebuilt by repair.
     - ``runs/repair_kinds.rst``; ``make repair-trees`` and ``make repair-violations``.
   * - The core_clk arrival of release 2.0 is 0.23 ns later than release 1.2's, cause open.
     - Still open. Release 3.0's tree, built to the same settings, is later again (2.196 ns latest,
       3,331 buffers, 18.4 mW at 140 MHz), in a larger core with more registers.
     - ``make check-clocks`` and the sign-off power of run r47 (specification, "Speed grades").
   * - The count of compare points that the rtl check leaves to random simulation was said to follow
       the netlist, but a rebuild gave 678 where r38, r39 and r41 gave 518 on the same layout.
     - Closed. The count holds while the check's prover finishes and rose to 678 when the prover
       was cut short on a loaded core (one run), without a note from the check. It is quoted with
       its run, from runs whose prover wrote its output (523 of 25,460 on run r47).
     - ``runs/rtl_random_points.rst`` (runs points-1 to points-4).
   * - The equivalence tool's name stood outside tools/ (the metal ECO's self-test and a run record).
     - Fixed. The verdict pattern and the log excerpts are in tools/.
     - ``grep`` of the tree outside tools/.
   * - Standing findings: lock tail, lane spread, mutants 28 and 108, 91 equivalent, no metal fill,
       nominal SPEF, the functional ECO stage's own net list.
     - Open, listed in the release notes ("Release 3.0", "Open at release") with release 3.0's
       figures (lock tail 2 of 15 at 140 MHz and 0 of 15 at 160 MHz; new survivor 7 not yet
       examined).
     - ``make extra-runs`` at both grades; mutant lists of run r47.

Release 4.0: the area recovery
------------------------------

The revised sections of the specification ("DFE and slicer", "LMS engine", "Clocks, resets and
modes", "Size", "Floorplan", "Clock trees and skew schedule" with "Clock gating", "Scan" and "Spare
cells") were reviewed by a reviewer who had no part in them and was given only the requirements and
those sections. The reviewer worked the outline, the pin pitches, the reset table, the slicer's held
words, the scan enable tree and the clock figures through step by step. Checked and found
consistent: the outline (56.1% at start, die 2,771,677 um2), the final cell area, the pin spans, the
channel mouths, the scan enable buffer count, the SRAM and ADC offsets, the crossing bound, the reset
length and the timing of the held words against release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Host writes to live words had no outcome in these sections: a write that meets an engine
       write-back, a write that port B makes to the same word in the same cycle, and a write to a
       DFE word with adaptation off, which changes the memory but, as far as the text said, not the
       held word that the loop uses.
     - high in the text
     - None needed in the RTL. The interface gives the outcome (a live write is refused with
       cfg_err while adaptation runs, and held until a copy ends), and the engine loads a host live
       write into its registers as a write-back. The LMS section now says so.
     - Locked bench (test host); the LMS unit test's live write checks; sign-off bench of run r49.
   * - W2
     - The text let a word reuse the last update vector every round, so with the ADC stopped for
       10 us at 140 MHz every enabled word would take 87 steps with no data behind them.
     - high in the text
     - None needed in the RTL: a word's step clears its pending bit and only the next vector sets
       it again. The LMS section now says so.
     - LMS unit test: one vector, then 100 rounds without one, steps each word exactly once; it
       fails on a copy of the engine that reuses the vector (``runs/lms_vector_once.rst``).
   * - W3
     - The reset rule named the LMS accumulators as registers that keep their reset, but they are
       memory words. Adaptation enabled before the host loads the profiles takes unknown words.
     - medium
     - The rule names the coefficient and held registers, and the LMS section says that the
       automatic apply after a core reset copies the memory as it is and that the host loads and
       applies the profiles before it enables adaptation, as the interface requires.
     - Four-state reset check (make check-reset-xcheck) on the release RTL.
   * - W4
     - "Loads it in the cycle after the request" could be read as one cycle after port B's write,
       when port B already carries the next word, so a read of word 251 in slot 13 would return
       word 252.
     - medium
     - The text names the edge: the answer register takes the write data at the edge that writes
       it into the memory, as the RTL does (host_bypass is true in the cycle of the port B write).
     - LMS unit test: timed reads at adaptation write-backs and at a copy's write-back.
   * - W5
     - The Size table put the cost of the joined words off the DFE loop, but the slicer's sums and
       thresholds now start at the engines' held words, and no slack was given for them.
     - medium
     - The worst path from a held word has +0.87 ns at 6.25 ns on run r49 (slow corner, flow
       extraction); the table gives it.
     - Sign-off slack of run r49 at both grades.
   * - W6
     - A profile copy "loads the coefficient register", which the slicer words no longer have, so
       after a copy the terms and thresholds could stay at zero.
     - medium
     - None needed in the RTL: a copy loads every word as a write-back, the slicer words through
       the stage with their flag. The text says so.
     - LMS unit test (held words equal the live words of the cycle before); locked bench.
   * - W7
     - The middle band was given as 900 um, the release 3.0 figure; the release 4.0 core leaves
       855 um, and the corridors are 29 um narrower.
     - low
     - Figures corrected (855 um, corridors 465 and 608 um).
     - Text only.
   * - W8
     - The spare figures mixed releases (90 lattice groups, bins of about 114 um), and a spare
       clock gate's test enable is tied low, so a fix that uses one would stop its bank's chain in
       shift mode unless it also rewires the test enable.
     - low
     - Figures corrected to release 4.0. A fix that uses a spare clock gate cuts its test enable
       from the tie and joins it to the nearest scan_en tree net (integration notes and "Spare
       cells").
     - make check-scan on any ECO layout.
   * - W9
     - The rule said that the gates of banks without reset stay shut in reset, but the symbol
       queue's gates are open in reset.
     - low
     - The rule names the symbol queue as the exception (its entries take the reset outputs of
       timing recovery). The answer register's gate is shut in reset, as the rule says.
     - Four-state reset check.
   * - W10
     - The 2.7 ns insertion limit is checked on the flow's extraction, which reads about 0.13 ns
       less than the sign-off's at the slow corner.
     - low
     - Release 4.0 gives the latest core_clk register both ways (see "Clock figures").
     - make check-clocks and make clock-arrival-terms on run r49.
   * - W11
     - "The cell ceiling holds with 17% to spare" could be read against the final layout, which has
       64,268 cells.
     - low
     - The text says that the ceiling counts the synthesized cells, as the sign-off's size check
       does, and gives the final count.
     - Sign-off size check.
   * - W12
     - The "Clock gating" subsection appeared twice in the excerpt.
     - none
     - Not a fault of the specification: the excerpt given to the reviewer held the subsection
       twice, once inside "Clock trees and skew schedule".
     - -

Review of the functional mends after release 4.0
------------------------------------------------

The RTL of release 4.0 was mended for nine functional faults, in timing recovery (integrator range
and retry), lock detection (the four-level window), training (preamble registers, frame sync and the
search window), the apply boundary and the register bridge's resets. The specification's sections
whose architecture changed ("Timing recovery", "Lock detection", "Training and deskew", "Capture
ring", "Register port and bridge") were then reviewed by a reviewer who was given only the
requirements and the specification. The reviewer worked the acquisition figures against the new
integrator limit, the retry against late first locks and the lock window, profile copies against the
frame sync rule, host writes against the preamble stream, applies taken without a frame boundary,
and a reset of one domain after another. X3's hold in timing recovery was added after the review and
was reviewed on its own later (Y1 to Y6).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The only acquisition figure was -449,872 units at +1,000 ppm with a 24-bit integrator, 1.7
       times the new limit, and the text did not say that the lock times come from the model with
       the 19-bit saturating integrator and the retry. The pre-cursor case runs only at 100 ppm,
       while the lock time is claimed at up to 1,000 ppm with and without the pre-cursor.
     - medium
     - Documents. "Timing recovery" gives the 24-bit figure as the reason why acquisition can meet
       the limit and says that the lock times come from the 19-bit saturating model with the retry,
       whose runs record no integrator extremes. "Reference channel" says that the model runs the
       pre-cursor case at 100 ppm only, so the pre-cursor lock time at 1,000 ppm rests on the
       requirement.
     - Nothing: the pre-cursor case at 1,000 ppm is not run.
   * - X2
     - Beside a locked channel the retry counts from the first lock, which comes as late as 11,775
       symbols (pre-cursor, model). A lane held in the false equilibrium retries at 11,775 + 8,192
       = 19,967 symbols and locks at least 512 symbols later, over 20,000.
     - medium
     - None in the RTL this release. "Timing recovery" states the case as a known limit, with the
       arithmetic, and that the extra runs at 140 MHz lock within 19,231 symbols at worst.
     - ``make extra-runs`` (seed 167 at 19,231 symbols). Open.
   * - X3
     - The retry timer and lock detection count the same symbols on the 256-symbol grid, so a lane
       could lock at the window end at which its retry fires, on windows measured before the jump.
     - medium (high if the retry wins)
     - RTL and model: dfe_slicer passes each lane's good-window flag to timing recovery. A retry
       that falls due while the flag is set waits and fires at the first symbol at which the flag
       is clear, and the flag counts only with the lane's levels in view. A first version skipped
       the retry instead, which Y1 and Y4 showed to be faulty. Stated in "Timing recovery".
     - The bench's clean-channel acquisition check (``test=skew``) and the extra runs (see Y1).
       The model's table was unchanged by the first version and was not run again with the wait.
       No test forces the coincidence.
   * - X4
     - Every profile copy holds lock clear, so a reload of all four profiles drops frame sync under
       the rule that sync falls while no lane is locked, and "held clear" was not defined.
     - medium
     - Documents. A copy clears the lane's lock, window and good-window flag (the copy is part of
       its lock clear), so the lane locks again only after two new good windows, at least 512
       symbols after the copy. A copy on every locked lane drops frame sync, and a new search finds
       it once the lanes lock ("Lock detection"; interface, "Frames and configuration").
     - Bench run ``test=host`` (reloads) passes. The drop of frame sync itself is not checked by a
       test.
   * - X5
     - Only preamble words 0 to 15 write through. The 16-vector stream buffer, which holds vectors
       32 to 47 at a frame start, is read again only at a restart, so when a host write to those
       vectors is seen while frame sync is down was not stated.
     - medium
     - Documents. "Training and deskew" gives the stream's restarts (core reset, apply, the last
       vector of a frame in sync, the loss of sync with the last lock) and when a write made while
       sync is down is used. The interface's "Preamble memory" agrees, and the release 1.2 section
       names its restarts as that release's.
     - Not tested while sync is down. The training unit test writes a new preamble while sync
       holds.
   * - X6
     - An apply taken while the stream is idle or the receiver disabled takes effect at once,
       mid-frame. Capture entry 0 then holds the first vector decided after it, not position 0,
       and a FRAME.length at or below the counter's position makes the counter wrap at the next
       vector.
     - medium
     - Documents. The interface's position-0 and last-vector sentences ("Frames and
       configuration", "Capture ring") hold for applies taken at a frame boundary, and the outcome
       of an apply taken at once is given. The specification's "Capture ring" and "Register port
       and bridge" agree.
     - Bench run ``test=resets`` takes applies with the ADC stopped and in reset. Capture entry 0
       and the frame length after such an apply are not checked.
   * - X7
     - When frame sync is found in the cycle in which the free-running counter flags a boundary, an
       apply pending then can be taken there.
     - low-medium
     - None in the RTL this release. The interface states it as the one exception to the boundary
       rule, with its outcome (the new set from position 32, 33 or 34, capture entry 0 holding that
       vector), and lists it under "Requests that meet".
     - Not tested.
   * - X8
     - After a core reset with an unapplied write (apply needed), a cfg reset clears the shadow set,
       so apply needed reads 0 while the core still has its reset settings and waits for APPLY.
       Core ready stays 1, because a cfg reset leaves the ready count.
     - medium
     - Documents. The interface's cfg_rst_n row states both.
     - Bench run ``test=resets`` (cfg reset with apply needed: no apply, live word kept). Unit test
       cfg_port.
   * - X9
     - The cfg side's copies of the core's status, the ready count and the mark of an owed apply
       are unknown until the first core reset, so a power-up with a cfg reset alone leaves them
       unknown.
     - medium
     - Documents. The interface's "Resets" and the integration notes' reset row require the core
       reset, alone or with the others, before the first access at power-up, as the core's own
       state is unknown until then.
     - Four-state reset check (``make check-reset-xcheck``) with all resets asserted.
   * - X10
     - The mark of an owed apply was not said to drop when the repeat is taken, so a later cfg
       reset could seem to repeat it.
     - low
     - Documents, one clause in "Register port and bridge" and the interface's cfg_rst_n row: the
       repeat also needs the core's flag of no apply since its reset, which the first apply
       clears, so a later cfg reset never repeats it.
     - Bench run ``test=resets`` (cfg reset alone in mid-traffic, after which the core keeps
       running). Unit test cfg_port (no apply after a cfg reset that follows the core's first
       apply).
   * - X11
     - The condition that every lane uses all four levels within any 256 symbols stood only in the
       specification. FRAME.preamble = 300 with a lane that uses only +3 and -3 is a legal setting
       that breaks it.
     - low
     - The interface states the condition once, in the LOCK row, and "Preamble memory" gives the
       example. The specification's derivation points to the interface.
     - Text only.
   * - X12
     - (a) The capture ring's bound of one cycle for a host read fails at a restart, which writes
       entry 0 to memory 0 right after an even entry. (b) FREQUENCY of a lane that follows a locked
       peer was not defined.
     - low
     - (a) "Capture ring" gives a wait of at most two cycles at a restart. (b) The FREQUENCY row
       says that an unlocked lane with a locked peer loads its integrator with the peer's, so it
       reads the peer's value two core cycles late.
     - (a) Not checked: the capture ring unit test bounds a read at 40 cycles and places none at a
       restart. (b) Not checked.

Review of the retry hold
------------------------

After X3's hold was added, the rule that holds a retry was reviewed by a reviewer who was given
only the requirements and the specification. The reviewer worked runs of good and bad windows
against the timer's due moments, the order of events within one cycle, a fall of the peer flag, a
lane held unlocked by the floor rule and the timer's place within the lane's windows. The RTL and
the model were changed for Y1, Y3 and Y4, and the documents for all six.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - A retry that fell due while the lane's last window was good was skipped, and the next came
       a full period later. A lane whose windows run good, bad, good, bad, with a good one before
       every due moment, never retries, and the lock-time statements did not allow for a lost
       retry.
     - medium
     - RTL and model: the retry waits (retry_waiting) and fires at the first symbol at which the
       flag is clear. While the lane may lock, the wait lasts at most one window (256 symbols),
       because an unlocked lane with its levels in view cannot have two good windows in a row
       without locking. "Timing recovery" reworks the late-lock limit: with a peer's first lock at
       11,775 symbols the retry falls due at 19,967, can wait up to one window, and the lane locks
       one window or more after the move, beyond 20,000.
     - The bench's clean-channel acquisition check (``test=skew``, every lane locked after 9,232
       symbols at 160 MHz) and the extra runs. No test forces a wait.
   * - Y2
     - Which window result the timer sees, and the order within one cycle of a due retry, a window
       end, a lock, a clear and a change of the peer flag, were not defined.
     - medium
     - Documents. "Timing recovery" states that the flag is a register updated at a window end,
       so the timer sees the last window completed before the symbol at which the retry falls due,
       that a waiting retry fires at the first symbol at which the flag is clear, and that a lock
       or a clear in the same cycle cancels a due or waiting retry. A retry due or waiting in the
       cycle in which the peer flag changes still fires, and the count restarts behind it.
     - Text only.
   * - Y3
     - The count restarted only when the peer flag rose. After the last lock fell, a count taken
       beside the peer ran on, so the first retry with no channel locked could come well before
       16,384 symbols and cut into the reacquisition.
     - medium
     - RTL and model: the count restarts whenever the peer flag rises or falls. Stated in "Timing
       recovery".
     - Not tested. The unit case timing_recovery_retry has no fall of the peer flag.
   * - Y4
     - The good-window flag ignored the floor rule. A lane held unlocked by the floor rule with
       good windows kept the flag set and skipped its retry at every due moment, so it never
       retried.
     - medium
     - RTL and model: the flag is the last window good and the levels in view (level_visible), so
       a lane held by the floor or quarter rule retries. A lane that may not lock yet because
       symbol_align has not placed it can still have good windows in a row, and its retry then
       waits as long as they last. "Timing recovery" states this as a limit of the design.
     - Not tested.
   * - Y5
     - The interface's FREQUENCY row did not say that, with no channel locked, a retry restarts the
       integrator from zero, so FREQUENCY returns to 0.
     - medium
     - Documents, one sentence in the FREQUENCY row.
     - The unit case timing_recovery_retry checks the restart inside the unit. FREQUENCY is not
       read at a retry.
   * - Y6
     - The specification had retries fall at window ends. After a restart of the count the timer
       need not be in step with the lane's windows, and a profile copy zeroes the window count but
       not the timer, so a retry can fall inside a window.
     - low
     - Documents. "Timing recovery" notes the offset and says that the lane locks one window or
       more after the move.
     - Text only.
