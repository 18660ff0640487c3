Release 3.0 layout: runs r42 to r44
===================================

Release 3.0 is the first base layout built at 6.25 ns (160 MHz), with the RTL of release 2.1 and
the register bridge's fix for a core reset (``runs/apply_core_reset_160.rst``). Three builds in
the work tree led to the layout that is signed off. Each was built with ``make gds THREADS=8`` (r44
with six threads in its own folder while r43's sign-off ran), and the stage reports, the ECO stage
and ``make path-classes`` were read before the next change.

r42: the write-back gate beyond the neighbouring macro
-------------------------------------------------------

After clock tree synthesis the flow read -3.934 ns of setup. All 178 failing endpoints belonged to
the LMS engine of channel 0: the write-back into port B of its coefficient memory (24 endpoints,
-3.934 ns) and its read-modify-write from the read flops (154, -2.739 ns). The worst path ends in
two cells of more than 1 ns each::

    1.06    9.34 ^ remap22160/Y (sg13g2_a21oi_2)
    1.26   10.60 ^ _086110_/X (sg13g2_a21o_2)
    0.41   11.02 ^ g_lms[0].u_lms_engine.u_memory.u_macro/B_DIN[2]
                   -3.93   slack (VIOLATED)

The a21o that drives B_DIN[2] stood at (108.5, 1,462.9) um, right under the pin in x but on the far
side of the coefficient memory of channel 1, whose rows block Metal1 to Metal4. The pin faces the
channel between the two memories, so the route had to go out by the mouth at the shelf's east end
and back. Global placement measures a net by its bounding box and does not see the macro between.
In the scratch build s160 the same gates happened to land near the mouth. ``flow/read_flops.tcl``
now holds every gate that drives only pins of a macro facing an inner channel in front of those
pins through global placement, as it does for the read flops (41 gates). After the tree setup was
+0.320 ns, and the spare counts followed the new placement.

The ECO stage then read -0.323 ns after the route on the write-back of channel 3 (16 endpoints) and
repaired it by sizing, but its own repair session read +0.099 ns on a path that the timing after
the route read at -0.028 ns. The repair now aims 0.10 ns above the stage's margin of 0.05 ns, and
the stage ended at +0.104 ns. The sign-off of r42 was stopped when the pin order was found to
differ from release 2.0's.

r43: pin order, then slew at an SRAM address pin
------------------------------------------------

The pins are placed by the pin placer inside their regions, and on r42 it had changed their order
along each edge. ``scripts/pin_order.py`` wrote release 2.0's order from its final DEF into
``flow/pin_order.tcl``, and ``flow/pins.tcl`` gives each edge's pins as one ordered group. The
pin placer packs a group, so the pins now lie closer together than in release 2.0 (integration
notes). The ECO stage then failed on one slew at the slow corner::

    g_lms[3].u_lms_engine.u_memory.u_macro/A_ADDR[3]    0.60    0.64   -0.05 (VIOLATED)

A sg13g2_buf_1 from the setup repair drove the pin over a 60 um route, which the flow's estimates
passed and the sign-off corner's 12% more wire capacitance did not. Its repair_design left it. The
flow's repairs now keep 15% of every slew and capacitance limit free (SLEW_MARGIN, CAP_MARGIN). The
ECO stage then found nothing to repair (setup +0.319 ns slow, hold +0.080 ns fast).

The whole sign-off of r43 under both configurations passed every check but one::

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 7 ports meet logic with no buffer or pad between: adc_data[19], ...

The timing repair after the tree had taken seven adc_data input buffers away to gain setup at the
fast corner. ``flow/post_cts.tcl`` now marks every port buffer dont_touch ahead of that repair.

r44
---

With the port buffers kept, r44 passed the flow and its ECO stage changed nothing (setup +0.319 ns
slow, hold +0.085 ns fast). ``make checks`` then failed the spare reach::

    reach of spare buf4   143.0 um from load_slew10439 at (37.0, 844.8), 1 of 64332 cells beyond   <= 130 um   FAIL

A slew buffer of the host's write data sat at the west edge of the middle band, where global
placement had left no logic once the ADC pins had moved north with their order. The sign-off of r44
passed 28 checks under each configuration, but its gate-level bench failed at 160 MHz::

    fail final/test=host: fails from seed3: BENCH FAIL, after: ERROR at 313315.3 ns: STATUS bits seen
    set 0x0000007f, seen clear 0xffffffcf, through an apply with PROFILE.reload

The profile copy busy bits [20:17] last one copy, at most 19 core cycles, 119 ns at 160 MHz, and 100
STATUS reads back to back can fall around them. The bridge now holds each bit 24 core cycles
(``runs/copy_busy_160.rst``). The spare reach counts the core's edge every 50 um outside the
macros.

r45 to r47
----------

r45 (the edge points, in a scratch folder) failed the ECO stage twice: the same kind of SRAM input
slew, driven by a rebuilt sg13g2_a221oi_1 that the library has no stronger twin of, and the LMS
write-back of channel 3 at -0.05 ns after its repair. Its read flop drove 0.337 pF of wire out of
the channel with 1.08 ns of slew, which the repairs had judged with the nominal wire capacitance.
Two fixes followed. The setup repairs after the tree and after global routing now read the signal
wires at the slow corner's capacitance (``flow/slow_rc.tcl``), and the ECO stage sizes up or buffers
the driver of any SRAM input over its 0.595 ns limit. On the same placement (r46) the ECO stage
found nothing to do (+0.125 ns) and the spare check passed.

r47 is the release layout: the RTL with the held copy busy bits, built in the work tree with eight
threads (DEF 330c1af5676530fb..., GDS dfe60716de054e6d...). The ECO stage buffered one SRAM address
pin (A_ADDR[4] of channel 3, driven by a sg13g2_a22oi_1) and repaired 0.07 ns of setup::

    before  func slow  -0.070 ns, 1 slew      after  func slow  +0.159 ns, 0 slew

``make checks`` passed every rule, and the whole sign-off passed under both configurations with
``--record``:

==========================  ======================  ======================
Figure (run r47)            kenora_rx_160           kenora_rx
==========================  ======================  ======================
Verdict                     SIGNOFF PASS, 30        SIGNOFF PASS, 30
Setup slack                 +0.209 ns (func slow)   +0.238 ns (func fast)
Hold slack                  +0.068 ns (func fast)   +0.068 ns (func fast)
Power, workload run         91.1 mW                 85.0 mW
Clock power                 20.1 mW                 18.4 mW
IR drop                     0.11%                   0.11%
rtl: points on random       523 of 25,460           523 of 25,460
==========================  ======================  ======================

Path classes of r47
-------------------

After global placement, before any setup repair:

=====  =====================  ==========  =======  ========
Check  Class                  Worst (ns)  Failing  TNS (ns)
=====  =====================  ==========  =======  ========
setup  LMS read-modify-write  -4.292      388      -523.90
setup  SRAM input             -3.698      21       -37.39
setup  ports                  -2.327      64       -124.48
setup  DFE and slicer other   -1.337      44       -26.95
setup  training lookup        -1.217      3        -1.37
setup  timing recovery        -0.774      32       -9.81
setup  symbol alignment       -0.712      58       -21.69
setup  FFE other              -0.584      22       -7.81
setup  register bridge        -0.411      2        -0.65
setup  ADC FIFOs              -0.349      2        -0.44
setup  DFE loop               -0.295      6        -0.92
setup  FFE products           -0.080      1        -0.08
setup  SRAM read              +0.002      0        0.00
setup  reset distribution     +0.863      0        0.00
hold   SRAM input             -0.140      88       -5.38
hold   scan                   +0.119      0        0.00
hold   timing recovery        +0.142      0        0.00
hold   LMS read-modify-write  +0.142      0        0.00
hold   training lookup        +0.152      0        0.00
hold   FFE other              +0.161      0        0.00
hold   register bridge        +0.172      0        0.00
hold   other                  +0.172      0        0.00
hold   ADC FIFOs              +0.175      0        0.00
hold   symbol alignment       +0.187      0        0.00
hold   capture ring           +0.191      0        0.00
=====  =====================  ==========  =======  ========

After clock tree synthesis and its repair:

=====  =====================  ==========  =======  ========
Check  Class                  Worst (ns)  Failing  TNS (ns)
=====  =====================  ==========  =======  ========
setup  FFE other              +0.062      0        0.00
setup  DFE and slicer other   +0.074      0        0.00
setup  LMS read-modify-write  +0.120      0        0.00
setup  FFE products           +0.137      0        0.00
setup  symbol alignment       +0.188      0        0.00
setup  SRAM read              +0.200      0        0.00
setup  DFE loop               +0.255      0        0.00
setup  timing recovery        +0.272      0        0.00
setup  ADC FIFOs              +0.426      0        0.00
setup  training lookup        +0.455      0        0.00
setup  SRAM input             +0.559      0        0.00
setup  reset distribution     +0.620      0        0.00
setup  ports                  +0.642      0        0.00
setup  register bridge        +0.906      0        0.00
hold   SRAM input             +0.047      0        0.00
hold   scan                   +0.050      0        0.00
hold   symbol alignment       +0.098      0        0.00
hold   ADC FIFOs              +0.124      0        0.00
hold   other                  +0.138      0        0.00
hold   LMS read-modify-write  +0.153      0        0.00
hold   FFE other              +0.153      0        0.00
hold   DFE and slicer other   +0.155      0        0.00
hold   register bridge        +0.156      0        0.00
hold   training lookup        +0.166      0        0.00
hold   timing recovery        +0.174      0        0.00
hold   ports                  +0.178      0        0.00
=====  =====================  ==========  =======  ========

Not run on r47: the kit's extra DRC rules and density rules, and the metal fill.

r48: release run
----------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release RUN_NAME=r48`` in a fresh clone of commit 31808e2
with an empty build folder rebuilt the layout of r47 bit for bit (DEF 330c1af5676530fb..., GDS
dfe60716de054e6d...), signed it off under both configurations with the lock and the record, wrote
the views of both grades and ran the checks and unit tests::

    SIGNOFF PASS kenora_rx_160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS kenora_rx: 31 passed; not applicable: frozen, levels, faults
    MODEL PASS (both grades, largest difference 3.8 ps), manifest: 25 entries, complete
    6 passed, 0 failed (unit)
    3690.23 s, exit 0

``.ci/run`` in a fresh clone of the same commit with an empty HOME passed 8 of 8 steps in 558 s.

The project's own proof of the final netlist against the RTL (``make equiv STAGE=6_final THREADS=3
EQUIV_WALL_SECONDS=3000``, run equiv30, on the layout of r47) ended without an answer: exit 2, the
wall budget of 3,000 s spent, 1,702 compare points not decided, with the 47 outputs and 1,758 macro
input pins in the comparison and 498 antenna diode pins let off. Its log excerpt is not kept in the
repository. The sign-off's own equiv check (synthesized netlist against the RTL) and rtl check (the
layout's netlist, 523 of 25,460 points on random cycles) passed in r47 and r48.
