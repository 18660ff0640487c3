Metal-only ECO trial on an interim layout
=========================================

This trial checks the metal-only ECO of ``eco/metal`` on an interim routed layout with spare cells,
built before the release 2.0 layout: the build of the main branch at commit 4f292de (111 spare
groups, 1,590 spares), copied out of the shared build folder before later runs rewrote it. The same
trial on the released layout is in ``runs/r34_release_2_0.rst``, and ``eco/trial_2_0/changes.txt``
now holds its nets.

===============  ==================
File             SHA-256 (first 16)
===============  ==================
6_final.def      a3a33f59f7110be6
6_final.gds      6c322c34717086dd
6_final.odb      43a21a6dc2798f78
spares.tsv       bd74edb18bcffb3e
===============  ==================

The change re-drives one net of each clock domain through the two
inverters of the nearest spare group, so the function stays as it was. The nets came from ``make
metal-eco-candidates``, which lists logic nets whose pins all lie near two free inverters:

==========  ============  ======================  =====  ==========
Domain      Net           Driver                  Group  Farthest
==========  ============  ======================  =====  ==========
core_clk    ``_018793_``  ``_065554_`` a22oi_1    001    5.0 um
adc_clk     ``_030740_``  ``_077501_`` o21ai_1    070    20.8 um
cfg_clk     ``_023876_``  ``_070637_`` nand3b_1   108    5.2 um
==========  ============  ======================  =====  ==========

The first version re-drove the adc_clk net ``_013277_`` (and2_1 ``_060038_``, 18.7 um), and every
layout check passed on it. Timing through the net then showed that it lies between the two stages of
the Gray read pointer synchronizer of FIFO 2 (``u_read_gray_sync.stage_first[2]`` to
``stage_second[2]``). Two more gates there take resolution time from the synchronizer, so the
change now uses a net into a FIFO write pointer instead. The first version's proof against the RTL
ended without an answer (below).

Scratch base and what it found
------------------------------

The scripts were first written against a scratch copy of release 1.1 (final DEF 9548b8e5432be253),
in which two sg13g2_inv_1 and one sg13g2_tielo had taken the place of two decap_8 cells and had been
routed. It is not committed. There the first runs of the change left one open on a pin each time,
at the driver of a net that the router had routed without trouble in the full route. A plain route
of that one net again, with no change at all, failed the same way (33 rounds, ``Violations left: 1
Open``). With the cells' Liberty and the constraints loaded it routed in 1.4 s with no violation,
so ``metal_eco.tcl`` now reads them first. On the scratch base the re-driven net then routed, the
sign-off's DRC (594 s) and LVS (922 s) passed, and its ``frozen`` check counted 5 nets routed again,
as the DEF comparison did.

Results
-------

``make metal-eco`` applied the change in 23 s (detailed route 2 s)::

    metal eco: 3 changes, 6 new nets, 12 nets touched, 0 router violations, 0 antenna violations, 0 touched nets without wire
    instances compared        158251
    nets routed again         12
      touched by the change   12
      moved by the router     0
    DEF COMPARE PASS

The 12 nets are the three re-driven nets, the three tie nets that lost the inverters' inputs
(``spare_001_low_0``, ``spare_070_low_0``, ``spare_108_low_0``) and the six new nets
``spare_001_inv_0_y``, ``spare_001_inv_1_y``, ``spare_070_inv_0_y``, ``spare_070_inv_1_y``,
``spare_108_inv_0_y`` and ``spare_108_inv_1_y``. The router moved no other wire.

=====================================  ===========================================  ==================================
Check                                  Result                                       Command
=====================================  ===========================================  ==================================
Cells added, removed, resized, moved   0, 0, 0, 0 of 158,251                        ``make metal-eco``
GDS XOR, base layers                   0 of 10 differ                               ``make metal-eco-xor`` (190 s)
GDS XOR, metal and via layers          4 of 24 differ (Metal2, Via1, Via2, Metal3)  ``make metal-eco-xor``
Sign-off ``frozen``                    pass, 12 nets routed again                   ``make metal-eco-frozen`` (95 s)
Sign-off DRC                           pass, 590 rules                              ``make metal-eco-decks`` (660 s)
Sign-off LVS                           pass, 158,251 instances, 68,386 nets         ``make metal-eco-decks`` (1,000 s)
Equivalence with the released netlist  equivalent, nothing held (1.5 s)             ``make metal-eco-equiv-base``
Equivalence with the RTL               proved in 3,479 s                            ``make metal-eco-equiv``
Self-test of the own checks            each planted fault found                     ``make metal-eco-selftest``
=====================================  ===========================================  ==================================

The ECO's netlist is also compared with the released one (``make metal-eco-equiv-base``), which is
far quicker. That proof pairs the registers by name, holds no input (scan shift included) and took
1.5 s::

    EQUIVALENT (mode strict)
      golden: kenora_rx with 55 outputs, 8079 stores, 1758 box inputs
      candidate: kenora_rx with 55 outputs, 8079 stores, 1758 box inputs

A copy of the ECO layout in which the cfg_clk load took one inverter alone failed it in 2.5 s
(found different, first difference at ``u_cfg_bridge.confirm_count[1]``, with ``spare_108_inv_0``
among the suspects).

The proof of the trial against the RTL, with the synthesis stages as hints and four threads, first
ran with an hour (the project's ``make equiv`` allows half of that). It ended its search after about
2,880 s and was still checking the certificate when the hour ran out (exit 2, no answer, after
3,698 s). Run again with 5,400 s, it passed (exit 0 after 3,479 s), with the registers free rather than
paired one to one and scan_en and test_mode held at 0. The proofs' log lines are kept in
``tools/logs/meco_trial_2_0_equiv.txt``.

The metal ECO's rule now allows 5,400 s.

The sign-off's ``slack`` check gave the same worst slack on the base and on the trial in all 30 items
(setup +0.299 ns, hold +0.044 ns, both at the fast corner), since none of the three nets is near a
critical path. Paths through the three drivers, timed on each layout with the ECO stage's extraction
at one corner a session (``flow/eco_parasitics.tcl``, func constraints):

==========  ======  ====================  ====================
Driver      Corner  Setup, base / trial   Hold, base / trial
==========  ======  ====================  ====================
_065554_    slow    4.320 / 4.230 ns      0.836 / 0.915 ns
_077501_    slow    4.709 / 4.578 ns      0.783 / 0.891 ns
_070637_    slow    36.655 / 36.563 ns    0.737 / 0.821 ns
_065554_    fast    5.954 / 5.916 ns      0.313 / 0.347 ns
_077501_    fast    6.694 / 6.642 ns      0.292 / 0.335 ns
_070637_    fast    38.708 / 38.670 ns    0.269 / 0.305 ns
==========  ======  ====================  ====================

The two inverters cost 0.04 to 0.13 ns of setup slack and give as much hold slack.

``make metal-eco-selftest`` on the trial found each planted fault: the XOR against the released GDS
with one sg13g2_inv_1 moved by a site (to 413.76, 1024.38 um) reported Activ, GatPoly, Cont and pSD
as differing base layers, the DEF with net ``_000001_`` moved by a track listed that net as a 13th
net routed again, the DEF with ``ANTENNA_1`` moved failed on ``1 instances moved``, a change that
put ``spare_000_inv_0/Y`` on its tie net stopped on ``spare_000_low_0 has 2 drivers`` before
anything was written, and a netlist whose core_clk load skipped ``spare_001_inv_1`` was found
different from the released one.

What was not checked
--------------------

The first version's proof ended after 3,598 s with 8 compare points undecided (``_11491_[9]`` to
``[12]`` and ``_11531_[9]`` to ``[12]``) and no difference found, and it was not run again. The
proof against the RTL was not seen to fail on a bad layout: a one-inverter change on the scratch
base, proved against release 1.1's RTL without hints, ended with no answer after 1,640 s, which the
rule counts as a failure. The comparison with the released netlist did find its planted fault.

The kit's extra DRC rules and the density rules were not run, as in every sign-off of the block. The
trial was not simulated, and the sign-off's other checks (``electrical``, ``routing``, ``antenna``,
``rtl``, ``crossings``) were not run on it. The change file names gates of this one build of the
base, so a rebuild of release 2.0 needs the nets chosen again.
