ECOs after release
==================

Once the design is released, make must still rebuild the released database from the frozen RTL and
scripts, so a later change never edits them. An ECO is kept in a folder of its own, ``eco/NAME/``.
For a functional ECO, make applies it to a copy of the tree that starts from the released routed
database. The copy then runs the same ECO stage as the release, followed by the final stage and the
GDS. The stage itself is described in the specification, section "ECO stage". A metal-only ECO on
the spare cells of release 2.0 takes a shorter path, described under "Metal-only ECOs" below.

An ECO folder holds:

==========================  ===========================================================================
File                        Contents
==========================  ===========================================================================
``*.patch``                 Changes to the RTL, the testbench and the settings of the copy, applied in
                            name order with ``patch -p1`` from the root of the copy. To run netlist
                            edits, a patch sets ``ECO_EDIT_TCL`` in ``flow/eco.mk`` to the edit script.
``edits.tcl``               The netlist edits on the routed database, in OpenROAD's Tcl (new cells,
                            connections, removed gates). The ECO stage sources it ahead of its own
                            repair, and then legalizes, routes and checks every cell and net it touched.
``kenora_rx.toml``          The ECO's own sign-off configuration (see below).
==========================  ===========================================================================

No tool computes a functional patch. The patched RTL is synthesized in the copy, and
``scripts/eco_cones.py`` copies the fan-in cones of the changed registers into the edit script.
Register, clock gate and macro names match between the netlists and the layout, while gate and net
names do not, so the script simulates the released and the patched netlist on the same random values
of those fixed points and takes an input pin whose values differ as a changed endpoint. Resynthesis
restructures logic that the patch left alone, so a net of the layout is reused for the new cone only
where its released net has the same structure, or where both depend on at most 16 fixed points and
agree on every combination of them. The rest of the cone is copied, each new cell is placed at the
centre of the cells that it connects, and the cells left without a load are removed. The script's
report lists the changed endpoints and the endpoints that resynthesis restructured and that agree in
simulation only; the sign-off's equivalence check of the layout with the patched RTL settles both.

``make eco-edits ECO=NAME`` builds the copy up to its synthesis and writes ``eco/NAME/edits.tcl``,
which is committed with the patches. ``make eco-release`` writes the edits again and stops if they
differ from the committed file.

Building an ECO
---------------

``make eco-release ECO=NAME`` does the following:

1. It builds the released design up to its GDS, as ``make gds`` does.
2. It copies the tree (every file of the checkout that git does not ignore) to ``build/eco/NAME/tree`` and applies the
   patches there. The released tree is never touched.
3. It copies the released build folder beside the copy, and keeps the released ``6_final.def``, final netlist and
   synthesized netlist in ``build/released/`` of the copy.
4. It runs ``make synth`` in the copy, so that the sign-off's equivalence check compares the ECO's layout with the
   patched RTL, and writes the edits again from the new netlist.
5. It runs ``make gds ROUTED_GIVEN=1`` in the copy. ``ROUTED_GIVEN`` makes the ECO stage start from the copied
   routed database, so placement and routing are not run again.
6. It checks that the ``[frozen]`` exceptions of the ECO's configuration name exactly the removed and moved cells,
   and compares the released netlist with the ECO's cell by cell: a cell that neither the edits nor the stage's
   list of changes names must keep its master and the net on every pin. The comparison is also run once on a
   copy of the ECO netlist with one scan enable tied low, where it must fail.
7. It draws where the ECO added, removed, resized and reconnected cells (``build/released/eco_changes.png`` of the
   copy).

The ECO stage's report in the copy (``build/flow/eco/eco_report.txt``) lists each added, resized,
moved or reconnected cell, each net routed again, and the timing before and after. The stage fails
when a miss remains, the router leaves a DRC or antenna violation, or a changed net has no wire.
The list of nets holds those whose wires the stage removed and the nets that the router moved aside,
but not the few that the detailed router changes around them (19 in release 1.2). The sign-off
counts a net as routed again whenever its wires differ from the released layout, and also counts the
nets of removed cells, so its figure is the larger one and the goal must be set against it.

``make eco-signoff ECO=NAME`` then writes the hand-off views of the copy, runs the sign-off command
with the ECO's configuration, and runs the project's checks and unit tests there. The floorplan check
reads the released synthesis, because the ECO keeps the released placement. ``make signoff`` does both for
every ECO folder that holds a patch.

Sign-off configuration
----------------------

Start from a copy of ``signoff/kenora_rx.toml``. It keeps the include of
``signoff/kenora_rx.limits.toml``, so the ECO is held to the same limits, and it gets a ``[frozen]``
table against the released layout and the ECO's own targets as ``[[goal]]`` entries::

    [frozen]
    start = "build/released/6_final.def"
    keep = ["placement", "clock_tree", "pins", "outline"]
    reason = "..."

A change that leaves the logic alone (timing repair only) adds ``"logic"`` to ``keep``, and a
metal-only change adds ``"base_layers"``. A resized cell that outgrew its gap moves to the nearest
legal site, and the stage lists it as moved. Such cells are named under ``except``, and the reason
says why they moved.

Metal-only ECOs
---------------

From release 2.0 on, the layout carries groups of spare cells, so that a later fix can be made in the
metal and via masks alone while the base masks stay as they are. The layout flow places the groups
after global placement, on a chess-board lattice over the standard-cell area, with more groups at the
control logic of each clock domain and where the lattice leaves logic out of reach, and keeps them
LOCKED through every later stage (specification, "Spare cells"). Each group
``NNN`` holds these cells:

=======================  ==========================  ============================================
Kind                     Master                      Instance
=======================  ==========================  ============================================
two inverters            sg13g2_inv_1                ``spare_NNN_inv_0``, ``spare_NNN_inv_1``
NAND, NOR                sg13g2_nand2_1, nor2_1      ``spare_NNN_nand2``, ``spare_NNN_nor2``
AOI, OAI                 sg13g2_a21oi_1, o21ai_1     ``spare_NNN_aoi21``, ``spare_NNN_oai21``
XOR, multiplexer         sg13g2_xor2_1, mux2_1       ``spare_NNN_xor2``, ``spare_NNN_mux2``
buffers                  sg13g2_buf_1, buf_4         ``spare_NNN_buf1``, ``spare_NNN_buf4``
flop (some groups)       sg13g2_sdfrbpq_1            ``spare_NNN_flop``
clock gate (some)        sg13g2_slgcp_1              ``spare_NNN_clock_gate``
tie cells                sg13g2_tielo, tiehi         ``spare_NNN_tielo_K``, ``spare_NNN_tiehi``
=======================  ==========================  ============================================

Every input of an unused combinational spare sits on one of its group's low nets
(``spare_NNN_low_K``, at most eight pins each), and its output is on no net. The flow writes the list
of spares with their places and clock domains to ``spares.tsv`` in the results folder.

Describing a change
~~~~~~~~~~~~~~~~~~~

The change of a metal-only ECO stands in ``eco/NAME/changes.txt``, one command a line, with ``#``
starting a comment:

==================================  ===========================================================
Command                             Effect
==================================  ===========================================================
``net NAME``                        Creates a new signal net.
``connect INST/PIN NET``            Moves the pin to the net. A spare input is cut from its tie
                                    net this way.
``disconnect INST/PIN``             Takes the pin off its net. An input must not be left open.
``redrive NET INV_A INV_B``         Puts two spare inverters behind the driver of ``NET``: the
                                    first inverter's input joins ``NET``, and every load of
                                    ``NET`` moves to the second inverter's output. The new nets
                                    are named ``INV_A_y`` and ``INV_B_y``.
==================================  ===========================================================

For example, ``redrive _021553_ spare_017_inv_0 spare_017_inv_1`` re-drives net ``_021553_``
through the two inverters of group 017, which leaves the function as it was. ``redrive`` takes only
unused inverters of the spare list, and a net that reaches no port. Once all lines are applied,
every net that the change touched must have exactly one driver, and no input that it touched may be
open. ``make metal-eco-candidates ECO=NAME`` lists nets of logic cells whose pins all lie within
20 um of a group with two free inverters, with the clock domain and the setup slack through each,
which helps to choose one. Keep the re-driven net short: the router must reach every load from the
spare.

Applying and routing
~~~~~~~~~~~~~~~~~~~~

``make metal-eco ECO=NAME METAL_ECO_BASE=DIR`` applies the change, where ``DIR`` holds the release's
``6_final.odb``, ``.def``, ``.gds``, ``.v`` and ``.sdc`` and its ``spares.tsv`` (by default the
results folder of the build). The released files are only read, and their hashes are checked after
the run. The script ``eco/metal/metal_eco.tcl`` does the following in the layout tool:

1. It reads the cells' slow-corner Liberty, the routed database and the release's constraints. The
   router needs the timing views to reach pins that it routed before. Without them, one net of the
   layout of release 1.1 routed again was left open at its driver, which the full route had reached.
2. It opens an incremental global route, applies the change line by line, and lifts and then
   restores the ``dont_touch`` of the spares and tie nets that it changes. No instance is added,
   removed, resized or moved.
3. It removes the wires of every net that the change touched, closes the incremental global route
   and runs the detailed route. The router keeps all other wires but may move some of them aside.
   It must not cure an antenna with a new cell, so the tool settings keep it to metal bridges
   (``METAL_ECO_ROUTE_ARGS`` in ``tools/tools.mk``).
4. It fails if a router violation or an antenna violation is left, or if a touched net with two or
   more pins has no wire.

The result is written as ``6_1_fill.odb`` of the flow variant ``meco_NAME``, with the release's
constraints, and the flow's final report and GDS merge write ``6_final.def``, ``.v``, ``.spef`` and
``.gds`` there. The DEF of the ECO is then compared with the released one
(``eco/metal/compare_def.py``). The comparison fails if any instance was added, removed, resized or
moved, if a pin, special net, blockage, row or track differs, or if a net that the change touched
kept its old wires. It lists every signal net whose wiring differs, which is the list of nets routed
again: those that the change touched and those that the router moved aside
(``build/metal_eco/NAME/def_compare.txt`` and ``rerouted_nets.txt``).

Checks
~~~~~~

``make metal-eco-check ECO=NAME METAL_ECO_BASE=DIR`` runs every check, even after one has failed:

==========================  ======================================================================
Check                       Passes when
==========================  ======================================================================
``metal-eco-xor``           The GDS XOR against the released GDS is empty on every base layer. Each
                            layer is named from the kit's layer table (``sg13g2.lyp``); Metal1 to
                            Metal5, TopMetal1 and 2, Via1 to Via4 and TopVia1 and 2 count as metal,
                            and every other layer, wells, active, poly, implants, contacts and
                            markers included, as base. A layer that the table does not name fails.
                            Labels are compared as a list, since they have no area. The report
                            counts the metal and via layers that changed.
``metal-eco-frozen``        The sign-off's ``frozen`` check against the released DEF keeps logic,
                            placement, clock tree, pins, outline and base layers.
``metal-eco-decks``         The sign-off's DRC and LVS pass on the ECO's GDS.
``metal-eco-equiv-base``    The ECO's final netlist is proved equal to the released one, register by
                            register, with every clock and no input held, so the scan paths are
                            compared too. This takes seconds.
``metal-eco-equiv``         The netlist of the ECO's database is proved equal to the RTL, as
                            ``make equiv`` does (``tools/README.rst``, "Equivalence"), with the
                            synthesis stages as hints (``METAL_ECO_EQUIV_HINTS``). On release 2.0 it
                            took 58 minutes with four threads, so the rule allows 90
                            (``METAL_ECO_EQUIV_SECONDS``).
==========================  ======================================================================

The sign-off runs use the ECO's own configuration, ``eco/NAME/kenora_rx.toml``, which includes
``signoff/kenora_rx.toml`` and adds a ``[frozen]`` table whose ``start`` is ``$base/6_final.def``.
The make rules set ``results`` to the ECO's variant and ``base`` to the released folder, and give
each run its own output folder under ``build/signoff/``. ``make metal-eco-timing`` runs the
sign-off's ``slack`` check on the released layout and on the ECO's, one after the other.

``make metal-eco-selftest`` plants one fault for each of the project's own checks and expects each
to fail: an XOR against a copy of the released GDS with one cell moved by a site must report Activ
among the differing base layers, a DEF with one more net moved by a track must add exactly that net
to the list of nets routed again, a DEF with one cell moved must fail the comparison, and a change
that puts a spare inverter's output on its tie net must stop the script on the net's second driver
before anything is written, and a copy of the ECO's netlist in which the load of a re-driven net
skips the second inverter must be found not equivalent to the released netlist.

Functional fixes on the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix in metal and via layers alone keeps a folder like any other ECO, with the RTL patch first and the
change on the spares written from it. Release 2.1 (``eco/release_2_1``) is the first one. We map a fix
this way:

1. Patch the RTL, the bench and the unit tests (``*.patch``), and write a unit test that fails on the
   released RTL and passes on the patched one. Keep every register name of the release, so that the
   sign-off's equivalence check pairs the registers. A new register becomes a spare flop.
2. Find the released gates whose function changes and the nets that carry the new inputs. A net of
   the layout is used only where its function is known, such as a register output, a buffered or
   inverted copy of one, or a gate that the patch names. Count the spares of each kind within the
   reach of those cells (specification, "Spare cells": 130 um for a gate, 260 um for a flop), and
   time the new paths on the released layout before any change is made.
3. Write the change with a script that reads the released netlist, DEF and spare record
   (``eco/release_2_1/map_fix.py``), so that it finds the gates and nets by their function and stops
   when a spare is out of reach or a net would take more than eight loads. A NAND2 function can also
   be taken from an OAI21 with its OR inputs joined or from an AOI21 whose B1 stays on its tie net, and
   a 2-input OR from a multiplexer that selects one input with itself. The script's output is
   ``changes.txt``, which is committed, and ``make metal-eco-release`` writes it again and stops if
   it differs.
4. A used spare flop keeps its clock, its place on the scan chain and its tie-high on RESET_B, and
   takes the block's synchronous reset through its data logic. Every input that the change uses is
   cut from its tie net. An input left on the group's tie-low net is a constant of the change, and
   ``make check-spares SPARE_USED=eco/NAME/changes.txt`` lists each one.
5. Set the goal on the nets routed again from the nets that the change touches, with a margin for
   the wires that the router moves aside, before the first route.

``make metal-eco-release ECO=NAME`` builds the released layout, copies the tree with the patches
applied and the released build folder to ``build/eco/NAME``, synthesizes the patched RTL there,
writes the change again, applies it to the released routed database (``make metal-eco`` in the
copy), puts the result in place of the copy's final views, and runs the GDS XOR and the picture of the
changes. ``make metal-eco-signoff ECO=NAME`` then writes the copy's hand-off views, runs the sign-off
command with the fix's configuration under ``--release`` (results from the copy, base from
``build/released``), and runs the checks, with the used spares, and the unit tests in the copy.
``make signoff`` does both for every fix in ``METAL_ECOS`` (``eco/metal/metal_eco.mk``).
