r19: ECO stage on a damaged copy of the routed layout
=====================================================

The ECO stage (specification, section "ECO stage") was run on the routed layout of a fresh build
(``make route THREADS=4`` on commit 752436c with the stage added). That layout is the released one:
its final DEF equals the DEF that sign-off read in run r17, apart from the date line.

On the released layout the stage found nothing to do. Its timing read setup +0.292 ns (functional,
slow), +0.203 ns (functional, fast) and hold +0.080 ns (fast), against +0.324, +0.197 and +0.081 ns
in sign-off run r17. It wrote ``5_eco.odb`` as a byte-for-byte copy of ``5_route.odb``::

    eco: no violation, nothing changed

For the demonstration the stage was given a copy of the routed layout with one DFE path made slow, and
a copy of its settings with a hold margin raised to 0.1 ns. In the layout copy, five cells on the
path from ``u_dfe_slicer.decision_outer[3]`` to ``u_dfe_slicer.decided_sum[43]`` were downsized
(``fanout9907`` buf_4 to buf_1, ``_054649_`` inv_4 to inv_1, ``_067469_`` and ``_098316_`` nand2_2
to nand2_1, ``_096161_`` a21oi_2 to a21oi_1) and their nets routed again, with no DRC violation
left. The settings copy differs from ``flow/eco.mk`` only in ``ECO_HOLD_MARGIN = 0.1``, which made
19 endpoints at the fast corner miss in each mode. The stage ran as
``make final ROUTED_GIVEN=1 FLOW_BUILD=<copy> ECO_SETTINGS=<settings copy> THREADS=4``::

    setup func slow -0.2828 u_dfe_slicer.decided_sum[43]$_SDFFE_PP0P_/D u_dfe_slicer.decision_outer[3]$_SDFFE_PP1P_/Q
    hold func fast 0.0803 g_timing[3].u_timing_recovery.history[4][2]$_SDFFE_PP0P_/SCD g_fifo[3]...stage_second[2]$_SDFF_PP0_/Q
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 20 hold buffers.
    [INFO DRT-9903] check_drc: 0 violations.
    eco: ECO PASS: no miss remains, and the routes are complete and free of DRC violations

One round under the functional constraints repaired both modes. Sizing alone closed setup: it took
``_054649_`` to inv_4 and ``fanout9907`` to buf_2, and the latter moved one site (0.48 um) west to
fit. Hold took 20 buffers (sg13g2_buf_1). The stage routed 43 nets again, and the router changed
the wires of three more nets that the stage had not touched. The whole stage took 31 s.

===========================================  ==============  ==============  ================
Figure                                       before (stage)  after (stage)   after (sign-off)
===========================================  ==============  ==============  ================
Setup, functional, slow                      -0.283 ns       +0.047 ns       +0.114 ns
Setup misses (at most 0.02 ns)               9               0
Hold, functional and shift, fast             +0.080 ns       +0.100 ns       +0.100 ns
Hold misses (at most 0.1 ns), each mode      19              0
Slew, capacitance, fanout violations         0               0               0
Cells resized, added, moved                                  2, 20, 1
Nets routed again                                            43
Router DRC violations, antenna violations                    0, 0            0, 0
===========================================  ==============  ==============  ================

Sign-off then judged the result with
``--only slack,electrical,placement,routing,antenna,frozen``, from a copy of
``signoff/kenora_rx.toml`` with a ``[frozen]`` table. The table took the layout copy before the
stage as its start, kept logic, placement, clock tree, pins and outline, and listed ``fanout9907``
under ``except``. All six checks passed (SIGNOFF PARTIAL, since the others were left out)::

    PASS  frozen       6 of 6 items passed, 80 s
            note: placement: frozen.except allows 1 changes
    PASS  electrical   19 of 19 items passed, 164 s
    PASS  slack        30 of 30 items passed, 164 s
    PASS  routing      6 of 6 items passed, 240 s

The first version of the stage extracted as the flow does, and read setup up to 0.13 ns and hold up
to 0.05 ns better than sign-off on this layout. The stage now sets the technology LEF's cut
resistances and scales the wire capacitance as sign-off's corners do. Its slack then read at most
0.017 ns (setup) and 0.004 ns (hold) better than sign-off's on the endpoints near a miss, and the
margins in ``flow/eco.mk`` follow from that. A run of the hold repair with OpenROAD's options alone
padded every end near the margin as well: it added 999 buffers and left setup at the fast corner at
-0.013 ns. The layout tool's option that keeps the repair to the ends that miss now stands in the
tool settings (``ECO_HOLD_REPAIR_ARGS``).

A third run, on the released layout with a settings copy that asks for 0.5 ns of setup slack (which
the ADC input paths at the fast corner can't reach), failed as it should: ``ECO FAIL: 97 misses
remain``, make stopped, and the stage wrote no stamp. A fourth run, on another copy, took the path
of later ECOs: an edit script in the build folder put one buffer ahead of the output
``dec_data[6]``, and the stage placed it, routed the two nets again and passed with no DRC
violation.

Not checked: the typical corner, which the stage does not time. Equivalence, the gate-level bench,
the kit's DRC and LVS, IR drop and the project's own checks were not run on the demonstration
layout. ``make eco-release`` was run once with a patch in the build folder that only changed a
margin, and built the copy to its GDS. ``make eco-signoff`` was not run, since no ECO exists.
