Integration notes
=================

Kenora-RX is handed to the SoC as a hard block. It is a rectangle of 1,372.80 by 2,033.64 um
(core 1,321.92 by 1,980.72 um) with its long edges east and west, the ADC array on its west side
and the deframer and the host on its east side. Release 4.1 is one layout with two speed grades:
core_clk at 160 MHz (6.25 ns) for the derivative SoC and at 140 MHz (7.142 ns) for the present one.
Everything else, the ADC clock (125 MHz), the register port (25 MHz) and the throughput of 125 MBd
per channel, is the same in both. The figures on this page come from the final layout of release 4.1
(run r53, judged under both grades) and from ``make checks`` on it, unless a line names another run.
Against release 4.0 (run r49) the die is 4.80 um wider and 7.56 um taller (2,791,781 against
2,771,677 um2), the pins keep their edges, their order along each edge and their pitch, and the power
grid keeps its pitch.

Pins and keep-outs
------------------

The signal pins are 0.72 by 0.20 um shapes at the die edge, on Metal3 on the east and west edges and
on Metal4 on the south edge. The LEF view gives each pin's exact position. Positions below are pin
centres in um from the south-west corner of the block, as the DEF of run r53 gives them, beside those
of release 4.0 (run r49). The pins of each edge keep release 2.0's order (``flow/pin_order.tcl``).
From release 4.0 they stand at a fixed pitch, centred in the middle third of their edge: one cell row
(3.78 um, nine Metal3 tracks) on the east and west edges and eight Metal4 tracks (3.84 um) on the
south edge, so eight free tracks lie between two pins for the SoC's wires. Release 3.0 packed each
edge's pins about 0.84 um apart.

=======================================================  =====  =======  =====================  =====================
Pins                                                     Edge   Layer    Release 4.1            Release 4.0
=======================================================  =====  =======  =====================  =====================
adc_clk, adc_rst_n, adc_data[63:0]                       west   Metal3   y = 894.18 to          y = 890.40 to
                                                                         1,139.88, pitch 3.78   1,136.10, pitch 3.78
core_clk, core_rst_n, cfg_clk, cfg_rst_n, cfg_req,       east   Metal3   y = 835.38 to          y = 831.60 to
cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_err,                        1,198.26, pitch 3.78   1,194.48, pitch 3.78
cfg_rdata, dec_data, dec_valid, dec_lock                                 (x = 1,372.44)
scan_clk, test_mode, scan_en, scan_in[7:0],              south  Metal4   x = 800.16 to 869.28,  x = 798.72 to 867.84,
scan_out[7:0]                                                            pitch 3.84             pitch 3.84
=======================================================  =====  =======  =====================  =====================

The first and last pins of each edge are adc_clk and adc_data[16] (west), core_rst_n and core_clk
(east), and test_mode and scan_out[6] (south), as in releases 2.0 to 4.0. The n-th pin of an edge
stands at the first position plus n - 1 pitches, in the order of ``flow/pin_order.tcl``. core_clk now
stands at y = 1,198.26 and adc_clk at y = 894.18 um.

The block's own wiring uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid.
The LEF blocks each of Metal1 to TopMetal1 over the whole outline, so the SoC routes over the
block on TopMetal2 only. No SoC cell may overlap the outline. The north edge has no pins.

What the SoC must provide
-------------------------

The block was signed off under the assumptions below, so each of them is a requirement on the SoC.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Requirement
     - Basis
   * - Supply straps
     - Horizontal TopMetal2 straps over the block, one VDD and one VSS strap every 150 um or closer
       over the whole height, joined to each TopMetal1 strap of the block that they cross.
     - The sign-off IR analysis of run r53 fed the grid at exactly those crossings (239 points on
       VDD, 234 on VSS).
   * - IR drop
     - The SoC grid above the block may drop at most 2.85% of the supply, since the two drops add,
       the limit is 3% per rail and the block keeps 0.15% for its own drop.
     - The block's own static drop is at most 0.1065% (1.28 mV) at 160 MHz and 0.0945% (1.13 mV)
       at 140 MHz, run r53.
   * - Metal fill, density
     - The SoC fills the block's area and runs the kit's density rules over it.
     - The block has no fill, and the density rules were not run on it.
   * - Clock quality
     - Jitter and SoC-level skew at the block's clock pins fit in 0.21 ns (setup) and 0.05 ns
       (hold) on core_clk, and in 0.05 ns on adc_clk and cfg_clk.
     - The clock uncertainties of the constraints.
   * - Clock balance
     - The SoC's registers that talk to the block are balanced against the block's mean register
       arrival (see the table of latencies below).
     - Every port budget counts from that mean arrival.
   * - Port drive and load
     - Each input is driven at least as strongly as by an sg13g2_buf_4, and each output sees at
       most 0.020 pF.
     - The drivers and loads of the constraints. Anything else needs the SoC's own timing with
       the views.
   * - ADC interface
     - The ADC array delivers each word valid from 0.6 ns to 3.4 ns after the rising edge of
       adc_clk, both measured at the block's pins.
     - The specification's ADC window (see below for the margins left).
   * - Decision output
     - The deframer captures dec_data, dec_valid and dec_lock within an output delay of 3.2 ns for
       setup and 0 ns for hold, counted from core_clk at the block's mean register arrival.
     - The specification's output budget.
   * - Register port
     - The host drives the block's register inputs within 16 ns of a cfg_clk edge, and needs the
       block's outputs no earlier than 16 ns before the next edge (40 ns cycle).
     - The specification's register port budget.
   * - Resets
     - Each reset pin is held low for at least 640 ns (16 cfg_clk cycles). Each domain's clock runs
       while its reset pin is low, for at least the 640 ns, because the block samples the pin on
       that clock. The pins may be asserted and released in any order, alone or together. At
       power-up the core reset is applied, alone or with the others, before the host's first access,
       because the core's state and the register side's copies of it are unknown until then.
     - Section "Resets" of the interface document, which gives the minimum lengths.
   * - Modes
     - test_mode and scan_en are 0 in functional use. In shift mode both are 1 and scan_clk runs at
       25 MHz at most.
     - The two modes of the constraints.

Every gap of four sites or more in the cell rows holds a decap cell (sg13g2_decap_8 or
sg13g2_decap_4), 65,226 cells (55,791 and 9,435) with 2.15 nF between VDD and VSS at the typical
corner, 2.05 nF at the slow corner and 2.23 nF at the fast corner. The cells were counted in the
final DEF of run r53 and taken at 35.5 and 17.9 fF each (33.8 and 17.1 fF slow, 36.9 and 18.6 fF
fast), as ``make decap-capacitance`` gives them. The SoC can count this as the block's own
decoupling.

Clocks and constraints
----------------------

The constraints are ``constraints/kenora_rx_func.sdc`` (mode func) and
``constraints/kenora_rx_shift.sdc`` (mode shift). The functional constraints take the core period
from the variable ``CORE_PERIOD`` (Tcl or environment), 6.25 ns when it is not set, so the SoC of the
140 MHz grade sets it to 7.142 before it reads them. Nothing else differs between the grades. Every
crossing and the raw reset inputs are bounded at 6.0 ns in both grades. The constraints set each
port budget against the mean clock arrival at the block's registers, through the sign-off command's
helper (``at_mean_arrival``). The copies per grade, mode and corner in the hand-off folders are
written by the timer from the final layout with the trees built, so each budget there stands against
a named register clock pin and the copies need no helper.

=========  ===========  ==============================================================
Grade      core_clk     Sign-off configuration
=========  ===========  ==============================================================
160 MHz    6.25 ns      ``signoff/kenora_rx_160.toml`` (at most 102.8 mW, workload run)
140 MHz    7.142 ns     ``signoff/kenora_rx.toml`` (at most 90 mW, workload run)
=========  ===========  ==============================================================

The clock report (``make check-clocks``, which also writes the skew schedule) gives these mean
register arrivals on the final layout of run r53, measured from the clock pin without derates and
with an ideal edge at the pin. The trees do not depend on the grade.

==========  =========  ==========  ==========  =========================================
Clock       Period     Slow        Fast        Note
==========  =========  ==========  ==========  =========================================
core_clk    6.25 or    1.889 ns    0.812 ns    latest register 1.950 ns slow, 0.845 fast
            7.142 ns
adc_clk     8.0 ns     3.254 ns    1.391 ns    deliberately late, see the skew schedule
cfg_clk     40 ns      1.094 ns    0.465 ns
==========  =========  ==========  ==========  =========================================

The sign-off command's own mean arrivals for run r53 are higher: core_clk 2.055 ns slow and
0.862 ns fast, adc_clk 3.386 and 1.411 ns, cfg_clk 1.155 and 0.474 ns. The sign-off times the
sg13g2_buf_4 that the constraints put in front of every input, clock pins included, and extracts
each corner itself (12% more wire capacitance at the slow corner, 12% less at the fast one, against
the nominal SPEF of the report). The core_clk difference on run r53, 0.166 ns slow and 0.050 ns
fast, was not traced term by term. On the layout of release 4.0 (run r49)
``make clock-arrival-terms`` traced its difference of 0.212 ns slow and 0.046 ns fast: the buffer
adds 0.088 ns slow and 0.032 ns fast and the extraction 0.124 and 0.014 ns, which matches the
sign-off's mean within 1 ps, so that mean carries no derate (the 5% derate would take it to 2.263
and 0.915 ns). On the layout of run r22 the same trace gave 0.145 and 0.052 ns for the buffer and 0.128 and 0.040 ns for
the extraction. It was not run on the layouts of releases 1.1, 2.0 and 3.0. Their core_clk
difference was larger on releases 2.0 and 3.0 (0.317 ns slow and 0.105 ns fast on release 3.0,
0.262 and 0.092 ns on release 2.0, against 0.127 and 0.054 ns on release 1.1), where the
constraints' sg13g2_buf_4 drove the whole wire from the pin to the clock multiplexers in the middle
of the die (a clock transition of 0.12 ns at the pin, slow), and it was not traced term by term.
The SoC balances against the figures of the table plus the delay of its own clock driver, at its
own extraction corner. scan_clk runs in shift mode only, with port budgets of 16 ns in its 40 ns
cycle.

The skew schedule (generated by ``make check-clocks`` on the final layout of run r53) lists the
scheduled offsets, and every one of them meets its target at both corners. Its main lines:

============================  ===================================  ==================  ==================
Sinks                         Target                               Slow (ns)           Fast (ns)
============================  ===================================  ==================  ==================
Seven SRAM clock pins         0.4 to 0.7 ns (slow) and 0.18 to     -0.551 to -0.459    -0.242 to -0.184
                              0.315 ns (fast) before the core_clk
                              mean
Eight DFE decision registers  at the core_clk mean                 -0.021 to +0.005    -0.023 to +0.002
ADC capture flops (64)        insertion 3.4 ns slow (2.4 to 3.7),  3.244 to 3.277      1.385 to 1.401
                              1.5 ns fast (1.25 to 2.5)
============================  ===================================  ==================  ==================

The SRAM and DFE figures are offsets from the core_clk mean arrival, and the ADC figures are the
capture flops' insertion delay from the adc_clk pin.

Most register banks take their clock through a clock gate. In release 1.1, 129 clock gates drove
6,625 of its 7,860 flops. The layout of run r53 holds 129 working clock gates beside the 48 spare
ones, and its scan chains hold 7,331 flops (the 69 spare flops included). How many of these flops
sit behind a gate was not measured again after release 1.1. The gates are sg13g2_slgcp_1 cells with
SCE on scan_en, so every gate is open in shift mode, and each gate is also held open while its
domain is in reset.

Every crossing between clocks inside the block is bounded at 6.0 ns with hold ignored, and each
exception in the constraints has its reason beside it.

ADC window
----------

The 64 ADC capture flops sample a word that is valid from 0.6 ns to 3.4 ns after an adc_clk edge at
the pins. Through the late adc_clk tree, the block needs each bit stable from 2.12 to 2.80 ns after
the edge at the slow corner and from 0.90 to 1.19 ns after it at the fast corner (worst bits, with
5% OCV, from the Liberty views of release run r48 as the model check reads them, at either grade).
So the SoC's wiring between the ADC array and the pins may delay the data against adc_clk by at most
0.30 ns (fast corner) and advance it by at most 0.60 ns (slow corner), less the 0.05 ns of clock
uncertainty on each side. These windows and margins are release 3.0's and were not measured on
releases 4.0 and 4.1 (runs r49 and r53).

Power
-----

The block has one supply pair, VDD and VSS, on vertical TopMetal1 straps 2.2 um wide at a pitch of
75.6 um and on a TopMetal1 ring. The SRAMs' VDD!, VDDARRAY! and VSS! are tied to VDD and VSS inside
the block. The IR analysis of run r53 fed the grid where the assumed TopMetal2 straps cross the
TopMetal1 straps (VDD at y = 47.46 um plus multiples of 150 um, VSS at y = 84.96 um plus multiples of
150 um, as ``signoff/kenora_rx.sources.toml`` lists them). A TopMetal2 pitch sparser than 150 um has
not been analysed.

The power of run r53 is 85.3 mW at 160 MHz and 78.7 mW at 140 MHz, at the typical corner (1.20 V,
25 C) in mode func. The activity came from the bench's sustained workload (``test=workload``, with
core_clk at the grade's period, adc_clk at 8 ns and cfg_clk at 40 ns), which the sign-off command
simulated on the final netlist without cell delays, so glitch power is left out. At 160 MHz 61.2 mW
is internal, 24.0 mW switching and 0.062 mW leakage, the clock network takes 14.9 mW and the SRAMs
16.3 mW; at 140 MHz 56.3, 22.3 and 0.062 mW, with 13.5 mW in the clock network and 14.4 mW in the
SRAMs. Release 4.0 (run r49) took 84.9 mW at 160 MHz and 79.2 mW at 140 MHz, of which the clock
network took 14.8 and 13.5 mW, and release 3.0 (run r47) 91.1 and 85.0 mW, with 20.1 and 18.4 mW in
the clock network. Release 2.1 took 82.4 mW at 140 MHz, and the release notes say what
moved from 2.1 to 3.0 ("Release 3.0", "What moved and why").

Scan
----

In mode shift (test_mode = 1, scan_en = 1) eight chains shift on scan_clk from scan_in[n] to
scan_out[n]. Each chain holds one clock domain, so no lockup latch is needed. The scan shift
simulation of the final netlist of run r53 (``make check-scan``) measured these lengths and shifted
every chain without a wrong bit. The chains hold the 69 spare flops as well.

=======  ========  ======
Chain    Domain    Flops
=======  ========  ======
0        core_clk  1061
1        core_clk  1046
2        core_clk  1053
3        core_clk  1050
4        core_clk  1053
5        core_clk  1063
6        adc_clk   655
7        cfg_clk   350
=======  ========  ======

The longest chain needs 1,063 shift cycles, 42.5 us at 25 MHz.

Hand-off
--------

``make views`` writes one hand-off folder for each speed grade, ``build/views/kenora_rx_160`` and
``build/views/kenora_rx_140`` (``VIEWS_ROOT`` names another place), from the final layout. The
timing models and the resolved constraints of a folder hold its grade's core period, and the rest
is the same in both. With RESULTS on the command line it takes that layout as it stands, without
running the flow, and RUN_NAME and LAYOUT_COMMIT name its run and commit in the manifest. Each folder
holds:

=====================  ===========================================================================
View                   Content
=====================  ===========================================================================
Routed database        the final layout's database and the same layout as DEF
GDS                    the merged final layout
LEF                    the abstract, checked against the layout for pin layers and obstructions
Liberty                one timing model per corner (slow, typical, fast), mode func, for the folder's
                       grade (library kenora_rx_160_slow and so on)
Netlist                the final Verilog netlist
SPEF                   parasitics of the final layout per corner
SDC                    the constraints of both modes as written, and for each mode and corner the
                       copy that the timer holds on the final layout at the folder's core period
Skew schedule          the generated schedule of the final layout
Hold buffers           the fast-corner hold buffer report of the final layout
Model check            the Liberty and LEF in a small top against flat timing, port by port
Manifest               every file with its content, commit, run and hash
=====================  ===========================================================================

The hold buffer report of run r53 counts 341 hold cells of 3,179 um2, 0.31% of the standard-cell
area, against the budget of 8%. The model check of release 3.0's views of both grades is given with
its release run r48 in the release notes ("Release 3.0", "How it is built"). It was not run on the
layouts of releases 4.0 and 4.1 (runs r49 and r53).

Note that the routed database is in the layout tool's own format, which OpenROAD 26Q2 refuses (a
newer schema), so other tools take the DEF with the kit's LEFs. The netlist leaves out the fill cells
and the antenna diodes that the DEF and the GDS hold, 449 on run r53 (beside the SRAM inputs that
logic drives, and from the router's antenna repair). A timer that reads it with the SPEF therefore
warns about the diodes' pins in the SPEF and leaves out their pin capacitance. The three SPEF views
are equal, because the kit ships nominal extraction rules only.

Spare cells and fixes after masks
---------------------------------

From release 2.0 the block carries groups of spare cells, 135 in release 4.1 as in release 4.0,
so that a functional fix after the base masks needs new metal and via masks only. Every group holds
two inverters, a NAND2, a NOR2, an AOI21, an OAI21, an XOR2, a MUX2 and two buffers (sg13g2_buf_1
and sg13g2_buf_4), with their inputs on tie-low cells and their outputs open. 69 groups also hold a
scan flop with reset (sg13g2_sdfrbpq_1) and 48 a clock gate (sg13g2_slgcp_1). These are already on
their domain's clock tree, and the flops on its scan chain, with the data input tied low and the
reset held inactive. No logic cell is further than 130 um along x and y from a spare gate of each
kind, or 260 um from a spare flop or clock gate (119.9 and 226.0 um in run r53, against 117.2 and
234.5 um in release 4.0, run r49). The specification ("Spare cells") gives the kinds, the placement
and the reasons, and ``eco/README.rst`` the scripts that make such a fix.

A fix after masks can therefore:

- add or change combinational logic of up to about a hundred gates of the kinds above, spread over
  the groups near the logic it changes, by cutting the spares' inputs from their tie net and
  joining them, and their outputs, to the nets of the fix,
- add a register on core_clk, adc_clk or cfg_clk (59, 6 and 4 spare flops, with 41, 4 and 3 clock
  gates), which then takes its reset from the domain's synchronized reset by metal,
- gate a new bank with a spare clock gate, or re-drive a net that has become slow through a spare
  buffer or a pair of inverters.

A fix that uses a spare clock gate must cut its test enable from its tie net and join it to the
nearest net of the scan_en tree (specification, "Spare cells").

It cannot add an SRAM, a port, or logic of another kind or drive strength, and it cannot change a
clock tree beyond joining a spare's clock pin to a leaf nearby. A fix is described in a change
file, applied to a copy of the released routed database without adding, removing, resizing or
moving any cell, routed on metal and vias alone, and checked by the sign-off command (DRC, LVS,
timing) and by the project's equivalence proof, a comparison of the two DEFs that lists every net
the router changed, and a GDS XOR of every layer below Metal1, which must show no difference.

A trial on a scratch copy of the release 2.0 layout re-drove one net of each clock domain through
the two inverters of a spare group 4.5 to 14.5 um away (``eco/trial_2_0``). It added, removed,
resized and moved no cell, changed Metal2, Metal3, Via1 and Via2 and none of the 10 base layers in
the GDS, and routed 13 nets again (the 12 it touched and one that the router moved aside). The
sign-off's DRC, LVS and frozen checks passed, the netlist was proved equal to the released one
(its proof against the RTL ended undecided after 90 minutes), and setup slack went from +0.274 to +0.270 ns with hold unchanged. The run record of release 2.0
and ``eco/README.rst`` give the details.

Release 2.1 is such a fix (specification, "Release 2.1 on the spares"). It takes 18 spares of
groups 001, 009, 010, 013, 014 and 092 near the training unit (four flops, three NAND2, four OAI21,
four AOI21, one MUX2 and two inverters), adds, removes, resizes and moves no cell, and routes 45
nets again. Against release 2.0 it changes these masks, and no other:

==============  =============================  ================================
Layer           GDS layer                      XOR polygons (area um2)
==============  =============================  ================================
Via1            19/0                           40 (1.157)
Metal2          10/0                           1,028 (79.885)
Via2            29/0                           168 (6.065)
Metal3          30/0                           449 (279.038)
Via3            49/0                           51 (1.841)
Metal4          50/0                           193 (255.950)
Via4            66/0                           31 (1.119)
Metal5          67/0                           54 (223.196)
==============  =============================  ================================

The XOR (``make metal-eco-release``) finds none of the 10 base layers changed (Activ, GatPoly,
Cont, pSD, NWell, DigiBnd, SRAM, TEXT, Recog.diode and prBoundary), and Metal1, TopVia1 and
TopMetal1 unchanged too. The pins, the
outline, the power grid and the clock trees are those of release 2.0, so the LEF, the pin
positions and the integration assumptions above hold for release 2.1 without change.

The spares left for a later fix are 1,869 of the 1,887 cells:

=============  ============  ==============================================================
Kind           Left          Reach of the unused ones (worst distance, cells beyond bound)
=============  ============  ==============================================================
Inverter       260 of 262    185.5 um, 591 cells beyond 130 um
NAND2          128 of 131    222.0 um, 1,284 cells
NOR2           131           115.1 um, none
AOI21          127 of 131    222.8 um, 1,750 cells
OAI21          127 of 131    222.6 um, 1,743 cells
XOR2           131           118.0 um, none
MUX2           130 of 131    187.1 um, 584 cells
buf_1, buf_4   131 each      117.2 and 119.2 um, none
Scan flop      64 of 68      333.8 um, 983 cells beyond 260 um (54 left on core_clk)
Clock gate     48            241.9 um, none
=============  ============  ==============================================================

The reach grows only around the training unit, whose nearest groups the fix used. A later fix
there must take its gates from the next groups out, or from the unused kinds of the same groups.

A fix that is made before the base masks are made is an ECO like that of release 1.2: new cells go
on free sites beside their logic, and every layer can change.

How far the timing models can be trusted
----------------------------------------

The views target reads the LEF and each corner's Liberty into a top that holds one instance of the
block, and times every functional port there from its own clock. It then times the same ports flat
on the block's netlist with the SPEF of that corner, once without derates and once with the
constraints' 5% derates. Both runs use OpenROAD with the clocks, case analysis and loads of the
resolved constraints. Every figure is taken twice, once with no transition at the clock pins and
once with the transition that the constraints' driving cell (sg13g2_buf_4) gives each clock pin
(0.029 to 0.124 ns at the slow corner). On the views of release 2.0 (run r38) the model check
compared 942 figures each time (110 inputs and 47 outputs at three corners) and found, at zero
transition:

================================  ======  ======================  ======================
Figure                            Corner  Liberty less flat,      Liberty less flat,
                                          without OCV (ns)        with 5% OCV (ns)
================================  ======  ======================  ======================
Clock to output, late             slow    0.000 to +0.004         -0.137 to -0.092
                                  fast    0.000 to +0.002         -0.060 to -0.039
Clock to output, early            slow    -0.001 to +0.001        +0.091 to +0.136
                                  fast    0.000 to +0.001         +0.039 to +0.059
Input setup and hold, adc_data    slow    +0.182 to +0.192        -0.001 to +0.001
                                  fast    +0.077 to +0.081        0.000
Input setup and hold, cfg inputs  slow    +0.065 to +0.170        -0.001 to +0.002
                                  fast    +0.029 to +0.073        -0.001 to +0.002
================================  ======  ======================  ======================

The typical corner lies between the two. At the constraints' clock transition every figure is
also within the bound (largest difference 3.6 ps). The model check in the hand-off folder holds every port's
figures.

So the input arcs already hold the block's 5% OCV, and the output arcs hold none. A model figure
above the flat one is pessimistic for setup and hold at the inputs. At the outputs the late
clock-to-output arcs are 0.09 to 0.14 ns short at the slow corner and the early ones 0.09 to 0.14 ns
long, against the block's own sign-off conditions. The SoC should therefore derate the instance's
cell delays (``set_timing_derate -cell_delay``) by its own OCV, but not its timing checks, which
would scale setup and hold values that already include the derates. The check fails when a model
figure moves more than 10 ps from the flat figure that it stands for, so a change of the writer
shows at the next ``make views``.

The views of release 1.1's run r29 failed the check at the slow corner on the cfg ports, in 80 of
the 942 figures, by up to 12 ps. The cause was the select net of the clock multiplexers, which
test_mode holds at 0 in mode func. The timer that writes the models gives a held net no slew,
while OpenROAD kept the slew of that net (0.83 ns at the slow corner) and carried it into the late
clock (specification, "Clock trees and skew schedule"). The models are written with test_mode free
and the scan clock input of each multiplexer disabled, so they carry the same late clock as flat
timing and sign-off. In release 2.0 a buffer beside each multiplexer drives its select (0.063 ns of
slew), so that part of the late clock is gone, and models written with the select held also pass
(within 7.9 ps, on adc_data). The SoC needs no extra margin on any port.

What the models leave out:

- Crosstalk. No figure here includes crosstalk delay, neither the models nor the flat timing that
  they were compared with.
- Corner RC. Every SPEF view is the nominal extraction, while the sign-off extracts the slow corner
  with about 12% more wire capacitance and the fast corner with 12% less (629 pF and 494 pF against
  562 pF, run r38). The views' wire delays are therefore a little short at the slow corner and a
  little long at the fast corner, which makes the late clock-to-output at the slow corner and the
  early one at the fast corner slightly optimistic.
- The spread of the clock tree. Each clock pin carries one latest and one earliest clock tree path,
  such as 1.853 ns (the latest register) and about 1.12 ns (the earliest SRAM clock) on core_clk at
  the slow corner in release 2.0. The earliest
  is the scheduled SRAM clock and the latest is the latest register, so neither is the mean arrival
  that the port budgets count from. Balance against the mean arrivals in the table above.
- Mode shift. The models are written for mode func and hold no arc on scan_clk. The SoC times shift
  mode flat, with the netlist, the SPEF and the resolved shift constraints.
- Exceptions between clocks. The model writer leaves out exceptions given with -through or -to,
  which here are only the bounds of the crossings inside the block and touch no port.

The models hold setup arcs from the three reset pins to their clocks, which time the first stage of
each reset synchronizer. The pins are asynchronous, so the SoC can leave these arcs unchecked.

Not checked at this level: routing of a real SoC top over the abstract, a TopMetal2 grid of the SoC
in the IR analysis, and the kit's density rules.
