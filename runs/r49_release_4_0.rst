Release 4.0 layout: scratch runs f1 to f17 and run r49
======================================================

Release 4.0 is an area recovery of release 3.0: the lock added a die goal of 2,800,000 um2 and a
goal of 1,050,000 um2 for the final standard cells, where release 3.0 has 2,899,663 and 1,104,594
um2. The area of release 3.0 by unit and kind is in ``runs/area_release_3_0.rst``. The candidates
were tried in synthesis first, each as a synthesis of the RTL in a scratch folder, and then in
scratch layouts to global route, run in their own build folders at five to eight threads. The work
tree's run r49 at eight threads gave the layout that is signed off, and the scratch run f16 at five
threads gave the same database at global route.

Synthesis trials
----------------

Each line is one synthesis of the RTL at 6.25 ns with ``tools/synth.tcl`` and one change. Areas are
of the whole netlist, SRAMs included; the starting count is what ``flow/floorplan.py`` adds up.

==========================================  ===================  ==========================================
Trial                                       Area (um2)           Outcome
==========================================  ===================  ==========================================
Release 3.0 RTL, as released                1,388,734            55,150 cells, 7,885 registers
Clock gates inferred for enables            1,383,537            377 gates for 1,661 bits
The same, at least four bits a gate         1,383,030            373 gates
Register policy free (joins registers)      1,382,501            7,666 registers, 219 joined
A fan-out limit on the design               1,388,734            no change: the library's limit rules
Goal area in place of balanced              1,394,600            larger, not taken
Resets off the FFE products and outputs     1,388,265            -469 um2
... and off the SRAM port A read data       1,386,336            -1,929 um2, mostly synthesis noise
Slicer reference levels formed in place     1,373,359            -12,976 um2, 176 registers fewer
LMS answer register joined                  1,367,613            -5,746 um2, 128 registers fewer
DFE and level words kept once               1,347,229            -20,385 um2, 212 registers fewer
==========================================  ===================  ==========================================

The last four lines are the RTL changes (``git log`` of rtl/ after 527ea80), measured with the
keep policy and without clock gates. With joined registers and those RTL changes the starting count
is 1,458,548 um2 (run r49), which at 56% gives a die of 2,771,677 um2. The inferred clock gates
would have given 2,757,770 um2, but see below.

Scratch layouts to global route
-------------------------------

The overflow is the count after the last global route of the stage (GRT-9010 in ``5_1_grt.log``),
which gave release 3.0's 24 tracks; a dash marks a run whose last count was not kept. Cell area is that of the stage report, fill and decap aside, and
the arrival is the latest core_clk register at the slow corner by the stage's estimate.

=====  ======================================================  ============  ========  ==========  =======
Run    Change against the one before                           Cell area     Overflow  Arrival     Setup
=====  ======================================================  ============  ========  ==========  =======
f1     release 3.0 RTL and outline; SRAM ties merged, tree     1,083,841     -         2.642 ns    -0.118
       leaves at 150 ps, pins at a row pitch                                                       fast
f2     keep policy, inferred gates, fewer resets; ADC flops    1,073,590     14        2.726 ns    +0.342
       held, scan_en tree, ties dont_touch, margin 0.15 ns
       (die 2,862,715 um2)
f3     registers joined (die 2,831,222 um2)                    1,044,597     42        2.494 ns    +0.117
f4     as f2 without inferred gates                            1,089,676     -         2.241 ns    +0.390
f7     f3 at a placement density of 0.58                       1,053,325     -         2.878 ns    +0.301
f7     f3 with streets running 40 um on into the band          1,048,150     63        2.214 ns    +0.122
f8     the RTL changes, inferred gates (die 2,757,770 um2)     1,013,043     50        3.110 ns    +0.313
f9     without inferred gates                                  1,003,169     53        1.947 ns    +0.314
f10    outline derived at 56.0% (die 2,771,677 um2)            1,009,616     56        2.455 ns    +0.121
f11    f10 with a routability target of 0.85                   1,003,969     56        2.219 ns    +0.350
fA     f10 without the tie merging                             1,020,506     61        2.294 ns    +0.097
fB     f10 with leaf clusters of 60 um                         1,013,399     83        2.336 ns    +0.276
fC     f10 at a placement density of 0.66                      1,005,208     61        2.158 ns    +0.259
f12    f10, corners held to 50% density                        1,010,546     46        2.568 ns    +0.172
f13    corners at 30%                                          1,004,142     39        2.141 ns    +0.405
f14    street of 40 um, no corners                             -             50        -           -
f15    street of 40 um, corners at 30%                         1,004,387     26        2.070 ns    +0.247
f16    street of 60 um, corners at 30%                         1,008,358     23        2.244 ns    +0.360
f17    street of 40 um, corners of 200 by 120 um at 30%        1,014,438     46        2.656 ns    +0.265
r49    f16 in the work tree, eight threads, to GDS             1,008,358     23        2.244 ns    +0.360
=====  ======================================================  ============  ========  ==========  =======

Setup is the fast corner's worst at global route (the slow corner had +0.29 ns or more in every run
but f1's +0.06). Three findings came from these runs. With the pins spread, the ADC capture flops
sat up to 1.1 mm from their pins and the fast corner's ADC setup failed by 0.12 ns (f1), so they are
now held at their pins. Inferred clock gates inside banks that the RTL already gates made cascaded
gates with trees of their own, and the latest core_clk register moved from 1.95 to 3.11 ns at
global route (f8 against f9), so they were not taken. On the smaller core the global route
overflowed at the corner where the north shelf's street meets the middle band, where the nets of all
its channels turn into the band; the runs between f10 and f16 show that only a wider street with a
low-density corner in front of it brought the overflow to release 3.0's figure. The same change did
not help everywhere: a larger corner (f17) made it worse.

Run r49
-------

``make gds THREADS=8`` in the work tree at commit 67828f0 built the layout in about three minutes
(DEF and GDS hashes in the README). The ECO stage found nothing to repair::

    func   slow    +0.093  +0.000  0       +0.224  +0.000  0       0     0    0
    func   fast    +0.373  +0.000  0       +0.083  +0.000  0       0     0    0
    shift  fast    +5.727  +0.000  0       +0.027  +0.000  0       0     0    0

Both grades were then judged in the work tree, each with ``-j 7``, side by side. Apart from the
items below every check passed at both grades (27 of them), with these figures:

=========================================  =====================  =====================
Figure                                     160 MHz                140 MHz
=========================================  =====================  =====================
Setup slack (worst mode and corner)        +0.162 ns (slow)       +0.366 ns (fast)
Hold slack                                 +0.053 ns              +0.053 ns
Power, typical corner, workload run        84.9 mW                79.2 mW
Clock power                                14.8 mW                13.5 mW
Clock slew at the registers, typical       98.5 ps                98.5 ps
=========================================  =====================  =====================

``mutants`` failed at both grades with the same draw: 24 of 30 caught over all modules (80%, the bar
is 26), and 15 of 20 in control logic (the bar is 14). The survivors of the first draw::

    survivor 7 (all): rtl/dfe_slicer.sv:142: u_dfe_slicer.g_channel[0].u_term_gate.reset_active stuck at 1
    survivor 11 (all): rtl/clock_gate.sv:14: ...u_storage_gate.test_enable stuck at 1 at pin SCE of g_timing[3].u_timing_recovery.u_clock_gate.u_cell
    survivor 25 (all): rtl/lms_engine.sv:374: g_lms[2].u_lms_engine.u_held_gate.reset_active inverted
    survivor 27 (all): rtl/lms_engine.sv:395: g_lms[3].u_lms_engine.held[39] stuck at 0 in 'live_coefficient[(DFE_WORD + s)*10 +: 10] = written_value;'
    survivor 29 (all): rtl/training.sv:206: u_training.load_word[3] inverted
    survivor 32 (all): rtl/timing_recovery.sv:72: g_timing[1].u_timing_recovery.emit stuck at 1 in 'emit & difference[29]'

Survivors 7, 29 and 32 are release 3.0's 7, 28 and 31 under new numbers. 11, 25 and 27 are new, as
the draw follows the text of each expression and the RTL of the slicer and the LMS engines changed.

``rebuilt`` and ``ir`` failed because the IR feed points in ``signoff/kenora_rx.sources.toml`` were
still those of release 3.0's die::

    error drop/VDD: power.sources: ['TopMetal1', 1362.04, 47.46] lies on no wire of VDD

The file was regenerated from the new final DEF (``scripts/power_sources.py`` writes it beside the
GDS), and ``--only rebuilt,ir`` then passed at both grades. ``record`` failed because
``runs/signoff.csv`` held release 3.0's figures, and was written anew from the reports of r49.

Area before and after
---------------------

Both columns come from ``make area-table`` on the final DEF (release 3.0 from run r48, equal to
r47).

========================================  ==================  ==================
Class                                     Release 3.0 (um2)   Release 4.0 (um2)
========================================  ==================  ==================
synthesized logic                         933,647             866,302
tie cells of the logic                    17,919              9,253
spares with their tie cells               22,901              22,631
clock tree buffers and inverters          53,010              32,040
scan enable tree                          (in repair)         8,412
repair buffers and rebuilt gates          65,015              64,444
hold buffers                              8,058               1,542
port buffers                              1,334               1,295
antenna diodes                            2,711               2,547
**Standard cells, fill and decap aside**  **1,104,594**       **1,008,467**
========================================  ==================  ==================

The registers fell from 7,885 to 7,190, mostly in the slicer (1,158 to 642) and the LMS engines
(1,316 to 1,206). The core_clk tree fell from 2,731 to 1,767 buffers and inverters.

Release run r50
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release RUN_NAME=r50`` ran in a fresh clone of e7eda95 with an
empty build folder. It built the layout once, and the DEF (``22ee1b467f975841...``) and GDS
(``c514d1547600342e...``) equal those of the work tree at eight threads after e7eda95. The layout
differs from r49's by the supply connections of the scan enable tree at placement (the placed check
of CI failed on them), with the same stage figures and sign-off figures.

The kit's extra DRC rules ran beside the sign-off on the release GDS, split by the sign-off into six
parts at ``-j 8``, and passed in 2,422 s::

    PASS  drc          3 of 3 items passed, 2422 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Under ``signoff/kenora_rx_160.toml`` the verdict was::

    SIGNOFF FAIL kenora_rx_160 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The mutants check failed as in r49 (24 of 30, the same survivors), and ``--release`` counts the
listed row as failed.

Under ``signoff/kenora_rx.toml`` the verdict was the same::

    SIGNOFF FAIL kenora_rx (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The views of both grades passed their model check (``MODEL PASS (1884 figures ...)``, manifests of 25
entries complete), ``make checks`` passed (all 30 clock targets met, hold cells 0.15%, scan chains
shift, no unknown control output on three seeds, spare rules met), and ``make unit`` passed. ``make
signoff`` exited with status 2 after 5,490 s, for the two sign-off verdicts alone.
