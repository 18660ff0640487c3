Scratch build s160: release 2.1 RTL at 6.25 ns
==============================================

Release 3.0 adds a 160 MHz grade (core_clk 6.25 ns). Before any fix we built the release 2.1 RTL
with the release 2.0 flow, the functional constraints at 6.25 ns and the outline that the die limit
gives (core 1,346.40 by 2,022.30 um), in a scratch folder at commit 91f8f54 with eight threads
(``make grt`` then ``make gds FLOW_BUILD=.../s160/flow THREADS=8``; not released). The whole flow took
under three minutes to the GDS.

Classes after placement and after the tree
-------------------------------------------

``make path-classes`` gives the endpoints by unit and kind of path. After global placement, with
ideal clocks and wires estimated from placement, nearly every class missed:

=====  =====================  ==========  =======  ========
Check  Class                  Worst (ns)  Failing  TNS (ns)
=====  =====================  ==========  =======  ========
setup  LMS read-modify-write  -2.590      413      -413.32
setup  ports                  -2.314      64       -126.65
setup  DFE and slicer other   -1.074      68       -32.22
setup  training lookup        -0.975      5        -2.77
setup  timing recovery        -0.896      150      -48.95
setup  symbol alignment       -0.884      58       -16.50
setup  DFE loop               -0.788      20       -4.87
setup  ADC FIFOs              -0.746      39       -12.54
setup  FFE products           -0.627      20       -4.54
setup  FFE other              -0.550      17       -4.36
setup  SRAM input             -0.157      5        -0.45
setup  SRAM read              -0.038      2        -0.04
setup  reset distribution     +0.344      0        0.00
hold   SRAM input             -0.111      67       -3.68
hold   scan                   +0.098      0        0.00
hold   LMS read-modify-write  +0.145      0        0.00
hold   timing recovery        +0.145      0        0.00
hold   ADC FIFOs              +0.172      0        0.00
hold   other                  +0.173      0        0.00
hold   register bridge        +0.173      0        0.00
hold   FFE other              +0.174      0        0.00
hold   symbol alignment       +0.185      0        0.00
hold   ports                  +0.188      0        0.00
hold   training lookup        +0.198      0        0.00
=====  =====================  ==========  =======  ========

The two largest, the LMS read-modify-write from the SRAM read flops and the ADC inputs, read the
same on the release 2.0 placement at 7.142 ns (-2.562 ns on 279 endpoints and -2.059 ns on 64,
``make path-classes CLASSES_STAGE=3_place CORE_PERIOD=7.142`` on the r39 build). The flow repairs
setup only after the tree, so these are paths before any timing repair. The ADC figure is not a real
miss at all: the constraints' stand-in for the late adc_clk tree is an ideal latency, which delays
the edge that launches the pins' input delay too and so cancels on those paths (found by the design
review, finding V10). After clock tree synthesis nothing missed:

=====  =====================  ==========  =======  ========
Check  Class                  Worst (ns)  Failing  TNS (ns)
=====  =====================  ==========  =======  ========
setup  symbol alignment       +0.312      0        0.00
setup  DFE loop               +0.312      0        0.00
setup  LMS read-modify-write  +0.315      0        0.00
setup  timing recovery        +0.319      0        0.00
setup  FFE products           +0.320      0        0.00
setup  SRAM input             +0.323      0        0.00
setup  DFE and slicer other   +0.327      0        0.00
setup  ADC FIFOs              +0.330      0        0.00
setup  reset distribution     +0.332      0        0.00
setup  FFE other              +0.352      0        0.00
setup  training lookup        +0.427      0        0.00
setup  SRAM read              +0.453      0        0.00
hold   scan                   +0.100      0        0.00
hold   SRAM input             +0.121      0        0.00
hold   other                  +0.126      0        0.00
hold   ports                  +0.130      0        0.00
hold   ADC FIFOs              +0.131      0        0.00
hold   timing recovery        +0.148      0        0.00
hold   symbol alignment       +0.156      0        0.00
hold   capture ring           +0.169      0        0.00
hold   LMS read-modify-write  +0.173      0        0.00
hold   FFE other              +0.177      0        0.00
hold   register bridge        +0.178      0        0.00
hold   FFE products           +0.187      0        0.00
hold   DFE and slicer other   +0.191      0        0.00
=====  =====================  ==========  =======  ========

At global route the worst setup slack of the flow was +0.383 ns and at the detailed route +0.430 ns,
with no overflow and no router DRC. The expected miss of the FFE product (0.31 ns of slack at
7.142 ns on release 2.0, so about -0.58 ns at 6.25 ns) did not come: synthesis at 6.25 ns mapped
faster logic (4,430 um2 more cell area, 55,128 cells against 54,761) and repair worked to the
shorter period, which put the product at +0.320 ns after the tree.

Sign-off of the timing
----------------------

``signoff run signoff/kenora_rx_160.toml --only slack,electrical,clocks`` passed with +0.014 ns of
setup and +0.061 ns of hold. Under signoff/kenora_rx.toml (7.142 ns) setup was +0.159 ns. The worst
path at 6.25 ns runs from the core reset synchronizer through 14 inverters and buffers to the
synchronous reset gate of an SRAM read flop::

    4   73.1998    0.4708    0.5042    4.4505 ^ _048133_/Y (sg13g2_inv_1)
    6  209.0960    1.3249    1.1003    6.0528 ^ load_slew11872/X (sg13g2_buf_1)
    6  141.8652    0.8990    1.1273    7.1802 ^ load_slew11874/X (sg13g2_buf_1)
                                       0.0144   slack (MET)

The ECO stage read +0.035 ns on it and, with its margin of 0.02 ns, changed nothing. The flow's own
extraction read +0.430 ns, because a sg13g2_buf_1 driving 209 fF is wire-dominated and the sign-off's
slow corner adds 12% of capacitance. The ECO stage's setup margin was raised to 0.05 ns, twice its
error here. The stage then resized one cell and moved one (run s160b), and the sign-off gave
+0.063 ns of setup at 6.25 ns, +0.061 ns of hold and 90.1 mW in the workload run at 160 MHz.

Other findings of this build
----------------------------

- The locked bench at 6.25 ns failed two of its 18 runs, ``test=sweep_core`` (an apply lost to a
  core reset 0.61 ns after the request) and ``test=offset +ppm=-1000`` (three captured training
  errors of lane 3 that match no reference). Both fail the same way on the release 2.0 RTL at
  6.25 ns, so they come with the core period, not with release 2.1.
- ``make checks`` failed the spare reach: a repair buffer placed at the core's west edge after global
  placement lay 130.9, 134.3 and 137.2 um from the nearest spare mux2, buf1 and buf4 (bound 130 um).
  The lattice pitch went from 114 to 106 um and the reach at global placement from 115 to 105 um
  (150 groups, 74 flops and 50 clock gates instead of 126, 68 and 46). Reach 112 or less at the
  pitch of 114 um jumped to 195 groups and more, because the lattice then no longer covers the middle
  of its squares.
- ``make views`` wrote both grades' views, and both model checks passed (MODEL PASS).

Not checked on this build: the whole sign-off (DRC, LVS, IR, equivalence, the bench at the gates).
