Utilization and cell classes of release 2.0
===========================================

The release 2.0 layout (run r38, rebuilt bit for bit by run r39, final DEF SHA-256
bb6b40d40843b426...) had its utilization given three ways. The README and the specification gave
56.9% at start and 61.2% placed, the flow's logs 0.569 and 61.4% to 61.6%, and the floorplan check
56.5% at start and 59.3% with the cells that layout added. The README's cell count (54,761) is that
of synthesis and holds no spare, clock tree or repair cell. We now define utilization once, the
floorplan check measures it at start, after placement and on the final layout, and a new check
counts the final layout's cells by class.

Definition
----------

Utilization is the area of the cells and the SRAM macros divided by the core area. The core is the
rectangle CORE_AREA (1,335.36 by 2,003.40 um, 2,675,260 um2), and nothing is taken out of it for the
macros, their halos or the placement blockages. A cell counts with the width times the height of its
LEF view. Every standard cell counts, spares, tie cells, clock tree, repair and hold buffers and
antenna diodes included, except the fill and decap cells (LEF class CORE SPACER), which take
whatever space is left after routing. The cells of SG13G2 hold their own well ties, so the layout
has no tap cells. The starting utilization counts the synthesized netlist, with every flop as the
scan flop that replaces it at the floorplan, plus the spare cells and the macros. This is the area
from which the outline was sized, and it must be 56% +- 1%. The placed and the final utilization
count the cells of the placed and of the final layout. ``make check-floorplan`` measures all three
(on ``2_floorplan.def`` with the spares of ``3_place.def``, on ``3_place.def`` and on
``6_final.def``), holds the placed figure within 56% +- 4% and reports the final one.

Why the old figures differ
--------------------------

All of them divide by the same core area. They differ in the cells that they count, and the
legalizer also rounds the macros out to whole rows and sites.

========================  ===================  ==============================================================
Figure                    Source               Cells counted
========================  ===================  ==============================================================
56.9% at start (0.569)    README,              Synthesized netlist at its Liberty areas, the area that the scan
                          specification,       swap adds, the planned spares from the spare settings and the
                          synthesis log        macros (1,522,352 um2). Same as the new starting figure, which
                                               gives 1,522,119 um2 from the LEF views.
61.2% "placed"            README               Every cell but fill and decap of the routed layout, with the
                                               macros (1,635,922 um2). This is the final figure, not the
                                               placed one.
59.7%, 61.4%, 61.6%       legalizer after      Every cell but fill and decap, with the macros rounded out to
                          placement, clock     whole rows and sites (11,700 um2 more, +0.44 point). Without the
                          trees and global     rounding these are 59.3%, 61.0% and 61.1%.
                          routing
56.5% at start            old floorplan check  Synthesized names still in the placed DEF, at their resized
                                               masters, with the spares and macros. It missed the 1,355 buffers
                                               and 10 tie cells that the floorplan removes (12,639 um2) and
                                               gained 1,054 um2 from resizing.
59.3% with added cells    old floorplan check  Every cell but fill and decap of the placed layout, with the
                                               macros (1,586,293 um2). Same as the new placed figure.
0.518 effective           floorplan log        Synthesized netlist before the scan swap, without spares, with
                                               the macros (1,386,050 um2).
========================  ===================  ==============================================================

Cause and fix
-------------

The old check built its starting figure from the placed DEF, keeping the cells whose names synthesis
had written. By placement the floorplan has removed 1,365 synthesized buffers and tie cells and the
placer has resized others, so the figure was 0.4 point short of the area that sized the outline. The
check now reads the synthesized netlist itself and takes from the floorplan DEF only the scan flop
that replaced each flop (commit 0970a76). The placed figure was already counted as defined. The
final one was not measured at all and is now reported from ``6_final.def``. CI stops after
placement and runs the check with ``FLOORPLAN_FINAL_DEF`` empty, and the row then reads "not
measured". The self-test plants 2,000 cells under spare names and 6,000 others, which must fail the
starting and the placed rule, and gives a missing final DEF, which must stop the check.

==========================  ======================  ===================================
Figure on run r39           Before                  After
==========================  ======================  ===================================
Starting utilization        56.5%                   56.9% (1,522,119 um2)
Placed utilization          59.3%                   59.3% (1,586,293 um2)
Final utilization           not measured            61.2% (1,635,922 um2, 61.15%)
==========================  ======================  ===================================

From ``make check-floorplan`` on the results of run r39 (columns cut)::

    utilization at start (synthesized netlist after scan swap, spares, macros)  56.9 % (1,522,119 of 2,675,260 um2)  56 +- 1 %  pass
    utilization placed (all cells but fill and decap, macros)                   59.3 % (1,586,293 of 2,675,260 um2)  56 +- 4 %  pass
    utilization final (all cells but fill and decap, macros)                    61.2 % (1,635,922 of 2,675,260 um2)  report     -
    check_floorplan: all rules met

Note that the starting figure is 56.90%, only 2,779 um2 below the bound of 57%. A synthesis that
grows by about 0.3% of its cell area will fail the rule.

Cells by class
--------------

``make check-cell-classes`` (commit 489d54c) reads the final DEF, the synthesized netlist and the
spare record, and puts every instance into one class by the name that the step which made it gives.
A cell that fits no class fails the check (the self-test plants one named ``stray_0``), and a
missing input stops it. A synthesized cell counts as it stands in the final layout, resized or
swapped for scan. Decap and fill cells and the macros are counted apart.

======================================  ============================================  ========  ============
Class                                   Instance names                                Cells     Area (um2)
======================================  ============================================  ========  ============
Synthesized logic                       as in the synthesized netlist                 52,772    932,124
Tie cells of the logic                  tie cells named after the pin they hold       2,476     17,970
Spares with their tie cells             ``spare_*``, as in the spare record           1,887     21,980
Clock tree buffers and inverters        ``clkbuf_*``, ``adc_clock_delay*``, clock     3,202     44,799
                                        multiplexer select buffers
Repair buffers and rebuilt gates        ``fanout*``, ``load_slew*``, ``max_cap*``,    7,150     58,848
                                        ``rebuffer*``, ``remap*``
Hold buffers                            ``hold*``                                     223       1,760
Port buffers                            ``input*``, ``output*``                       114       864
Antenna diodes                          ``sram_diode_*``, ``ANTENNA_*``               493       2,683
Tap cells                               none in SG13G2                                0         0
**Total, decap and fill aside**                                                       68,317    1,081,029
Decap cells (apart)                     ``DECAP_*``, ``FILLER_*``                     64,820    769,901
Fill cells (apart)                      ``FILLER_*``                                  24,478    64,878
SRAM macros (apart)                                                                   7         554,893
======================================  ============================================  ========  ============

Of the 54,761 synthesized standard cells, 52,772 are in the final layout and 1,989 were removed by
the flow (1,365 at the floorplan and the rest by timing repair, which rebuilt 206 cones into the
``remap*`` gates). The total area agrees with the placed cell area of the README (1,081,029 um2).
The final netlist lists 67,824 of the standard cells, all but the antenna diodes.

What was run and what was not
-----------------------------

``make check-floorplan``, ``make check-cell-classes RUN_NAME=r39``, their self-tests and ``make
check-floorplan FLOORPLAN_FINAL_DEF=`` were run with FLOW_BUILD pointed at the build folder of run
r39. All passed, and each self-test failed its damaged inputs as planned. The checks were not run
on a new layout, and CI was not run. The legalizer's rounding of the macros was worked out from its
own figures (fixed area 588,573 um2 against 576,873 um2 of macros and spares) and not read from its
source. The global placer's 52.4% was not traced.
