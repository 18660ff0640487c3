Hand-off views of r17
=====================

``make views`` wrote the hand-off folder from the final layout of run r17 (commit 3810a77) without
rerunning the flow, with a manifest, the skew schedule and hold buffer report of that layout, a
check of the LEF and a comparison of the timing models with flat timing. It ran on a copy of the
r17 build folder at two threads::

    make views FLOW_BUILD=COPY RESULTS=COPY/results/ihp-sg13g2/kenora_rx/base RUN_NAME=r17 \
        LAYOUT_COMMIT=3810a77 THREADS=2

Copying the stamps alone does not keep make from rebuilding, since each stamp hashes the stage's
command, which holds the paths of the checkout and the build folder. The views target therefore
takes a RESULTS folder given on the command line as it stands. The run took 3 minutes 33 seconds,
and ``make views-selftest`` passed after it.

The first LEF of this run followed the block's own shapes and left part of every layer open. The
new rule of the LEF check failed on it::

    obstructions cover the outline     FAIL Metal1 in part, Metal2 in part, Metal3 in part, ...

The views now write the abstract with every used layer blocked over the outline, as the flow's own
abstract step does, and the pins stay as they were. The LEF check then passed::

    signal pins on Metal3 or Metal4    ok   182 pins
    supply pins on TopMetal1           ok   VDD, VSS
    obstructions cover the outline     ok   on each of them

=============================  =======================  ====================
LEF obstructions (share of     shapes of the layout     whole outline
the outline)
=============================  =======================  ====================
Metal1                         94.2%                    100%
Metal2                         82.1%                    100%
Metal3                         81.3%                    100%
Metal4                         80.5%                    100%
Metal5                         68.8%                    100%
TopMetal1                      97.8%                    100%
=============================  =======================  ====================

The model check read the LEF and each corner's Liberty into a top of one instance in OpenROAD and
compared 942 port figures with flat timing of the netlist and SPEF::

    slow    input setup             adc_data   64     -2.409 to -2.013  -2.591 to -2.214  +0.182 to +0.202  -0.004 to -0.003
    slow    clock to output, late   dec_data   8      2.285 to 2.441    2.287 to 2.442    -0.002 to -0.000  -0.122 to -0.116
    fast    input hold              adc_data   64     1.087 to 1.242    0.999 to 1.164    +0.079 to +0.087  -0.000
    fast    clock to output, early  dec_data   8      0.979 to 1.020    0.979 to 1.020    -0.000 to +0.001  +0.049 to +0.051
    MODEL PASS (942 figures)

The columns are the Liberty figure, the flat figure without OCV, and the differences from the flat
figure without and with the constraints' 5% derates. The input arcs carry the 5% OCV of the
constraints that the models were written with, and the output arcs carry none. The integration
notes say what that means for the SoC. A fast model built from the slow Liberty failed the check in
the self-test (313 of 314 figures off).

Other findings: OpenROAD 26Q2 refuses the routed database (a newer schema), so the DEF is the
portable layout. The netlist has none of the 65 antenna diodes of the layout, and a timer reading
it with the SPEF warns about their pins (65 nets). Every SPEF view is the nominal extraction.

Not done: the SoC-side routing of a top over the abstract, and an IR analysis with a SoC TopMetal2
grid. The views were written from a worktree with uncommitted changes, which the manifest marks.
