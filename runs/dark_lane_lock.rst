Dark lanes and the lock criterion
=================================

A lane without signal came to count as locked under adaptation. With every lane dark (1 LSB rms
noise), CONTROL = enable | adapt and the recommended settings, one lane or more locked in almost
every run, and a dark lane beside lit lanes could lock for long stretches, which dropped frame sync
and set the deskew range error while the lit lanes' data stayed right. The interface promises that
``dec_lock`` means a channel's decisions are valid, and the "Kenora-RX specification" (section
"Lock detection") had the floor and quarter rule to keep a dark channel from counting as locked.

Cause
-----

The floor rule assumed that a dark lane's inner level shrinks to its noise. Under adaptation it
does not. A dark lane's slicer input follows its own last decision through its own DFE tap, so the
tap and the offset adapt until the decisions stick on one level (negative tap) or swing between two
(positive tap), with the slicer input close to their reference levels. The errors then fall under
LOCK.limit. The sign-sign steps of the offset and the inner level partly cancel, so the inner level
wanders instead of shrinking. In our old-RTL runs it ranged from 1 to 116 quarter LSB (outer level
288) and passed the floor and quarter rule in 11 to 14% of the windows after 20,000 symbols. Lanes
locked with inner levels of 71 to 116. With training on, the inner level shrank to 26 or less,
and no dark lane locked. The rule was implemented as specified, so the criterion itself had to
change.

Candidates
----------

A higher floor. Locked dark lanes had inner levels up to 116, while the pre-cursor case needs a
floor below 69. Rejected.

A check on one statistic of the decisions, such as the share of outer decisions or of positive
ones, or the spread of the slicer input against the outer level. The next decision is a monotonic
function of the last one, so a dark lane settles on one level or a pair, but a pair such as -1 and
+3 has half of its decisions outer and half positive. For instance, with offset -150, inner level
150, outer level 250 and tap +100, the map takes -1 to +3 and +3 to -1 with small errors. Rejected.

Every level decided in each window. The dark lane's patterns have one or two levels, and a random
PAM4 lane misses a level in 256 symbols with a probability of 4 (3/4)^256, about 4e-32. We compared
three forms:

* at least one decision of each level per window (four bits per lane)
* at least three of each level (two-bit counters, eight bits per lane)
* each level in every quarter of the window (five bits per lane). A lit lane would lose lock
  falsely with a probability of 16 (3/4)^64, about 1.6e-7 per window, which is once every 13 s per
  lane at 125 MBd.

The data chose the first. In 208 simulations (below) no window of a dark lane after its first
decided more than two levels, and three or four levels came only in the first window, with 181 to
255 errors over the limit. The fewest decisions of any level in a window of a locked lit lane were
32.

Fix
---

The model first, then the RTL and the documents. The model and ``rtl/dfe_slicer.sv`` record the
levels decided in each lock window, and a window counts as good only when every level was decided
in it. This applies both to gaining and to keeping lock. The RTL takes the levels from the decision
registers a cycle ahead of the error stage that counts the window, with four registers per lane, so
the decision held there when a window ends opens the next window's record. The floor and quarter
rule stays as it was, because the host uses it to hold a lane unlocked. The DFE loop gains no logic.
The decision registers get one more small load each. The specification ("Lock detection") and the
LOCK register description in the interface give the rule and its figures.

Evidence
--------

The simulations used a copy of the bench outside the repository with one added scenario. It
brings the lanes up with the specification's profile, FRAME 4096/64, CONTROL = enable | adapt (or
with train), and one, two or four dark lanes. It then runs 150,000 symbols and reads STATUS 150
times. A monitor logged each lane's error count, levels decided, lock and level words at the end
of every window. There were 24 runs with every lane dark at 0 ppm and 32 with one or two dark lanes
at -1,000 to +1,000 ppm, each at 140 MHz and at 160 MHz. At 140 MHz another 64 runs had one or two
dark lanes, and 32 more had training on.

=================================================  ================  ================
Dark-lane simulations (150,000 symbols)            Release 4.0       Every-level rule
=================================================  ================  ================
Every lane dark, 140 MHz: runs with a lane locked  23 of 24          0 of 24
Every lane dark, 160 MHz: runs with a lane locked  23 of 24          0 of 24
First lock of a dark lane after the apply          5,842 to 136,661  never
Dark lanes beside lit ones, 140 MHz                1 of 96           0 of 96
Dark lanes beside lit ones, 160 MHz                0 of 32           0 of 32
Dark lanes beside lit ones, training, 140 MHz      0 of 32           0 of 32
Lit lanes' lock time, 160 runs (worst)             18,967            same, run by run
=================================================  ================  ================

The one run beside lit lanes (lanes 2 and 3 dark, +500 ppm) locked lane 3 for 139 windows from
symbol 105,217. Frame sync was then absent at 34 of 150 STATUS reads, and STATUS read 0x0001002b,
with the deskew range error set. On the new RTL the same run kept frame sync at every read after the
first sync, and its final STATUS read 0x00000033. Beside lit lanes the fault was rare in our runs
(1 of 160), while nearly every run with every lane dark showed it.

The reference model shows the same fault and fix. In a copy outside the repository we set the
channel's coupling from dark transmitters to zero and ran 60,000 symbols at 0 ppm. With every lane
dark, release 4.0's model locked a dark lane in 4 of 4 seeds and the new model in none. With one or
two dark lanes beside lit ones (4 seeds), both models left the dark lanes unlocked, and the lit
lanes locked at the same symbols.

The twelve runs of the top-level bench (``signoff run ... --only design,bench``) pass, and every
lock time that they print is the same as on release 4.0, for example workload 7,189, offset +1,000
ppm 8,729, offset -1,000 ppm 6,946, pre-cursor 9,491 and dark lane 3 6,432 symbols. The model's
sweep (``model/sweep.py``, 96 runs) gives the same lock time, losses and errors in every run, so
the specification's table stands. ``make extra-runs THREADS=2`` at 140 MHz still fails 2 of 15
(pre-cursor seeds 167 and 921, late lock at 20,017 and 28,695 symbols, the listed misses), and at
160 MHz (``EXTRA_RUNS_DESIGN=design_160.json``) it passes 15 of 15. Run by run, the fifteen lock
times at both grades are the same as on release 4.0.

The DFE unit test now models the rule. Its new phases hold lanes on one to three levels, and its
rare level comes once in 260 symbols, so most windows turn on one symbol, and that symbol reaches
every place in the window on one lane or another. Release 4.0's RTL fails these phases with 5,499
and 4,886 failure lines. Three mutants of the new RTL fail as well:

* 592 lines when the window's record starts empty
* 1,155 lines when the record also takes the next window's first decision
* 3,438 lines when the good-window flag ignores the levels

``make unit`` passes. Synthesis (``make synth THREADS=2``):

==========================  ===========  ===========
Synthesis                   Release 4.0  Every-level
==========================  ===========  ===========
Cells                       52,678       52,601
Registers                   7,190        7,206
Area with SRAMs (um2)       1,340,122.5  1,340,329.6
Standard-cell area (um2)    785,229.1    785,436.2
==========================  ===========  ===========

The measured growth is 207 um2. The 16 registers alone take about 780 um2. Synthesis sized and
buffered cells elsewhere differently, which hides the rest. We estimate the new logic at about
1,100 um2 for four lanes. The synthesis estimate of the worst path is in timing recovery in both
runs (slack -1.00 and -1.08 ns before layout repair), and no reported path passes through the new
registers.

Unchecked
---------

* Layout and sign-off timing at 160 MHz were not run. Only the synthesis estimate was.
* The bench has no run with every lane dark. The dark-lane simulations live outside the repository
  and use hierarchical references into the design.
* The claim that a dark lane settles on one or two levels rests on its own tap. Cross terms from
  locked lanes' decisions and adapted cross taps could in principle carry another lane's symbols
  into a dark lane. This was not seen in the 264,000 dark windows, and it is not proved.
* A lit lane whose data or preamble leaves out a level for 256 symbols (unscrambled or patterned
  data) now loses lock. The specification states this requirement. No run covers it.
* The design review's entry on dark lanes still names the floor rule as the fix.
* No run used a LOCK.floor other than 64.
