m01 to m03: lock, alignment and timing recovery in the reference model
=======================================================================

The reference model (model/receiver.py) runs the specification's reference channel for 30,000
symbols per run. The sweep covers random sampling phases (seeds) and fixed phase sets near 0, 0.5
and 0.95 symbol, at 0 and 1,000 ppm and in the pre-cursor case at 100 ppm. Lock time is from reset
to the first lock of the last channel.

m01, lock hysteresis and alignment slack (24 runs per case)
-----------------------------------------------------------

With one lock threshold, channel 1 of seed 1 at 0 ppm never locked (4 losses in 30,000 symbols). Its
instant lay late in its vector, so it kept crosstalk from its neighbours' next symbols, which no tap
reaches, and sat at LOCK.count with every decision right. Each loss let its queue slip. A channel on
a word boundary also dropped a symbol at every release while it was unlocked. A locked channel now
keeps lock up to twice the count, and an unlocked channel takes its newest interpolant only when it
is more than two entries behind.

==============  ====================  ====================  ===================
Case            Worst lock, before    Worst lock, after     Losses before/after
==============  ====================  ====================  ===================
0 ppm           never (1 channel)     9,471                 19 / 1
+1000 ppm       16,383                13,567                7 / 1
-1000 ppm       8,447                 9,727                 4 / 1
pre-cursor      16,639                15,615                32 / 3
==============  ====================  ====================  ===================

m02, two-word window in timing recovery (8 runs per case)
----------------------------------------------------------

With the instants on a word boundary the FIFO backlog reached 5 words (an 8-word FIFO overflows
with the crossing's own delay). With a two-word window it stays at 1 word or less, and no case
locks slower than its m01 worst.

m03, dark-lane rule (12 runs per case)
--------------------------------------

The lock rule gained the inner-level floor (64) and the ratio of outer to inner level (at most 4).
No real channel was kept from lock::

    case           runs    worst   median   unlk   loss  errruns       errs   pp max     taps
    +0 ppm           12    11775     7551      0      0        1          1    0.146  -54..34
    +1000 ppm        12    10751     8063      0      0        2          2    0.155  -49..39
    -1000 ppm        12     6399     5247      0      0        2          2    0.172  -52..39
    pre 0.15 @100    12    16895    13311      0      2        8         85    0.258  -68..59

Not checked in the model: the dark lane itself, which the model's channel does not have (the
bench's dark run covers it), and runs longer than 30,000 symbols.
