r20: decap cells before the detailed route
==========================================

Until this run the block had no decap cells. FILL_CELLS named plain fill cells only, since decap
cells put in as fill after the route were held to break the Metal1 spacing rule M1.b (0.18 um)
beside some cells. The layout of commit 752436c was built three times at 4 threads: as it was, with
the platform's own fill list (sg13g2_fill_1, sg13g2_fill_2, sg13g2_decap_4, sg13g2_decap_8) after
the route, and with the decap cells inserted before the detailed route. Each build took about two
and a half minutes from synthesis to GDS.

The fill-list layout had 82,099 decap cells and the sign-off DRC (main rules, M1.b among them)
found no marker, so the rule did not break on this block and there was no decap cell or neighbour
to keep apart. The decap cells are still placed before the route, where the router sees their Metal1
and keeps its spacing to it, rather than rely on where its pin shapes happen to fall.
PRE_DETAIL_ROUTE_TCL now runs analyze_power_grid, insert_decap and global_connect. insert_decap
placed 82,131 cells (its target is above what the free sites hold), and the router's antenna repair
moved 19 of them out for diodes. The fill cells then close the gaps of one to three sites.

The capacitance of a decap cell is in neither the Liberty nor the LEF. An AC simulation of each
cell's transistors with the kit's models (make decap-capacitance) gives 35.5 fF for sg13g2_decap_8
and 17.9 fF for sg13g2_decap_4 at the typical corner.

Sign-off runs on the r20 layout, each with ``-j 4`` and ``-D results`` on this build::

    --only drc                                  PASS  drc     3 of 3 items passed, 515 s
    --only lvs,antenna,slack,placement,routing  PASS  lvs     12 of 12 items passed, 491 s
                                                PASS  antenna, slack (30 of 30), placement, routing
    figures: cell_area_um2=1.0456e+06 wire_length_um=3.5326e+06 setup_slack_ns=0.19724 hold_slack_ns=0.081136
    --only grid,rebuilt,macros                  PASS  grid (7 of 7), rebuilt, macros (15 of 15)
    make signoff-extra-drc                      PASS  drc     3 of 3 items passed, 1426 s (extra rules on)

==========================  ==============  ====================  ====================
Figure                      No decap        Decap as fill after   Decap before the
                                            the route             detailed route (r20)
==========================  ==============  ====================  ====================
sg13g2_decap_8              0               71,930                71,924
sg13g2_decap_4              0               10,169                10,188
decap area (um2)            0               987,371               987,433
capacitance, typical        0               2.73 nF               2.73 nF
DRC markers (main rules)    0 (r17)         0                     0
antenna diodes              65              65                    62
wire length (um)            3,532,502       3,532,502             3,532,591
setup, slow/fast (flow)     +0.402/+0.194   +0.401/+0.195         +0.401/+0.194
hold, slow/fast (flow)      +0.138/+0.075   +0.139/+0.075         +0.139/+0.075
hold cells, fast corner     236 (r17)       not run               236 (0.25%)
==========================  ==============  ====================  ====================

The flow's figures are from its own report after the route, with extracted parasitics, and the
hold cells of r20 from make check-hold-buffers. The first two layouts share their route (same wire
length and vias), so they also share their diodes. The sign-off setup and hold slack of r20 (+0.197
and +0.081 ns) equal those of r17.

The comments and the target of the settings were edited after the first two sign-off runs. The
flow was built again from synthesis after each edit and wrote the same DEF and netlist, byte for
byte, so the later runs judged the same layout.

Not run on the r20 layout: the rest of the sign-off (bench, power, IR drop, electrical and the
others), the kit's density rules and metal fill. The decap cells have no effect on the netlist:
the final netlists of the last two layouts are the same file.
