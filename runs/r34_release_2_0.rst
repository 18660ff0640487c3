r34 to r39: release 2.0
=======================

Release 2.0 is a new base layout from the RTL of release 1.2 (the training and ADC FIFO fixes of
``eco/release_1_2`` are now part of the RTL), with spare cells for fixes after masks and a buffer
beside each clock multiplexer on its test_mode select. The bench, coverage and mutants were run on
the new RTL first (sign-off ``--only lock,design,bench,coverage,mutants``): 18 of 18 bench items,
99.7% of lines, 28 of 30 mutants and 15 of 20 in control logic, as for release 1.2.

Runs
----

=====  =========  ===========================================================================
Run    Commit     What was run, and what it decided
=====  =========  ===========================================================================
r34    14cd1f8    Whole sign-off of the first layout with spares: 122 groups on 150 um bins,
                  placed after the first global placement. SIGNOFF FAIL on the record only
                  (power 82.8 against 78.8 mW, cell area +2.7%, wire +8.8%), 30 checks passed.
                  The spares missed their reach (below), so the placement was redone.
r35    08e5d30    Whole sign-off with ``--record`` of the layout with 131 groups placed after
                  global placement: SIGNOFF PASS, 30 checks (setup +0.162 ns, hold +0.053 ns,
                  81.9 mW). The select buffers were gone from this layout (select slew 0.62
                  ns), so its record was not kept.
r36    2daa7ab    Whole sign-off with ``--record`` of the release 2.0 layout (DEF c9fc65f2...,
                  GDS 301d5568...): SIGNOFF PASS, 30 checks (setup +0.275 ns, hold +0.063 ns,
                  82.5 mW). ``make checks`` (spares included) and ``make views`` with the select
                  free and held pass.
r37    6aad0f7    ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone with an empty
                  build folder: SIGNOFF PASS under ``--release`` with 31 checks (lock, rebuilt
                  and record included). Same DEF and GDS as r36. Views MODEL PASS with a complete
                  manifest, ``make checks`` and ``make unit`` pass, exit 0 after 45 minutes. CI of
                  the next commits then failed its placed check: 3,774 supply pins of the spares
                  were not joined to VDD and VSS on the placed layout (below).
r38    4b4b7e1    Whole sign-off with ``--record`` of the layout with the spares joined to the
                  supplies at placement (DEF bb6b40d4..., GDS 6e68c8f5...): SIGNOFF PASS, 30
                  checks (setup +0.274 ns, hold +0.079 ns, 82.4 mW). ``make checks`` and ``make
                  views`` with the select free and held pass.
r39    b44d9f1    ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone with an empty
                  build folder: SIGNOFF PASS under ``--release`` with 31 checks (lock, rebuilt
                  and record included). Same DEF and GDS as r38. Views MODEL PASS with a complete
                  manifest, ``make checks`` (spares included) and ``make unit`` pass, exit 0 after
                  30 minutes.
=====  =========  ===========================================================================

Where the spares go
-------------------

The first placement of the groups (r34) ran right after the first global placement, which places
without the pins, so that the scan stitch that follows would take in the spare flops. That
placement is not the final one: the flops of the register bridge lay about 870 um in x from where
the final placement put them, and the training flops about 800 um, so the control groups and each
spare flop's clock domain followed logic that later moved. The spare check measured the reach
along x and y from every logic cell to the nearest spare of each kind:

=================================  ======  ======  ======  ===========  ===========  ===========
Placement of the groups            Groups  Flops   Clock   Gates (um)   Flop (um)    Clock gate
                                                   gates                             (um)
=================================  ======  ======  ======  ===========  ===========  ===========
150 um bins, first global           122    55      31      184 to 192   440          714
placement (r34)
Chess board of 106 um bins after    111    57      33      up to 175    650          808
global placement
Same with the reach rule            139    67      50      within 115   within 235   within 235
                                                           at placement
Chess board of 114 um bins with     131    68      48      119          241          242
the reach rule (r36)
=================================  ======  ======  ======  ===========  ===========  ===========

The gaps were at the core's edges, where the chess board leaves every other bin empty, and in the
channels in front of the SRAMs. The reach rule adds a group at the cell furthest from any group
until every cell is within 115 um at placement, and a flop or clock gate to the nearest group until
every cell is within 235 um. At 106 um bins the lattice is already within about 104 um in the
middle, so the rule had little to add there; at 114 um it adds 31 groups at the edges and channels
and gives the smallest area of the variants (21,980 against 22,936 um2) within the bounds. The
figures of the last line are those of r36 and r38, which differ only after placement.

The scan stitch was also tried after the global placement with pins, with the spares. The LMS
coefficient paths of lane 0 then missed by 1.10 ns after the tree and by 0.55 ns at the ECO stage,
against +0.49 and +0.33 ns with the stitch where it was. The stitch stays after the first global
placement, and each spare flop is put into its domain's chain next to the nearest chain flop whose
data come from its own domain (``flow/spares.tcl``, report ``spare_chains.txt``).

Select buffers
--------------

``flow/pre_cts.tcl`` puts a sg13g2_buf_2 beside each clock multiplexer to drive its select. In the
layout of r35 the timing repair after the tree had removed all three (one of 2,148 buffers it
removed), and the select was back on the pin's net with 0.62 ns of slew. With the buffers
dont_touch the select slew is 0.063 to 0.067 ns at the slow corner (r38). The model check then
passes both ways: with the select free within 4.4 ps at zero clock transition and 3.6 ps at the
constraints' transition, and with the select held within 7.9 ps, the largest on adc_data.

Clock trees and power
---------------------

Power rose from 78.8 mW (release 1.1 and 1.2) to 82.4 mW. By instance class in the workload run:

======================  ==========  ==========
Class                   r33 (1.1)   r38 (2.0)
======================  ==========  ==========
Clock tree buffers      13.12 mW    15.25 mW
Flops                   33.32 mW    33.40 mW
Clock gates             0.44 mW     0.44 mW
Spare cells             -           0.50 mW
Other logic             17.23 mW    18.11 mW
SRAMs                   14.66 mW    14.66 mW
======================  ==========  ==========

The trees have 3,195 buffers against 2,929. A scratch build of the same flow with the spares'
clock pins left open built 3,340, so the spare sinks are not what made the trees larger. The clock
multiplexers now sit in the middle of the die, where global placement put them between the clock
pins and their sinks, while in release 1.1 they lay by the east pins. core_clk's latest arrival
moved from 1.619 to 1.853 ns at the slow corner and the unintended skew from 0.233 to 0.223 ns.

GDS repeatability
-----------------

The GDS files of the release 1.2 ECO in r32 and r33 have the same length and differ in 3,280 bytes,
all of them in the modification and access times of the BGNLIB record and the 409 BGNSTR records
(2026-12-23T23:58:38 against 2026-12-24T01:17:15). A walk of both streams record by record finds
every other record equal, and KLayout's LayoutDiff finds the layouts identical. The flow's merge
saves with the time stamps on. The gds stage now sets them to 1970-01-01T00:00:00
(``scripts/gds_records.py``). Two gds stages on the DEF of release 1.1 then gave one file
(89447c7e...). The layout of r36 built at 6 and 8 threads in the work tree and again in the
fresh clone of r37 gave one DEF and one GDS (301d5568...), and so did the layout of r38 in the work
tree and in the clone of r39 (6e68c8f5...).

Compare points left to random simulation
----------------------------------------

The rtl check's count follows the netlist. Its prover stops each compare point after a fixed number
of conflicts, with no time limit and no seed, so the same netlist gives the same count.

=====  =====================  ======
Run    Layout                 Points
=====  =====================  ======
r31    release 1.1            516
r32    release 1.2 ECO        518
r33    release 1.1 and ECO    516, 518
r34    first 2.0 layout       520
r35    131 groups, no buffers 523
r36    spares unpowered at    519
       placement
r38    release 2.0            518
=====  =====================  ======

The README gave 518 for release 1.1 too, which was wrong. A rebuild of release 1.2 that is not in
this record is said to have given 677 and 676; no output kept here shows those figures.

Supplies of the spares
----------------------

The spares were created after the power grid's global connection, so their VDD and VSS pins stayed
unconnected in the database until the final stage joined every cell again. Detailed routing, DRC
and LVS saw the rails through the rows all along, and r36 and r37 passed, but CI's placed check on
commit ee589f6 failed with 3,774 unconnected supply pins. ``flow/spares.tcl`` now joins the new
cells as it places them. The layout after placement changed with it (DEF bb6b40d4 against
c9fc65f2), with timing as good (setup +0.274 against +0.275 ns, hold +0.079 against +0.063 ns), so
the sign-off was recorded again (r38) and the release run repeated (r39).

Metal-only trial on the released layout
---------------------------------------

The trial of ``eco/trial_2_0`` re-drives one net of each clock domain through the two inverters of
a nearby spare group, on a copy of the r38 layout (``build/metal_eco/base_2_0``, DEF bb6b40d4...).
The nets came from ``make metal-eco-candidates``, which found 899 candidate nets on core_clk, 22 on
cfg_clk and 2 on adc_clk within 20 um of a group with two free inverters:

==========  ============  ============================================  =====  ========  ==========
Domain      Net           Driver and load                               Group  Farthest  Setup slack
==========  ============  ============================================  =====  ========  ==========
core_clk    ``_018404_``  nand2_1 ``_065165_`` into ``_078459_``        010    4.5 um    3.40 ns
adc_clk     ``_020784_``  and2_1 ``_067545_`` into the capture register  096    14.5 um   1.51 ns
                          ``u_adc_capture.fifo_data[8]``
cfg_clk     ``_041955_``  a22oi_1 ``_088716_`` into ``_088717_``        097    9.0 um    35.35 ns
==========  ============  ============================================  =====  ========  ==========

=====================================================  ===============================================
Check                                                  Result
=====================================================  ===============================================
``make metal-eco`` (change, route, DEF comparison)     3 changes, 6 new nets, 12 nets touched, 0 router
                                                       and 0 antenna violations; 157,622 instances
                                                       compared, none added, removed, resized or moved;
                                                       13 nets routed again (12 touched, ``_031697_``
                                                       moved by the router)
``make metal-eco-xor``                                 0 of 10 base layers differ (Activ, GatPoly, Cont,
                                                       pSD, NWell, SRAM, DigiBnd, TEXT, Recog.diode,
                                                       prBoundary); 4 of 24 metal and via layers differ
                                                       (Metal2, Via1, Via2, Metal3), 148 s
Sign-off ``frozen`` (``make metal-eco-frozen``)        PASS: logic, placement, clock tree, pins, outline
                                                       and base layers unchanged; the sign-off also
                                                       counts 13 nets routed again
Sign-off DRC and LVS (``make metal-eco-decks``)        PASS (853 s and 642 s)
``make metal-eco-equiv-base``                          equal to the released netlist, register by
                                                       register with nothing held, in 1.5 s
``make metal-eco-timing``                              setup +0.274 ns on the base, +0.270 ns on the
                                                       trial; hold +0.079 ns on both
``make metal-eco-selftest``                            the moved cell, the shifted net, the second
                                                       driver and the skipped inverter each failed
``make metal-eco-equiv`` (netlist against the RTL)     FAIL, undecided (exit 2) after 5,393 s with 4
                                                       threads: 33 compare points ran out of budget,
                                                       none was found to differ
=====================================================  ===============================================

The DEF comparison and the sign-off's frozen check count the same 13 nets routed again, where the
functional ECO stage of release 1.2 listed 751 and the sign-off counted 1,118.

Not run or open
---------------

- The project's equivalence proof of the final netlist of r36's layout (``make equiv
  STAGE=6_final``) ended undecided after its 1,800 s budget, with 34 compare points left open (exit
  2). Its rerun with 3,600 s was stopped when the layout changed for r38. On r38's layout the
  trial's netlist against the RTL also ended undecided, after 5,393 s (33 points), where the trial
  on the interim layout had passed in 3,479 s. So the trial's equivalence with the RTL rests on its
  proof against the released netlist (register by register, passed) and on the sign-off's rtl
  check of the released layout, which leaves 518 points to random simulation. This is a listed
  miss of the trial.
- The kit's 862 extra DRC rules (``make signoff-extra-drc``) pass on the GDS of r38 (1,778 s with
  3 threads). Density rules and metal fill were not run.
- The functional ECO stage still lists only the nets it routed. The metal-only ECO of the trial
  takes its list from the DEFs (``eco/README.rst``).
- The clock-tree growth against release 1.1 was not traced further than the experiment above.
