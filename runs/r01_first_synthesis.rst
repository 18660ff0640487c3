r01: first full-size synthesis
==============================

The whole RTL was synthesized at the slow corner with FFE_DIRECT_TAPS = 3, registers kept by name
and polarity (scripts in tools/). The netlist had 53,810 cells, 6,942 flops and 778,652 um2 of
standard cells, against the plan's 31,000 cells and 0.60 mm2. A second run with the hierarchy kept
gave the split by unit:

==================  =======  =======  ========
Unit                Cells    Planned  Flops
==================  =======  =======  ========
timing_recovery x4  16,622   8,800    1,252
mimo_ffe            11,128   9,500    615
dfe_slicer          8,092    2,400    939
lms_engine x4       5,422    3,200    1,124
training            4,902    1,300    884
cdc_fifo x4         2,805    1,400    648
symbol_align        1,578    600      337
cfg_regs, bridge    2,091    2,400    457
others              2,850
==================  =======  =======  ========

The plan sets FFE_DIRECT_TAPS to the value that comes nearest 31,000. At 2 taps the reference model
gave 3 symbol errors after lock in 23,528 symbols on one channel at 0 ppm (seed 1), where 3 taps
gave none, so 3 stays. The ceiling of 62,000 cells holds. Synthesis reported core_clk 1.20 ns short
on the Farrow stages with ideal clocks, which placement and repair closed (r02).
