Integration notes
=================

Kenora-RX is handed to the SoC as a hard block. It is a rectangle of 1,386.24 by 2,056.32 um
(core 1,335.36 by 2,003.40 um) with its long edges east and west, the ADC array on its west side
and the deframer and the host on its east side. The figures on this page come from the final layout
of sign-off run r29 (layout of commit 207a562, SIGNOFF PASS), from ``make checks`` and ``make views``
on that layout, unless a line names another run.

Release 1.2 is that layout with the ECO of ``eco/release_1_2``, which changes 326 added, 278
removed, 13 resized and 639 reconnected cells and leaves the outline, pins, placement and clock
trees as they were (frozen check of run r32). On its layout the power (78.84 mW), the static drop,
the clock figures and the hold buffers equal those of r29 to the digits given on this page (run
r32 and ``make checks`` on its layout). Its hand-off folder is written by ``make eco-signoff
ECO=release_1_2`` into ``build/eco/release_1_2/tree/build/views``.

Pins and keep-outs
------------------

The signal pins are 0.72 by 0.20 um shapes at the die edge, on Metal3 on the east and west edges and
on Metal4 on the south edge. The LEF view gives each pin's exact position. Positions below are pin
centres in um from the south-west corner of the block, as the LEF of run r29 gives them.

=======================================================  =====  =======  ==========================
Pins                                                     Edge   Layer    Position
=======================================================  =====  =======  ==========================
adc_clk, adc_rst_n, adc_data[63:0]                       west   Metal3   y = 1,163.82 to 1,369.62
core_clk, core_rst_n, cfg_clk, cfg_rst_n, cfg_req,       east   Metal3   y = 686.70 to 1,161.30
cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_err,
cfg_rdata, dec_data, dec_valid, dec_lock
scan_clk, test_mode, scan_en, scan_in[7:0],              south  Metal4   x = 755.04 to 923.04
scan_out[7:0]
=======================================================  =====  =======  ==========================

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
     - The sign-off IR analysis of run r29 fed the grid at exactly those crossings (239 points on
       VDD, 253 on VSS).
   * - IR drop
     - The SoC grid above the block may drop at most 2.9% of the supply, since the two drops add
       and the limit is 3% per rail.
     - The block's own static drop is 0.10% (1.17 mV on VDD, 1.03 mV on VSS, run r29).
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
     - Each reset pin is held low for at least 640 ns (16 cfg_clk cycles). The pins may be asserted
       and released in any order, alone or together.
     - Section "Resets" of the interface document, which gives the minimum lengths.
   * - Modes
     - test_mode and scan_en are 0 in functional use. In shift mode both are 1 and scan_clk runs at
       25 MHz at most.
     - The two modes of the constraints.

Every gap of four sites or more in the cell rows holds a decap cell (sg13g2_decap_8 or
sg13g2_decap_4), 67,181 cells with 2.21 nF between VDD and VSS at the typical corner, 2.11 nF at
the slow corner and 2.30 nF at the fast corner (cells counted in the DEF of run r29, capacitance per
cell from ``make decap-capacitance``). The SoC can count this as the block's own decoupling.

Clocks and constraints
----------------------

The constraints are ``constraints/kenora_rx_func.sdc`` (mode func) and
``constraints/kenora_rx_shift.sdc`` (mode shift). They set each port budget against the mean clock
arrival at the block's registers, through the sign-off command's helper (``at_mean_arrival``). The
copies per mode and corner in the hand-off folder are written by the timer from the final layout
with the trees built, so each budget there stands against a named register clock pin and the copies
need no helper.

The clock report (``make check-clocks``, which also writes the skew schedule) gives these mean
register arrivals on the final layout of run r29, measured from the clock pin without derates and
with an ideal edge at the pin:

==========  =========  ==========  ==========  =========================================
Clock       Period     Slow        Fast        Note
==========  =========  ==========  ==========  =========================================
core_clk    7.142 ns   1.480 ns    0.646 ns    latest register 1.619 ns slow, 0.704 fast
adc_clk     8.0 ns     3.177 ns    1.355 ns    deliberately late, see the skew schedule
cfg_clk     40 ns      1.086 ns    0.466 ns
==========  =========  ==========  ==========  =========================================

The sign-off command's own mean arrivals for run r29 are higher: core_clk 1.607 ns slow and
0.700 ns fast, adc_clk 3.286 and 1.363 ns, cfg_clk 1.139 and 0.486 ns. The sign-off times the
sg13g2_buf_4 that the constraints put in front of every input, clock pins included, and extracts
each corner itself (12% more wire capacitance at the slow corner, 12% less at the fast one, against
the nominal SPEF of the report). On the layout of run r22 ``make clock-arrival-terms`` traced the
core_clk difference term by term: the buffer added 0.145 ns slow and 0.052 ns fast and the
extraction 0.128 and 0.040 ns, which matched the sign-off's mean within 1 ps, so that mean carries
no derate. It was not run on the layout of run r29, where the core_clk difference is only 0.127 ns
slow and 0.054 ns fast, so the terms of run r22 do not carry over and this difference has not been
traced. The SoC balances against the figures of the table plus the delay of its own clock driver,
at its own extraction corner. scan_clk runs in shift mode only, with port budgets of 16 ns in its
40 ns cycle.

The skew schedule that the views carry (generated by ``make check-clocks`` on the final layout of
run r29) lists the scheduled offsets, and every one of them meets its target at both corners. Its
main lines:

============================  ==============================  ==================  ==================
Sinks                         Target                          Slow (ns)           Fast (ns)
============================  ==============================  ==================  ==================
Seven SRAM clock pins         0.4 to 0.7 ns (slow) and 0.18   -0.614 to -0.514    -0.258 to -0.221
                              to 0.315 ns (fast) before the
                              core_clk mean
Eight DFE decision registers  at the core_clk mean            -0.045 to +0.018    -0.035 to +0.001
ADC capture flops (64)        insertion 3.4 ns slow, 1.5 ns   3.152 to 3.184      1.343 to 1.355
                              fast
============================  ==============================  ==================  ==================

The SRAM and DFE figures are offsets from the core_clk mean arrival, and the ADC figures are the
capture flops' insertion delay from the adc_clk pin.

Most register banks take their clock through one of 129 clock gates, which drive 6,625 of the
7,860 flops. The gates are sg13g2_slgcp_1 cells with SCE on scan_en, so every gate is open in shift
mode, and each gate is also held open while its domain is in reset.

Every crossing between clocks inside the block is bounded at 7.0 ns with hold ignored, and each
exception in the constraints has its reason beside it.

ADC window
----------

The 64 ADC capture flops sample a word that is valid from 0.6 ns to 3.4 ns after an adc_clk edge at
the pins. Through the late adc_clk tree, the block needs each bit stable from 2.21 to 2.90 ns after
the edge at the slow corner and from 0.96 to 1.24 ns after it at the fast corner (worst bits, with
5% OCV, from the Liberty views of run r29 as the model check reads them). So the SoC's wiring
between the ADC array and the pins may delay the data against adc_clk by at most 0.36 ns (fast
corner) and advance it by at most 0.50 ns (slow corner), less the 0.05 ns of clock uncertainty on
each side.

Power
-----

The block has one supply pair, VDD and VSS, on vertical TopMetal1 straps 2.2 um wide at a pitch of
75.6 um and on a TopMetal1 ring. The SRAMs' VDD!, VDDARRAY! and VSS! are tied to VDD and VSS inside
the block. The IR analysis of run r29 fed the grid where the assumed TopMetal2 straps cross the
TopMetal1 straps (VDD at y = 47.46 um plus multiples of 150 um, VSS at y = 84.96 um plus multiples of
150 um, as ``signoff/kenora_rx.sources.toml`` lists them). A TopMetal2 pitch sparser than 150 um has
not been analysed.

The power of run r29 is 78.8 mW at the typical corner (1.20 V, 25 C) in mode func. The activity
came from the bench's sustained workload (``test=workload``, 183 us with core_clk at 7.142 ns,
adc_clk at 8 ns and cfg_clk at 40 ns), which the sign-off command simulated on the final netlist
without cell delays and annotated on all 232,107 pins, so glitch power is left out. Of the total,
56.4 mW is internal, 22.4 mW switching and 0.064 mW leakage, and the clock trees take 13.6 mW and
the SRAMs 14.7 mW.

Scan
----

In mode shift (test_mode = 1, scan_en = 1) eight chains shift on scan_clk from scan_in[n] to
scan_out[n]. Each chain holds one clock domain, so no lockup latch is needed. The scan shift
simulation of the final netlist of run r29 (``make check-scan``) measured these lengths and shifted
every chain without a wrong bit:

=======  ========  ======
Chain    Domain    Flops
=======  ========  ======
0        core_clk  1142
1        core_clk  1141
2        core_clk  1140
3        core_clk  1144
4        core_clk  1146
5        core_clk  1153
6        adc_clk   649
7        cfg_clk   345
=======  ========  ======

The longest chain needs 1,153 shift cycles, 46.1 us at 25 MHz.

Hand-off
--------

``make views`` writes the hand-off folder (``build/views`` unless VIEWS names another) from the
final layout. With RESULTS on the command line it takes that layout as it stands, without running
the flow, and RUN_NAME and LAYOUT_COMMIT name its run and commit in the manifest. The folder holds:

=====================  ===========================================================================
View                   Content
=====================  ===========================================================================
Routed database        the final layout's database and the same layout as DEF
GDS                    the merged final layout
LEF                    the abstract, checked against the layout for pin layers and obstructions
Liberty                one timing model per corner (slow, typical, fast), mode func
Netlist                the final Verilog netlist
SPEF                   parasitics of the final layout per corner
SDC                    the constraints of both modes as written, and for each mode and corner the
                       copy that the timer holds on the final layout
Skew schedule          the generated schedule of the final layout
Hold buffers           the fast-corner hold buffer report of the final layout
Model check            the Liberty and LEF in a small top against flat timing, port by port
Manifest               every file with its content, commit, run and hash
=====================  ===========================================================================

The views of run r29 failed their model check on the cfg ports, and ``make views`` stopped at it,
so that folder holds no manifest. The cause lay in how the timing models were written (see the last
section). With the current scripts the views of the same layout pass the check.

The hold buffer report of run r29 counts 216 hold cells of 1,747 um2, 0.17% of the standard-cell
area, against the budget of 8%.

Note that the routed database is in the layout tool's own format, which OpenROAD 26Q2 refuses (a
newer schema), so other tools take the DEF with the kit's LEFs. The netlist leaves out the fill cells
and the 449 antenna diodes that the DEF and the GDS hold (448 beside the SRAM inputs that logic
drives, one from the router's antenna repair). A timer that reads it with the SPEF
therefore warns about the diodes' pins in the SPEF and leaves out their pin capacitance. The three
SPEF views are equal, because the kit ships nominal extraction rules only.

Spare cells and fixes after masks
---------------------------------

The block carries no spare cells. Its free sites hold fill and decap cells only, and no gate or
flop is placed and tied off for later use. A fix before the base masks are made is an ECO like that
of release 1.2: new cells go on free sites beside their logic, and every layer can change. Once the
base layers are fixed, a functional fix could only rewire the cells that the logic already uses, in
metal, which almost never expresses a change of logic (the release 1.2 ECO needed 242 new cells).
So any functional fix after masks needs a new set of base masks, and the SoC should plan for that
or ask for spare cells before tape-out.

How far the timing models can be trusted
----------------------------------------

The views target reads the LEF and each corner's Liberty into a top that holds one instance of the
block, and times every functional port there from its own clock. It then times the same ports flat
on the block's netlist with the SPEF of that corner, once without derates and once with the
constraints' 5% derates. Both runs use OpenROAD with the clocks, case analysis and loads of the
resolved constraints. On the views of release 1.2 (run r32) the model check compared 942 figures
(110 inputs and 47 outputs at three corners) and found:

================================  ======  ======================  ======================
Figure                            Corner  Liberty less flat,      Liberty less flat,
                                          without OCV (ns)        with 5% OCV (ns)
================================  ======  ======================  ======================
Clock to output, late             slow    -0.001 to 0.000         -0.139 to -0.095
                                  fast    0.000                   -0.058 to -0.040
Clock to output, early            slow    -0.001 to 0.000         +0.092 to +0.132
                                  fast    -0.001 to 0.000         +0.039 to +0.056
Input setup and hold, adc_data    slow    +0.169 to +0.181        -0.001 to +0.001
                                  fast    +0.072 to +0.077        0.000
Input setup and hold, cfg inputs  slow    +0.067 to +0.157        0.000
                                  fast    +0.029 to +0.066        0.000
================================  ======  ======================  ======================

The typical corner lies between the two. The model check in the hand-off folder holds every port's
figures.

So the input arcs already hold the block's 5% OCV, and the output arcs hold none. A model figure
above the flat one is pessimistic for setup and hold at the inputs. At the outputs the late
clock-to-output arcs are 0.10 to 0.14 ns short at the slow corner and the early ones 0.09 to 0.13 ns
long, against the block's own sign-off conditions. The SoC should therefore derate the instance's
cell delays (``set_timing_derate -cell_delay``) by its own OCV, but not its timing checks, which
would scale setup and hold values that already include the derates. The check fails when a model
figure moves more than 10 ps from the flat figure that it stands for, so a change of the writer
shows at the next ``make views``.

The views of run r29 failed the check at the slow corner on the cfg ports, in 80 of the 942
figures. The late clock to output of cfg_ack, cfg_err and cfg_rdata was up to 12 ps earlier in the
Liberty than in flat timing, and the input hold of cfg_addr, cfg_wdata, cfg_req and cfg_write was up
to 12 ps short of flat timing with OCV. The cause was the select net of the clock multiplexers,
which test_mode holds at 0 in mode func. The timer that writes the models gives a held net no slew,
while OpenROAD keeps the slew of that net (0.83 ns at the slow corner) and carries it through the
select arc into the late slew of each multiplexer output. The late clock at the cfg_clk registers
was therefore 11 ps later in flat timing than in the models, and about 8 ps later at the core_clk
registers (specification, "Clock trees and skew schedule", which traces both pin by pin). The models are now written with test_mode free and the scan clock input of each
multiplexer disabled, so they carry the same late clock as flat timing and sign-off. The SoC
therefore needs no extra margin on the cfg ports. Note that this part of the late clock is
pessimistic, because a held net does not switch.

What the models leave out:

- Crosstalk. No figure here includes crosstalk delay, neither the models nor the flat timing that
  they were compared with.
- Corner RC. Every SPEF view is the nominal extraction, while the sign-off extracts the slow corner
  with about 12% more wire capacitance and the fast corner with 12% less (571 pF and 448 pF against
  509 pF, run r29). The views' wire delays are therefore a little short at the slow corner and a
  little long at the fast corner, which makes the late clock-to-output at the slow corner and the
  early one at the fast corner slightly optimistic.
- The spread of the clock tree. Each clock pin carries one latest and one earliest clock tree path,
  such as 1.618 and 0.858 ns on core_clk at the slow corner (0.704 and 0.386 ns fast). The earliest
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
