Release 2.1: the training fix in metal and vias
================================================

Release 2.1 is a fix in metal and via layers on the routed layout of release 2.0 (DEF
bb6b40d40843b426, GDS 6e68c8f577ec177b), made of its spare cells. The fix and its reasons are in
the specification ("Training and deskew" and "Release 2.1 on the spares"), and ``eco/README.rst``
says how it was mapped onto the spares.

First mapping: the rebuilt index for the lookup
-----------------------------------------------

The first RTL patch gave the reference lookup the next value of the index registers in the cycle
in which they are rebuilt (``index_enable ? index_current_d : index_current``), which would have
given every lane its reference from the second cycle after a sync or a join. In the netlist of
release 2.0, decision_valid reaches the reference registers only through that lookup, in 48 gates.
The mapping moved the 44 pins that read index_next to the D nets of index_current (three through
new spare inverters, where an inverter of index_next was shared with the index logic), moved the
88 decision_valid pins of those gates to index_enable of each polarity through spare buffers, and
took index_stale out of the reference enable (meco-a1):

==============================  ==================================================
Figure                          First mapping (meco-a1)
==============================  ==================================================
Spares                          10: 3 buf_4, 3 buf_1, 4 inv_1 (groups 001, 010, 105)
Change lines, nets touched      163, 129 (131 routed again, 2 moved aside)
Equivalence with the patched    PASS, 34 s (sign-off ``equiv``)
synthesis
Frozen                          PASS, no cell added, removed, resized or moved
Setup, func slow                -2.400 ns, 12 endpoints, -17.51 ns in all
Fanout                          23 pins on spare_105_buf4 and 22 on spare_105_buf1 (limit 8)
==============================  ==================================================

The worst path started at the core reset synchronizer, ran through the reset term of the index
rebuild into the D net of index_current at 6.32 ns and then through the lookup, which takes
another 4.5 ns to reference_level[4] (10.86 ns against 8.46 ns required). On release 2.0 the
index D nets arrive at 6.06 ns at best, and the reference registers, whose lookup starts at the
index registers, have 1.07 ns of slack, so no mapping of this RTL meets the cycle: the rebuild and
the lookup would both have to fit in one clock. The references of the first cycle would need the
rebuild in the cycle of the match, where the next delay value arrives at 6.58 ns, and 141 more
pins of the rebuild logic (76 on the delays, 65 on the frame position) with 12 gates to put the
new position in. That part was not made.

The fix as released
-------------------

The patch that was made holds back only the lanes whose index is rebuilt. lane_ready holds each
lane's sync bit of the cycle before while frame sync holds, and replaces index_stale in the
reference enable. ``eco/release_2_1/map_fix.py`` writes the change from the released netlist: it
finds the shared enable term of the four reference enables, moves its ~index_stale input to
frame_sync, and adds per lane a spare flop with two gates for its data and one to join it to the
lane's enable. It chooses a copy of frame_sync and of the reset that can take another load (a limit
of eight), and checks the reach of every spare. The first version put a ninth load on frame_sync's
register, which the sign-off's fanout check found, and the final one takes the other copy.

Before the change was routed, the goal on the nets routed again was set to 62, half as many again
as the 41 nets that the change then touched. The final change touches 42.

==================================  ==========================================================
Check (run r40, work tree)          Result
==================================  ==========================================================
``make metal-eco`` in the copy      68 change lines, 14 new nets, 42 touched; 0 router
                                    violations, 0 antenna violations
DEF comparison                      0 instances added, removed, resized or moved; 45 nets
                                    routed again (42 touched, 3 moved aside); PASS
GDS XOR against release 2.0         0 of 10 base layers differ; Via1, Metal2, Via2, Metal3,
                                    Via3, Metal4, Via4 and Metal5 changed (162 s)
Sign-off, ECO configuration,        30 checks PASS; record failed, because runs/signoff.csv had
``--release``                       no row for the fix (then recorded, below)
equiv with the patched synthesis    PASS, 6 items, every point decided
rtl                                 PASS, 514 of 25,397 compare points on 20,000 random cycles
frozen (placement, base layers,     PASS, cells added, removed, resized and moved all 0, nets
clock trees, ports, pins, pin       routed again 45 (goal 62)
order, outline)
Setup / hold                        +0.274 / +0.079 ns, as release 2.0
Power, IR                           82.4 mW (82.418), 0.11% (1.31 mV)
Views                               MODEL PASS, 1,884 figures, largest difference 4.4 ps
``make checks`` in the copy         pass: floorplan 56.9 / 59.3 / 61.2%, clocks 30 of 30 targets,
                                    hold buffers 0.16%, scan 8 chains, reset, spares with the
                                    used list (18 used, 4 B1 inputs kept at tie-low, 4 flops
                                    with RESET_B on their tie-high), cell classes
``make unit`` in the copy           6 control tests and the datapath runs pass (the copy of
                                    commit 1d94ab0 held the RTL patch but not yet the unit test
                                    patch, which run r41 includes)
==================================  ==========================================================

The fix's own paths, timed by ``make metal-eco-fix-paths`` (the layout tool's timer on the final
database and SPEF of run r40, mode func, with the sign-off's 5% derates and the constraints'
uncertainty; the sign-off itself gives the whole block +0.274 ns setup and +0.079 ns hold):

=================================  ==============================  ==============================
Endpoint                           Setup slack, slow corner (ns)   Hold slack, fast corner (ns)
=================================  ==============================  ==============================
lane_ready D, lanes 0 to 3         4.20, 4.04, 4.33, 4.28          0.38, 0.51, 0.28, 0.44
(spare_001, 092, 013, 014 flops)
reference_use D through the term   2.43, 2.24, 1.68, 2.11          0.41, 0.37, 0.36, 0.42
and its inverse, lanes 0 to 3
reference_use D from lane_ready,   5.01, 5.19, 4.65, 5.06          (as above)
lanes 0 to 3
Scan data inputs after the used    not listed                      0.20 to 0.23
flops, on their chains
=================================  ==============================  ==============================

The spare check lists the four AOI21 inputs that stay on their group's tie-low net. Each of those
gates is a NAND2 with B1 at 0, which the change uses as a constant, so they are not cut from the
tie net. No tie net is left without a load.

The kit's extra DRC rules pass on the ECO's GDS (``make signoff-extra-drc`` with ``RESULTS`` set to
the ECO's results, DRC only, 3,704 s with two threads). The ECO's GDS SHA-256 is f6dee95dd43f4832 and its DEF 7f0d122919ce9bdc (work tree). A build of the
same change in a second work tree gave the same DEF.

Release run r41
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release RUN_NAME=r41`` in a fresh clone of commit f33f63e
with an empty build folder exited 0 after 3,556 s:

=======================================  ====================================================
Part                                     Result
=======================================  ====================================================
Release 2.0 layout                       DEF bb6b40d40843b426, GDS 6e68c8f577ec177b (as r38)
Release 2.0 sign-off, lock applied       SIGNOFF PASS, 31 checks; rtl 518 of 25,385 points on
                                         random cycles
Release 2.0 views, checks, unit          MODEL PASS; all pass
Release 2.1 change and layout            change equal to the committed one; DEF
                                         7f0d122919ce9bdc, GDS f6dee95dd43f4832 (as r40)
GDS XOR                                  0 of 10 base layers differ, 8 metal and via layers
                                         changed (196 s)
Release 2.1 sign-off, ``--release``      SIGNOFF PASS, 31 checks with the record; rtl 514 of
                                         25,397 points on random cycles
Release 2.1 views, checks, unit          MODEL PASS (1,884 figures); all pass, the patched
                                         training test included
=======================================  ====================================================

The sign-off's lines of release 2.1 in run r41 (``build/eco/release_2_1/build/signoff/kenora_rx-release_2_1``):

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 21 s
   PASS  bench        18 of 18 items passed, 45 s
   PASS  crossings    13 of 13 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 68 s
   PASS  placement    3 of 3 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 94 s
   PASS  electrical   19 of 19 items passed, 96 s
   PASS  corners      12 of 12 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  slack        30 of 30 items passed, 104 s
   PASS  grid         7 of 7 items passed, 137 s
   PASS  frozen       7 of 7 items passed, 172 s
   PASS  constrained  19 of 19 items passed, 182 s
   PASS  clocks       16 of 16 items passed, 183 s
   PASS  sdc          25 of 25 items passed, 184 s
   PASS  exceptions   3 of 3 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 210 s
   PASS  power        5 of 5 items passed, 480 s
   PASS  lvs          12 of 12 items passed, 549 s
   PASS  drc          3 of 3 items passed, 735 s
   PASS  macros       15 of 15 items passed, 834 s
   PASS  routing      6 of 6 items passed, 864 s
   PASS  gatesim      24 of 24 items passed, 894 s
   PASS  rtl          7 of 7 items passed, 1060 s
   PASS  ir           2 of 2 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 1136 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kenora_rx-release_2_1: 31 passed; not applicable: lock, levels, faults

Verification of the patched RTL
-------------------------------

``runs/release_2_1_verification.rst`` has the runs. The unit test of training fails on the release
2.0 RTL with 45 references missing in the second cycle after 15 joins and passes on release 2.1.
The sign-off's bench passes 18 of 18 with 99.7% line coverage, the mutants are 28 of 30 and 15 of
20 as on release 2.0, and ``make extra-runs`` fails the same 11 of 15 runs at the same lock times.

Not run or open
---------------

- The project's own proof of the ECO's final netlist against the patched RTL (``make
  metal-eco-equiv``, four threads, a budget of 90 minutes, on the same DEF in a second work tree)
  ended undecided (exit 2) after 5,393 s with 28 compare points not decided, as the trial's did
  (33 points). It also found no partner for the four lane_ready registers, which the layout names
  after their spare flops, so 64 points that rest on them were not compared in full. The sign-off's
  equiv check, which pairs renamed registers, decided every point, and its rtl check passed. The
  project's proof is a listed miss.
- The references of the first two cycles after sync, and of a joining lane, stay open (above).
