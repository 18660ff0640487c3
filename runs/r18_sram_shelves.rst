r18 and r21: SRAM shelves rebuilt around the read flops
=======================================================

In r17 the SRAM read flops sat a median of 54 to 921 um from their pins, up to 1.2 mm, and the worst
setup path at the slow corner ran from capture memory 1 into its read flop. Run r04 had shown why
they could not simply be kept at the pins: the channel between the capture row and coefficient
memory 0 carried the pins of two macro rows and had a single mouth, and read flops held in it
overflowed global routing by 17,153 tracks.

Arrangement
-----------

Every macro now faces the middle of the die, so each channel holds one macro row's pins. Counted from
the netlist, a coefficient memory has 105 pin nets, a capture memory 108 and the preamble memory 44,
and the north capture row's channel carries 151. The channel heights follow from those counts and
the tracks of the east mouth (specification, "Floorplan"). The read flops are put in front of their
own output pins before global placement and held there, and the ring margin west of the shelves is
closed to signal wires.

The arrangement was judged at global route, one change at a time (rows r18-t1 to r18-t12 of
runs.csv). The first try left the channels open to every cell and sized them at two thirds of the
mouth, and logic from the middle band filled the channels::

    [INFO GRT-9038] Overflow: 1193 tracks on 425 gcell edges, 0 edges short of tracks.

With keep-outs behind the open rows (t2 and t3) the overflow moved to the ring margin west of the
shelves, where repair had put buffers of capture memory 1's write data in the wrong channel and the
router took them round the shelf::

    net10614  load_slew10630 (35.04, 400.68) -> u_capture_ring.u_memory_odd.u_macro/A_DIN[0]

=========================================================  ==========  ===========
Trial (global route)                                        Overflow    Setup, slow
=========================================================  ==========  ===========
t1 read flops at pins, channels open to all cells           1,193       +0.383 ns
t2 soft keep-out behind six open rows                       360
t3 ring margin closed at global route only                  795
t4 ring margin closed from the floorplan on                 132
t5 channels held to 30% density (not kept)                  6,814       -3.346 ns
t6 four open rows, pin nets at 60% of the mouth             210         +0.097 ns
t7 pin nets at 45% of the mouth                             64          +0.481 ns
t8 20 um street beside each shelf                           55          +0.327 ns
t9 to t11 longer or wider street, density 0.60 (not kept)   57 to 71
t12 review fixes (rows cut, a street per macro stack)       55          +0.404 ns
=========================================================  ==========  ===========

A channel's mouth carries about 1.6 times its pin nets once repair splits the read data and the
clock tree adds its leaf nets (175 signal and 12 clock nets left the channel of coefficient memory 3
in t6, for 105 pin nets), which is why the count takes only 45% of the mouth. In t5 the placer's
density limit pushed the read flops and tie cells out of the channels altogether. The overflow left
after t8 lies at the inner corners of the shelves, where the wires of both channels turn into the
middle band beside the pins of the inner coefficient memory. The review of the revised floorplan
(doc/design_review.rst) found that the rail via stacks take a third of the Metal5 tracks under every
strap, so the rows behind the open rows of each channel are now cut.

Result
------

Run r18 (commit a190e43) met every sign-off check but one: a preamble address net broke the antenna
rule on Metal2 (ratio 230.15 against 200). The SRAM LEF puts the input's gate area on Metal3, so the
router's own check had passed it. A diode now stands beside every SRAM input that logic drives, and
decap cells went back in before the detailed route (run r20). Run r21 is the whole sign-off of that
layout.

The machine that ran r21 stopped during that run, after every check up to the IR analysis had
passed, so it left no verdict. Run r22 is the same commit built again from an empty build folder on
a new machine at the same thread count (the flow's slack, hold and ECO figures equal r21's) and
judged by a whole sign-off run: SIGNOFF PASS, 31 checks passed. ``make checks`` passed on the same
layout. The r17 column is the r17 commit (3810a77) built again the same way, so that the SRAM read
slack could be measured on it with the same script.

==========================================  ======================  ======================
Figure                                      r17 (3810a77)           r22 (c44f5f0)
==========================================  ======================  ======================
Read flop to own pin, median per wrapper    54 to 921 um            17.9 to 23.5 um
Read flop to own pin, worst                 about 1.2 mm            38.2 um
Worst SRAM read slack, slow corner          0.403 to 1.293 ns       1.131 to 1.412 ns
Worst SRAM input hold, slow / fast          0.138 / 0.075 ns        0.016 / 0.033 ns
Global-route overflow (tracks)              39                      47
Router violations after detailed route      0                       0
Setup slack, sign-off, worst mode/corner    +0.197 ns               +0.089 ns
Hold slack, sign-off, worst mode/corner     +0.081 ns               +0.049 ns
Placed cells (sign-off count)               -                       68,460
Standard-cell area                          1,045,572 um2           1,056,846 um2
Wire length                                 3,532,500 um            3,672,831 um
Decap cells                                 none                    70,024 (2.30 nF)
Antenna diodes                              65                      543
core_clk latest / mean arrival, slow        1.568 / 1.402 ns        1.836 / 1.726 ns
core_clk unintended skew, slow              0.230 ns                0.170 ns
Clock report targets met                    29 of 30                30 of 30
Static IR drop, worst rail                  0.10%                   0.19%
Power, typical corner, workload             94.8 mW                 97.3 mW
Die                                         1,396.80 x 2,071.44 um  1,396.80 x 2,071.44 um
==========================================  ======================  ======================

SRAM read slack and input hold per macro, from scripts/sram_paths.tcl on the flow's final layout
and parasitics of each commit (mode func; read at the slow corner, hold at both):

=======================================  ==========  ==========  ===============  ===============
Macro                                    Read, r17   Read, r22   Hold r17 (s/f)   Hold r22 (s/f)
=======================================  ==========  ==========  ===============  ===============
coefficient memory 0                     1.293       1.258       0.138 / 0.075    0.802 / 0.321
coefficient memory 1                     1.193       1.350       0.211 / 0.100    0.247 / 0.096
coefficient memory 2                     0.832       1.249       0.311 / 0.144    0.016 / 0.033
coefficient memory 3                     0.514       1.243       0.520 / 0.208    0.263 / 0.121
capture memory 0                         0.621       1.131       0.451 / 0.176    0.498 / 0.208
capture memory 1                         0.403       1.285       0.327 / 0.143    0.585 / 0.220
preamble memory                          1.005       1.412       0.802 / 0.322    0.940 / 0.378
=======================================  ==========  ==========  ===============  ===============

The read path gained 0.4 to 0.9 ns where the flops had been far (capture memory 1, coefficient
memory 3), and the worst setup path of the block no longer ends at a read flop: it now starts at
one (coefficient memory 3, read flop of bit 10 into the LMS bypass register, +0.089 ns), since the
wire that the read flops no longer drive from the pins now lies between them and the LMS logic.
The early SRAM clock stays at 0.6 ns: the read slack could spare it, but the input hold of
coefficient memory 2 (0.016 ns at the slow corner) would lose what the offset gave up. The SRAM
clock offsets on r22 are -0.485 to -0.578 ns at the slow corner and -0.211 to -0.254 ns at the fast
corner, all inside their windows.

The sign-off's setup slack fell from +0.197 to +0.089 ns and its hold slack from +0.081 to +0.049
ns. Both are met. Power rose by 2.5 mW with 11,000 um2 more cells and 4% more wire.

Not reached: the global-route overflow stays above r17's 39 tracks (47 on r22). It lies on 42 gcell
edges, one or two tracks each, at the east ends of the coefficient memories of channels 1 and 2
(x 677 to 806 um, y 561 to 626 and 1,425 to 1,598 um), where the read data of those memories and
the FFE logic of the middle band meet, and at the mouths of the channels of coefficient memories 0
and 3. The router clears it, and the detailed route ends with no violation. Twelve arrangements
were judged at global route (table above); the best one stands.
