r23 to r25: release 1.0
=======================

Release 1.0 is the layout that commit c44f5f0 builds. Every later commit up to the release changes
documents, reports and runs only, so each of the runs below built the same layout.

Runs
----

================  ===========  ==================================================  ===================================
Run               Commit       What was run                                        Verdict
================  ===========  ==================================================  ===================================
r22               e228bae      ``make gds``, the whole sign-off run, ``make        SIGNOFF PASS (31 checks)
                               checks`` and ``make views`` in the working tree
r23               745ba60      ``make signoff THREADS=8`` in a fresh clone with    SIGNOFF FAIL on record alone
                               build/ empty
r24               745ba60      ``signoff run --record`` on the r23 layout          SIGNOFF PASS (30 checks)
r25               76efe98      ``make signoff THREADS=8 SIGNOFF_ARGS=--release``   SIGNOFF PASS under --release
                               in a fresh clone with build/ empty
================  ===========  ==================================================  ===================================

r23 failed only the record check: the figures in runs/signoff.csv were those of r17, because r22
had been run without ``--record``. The sign-off refuses ``--release`` together with ``--record``
("CI and releases compare figures with the record; write it in a run of your own"), so r24 wrote
the record on the same layout and commit 76efe98 took it in. r25 is then both the clean-checkout
``make signoff`` and ``signoff run --release`` on its layout, with the views and the project's
checks that ``make signoff`` runs around it.

Equality of the builds
----------------------

The final DEF of r23 has the same SHA-256 as that of r22 (ec2911c568570841...). The GDS files
differ in their bytes, and KLayout's LayoutDiff found their cells and geometry identical. The
sign-off figures of r23 equal those of r22 (setup +0.089 ns, hold +0.049 ns, power 97.28 mW, IR
drop 0.188%, cell area 1,056,846 um2, wire 3,672,831 um), and so do the clock figures of ``make
checks`` (clock_figures.csv identical). r25 built the same DEF again (same SHA-256), gave the
same sign-off figures and the same clock figures, and its report marks the run as a release with no
check left out.

Excerpts
--------

The sign-off lines of r25 (``signoff run signoff/kenora_rx.toml --release``, run by ``make
signoff`` in the clean clone; its report.json has verdict PASS, release true, and no check not
run)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  bench        18 of 18 items passed, 54 s
    PASS  antenna      1 of 1 items passed, 71 s
    PASS  crossings    13 of 13 items passed, 87 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  parasitics   3 of 3 items passed, 145 s
    PASS  electrical   19 of 19 items passed, 145 s
    PASS  slack        30 of 30 items passed, 148 s
    PASS  corners      12 of 12 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  constrained  19 of 19 items passed, 268 s
    PASS  clocks       16 of 16 items passed, 270 s
    PASS  sdc          25 of 25 items passed, 272 s
    PASS  exceptions   3 of 3 items passed, 272 s
    PASS  macros       15 of 15 items passed, 519 s
    PASS  lvs          12 of 12 items passed, 744 s
    PASS  power        5 of 5 items passed, 769 s
    PASS  rtl          7 of 7 items passed, 892 s
    PASS  drc          3 of 3 items passed, 1110 s
    PASS  gatesim      24 of 24 items passed, 1145 s
    PASS  routing      6 of 6 items passed, 1202 s
    PASS  ir           2 of 2 items passed, 1301 s
    PASS  mutants      2 of 2 items passed, 1393 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kenora_rx: 31 passed; not applicable: frozen, levels, faults

The project's checks in the same ``make signoff``: floorplan all rules met (read flops 17.9 to 23.5
um median from their pins, worst 38.2 um), clock report all 30 targets met, hold cells 0.15% of the
standard-cell area, scan shift of all eight chains with no wrong bit (``SCAN PASS``), four-state
reset with no unknown control output. ``make signoff`` ended with exit 0.

Views
-----

``make views`` in r23 and r25 wrote every view of ``doc/integration.rst``, "Hand-off". The abstract's
check::

    size equals the layout's die       ok   1396.80 x 2071.44 um
    pins equal the layout's pins       ok   184 pins
    signal pins on Metal3 or Metal4    ok   182 pins
    supply pins on TopMetal1           ok   VDD, VSS
    obstructions on every used layer   ok   layers Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    obstructions cover the outline     ok   on each of them
    LEF PASS

The model check loaded, for each corner in a session of its own, the technology LEF, the block's
LEF, that corner's Liberty, a top of one instance and the resolved constraints of mode func at that
corner; and for the flat figures the kit's cell and SRAM LEFs and that corner's Liberty, the final
netlist, that corner's SPEF and the same constraints. It compared 942 figures (110 inputs and 47
outputs at three corners) and every one lay within 10 ps of its flat figure (``MODEL PASS``). The
figures per kind of port stand in ``doc/integration.rst``, "How far the timing models can be
trusted", and every port's in the folder's ``model_check.rst``.

Also run on the release layout
------------------------------

- The kit's extra DRC rules: ``make signoff-extra-drc THREADS=6`` in the r25 clone ran 862 rules on
  the released GDS in a DRC-only run of 28 minutes and found no marker (``drc_violations`` 0). The
  SRAMs are black boxes there, as in every DRC run here.
- Continuous integration: ``.ci/run`` in a fresh clone of 76efe98 with an empty HOME passed its six
  steps (sign-off lock, design, bench, coverage and mutants; flow to placement; placed-design check;
  equivalence of the placed netlist; early sign-off; floorplan check) in 5 minutes 48 seconds.

Not run on the release layout
-----------------------------

- The kit's density rules: the block has no metal fill, which is left to the SoC.
- The stricter antenna deck found no marker on the r22 GDS, and none on the r18 GDS either, whose
  preamble address net the sign-off failed at a ratio of 230. It therefore does not see the SRAM
  inputs, and its clean result says nothing about them.
