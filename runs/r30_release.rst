r30: release 1.1
================

Release 1.1 is the layout that commit 207a562 builds (commit 1e8205f changed only a comment of the
RTL, and later commits change documents, reports, runs and the sign-off configuration's names of
the FIFO words). Run r30 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of
commit e84b8dd with an empty build folder. It took 33 minutes 38 seconds.

The synthesized netlist, the placed DEF and the final DEF equal those of the whole run r29 (final
DEF SHA-256 9548b8e5432be253...), and the sign-off figures are the same: setup +0.309 ns, hold
+0.053 ns, power 78.821 mW, 55,001 cells, cell area 1,049,710 um2. The report of r30 has verdict
PASS, release true and no check left out::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  bench        18 of 18 items passed, 118 s
    PASS  slack        30 of 30 items passed, 222 s
    PASS  power        5 of 5 items passed, 858 s
    PASS  drc          3 of 3 items passed, 862 s
    PASS  ir           2 of 2 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 1555 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kenora_rx: 30 passed; not applicable: lock, frozen, levels, faults

The lock check was not applicable, because the clone's folder has no locked limits beside it to compare with. ``signoff lock`` in the working tree
gives LOCK PASS. The pending list held two rows under the project's own keys (``extra-runs`` and
``views-model``), and the release run neither failed on them nor printed them: the command judges
only rows under its own keys, so these two misses stand in the README and the design review.

Around the sign-off, ``make checks`` passed (floorplan rules, all 30 clock targets, hold buffers
0.17%, scan shift of all eight chains, four-state reset from three seeds). ``make views`` wrote the
views and failed its model check with the same 80 figures as r29 (up to 12 ps on the cfg ports at
the slow corner), so it wrote no manifest and ``make signoff`` ended "a part failed".

``.ci/run`` in another fresh clone of e84b8dd with an empty HOME, run with THREADS=4 beside r30,
passed its six steps in 779 s. The kit's extra DRC rules were not run on release 1.1.
