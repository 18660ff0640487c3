ECOs after release
==================

Once the design is released, make must still rebuild the released database from the frozen RTL and
scripts, so a later change never edits them. An ECO (a functional or a metal-only change) is kept in
a folder of its own, ``eco/NAME/``, and make applies it to a copy of the tree that starts from the
released routed database. The copy then runs the same ECO stage as the release, followed by the
final stage and the GDS. The stage itself is described in the specification, section "ECO stage".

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
