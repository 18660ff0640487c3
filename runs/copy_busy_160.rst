Profile copy busy at the 160 MHz grade
======================================

In run r44 the sign-off's gate-level bench (``test=host`` from seed 3, at the 6.25 ns core clock)
failed on the STATUS reads that it makes back to back through an apply with PROFILE.reload.
Bits [20:17] were never seen set. The synthesized and the final netlists gave the same result::

    STATUS bits seen set 0x0000007f, seen clear 0xffffffcf, through an apply with PROFILE.reload

Cause and fix
-------------

A profile copy keeps a lane's copy busy high for at most 19 core cycles. That is 119 ns at 6.25 ns
and 136 ns at 7.142 ns. STATUS crosses to cfg_clk through two flops, and a host that holds its
request reads STATUS once every three cfg_clk cycles (120 ns). At 160 MHz a copy can therefore
fall between two reads. The bridge now holds each lane's bit for 24 core cycles after the copy
ends, as "Kenora-RX interface" gives in its notes on STATUS (section "Register port", "cfg_clk registers").

Unit test
---------

The bridge handshake unit test now drives copy busy from a core register on all four lanes at
random times, with copies of 1, 17 and 19 core cycles (50 of each per lane). The host holds a
STATUS read request meanwhile. Every copy must be seen set in at least one read. From 26 core
cycles and three cfg_clk cycles after a copy's end until the lane's next copy the bit must read 0,
and STATUS must read 0 in bits [20:17] 3 us after the last copy. This runs at both core clocks.

We ran it in Verilator against the bridge before the hold (taken into the build folder with a copy
of the unit test script's file list) and against the current one. Each cell gives the copies
missed out of 200 at the test's default seed.

==========  ======  ================  ================
Core clock  Length  Before the hold   With the hold
==========  ======  ================  ================
7.142 ns    1       190               0
7.142 ns    17      0                 0
7.142 ns    19      0                 0
6.25 ns     1       187               0
6.25 ns     17      18                0
6.25 ns     19      4                 0
==========  ======  ================  ================

Seeds 1 to 3 missed 2, 3 and 0 copies of 19 cycles at 6.25 ns before the hold (23, 20 and 17 of
17 cycles), and none with it. A copy of 19 cycles is missed only when its busy bit covers two
cfg_clk edges instead of three, so that figure stays small. The misses of 17 cycles and of single
cycles show the fault at every seed. Two changed bridges in the build folder showed that the
checks after the hold can fail. A hold that never counts down failed the window check and read
0x001e0030 3 us after the last copy, and a hold of 31 cycles failed the window check in 245 reads.

The control unit tests all passed (6 of 6). The gate-level bench was not run again for this
record.
