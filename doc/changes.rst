==============================
Metal-only changes on rca
==============================

1. Purpose
==========

From release 1.2 on, the base layers of ``rca`` (cells, fill, their
places, the pins and the outline) can stay fixed while a change is made in
the wiring alone, from the spare cells that the layout already holds
(specification, section 8.3). This page describes the change stage that
does it, its guards, and how a change is signed off. Section 4 gives the
trial of release 1.2.

2. The stage
============

A change is a flow variant of its own on the routed database of the base,
so that the base's results stay as they are. ``make change CHANGE=NAME``
runs ``flow/change_NAME.tcl`` (or ``CHANGE_SCRIPT``) in these steps, all in
``flow/change.mk`` and ``flow/change.tcl``:

1. The base's final database and constraints are copied into the variant
   ``change_NAME``.
2. The base's own extraction (``build/flow/route/rca_6_final.spef``, which
   is the extraction that sign-off makes of the same DEF: the files differ
   only in their date line on ``route_run25``) is read at both corners,
   so that the change picks its nets on the slack that sign-off reads.
3. Incremental global routing starts, and the change script connects
   spares through ``change_connect`` and ``change_net``, which record every
   net whose pins change. A spare's or a net's ``dont_touch`` is cleared for
   the edit and set again afterwards.
4. Only the recorded nets lose their wires. Global routing ends, and
   detailed routing wires them. Any violation left stops the stage, as
   does any open that the layout tool's wiring check counts.

   A change can instead hold the wires of every net that it does not
   touch (``CHANGE_HOLD_NAME`` in ``flow/change.mk`` names the top layer
   of its own wires). The edited design is then written without the
   touched nets' wires, ``flow/change_held.tcl`` reads it in a scratch
   session in which every other net is special, with its wires and vias
   as special shapes, and routes the touched nets alone with guides up to
   that layer. ``scripts/splice_def.py`` copies their routed statements
   into the edited design, and ``flow/change_finish.tcl`` counts opens,
   sets the ``dont_touch`` flags again and saves it. On the routed base,
   the router otherwise rips up the neighbours of new wires and does not
   converge (run record R15, section 4).
5. Fill is placed again, which finds no gap since no cell moves, and the
   supplies are connected. The result is written as the variant's
   ``6_1_fill`` database, and the flow's own final report, GDS and netlist
   steps follow.
6. The guards (``scripts/check_change.tcl``) compare the variant's final
   DEF with the base's. Every base cell must keep its master, place and
   orientation, no base cell may be removed, every new cell must be a spare,
   the die, rows, blockages and pins must be unchanged, and only the
   recorded nets may have new wires. A failure stops the stage.
7. The change is extracted in the same way as the base, and every routed
   view (``func`` and ``shift`` at SS and FF) reports the whole design and
   the paths through each touched net, for the base and for the change.

``make check-change-guards`` runs two bad changes and requires the guards'
own failure messages: ``tests/cases/change_bad_cells`` resizes a base cell,
moves two fill cells, removes one and adds a cell that is no spare, and
cuts the wires of a net that the change does not touch;
``tests/cases/change_bad_outline`` moves the die edge and a pin.

3. Sign-off of a change
=======================

A change has a sign-off configuration of its own. It includes the limits,
the supply feed points and ``signoff/rca.design.toml`` (modes, macros,
scan, crossings, power settings), names the variant's DEF and GDS as its
built files, and holds them against the release layout with a ``[frozen]``
table::

    [frozen]
    start = "build/flow/final/rca_final.def"
    keep = ["base_layers", "pins", "outline"]

A functional change also names its resynthesised netlist as ``files.synth``
and brings its own RTL, model and testbench changes, which the locked
files of release 1.0 do not hold.

4. Trial of release 1.2
=======================

``make change-trial`` puts one free spare buffer into a two-pin data net
with slack, within 20 um of both of its cells, on the routed layout of
release 1.2 (``flow/change_trial.tcl``). The change has no function. The
net must have four times the routed setup margin and twice the hold margin
of slack (100 ps and 40 ps), so that the buffer cannot bring it near
either. ``make change-trial-signoff`` runs
``signoff/rca_change_trial.toml`` on the result with its own output
folder. The figures of the trial are in the run record of release 1.2.
The trial is not released: ``make gds`` and the release's sign-off do not
read it.

5. Release 1.2.1
================

``make change-wake-cause`` wires ``WAKE_CAUSE`` (interface specification,
section 5.4) from the spares of release 1.2's layout, with the wires of
every other net held and its own on M1 to M4. ``scripts/wake_cause_change.py``
chooses the spares, the tapped nets and the scan links on the base's final
DEF (``flow/change.mk``, ``CHANGE_PREPARE_wake_cause``) and writes the
table ``doc/generated/wake_cause_assignment.rst``, and
``flow/change_wake_cause.tcl`` makes the connections and writes the chain
report of the changed netlist. The change's RTL, model and testbench are
the patches in ``eco/wake_cause/``, which ``make eco-copy`` applies to a
copy, and ``make eco-synth`` synthesises the patched RTL with the
release's script as the change's reference netlist.

``make wake-cause`` makes the change, the patched copy and its synthesis,
the change's hand-off views (``make handoff-wake-cause``, under
``build/change/wake_cause/handoff``) and its own checks (``make
check-wake-cause``). ``make signoff-wake-cause`` adds the change's sign-off,
``signoff/rca_wake_cause.toml``, which holds the layout against release
1.2's final DEF with ``[frozen]`` (base layers, pins, pin order, outline,
ports, and the layers V4 to M9), and has goals of its own: at least 20 ps
of setup slack at SS, at most 53.1 mW, and no cell added, removed, moved
or resized. Its figures are in run record R15.
