Kenora-RX release notes
=======================

Kenora-RX has been released as base layouts (1.0, 1.1, 2.0, 3.0, 4.0, 4.1) and as fixes made on a released
layout (1.2 as an ECO, 2.1 in metal and via layers on the spares). Each release was signed off by
the sign-off command under ``--release`` in a fresh clone with an empty build folder, and its run
record in ``runs/`` has the reports. The newest release comes first.

Release 4.1
-----------

Release 4.1 mends nine faults of release 4.0 that were seen at the ports with legal input, and is
a new base layout of the mended RTL on the flow of release 4.0. Ports, registers, memories,
throughput and the two speed grades are unchanged. Four of the faults were serious: a lane that
never locked on a clean channel, frequency integrators that ran to their limit so that no lane
locked again, a dark lane shown locked, and a lock lost inside a frame-sync search that gave wrong
delays and doubled vectors. Each fault has a test in the top-level testbench that fails on the RTL
of release 4.0, and the sign-off plants each fault again in a copy of the project and requires
that test to fail (``signoff/kenora_rx.faults.toml``, ``tests/faults``).

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault of release 4.0
     - Mend (specification section)
     - Test that fails on release 4.0
   * - An apply reached the units one and two vectors after the frame boundary, and vectors left after the enable was cleared
     - The boundary is flagged while a frame's last vector is decided, the slicer drops vectors with the enable, and the capture ring takes the apply a cycle later ("Register port and bridge", "Capture ring")
     - skew run: capture entry 0 is position 0, the training switch at the boundary, the last vector out with the enable cleared
   * - Training withheld references below vector 32 in the frame of an apply
     - The preamble registers are loaded after a core reset and written through by the host ("Training and deskew")
     - skew run: every inverted preamble symbol has its reference
   * - A lane could sit at a false timing lock and never lock
     - A retry timer moves an unlocked lane half a symbol ("Timing recovery")
     - skew run: a clean channel locks every lane within 20,000 symbols
   * - The integrators ran to +-2^23 and the lanes did not lock again
     - The integrator saturates at +-2^18 ("Timing recovery")
     - pre-cursor run: FREQUENCY stays within +-2^18, and every lane locks after LOOP returns
   * - Frame sync outlived every lock
     - Sync falls while no lane is locked ("Training and deskew")
     - resets run: sync falls with the locks
   * - A dark lane under adaptation locked
     - A lock window counts only when all four levels were decided ("Lock detection")
     - dark run: no lock in 25,000 symbols with every lane dark
   * - A lock lost in a search window ended the search with wrong delays
     - The window keeps its lanes required ("Training and deskew")
     - skew run: lock falls in failing searches
   * - The first access after a cfg reset was refused and STATUS read 0
     - The cfg side's copy of the core is not cleared by a cfg reset ("Register port and bridge")
     - resets run: first access after a cfg reset
   * - A cfg reset in the apply-needed state applied the reset values
     - The repeat is owed only to a core reset ("Register port and bridge")
     - resets run: cfg reset with apply needed

The retry and the lock rule changed the architecture, and the revised sections were given a design
review (design review, "Review of the functional mends after release 4.0" and "Review of the retry
hold"). The review changed the retry twice: it waits while the lane's last lock window was good,
and the good-window flag counts only with the levels in view. The same reading corrected the
interface and the specification in several places (the apply taken while the stream is idle, the
preamble stream while frame sync is down, a reload of every profile, the cfg reset with apply
needed, the power-up order of the resets).

Two bench tests also came from the surviving mutants of release 4.0 (the own DFE tap's sign and the
slicer words after a core reset, ``runs/mutants_bench_tests.rst``), since the testbench is no
longer locked.

Synthesis of the mended RTL gives 53,293 cells with 7,262 registers and 1,349,738 um2, SRAMs
included, against 52,678 cells, 7,190 registers and 1,340,122 um2 for release 4.0 by the same
command. That took the release 4.0 outline to 56.51% at start, over its bound, so the outline was
derived again at 56%: die 1,372.80 by 2,033.64 um (2,791,781 um2, 20,104 um2 more than release
4.0). On the new placement the SRAM clocks are scheduled 0.5 ns early instead of 0.6 ns, because
the tree builder met 0.6 ns by making the whole register tree about 0.35 ns later, which left shift-
mode hold misses whose repair broke setup (``runs/r53_release_4_1.rst``). The ECO stage's hold
repair aims 0.01 ns above its margin.

Release 4.0
-----------

Release 4.0 recovers area on the two-grade layout of release 3.0, for an SoC that wants the block
on a smaller die. The function, the ports, the memories and the throughput stay those of release
3.0, and the one layout is judged at 160 MHz and at 140 MHz as before. The locked limits of both
grades now allow a die of at most 2,800,000 um2 and at most 1,050,000 um2 of standard cells in the
final layout, fill and decap aside, which release 3.0 misses by 99,663 and 54,594 um2. Release 4.0
has a die of 2,771,677 um2 and 1,008,467 um2 of standard cells (run r49). The runs are in
``runs/area_release_3_0.rst`` and ``runs/r49_release_4_0.rst``.

What changed
~~~~~~~~~~~~

Each change gives its cost in area, power and timing against release 3.0. Area savings of the RTL
and synthesis changes were measured by synthesis of the RTL before and after; their timing by the
synthesis estimate and then by the layout. Power was measured on the whole release only.

=====================================  ===================================  ================================================
Change                                 Area                                 Timing and test
=====================================  ===================================  ================================================
Slicer reference levels formed in      -12,976 um2 of synthesis, 176        none measurable; unit tests and the bench at
the error stage from the held level    registers fewer                      both grades pass
words
One answer register for LMS host       -5,746 um2, 128 registers fewer      none measurable
reads, bypassed or not
DFE and level words kept once, held    -20,385 um2, 212 registers fewer     the slicer's sums and thresholds start at the
a cycle behind in each LMS engine                                           engines' held words: worst +0.87 ns at 6.25 ns
No reset on the FFE products and       -2,398 um2                           none; four-state reset check passes
outputs and on the SRAM read data
Registers equal from reset on joined   -11,700 um2 with scan twins, 219     the sign-off's RTL comparison follows the joins
by synthesis                           bits
Buffers that the floorplan removes     9,136 um2 off the starting count     none
left out of the starting count
Outline derived from the new area      die 2,771,677 against 2,899,663 um2  global route overflowed by 56 tracks until the
                                                                            streets widened (below)
Pins at a fixed pitch on each edge     none                                 ADC capture flops held at their pins, or the
                                                                            fast corner's ADC setup failed by 0.12 ns
SRAM pin ties merged, eight to a cell  -8,700 um2 of tie cells              none
Clock tree leaves aim at 150 ps        -21,000 um2 of tree cells, clock     core_clk latest register 2.042 against 2.196
                                       power -5.3 mW at 160 MHz             ns; clock slew 98.5 against 57.4 ps (typical)
Scan enable tree built at placement    8,412 um2 in place of about 9,800    none; 15 ns to spare in shift mode
                                       of repair
Setup repair margin 0.15 ns            part of the repair's total           setup +0.162 ns at 160 MHz against +0.209
Streets of 60 um, corners at 30%       none                                 overflow 23 tracks against 56 (release 3.0: 24)
density during global placement
=====================================  ===================================  ================================================

Power at the typical corner in the workload run fell from 91.1 to 84.9 mW at 160 MHz and from 85.0
to 79.2 mW at 140 MHz, 5.3 and 4.9 mW of it in the clock network. Two candidates were tried and
not taken: clock gates inferred by synthesis for the enable multiplexers (6,600 um2 of synthesis,
but cascaded gates put core_clk at 3.11 ns at global route and cost 10,000 um2 in the layout), and
resets taken off more datapath registers (within synthesis noise of about 2,000 um2).

The RTL changes after freeze are in ``rtl/mimo_ffe.sv``, ``rtl/sram_2p_256x32.sv``,
``rtl/lms_engine.sv``, ``rtl/dfe_slicer.sv`` and ``rtl/kenora_rx.sv``, each commit naming its
synthesis report and saving. The specification ("Clocks, resets and modes", "DFE and slicer", "LMS
engine", "Size", "Floorplan", "Clock trees and skew schedule", "Scan", "Spare cells") was revised
with them and reviewed (design review, "Release 4.0: the area recovery").

Cells by class beside release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  =================  =================
Class (``make check-cell-classes``)    Release 3.0 (r47)  Release 4.0 (r49)
=====================================  =================  =================
Synthesized logic                      53,080             49,648
Tie cells of the logic                 2,469              1,275
Spares with their tie cells            1,971              1,944
Clock tree buffers and inverters       3,331              2,093
Scan enable tree                       (in repair)        1,057
Repair buffers and rebuilt gates       8,097              7,403
Hold buffers                           716                202
Port buffers                           178                178
Antenna diodes                         498                468
All, fill and decap aside              70,340             64,268
=====================================  =================  =================

How it is built
~~~~~~~~~~~~~~~

With ``build/`` a link to an empty folder outside the checkout, ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` builds the layout once, runs the kit's extra DRC rules on its GDS beside
the rest, signs it off under ``signoff/kenora_rx_160.toml`` and under ``signoff/kenora_rx.toml``
with the limits above, writes the hand-off views of both grades, and runs the project's checks and
the unit tests.

Release 3.0
-----------

Release 3.0 is a new base layout for a derivative SoC whose main PLL runs at 160 MHz. The block is
the same in function, ports, memories, kit and throughput (125 MBd per channel from the 125 MHz
ADC, so a vector is decided on 78% of core cycles instead of 89%). The layout is built at 6.25 ns,
so the present SoC keeps its 140 MHz grade from the same masks. The functional constraints take the
core period as their only variable (``CORE_PERIOD``), and the sign-off judges the one layout under
``signoff/kenora_rx_160.toml`` and under ``signoff/kenora_rx.toml`` (specification, "Speed
grades"). The RTL is that of release 2.1 with its training fix folded in and two changes of the
register bridge, both made for failures that only the 160 MHz grade showed. The runs and what each
decided are in ``runs/s160_speed_grade.rst`` and ``runs/r42_release_3_0.rst``.

RTL changes
~~~~~~~~~~~

==================================  ======================================================  ==================  =================
Change                              Reason                                                  Area                Power
==================================  ======================================================  ==================  =================
Training: a lane_ready register     release 2.1's fix in metal, now in the RTL (lanes in    4 flops, about      not measured
per lane (from release 2.1)         the sync keep their reference after a join)             250 um2             apart
Bridge: core ready waits for the    bench run sweep_core at 6.25 ns: a shadow write made    83 um2 (one flop    not measured
apply that the bridge repeats       as soon as core ready read 1 was refused, because the   and its gates)      apart
after a core reset                  repeat started one cfg_clk edge later (at both grades,
                                    hidden at 140 MHz by the bench's access order)
Bridge: each lane's profile copy    gate-level bench run host at 6.25 ns (run r44): a copy  four 5-bit          not measured
busy status bit held 24 core        of 19 core cycles (119 ns) fell between two STATUS      counters, about     apart
cycles after the copy               reads                                                   20 flops
==================================  ======================================================  ==================  =================

Synthesis at 6.25 ns gives 55,143 cells against 54,786 for release 2.1 at 7.142 ns. The starting
utilization counts 1,526,316 um2 in the new core, 26,000 um2 short of the 57% bound (specification,
"Floorplan"). The power of each change was not measured apart. The whole block takes 2.6 mW more
than release 2.1 at 140 MHz (below). No pipeline stage was added, the DFE loop stays one core cycle,
and no timing exception was added.

What moved and why
~~~~~~~~~~~~~~~~~~

- The outline grew to the die limit. The synthesis at 6.25 ns needs a core for 56% that would pass
  2,900,000 um2, so ``flow/floorplan.py`` takes the largest 3:2 core within the limit (11.04 um wider
  and 18.90 um taller than release 2.0). The pins keep release 2.0's edges and order along each
  edge, but the pin placer now packs each edge's pins together (integration notes, "Pins and
  keep-outs").
- Power rose from 82.4 to 85.0 mW at 140 MHz (+2.6 mW), of which clock power 2.7 mW (18.4 against
  15.7 mW). The core_clk tree has 3,331 buffers against 3,202, and its latest register is 2.196 ns
  against 1.853 ns. The tree is built to the same settings as release 2.0 (clusters of eight sinks
  within 60 um, 0.3 ns of skew allowed, the SRAM clock pins 0.6 ns early), and it spans the larger
  core and 6,949 registers. At 160 MHz the block takes 91.1 mW, of which 20.1 mW in the clock
  network. The cause of the later core_clk arrival against release 1.2 (1.619 ns) is still open,
  and release 3.0 adds 0.34 ns to it.
- The layout needed four closure fixes that release 2.0 did not (``runs/r42_release_3_0.rst``).
  Gates that drive only an inner-channel SRAM's pins are held in front of them through global
  placement, because the write-back of channel 0 missed by 3.93 ns when the placer put its gate
  beyond the next macro. The repairs read the slow corner's wire capacitance
  (``flow/slow_rc.tcl``), repair keeps 15% of the slew and capacitance limits free, and the ECO
  stage mends the slew at SRAM inputs that repair_design leaves. Port buffers are kept out of the
  timing repair's reach.
- Global-route overflow fell from 41 to 24 tracks in the larger core.

Cells by class
~~~~~~~~~~~~~~

=====================================  =================  =================
Class (``make check-cell-classes``)    Release 3.0 (r47)  Release 2.0 (r39)
=====================================  =================  =================
Synthesized logic                      53,080             52,772
Tie cells of the logic                 2,469              2,476
Spares with their tie cells            1,971              1,887
Clock tree buffers and inverters       3,331              3,202
Repair buffers and rebuilt gates       8,097              7,150
Hold buffers                           716                223
Port buffers                           178                114
Antenna diodes                         498                493
All, fill and decap aside              70,340             68,317
=====================================  =================  =================

The repair cells by kind on release 3.0 are fanout 2,005, load_slew 1,964, max_cap 76, rebuffer
3,190, remap 861 and one ECO slew buffer (65,015 um2, 5.9% of the cell area), against 1,310, 2,660,
77, 2,719 and 384 on release 2.0 (58,848 um2, 5.4%). The largest kind of release 2.0 by area,
load_slew, sits for two thirds on the scan enable net, whose 8,057 pins exist only after the scan
swap, and on the core reset's inverted copies (``runs/repair_kinds.rst``). Release 3.0 has more
rebuffer and fanout cells because the repair works to 6.25 ns and reads the slow corner's wire
capacitance. It has more port buffers because every port buffer is now kept (the repair had
removed seven on run r43). Its 716 hold buffers (0.73%) are mostly sg13g2_buf_1 on shift paths and
at the SRAM inputs.

Figures beside release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 2.1 column is that of its work-tree run r40, whose layout is release 2.0's. The README
gives release 3.0 at both grades against the limits.

===============================================  ======================  =====================
Figure                                           3.0 at 140 MHz (r47)    Release 2.1 (r40)
===============================================  ======================  =====================
core_clk period                                  7.142 ns                7.142 ns
Power, typical corner, workload run              85.0 mW                 82.4 mW
Setup slack, every mode and corner, 5% OCV       +0.238 ns               +0.274 ns
Hold slack, every mode and corner                +0.068 ns               +0.079 ns
core_clk insertion delay, latest register        2.196 ns slow           1.853 ns slow
core_clk unintended skew                         0.299 ns slow           0.223 ns slow
SRAM clock offsets and ADC capture arrival       all 30 met              all 30 met
Hold buffers, fast corner                        0.73%                   0.16%
Static IR drop per rail                          0.11%                   0.11%
Die area                                         2,899,663 um2           2,850,553 um2
Utilization at start / placed / final            56.1 / 58.4 / 60.9%     56.9 / 59.3 / 61.2%
Outline                                          1,397.3 x 2,075.2 um    1,386.2 x 2,056.3 um
Global-route overflow                            24 tracks               41 tracks (2.0)
Signal layers                                    Metal2 to Metal5        Metal2 to Metal5
DRC and LVS (kit decks)                          clean                   clean
Sustained throughput (workload run)              125.0 MBd               125.0 MBd
Synthesized cells                                55,143                  54,786
Final layout cells, fill and decap aside         70,340                  68,317
Bench runs on RTL and gate level, coverage       all pass, 99.7%         all pass, 99.7%
Mutants caught, all modules                      27 of 30 (90%)          28 of 30
Mutants caught, control logic                    15 of 20 (75%)          15 of 20
Spare reach, gates / flops and clock gates       126.5 / 232.9 um        119 / 242 um
Power of the clock network                       18.4 mW                 15.7 mW
Cell area, placed                                1,104,594 um2           1,081,029 um2
===============================================  ======================  =====================

Open at release
~~~~~~~~~~~~~~~

These items were open when release 3.0 was signed off, with their figures and causes (design
review, "Release 3.0" and the earlier sections, and the run records). The README lists them in
short.

- A lane that is unlocked while another is locked can take thousands of symbols to lock, because
  its post-cursor taps adapt slowly on wrong decisions. ``make extra-runs`` fails 2 of its 15 runs on
  the RTL of release 3.0 at 140 MHz (pre-cursor seeds 167 and 921 lock after 20,017 and 28,695
  symbols, beyond the specified 20,000) and passes 15 of 15 at 160 MHz (``EXTRA_RUNS_DESIGN=
  design_160.json``), against 11 of 15 failed on releases 2.0 and 2.1. The only RTL change that acts
  there is the bridge's later core ready after a reset, which shifts every run's start, and how it
  moves each seed was not traced. At 160 MHz the LMS loops take 14% more steps per symbol, since a
  word steps once per round of 16 core cycles, and they lock sooner. The misses stand in
  signoff/pending under the project's own key ``extra-runs``.
- The same faster step rate lets the adaptive levels wander further. The bench's training capture
  check (run offset at -1,000 ppm) failed at 6.25 ns before the bridge fix on lane 3, whose levels
  moved 12 quarter LSB after the bench read them (``runs/training_reference_160.rst``). It passes
  now, because the fix shifts the host's timing, and the check stays sensitive to it.
- An unlocked lane is placed within 0.625 symbol of the centre of the locked heads, so with a single
  locked anchor two lanes can end up a whole symbol apart (15 of 1,599 all-locked stretches of extra
  resets runs on release 2.0).
- Training gives no reference to the vectors decided in the two core cycles after frame sync, nor to
  a joining lane in the two cycles after it joins. The specification keeps this listed, and it was
  not taken into the RTL of release 3.0.
- Of the sign-off's mutants, 27 of 30 and 15 of 20 are caught (run r47, both configurations). The
  survivors are 7 (a DFE term gate's reset_active held at 1, new with the RTL of release 3.0 and not
  yet examined), 28 and 31 among all modules, and 91, 94, 95, 108 and 109 in control logic. 28 and
  108 change no port and stay with their reasons, 91 was shown equivalent by the project's own
  induction proof, and unit tests catch 31, 94 and 109, which the sign-off does not count. 95 (the
  LMS engine's host-write compare held at 0) is new in this draw and was not examined either.
- The block has no metal fill, and the kit's density rules were not run. The kit's extra DRC rules
  have no result on the release 3.0 GDS. ``make signoff-extra-drc`` was broken by the move of the
  decks table into the shared settings (fixed in a13f0a9), and the run started after the fix had not
  ended after an hour on one core when work stopped (they passed on release 2.0 and 2.1). The SoC
  fills the block.
- The three SPEF views are identical because the kit has nominal extraction rules only.
- The sign-off's comparison of the layout with the RTL rests on random simulation for 523 of its
  25,460 compare points (both sign-off runs of r47). The count is not fixed by the netlist. It holds
  while the check's prover finishes and rises when the prover is cut short (678 in one run on a
  loaded core), and the check passes without a note then. It is quoted with its run, and only from
  a run whose prover wrote its output (``runs/rtl_random_points.rst``).
- The project's own equivalence proof of the final netlist (``make equiv STAGE=6_final``, the
  lane_ready registers now in the RTL) ended undecided after its budget of 3,000 s on three threads,
  with 1,702 compare points not decided, all 47 outputs and 1,758 macro pins in the comparison
  (run equiv30, ``runs/r42_release_3_0.rst``). The sign-off's own equiv and rtl checks pass.
- The functional ECO stage (``make eco``) lists only the nets it routed itself.

How it is built
~~~~~~~~~~~~~~~

Release 3.0 is commit ba1c64e, the last before the limits of release 4.0, or 31808e2, the commit of
its release run r48. The commits after 31808e2 change documents and the target that runs the kit's
extra DRC rules. Run r48 was ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of
31808e2 with an empty build folder. It built the layout once (DEF SHA-256 330c1af5676530fb..., GDS
dfe60716de054e6d..., bit for bit those of the work-tree run r47 at the same eight threads) and gave
SIGNOFF PASS with 31 checks under ``signoff/kenora_rx_160.toml`` and under
``signoff/kenora_rx.toml``, the lock and the record included. It wrote the hand-off views of both
grades, whose model checks passed (largest difference 3.8 ps) with complete manifests, ``make
checks`` and ``make unit`` passed, and ``make signoff`` exited 0 after 3,690 s. ``.ci/run`` passed
its 8 steps in 558 s in a fresh clone of the same commit with an empty HOME, and in 598 s in one of
212fb59. A rebuild follows "Rebuilding an earlier release" below, whose note on the lock applies.

Release 2.1
-----------

Release 2.1 is a fix in metal and via layers on the routed layout of release 2.0, made of its spare
cells (``eco/release_2_1``, specification "Release 2.1 on the spares"). In release 2.0 one register
held back every lane's training reference in the cycle after a lane joined the frame sync, while
the index registers were rebuilt. A lane that is already in the sync keeps its delay, so its index
does not change, and release 2.1 holds back only the lanes whose index is rebuilt. Each lane takes
a spare flop (lane_ready) that holds its sync bit of the cycle before, and spare gates join it to
the lane's reference enable. After a join the other lanes now keep their reference in the second
cycle.

The fix used 18 spares and no cell was added, removed, resized or moved. The router changed 45 nets
(42 that the change touches, 3 moved aside, against a goal of 62), and the GDS XOR against release
2.0 found no base layer changed. Timing and power are those of release 2.0 (setup +0.274 ns, hold
+0.079 ns, 82.4 mW, IR drop 0.11%). A first mapping that gave the rebuilt index to the lookup in
the second cycle after sync and join alike passed the equivalence check but failed setup by
2.40 ns, because the rebuild then lies in front of the lookup, so the references of the first two
cycles after a sync or a join stay open. The project's own proof of the fix's final netlist
against the patched RTL ended undecided after 5,393 s with 28 compare points not decided, while
the sign-off's equiv check decided every point (``runs/r40_release_2_1.rst``,
``runs/release_2_1_verification.rst``).

Release 2.1 is commit b7569e9, or f33f63e, the commit of its release run r41, which builds release
2.0 and then the metal fix of ``eco/release_2_1`` on it. Run r41 signed off both with SIGNOFF PASS
and 31 checks each, rebuilt the fix bit for bit (DEF 7f0d122919ce9bdc, GDS f6dee95dd43f4832) and
exited 0 after 3,556 s.

Release 2.0
-----------

Release 2.0 is a new base layout from the RTL of release 1.2, whose two fixes (training references
after frame sync, and the ADC FIFO words through an ADC reset) had been made as an ECO and are now
part of the RTL. The layout carries spare cells, so that a functional fix after the base masks can
be made in metal and via layers alone (specification, "Spare cells"). Its 131 groups hold 1,887
cells with their tie cells, 21,980 um2 or 2.1% of the standard-cell area, and reach every logic cell
within 119 um for a gate and 242 um for a flop or a clock gate. A buffer beside each clock
multiplexer drives its test_mode select, and the buffers are kept from the timing repair, which had
removed them on run r35 and left the select with 0.62 ns of slew.

Power rose from 78.8 to 82.4 mW, mostly in the clock trees (15.25 against 13.12 mW in the workload
run, 3,195 buffers against 2,929). The spare sinks did not make the trees larger, and the clock
multiplexers now sit in the middle of the die instead of by the east pins, but the growth was not
traced further. core_clk's latest arrival moved from 1.619 to 1.853 ns at the slow corner. Setup slack is +0.274 ns and hold
+0.079 ns. The release run r37 was repeated as r39 after CI found 3,774 supply pins of the spares
unconnected on the placed layout, which the flow now joins at placement. The GDS is written with
fixed time stamps from this release on, so a rebuild gives the same file. A metal-only trial on a
copy of the layout (``eco/trial_2_0``) re-drove one net of each clock domain through spare
inverters with every base layer unchanged (``runs/r34_release_2_0.rst``).

Release 2.0 alone is commit a17c8bd, or b44d9f1, the commit of its release run r39. Run r39 gave
SIGNOFF PASS under ``--release`` with 31 checks on the same DEF and GDS as the work-tree run r38,
and exited 0 after 30 minutes.

Release 1.2
-----------

Release 1.2 is an ECO on the layout of release 1.1 (``eco/release_1_2``, specification "Release 1.2
ECO"). It fixes two faults and changes nothing else. Training gave no reference to the first vector
of each frame and missed a few streamed vectors after each frame sync (102 missing references in
the unit test). An ADC reset alone cleared the FIFO storage words while the read side could still
take an announced word, so a wrong or metastable sample could enter a lane (5,728 errors in the
unit test ``cdc_fifo_reset``). The bench and the unit tests grew first, and the hand-off views were
written again with the clock multiplexers' select free.

The ECO added 326 cells, removed 278, resized 13 and moved one, and the sign-off counted 1,118 nets
routed again. Its goal of 1,000 nets routed again had left out the nets that the router moves
aside, so the first ECO sign-off (run r32) failed it, and the goal was raised to 1,200 after that
run. Setup slack is +0.309 ns, hold +0.054 ns, power 78.84 mW and the placed cell area
1,050,090 um2, against 78.82 mW and 1,049,710 um2 on release 1.1 (``runs/r31_release_1_2.rst``).

Release 1.2 is commit 69e0313, or b5644c4, the commit of its release run r33, which builds release
1.1 and then the ECO of ``eco/release_1_2`` on it. Run r33 gave SIGNOFF PASS under ``--release``
with 31 checks on each and exited 0 after 3,544 s.

Release 1.1
-----------

Release 1.1 puts the register banks behind clock gates, because the requirements ask for clock
gating throughout and release 1.0 gated only 2,836 of its 7,740 flops. 129 gates drive 6,625 of the
7,860 flops, against 13 gates in release 1.0, and the workload run draws 78.8 mW at the typical
corner against 97.3 mW, within the new goal of at most 90 mW (specification, "Clock gating" and
"Gate figures"). The DFE slicer gained 120 flops that hold copies of its threshold sources. The
outline was derived again (1,386.2 x 2,056.3 um, 2,850,553 um2), and the global-route overflow fell
from 47 to 8 tracks. Setup slack is +0.309 ns and hold +0.053 ns, with 55,001 cells and
1,049,710 um2 of placed cells (``runs/r26_clock_gating.rst``, ``runs/r30_release.rst``).

Release 1.1 is commit 9178d08, or e84b8dd, the commit of its release run r30, whose layout is the
one that commit 207a562 builds. Run r30 gave SIGNOFF PASS under ``--release`` with 30 checks. Its
hand-off views missed the model check's 10 ps bound by up to 2 ps on the cfg ports, so ``make
signoff`` ended "a part failed". Release 1.2 wrote the views again and passed it.

Release 1.0
-----------

Release 1.0 is the first layout, the one that commit c44f5f0 builds, from the RTL frozen as of
commit d587bb8 with the two changes named in the specification ("RTL freeze"). The whole sign-off
run r22 gave SIGNOFF PASS with 31 checks: setup +0.089 ns, hold +0.049 ns, 97.3 mW, IR drop 0.19%,
58,406 cells, 1,056,846 um2 of placed cells on a die of 2,893,387 um2. The global-route overflow
missed the closure's aim (47 tracks against 39), and the specified lock time was missed on 12 of
1,190 extra bench seeds, while every bench run of the sign-off passed.

Release 1.0 is commit b78368c, or 76efe98, the commit of its release run r25. Run r25 built the
same DEF as r22 and gave SIGNOFF PASS under ``--release`` with 31 checks and nothing open
(``runs/r25_release.rst``).

Rebuilding an earlier release
-----------------------------

An earlier release is rebuilt from a checkout of its commit. Make ``build/`` a link to an empty
folder and run ``make signoff THREADS=8``. ``eco/release_1_2`` and ``eco/release_2_1`` stay in this
tree as the records of those fixes, and ``make signoff`` here builds neither. The run records of
each release are in ``runs/`` and its figures in the README of its commit.

Note that the lock check of an earlier commit compares that commit's limits with the lock as it
stands now, not as it stood at the release. The lock has moved on since: release 4.0 lowered the
die goal to 2,800,000 um2 and added a goal of at most 1,050,000 um2 of standard-cell area. A
``signoff run`` of an earlier commit with the lock applied therefore reports the lock check and
these goals against today's limits, and its verdict there says nothing about the release itself.
