Release 2.1: verification of the training change
================================================

In release 2.0 a join rebuilds the reference indices of every lane, so the lanes that were already
in the sync lose their reference in the second cycle after the join. Release 2.1 keeps it for
them, because their delay does not change (specification, "Training and deskew", as changed for
release 2.1). No lane has a reference in the two cycles after frame sync is found, and the joining
lane has none in the two cycles after it joins, as before. The change touches training.sv only.
It stays out of the tree and is applied to a copy, and the unit test for it is
``eco/release_2_1/30_unit_tests.patch``.

Every run below was made on two copies of the tree at commit a3037a5 with the unit test patch
applied. One copy keeps the RTL of release 2.0 and the other has the 2.1 change.

Unit test
---------

The training unit test follows the two cycles after every sync and every join. After a sync no
lane may have a reference. After a join the joining lane may have none, and every other lane must
have one where it is locked (for two cycles, since the reference is registered from the lock of
the edge before), in the sync, and at a preamble index below the preamble length. We compute the
index from the lane's skew and its delay on the deskew port rather than from the unit's own index
registers. A reference that is given must be the transmitted symbol. A sweep of one decision gap a
frame across the join of lane 2 makes sure that second-cycle vectors are seen both with and
without a gap before them, and the test fails if either is missing.

=====================================================  ==============  ==============
``tests/unit/run_control.sh training``                 Release 2.0     Release 2.1
=====================================================  ==============  ==============
Syncs                                                  26              26
Vectors in the first and second cycle after sync       20 and 23       20 and 23
Of those with a reference                              0 and 0         0 and 0
Joins                                                  17              17
Vectors in the first and second cycle after a join     15 and 15       15 and 15
Second-cycle vectors with a gap before them            2               2
Joining lanes with a reference                         0 and 0         0 and 0
Other lanes with a reference, first and second cycle   45 and 0        45 and 45
Other lanes missing their reference                    0 and 45        0 and 0
Result                                                 UNIT FAIL       UNIT PASS
=====================================================  ==============  ==============

On release 2.0 the log reads::

    cycle 5322: no reference at index 35 in cycle 2 after a join, lane 0 (reference_use 0000)
    other lanes with a reference: 45 and 0, missing 0 and 45, wrong symbols 0
    %Error: training_tb.sv:674: Assertion failed in training_tb: 45 reference faults after sync or a join

Seeds 2, 3 and 4 (``+verilator+seed+N``) give the same verdicts, with 48 missing references on
release 2.0 and one to three second-cycle vectors after a gap.

The checks that a reference is absent never fire on either release, so we ran them once on a bad
input. With ``lane_ready`` taken out of the reference enable of the 2.1 RTL, the test fails with
references on all 23 second-cycle vectors after sync, on the joining lane in all 15 second cycles
after a join, and 50 references that are not the transmitted symbol. While writing the test we also
compared the computed index with the unit's ``index_current`` in every checked cycle, and they
agreed. That comparison is not part of the committed test.

Sign-off and other runs on release 2.1
--------------------------------------

=================  ==========================================================================
Run                Command, in the copy with the 2.1 change
=================  ==========================================================================
signoff-fn         ``signoff run signoff/kenora_rx.toml -j 4 --only bench,coverage,mutants
                   --out build/signoff-fn`` (SIGNOFF PARTIAL, 3 of 3 checks pass, 9 min 19 s)
extra-runs         ``make extra-runs THREADS=4``, also in the copy with the 2.0 RTL
unit               ``make unit THREADS=4``
=================  ==========================================================================

========================================  =======================  =======================
Figure                                    Release 2.0              Release 2.1
========================================  =======================  =======================
Bench items                               18 of 18                 18 of 18
Lines covered                             99.7%                    99.7% (1,654 of 1,659)
Branches covered                          not rerun                99.3% (561 of 565)
Mutants caught, all modules               28 of 30                 28 of 30
Mutants caught, control logic             15 of 20                 15 of 20
``make extra-runs``                       11 of 15 fail            11 of 15 fail
``make unit``                             not rerun                6 of 6 control tests,
                                                                   14 of 14 datapath runs
========================================  =======================  =======================

The bench items are the twelve runs and the six checks of the design's clocks, reset and the
single instance of the design. A mutant counts as caught when a bench run fails or hangs with it.
The bars are 26 of 30 mutants drawn over all modules and 14 of 20 drawn in control logic. In the
draw over all modules two mutants were proved to change no output and two were set aside as
changing only a memory's idle pins or scan mode, and in control logic one was proved. Each was
replaced by a new draw. The survivors are those of release 2.0
(28, 31, 91, 93, 94, 108 and 109), and no mutant fell on the new ``lane_ready`` register. The
release 2.0 figures of the sign-off checks are those of run r34 and were not rerun.

``make extra-runs`` fails the same eleven pre-cursor seeds on both releases, at the same lock times
(for example 22,056 symbols for seed 45, and seeds 18 and 839 not locked after 30,000), and the
logs of the four runs that pass are identical. The change does not touch the lock tail that
signoff/pending lists under ``extra-runs``.

Testbench and reference model
-----------------------------

Neither needs a change for 2.1. The reference model in model/receiver.py models decision-directed
adaptation and has no frame sync or training reference. The testbench sees the reference only
through captured slicer errors, which it compares with the error that the slicer input and its
decision give. That error is the same whether an entry used the preamble symbol or the decision,
wherever the decision is right, and the captures start at a frame boundary, away from any join.
The bench therefore passes on both releases and cannot tell them apart.

What was not checked
--------------------

Only the training unit test tells release 2.1 from release 2.0. The sign-off bench passes on both,
and no sign-off mutant lies on the new register. The unit test finds joins and the lanes of the
sync through the unit's ``sync_lanes`` register, which the change does not touch. Second-cycle
vectors with a gap before them are few (two of fifteen) and all come from one offset of the gap
sweep. Gate-level simulation, equivalence, synthesis of the change and the ECO flow on the
release 2.0 layout were not run.
