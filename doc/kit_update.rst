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
