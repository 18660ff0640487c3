Compare points left to random simulation
========================================

The sign-off's rtl check compares the block's final netlist with its RTL, register by register.
On the release 2.0 layout (DEF bb6b40d4...) it proves 24,867 of 25,385 compare points and leaves
518 to 64 random runs of 20,000 cycles. A rebuild of the same commit outside this record was said
to have given 678 of 25,385 on release 2.0 and 679 on release 2.1, so we repeated the check on the
released layout and changed one condition at a time.

How a point is left to simulation
---------------------------------

The check writes one miter of the netlist and the RTL (``rtl/abc.aig`` in its output folder: 7,721
inputs, 7,200 outputs, 79,969 AND gates) and hands it to ABC in one call, which runs on one thread.
Its command line (``rtl/abc.log.cmd``) sets two limits. SAT sweeping gives up on a node after 3,000
conflicts, and each output still open after the sweep is then solved on its own, again with a limit
of 3,000 conflicts. Proved outputs are tied to zero, and the outputs still open are written to
``rtl/abc.rest.aig`` and listed in ``rtl/points.txt``. Those are the points that rest on random
cycles.

The command line holds no time limit and no seed. A conflict limit gives the same answer for the
same miter however long the call takes, and the kept runs bear this out. The miters of r38 and r41
differ only in the date line that ABC writes, their lists of points are identical, and the call
took 476 s and 481 s.

The call can still be cut short. The sign-off command limits the time of each tool it runs (its
``patience``, 3 in ``signoff/kenora_rx.toml``, multiplies those limits), and we did not find the
limit for this call in the check's files. In points-3 (below) the call did not finish. Its log and
counter-example file stayed empty and no ``abc.rest.aig`` was written, and the check reported 678
points. It still passed, and no note said that the prover had stopped.

Runs
----

All runs of the table compare the layout of release 2.0 (DEF bb6b40d4...) with its RTL. Runs
points-1 to points-4 ran the rtl check alone, from a work tree of b44d9f1 (the commit of r39) with
``build`` linked to a build folder of our own and the layout of r41::

    signoff run signoff/kenora_rx.toml -j 4 --only rtl \
        -D results=/var/cache/kenora_rx/release-r41-build/flow/results/ihp-sg13g2/kenora_rx/base \
        --out build/signoff/points-1

points-2 used ``-j 8`` and ran beside points-1. points-3 used ``-j 4`` under ``taskset -c 14``,
with a busy loop of our own (``taskset -c 14 sh -c 'while :; do :; done'``) on the same core, so
the check got half a core (49% of a CPU by ``/usr/bin/time``). points-4 used ``-j 4 --seed 2`` and
ran beside points-3. The load averages are those of ``/proc/loadavg`` at start and end. The prover's
time is taken from the times of ``abc.log.cmd`` and ``abc.log``.

==============  ==================================  ==============  ===========  =======  ======
Run             Conditions                          Load (1 min)    rtl check    Prover   Points
==============  ==================================  ==============  ===========  =======  ======
r38             whole sign-off with ``--record``    not recorded    831.5 s      476 s    518
r39             ``make signoff`` (``-j 8``),        not recorded    1,181 s      not      518
                fresh clone                                                      kept
r41             ``make signoff THREADS=8``,         not recorded    962.6 s      481 s    518
                fresh clone
points-1        ``-j 4``, beside points-2           8.15 to 3.87    353.7 s      209 s    518
points-2        ``-j 8``, beside points-1           8.15 to 3.87    353.8 s      209 s    518
points-3        ``-j 4``, half a core               3.71 to 7.51    697.1 s      cut      678
                                                                                 short
points-4        ``-j 4 --seed 2``, beside points-3  3.71 to 7.09    342.2 s      201 s    518
other rebuild   not known                           not known       not kept     not      678
                                                                                 kept
==============  ==================================  ==============  ===========  =======  ======

Release 2.1 gives 514 of 25,397 in both sign-off runs of r40 (1,337.6 s and 1,073.6 s, the prover
672 s and 290 s) and in r41 (1,060.1 s, the prover 257 s), all three on one miter. The other
rebuild's 679 on release 2.1 is, like its 678, shown by no output kept here.

points-3 reported::

    PASS  rtl          7 of 7 items passed, 697 s
            note: not a full proof: 678 of 25385 compare points rest on 20000 random cycles (...)

The registers item fell from 7,342 to 7,182 of 7,860 next states proved. The 678 points contain
all 518 of a finished call and 160 more. Of the 678, 384 are in the MIMO FFE (336 products and 48
equalized outputs) and 294 in timing recovery, against 323 and 195 of the 518.

What the count varies with
--------------------------

The count follows the miter, as long as the prover's call finishes. The thread count (points-1
against points-2), the seed (points-4), the run order and the load of a whole sign-off (r38, r39,
r41) left it at 518, with the check taking from 342 s to 1,181 s. When the check got half a core
(points-3), the call did not finish and the count rose to 678, the figure of the other rebuild. We
take it that the other rebuild's prover was cut short in the same way, but its output was not kept,
so this is not shown. One run with half a core is not enough to say how much load it takes.

The figure of a layout is therefore 518 on release 2.0 and 514 on release 2.1, and 678 and 679 are
what the check reports when its prover stops early.

Quoting the count
-----------------

A count is quoted with the run that gave it, for example "518 of 25,385 (run r41)". Before a count
is quoted, the run's ``rtl/abc.rest.aig`` must be there, which the prover writes only when its call
finishes (the logs of finished calls, r41 and r47 among them, hold only the command line). A run
without it is quoted as cut short, with its count, and the check is repeated with a free core. The
release 3.0 layout gave 523 of 25,460 in both sign-off runs of r47, each with ``abc.rest.aig``. The check runs on one thread, so ``-j`` does not speed it.

Not checked
-----------

- What stopped the prover in points-3 was not found, and ``patience`` was not changed. It stopped
  within 588 s of its start (the time at which ``points.txt`` was written, after the random runs),
  and at half the speed of points-1 it would have needed about 420 s. r40's call ran 672 s and
  finished, so one fixed time limit on the call does not explain both.
- The cut-short case was seen once (points-3). Whether the fallback list is always the same 678
  points was not tested.
- The 160 extra points were covered by random simulation in points-3 (0 differences in 64 runs of
  20,000 cycles), as the 518 are in every run.
