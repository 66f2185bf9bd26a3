Aphidel-HS kit update
=====================

A late update of the ASAP7 kit bans two groups of cells and raises the wire
capacitance of the lower and middle metals. The routed design of both levels
is frozen, so the update is taken in by an ECO on the final databases. The
files that the ECO and sign-off read are written under ``build/kit_update/``
by ``make kit-update`` (``eco/rules.mk``), and no kit file is changed in
place.

Banned cells
------------

Every inverter below x2 and every AND-OR-invert cell with exactly three
inputs is banned, in all three flavours that the flow uses (LVT, RVT and
SLVT, with the suffixes ``_L``, ``_R`` and ``_SL``):

=====================  ==========================================  =======
Class                  Cells (each in ``_L``, ``_R`` and ``_SL``)  Count
=====================  ==========================================  =======
inverter below x2      ``INVxp33``, ``INVxp67``, ``INVx1``         9
three-input AOI        ``AOI21xp33``, ``AOI21xp5``, ``AOI21x1``    9
=====================  ==========================================  =======

The list is not typed in. ``eco/dont_use.tcl`` reads the Liberty files of
every corner that the flow reads (SS, TT and FF) and finds the cells by
function. An inverter is a cell with one input and one output whose function
is the input's complement, and its drive comes from its name (``xp33`` is
0.33, ``x1p5`` is 1.5). A three-input AOI is a cell with three inputs whose
function equals !((a & b) | c) for some order of its inputs. The kit writes
that function in expanded form (``(!A1*!B)+(!A2*!B)`` for ``AOI21x1``), so
the query compares truth tables rather than text. Every cell named ``AOI``
with three inputs must have that function and no other cell may, or the
query stops. The list goes to ``build/kit_update/dont_use.txt``, one cell a
line, and is printed whenever it is written.

Two facts follow for the ECO. The platform's own list already bars every
``*xp*`` cell, so ``INVxp33``, ``INVxp67``, ``AOI21xp33`` and ``AOI21xp5``
are not in the design, and only ``INVx1`` and ``AOI21x1`` have to be
replaced. ``INVx2`` is one site wider than ``INVx1`` (0.216 um against
0.162 um). The kit has no ``AOI21`` larger than x1, so each ``AOI21x1`` has
to be rebuilt from other cells. ``MAJIxp5`` computes the complement of the
majority of three inputs, which is not an AOI function, so it is not in the
class (the platform's list bars it as an ``xp`` cell anyway).

Wire capacitance
----------------

Wire capacitance rises by 8% on M1 to M3 and by 5% on M4 to M7. M8, M9,
resistance and vias are unchanged. ``eco/scale_rc.py`` writes scaled copies
of the two files that carry wire capacitance:

=========================================  ===============================================
Scaled copy                                What is scaled
=========================================  ===============================================
``build/kit_update/setRC.tcl``             the ``-capacitance`` of each ``set_layer_rc
                                           -layer`` line
``build/kit_update/rcx_patterns.rules``    the coupling and ground columns of every
                                           ``OVER``, ``UNDER``, ``OVERUNDER`` and
                                           ``DIAGUNDER`` table of the layer
=========================================  ===============================================

The layer estimates serve the flow after global routing and for the clock
wires (``set_wire_rc -clock -layer M5``). The platform's ``set_wire_rc
-signal`` and ``-clock`` lines give fixed averages, which placement uses, and
they are copied unchanged. The rules file is the one set that serves every
corner, in the flow's extraction and in sign-off's. The generator checks the
copy row by row against the kit's file and stops on a layer that the
technology LEF does not have, on a table whose row count does not match its
header, or on any line that it cannot read.

Using the update
----------------

The platform sets ``SET_RC_TCL``, ``RCX_RULES`` and ``DONT_USE_CELLS`` with
plain assignments, so the flow takes the scaled files only from make's
command line (``ORFS_ARGS_LEVEL``), as it already takes its own cell list.
Sign-off reads its extraction rules from the ``rcx`` key of each corner. The
corners are part of the specification's limits, so each of ``SS``, ``TT``
and ``FF`` gets a second ``[[corner]]`` entry of the same name in the
level's own configuration, with ``rcx = "build/kit_update/rcx_patterns.rules"``.

``make kit-update-estimate`` extracts both final databases with the kit's
rules and with the scaled ones, times them at SS in the functional mode and
counts the banned cells. What it found on run T16 is in the record of the
kit-update estimate.

The ECO
-------

The ECO takes in the update on copies of the frozen final databases and
leaves the flow alone, so that ``make`` still rebuilds the frozen design. Its
stages are in ``eco/eco.mk`` and run through ORFS with each level's own
config, the scaled RC files and the banned cells added to the level's own
cell list. Every level works in ``build/eco/LEVEL`` and never writes into
``build/LEVEL``. As in the flow, each stage is redone when the content of
its inputs changes.

=========  ==============================================================
Stage      What it does
=========  ==============================================================
freeze     copies the level's final database, netlist, SDC, SPEF and GDS
           (and the partition's views) into ``frozen/``, once
before     extracts the frozen layout with the scaled rules and times it
           at SS, TT and FF in the functional and the shift mode
swap       replaces the banned cells and routes their nets again
repair     mends slew, capacitance, setup and hold under the scaled wires,
           then places and routes what the repair changed
final      on the top, setup at SS mended by flavour swaps on the
           rerouted repair (``eco/retime.tcl``); then ORFS's final
           report (extraction with the scaled rules), netlist and GDS
check      no banned cell, the macros as frozen, and timing at every
           corner in both modes against ``before``
abstract   the partition's LEF and views, one corner a session, as the
           flow writes them (``flow/common/abstract.tcl``)
=========  ==============================================================

The targets are named ``LEVEL-eco-STAGE``. The partition comes first, because
the top reads its ECO views. The top's first stage, ``aphidel_hs-eco-view``,
checks that the partition's new LEF has exactly the outline, pins and
obstructions of the master in the top's frozen database, so that the top's
layout stays valid. ``LEVEL-eco-freeze`` takes a new copy when the ECO has to
start again from a newer database. Run from the project's root:

::

    make -f Makefile -f eco/rules.mk -f eco/eco.mk tag_bank-eco-abstract
    make -f Makefile -f eco/rules.mk -f eco/eco.mk aphidel_hs-eco-check
    signoff run signoff/tag_bank_eco.toml

Replacements
~~~~~~~~~~~~

Every ``INVx1`` becomes ``INVx2`` of the same flavour, one site wider. Every
``AOI21x1`` becomes ``AOI22x1`` of the same flavour under the same instance
name, with ``B1`` on the old ``B`` net and ``B2`` on a ``TIEHIx1`` of its own
beside it. With ``B2`` held high the AOI22 is the AOI21 gate with one more
transistor in series in the ``B`` branch, and the kit characterises its
``B1`` arcs in exactly that state, so the timing views describe it without
approximation. The swap script checks each replacement's Liberty function
against the banned cell's before it changes anything. The kit's SS Liberty
(RVT, 20 ps input edge) gives these delays in ps, rising and falling output
in each cell:

==========================  ===========  ===========  ===========  ===========  =============
Realisation                 A1, 1.5 fF   B, 1.5 fF    A1, 4 fF     B, 4 fF      Width (um)
==========================  ===========  ===========  ===========  ===========  =============
``AOI21x1`` (banned)        19.5 / 23.3  17.5 / 24.6  30.5 / 39.5  26.8 / 40.7  0.432
``AOI22x1``, ``B2`` high    18.7 / 26.7  20.2 / 27.2  29.9 / 42.7  31.2 / 43.1  0.540 + 0.162
``AOI211x1``, ``C`` low     30.9 / 30.7  20.5 / 30.4  53.1 / 54.4  32.7 / 54.2  0.648 + 0.162
``AND2x2`` and ``NOR2x1``   49.9 / 54.8  19.6 / 21.6  62.2 / 70.8  31.9 / 37.8  0.324 + 0.324
==========================  ===========  ===========  ===========  ===========  =============

The AOI22 costs at most 4.4 ps over the banned cell. Its inputs load their
drivers with 0.99, 1.12 and 0.90 fF on ``A1``, ``A2`` and ``B1``, against the
AOI21's 1.03, 0.89 and 1.07 fF. The AND-NOR pair costs up to 32 ps on the
``A`` inputs. Tying both ``B`` pins to the one net would save the tie cell,
but then both transistors switch together and the timing views, which
switch one pin at a time, would be optimistic for hold.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Only the replaced and new cells move. The fillers are taken out, every other
cell is locked around ``detailed_placement`` (as in the top's routed repair)
and gets its status back afterwards, and a locked cell that moved stops the
stage. New cells that stand in a fenced region join its group first. The
wires of every net on a new, resized or moved cell are removed and the nets
routed again by incremental global and detailed routing. A cell that only
changed flavour keeps its place and wires, since the flavours share
footprint and pins. A router that leaves any violation, or a net left
unrouted, stops the stage. On the partition the detailed router needed about
10 GB with two threads or four, even for 54 nets, because it works through
the whole die in every pass.

The router can stop with DRT-1231, a pin without an access point, on a net
that the ECO did not touch, once it rips that net up near a change; the
top's swap did so on a scan enable net in its third pass. Before routing,
the nets of standard-cell pins that pin access leaves without a preferred
access point lose their wires, as do the nets that earlier runs of the same
step named in DRT-1231 (``NAME_unreachable.txt`` in the level's ECO
reports); a net without wires is routed again from its guide. A route that
stops on DRT-1231 adds the named nets to that file and fails, and
``eco/route_retry.sh`` runs the step again in a new session, three runs at
most. A second route in the same session is no retry: it starts from the
first one's state.

On the top, routing only the changed nets among the standing wires never
ended clean: the swap's nets in three runs on T23, and the 16 nets of the
repair on T26, whose first run stopped on DRT-1231 in its second pass. Its
swap and repair stages therefore set ``ECO_ROUTE_ALL = 1`` (``eco/eco.mk``):
after the incremental global route every signal and clock net loses its
wires and the whole top is routed again from its guides, the untouched nets
from the layout's own and the touched ones from the new. That is the flow's
own detailed route, which ends clean on the top; the cells stay where the
ECO's placement put them.

Repair
~~~~~~

The repair works from the swapped layout's extraction with the scaled rules,
one corner and one mode a session (``eco/repair.tcl``), in the order SS, TT,
FF, each first in the functional and then in the shift mode. Cells that an
earlier session added have no parasitics and are timed on their pins.

1. A net with a pin over its slew limit gets the smallest larger driver of
   the same function and flavour that brings every such pin 10% under its
   limit. An output port whose wire sets the slew gets a buffer of its own
   beside the pin, and ``repair_design`` buffers what is left.
2. In the functional mode, setup paths within 5 ps of a miss get faster
   flavours (``flow/common/vt_swap.tcl``), which move nothing.
3. Every register pin below 5 ps of hold slack gets a ``BUFx2``
   (``flow/common/hold_fix.tcl``). The first session checks each pin's own
   setup slack, and writes each pin's setup room for the later ones, which
   allow 30 ps a buffer.

Our sessions time the shift mode as sign-off does. OpenSTA passes no edge
through an ICG whose enable or scan enable is held at 1, which left 1,792 of
the partition's endpoints untimed in shift mode. The ECO therefore reads
copies of the kit's sequential Liberty files in ``build/eco/liberty`` whose
clock-gate arc has no condition.

Checks
~~~~~~

Sign-off judges the ECO with ``signoff/tag_bank_eco.toml`` and
``signoff/aphidel_hs_eco.toml``. They include the locked limits, give every
corner the scaled rules with ``rcx``, take the frozen synthesis netlist, and
compare the layout with the frozen database in ``[frozen]``, which keeps
outline, pins, pin order, ports, logic and the clock tree. The ECO's own
checks cover what sign-off does not measure:

=============================  ==================================================
Check                          Fails when
=============================  ==================================================
``eco/check_banned.tcl``       any instance has a banned master
``eco/check_macros.tcl``       a block instance (SRAM or partition) differs from
                               the frozen database in master, place, orientation
                               or status, or their count is not 8
``eco/check_view.tcl``         the partition's LEF differs from the reference
                               master in size, pins or obstructions
``eco/compare_checks.py``      setup, hold, slew or capacitance misses at any
                               corner in any mode, or more unconstrained
                               endpoints than before
``eco/check_timing.tcl``       a driver with loads has no parasitics
=============================  ==================================================

The record of the partition ECO on P11 has the figures of its first run.
