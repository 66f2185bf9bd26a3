Kit-update estimate on T16: banned cells and scaled wire capacitance
====================================================================

Before the ECO for the kit update we measured what the update does to the
routed design of record. We read the final databases of T16 (the top) and
P10 (the partition) and changed nothing in them. Their sha256 sums start
``26115099a33f`` and ``e81854cf1743``, and the partition's SS view starts
``cf0a8a1eeea0``. ``make kit-update`` wrote the banned list and the scaled
RC files (the bans and factors are in Aphidel-HS kit update).
``make kit-update-estimate`` then counted the banned cells and extracted each
level twice in sessions of their own, once with the kit's rules and once with
the scaled ones, in the same way as ``flow/common/extract.tcl``. Each
extraction was timed by OpenSTA at SS in the functional mode. Both were run
as ``make -f Makefile -f eco/rules.mk`` because the Makefile does not include
the fragment yet. The partition was timed with the SDC that P10 was signed
off with, that of ``6ab5532`` (see below).

The baseline reproduces sign-off. With the kit's rules, both SPEF files
equal sign-off's parasitics of T16 and P10 byte for byte, apart from the
date line. Setup comes out at +0.4 ps at the top and +55.8 ps in the
partition, as sign-off read them.

Banned cells
------------

Only ``INVx1`` and ``AOI21x1`` occur, since the platform's list already bars
every ``xp`` cell. The die column counts the top's own cells plus eight
partitions.

========================  ========  ==========  =======
Master                    tag_bank  aphidel_hs  die
========================  ========  ==========  =======
``INVx1_ASAP7_75t_R``     1,161     1,945       11,233
``INVx1_ASAP7_75t_L``     38        45          349
``INVx1_ASAP7_75t_SL``    3         12          36
``AOI21x1_ASAP7_75t_R``   50        757         1,157
``AOI21x1_ASAP7_75t_L``   9         110         182
``AOI21x1_ASAP7_75t_SL``  6         63          111
inverters below x2        1,202     2,002       11,618
three-input AOI           65        930         1,450
standard cells            18,396    70,111      217,279
========================  ========  ==========  =======

The other twelve banned masters (``INVxp33``, ``INVxp67``, ``AOI21xp33``
and ``AOI21xp5`` in each flavour) have no instance at either level.

Top timing
----------

The top was timed three ways: with the kit's rules and the flow's partition
view, with the scaled rules and the same view, and with the scaled rules and
a partition view written in the same way from the partition's scaled
parasitics (``eco/view.tcl``; from the kit's parasitics it reproduces the
flow's view byte for byte).

===================================  =========  ============  ================
Setup at SS, func                    Kit rules  Scaled wires  Scaled, with the
                                                              scaled view
===================================  =========  ============  ================
worst slack (ps)                     +0.4       -34.1         -36.7
total negative slack (ps)            0          -388.0        -431.1
failing endpoints                    0          45            46
===================================  =========  ============  ================

The loss is in the spine. The paths from the partitions' result outputs to
the result register lose about 33 ps (median), against 2 to 5 ps for most
other paths. By class, with the scaled view:

==================  =========  ========  ======  ===========  ============  =======
Class               Endpoints  Kit (ps)  Scaled  Median loss  Largest loss  Failing
==================  =========  ========  ======  ===========  ============  =======
spine from banks    82         +0.9      -36.7   33.4         41.2          17
head                27,045     +1.4      -13.2   2.3          21.6          20
from ports          703        +0.4      -12.3   3.9          16.7          4
spine to banks      400        +13.4     -3.3    5.2          22.3          5
to ports            670        +257.4    +252.6  3.8          8.2           0
==================  =========  ========  ======  ===========  ============  =======

The ten worst endpoints with the scaled rules:

========  ========  ======  ==============================================================
Kit (ps)  Scaled    Change  Path
========  ========  ======  ==============================================================
+0.9      -36.7     -37.6   ``u_bank7/rsp_ecc_fatal`` to ``u_result_merge.result_ecc_fatal``
+2.9      -36.0     -39.0   ``u_bank3/rsp_victim_dirty[2]`` to ``result_victim_dirty[2]``
+7.2      -30.4     -37.6   ``u_bank3/rsp_way[0]`` to ``result_way[0]``
+8.7      -29.0     -37.8   ``u_bank3/rsp_way[1]`` to ``result_way[1]``
+4.4      -28.6     -32.9   ``u_bank3/rsp_victim_tag[9]`` to ``result_victim_tag[9]``
+16.6     -24.6     -41.2   ``u_bank7/scan_out[3]`` to ``u_d2d_tx.d2d_tx_flit[352]/SI``
+14.5     -21.2     -35.7   ``u_bank7/rsp_victim_tag[1]`` to ``result_victim_tag[1]``
+16.7     -20.3     -37.1   ``u_bank3/rsp_owner[2]`` to ``result_owner[2]``
+14.9     -18.8     -33.7   ``u_bank3/rsp_victim_tag[12]`` to ``result_victim_tag[12]``
+1.4      -13.2     -14.5   ``u_issue_stage.issue_reservation[5]`` to ``u_forward_table.read_entries_free``
========  ========  ======  ==============================================================

Before the update the ten worst were three of the spine paths above
(``rsp_ecc_fatal``, ``rsp_victim_dirty[2]`` and ``rsp_victim_tag[9]``), the
issue path at the bottom, four paths from ``mesh_rsp_ready`` into
``u_d2d_rx.data_entry`` (+0.4 to +5.5 ps, after the update -12.3 to -8.6 ps),
one from ``u_mesh_ingress.request_set[5]`` (+4.9 ps, after it -7.8 ps) and one
from ``mesh_req_addr[33]`` (+6.3 ps, after it +2.1 ps).

The worst path shows where the 37.6 ps go. Its spine wire, four buffers to
the result OR and three after it, takes 25.5 ps longer. The far partition's
clock arrives 13.0 ps later at launch and the result register's 4.1 ps later
at capture, which costs 8.9 ps of skew. The partition's own clock-to-output
grows by 2.8 ps, and the register's setup time by 0.4 ps with the slower
edge at its input. From the report with the scaled view:

::

    585.4  585.4   clock network delay (propagated)
    360.3  945.7 v u_bank7/rsp_ecc_fatal (tag_bank)
          1670.1   data arrival time
    690.6 1690.6   clock network delay (propagated)
           -36.7   slack (VIOLATED)

Partition timing
----------------

===================================  =========  ==========
Setup at SS, func                    Kit rules  Scaled
===================================  =========  ==========
worst slack (ps)                     +55.8      +42.9
total negative slack (ps)            0          0
===================================  =========  ==========

The partition keeps 42.9 ps of the 50 ps reserve that it holds for the
update. Its worst paths are the register paths of the tag select
(``pending_word[37]`` to ``select_match[1]``, -12.9 ps), which lose up to
17.5 ps. Paths into the SRAMs lose up to 16.7 ps, and the port paths, which
the top sees through the view, lose 2.3 ps (outputs) and 4.3 ps (inputs) at
most.

Sign-off with the scaled rules
------------------------------

To check that sign-off takes the scaled rules from its corners, we wrote
scratch configurations that include each level's own one and add an ``SS``,
``TT`` and ``FF`` corner with ``rcx = "build/kit_update/rcx_patterns.rules"``,
and ran ``signoff run ... --only parasitics,slack`` into folders of their own
under ``build/kit_update``. Sign-off read the scaled file
(``Reading extraction model file /work/main/build/kit_update/rcx_patterns.rules``),
and its SPEF equals the estimate's scaled one. At the top it read setup
-34.1 ps at SS on 45 endpoints with -388 ps of TNS, the same figures as the
estimate with the flow's view, which sign-off also uses. Hold at the top under
the scaled rules read -1.3 ps at SS (1 endpoint), -7.7 ps at TT (15) and
-21.5 ps at FF (242 endpoints in func, worst ``g_bank_reset[0]`` into
``u_bank0/rst``), against T16's -1.4, -7.4 and -16.6 ps.

The partition's SDC of ``f070529``, written after P10, gives every output a
48 fF load and a 100 ps slew limit. Sign-off of the partition ran with it on
P10's database and read -7.5 ps at ``scan_out[0]`` with the scaled rules, the
same figure that the estimate reads with that SDC (-5.6 ps with the kit's
rules). That change moves the output paths much more than the kit update
does, and the partition built with it (for T18) has not been estimated.

Own checks on bad inputs
------------------------

===============================  ==================================================  ============================================================
Check                            Bad input                                           Result
===============================  ==================================================  ============================================================
``eco/dont_use.tcl``             no Liberty file                                     ``FAIL dont_use no Liberty files given``
``eco/dont_use.tcl``             the AO libraries alone                              ``FAIL dont_use no inverter cell found``
``eco/dont_use.tcl``             an INVBUF file cut off at line 3000                 ``FAIL``, read_liberty's syntax error at line 3001
``eco/dont_use.tcl``             a cell ``AOI21xp5`` with a NAND3 function           ``FAIL``, name and function disagree
``eco/dont_use.tcl``             RVT libraries with LVT INVBUF only                  ``FAIL dont_use no aoi3 cell found in flavour L``
``eco/scale_rc.py``              ``M11=1.05``, also through ``make kit-update``      ``FAIL scale_rc unknown layer M11``
``eco/scale_rc.py``              a rules table one row short                         ``FAIL``, 11 rows where DIST count is 12
``eco/scale_rc.py``              ``LayerCount 9``                                    ``FAIL``, the technology has 10 routing layers
``eco/scale_rc.py``              a ``set_layer_rc`` on M12, or none on M2            ``FAIL``, unknown layer M12, or no set_layer_rc for M2
``eco/kit_files.sh``             a level config that does not exist                  ``FAIL kit_files: ORFS could not read ...``
``eco/count_cells.tcl``          an empty list, or a NAND2 in it                     ``FAIL``, list empty, or the cell in no class
``eco/compare_timing.py``        endpoint files of different runs                    ``FAIL``, endpoints differ
``eco/extract.tcl``              missing rules file                                  ``FAIL extract: missing /nonexistent``
===============================  ==================================================  ============================================================

What was not checked
--------------------

The estimate times setup at SS in the functional mode only. Hold and the
other corners come from sign-off's slack check alone, and shift mode, flat
timing, slew and capacitance limits under the scaled rules were not looked
at. The flow was not run with the scaled files, so placement and repair
estimates (which also use the unchanged ``set_wire_rc -signal`` averages) are
not part of it. The scaled partition view exists at SS only. The partition's
SRAM arcs rest on the typical-only model, so paths through the SRAMs are
estimates. No cell was replaced, and no ECO was tried.

The partition's build folder was rebuilt for T18 just after these runs, so
its final database and views no longer match the sums above. A new run of
``make kit-update-estimate`` times that partition, and the top of T16 with
the new views.
