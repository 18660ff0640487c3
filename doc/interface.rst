Kenora-RX interface
===================

Kenora-RX takes four PAM4 channels from the ADC array on its west edge and hands one 8-bit
decision vector per symbol to the deframer on its east edge. The host reaches its registers and
memories over a request/acknowledge port on the east edge. This page gives everything that is
seen at the ports and in the registers, to the level that a testbench can check it. The internal
structure is in the Kenora-RX specification.

Ports
-----

=============  ====  =====  =========  =====  ==============================================
Port           Dir   Width  Clock      Edge   Function
=============  ====  =====  =========  =====  ==============================================
adc_clk        in    1      own        west   Clock forwarded by the ADC array, 125 MHz
adc_rst_n      in    1      async      west   Reset of the ADC domain, active low
adc_data       in    64     adc_clk    west   Two 8-bit samples of each channel per cycle
core_clk       in    1      own        east   Core clock from the SoC PLL, 140 MHz
core_rst_n     in    1      async      east   Reset of the core domain, active low
dec_data       out   8      core_clk   east   Gray-coded PAM4 decision of each channel
dec_valid      out   1      core_clk   east   dec_data holds a new vector in this cycle
dec_lock       out   4      core_clk   east   Channel c is locked and its decisions are valid
cfg_clk        in    1      own        east   Host clock, 25 MHz
cfg_rst_n      in    1      async      east   Reset of the register port, active low
cfg_req        in    1      cfg_clk    east   Access request, held until cfg_ack
cfg_write      in    1      cfg_clk    east   1 for a write, 0 for a read
cfg_addr       in    12     cfg_clk    east   Word address
cfg_wdata      in    32     cfg_clk    east   Write data
cfg_ack        out   1      cfg_clk    east   Access complete, high for one cycle
cfg_err        out   1      cfg_clk    east   Access refused, valid with cfg_ack
cfg_rdata      out   32     cfg_clk    east   Read data, valid with cfg_ack
scan_clk       in    1      own        south  Scan shift clock, 25 MHz
test_mode      in    1      static     south  Selects scan_clk for every functional clock
scan_en        in    1      scan_clk   south  Shift enable
scan_in        in    8      scan_clk   south  Scan chain inputs
scan_out       out   8      scan_clk   south  Scan chain outputs
=============  ====  =====  =========  =====  ==============================================

In functional use test_mode and scan_en are 0. All resets are asynchronous at the pins and are
synchronized inside, so every register of the block has a synchronous reset.

ADC input
---------

``adc_data[16*c+15:16*c]`` carries channel c. The low byte is the earlier sample and the high byte
the later one, and both are two's complement. The ADC samples at two samples per symbol, so one
adc_clk cycle carries one symbol period of each channel. There is no valid signal: every rising
edge of adc_clk delivers a word, and the word is valid from 0.6 ns to 3.4 ns after that edge at
the pins.

The word enters a per-channel FIFO of eight words. A word that finds its FIFO full is dropped and
sets that channel's FIFO overflow bit (STICKY). While the receiver is disabled (CONTROL.enable = 0)
the core reads and discards the words, so the FIFOs do not overflow.

Decision output
---------------

``dec_data[2*c+1:2*c]`` is the decision of channel c in Gray code:

=========  ======
Level      Code
=========  ======
-3         00
-1         01
+1         11
+3         10
=========  ======

One vector leaves per cycle with ``dec_valid`` high. With the transmitter at the nominal rate the
vectors come at 125 MBd, which is 89% of core cycles. ``dec_data`` is only meaningful when
``dec_valid`` is high and is undefined otherwise. ``dec_lock[c]`` is high while channel c is locked.
A channel that is not locked still has a lane in each vector. Its bits follow its own decisions
while its queue has a symbol, and are 00 otherwise.

After frame sync the decisions of the four lanes are deskewed, so that the symbols of one
transmitted vector leave together. A lane that locks later is deskewed from the frame in which its
preamble is found. If it misses that preamble, frame sync falls and is found at a later preamble
with every locked lane, so the lanes are aligned once frame sync has held across the first
preamble after the last rise of ``dec_lock``. Frame sync also falls while no lane is locked, and
the search starts again as soon as a lane locks. A lane that is locked at the first match of a
search window and loses lock before its own match ends that window without sync and with the
deskew range error.

Register port
-------------

The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and holds them until
``cfg_ack`` is high. ``cfg_ack`` is high for exactly one cycle, together with ``cfg_err`` and, for a
read, ``cfg_rdata``. The port is idle again in the cycle after ``cfg_ack``, so a host that keeps
``cfg_req`` high starts its next access there. ``cfg_rdata`` is 0 for a write and for a refused access.
In every register and memory word, unused bits read 0 and are ignored on write. A write to a
read-only register or memory is refused with ``cfg_err`` and has no effect.

================================  =========================================================
Address range                     Answered by
================================  =========================================================
0x000 to 0x0FF                    cfg_clk registers, ``cfg_ack`` exactly two cycles after the
                                  first cycle in which ``cfg_req`` is seen
0x100 to 0x1FF                    core registers, through the bridge
0x400 to 0x7FF                    coefficient memories, through the bridge
0x800 to 0x8FF                    preamble memory, through the bridge
0xC00 to 0xFFF                    capture ring, through the bridge
any other address                 refused, ``cfg_err`` = 1 after two cycles
================================  =========================================================

An address in 0x000 to 0x0FF or 0x100 to 0x1FF that holds no register is refused with
``cfg_err``. For a cfg_clk register, a request raised after edge 0 is sampled at edge 1, and
``cfg_ack`` is high from edge 2 to edge 3.

An access through the bridge is answered within 24 cfg_clk cycles. It is refused with
``cfg_err`` = 1 and has no effect if the core is in reset when it starts. An access that is in
flight when the core enters reset is refused with ``cfg_err`` = 1. A core register keeps its old
value then, but a memory word may already have been written, because the memories are not reset
and the write can land just before the core's acknowledge is lost to the reset.

cfg_clk registers
~~~~~~~~~~~~~~~~~

Shadow registers (S) hold the next configuration. The core works with the applied copy, which is
taken from all shadow registers at once at a frame boundary after a write to APPLY ("Frames and
configuration" gives the exceptions). A write to a
shadow register while an apply is pending is refused with ``cfg_err``.

=======  ==========  ====  =======  ==========================================================
Addr     Name        Kind  Reset    Fields
=======  ==========  ====  =======  ==========================================================
0x000    ID          RO    note 1   [31:16] 0x4B52, [15:8] 0x01, [7:0] FFE_DIRECT_TAPS
0x001    CONTROL     S     0        [0] enable, [1] adapt, [2] train, [3] capture,
                                    [4] capture_once
0x002    PROFILE     S     0        [4c+3:4c] coefficient profile of channel c,
                                    [16] reload: copy every channel's profile at the apply
0x003    FRAME       S     note 2   [15:0] frame length in vectors (64 to 65535),
                                    [24:16] preamble length in vectors (32 to 511, shorter
                                    than the frame)
0x004    LOOP        S     note 2   [3:0] proportional shift, [7:4] integral shift
0x005    LMS         S     note 2   [3:0] FFE step shift, [7:4] DFE step shift,
                                    [11:8] level step shift
0x006    LOCK        S     note 2   [7:0] error limit in quarter LSB, [15:8] largest count of
                                    errors over the limit in a window of 256 symbols to gain
                                    lock (a locked channel keeps lock up to twice this count),
                                    [23:16] smallest inner level word, in quarter LSB, above
                                    which a channel can be locked. A window in which one of
                                    the four levels was never decided neither gains nor keeps
                                    lock, whatever its count, so every lane's symbols,
                                    preamble and data alike, must use all four levels within
                                    any 256 in a row (scrambled data does).
0x010    APPLY       RW    0        write [0] = 1: request an apply. Read [0]: apply pending
0x011    STATUS      RO    0        [3:0] dec_lock, [4] frame sync, [5] core ready,
                                    [6] apply pending, [11:8] FIFO overflow,
                                    [15:12] queue overflow, [16] deskew range error,
                                    [20:17] profile copy busy, [21] apply needed
=======  ==========  ====  =======  ==========================================================

Note 1: FFE_DIRECT_TAPS is the parameter of the build, so ID reads 0x4B520103 at the planned
size. Note 2: the reset values are the recommended settings of the specification's
"Recommended settings" section.

STATUS bits are synchronized one by one from the core, so bits that change together may be seen one
read apart. A lane's "profile copy busy" bit stays 1 for 24 core cycles after its copy ends, so that
a host that reads STATUS back to back sees every copy at either speed grade (a copy of 19 core cycles
lasts 119 ns at 160 MHz, shorter than the span of a few STATUS reads). "core ready" is 1 while the core is out of reset and its reset flag has been clear for
the synchronizer depth. After a core reset it rises only once the first apply since the reset (the
bridge's own repeat or an APPLY that was pending at the reset) has ended and no lane shows profile
copy busy, so a shadow write made as soon as core ready reads 1 is accepted. "apply needed" is 1
while the core has taken no apply since its reset and the shadow set holds a write made after the
last APPLY request, so the bridge has not repeated the apply by itself. With apply needed, core
ready rises without an apply.

Core registers
~~~~~~~~~~~~~~

=======  ==============  ====  ====================================================================
Addr     Name            Kind  Fields
=======  ==============  ====  ====================================================================
0x100    STICKY          W1C   [3:0] FIFO overflow, [7:4] queue overflow, [8] deskew range error
0x101    DESKEW          RO    [3c+2:3c] delay of channel c in symbols, [12] frame sync
0x102    CAPTURE_STATUS  RO    [8:0] next entry, [9] wrapped, [10] done
0x104+c  FREQUENCY       RO    [23:0] frequency integrator of channel c, two's complement, 2^-26
                               sample per symbol (about 134 per ppm), positive when the transmitter is
                               fast, from -262,144 to 262,143. While channel c is not locked and
                               another channel is, its integrator is loaded with that of the
                               lowest-numbered locked channel, so it reads that channel's value two
                               core cycles late. With no channel locked, a retry of channel c's
                               timing loop (the specification's "Timing recovery") restarts its
                               integrator from zero, and FREQUENCY returns to 0.
=======  ==============  ====  ====================================================================

A STICKY bit that the core sets in the cycle of a clearing write stays set.

Coefficient memories (0x400 to 0x7FF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_addr[9:8]`` selects the channel and ``cfg_addr[7:0]`` the word. Words 0 to 239 hold 16
profiles of 15 words (profile p, word w at 15p + w). Words 240 to 255 are the live area, which the
LMS engine adapts. Each word holds a 24-bit accumulator in bits [23:0], whose top ten bits
[23:14] are the coefficient. Bits [31:24] are stored as written and ignored by the engine, and the
engine writes them as 0 in a write-back and in a profile copy.

The words of a profile, for output channel i with D = FFE_DIRECT_TAPS:

==========================  ===================================================================
Word                        Content
==========================  ===================================================================
0                           main cursor of the direct path, never adapted
1 to D-1                    post-cursor taps of the direct path
D to D+2                    cross taps from the other channels, lowest channel number first
D+3 to D+6                  DFE taps from channels 0 to 3 (the own channel included)
D+7, D+8, D+9               slicer offset, inner level, outer level
D+10 to 14                  unused
==========================  ===================================================================

A host read of the live word that the engine writes back in the same cycle returns the new value.
A host write to the live area is refused with ``cfg_err`` while adaptation runs
(CONTROL.enable and CONTROL.adapt both applied as 1). A host write to a profile word that a
profile copy reads at the same time leaves the order free: the copy takes the old or the new word
whole.

Preamble memory (0x800 to 0x8FF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word w holds preamble vectors 2w (bits [7:0]) and 2w+1 (bits [15:8]), coded as ``dec_data``.
Lane c of preamble vectors 0 to 31 must not equal itself shifted by one to eight vectors (vectors
k to 31 against vectors 0 to 31 - k, for k from 1 to 8), or the lane can match early and take a
wrong delay. The preamble counts toward the level condition of LOCK like the data. With
FRAME.preamble = 300 and a lane that uses only +3 and -3 in it, for example, a lock window can lie
within the preamble and drop that lane's lock.

A host write to a word that the training unit reads in the same cycle leaves the order free.
Training uses a written word without an apply. A vector that the frame in progress has still to
send can be used in that frame with its old or its new value, so to change the preamble while
training is on, the host writes it after the frame's preamble and at least eight vectors before the
frame's end, and the transmitter sends it from the next frame on. While frame sync is down, a write
to vectors 0 to 31 is used at once, by the search too, and a write to vectors 48 and up is used
from the frame in which sync is found. A write to vectors 32 to 47 while sync is down is used only
after the next apply or from the frame after the one in which sync is found, because training holds
those vectors as it read them before the write.

Capture ring (0xC00 to 0xFFF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring holds 512 entries. ``cfg_addr[9:1]`` selects the entry and ``cfg_addr[0]`` the half: 0
reads bits [31:0] and 1 reads bits [47:32] in [15:0]. An entry holds the slicer input of channel
c in ADC LSB (shifted right by two), saturated to 8 bits, in bits [8c+7:8c], and the slicer error
of channel c in units of two LSB (shifted right by three), saturated to -8..7, in bits
[4c+35:4c+32]. The ring is read-only. A host read of an entry that
the ring writes at the same time leaves the order free, and the two halves of one entry can come
from different writes.

With CONTROL.capture applied as 1 the ring writes one entry per valid vector and wraps. With
capture_once also 1 it stops after 512 entries and sets done, and CAPTURE_STATUS then reads next
entry 0, wrapped 1 and done 1. A new apply with capture set restarts it at entry 0, which holds
the first vector decided under the new set, and an apply that clears capture stops the ring after
the last vector decided under the old one. For an apply taken at a frame boundary these are
position 0 of the new frame and the last vector of the frame before. An apply taken at once or at
a sync (see "Frames and configuration") comes mid-frame, and entry 0 then holds whichever vector
follows it.

Frames and configuration
------------------------

A frame is FRAME.length vectors, and its first FRAME.preamble vectors are the preamble. The frame
counter counts valid vectors and runs freely until frame sync is found, so frame boundaries exist
from the start. An apply takes effect at the first frame boundary after the core has seen the
request. The boundary lies between the last vector of a frame and position 0 of the next, so for
an apply taken there, position 0 and every later vector are decided, captured and given out with
the new set, and an apply that clears CONTROL.enable ends the output with position
FRAME.length - 1. While the applied CONTROL.enable is 0 there are no vectors and so no frame boundaries,
and an apply then takes effect as soon as the core sees it. The same holds once no vector has been
decided for 64 core cycles, for example with the ADC stopped or in reset, so the host can still
configure the receiver then. Every lane's ``dec_lock`` falls then as well, and lock, grouping and
frame sync are acquired again once the words return. A stop of adc_clk shorter than 64 core
cycles is not detected. The lanes can then train against the wrong frame position until lock or
frame sync falls by its own rule, and both are acquired again. This follows the shift-and-hold
scheme of "Development of a Front End Controller/Heap Manager for PHENIX", section D (FEM Serial
Interface), in which new settings are shifted in and then loaded into the hold registers together.

An apply taken at once, while the receiver is disabled or no vector has been decided for 64 core
cycles, comes mid-frame. The frame counter keeps its position, so the first vector decided after
the apply continues the frame, and capture entry 0 holds that vector, not position 0. If the new FRAME.length is at or below the
position that this vector takes, the vector ends its frame and the one after it is position 0.

Beyond these, there is one exception to the boundary rule. When frame sync is found in the cycle in
which the free-running counter flags a frame boundary, a pending apply is taken in that cycle. The
sync sets the counter, so the new set takes effect from the next vector, which lies at position 32,
33 or 34 of the frame that the sync defines. Capture entry 0 then holds that vector, and an apply
that clears CONTROL.enable ends the output with the vector decided in the cycle of the sync.

A channel whose profile selection changes at an apply copies the new profile into its live area
and loads its coefficient registers. This takes one round of 16 slots plus the last write-back,
at most 19 core cycles, during which its adaptation is paused. The copy clears the channel's lock
and its lock window, so ``dec_lock[c]`` falls and rises again only after two new good windows, at
least 512 symbols after the copy.
A host write to the live area that arrives during a copy (with adaptation off) is held until the
copy ends, so the host's word lands last. After a core reset every channel copies its
profile at the first apply. The profiles themselves are never adapted.

An apply with PROFILE.reload = 1 copies the selected profile of all four channels, including
those whose selection did not change. The automatic apply after a core reset copies the profile
memory before the host has loaded it, so the host loads the profiles, writes PROFILE with
reload = 1 and then writes APPLY. The bit stays as written, and every apply copies all four
profiles until the host clears it. A copy on every locked lane leaves no lane locked, so frame sync
falls with it, and a new search finds it once the lanes lock again.

Requests that meet
------------------

=====================================================  =================================================
Case                                                   Outcome
=====================================================  =================================================
Read of a live word in its write-back cycle            New value
Write to the live area while adaptation runs           Refused, cfg_err
Write to a profile word read by a profile copy         Order free
Write to a preamble word read by training              Order free
Read of a capture entry while it is written            Order free, per half
Shadow register write while an apply is pending        Refused, cfg_err
APPLY write while an apply is pending                  Refused, cfg_err
STICKY clear in the cycle the core sets the bit        Bit stays set
Bridge access while the core is in reset               Refused, cfg_err, no effect
Core reset while a register access is in flight        Refused, cfg_err, no effect
Core reset while a memory write is in flight           Refused, cfg_err. The write may or may not take effect
Core reset while an APPLY is pending                   The apply is taken after the reset
Core reset after an unapplied shadow write             No automatic apply, STATUS.apply needed = 1
Sync found on the counter's boundary, apply pending    The apply is taken there, and the new set starts
                                                       at position 32, 33 or 34 (see "Frames and
                                                       configuration")
cfg reset while a bridge access is in flight           cfg_ack can still rise in the first two cfg_clk cycles
                                                       after the pin falls, and is 0 from the third edge on.
                                                       A write may or may not take effect
=====================================================  =================================================

Resets
------

Each reset pin must be held low for at least 640 ns (16 cfg_clk cycles). The specification
derives this length. Each domain's clock must run while its reset pin is low, for at least the
640 ns, because the pin is sampled on that clock. The resets may be asserted alone or together,
in any order. At power-up the core reset must be applied, alone or with the others, before the
first access to the register port, because the core's own state is unknown until then, and so are
the register side's copies of it (STATUS, core ready and the apply that a core reset owes), which
a cfg reset does not clear.

==============  =================================================================================
Reset           Effect
==============  =================================================================================
adc_rst_n       The ADC pin registers and the write pointers of the four FIFOs are reset, and the
                stored words keep their values. The core clears the read side when it sees the
                flag, so the FIFOs restart empty and words written during the reset are dropped.
                The core keeps its settings.
                Every lane loses lock while the core sees the flag, and lock, grouping and frame
                sync are acquired again afterwards.
core_rst_n      The whole core is reset and the FIFOs restart empty. ``dec_valid`` and
                ``dec_lock`` are 0 within three core cycles of the pin falling. ``dec_valid`` stays
                0 until the receiver is enabled again, and ``dec_lock[c]`` until channel c locks.
                Bridge accesses are refused. After the reset the bridge
                issues an apply by itself, so the core takes the shadow set at its first frame
                boundary and copies every profile, but only if no shadow register was written
                since the last APPLY request as the core leaves reset. Otherwise the core keeps
                its reset settings (CONTROL.enable = 0), STATUS.apply needed is 1, and the host
                finishes its set and writes APPLY. An apply that the host requested before the
                reset and that the core had not taken is taken after it. The bridge's own apply
                is pending like a host's. APPLY[0] and STATUS.apply pending read 1 until the core
                takes it, and shadow writes and APPLY writes are refused meanwhile.
cfg_rst_n       The register port is reset. A pending apply is withdrawn first, and the shadow
                registers return to their reset values one cfg_clk cycle later, so the core never
                copies a changing set. ``cfg_ack`` can still rise in the first two cfg_clk
                cycles after the pin falls, and is 0 from the third edge on. The core keeps running
                with the settings last applied, and STATUS and core ready follow it throughout.
                The reset values count as a set with no write since the last APPLY request, so a
                later core reset repeats the apply with them (they equal the core's own reset
                settings). A cfg reset starts no apply of its own, so a core that waits for APPLY
                after a core reset keeps waiting. The one exception is the bridge's repeat after a
                core reset: if the cfg reset withdrew it before the core took it, it is issued
                again afterwards. Once the core has taken an apply since its reset, a cfg reset
                repeats nothing.
                A cfg reset while the core waits with apply needed (a core reset after an
                unapplied write) clears that write, so apply needed reads 0, while the core keeps
                its reset settings and still waits for APPLY. Core ready keeps its value (1 once
                the core has settled), because a cfg reset leaves the ready count as it is.
==============  =================================================================================

The first access after cfg_rst_n rises is served normally. The port leaves reset two cfg_clk edges
after the pin rises, through its synchronizer, so a request raised in the first cycle after the
pin rises is answered two to four cycles later. The first bridge access after
core_rst_n rises is refused until STATUS.core ready is 1.

Scan
----

With test_mode = 1 every functional clock is replaced by scan_clk. With scan_en = 1 the eight
chains shift from scan_in[n] to scan_out[n] on the rising edge of scan_clk. Chains 0 to 5 hold
core_clk registers, chain 6 adc_clk registers and chain 7 cfg_clk registers. Clock gates are
open while scan_en is 1. In functional use scan_out is driven but carries no information.
