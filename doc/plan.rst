Kenora-RX specification
=======================

Kenora-RX is the receiver of the subsea modem SoC. It recovers the symbol timing of four optical
PAM4 channels sampled by the ADC array, cancels the crosstalk between them with a 4x4 MIMO
feed-forward equalizer (FFE) and a cross-channel decision-feedback equalizer (DFE), and hands one
8-bit decision vector per symbol to the deframer. It runs at 140 MHz in IHP SG13G2, with seven
SRAM macros and about 55,000 standard cells placed flat (the estimate of 31,000 was corrected at the
first synthesis, see "Size"). What is seen at the ports and registers
is in the Kenora-RX interface document, and this page describes how the block produces it.

Data flow
---------

====================  =========  =====================================================================
Unit (module)         Clock      Function
====================  =========  =====================================================================
adc_capture           adc_clk    Pin registers for adc_data, write side of the four FIFOs
cdc_fifo (x4)         both       16-bit words, eight deep, Gray pointers, cleared from both sides
timing_recovery (x4)  core_clk   Cubic Farrow interpolator, Mueller-Muller detector, PI loop, NCO
symbol_align          core_clk   Eight-deep queue per channel, releases one vector by sample time
mimo_ffe              core_clk   FFE_DIRECT_TAPS taps per direct path, one tap per cross path
dfe_slicer            core_clk   One DFE tap from each channel, three adaptive thresholds, lock
lms_engine (x4)       core_clk   Sign-sign LMS on the live coefficient words, profile copy
training              core_clk   Preamble memory, frame counter, frame sync, deskew, reference
capture_ring          core_clk   Two capture memories written alternately
cfg_regs              cfg_clk    Register port, shadow registers, status
cfg_bridge            both       Access and apply handshakes, core registers, applied settings
====================  =========  =====================================================================

A word of each channel leaves its FIFO once per core cycle when one is there. Timing recovery
turns the sample stream into one interpolant per symbol. symbol_align collects the four channels'
interpolants into vectors, and mimo_ffe and dfe_slicer equalize and slice each vector. training
removes the lane skew from the decisions, which then leave through registers at the east edge.
The decisions and slicer inputs return to timing recovery for its phase detector, and the slicer
errors drive the four LMS engines, which write the coefficients back to their memories and to the
coefficient registers that the equalizers read.

Number formats
--------------

==========================  ==============  ============================================================
Quantity                    Format          Notes
==========================  ==============  ============================================================
ADC sample, interpolant     8-bit signed    ADC LSB
FFE coefficient             10-bit signed   1.0 is 256, so the range is -2 to +2
FFE output, slicer input    12-bit signed   quarter LSB (two fraction bits), saturated
DFE coefficient             10-bit signed   quarter LSB subtracted per unit of the level
Slicer offset and levels    10-bit signed   quarter LSB
Decision level              2 bits          index 0 to 3 for levels -3, -1, +1, +3
LMS accumulator             24-bit signed   the coefficient is bits [23:14]
Frequency integrator        19-bit signed   timing recovery's own unit, -2^18 to 2^18 - 1
==========================  ==============  ============================================================

A coefficient word of the LMS memory keeps its accumulator in bits [23:0]. A step of the LMS adds or
subtracts 2 to the power of the step shift to the accumulator, which saturates at the 24-bit limits.

Timing recovery
---------------

Each unit reads one FIFO word (two samples, one symbol period) per cycle and interpolates at the
symbol instants that the NCO gives. The unit keeps the last five samples that it popped, and with
the word at hand that makes a window of seven. The NCO holds the position of the next symbol
instant in samples from the second of them, and after each interpolant it advances by the nominal
two samples less the loop filter output. An instant below four samples is interpolated in that
cycle, and the word at hand is popped, which takes two samples off the position. If the next
instant would then lie below zero, the word is kept for one more cycle and gives a second
interpolant. An instant at four samples or more needs the next word, so the word is popped without
an interpolant.

The position starts at two samples, in the middle of its range, and after a kept word or a word
without an interpolant it is back near the middle. The instant must therefore drift by nearly a
whole symbol before the next of these events, so in a locked loop they come only from the frequency
offset, about once per 1,000 symbols at 1,000 ppm, and the number of cycles follows the number of
symbols (125 MBd into 140 MHz). A window of one word would not do this. An instant that lies on the
boundary between two ADC words would then cross it back and forth with the loop jitter, and each
pair of words with two instants and with none would take three cycles, which is 93 million words a
second against the 125 million that arrive, so the FIFO would overflow.

The interpolator is a cubic Lagrange Farrow structure on four samples around the instant,
evaluated by Horner's rule with one pipeline stage per multiply. The Farrow coefficients are kept
at six times their value and the result is divided by six at the end (times 683/4096, rounded).
The NCO position has 3 integer and 26 fraction bits. Its integer part selects the four samples
around the instant in the window, and the interpolation fraction is its top eight fraction bits,
truncated.

The frequency integrator counts in units of 2^-26 sample per symbol and is positive when the
transmitter is fast, so one ppm is about 134 units. The phase error enters at 2^-10 sample, so a
shift of s adds e times 2^(16 - s), and each proportional term acts on exactly one NCO step.
A proportional term saturates at -2^24 and 2^24 - 1, so that a loop driven beyond its range by
noise or a wrong setting never wraps to the other sign.

The integrator has 19 bits and saturates at -2^18 and 2^18 - 1, which is 1,953 ppm, about twice
the 1,000 ppm (134,218 units) that the receiver must track. While it acquires, the integrator can
swing further than a locked loop needs. A 24-bit integrator in the model reached -449,872 units at
+1,000 ppm, 1.7 times the 19-bit limit, so acquisition can run into the limit. The lock times in
"Reference channel" therefore come from the model with the 19-bit saturating integrator and the
retry timer below. Those runs record no integrator extremes, so how often an acquisition meets
the limit is not known. A tighter range matters for a
loop that slips while no channel is locked, as after an ADC clock stop, an idle fill or a wrong
LOOP setting. The mean of the detector's error then pushes the integrator on, and a loop that has
run to 2^23 (62,500 ppm) cannot be pulled back by its proportional path. From 1,953 ppm it can.

The Mueller-Muller detector uses the slicer input z and decision level a of its own channel as they
return from dfe_slicer, e(k) = z(k-1) a(k) - z(k) a(k-1), with a in {-3, -1, +1, +3}. The PI loop
filter adds e shifted right by LOOP.integral to the frequency integrator, and the NCO correction
is the integrator plus e shifted right by LOOP.proportional. The loop runs only on feedback from
symbols that the channel really delivered (lane valid).

A channel that is not locked takes the frequency integrator of the lowest-numbered locked channel
in place of its own, since all four channels come from one transmitter. Its proportional path
still acts, so it pulls in to phase. With no channel locked each channel uses its own integrator.

The decision-directed detector also has a false equilibrium. A channel sampled about 0.4 symbol
away from the centre of its eye makes enough wrong decisions that the mean error there is zero,
and the proportional path holds it. On a clean channel with 0.3 LSB of noise, no adaptation and
a 40-vector preamble in a frame of 115, the model leaves a lane there beside three locked lanes
in 4 of 24 runs for 60,000 symbols. Each unit therefore has a retry timer, which counts the
lane-valid symbols of its channel while the channel is not locked. The count restarts when the
channel locks, while the unit is cleared (reset or CONTROL.enable at 0), and whenever peer_valid
rises or falls, which is when the first channel locks and when the last lock falls. A retry falls
due after 8,192 symbols beside a locked channel, or 16,384 with no channel locked. The unit then
takes one sample off the NCO correction for one NCO step, which moves its instant half a symbol
later, and the count goes on. Half a symbol takes a channel from 0.4 symbol on one side of its
centre to 0.1 symbol on the other, where it pulls in. With no locked channel the unit also
restarts its integrator from zero, so a loop that has run off in frequency acquires again as it
does after a reset.

The two periods come from the lock time of 20,000 symbols. Beside a locked channel the frequency
is right, and in the model a lane locks 512 to 768 symbols after a retry that takes it out of the
false equilibrium. In 23 of the 24 model runs of the clean-channel case no lane needs a second
retry, and in the last a lane locks after its second, at 17,920 symbols. A lane whose peer locks
by about 10,000 symbols therefore still locks in time. With no channel locked a retry would cut
into a normal acquisition, so that period lies above every first lock in the model, which comes
at most 11,775 symbols after reset (pre-cursor case). A timer that ran from reset, without the
restart at the first lock and with 8,192 symbols in both cases, moved lanes that were still
acquiring, and the pre-cursor case then locked as late as 20,479 symbols. These model figures
were measured before the wait described below was added and were not run again.

A retry must not move a channel just as lock detection locks it, because the lock would then rest
on windows measured at the old instant. Lock detection therefore passes each channel's
good-window flag (window_good) to timing recovery. The flag is set while the channel's last lock
window was good and its levels are in view (the floor and quarter rule of "Lock detection"), which
is when the next window end can lock the channel. A retry that falls due while the flag is set
waits (retry_waiting) and fires at the first lane-valid symbol at which the flag is clear. The
flag is a register updated at each window end. The timer therefore sees the result of the last
window completed before the symbol at which the retry falls due, and a window that ends on that
symbol counts only from the next symbol. The count goes on during the wait, and the next retry
falls due one period after this one fell due. A lock or a clear in the same cycle cancels a retry that is
due or waiting. A change of peer_valid restarts the count and drops the wait from the next cycle,
but a retry that is due or waiting in that cycle still fires.

An unlocked channel with its levels in view cannot have two good windows in a row without
locking. The wait ends at the next window end at the latest, with a bad window or with a lock.
A wait therefore lasts at most one window (256 symbols). The exception is a channel that may not
lock yet because symbol_align has not placed it since the first lock ("Lock detection"). Its
windows can stay good, and its retry then waits as long as they do. This is a limit of the
design, and no test forces a wait. Note also that the flag clears while the levels are out of
view. A channel whose levels leave view for less than a window can then retry with a good last
window and lock at the next window end on windows measured mostly at the old instant.

Both periods are multiples of the 256-symbol lock window, but the timer need not be in step with
the channel's windows. Its count restarts at a change of peer_valid and when the channel's own
lock falls, which the level rule can do inside a window, and a profile copy restarts the
channel's window count but not its timer. A retry can therefore fall due at any point of a
window, and the channel locks one window or more after the move (two windows or more when the
move falls at a window end).

The period beside a locked channel counts from the first lock, and this leaves a known limit. For
a lane held in the false equilibrium beside a first lock at 11,775 symbols, the retry falls due at
11,775 + 8,192 = 19,967 symbols and can wait up to one window. The lane locks one window or more
after the move, so not before 20,223 symbols, over the 20,000 symbols of the requirement. The
design does not close this case. It has not been seen in a run: before the wait was added, the
extra runs (make extra-runs) locked every lane at 140 MHz within 19,231 symbols (seed 167).

While CONTROL.enable is 0 the unit pops and discards every word and holds its loop state at reset.

The loop closes through symbol_align, mimo_ffe and dfe_slicer with a latency of about twelve cycles.

Every interpolant leaves the unit with its instant (symbol_instant), the ADC sample time at which it
was taken, so that symbol_align can group the channels by time. The four FIFOs are written in the
same adc_clk cycle, so the number of words that a unit has popped is the ADC word index, the same on
every channel. The instant is that count modulo 16, times two samples, plus the integer part and
the top two fraction bits of the NCO position, in quarter samples (7 bits, wrapping every 32
samples). The count runs on the ungated clock, also while CONTROL.enable is 0, and restarts only
with the core reset or with the FIFO clear of an ADC reset (fifo_clear), so that every channel
counts the same words. A word lost to a FIFO overflow shifts that channel's instants by two samples
until the next of these resets.

Symbol alignment
----------------

Each channel has a queue of eight interpolants with their instants. The crosstalk is coupled at
the ADC array in sample time, so the interferer of channel i from channel j is the symbol of j
whose instant lies nearest to that of i, and a channel joins the vectors by its instant. Arrival
order alone is not enough. An instant can be interpolated from either of two FIFO words (see timing
recovery), so two channels can deliver the interpolants of one sampling time a cycle or two apart,
and which symbol of channel j shares a vector with a symbol of channel i would then depend on the
queue history at lock.

A vector is released when every locked channel's queue holds an interpolant, and every locked
channel gives its oldest. The locked channels come from one transmitter and one ADC clock, so their
spacing in time stays fixed, and once they are grouped right, arrival order keeps them so. The
grouping is made while a channel is not locked. Each unlocked channel is placed against the centre
of the locked heads, halfway between the earliest and the latest of them. The heads of a released
vector are measured in the following cycle, and the centre moves on by one symbol (eight quarter
samples) for every vector released since, which keeps the search for the earliest and latest head
out of the release decision. The vectors released before the first measurement after a lock place
no channel. A channel other than the first to lock therefore locks only once a release since the
first lock has placed it against the centre. Before the first lock the lanes' lock windows run in
step and often end in the same cycle, and a lane that locked on its arrival-order grouping would
keep it, a symbol off its neighbours. An unlocked channel whose head lies more than 0.625 symbol
after the centre is left out of the vector and keeps the head for the next one. One whose head lies more than
0.625 symbol before the centre drops it and gives its next entry, and if it holds no next entry the
release waits for it, unless a locked queue holds four or more. The release also waits for an
unlocked channel whose queue is empty, under the same exception, so a channel that delivers a
little late is not left out of every vector. The limit lies above one half, so a channel near the
edge does not switch back and forth with its jitter. A channel 0.375 to 0.625 symbol from the centre
can be grouped with either vector.

For example, with channel 0 locked and channel 1 sampled 0.7 symbol after it, symbol n of channel 1
is 0.3 symbol before symbol n + 1 of channel 0 and goes into that vector. When channel 1 locks, both
channels keep their places, and the centre for the unlocked channels moves to 0.15 symbol before
channel 0.

Instants are compared as 7-bit differences, which is exact while the heads lie within eight
symbols of each other. Before the first lock they are not compared. A vector is then released
whenever any queue holds an interpolant, and a channel gives its oldest interpolant while its queue
holds at most two. A channel that holds more than two gives its newest instead, dropping the older
ones, so a channel that slipped while acquiring comes back into step with the others instead of
staying whole symbols behind. The slack of two matters for a channel whose symbol instants lie on
the boundary between two ADC words. Its loop jitter moves the instants from one word to the next
and back, so one word gives no interpolant and the next gives two, and taking the newest there
would drop a symbol every time.

A channel that is left out, or that has an empty queue at a release, gives a zero sample, and its
lane valid bit in the vector is 0. Lane valid gates that channel's phase detector, LMS updates and
lock count, and zeroes its DFE terms into the other channels.

A queue that is full when a new interpolant arrives drops its oldest entry, sets the channel's
queue overflow bit (STICKY) and clears the channel's lock. This happens to a locked channel whose
interpolants come faster than the others', and the channel is then placed again by its instant.

FFE
---

For output channel i and vector k, with D = FFE_DIRECT_TAPS:

    y_i(k) = sum over t of h_ii(t) x_i(k - t) + sum over j != i of g_ij x_j(k)

h_ii(0) is the main cursor, fixed by the profile and never adapted, and h_ii(1) to h_ii(D-1) are
post-cursor taps. No adapted tap lies ahead of the main cursor, because an adapted pre-cursor tap
would cancel the Mueller-Muller error at every phase and leave the timing loop without a lock
point. The products are formed in one pipeline stage and summed in the next. The sum is shifted
right by six to give quarter LSB and saturated to 12 bits.

DFE and slicer
--------------

Each channel subtracts one term for each of the four channels' previous decisions:

    z_i(k) = y_i(k) - sum over j of b_ij a_j(k-1)

with a in {-3, -1, +1, +3} and b_ij in quarter LSB per unit of level, so z stays in quarter LSB.
The four values of each term are precomputed whenever the coefficients change, so the loop from
decision register to decision register is a 4:1 select, a carry-save sum of four terms and y,
three threshold compares and the level encode. The terms of a channel whose lane is not valid, or
that is not locked, are zero in the other channels' sums. The loop holds its state on cycles
without a valid vector.

The three adapted level words of channel i are the offset o, the inner level A1 and the outer
level A3. The thresholds are o - (A1 + A3) / 2, o and o + (A1 + A3) / 2. The reference level of a
decision is o - A3, o - A1, o + A1 or o + A3, and the slicer error is e = z - reference. During
data-aided training the reference is taken from the preamble symbol in place of the decision.

The thresholds are registered like the terms, because they enter the loop. The reference levels
are not, because the error is formed a cycle after the decision, outside the loop. The error stage
takes the offset and the selected level word from the held level words of the LMS engine (see
the LMS engine's section), the source of the thresholds in use, and adds or subtracts them there.
The error therefore uses the same levels in the same cycle as when release 3.0 kept the four
reference levels in 44 registers per channel. In the same way the loop takes b_ij straight from
the held DFE word, and only 3 b_ij is registered in the slicer.

Lock detection
~~~~~~~~~~~~~~

Lock detection counts, over windows of 256 lane-valid symbols, the symbols whose error magnitude
exceeds LOCK.limit, and notes which of the four levels were decided. A window is good when its
count is at most LOCK.count and every level was decided in it at least once. A channel becomes
locked after two good windows in a row, and a locked channel loses lock at the end of a window with
a count above twice LOCK.count or with a level that was not decided.
While another channel is locked, a channel that symbol_align has not yet placed since the first
lock does not become locked at the end of a window. It keeps counting and can lock at the end of
its next window. When several windows end in one cycle with no channel locked, only the
lowest-numbered of the channels that qualify takes the first lock.

Lock is also cleared by a queue overflow, held clear while the channel's profile copy runs, and
held clear on every channel while the core sees the ADC reset flag, because that reset drops words
on every lane and the lanes must be grouped and synchronized again. It is held clear on every
channel too once no vector has been decided for 64 core cycles. A stopped adc_clk drops no word,
but the transmitter runs on, so when the words return the frame counter is behind by the symbols
sent meanwhile and the sampling phase has moved by a fraction of a symbol. Without the clear, a
lane in sync would train against preamble vectors at the wrong frame position until its lock
window ran out. While any of these clears lasts, the channel's lock, window count and good-window
flag stay at zero, so the channel locks again only after two new good windows, at least 512
lane-valid symbols after the clear ends. A profile copy therefore costs a locked channel its lock
for at least 512 symbols, and a copy on every locked channel (an apply with PROFILE.reload = 1, for
example) leaves no channel locked, so frame sync falls ("Training and deskew") and a new search
finds it once the channels lock again.

A channel is never locked while its inner level word is not above LOCK.floor or is below a
quarter of its outer level word, and lock falls in the cycle after either becomes true. This rule
acts at once, without waiting for a window, so the host can hold a channel unlocked by writing its
level words with adaptation off. The floor sits above LOCK.limit (64 against 56 quarter LSB) and
below the smallest inner level of a real signal in the model's runs (69 in the pre-cursor case),
and a real signal keeps its outer level near three times its inner level.

The check of the decided levels is what keeps a dark channel unlocked. A dark channel carries only
noise and uncancelled crosstalk, so under adaptation its slicer input follows its own last decision
through its own DFE tap, z(k) = -b_ii a(k-1) plus noise. The tap and the offset adapt until the
decisions stay on one level (b_ii negative) or swing between two (b_ii positive), with the slicer
input close to their reference levels, and the errors fall under LOCK.limit. The steps of the offset
and of the inner level then partly cancel, so the inner level does not shrink steadily but wanders
(from 1 to 116 quarter LSB against an outer level of 288 in simulations of the reference channel
with dark lanes), and it passes the floor rule in about one window in eight. Without the level check
such a channel counts as locked and holds up the release of vectors and frame sync. Each decision is
a monotonic function of the one before, so one level or a pair of levels are the only patterns that
the channel can settle in, and it reaches a third level only through an excursion of noise or
crosstalk of about a level spacing, which also counts as an error. In 208 such simulations of
150,000 symbols with one, two or four dark lanes, at both speed grades, with and without training
(264,000 windows of dark lanes), no window after the first decided more than two levels. A lit
channel carries random symbols and misses one of the four levels in a window with a probability of 4
(3/4)^256, about 4e-32, so the check costs a lit channel no lock time. It relies on the condition
on the levels of the data and the preamble that the interface gives (LOCK and "Preamble memory"),
which scrambled data meets. Four bits per channel record the levels decided in the window. They
are set from the decision registers, a cycle ahead of the error stage that counts the window, so
the decision held there when a window ends is the first of the next window.

The two thresholds are needed because a vector cannot hold every crosstalk symbol that a channel
sees. The cross taps reach the other channels' symbols in the same vector and the DFE their
previous ones, but not the next ones. A channel whose instant lies late in its vector, just before
a neighbour's next symbol, keeps that neighbour's crosstalk. On the reference channel this reaches
about 14 LSB at the outer levels, and about 3% of the errors then exceed LOCK.limit while every
decision is still right. With a single threshold such a channel sits at LOCK.count and drops and
regains lock every few windows, and each loss lets its queue slip.

LMS engine
----------

Each engine owns one coefficient memory. The live area holds D + 10 words (13 at the planned
size) in the order of the profile. A round robin of 16 slots visits live word 240 + s in slot s.
In slot s the engine reads the word on port A, and two cycles later it writes the updated word on
port B and loads the word's coefficient register with bits [23:14]. Slots beyond the last live word,
and every slot while adaptation is off, leave port A free for the host.

Only the FFE words (0 to D+2) have plain coefficient registers. The DFE taps and level words are
read by dfe_slicer alone, which needs each of them twice, as it is now (live) and as it was a cycle
before (held), because its terms and thresholds are registered from the live words while the loop
and the error stage use the held ones. The engine therefore loads a written-back slicer word into
a one-word stage, with a one-hot flag of the word, and into the word's held register a cycle
later. The live value of the word is the stage while the stage carries it and the held register
otherwise, which is exactly what a coefficient register would give, and the flag tells the slicer
when to load its terms or thresholds. Release 3.0 kept these seven words of each channel both in
coefficient registers in the engine and in copies in the slicer (tap_single and level_copy), and
the slicer compared the two to find a change.

dfe_slicer gives each engine, with every lane-valid vector of its channel, one update vector: for
each live word an enable bit and a direction bit. The engine keeps the latest update vector, and
a word takes at most one step per round of 16 slots, in its slot, from the update vector that the
engine holds then. Each word takes at most one step from each vector: its slot marks it done, and
only the next vector makes it pending again, so with no vectors (the ADC stopped or in reset) no
word moves. Adaptation off, a copy or a core reset clears the vector. The step rate therefore follows the core clock and not the symbol rate: a round
covers about 14.3 vectors at 140 MHz and 12.5 at 160 MHz, so every word takes 14% more steps per
symbol in the 160 MHz grade. The loops then lock sooner and their words wander a little further
about their mean (run record ``runs/training_reference_160.rst``). The step shift is LMS.ffe for the
FFE words, LMS.dfe for the DFE words and LMS.level for the level words. Word 0 never takes a step.

The update directions are those of sign-sign LMS on e squared: a FFE tap moves against
sign(e) sign(x), a DFE tap with sign(e) sign(a_j(k-1)), the offset with sign(e), and the inner or
outer level with sign(e) sign(a) when the decision has that magnitude. A DFE word from another
channel j steps only while j is locked and its lane valid in vector k-1.

A profile copy reads profile word p * 15 + s in slot s for s up to 14, writes it to live word
240 + s and loads the word as a write-back does: a FFE word into its coefficient register, a DFE or
level word through the one-word stage into its held register, with the flag that loads the slicer's
terms and thresholds. A host write to the live area, accepted only with adaptation off, loads the
word the same way. A copy takes one round of 16 slots and the last write-back, 17 to 19 cycles,
with adaptation paused. After a core reset the coefficient and held registers are zero until the
first copy. The accumulators themselves are memory words, which no reset reaches, so the automatic
apply after a core reset copies whatever the profile memory holds, and the host loads the profiles
and applies them with PROFILE.reload = 1 before it enables adaptation (interface, "Frames and
configuration").

A lane without a symbol in a vector counts as zero there, its FFE delay line holds, and its own
DFE term uses its last real decision. A sign of zero counts as positive. (A1 + A3) / 2 rounds down,
and a slicer input equal to a threshold takes the upper level. During data-aided training the
level words step by the magnitude of the reference level.

A host read in a slot whose port-B write goes to the same word returns the write data, because
the macro does not define two ports on one word in one cycle. The wrapper asserts that this
never happens. One 32-bit answer register serves both kinds of read. A bypassed read loads it
with the port B write data at the clock edge that writes that data into the memory, and holds it
to the answer, and any other read loads it from port A's read data in its write-back stage. Only one host access is in
flight at a time, so the two loads never meet. Release 3.0 kept a separate 32-bit bypass
register for the write data.

Training and deskew
-------------------

The training unit keeps the first 32 preamble vectors in registers, loaded from the preamble
memory after a core reset, and a frame counter over the decision vectors. A host write to
preamble words 0 to 15 writes the register pair in the same cycle as the memory, so the
registers always hold what the memory holds and an apply needs no load. Channel c matches when
its last 32 decisions equal lane c of those vectors. Frame sync is found when every locked channel
matches within eight vectors of the first match. The delay of channel c is then the number of
vectors by which its match came before the last one, and the frame counter is set so that the
last matching channel defines frame position 0. A locked channel that does not match within the
window sets the deskew range error bit and the search starts again. Sync is dropped when a locked
channel misses its preamble in two frames in a row, and while no channel is locked, so that the
search starts as soon as a channel locks again.

Only the channels that are locked at the first match of a search window take part in it. They stay
required until the window ends, so one of them that loses lock before its match lets the window
expire with the range error. A window completes only in the cycle of its last match, which sets
the delays and the frame position. A channel
that locks after frame sync joins at the next frame in which its preamble is found, and its delay
is set then. A channel that is not locked at a frame's preamble counts as one miss. References are
given only to channels that are part of the sync. A channel leaves the sync at the first core edge
at which training sees its lock low, so the vector decided in the cycle in which its lock falls can
still have its reference.

A channel that locked after frame sync therefore drops the sync of every channel when it misses its
first preamble after the lock, because the frame before already counted as a miss. This is how a
channel whose match comes after the channel with delay 0, and so outside every slot, gets the sync
rebuilt around it, in the same preamble. A single decision error in those 32 symbols drops the sync
too (seed 667 of the pre-cursor run). The search window then expires and sets the deskew range
error, and sync is found at the next preamble with every locked channel and its delay. Until then
the channel leaves with its old delay, so the lanes are deskewed once frame sync has held across
the first preamble after the last lock.

The decisions of channel c are delayed by its delay, 0 to 7 symbols, before the output registers.
Lane skew is removed only here, after the slicer, because the crosstalk is coupled at the ADC array
in sample time and the FFE and DFE must see the vectors grouped by sample time.

With CONTROL.train and frame sync, the slicer error of channel c at frame position p uses preamble
vector p + delay(c), lane c, as its reference while that index is below FRAME.preamble, the first
vector of every frame and the frame in which an apply takes effect included. The reference is
registered a cycle before its vector is decided, and CONTROL.train gates it after that register,
so the vector at position 0 already follows the setting of an apply taken at the boundary.
The indices are rebuilt from the new delays after a match, so
vectors decided in the two core cycles after frame sync is found have no reference. After a lane
joins, the joining lane has none in the next two cycles. The other lanes keep their delay, and each
keeps its reference through the rebuild, because a lane is held back only while its own index is
rebuilt (release 2.1). Release 2.0 held every lane back in the second cycle after a join.

Preamble vectors from 32 on reach the references through a stream buffer of 16 vectors, which is
read from the memory ahead of the frame position. The stream restarts at vector 32 after a core
reset and one cycle after each of these: an apply, the last vector of a frame in sync, and the loss
of sync with the last lock. That loss can come at any frame position and leave the buffer past the
vectors that a new sync needs. Without sync the buffer holds vectors 32 to 47 as read at its last
restart, so a sync finds the vectors after its registers already in the buffer. A host write to
vectors 32 to 47 while frame sync is down therefore reaches the references only after the next
restart, which is an apply or the end of the frame in which sync is found. Vectors 48 and up are
read only as a frame in sync passes vector 32, so a write to them while sync is down is used in the
frame in which sync is found. The interface gives when a write made while sync holds is used
("Preamble memory"). Release 1.1 gave no reference to the first vector of a frame and to a few
streamed vectors after each sync; the ECO of release 1.2 ("ECO stage") fixes both.

Capture ring
------------

Each valid decision vector gives one entry. Even entries go to capture memory 0 and odd entries to
capture memory 1, at address entry / 2. Each memory is written at most every other cycle, so a
host read waits at most one cycle for a free port, except at a restart. A restart writes entry 0 to
memory 0, and if the entry before it was even, memory 0 is written in two cycles in a row, so a
host read of memory 0 then waits at most two cycles.

An entry reaches the ring a cycle after its vector is decided, so the ring registers
CONTROL.capture, capture_once and the apply strobe once more and captures each vector under the
settings that it was decided with. Entry 0 after a restart is the first vector decided after the
apply. For an apply taken at a frame boundary this is position 0 of the new frame, and an apply
that clears capture there still writes the last vector of the frame before. An apply taken at once
(receiver disabled or stream idle) or at a sync (see "Register port and bridge") comes mid-frame,
so entry 0 then holds whatever position follows it.

Register port and bridge
------------------------

cfg_regs serves the cfg_clk registers in two cycles and passes every other address to
cfg_bridge. The bridge has two four-phase handshakes to the core, one for accesses and one for
apply. Each side holds its request or acknowledge until it sees the other side's answer through
a two-flop synchronizer, and the address and data are held stable for the whole handshake, so they
cross as qualified data.

Each side also sees the other side's reset flag through a synchronizer. An access that meets the
core's reset flag is finished at once with cfg_err, and no new access starts until the core's
acknowledge is low and its flag has been clear for the synchronizer depth. After a core reset the
cfg side raises an apply by itself if no shadow register was written since the last apply request,
so that the core gets back the set the host last committed (or, after a cfg reset, the reset
values). A set with later writes may be half done, so the core then keeps its reset settings until
the host writes APPLY, and STATUS shows that an apply is needed. A cfg reset drops the apply request
first and resets the shadow registers one cfg_clk cycle later. The core sees the request fall within three core cycles
(21 ns), well inside that 40 ns cycle, so it never copies a changing set.

The cfg side's view of the core is not cleared by the cfg reset: the synchronizers of the core's
reset flag, acknowledges and status, the ready count, and the mark of an apply that a core reset
still owes. cfg_clk runs while cfg_rst_n is low, so these keep following the core, and a bridge
access or STATUS read in the first cycles after a cfg reset sees the running core. The core's flag
clears the count and sets the mark. The mark is dropped once the core has left reset with an
unapplied write in the set, so a cfg reset that then clears the write does not bring back the
repeat. The mark stays set when the repeat is taken, but the repeat also needs the core's flag of
no apply since its reset, which the first apply clears, so a later cfg reset never repeats it.
These registers are unknown until two cfg_clk edges into the first core reset, so at power-up the
core reset must come before the first access (interface, "Resets").

The core takes an apply at the frame boundary, which lies between the last vector of a frame and
position 0 of the next. Training flags it while the last vector is decided and in the cycles
without a decision that follow, from its wrap flag and one register. The bridge loads the applied
settings at the end of such a cycle, so position 0 and every later vector are decided under the
new set. apply_strobe is high in the cycle after that edge. A vector that symbol_align or the FFE
still holds when an apply clears the enable is dropped at the slicer's valid register, which the
bridge clears at the same edge as the enable itself, so the last vector out is position
FRAME.length - 1. Lock detection and the LMS engines work a cycle after the decision and keep no
copy of the old settings, so they already use the new ones for the error of the frame's last
vector.

While the applied CONTROL.enable is 0, and once no vector has been decided for 64 core cycles,
there is no boundary to wait for, and the core takes an apply in the first cycle in which it sees
the request. An apply never moves the frame counter, so the vectors that follow keep counting from
the counter's position. A search that finds frame sync in a cycle in which the free-running
counter flags its boundary sets a new position, but an apply pending then is still taken at that
flag. The interface gives the outcome of both cases ("Frames and configuration").

On the core side the bridge decodes the address to the four coefficient memories, the preamble
memory, the capture ring and the core registers. Each target takes a request that is held until
its one-cycle acknowledge.

Clocks, resets and modes
------------------------

=========  ===================  =====================  =============================
Clock      Source               Period                 Relation
=========  ===================  =====================  =============================
core_clk   SoC PLL              6.25 ns (160 MHz) or   main
                                7.142 ns (140 MHz)
adc_clk    ADC array            8.0 ns                 asynchronous to core_clk
cfg_clk    host subsystem       40 ns                  asynchronous to both
scan_clk   test controller      40 ns                  shift mode only
=========  ===================  =====================  =============================

In mode func the three functional clocks run, and test_mode and scan_en are 0. In mode shift a
clock multiplexer at the root of each functional tree selects scan_clk, scan_en is 1 and the chains
shift. Each domain has a reset synchronizer of two flops that samples its reset pin as data, and
the other registers take a synchronous reset where a known value is needed. Every clock gate in
front of reset registers is held open while its domain is in reset, so that the reset reaches them.

A register keeps its reset when anything reads it before it is first written: state, counters,
pointers, valid and lock flags, loop state (the DFE decisions, the NCO phase, the loop filter
integrators and the LMS engines' coefficient and held registers, where an unknown value would never
clear), everything that
reaches an output, a host-readable register or a control decision, and everything that drives a
clock gate's enable or an SRAM's control pins. Data registers that are always written before they
are read have no reset (from release 4.0), because a synchronous reset costs a gate in front of
every bit and a load on the reset net. They hold any value (x in a four-state simulation) from a
reset until their first load, and every reader takes them only together with a flag that is reset.
Their clock gates stay shut in reset, except those of the symbol queue, whose entries take the
reset outputs of timing recovery while the domain is in reset. The LMS accumulators are memory
words, which no reset reaches (see "LMS engine").

=====================  ==========================================  ==============================  ============================
Unit                   Registers without reset                     Undefined after a reset until   Read only with
=====================  ==========================================  ==============================  ============================
cdc_fifo               storage words (8 words of 16 bits each)     the word's first write          the write pointer showing
                                                                                                   the word written
symbol_align           queue entries (sample and instant)          never, the gates are open in    count, for each channel
                                                                   reset and the entries take
                                                                   the reset outputs of timing
                                                                   recovery
mimo_ffe               products with their lane valid and sign     the first vector, 2 core        product_valid
                       bits (448 bits)                             cycles after it enters
mimo_ffe               outputs: equalized, equalized_lane_valid,   the first vector, 3 core        equalized_valid (DFE
                       regressor_negative (64 bits)                cycles after it enters          decision, decided and error
                                                                                                   registers)
LMS memory wrapper     port A read data (32 bits in each of the    the first read of port A        commit_adapt, commit_copy or
                       four wrappers)                                                              commit_host_read, in the
                                                                                                   cycle after the read
lms_engine             answer data (32 bits in each engine)        the first host read             coefficient_ack, which gates
                                                                                                   the read data to zero
                                                                                                   outside an answer
=====================  ==========================================  ==============================  ============================

The FIFO storage words are the oldest of these (from release 1.2). Their gates stay shut while the
ADC domain is in reset, because the core takes announced words until it sees the ADC reset flag,
and a word written then could reach a lane. A word is read only after the write pointer shows it
written, so it needs no reset value. The FFE's delay line keeps its reset, because the taps of
older vectors are read as soon as the first vector enters and nothing masks them until the line
has filled.

The crossings are the FIFO pointers (Gray coded), the FIFO storage words that the read side takes
once the pointer announces them, the bridge's handshake and held data, the reset flags and the
status bits. The constraints bound every path from one functional clock to another, so the storage
words are bounded with the pointers. Each is bounded by a maximum delay of 6.0 ns, below the shorter period
of the pair in both directions at either speed grade, so that two successive changes of a Gray pointer are
never seen out of order.

The minimum reset length follows from the slowest path that a reset must clear. A core reset must
reach the cfg side's handshake: two cfg_clk cycles to synchronize the flag, one to finish an access
in flight with cfg_err, and two more for the core's acknowledge to be seen low, five cycles or
200 ns. It must also clear both sides of the FIFOs, three adc_clk cycles. A cfg reset must drop the
apply request and be seen by the core before the shadow registers change, one cfg_clk cycle plus
three core cycles. The specification sets one minimum of 16 cfg_clk cycles (640 ns) for all three resets, which
covers these paths more than twice over and is easy for the SoC's reset controller to meet.

Speed grades
------------

A derivative SoC runs its main PLL at 160 MHz, so release 3.0 adds a 160 MHz grade (core_clk
6.25 ns) to the 140 MHz one (7.142 ns). Both grades come from one layout and one set of masks. The
function, ports, memories and throughput are the same: each channel still carries 125 MBd from the
125 MHz ADC, so a vector is decided on about 78% of core cycles at 160 MHz instead of 89%.

The functional constraints take the core period from ``CORE_PERIOD`` (6.25 ns when it is not set),
and nothing else in them differs between the grades. The crossing and reset bounds are 6.0 ns in
both, below the shorter period of each pair at 160 MHz, which is tighter than the 7.0 ns that the
140 MHz limits allow. The layout is built and repaired at 6.25 ns,
which covers 140 MHz with 0.892 ns more on every core_clk path. Sign-off judges the one layout twice,
under signoff/kenora_rx_160.toml (core_clk 6.25 ns, at most 102.8 mW in the workload run at 160 MHz)
and under signoff/kenora_rx.toml (7.142 ns, at most 90 mW at 140 MHz), and the hand-off views are
written for each grade.

Where the release 2.0 netlist failed at 6.25 ns, and what closed it, was found in a scratch build
(s160, not released) of the release 2.1 RTL with the release 2.0 flow, the constraints at 6.25 ns
and the new outline. ``make path-classes`` sorts the endpoints of a stage by unit and kind of path.
After global placement, with ideal clocks, wires estimated from placement and no setup repair yet
(the flow repairs setup only after the tree), nearly every class missed, led by the LMS
read-modify-write from the SRAM read flops (-2.59 ns, 413 endpoints) and the ADC inputs
(-2.31 ns). Both read about the same at 7.142 ns on the release 2.0 placement (-2.56 and -2.06 ns).
The ADC figure is not a real miss. The constraints stand in for the late adc_clk tree with an ideal
latency of 3.4 ns, but an ideal latency delays the edge that launches the input delay as well, so it
cancels on the paths from the pins and takes effect only inside the adc_clk domain. After clock tree
synthesis no class missed. The worst slack of
each class lay between +0.312 ns (symbol alignment and the DFE loop) and +0.453 ns (SRAM read), just
above the repair margin of 0.3 ns.
The cause of the expected miss was therefore the netlist: release 2.0 was synthesized and repaired
at 7.142 ns. Synthesis at 6.25 ns costs 4,430 um2 (0.5% of the cell area, 55,128 cells against
54,761), and repair at 6.25 ns does the rest. The FFE product, which had 0.31 ns of slack at 7.142 ns
on the release 2.0 layout, came out at +0.320 ns after the tree, and the DFE loop at +0.312 ns, both
in one core cycle as before.

No pipeline stage was added, the DFE loop stays one core cycle, and no timing exception was added.
The skew schedule is that of release 2.0 (section "Clock trees and skew schedule"), because the
SRAM read needs its early clock more at 6.25 ns than at 7.142 ns and the hold at the SRAM inputs
does not depend on the period.

The first sign-off of the scratch layout met setup at 6.25 ns by only 0.014 ns. Its worst path is
the core reset: from the second synchronizer flop through 14 inverters and buffers, several of them
sg13g2_buf_1 driving up to 209 fF with 1.1 ns of slew, to the synchronous reset gate of an SRAM read
flop. The flow's own extraction read 0.43 ns on it and the ECO stage 0.035 ns, because the wire is
long and the sign-off's slow corner adds 12% of capacitance to it. The ECO stage's setup margin was
raised from 0.02 to 0.05 ns, twice its error on this path (section "ECO stage"), so that it repairs
this class before sign-off does.

The release layout needed four more fixes, each for a miss of a run (run record
``runs/r42_release_3_0.rst``). Global placement put the gate that drives a write-data pin of the
coefficient memory of channel 0 beyond the next macro, so the gates that drive only the pins of a
macro facing an inner channel are held in front of them (section "Floorplan"). The setup repairs
after the tree and after global routing read the signal wires at the slow corner's capacitance, 1.12
times the kit's nominal values (``flow/slow_rc.tcl``), since the nominal values left long wires
short of sign-off: the core reset's wire, the LMS write-back of an inner channel, and the slew at
SRAM pins. Repair keeps 15% of every slew and capacitance limit free, and every port buffer is kept
out of the repair's reach, which had removed seven ADC input buffers. On the release layout (run
r47) the worst setup slack is +0.209 ns at 6.25 ns and +0.238 ns at 7.142 ns (an ADC input at the
fast corner, which does not depend on the core period), and hold is +0.068 ns. On the layout of
release 4.1 (run r53) setup has +0.345 ns at 6.25 ns (symbol alignment, slow corner) and +0.349 ns
at 7.142 ns (again an ADC input at the fast corner, with +1.237 ns at the slow corner), and hold
has +0.028 ns (shift mode, fast corner).

The core_clk tree is built to the same settings as in release 2.0 (clusters of eight sinks within
60 um, 0.3 ns of skew allowed to the tree builder, the SRAM clock pins 0.5 ns early) and meets
the insertion and skew limits, but it is later than release 2.0's: 3,331 buffers against 3,202, the latest register 2.196 ns against 1.853 ns and the mean
1.975 ns at the slow corner, unintended skew 0.299 ns against 0.223 ns, and 18.4 mW of clock power
at 140 MHz against 15.7 mW (20.1 mW at 160 MHz). It spans a larger core with 6,949 registers. The
port budgets count from the mean arrival, so a later tree moves the ports' timing with it, and the
SoC balances against the new latency (integration notes). Why the tree grew from release 1.2's
1.619 ns is still open.

Recommended settings
--------------------

These are the reset values of the shadow registers, chosen with the reference model on the
reference channel below.

==================  =======
Setting             Value
==================  =======
LOOP.proportional   4
LOOP.integral       12
LMS.ffe             12
LMS.dfe             12
LMS.level           12
LOCK.limit          56
LOCK.count          16
LOCK.floor          64
FRAME.length        4096
FRAME.preamble      64
==================  =======

Reference channel
-----------------

The testbench and the reference model use this channel. Each channel carries independent random
PAM4 symbols at 125 MBd times (1 + offset), with levels of -3, -1, +1 and +3 times 24 LSB at the
ADC. The symbol-spaced response of each direct path is 1.0 at the main cursor, 0.35 and 0.10 at
the first two post-cursors, and a pre-cursor of 0 (0.15 in the pre-cursor case). Channel j
couples into channel i with 0.10 of its main cursor when \|i - j\| = 1 and 0.05 otherwise, at the
same sampling instant, and with 0.05 times its first post-cursor (0.0175) one symbol later. The
coupling is applied at the ADC on channel j's own timing. The pulse between symbol instants
is a raised cosine with roll-off 0.5. Gaussian noise of 1.0 LSB rms is added before rounding to
8 bits, and each channel has its own sampling phase.

A profile for this channel has the main cursor at 1.0 (256), every other tap at 0, the offset at
0, the inner level at 96 and the outer level at 288 (quarter LSB). With it the receiver must lock
every channel within 20,000 symbols from reset for any sampling phase, at frequency offsets up to
1,000 ppm, and then deliver 125 MBd per channel with at most one error burst per channel in
30,000 symbols after lock at 0 ppm, a burst being a wrong decision and those that the DFE carries
on from it. The lock time holds with and without the pre-cursor. A burst can remain where two
lanes sit about half a symbol apart, because a lane can then be grouped on either side of its
neighbour and keep the crosstalk of the symbol it was not grouped with. In the
pre-cursor case at 100 ppm the sampling phase must stay within a spread of 0.3 symbol and every
adapted word within -128 to +127, which bounds the drift that review finding R1 is about. The
figures assume scrambled data. A long run without level changes gives the timing loop no error,
so decisions can be wrong and lock can fall during it.

The reference model (model/receiver.py), with the 19-bit saturating integrator and the retry timer
of "Timing recovery", gives these figures over 24 runs of 30,000 symbols per case: 16 seeds with
random sampling phases, and 8 sets of phases chosen near 0, 0.5 and 0.95 symbol (all four equal at
0, 0.5 and 0.95, and mixes such as 0.98, 0.96, 0.01, 0.03). The model runs the pre-cursor case at
100 ppm only, so the lock time with the pre-cursor at up to 1,000 ppm rests on the requirement and
is not measured. These runs were made with an earlier hold that skipped a retry falling due in a
good window, before the wait of "Timing recovery" was added, and were not run again. Lock times are
in symbols from reset to the first lock of the last channel, and errors are counted from each
channel's first lock. A cross tap counts as off when it lies more than 8 from the value expected
with the nearest symbols grouped. model/sweep.py runs these cases and prints the table.

===============  ==========  ==============  ===============  ================
Case             Worst lock  Losses of lock  Errors after     Cross taps off
                                             lock (runs)
===============  ==========  ==============  ===============  ================
0 ppm            9,215       0               0                5
+1000 ppm        11,263      0               3 (3)            9
-1000 ppm        6,399       0               0                17
pre-cursor 0.15  16,895      0               23 (9)
===============  ==========  ==============  ===============  ================

At 0 ppm the adapted FFE and DFE words stay within -50 to +38. In the pre-cursor case the sampling
instant settles 0.30 to 0.34 symbol early, its spread is at most 0.28 symbol, and the adapted words
stay within -68 to +57 (figures of the model before the grouping by sample time, run m01).

Memories
--------

==========================  ===================================  =====  ================  ==================================
Role                        Macro                                Count  Size (um)         Use
==========================  ===================================  =====  ================  ==================================
Coefficients                RM_IHPSG13_2P_256x32_c2_bm_bist      4      702.83 x 136.97   one per channel, 16 profiles of
                                                                                          15 words and a live area of 16
Preamble                    RM_IHPSG13_1P_256x16_c2_bm_bist      1      236.80 x 118.78   two preamble vectors per word
Capture ring                RM_IHPSG13_1P_256x48_c2_bm_bist      2      596.48 x 118.78   even and odd entries
==========================  ===================================  =====  ================  ==================================

Each macro sits behind a wrapper (sram_2p_256x32, sram_1p_256x16, sram_1p_256x48) that registers the
read data at once in flops beside the pins, ties the bit-mask pins high because every write is a
whole word, ties the BIST ports off and ties A_DLY and B_DLY to 1 as the datasheet requires. The
two-port wrapper asserts that its ports never address one word in the same cycle, from its first
reset on, because the random state before it is no fault of the design.

Size
----

The first synthesis at FFE_DIRECT_TAPS = 3 gave about 55,000 cells (6,900 flops) and 0.80 mm2 of
standard cells, against the plan's estimate of 31,000 cells. Per unit, timing recovery has 16,600
cells for four channels (8,800 planned), mimo_ffe 11,100 (9,500), dfe_slicer 8,100 (2,400), the LMS
engines 5,400 (3,200), training 4,900 (1,300) and the FIFOs 2,800 (1,400). The excess lies in the
Farrow multipliers and shifters, the slicer's sixteen carry-propagate sums and registered terms, and
training's preamble registers and delay lines, none of which is optional. At 2 taps the reference
model gives symbol errors after lock at 0 ppm (3 in 23,500 on one channel), so the planned 3 is kept.
Release 3.0 had 55,143 cells (7,885 registers) and 833,841 um2 at 6.25 ns, 115,251 um2 more after the
scan swap, and its die filled the limit of 2,900,000 um2.

Release 4.0 takes out area that does not serve the function, with every unit, width, memory and
throughput figure kept. The area of release 3.0 by unit and kind is in ``runs/area_release_3_0.rst``.
Registers are nearly half of it, since every IHP flop carries a reset pin (49 um2, 63.5 um2 as a scan
flop), and the layout added 170,000 um2 of trees, repair and ties to 934,000 um2 of synthesized cells.
The candidates, largest first, with what each was measured to give and what it costs:

=====================  ======================================  ==================================================  =======
Candidate              Measured saving                         Cost                                                Taken
=====================  ======================================  ==================================================  =======
Copied state           39,107 um2 of synthesis, 516 register   the slicer's sums and thresholds now start at the   yes
                       bits (slicer reference levels, LMS      engines' held words, worst +0.87 ns at 6.25 ns
                       bypass and read data, DFE and level     (r49, slow corner, flow extraction), while the
                       words kept once)                        block's worst path has +0.16 ns at sign-off
Joined registers       11,700 um2 with their scan twins, 219   none seen, the sign-off's RTL comparison follows    yes
                       bits equal from reset on                the joins
Tree leaves            21,000 um2 of tree cells                leaf slew up to 150 ps at the slow corner (limit    yes
                                                               150 ps at typical)
Removed buffers        9,100 to 10,400 um2 of the starting     none, they never reach the layout                   yes
                       count
SRAM pin ties          8,700 um2 of tie cells                  tie nets up to 40 um long                           yes
Inferred clock gates   6,600 um2 of synthesis                  cascaded gates: core_clk 3.11 against 1.95 ns at    no
                                                               global route, 10,000 um2 more in the layout
Scan enable tree       about 1,400 um2, no rebuilt chains      none, timing repair leaves the tree alone           yes
Fewer resets           2,400 um2 (FFE, SRAM read data)         the rest lies within synthesis noise (about         in part
                                                               2,000 um2)
=====================  ======================================  ==================================================  =======

They were taken in that order, each judged by a synthesis or a layout to global route, and the
figures of each step are in ``runs/r49_release_4_0.rst``. The synthesis of release 4.0 (run r49) has
51,676 cells of 776,094 um2 once the floorplan has removed 995 buffers, 104,930 um2 more after the
scan swap and 7,190 registers, and its final layout 1,008,467 um2 of standard cells against
1,104,594 um2 in release 3.0. The mended RTL of release 4.1 (run r53) gives 52,233 cells of
785,107 um2 once the floorplan has removed 1,053 buffers, 106,092 um2 more after the scan swap and
7,262 registers, and its final layout has 1,016,743 um2 of standard cells in 64,879 cells, spares,
trees and repair included. What each reset still does, and which registers have none, is in
"Clocks, resets and modes". The sign-off's ceiling of 62,000 counts the synthesized cells (53,286 in
release 4.1), and holds with 16% to spare.

RTL freeze
----------

The RTL is frozen as of commit d587bb8 (the RTL files are unchanged in every later commit). At that
RTL the bench, the mutants and coverage pass (sign-off run r13 of commit a4f139e: twelve of twelve
runs, 27 of 30 mutants and 17 of 20 in control logic, 99.3% of lines and 98.1% of branches).
Synthesis gives 58,262 cells, of which 56,501 are logic cells with buffers and ties aside, against
the plan's 31,000 and the ceiling of 62,000, and 0.85 mm2 of standard cells beside 0.55 mm2 of
SRAM macros. From now on an RTL change needs a reason from a report, a review or a failing test,
written in its commit message. Two have been made since, each for a failing test. Lock is held
clear while no vector is decided for 64 core cycles (extra seeds of the resets run failed after an
apply with the ADC stopped), and only one lane takes the first lock while every other lane locks
once it has been placed by instant (a skew run from one random start read the wrong deskew
delays). Together they add about 300 cells.

Release 1.1 changes the RTL again, for a report: the released netlist gated only 2,836 of its
7,740 flops, while the requirements ask for clock gating throughout, and the specification gained
a goal of at most 90 mW for the workload run. Every change puts register banks behind clock gates and keeps the
behaviour at every port cycle for cycle (section "Clock gating"). The DFE slicer gained 120 flops
that hold copies of its threshold sources. The RTL of release 1.1 is frozen again as of the
release commit.

Release 2.0 takes the two fixes of the release 1.2 ECO into the RTL (training references after
frame sync and the ADC FIFO words through an ADC reset), for the failing unit tests that the ECO
gives as its reasons (section "Release 1.2 ECO"). Nothing else in the RTL changed, so synthesis
gives the ECO's 54,761 cells, and the RTL of release 2.0 is frozen as of its release commit.

Release 3.0 takes release 2.1's lane_ready register into training and changes the register bridge
twice, each for a failure that the 160 MHz grade showed (section "Speed grades"). Core ready now
rises after the apply that the bridge repeats after a core reset (the bench run sweep_core at
6.25 ns), and each lane's profile copy busy status bit is held 24 core cycles after its copy (the
gate-level bench run host at 6.25 ns, run r44). Synthesis at 6.25 ns gives 55,143 cells, and the
RTL of release 3.0 is frozen as of its release commit.

Release 4.0 changes the RTL for area, each change naming the synthesis report that called for it
and the area saved (section "Size"): the FFE products and outputs and the SRAM read data lose
their reset, the slicer forms its reference levels from the held level words, each LMS engine
serves host reads from one answer register, and each DFE and level word is kept once, in a held
register of its engine. The behaviour at every port stays as the specification gives it, and the
unit tests, the four-state reset check and the locked bench at both grades pass. Synthesis at 6.25
ns gives 52,671 cells (7,190 registers), and the RTL of release 4.0 is frozen as of its release
commit.

Release 4.1 mends nine faults of release 4.0 that were seen at the ports, each for a failing test
of the top-level testbench (release notes, "Release 4.1"). Synthesis at 6.25 ns gives 53,286
standard cells (7,262 registers), and the layout of release 4.1 (run r53) was built from the RTL of
commit f51e498.

Timing budgets
--------------

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is checked at the fast
corner too. The kit's fast Liberty is at -40 C for the cells and -55 C for the SRAMs, and
the fast corner pairs the two.

The block has two speed grades on one layout, 160 MHz (core_clk 6.25 ns) and 140 MHz (7.142 ns),
and the layout is built to the faster one (section "Speed grades"). The budgets below are those of
the 160 MHz grade. At 140 MHz every core_clk path has 0.892 ns more.

=======================  =================================================================================
Path                     Budget at 6.25 ns
=======================  =================================================================================
SRAM read                6.25 - 0.21 (uncertainty) - 5.5 x 1.05 (clock to DOUT) - 0.35 (wire and setup)
                         leaves -0.09 ns, so the SRAM clocks must run early. At the planned 0.5 ns early
                         (target in "Clock trees and skew schedule") the read has about 0.4 ns
SRAM input hold          DIN hold is 1.03 to 1.08 ns at the slow corner against 0.29 to 0.34 ns of flop clock
                         to Q, so the early SRAM clock and delay cells on the data and address pins close it.
                         The period does not enter
DFE loop                 about 4.3 ns of logic (20 cells) in 6.04 ns, which leaves 1.7 ns for wire, clock to
                         Q and OCV (2.6 ns at 140 MHz)
LMS write-back           read flop to port B of the coefficient memory, against the SRAM clock's early
                         offset and the read flop's gated subtree: +0.296 ns on the first layout, about
                         +0.20 ns at the offset's limit of 0.7 ns
FFE products             an 8 by 10 product of about 5.5 ns of logic at the release 2.0 placement, which
                         synthesis and repair at 6.25 ns bring within the cycle (section "Speed grades")
ADC input                data valid 0.6 to 3.4 ns after the adc_clk edge at the pins (see below)
Decision output          6.25 - 3.2 - 0.21 leaves 2.84 ns from core_clk to the pin (3.73 ns at 140 MHz)
Register port            16 ns in and 16 ns out of the 40 ns cfg_clk cycle
Crossings                6.0 ns, under the shorter period of each pair at either grade
=======================  =================================================================================

The ADC data are captured on the rising edge of a deliberately late adc_clk. A word is valid at
the pins from 0.6 ns to 3.4 ns after an adc_clk edge, so it changes 3.4 ns after the edge that
launches it and has settled 0.6 ns after the next one. The capture flops see the data after the
input buffer, two repair inverters and their reset gate. Traced on the first layout at 6.25 ns that
path is 1.006 ns at the slow corner and 0.391 ns at the fast corner, and with setup (0.34 and
0.135 ns), uncertainty (0.05 ns) and the 5% derate the clock must arrive between about 2.0 and
3.7 ns after the pin edge at the slow corner and between 1.25 and 3.5 ns at the fast corner. Cell
delay at the fast corner is about 0.45 times that at the slow corner, so a tree of 3.4 ns at the
slow corner gives about 1.4 to 1.5 ns at the fast corner, and both sit inside their windows. The
near side is the fast corner's setup, +0.159 ns on adc_data[12] (the earlier budget of 0.3 ns
assumed only 0.2 ns of input path and was not met), so the clock report holds the fast arrival to
1.25 ns at least. The adc_clk tree is built to that target (3.4 ns slow, 1.5 ns fast) by delay
cells ahead of its test multiplexer, so the whole adc_clk domain moves together and scan_clk is not
delayed.

Floorplan
---------

The outline is derived from the synthesized area by flow/floorplan.py: the cells after the scan swap, the
planned spare cells and the macros at the starting utilization of 56% give the core area, which is cut to
3:2 with the long edges east and west, about 25 um on each side being left for the power ring. The
buffers that synthesis writes are not counted, because the floorplan removes every one of them
(``REMOVE_ABC_BUFFERS``). For release 4.1 the synthesis at 6.25 ns gives 785,107 um2 of cells, 106,092
um2 more after the scan swap, 22,529 um2 of spares and 554,893 um2 of macros, 1,468,621 um2 in all. At
56% that needs a core of 1,321.92 by 1,980.72 um (2,618,353 um2) inside a die of 1,372.80 by 2,033.64
um (2,791,781 um2), under the specification's limit of 2,800,000 um2, and the starting utilization is
56.1%. Release 4.0 had a core of 1,317.12 by 1,973.16 um in a die of 1,368.00 by 2,026.08 um
(2,771,677 um2), which the mended RTL filled to 56.51%. Release 3.0 had a core of 1,346.40 by 2,022.30
um in a die of 1,397.28 by 2,075.22 um (2,899,663 um2). These figures
stand in flow/floorplan.mk, and the script checks after each synthesis that the synthesized area
fills that core at 56.0% to 56.5% and that the die stays within the limit. The upper bound allows
10,700 um2 more in this core, so an RTL change that adds more than that needs a new outline. Clock
trees, repair buffers and the scan_en tree bring the final utilization to about 60%.

Utilization is the area of the cells and the SRAM macros divided by the core area, the rectangle
of 1,321.92 by 1,980.72 um (2,618,353 um2) that the DEF gives, with nothing taken out for the macros, their halos or
the placement blockages. A cell counts with the width times the height of its LEF view. Every
standard cell counts, spares, tie cells, clock trees, repair and hold buffers and antenna diodes
included, but not the fill and decap cells, which take the space left after routing. SG13G2 cells
hold their own well ties, so there are no tap cells. The starting utilization counts the
synthesized netlist with every flop as the scan flop that replaces it, the spare cells and the
macros, which is the area the outline was sized from. It must lie within 56.0% to 56.5%. The placed and the
final figures count the cells of the placed and of the final layout. ``make check-floorplan``
measures all three. For release 4.1 (run r53) they are 56.1% at start, 58.1% placed and 60.0% final,
and for release 2.0 (layout of run r38, rebuilt as r39) they were 56.9%, 59.3% and 61.2%. The
legalizer's log gives 0.4 point more, because it rounds the
macros out to whole rows and sites, and the floorplan check before release 2.1 gave 56.5% at start,
because it counted only the synthesized cells still in the placed layout (run record
``runs/utilization_and_cells.rst``).

The SRAM pins all lie on one long edge (the lower edge in R0), on Metal2, and the macros block
Metal1 to Metal4. The macros are therefore placed in R0 or MX only, on shelves at the north and
south ends, all flush with the west edge of the core, so each shelf leaves a straight corridor along
its east side. Every macro faces the middle of the die, R0 on the north shelf and MX on the south
shelf, so a cell channel between two macro rows holds the pins of one row only. From the die edge
inward the north shelf holds capture memory 0 beside the preamble memory, a channel, the
coefficient memory of channel 0, a channel, and the coefficient memory of channel 1, whose pins face
the middle band. The south shelf is the mirror image with capture memory 1 and channels 3 and 2.
Every macro has a halo of 6 um, and the slot between the capture and preamble memories is blocked.

A channel is a dead end at the core's west edge, so every net of its pins leaves through the east
mouth on the horizontal layers, Metal3 and Metal5. After the global-route adjustments (half of
Metal3 and 15% of Metal5 held back, both at a 0.42 um pitch) a mouth gives 3.21 tracks per micron of
height. The nets of the pins are counted from the netlist, leaving out the pins tied off and the
unused outputs. In release 4.1 a coefficient memory has 105 (port A, which also takes the host's
writes: address 8, data in 32, data out 32 and 4 controls; port B: address 4, data in 24 and one net
for its write and memory enables, its clock being port A's and the other address and data bits
being constant), a capture memory 108 and the preamble memory 44. Capture memory 0 and the
preamble memory share their clock net, so their channel counts 151. In practice a mouth carries
about 1.6 times that count, because repair splits the read data between near and far loads and the
clock tree adds its leaf nets, so the count may take only 45% of the mouth's tracks. A channel is also never shallower than 62 um (a free strip of 50 um
in front of the pins and both halos). flow/macro_place.tcl computes the heights from the netlist
with these rules:

=========================  ==============================  ===========  ==============  ======================
Channel                    Pins that face it               Pin nets     Mouth at 45%    Height
=========================  ==============================  ===========  ==============  ======================
North, first               capture memory 0, preamble      151          104.4 um        105.84 um (28 rows)
North, second              coefficient memory 0            105          72.6 um         75.60 um (20 rows)
South, first               capture memory 1                108          74.7 um         75.60 um (20 rows)
South, second              coefficient memory 3            105          72.6 um         75.60 um (20 rows)
=========================  ==============================  ===========  ==============  ======================

The shelves are then 574 um (north) and 544 um (south) tall, which leaves a middle band of 863 um in
the core of release 4.1 (855 um in release 4.0), and the corridors are 470 um wide beside the
capture and preamble row and 613 um beside the coefficient memories (465 and 608 um in release
4.0).

Each wrapper registers its read data at once in flops beside the pins. These flops are placed by
flow/read_flops.tcl in the first free row slots in front of their own output pins and held there
through global placement, and legalization may move them by a site or two afterwards. From release
3.0 the same script also holds in front of its pins every gate that drives only pins of a macro whose
pins face an inner channel (41 gates, mostly the write data of port B). Global placement measures a
net by its bounding box and does not see the macro rows, so in the first build of the release 3.0
RTL (run r42) it put the gate for B_DIN[2] of the coefficient memory of channel 0 right under the
pin but on the far side of the coefficient memory of channel 1, where the route had to go round the
shelf, and the LMS write-back of that engine missed setup by 3.93 ns after the tree (154 endpoints
in all). Held at the pins, the same RTL met setup after the tree with +0.320 ns. Only the
first four rows of a channel in front of the pins are open to cells, for the read flops and their
enable gates, the tie cells of the unused pins and the hold delay cells of the inputs (about 3.3
rows at full density at the capture memory). The rows behind them are cut, because that part would
otherwise fill with logic from the middle band whose nets crowd the mouth, and without rows it also
has no rails and none of the rail-to-TopMetal1 via stacks that take a third of the Metal5 tracks
under every strap. A street of 60 um beside each stack of macros that ends at one east edge is kept
free of cells for the wires that turn there. Every channel of a shelf empties into that street and
turns into the middle band right past the corner of the shelf's inner macro, so during global
placement the cells within 120 um on either side of the street and 80 um into the band are held to
30% density, which keeps their own pins off the vertical tracks that these nets need. On the smaller
core of release 4.0 the global route overflowed by 56 tracks with the 20 um streets of release 3.0,
nearly all at the north shelf's corner (scratch run f10), and by 23 tracks with these settings (run
r49). The 25 um ring margin west of the shelves is closed to
signal wires, so that no route or repair buffer uses it as a second way out of a channel. The test
ports start east of the south shelf, its halo and its street, since the shelf stands on the core's
lower edge. The SRAM clocks are scheduled 0.5 ns early, within the 0.4 to 0.7 ns of the target (see
"Clock trees and skew schedule"). At
140 MHz, with the read flops at the pins, the read path did not need that, but at 160 MHz it does:
the worst read (capture memory 0, A_DOUT[30]) has +0.482 ns with 0.527 ns of offset in it, so
-0.045 ns without. The early clock also covers most of the hold that the data and address pins need (one delay cell per pin instead of two at the slow
corner), so it stays. On the final layout of run r22 the read flops sit a median of 18 to 24 um
from their own output pins (worst 38 um), the worst read slack of a macro at the slow corner is
1.131 to 1.412 ns (0.403 to 1.293 ns on the r17 layout, whose flops sat up to 1.2 mm away), and the
worst input hold is 0.016 ns at the slow corner and 0.033 ns at the fast corner, both on the
coefficient memory of channel 2 (scripts/sram_paths.tcl on the flow's parasitics). The offset
counts against the LMS write-back into port B, whose data leave a read flop clocked late behind its
gate. On the first layout at 6.25 ns that path has +0.296 ns with 0.87 ns of clock skew against
it, and at the offset's far limit of 0.7 ns it would keep about +0.20 ns.

The main datapath fills the middle band and flows west to east. The ADC pins are in the middle third
of the west edge. The decision outputs, the register port, core_clk and core_rst_n are in the middle
of the east edge. The test ports are on the south edge. Pins are on Metal3 (east and west) and
Metal4 (south), and signals use Metal2 to Metal5. The register port with cfg_clk and cfg_rst_n is
on the east edge, and adc_clk and adc_rst_n are with the ADC pins. Each edge keeps release 2.0's
order of its pins.

Pins stand at a fixed pitch, centred in the middle third of their edge, so that the SoC's router can
bring a straight wire to each one from the ADC array, the deframer or the test controller. East and
west pins are one cell row apart (3.78 um, nine Metal3 tracks), so that each port buffer sits in the
row of its own pin and eight free tracks lie between two pins, room for a wide or shielded wire at
the top. The 66 ADC pins then take 246 um of the west edge and the 97 east pins 363 um, both well
inside their third (678 um). South pins are eight Metal4 tracks (3.84 um) apart, east of the south
shelf. Release 3.0 let the pin placer pack each edge (its 66 west pins in 54.6 um, about 0.84 um
apart). flow/pins.tcl places every pin, and each snaps onto the nearest free track.

With the ADC pins spread over 246 um, the capture flops followed the FIFOs up to 1.1 mm into the die,
and the wire from pin to flop took 0.48 ns at the fast corner, which failed the ADC window's setup
there (scratch run f1). The 64 capture flops and their reset gates are therefore held in the row of
their own pin at the core's west edge through global placement (flow/adc_flops.tcl).

Power grid
----------

The block grid is Metal1 rails under the cell rows and vertical TopMetal1 straps (2.2 um wide at a
pitch of 75.6 um) with a ring of Metal5 and TopMetal1, and the block's supply pins are the TopMetal1
straps and ring. Each SRAM gets Metal5 straps at a pitch of 20 um across its Metal4 supply pins
(VDD!, VDDARRAY!, VSS!), joined to the TopMetal1 straps above. TopMetal2 is left to the SoC. The
plan had horizontal Metal5 straps over the cell rows as well, but the grid generator left the
Metal1 rails beside them without vias to TopMetal1, so the rails are stacked straight to TopMetal1
and Metal5 carries supply only over the SRAMs and in the ring.

Static IR drop is at most 3% per rail. The analysis assumes that the SoC feeds the block from horizontal
TopMetal2 straps, one VDD and one VSS strap every 150 um, which reach the block's TopMetal1 straps where
they cross them. The sign-off IR analysis uses exactly those crossings as its sources.

Every gap of four sites or more in the cell rows holds a decap cell, so the block brings its own
decoupling between VDD and VSS. sg13g2_decap_8 takes seven sites and sg13g2_decap_4 four, and the
gaps of one to three sites get plain fill cells. The decap cells are placed after the last repair
of global routing and before the detailed route, so the router sees their Metal1 and keeps the
Metal1 spacing of 0.18 um (rule M1.b) to it. The kit's flow puts them in as fill cells after the
route, where nothing keeps the router's pin shapes clear of them. In run r20 that older way passed
DRC on this block as well, so M1.b has not been seen to break here, but its clean result depends
on where the router happens to put its pin shapes. Placed before the route, the decap cells need
no padding, and no neighbouring cell is kept away from them.

================  =======  ==========  ========================  =========
Cell              Count    Area (um2)  Capacitance, typical      Slow/fast
================  =======  ==========  ========================  =========
sg13g2_decap_8    59,700   758,237     35.5 fF each, 2,118 pF    33.8/36.9
sg13g2_decap_4    10,324   74,927      17.9 fF each, 185 pF      17.1/18.6
All               70,024   833,165     2.30 nF                   2.19/2.39
================  =======  ==========  ========================  =========

The figures are those of the final layout of run r22 (commit c44f5f0). Neither the Liberty nor the
LEF gives a decap cell's capacitance, so it comes from an AC simulation of the cell's transistors
with the kit's models (make decap-capacitance) at the typical corner (1.2 V, 25 C), and at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners for the last column, in fF a cell and nF in all.
The decap cells cover 31% of the core. The whole block leaks 0.066 mW at the typical corner (run
r22), decap cells included. The layout of run r20, with the older SRAM shelves, held 82,112 decap
cells (2.73 nF); the channels of the new shelves have fewer rows.

Clock trees and skew schedule
-----------------------------

Each functional clock enters at its pin and passes a test multiplexer that selects scan_clk in
shift mode, then a tree built for a fanout of eight. Below the multiplexer, every register bank
that loads on a minority of cycles sits behind a clock gate of its own (section "Clock gating").
The SRAM clock pins are tapped early from the core_clk tree, and the whole adc_clk domain is
delayed ahead of its multiplexer.

The three multiplexers are left where global placement puts them. On the release 2.0 placement
that is the middle of the die, about 110 um from the centroid of the core_clk clock pins, where the
tree builder first branches the core_clk tree. Two scratch builds of release 2.0 placed them
otherwise (``CLOCK_MUX_PLAN`` in ``flow/place.mk``, off by default), and both were worse than
release run r38 (core_clk insertion 1.853 ns, skew 0.223 ns, 3,195 tree buffers and 15.71 mW of
clock power at the slow corner). Beside their clock pins (run cmux-pins) the tree needed a trunk
from the die edge to its first branch point, and core_clk insertion rose to 2.062 ns with 0.253 ns
of skew and 3,238 buffers at about the same clock power (15.69 mW). At the centroid of the clock
pins that each drives (run cmux-sinks) the net from the pin needed buffers of its own, and
insertion was 1.971 ns with 0.202 ns of skew, 3,274 buffers and 16.56 mW. The rise of core_clk
insertion from 1.619 ns in release 1.2 does not come from where the multiplexers sit
(``runs/clock_mux_plan.rst``), and the base layouts keep this placement.

What sets the insertion delay was traced on releases 3.0 and 4.0 (``make area-table``, records
``runs/area_release_3_0.rst`` and ``runs/r49_release_4_0.rst``). In both the latest core_clk register
is an SRAM read flop behind its wrapper's clock gate. In release 3.0 it arrives at 2.196 ns: 0.21 ns
in the test multiplexer, eleven tree stages of 1.57 ns before the gate, three of which drive a single
load and only add delay, the gate itself (0.19 ns) and four more stages behind it (0.43 ns). More than
three quarters of the 2,731 core_clk tree cells sat in the small trees behind the 93 working gates,
because the tree builder aimed at 84 ps of slew at the registers and so filled its leaves with 3.7
clock pins on average. That, and not the multiplexers, is what grew with each release as gated banks
were added. From release 4.0 the leaves aim at 150 ps at the slow corner (the sign-off allows 150 ps at
the typical corner, about 220 ps at the slow one) and gather sinks over 100 um, so they carry 4.9 pins
each. On release 4.0 (run r49) the core_clk tree then had 1,767 buffers and inverters in place of 2,731,
1,336 of them behind gates, and the latest register arrived at 2.042 ns: seven stages of 1.34 ns, the
gate (0.18 ns) and two stages behind it (0.52 ns). On release 4.1 (run r53) the latest register
arrives at 1.950 ns at the slow corner, and its path and the tree's cell count were not traced
again. The scheduled SRAM offsets are unchanged. The clock gates that synthesis
can infer for the enable multiplexers were tried and not taken: inside banks that the RTL already
gates they made cascaded gates with trees of their own, and core_clk arrived at 3.11 ns at global
route in place of 1.95 ns.

In mode func test_mode holds the select pins of the three multiplexers at 0. OpenROAD's timer, which
sign-off and the model check use, still carries the slew of that held net through the select arc
into the late slew of each multiplexer output, and the first clock buffer after it is then slower.
The layout tool's timer, which writes the hand-off timing models, gives a held net almost no slew,
in its own timing reports as well as in the models. Traced pin by pin at the slow corner on the
release 1.1 layout (views of run r33), the two timers agree on every delay up to the multiplexer,
and differ only in its output slew:

===============================  =========================  =========================
Late path, slow corner           cfg_ack (cfg_clk)          dec_data[0] (core_clk)
===============================  =========================  =========================
Select slew at the multiplexer   0.827 ns flat, 0.036 ns    0.827 ns flat, 0.036 ns
                                 in the writer's timer      in the writer's timer
Multiplexer output slew          0.079 against 0.060 ns     0.110 against 0.095 ns
Clock at the register, flat      1.078 ns                   1.483 ns
Same, writer with select held    1.067 ns (-11.1 ps)        1.475 ns (-7.7 ps)
Model arc against flat           -10.9 ps                   -5.8 ps
===============================  =========================  =========================

Almost all of the difference arises in the first buffer after the multiplexer (10.9 ps for cfg_clk,
5.6 ps for core_clk), and the tree carries it unchanged to the registers. The model's arc is read
from its table at zero input transition and the port load, and the load interpolation gives back
part of the core_clk difference. On the release 1.0 layout the three multiplexers sat together near
the middle of the die, fed by one sg13g2_buf_1 over a 0.041 pF net, and the select slew was 0.356 ns,
worth 4.0 and 2.1 ps at the same registers. In release 1.1 the core_clk and cfg_clk multiplexers
moved beside their pins on the east edge, and the select net from the test_mode pin on the south
edge grew to 0.117 pF behind two sg13g2_buf_1, which gave 0.827 ns.

The difference is between the two timers, and ``make views-held-select`` shows it on five cells: a
sg13g2_buf_1 driving the select of a sg13g2_mux2_2 with the block's 0.117 pF, a clock buffer, a flop
and an output buffer. The model that the layout tool writes with the select held is 11.3 ps short of
OpenROAD's flat clock to output, and the target fails unless that case misses a 2 ps bound. OpenROAD's
own model writer does not show the difference.

The models are therefore written with test_mode free and the scan clock input (A1 to X) of each
multiplexer disabled, so the writer's timer carries the select slew as sign-off does. This errs on
the safe side of silicon, where the held net never switches, and matches sign-off: on the views of
release 1.1 and 1.2 (runs r33 and r32) every figure lies within 1 ps of flat timing at every corner.

From release 2.0 a sg13g2_buf_2 placed beside each multiplexer drives its select pin alone
(``flow/pre_cts.tcl``), so the long net from the test_mode pin ends at the buffers' inputs and the
select pins see a clock-like transition. The buffers are dont_touch, because the timing repair after
the tree removed them in the first layout that had them (run r35, select slew 0.62 ns). The model
check writes both ways on demand (``make views VIEWS_SELECT=held``), and both pass:

=============================  ======================  ======================  ======================
Slow corner                    Release 1.1 (r33)       Release 2.0 before the  Release 2.0
                                                       buffers kept (r35)
=============================  ======================  ======================  ======================
Select slew, multiplexer       0.827 ns                0.622 ns                0.063 to 0.067 ns
Model check, select held       -10.9 ps (cfg_ack),     -7.9 ps (adc_data,      -7.9 ps (adc_data,
                               fails                   input setup), passes    input setup), passes
Model check, select free       -0.9 ps, passes         +5.1 ps (dec_valid),    +4.4 ps (dec_lock),
                                                       passes                  passes
=============================  ======================  ======================  ======================

With the buffers the select no longer moves the clocks (the held writing's cfg_ack figure is within
2 ps). What remains of the held writing's error lies on the adc_data setup and hold figures, whose
clock passes the delay cells ahead of the adc_clk multiplexer, and it did not change with the select
slew. The free writing stays the one that the views use, because it is within 4.4 ps of flat timing
on every figure and stays right should the select net ever be slow again. The figures of release
2.0 are from the views of the layout that run r38 signs off.

Clock gating
~~~~~~~~~~~~

A register bank whose load condition is false on most cycles is clocked through a clock gate,
sg13g2_slgcp_1 behind the clock_gate wrapper. The gate's enable is the bank's load condition,
synchronous clears included, and the registers behind it have no enable multiplexer, so they take
an edge only when they load. Every gate has the same three rules:

- The gate is held open while its domain is in reset, so the synchronous reset reaches the bank.
  The wrapper ORs the synchronized reset into the enable, and an assertion in it checks that the
  gate is open whenever the reset is. The gates of banks without reset (the FIFO storage words,
  the FFE products and outputs and the LMS port A read data) are the exception. They have 0 on the
  wrapper's reset input and stay shut in reset.
- SCE is tied to scan_en, so every gate is open in shift mode and the chains shift through gated
  flops as through free ones. In functional mode scan_en is 0 and the enable alone decides.
- The enable comes from a register or from a few gates after one. The cell latches its enable
  while the clock is low, so the enable must settle before the rising edge at the gate, which
  comes earlier than the edge at the flops by the gated subtree. On the layout of run r27 that
  lead is 0.63 ns at the slow corner for the 448 flops of the FFE products, the largest bank, and
  the kit's tables give about 0.5 ns for a bank of 16 flops. At 6.25 ns on the first layout of
  release 3.0 the deepest enable (a compare of 30 bits in the DFE) has 2.236 ns of slack, and the
  tightest is the reset term of the channel 0 threshold gate's enable, with 0.521 ns.

A bank stays free-running when it loads on almost every cycle (pointers, counters, pipelines that
step on every cycle with no enable), when it has fewer than about eight flops, when it is a synchronizer stage, when its
clock arrival is scheduled (the ADC capture flops and the DFE decision registers, which keep the
core_clk mean), or when its only enable would be the end of a deep path. A gate at core_clk costs
about 10 uW with its share of the tree, against about 5.5 uW for each free flop that it stops
(typical corner, from the power report of run r22), so at a duty d a bank pays when it holds more
than 10 / (5.5 (1 - d)) flops. A bank that loads on every valid vector (FFE and DFE stages) pays
from about 17 flops at the 89% of steady traffic, so these stages are gated too, each behind one
gate. The estimates below use those two figures and the duty of each enable over the workload run
of release 1.0, in which the receiver is disabled for the first 19% of the run, so valid vectors
come on 72% of core cycles rather than 89%. In steady traffic the five stages gated on valid
vectors save about 0.45 mW rather than the 1.27 mW of the table, and the symbol queue entries,
each written on 11% of cycles, 2.03 mW.

=======================  =====  ============  ======  ==========================================  ======  =========
Bank                     Gates  Clock         Flops   Enable                                      Duty    Estimate
=======================  =====  ============  ======  ==========================================  ======  =========
FIFO storage words       32     adc_clk       512     write of that word (pointer matches)        0.125   1.92 mW
Symbol queue entries     32     core_clk      480     symbol of that channel, pointer matches     0.09    2.08 mW
FFE delay lines          4      core_clk      96      valid vector with that lane valid           0.72    0.11 mW
FFE products             1      core_clk      448     line_valid                                  0.72    0.68 mW
FFE outputs              1      core_clk      64      product_valid                               0.72    0.09 mW
DFE terms                4      core_clk      352     the channel's four DFE words change         0.05    1.80 mW
DFE thresholds           4      core_clk      440     the channel's three thresholds change       0.03    1.65 mW
DFE decided vector       1      core_clk      84      equalized_valid                             0.72    0.12 mW
DFE error stage          1      core_clk      184     decided_valid                               0.72    0.27 mW
LMS bypass, read, copy   12     core_clk      308     host bypass, host read, profile copy        < 0.01  1.57 mW
SRAM read flops          7      core_clk      240     read in the cycle before                    0-0.66  0.8 mW
Bridge, cfg side         3      cfg_clk       111     accepted access, answer, bridge handshake   < 0.08  0.10 mW
Bridge, core side        4      core_clk      187     access, answer, apply, status change        < 0.01  0.99 mW
Training                 8      core_clk      232     decision, sync, window, stream, host read   0-0.72  0.73 mW
Capture ring             2      core_clk      43      capture count, host read                    0       0.22 mW
=======================  =====  ============  ======  ==========================================  ======  =========

The 116 gates of the table join the 13 of release 1.0 (timing recovery, LMS coefficient registers,
training's preamble, buffer and history, the capture entry and the shadow registers), so 129 gates
drive 6,625 of the 7,860 flops. Together the new gates were estimated to save about 13 mW of the
97.3 mW of release 1.0. The registers at the ports of the register port (the staged request and
the response) stay free-running, so no gate lies in the timing of the cfg ports, and two gates
there would save under 0.05 mW.

The DFE terms and thresholds were recomputed on every cycle from the coefficient and threshold
registers, which change at most once in sixteen cycles. They are now loaded only when a compare
of their sources with the values held shows a change, and the thresholds keep a 30-bit copy of
their sources per channel for that compare. Of the 440 flops behind the threshold gates, 320 were
free before and 120 are these new copies, so the net saving is 320 free flops less the gated
banks' own power. The table gives the banks as they were built. Release 4.0 drops the 176
reference level flops from the threshold banks, which leaves 264, and joins each LMS engine's
bypass register to its read data register, which removes four gates and 128 flops. It also
drops the slicer's copies of the DFE and level words (160 and 120 flops) and their compares. The
terms and thresholds now load on the LMS engine's flag of a written word, whose held register
serves as the copy (see the LMS engine's section). The load is exact only while every derived
register equals its function of the held words, which holds from reset on because both reset to
zero and the function of zero words is zero.

The crossing from adc_clk is unchanged by the FIFO gates: a storage word takes its edge at the same adc_clk edge as the Gray pointer step that
announces it, and its gate opens again only once the pointer has come round, after the reader has
freed the word. The measured duty and power of each gate on the final layout are in the
section "Gate figures".

Gate figures
~~~~~~~~~~~~

The table gives each gate, grouped over the channels and words, with its flops, the duty of its
enable (the probability of GATE being high) and the power of the gates and of the flops behind
them, from the workload activity and the power report of the whole sign-off run r29 at the typical
corner. It is written by ``make gating-table`` and included here as it was written.

.. include:: gate_figures.rst

A gate costs 2 to 7 uW with its own load, below the 10 uW of the estimates. Against run r22, the flops
of the FIFOs draw 3.45 mW (4.24), those of the symbol queues 2.19 mW (3.54), the DFE slicer
2.62 mW (6.25), the FFE 4.12 mW (4.98), the LMS engines 5.19 mW (7.14), training 3.62 mW (4.49),
the bridge 0.33 mW (1.53) and the capture ring 0.20 mW (0.93). All flops together fell from
44.7 mW to 33.3 mW and the clock buffers from 19.0 mW to 13.1 mW, and the whole workload run from
97.3 mW to 78.8 mW.

Clock figures
~~~~~~~~~~~~~

Every clock figure is measured on the final layout by the clock report (make check-clocks), with
the parasitics that the flow extracts for it (the nominal extraction of the hand-off SPEF, read at
both corners). The report puts an ideal edge on each clock pin and applies no derate. scan_clk is
measured in shift mode and the other clocks in functional mode.

========================  ==========================================================================
Figure                    Definition
========================  ==========================================================================
Registers of a clock      The clock pins of the edge-triggered flops that the clock reaches,
                          including those behind clock gates. The clock gates themselves and the
                          SRAM clock pins are not counted.
Insertion delay           The arrival of the rising edge at the registers of a clock, from its clock
                          pin. The latest and the mean over the registers are given per corner.
Unintended skew           The latest minus the earliest insertion delay over the registers of one
                          clock at one corner. Only the SRAM clock pins carry an offset from their
                          neighbours, and they are not registers. The ADC capture flops count,
                          because the whole adc_clk domain is delayed with them.
Latency for the SoC       The mean insertion delay of each clock at the slow and at the fast corner.
SRAM offset               The arrival at an SRAM clock pin minus the core_clk mean insertion delay
                          at the same corner.
ADC capture arrival       The insertion delay of the 64 flops behind adc_data.
========================  ==========================================================================

The port budgets of the constraints count from the same mean. The sign-off applies its 5% derate to
early and late arrivals and takes their midpoint, which equals the arrival without derate. The sign-off's
timing reads later arrivals than the clock report all the same, because its extraction adds via
resistance and 12% of capacitance at the slow corner, and because the constraints drive every input
port, clock pins included, with an sg13g2_buf_4. The SoC drives the block's clock pins from its own tree,
so the report leaves that driver out. make clock-arrival-terms adds the two terms one at a time
on the same layout. On run r22 the report's core_clk mean is 1.726 ns slow and 0.763 ns fast; the
sg13g2_buf_4 adds 0.145 and 0.052 ns, the sign-off's extraction of the corner 0.128 and 0.040 ns,
which gives 1.999 and 0.855 ns against the sign-off's own 1.998 and 0.855 ns. A 5% late derate on
top would give 2.099 and 0.898 ns, so the sign-off's mean carries no derate. On run r49 (release 4.0)
the two terms add 0.088 and 0.124 ns to the slow mean of 1.943 ns, which gives 2.155 ns against the
sign-off's 2.155 ns. The insertion limit is judged on the report's figures; with the sign-off's
extraction the latest core_clk register of r49 would arrive about 0.12 ns later, at 2.17 ns, still
0.53 ns inside the limit. The two terms were not traced on run r53 (release 4.1), whose report gives a
core_clk mean of 1.889 ns slow and 0.812 ns fast against the sign-off's 2.055 and 0.862 ns, and a
latest register at 1.950 ns, 0.75 ns inside the limit.

Targets
~~~~~~~

=======================  ===================================  ====================  ====================
Figure                   Reason                               Slow corner           Fast corner
=======================  ===================================  ====================  ====================
core_clk insertion       requirement                          latest <= 2.7 ns      latest <= 2.7 ns
Unintended skew          requirement, applied to core_clk,    <= 0.6 ns             <= 0.6 ns
                         adc_clk and cfg_clk
SRAM offsets (seven      widen the SRAM read into its         0.4 to 0.7 ns early   0.18 to 0.315 ns
SRAM clock pins)         capture flop, and cut the hold                             early
                         that the data and address pins
                         need
DFE decision registers   loop registers, which the            no offset, within     no offset, within
                         requirement bounds                   1.0 ns                1.0 ns
ADC capture arrival      put the capture edge inside the      3.4 ns (2.4 to 3.7)   1.5 ns (1.25 to 2.5)
                         data-valid window
=======================  ===================================  ====================  ====================

The SRAM clock pins are built 0.5 ns ahead of the core_clk mean at the slow corner, and on run r53
they arrive 0.46 to 0.55 ns ahead. The requirement
keeps every scheduled offset within 1.0 ns of the nominal arrival, which is the core_clk mean for the
SRAMs and the decision registers and the target arrival for the ADC capture flops. The ADC capture
flops are therefore held to 1.0 ns about their target, cut to the capture window derived in the
section "Timing budgets".

The target of the DFE decision registers only keeps them unscheduled. It does not protect the loop,
which at 6.25 ns has +0.488 ns on the first layout, so a capture register 0.5 ns early would meet the
target and fail setup. The loop is covered by the sign-off's setup check on every layout, and the
decision registers' spread by the unintended-skew limit.

The fast-corner targets are derived as the ADC target is. Cell delay at the fast corner is about
0.45 times that at the slow corner, and the SRAM offsets come from the buffer stages that the SRAM
clock pins skip, so the fast window is the slow window times 0.45. Wire delay does not scale with
the corner, so a pin whose clock path holds more wire than the average register's comes out a
little less early at the fast corner.

The clock report fails when any target is missed. It writes the skew schedule, which lists every
scheduled sink with its reason, target and achieved arrival at both corners beside the figures of
every clock, and a table of the same figures (clock_figures.csv in the checks build folder) that the
README and the integration notes quote. scan_clk has no target of its own, because each scan chain
stays in one clock domain and the sign-off checks hold in shift mode.

Scan
----

Every flop becomes a scan flop after the floorplan, and the chains are stitched by placement after
global placement: six chains on core_clk, one on adc_clk and one on cfg_clk, so no chain needs a
lockup latch. No chain ends on the first stage of a synchronizer.

scan_en reaches the test enable of every scan flop, clock gate and spare flop, about 7,500 pins in release
4.1. It gets a tree of its own at placement (flow/scan_enable_tree.tcl): the pins are split across the
longer side of their box into whole groups of eight, the fanout limit, each group gets a sg13g2_buf_1 at
its centre, and the buffers are grouped the same way in three more levels (sg13g2_buf_4, then
sg13g2_buf_8) up to the port buffer, 1,067 buffers in all on release 4.1. Timing repair leaves the
tree alone, since the enable is held in function mode and has some 15 ns to spare in shift mode. In release 3.0 the
electrical repair built this net's tree, up to 24 buffers and inverters deep, and the setup repair
after the tree rebuilt it with 450 inverters although nothing on it failed, 1,456 cells in all.

Spare cells
-----------

From release 2.0 the block carries spare cells, so that a functional fix after the base masks can
be made in metal and via layers alone. The spares are placed in groups, and each group holds one
of every kind that a fix needs, held at its inputs by tie cells that a metal change can cut, with
its outputs open. A fix cuts a spare's inputs from their tie net and joins them and its output to
the nets of the fix.

The kinds follow what a fix needs. The release 1.2 ECO, the only functional fix of this block so
far, copied 242 cells: AOI gates were a third of them (a21oi, a22oi, a221oi), NOR gates a quarter,
NAND gates a sixth, and inverters a tenth, with a few OAI, XOR/XNOR, AND/OR gates and buffers, and
no register. The block's own logic adds multiplexers (the bank enables and the clock multiplexers),
scan flops with reset and clock gates. Every gate is of the smallest drive, since a fix is usually a
short cone beside the logic it changes, and a strong buffer is there for a net that a fix extends.

==================  =====================  =========================  ====================================
Kind                Cell                   In every group             Reason
==================  =====================  =========================  ====================================
Inverter            sg13g2_inv_1           2                          polarity changes, re-driving a net
NAND2               sg13g2_nand2_1         1                          a sixth of the release 1.2 fix
NOR2                sg13g2_nor2_1          1                          a quarter of the release 1.2 fix
AOI21               sg13g2_a21oi_1         1                          a third of the release 1.2 fix
OAI21               sg13g2_o21ai_1         1                          its dual
XOR2                sg13g2_xor2_1          1                          compares and parity
MUX2                sg13g2_mux2_1          1                          bank enables and selects
Buffer              sg13g2_buf_1           1                          a short net
Buffer              sg13g2_buf_4           1                          a long or loaded net
Scan flop           sg13g2_sdfrbpq_1       every other group          the block's flop with scan and reset
Clock gate          sg13g2_slgcp_1         every fourth group         the block's clock gate with test enable
Tie low, tie high   sg13g2_tielo, _tiehi   3 tie-low, 1 tie-high      hold the spares' inputs, at most
                                           with the flop              eight pins each
==================  =====================  =========================  ====================================

The amount is about 2% of the standard-cell area, inside the usual 1.5% to 3%. That is enough
for a fix several times the size of release 1.2's, whose 242 cells would take the gates of about 25
groups. A group's gates and tie cells cover 119.8 um2, the flop with its tie-high cell 70.8 um2 and
the clock gate 30.8 um2. The layout of release 4.1 (run r53) has 135 groups (89 on the lattice, 10 at
the control logic and 36 for reach, as below) with 69 flops and 48 clock gates, 22,529 um2 in all,
2.2% of the final standard-cell area (release 4.0: 135 groups, 70 flops, 49 clock gates, 22,631 um2;
release 3.0: 137 groups, 70 flops, 50 clock gates, 22,901 um2; release 2.0: 131 groups, 68 flops, 48
clock gates, 21,980 um2). The
floorplan check counts them in the starting utilization. The counts are fixed in ``flow/spares.mk``,
and the placement stops if the layout gives others, so a change of the placement that moves the
reach groups must update them.

The groups are placed after global placement, so that they follow where the logic landed, and the
cells are LOCKED (FIXED in the DEF) before legalization, which moves the logic around them. A
group is two rows of cells about 32 um long. The gates and their tie cells fill the lower row, and
the flop, its tie-high cell and the clock gate the upper row where the group has them. The groups
come from three rules, applied in this order:

1. A lattice. The core is cut into 12 columns and 18 rows of bins from a pitch of 114 um (bins of
   about 110 um on the core of release 4.1), and every other
   bin, as on the black squares of a chess board, gets a group at the free place nearest its
   centre. A route runs along x and y, and on that lattice no point is further than about one bin
   from a group. Every second lattice group has a flop and every fourth a clock gate (89 groups on
   releases 4.0 and 4.1, 90 on release 3.0).
2. Control logic. For each clock domain, the bins with the most of its control flops (training,
   symbol alignment, the capture ring, the register port and its bridge, the ADC FIFOs and
   capture, and the reset synchronizers) get one more group with a flop and a clock gate on that
   domain's clock, four for core_clk and three each for adc_clk and cfg_clk. The ADC FIFOs and
   the register port are small domains that the lattice alone would give one or two spare flops.
3. Reach. At the core's edges and in the channels beside the SRAMs the lattice leaves gaps. The
   logic cell that lies furthest along x and y from any group gets a group of its own, until
   every cell is within 113 um (36 groups on releases 4.0 and 4.1, 37 on release 3.0, 31 at 115 um on release 2.0). The
   signal pins, moved onto the core's edge, and the core's edge every 50 um outside the macros
   count as cells here, because the port buffers and some repair buffers are placed there only
   after global placement (a slew buffer 143 um from a spare buf4 at the west edge on run r44). Then the cell furthest from a flop gets one in its
   nearest group, and likewise for the clock gates, until every cell is within 235 um.

``make check-spares`` measures from the final DEF, for each kind, the largest distance along x and
y from the centre of any logic cell to that of the nearest spare of that kind. The bound is 130 um
for every gate, buffer and inverter and 260 um for the flop and the clock gate. The placement
aims 17 and 25 um short of them, because legalization, repair and the clock trees move cells and
add new ones. A wire of 130 um on Metal2 or Metal3 adds about 25 fF and a few picoseconds, so a
spare gate can join a cone anywhere in the block without a new buffer.

The flops and clock gates are connected as working cells, because a spare that is used must reach
a clock, a reset and the scan chain, and clock nets are the hardest to add in metal alone. Each
takes the clock of the nearest flop's domain (the net behind its test multiplexer) and so becomes a
leaf of that domain's tree. Each flop joins its domain's scan chain next to the nearest chain flop
that takes no data from another domain, so manufacturing test covers it and no synchronizer's
first stage gains a load. The flop's data input is tied low and its reset held inactive by the
tie-high cell, and the clock gate's enable and test enable are tied low. A fix that uses a spare
clock gate must therefore also cut its test enable from the tie and join it to the nearest net of
the scan_en tree (see "Scan"), or the bank behind it would stop its chain in shift mode. The cost
is 0.44 pF of clock pin load in release 4.1 (69 flops of 2.9 fF and 48 clock gates of 5.0 fF),
about 0.1 mW at 140 MHz, and 117 more sinks for the tree builder. A used flop takes its reset from the domain's synchronized reset
by metal. The other way, with the clocks tied, would save that power but leave the spares untested
and need a new clock connection for each one used.

Every stage keeps the spares as placed. Synthesis does not see them. The gates, buffers, inverters
and tie cells, and their tie nets, are dont_touch, so no repair sizes, buffers or removes them, and
no repair takes a spare as a buffer, since repair only adds new cells. The flops and clock gates
cannot be dont_touch, because the clock tree builder must connect them, but they are LOCKED and
nothing on them misses timing. ``make check-spares`` compares every stage's DEF with the record
written at insertion (name, cell, place and orientation) and checks every connection. The spares
count in the cell count, the utilization and the power, and they are in the netlist, DEF, GDS and
hand-off views. Sign-off's rtl check and the equivalence proof see them as cells that drive no
compared point: the gates have open outputs, and the flops drive only the scan path, which both
hold off with scan_en at 0.

Release 2.1 on the spares
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is the first fix made in metal and via layers alone on the spares of release 2.0
(``eco/release_2_1``, notes in ``eco/README.rst``). It closes part of the gap in the training
references that "Training and deskew" describes. In release 2.0 one register, index_stale, held
back every lane's reference in the cycle after a sync or a join, while the index registers were
rebuilt. A lane that was already in the sync keeps its delay, so its index does not change, and
release 2.1 holds back only the lanes whose index is rebuilt. A register per lane, lane_ready,
holds the lane's sync bit of the cycle before while frame sync holds, and the reference enable of
each lane takes it in place of index_stale. After a join, the other lanes now keep their reference
in the second cycle.

Each lane takes one spare flop on core_clk, two gates for its data (NAND2 of frame_sync and the
lane's sync bit, then NAND2 with the reset, so that the register sets in reset as the block's
registers do, through its data logic) and one gate that joins it to the shared enable term beside
the lane's reference enable. One inverter makes the inverse of the shared term. The flops keep
their clock leaf, their place on the scan chain and their tie-high on RESET_B:

=============  ======================================  ======================================
Kind           Used                                    Groups
=============  ======================================  ======================================
Scan flop      4 (lane_ready of lanes 0 to 3)          001, 092, 013, 014
NAND2          3                                       092, 013, 010
OAI21          4, as NAND2 with the OR inputs joined   092, 009, 013, 010
AOI21          4, as NAND2 with B1 on its tie net      009, 013, 092, 010
MUX2           1, as the OR of lane 0's term           010
Inverter       2                                       010
=============  ======================================  ======================================

Before the layout work we counted the spares within reach (130 um for a gate and 260 um for a
flop) of the cells that the fix joins. The reference enables of the four lanes lie within 130 um of
group 010 alone, whose ten cells give the five that the enables need. The sync bits and frame_sync
lie within reach of groups 009, 013 and 092, which give the eight gates of the data, and the
core_clk flops of groups 001, 013, 014 and 092 lie within 260 um of the gates they join. The
farthest joined cell is 107 um from its gate and 239 um from its flop.

The whole gap, the references of every lane in the two cycles after a sync and of a joining lane in
the two cycles after it joins, does not fit in the timing of a metal-only change, because those
vectors need the rebuilt index in the same cycle as the lookup. A first mapping gave the lookup the
rebuilt index in the second cycle, for sync and joins alike. It took 10 spares (three buf_4,
three buf_1 and four inverters) and moved 132 pins of the 48 lookup gates, and the sign-off's
equivalence check passed, but setup failed by 2.40 ns at the reference registers (12 endpoints,
17.5 ns in all), because the rebuild (adders and selects behind the delay, position and reset
registers, at 6.06 ns in release 2.0) then lies in front of the lookup, which in release 2.0
starts at the index registers and leaves the reference registers 1.07 ns of slack. Its buffers
also drove 23 pins against a limit of 8. The first cycle would need the rebuild in the cycle of
the match, where the next delay value is known only at 6.58 ns. That part stays open
(design review, "Release 2.1").

ECO stage
---------

Between detailed routing and the final stage, ``make eco`` takes the routed database and writes
the one that the final stage reads. It extracts the parasitics with the platform's extraction rules
and times the functional and the shift mode, each with its own constraints, at the slow and the
fast corner with 5% OCV. Each mode and corner is timed in a session of its own, because with both
corners loaded the clock latencies of one leak into the figures of the other. A layout that meets
every target leaves the stage unchanged, and the stage says "no violation, nothing changed".

The kit's extraction rules are nominal only. Sign-off times the slow corner at its maximum RC and
the fast corner at its minimum RC, which in run r17 meant 1.12 and 0.88 times the nominal wire
capacitance, and the stage reads its SPEF at the same scales. It also extracts with the cut
resistances of the technology LEF, since the flow's own wire values put estimates ten times lower
in their place. The stage's slack was compared with sign-off's on the damaged copy of the r17 layout in run r19, at the 57
endpoints within 0.6 ns of a setup miss (slow corner) and the 638 within 0.15 ns of a hold miss
(fast corner). With the flow's extraction alone, setup read up to 0.13 ns better than at sign-off
and hold up to 0.05 ns better. With the two corrections, setup read at most 0.017 ns better and
hold at most 0.004 ns better. Setup then reads 0.06 ns worse than sign-off's on a typical path, so
the stage may repair a path that sign-off would pass.

From release 3.0 the stage keeps a setup margin of 0.05 ns and a hold margin of 0.025 ns, and its
setup repair aims 0.10 ns above the margin, because the repair's own session reads the nets it
changes before they are routed again (+0.099 ns there against -0.028 ns after the route on run
r42). It also mends the slew at the SRAM inputs, whose limit (0.595 ns) is lower than that of any
cell pin. repair_design judges a driver by its own pin's limits and leaves such a pin over the
limit, so the stage sizes the driver up one drive strength, or, for a gate that has no stronger
twin in the library (sg13g2_a221oi_1, sg13g2_a22oi_1), puts a sg13g2_buf_4 in front of the pin. On
the release layout of run r47 it did that for one address pin and repaired 0.07 ns of setup.

The two analyses read the same constraints, so they take the same derates (5% early and late on
cells and nets) and the same sg13g2_buf_4 driving every input, clock pins included. They differ
in the parasitics and the timer. Sign-off extracts the layout itself, with via resistance and its
own corner scaling, while the stage extracts with the router's engine and scales the nominal
capacitance, and each reads its own extraction in its own timer. The worst slack of each mode and
corner compared as follows on two routed layouts that the stage left unchanged:

=======================  ================================  ================================
Figure (stage minus      Layout of run r22                 Layout of run r27
sign-off, ns)
=======================  ================================  ================================
Setup, func slow         -0.068                            -0.111
Setup, func fast         +0.003                            +0.005
Setup, shift slow/fast   -0.002 / -0.001                   -0.006 / -0.001
Hold, func slow/fast     +0.013 / +0.004                   -0.009 / +0.002
Hold, shift slow/fast    +0.013 / +0.002                   +0.011 / +0.003
=======================  ================================  ================================

The stage read setup at most 0.005 ns and hold at most 0.013 ns more kindly than sign-off, and
setup at the slow corner 0.07 to 0.11 ns more harshly. It keeps 0.02 ns of setup slack and
0.025 ns of hold slack, about twice the larger of its kind figures, so a layout that the stage
passes also passes sign-off. These are worst slacks of a mode and corner, which need not lie on
the same endpoint in both analyses, and the fast-corner hold figures of release 1.0 (+0.054 ns in
the stage against +0.049 ns at sign-off) are among them.

Where a path misses, or a net breaks a slew, capacitance or fanout limit, the stage repairs the
layout in one round for each mode that misses. It uses the smallest changes first:

1. slew, capacitance and fanout by the repair of electrical limits, which sizes and buffers,
2. setup by sizing alone, then by sizing and buffers, without touching the clock trees,
3. hold by buffers on the paths that miss.

Every unchanged cell is held LOCKED while detailed placement puts the new and resized cells on free
sites beside them. The nets of every new, resized or moved cell lose their wires and are routed
again incrementally (global route, then detailed route) on Metal2 to Metal5. The stage fails when a
miss remains, or when the router leaves a DRC or antenna violation or a changed net without wire.
Its report (``build/flow/eco/eco_report.txt``) gives the figures before and after and lists every
added, resized, moved or reconnected cell and every net routed again. Run r19 shows a repair of
nine setup misses and 19 hold misses on a damaged copy of the routed layout.

A change after release (a functional or metal-only ECO) keeps the frozen RTL and scripts as they
are. Its patches and its own sign-off configuration live in ``eco/``, and ``make eco-release``
builds it in a copy of the tree that starts from the released routed database, as the notes
"ECOs after release" in that folder describe.

Release 1.2 ECO
~~~~~~~~~~~~~~~

Release 1.2 is the first functional change made this way, in ``eco/release_1_2``. It fixes two
faults of release 1.1 and changes nothing else:

- Training references ("Training and deskew"). Release 1.1 gave no reference to the first vector
  of each frame, because the index of the next vector ran on past the frame's last position instead
  of returning to the lane's delay, and it missed a few streamed vectors after each frame sync,
  because the stream of preamble vectors restarted at a sync and had to fetch again the vectors that
  follow the registers. The patch returns the index to the lane's delay after the frame's last
  vector, and keeps the stream at vectors 32 to 47 while frame sync is down. In release 1.2 the
  stream restarts only at an apply or at the start of a frame in sync ("Training and deskew" gives
  the restarts of the present RTL). The training unit test with its two exclusions removed
  (``dut.position != 0`` and ``synced_frames > 0``) finds 102 missing references on release 1.1
  (96 first vectors of a frame and 6 streamed vectors after a sync) and none on the patch.
- A write side reset alone in the ADC FIFOs ("Clocks, resets and modes"). Release 1.1 cleared the
  eight storage words of each FIFO in the first edge of an ADC reset, while the read side could
  still take an announced word until it saw the reset flag, so one wrong or metastable sample could
  enter a lane. The words now have no reset, and their clock gates stay shut through the reset, so
  no stored word changes while the read side may read it. The unit test ``cdc_fifo_reset`` places an
  ADC reset alone at every phase of a FIFO read (5,728 errors on release 1.1, none on the patch).

The patched RTL was synthesized in the ECO's copy of the tree, and ``scripts/eco_cones.py`` found
598 changed register and gate inputs: the data inputs of the 512 storage bits and the enables of
the 32 storage clock gates of the four FIFOs, and in training the 44 bits of the next reference
indices, 9 bits of the stream's lowest vector and the stream's restart. The same set is what the
equivalence check finds between the netlists of release 1.1 and of the patch. Synthesis also
restructured 2,998 other register inputs, which agree with the released logic in simulation; the
sign-off's equivalence check of the ECO layout with the patched RTL settles them. 104 nets of the
layout were reused after an exhaustive comparison, and the edits add 242 cells and remove 278. No
register is added or removed, so the scan chains, the clock trees and the ports are those of
release 1.1.

The ECO stage then repaired the fanout, slew and capacitance limits of the new nets with 84
buffers, resized 13 cells (one inverter moved 0.48 um to the nearest legal site), and routed 751
nets again, with no DRC or antenna violation. Its figures on run r32:

================================  ======================  ==================================
Figure                            ECO stage               Goal in the ECO's configuration
================================  ======================  ==================================
Cells added                       326 (242 by the edits,  at most 400
                                  84 repair buffers)
Cells removed                     278                     at most 278
Cells resized                     13                      at most 25
Cells moved                       1                       at most 1 (set to 0 before the first
                                                          run, raised for this inverter)
Nets routed again                 751 in the stage's      at most 1,000 before run r32, 1,200
                                  list, 1,118 at          after it (see below)
                                  sign-off
Setup, func slow / fast           +0.400 / +0.317 ns      (limits of the release)
Hold, func fast / shift fast      +0.081 / +0.056 ns      (limits of the release)
================================  ======================  ==================================

The picture shows where the ECO changed the layout, north at the top: the four ADC FIFOs by the
west edge and training in the north-east. ``make eco-release`` draws it with
``scripts/eco_picture.py`` from the stage's list of changes (this copy is from run r32).

.. image:: eco_release_1_2.png
   :alt: Cells added, removed, resized and reconnected by the release 1.2 ECO

After the stage, ``make eco-release`` checks that the ``[frozen]`` exceptions name exactly the
removed and moved cells, and compares the netlist of the released layout with that of the ECO layout
cell by cell (``scripts/compare_eco_netlist.py``): every cell that neither the edits nor the stage's
list of changes names keeps its master and the net on each pin. On run r32, 64,767 of the 65,697
released cells are unchanged in this sense, and no cell outside the lists changed. The comparison
fails on a copy of the ECO netlist in which one scan enable is tied low, and ``make eco-release``
runs that failure case each time.

The sign-off counts a net as routed again when its wires differ from the released layout. On run
r32 that was 1,118 nets: the 278 nets of removed cells, the 326 new nets and 514 changed ones. The
stage's list holds 751 of them (the new nets and 423 changed ones) and 72 more as nets whose wires
the router moved aside, and it misses 19 that the detailed router changed around the rerouted nets,
one of them a core_clk leaf net (clknet_leaf_7__000432_). The goal of 1,000, set before the run,
had left out the nets that the router moves aside, so r32 failed it, and the goal was raised to
1,200 after that run. The clock tree check of ``[frozen]`` compares cells and connections, so it
passes with that leaf net's wires changed, and the sign-off's timing includes them.

The stage's timing was compared with the sign-off's endpoint by endpoint on the ECO layout of run
r32 (``make eco-endpoints``). The error is the stage's slack less the sign-off's:

=====  ======  =====  =========  =================  ==================  ==========
Mode   Corner  Check  Endpoints  Error, least to    Most optimistic     Stage's
                      in window  most (ps)          endpoint            margin
=====  ======  =====  =========  =================  ==================  ==========
func   slow    setup  6          -95.0 to -67.7     timing recovery     20 ps, met
                                                    integrator[0]
func   fast    hold   947        -4.4 to +7.0       cfg_regs            25 ps, met
                                                    stage_wdata[25]
shift  slow    setup  0          none in window     none                20 ps
shift  fast    hold   1,071      -4.4 to +9.9       cfg_regs            25 ps, met
                                                    stage_wdata[6]
=====  ======  =====  =========  =================  ==================  ==========

The windows hold the setup endpoints within 0.6 ns of a miss at the slow corner and the hold
endpoints within 0.15 ns of a miss at the fast corner, as the sign-off reads them. The stage reads
every setup endpoint of the window 68 to 95 ps more harshly than the sign-off, and hold at most
9.9 ps more kindly, within its 25 ps margin. Shift mode has no setup endpoint within 0.6 ns.
