Repair cells by kind
====================

On the release 2.0 layout (run r41, final DEF bb6b40d40843b426...) ``make check-cell-classes``
counted 7,150 repair buffers and rebuilt gates (58,848 um2, 5.4% of the cell area) and 2,476 tie
cells. We wanted to know which repair step made each of them, under which limit, and for which nets.
The check now splits the repair class by kind, and two new reports trace the cells to the nets whose
loads they carry. The second column is the scratch build of the 160 MHz layout (core_clk at
6.25 ns, same scripts as release 2.0, final DEF 8d3ba7ae5b08e218...), which was not released.

Steps and prefixes
------------------

The layout tool numbers every cell that it adds from one counter, whatever the step, so the numbers
in the names follow the order of the steps. We compared the instance names of each stage's DEF with
those of the stage before, and matched the numbers against the counts in the logs. On release 2.0
the electrical repair at placement added the names 9412 to 14897, exactly the 5,486 buffers that its
log reports (1,842 ``fanout``, 3,517 ``load_slew`` and 127 ``max_cap``), and the electrical repair
at global route added 18641 to 18819, its 179 buffers. The setup repair after CTS added the
``rebuffer`` names in two passes with the hold buffers between them, and in its second pass 27
``fanout`` and 4 ``load_slew`` names beside 199 ``rebuffer``, which make its 230 inserted buffers.
The ``remap`` gates of release 2.0 follow the last ``rebuffer`` of the setup repair at global route,
whose log reports 206 rebuilt cones. The ECO stage added no cell in either build (it resized one
inverter in the scratch build).

The limit behind each prefix comes from the placed database before the electrical repair
(``3_3_place_gp.odb``), read with both corners' libraries and the placement estimate of the wires.
It gives 749 nets over the fanout limit of 8 and 174 over capacitance, as the placement log does.
Each net that carries a repair tree at placement was then looked up in that list. The scratch build
gives the same picture (582 nets over fanout and 725 within every limit among its ``fanout`` nets).

==========  ===========================================  ============================================
Prefix      Steps that add it                            Limits its nets broke before repair
==========  ===========================================  ============================================
fanout      electrical repair at placement and global    602 nets over the fanout limit of 8 (898
            route, a few in the setup repair after CTS   cells), and 838 nets of 7 or 8 loads that
                                                         broke no limit (935 cells)
load_slew   electrical repair at placement and global    slew or capacitance on 342 of its 401 nets,
            route, a few in the setup repair after CTS   every one of the 174 nets over capacitance
                                                         among them
max_cap     electrical repair at placement               fanout on 22 of its 45 nets, no limit on
                                                         the other 23, capacitance on none
rebuffer    setup repair after CTS and at global route   setup, by the step that adds buffers
remap       setup repair at global route (after CTS in   setup, the gates of the cones it rebuilds
            the scratch build)
==========  ===========================================  ============================================

No long-wire repair ran, because no step gives a wire length limit, and neither layout holds a
``wire`` or ``split`` cell. The hold buffers (``hold``), port buffers (``input``, ``output``) and
clock tree cells keep their own classes. Another 510 nets over slew got no tree at placement. The
repair resized 542 cells there, and we did not check which of these nets that mended.

Kinds on release 2.0 and on the 160 MHz build
---------------------------------------------

Shares are of the standard-cell area with fill and decap aside (1,081,029 um2 on release 2.0,
1,101,949 um2 on the scratch build).

============  ===============================  ===============================================
Kind          Release 2.0 (run r41)            Scratch build s160 (not released)
============  ===============================  ===============================================
fanout        1,310 cells, 10,257 um2, 0.9%    1,395 cells, 10,794 um2, 1.0%
load_slew     2,660 cells, 22,348 um2, 2.1%    2,582 cells, 22,049 um2, 2.0%
max_cap       77 cells, 613 um2, 0.1%          80 cells, 624 um2, 0.1%
rebuffer      2,719 cells, 21,786 um2, 2.0%    3,491 cells, 26,668 um2, 2.4%
remap         384 cells, 3,845 um2, 0.4%       2,539 cells, 22,909 um2, 2.1%
**Total**     7,150 cells, 58,848 um2, 5.4%    10,087 cells, 83,043 um2, 7.5%
============  ===============================  ===============================================

At 6.25 ns the setup repair after CTS started from 1,358 failing ends (worst -2.786 ns), against
860 (worst -2.737 ns) at 140 MHz. It removed 2,968 buffers, added 4,629 and rebuilt 1,108 cones of
logic, so nearly all of the 2,937 more repair cells are ``rebuffer`` and ``remap`` cells.

Cause of the largest kind
-------------------------

On release 2.0 ``load_slew`` is the largest kind by area and ``rebuffer`` by count, within 3% of
each other. Two thirds of the ``load_slew`` cells carry a few very wide nets, traced back through
buffers and inverters to the signal behind them:

=============================================  ============  ===========  ===================
Signal behind the tree                         Sinks         load_slew    All repair kinds
=============================================  ============  ===========  ===================
scan_en, its port net and port buffer          8,057         941          1,456 (9,789 um2)
u_core_reset.stage_second, on 36 nets          up to 338     634          743 (5,933 um2)
Clear of the state registers (``_017746_``)    942           132          232 (1,549 um2)
u_cfg_reset and u_adc_reset stage_second       117 and 71    45           not summed
=============================================  ============  ===========  ===================

The scan enable reaches the SCE pin of all 7,860 scan flops and 129 clock gates through its port
buffer, and the 68 spare flops on the port net itself. The scan pins only exist after the scan swap
at the floorplan, so this net reaches the electrical repair with 7,989 loads and breaks every limit.
The repair gave it 1,489 ``load_slew`` buffers at placement. The synchronous reset reaches the gate
in front of nearly every flop, and synthesis drove it through inverted copies of up to 338 loads
each, 36 of which now carry ``load_slew`` trees. The clear net joins ``setting_enable`` with the
core reset (942 sinks). Together these trees hold 2,431 repair cells (17,271 um2, 29% of the repair
area).

The other 908 ``load_slew`` cells sit on 324 nets, and 616 of them on the 203 nets that feed SRAM
pins. The slow SRAM views limit the slew at nearly every input pin to 0.595 ns, where the cells
allow 2.51 ns. In the scratch build 596 cells on 194 such nets do the same.

The ``rebuffer`` cells are the setup repair after CTS (2,502) and at global route (217 more after
its removals). They sit on 1,381 nets, 1.6 to a net on average, with two exceptions. The scan_en
tree took 450 inverters, and the clear net took 96. The setup repair after CTS took out 567 of the
scan_en ``load_slew`` buffers and put in these inverters, although the worst scan_en end on the CTS
database keeps 15.34 ns of setup slack at the slow corner. That part of the repair is therefore not
driven by a failing path. On the scratch build ``rebuffer`` is the largest kind by both measures,
and scan_en holds 463 of its cells in the same way.

Tie cells
---------

All 2,476 tie cells of the logic hold pins that the design leaves constant:

=====================================================  =====  ==========
Pins held                                              Pins   Tie cells
=====================================================  =====  ==========
RESET_B of the scan flops (high)                       7,860  1,144
SRAM pins held constant (BIST, masks, trims, port B)   1,310  1,310
D of constant flops (low)                              55     22
=====================================================  =====  ==========

The scan flop of the library (sg13g2_sdfrbpq) has an asynchronous reset, which our synchronous reset
leaves unused, so every flop needs a tie-high. The floorplan places one tie cell for each pin (8,255
tie-high and 978 tie-low), and the electrical repair at placement removes 6,749 whose loads a
neighbouring tie cell can serve. A tie cell keeps at most 8 loads because of the fanout limit, and
925 of them have exactly 8. The SRAM pins keep one tie cell each. The scratch build has the same
pattern with 2,481 tie cells (7,864 flops).

Buffers of synthesis removed at the floorplan
---------------------------------------------

Synthesis writes 1,355 buffers (234 sg13g2_buf_1, 1,001 sg13g2_buf_2, 115 sg13g2_buf_4 and 5
sg13g2_buf_8, 12,567 um2, which with the 10 tie cells that the floorplan also drops gives the
12,639 um2 of the utilization record). They form trees on 386 high-fanout nets. The largest are the
clear net (83) and its inverse (70), the inverted copies of the core reset (53, 40, 34 and so on),
and the cfg and adc reset synchronizer outputs (17 and 15). The floorplan removes every one of them,
because the layout settings set REMOVE_ABC_BUFFERS (log: "Removed 1355 buffers"). The electrical
repair at placement then rebuilds trees on 365 of those 386 nets with 1,846 cells (523 ``fanout``,
1,222 ``load_slew`` and 101 ``max_cap``). In the final layout 269 of the nets still carry 1,530
repair cells. The starting utilization counts the synthesis buffers as the specification defines
it, and the final utilization counts the repair cells that replaced them.

Check and self-test
-------------------

``make check-cell-classes`` prints a second table with the cells, area and share of each repair
kind, and the steps that make it. The kinds must add up to the repair class, and the class rows and
totals are unchanged. A standard cell named by a lower-case prefix and a number that is not a known
kind (``split``, ``wire`` and any other) fails the check with its own line, so a new kind cannot be
counted without being traced first. The self-test plants three ``split`` buffers, which must fail
with exit 1 and the line ``repair cells of unknown kind split: 3, first split0``, and two ``fanout``
buffers, which must raise the fanout row, the repair class and the kinds' total by two each. Both
passed on release 2.0 and on the scratch build, and the older cases (a stray cell, a missing spare
record) still fail as before.

``make repair-trees`` lists for each kind the root nets and the signals behind them, the tie cells
by the pins they hold and the buffers of synthesis. ``make repair-violations`` reads the placed
database before repair and lists the nets over each limit, then crosses them with the trees of
``3_place.def``. Both take the build folder from FLOW_BUILD, so the release 3.0 layout can be read
the same way.

What was run
------------

With FLOW_BUILD pointed at the build folder of run r41 and then at the scratch build, and
CHECKS_BUILD at a folder of each, these passed: ``make check-cell-classes RUN_NAME=...``, ``make
check-cell-classes-selftest``, ``make repair-trees`` and ``make repair-violations``. ``make
repair-trees REPAIR_TREES_DEF=.../3_place.def`` gave the figures on the buffers of synthesis at
placement. The scan_en slack came from ``report_checks -from [get_ports scan_en]`` on
``4_cts.odb`` of run r41, with the SDC of that stage, propagated clocks and the placement estimate.
The stage comparisons were made by sorting the instance names of each stage's DEF. The log lines
that these figures rest on are kept with the tools (``tools/logs/repair_kinds.txt``).

What was not checked
--------------------

* Why the electrical repair gave ``fanout`` buffers to 838 nets of 7 or 8 loads that broke no limit
  in our reading, and ``max_cap`` buffers to nets that were not over capacitance. The logs do not
  say, and the tool's own estimate inside the repair may differ from ours.
* Why the setup repair after CTS rebuilt part of the scan_en tree, whose worst end has 15.34 ns of
  slack. We did not trace the step inside the repair.
* Our reading finds 822 nets over slew where the placement log reports 403 slew violations. The log
  counts differently, and this was not traced.
* The release 3.0 layout does not exist yet. The scratch build was rebuilt by another run while we
  read it, and all of its figures here are from the rebuilt layout (DEF 8d3ba7ae...). An earlier
  read of the first one gave the same repair kinds.
* No flow setting was changed, so nothing here shows how many repair cells a change would save.
  Sign-off and CI were not run.
