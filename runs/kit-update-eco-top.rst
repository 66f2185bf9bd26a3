Kit-update ECO of the top: on the frozen T23 (not routed)
=========================================================

The ECO of the top on T23 never routed. It was made on the frozen T26 as
T26E, with both routing stages routing the whole top from its guides
(``kit-update-eco-t26.rst``).

The top's ECO runs through make (``make aphidel_hs-eco-check``) on the
frozen copy of T23's final database (``build/eco/aphidel_hs/frozen``, made by
``make aphidel_hs-eco-freeze``), with the partition's ECO views (P12E). Its
``view`` stage passes and its ``before`` stage timed the frozen top under the
scaled rules at setup -16.0 ps at SS in the functional mode (7 endpoints,
``u_result_merge.result_victim_tag[16]``), 4 slew pins and hold met
(``t23-top-partition-hold.rst``); redone after ``cee9f1a`` changed the ECO's
make rules, it gave the same table. No swap has yet routed to the end, so the
repair, final and check stages, the ECO's sign-off and its own checks have not
run, and there is no ECO layout picture.

Banned cells at the top
-----------------------

The swap stage finds the same cells each time (``6_1_swap.log``)::

    ECO: 46 INVx1_ASAP7_75t_L replaced by INVx2_ASAP7_75t_L
    ECO: 1950 INVx1_ASAP7_75t_R replaced by INVx2_ASAP7_75t_R
    ECO: 756 AOI21x1_ASAP7_75t_R replaced by AOI22x1_ASAP7_75t_R
    ECO: 7 INVx1_ASAP7_75t_SL replaced by INVx2_ASAP7_75t_SL
    ECO: 74 AOI21x1_ASAP7_75t_SL replaced by AOI22x1_ASAP7_75t_SL
    ECO: 100 AOI21x1_ASAP7_75t_L replaced by AOI22x1_ASAP7_75t_L
    ECO: 930 tie cells added
    ECO: 2933 cells resized, 930 added, 589 of the resized cells moved (at most 1.350 um), 7421 nets to route again

2,003 inverters below x2 and 930 ``AOI21x1``, each of the latter rebuilt as
an ``AOI22x1`` with its second AND input tied high.

Swap runs
---------

.. list-table::
   :header-rows: 1
   :widths: 6 30 40 24

   * - Run
     - Routing step
     - Router's violations after its passes
     - Outcome
   * - 1
     - as in the partition's ECO
     - 9,080 (20 minutes), then stopped in the second pass
     - no result; stopped to land the last session
   * - 2
     - same
     - 9,080, 1,315, then ``DRT-1231`` in the third pass
     - stopped, 53 minutes in
   * - 3
     - pin access first; after DRT-1231 the named nets unwired and
       ``detailed_route`` called again in the same session (``0b847f5``)
     - first route as run 2 (no pin found without an access point, the same
       ``DRT-1231``); second route 10,328, 2,528, 2,377, 1,238, 1,211, then
       1,208 through pass 64
     - failed by the route check, 1 hour 39 minutes, peak 39.6 GB

Run 2's router stopped with::

    [ERROR DRT-1231] Pin u_forward_table.g_entry\[5\].way\[1\]$_DFF_P_/SE does not have access point

The pin is a scan enable input on ``net25118`` (66 pins), which the swap did
not touch: the router ripped the net up in its third pass near a change. On
the frozen database that pin has one preferred access point after
``pin_access``, and pin access after the swap's placement found no
standard-cell pin without one, so the proactive step of run 3 unwired
nothing and the first route stopped in the same place. Run 3 then unwired
``net25118`` and called ``detailed_route`` a second time in the same
session. That route began from the first one's state: it stood at 1,208
violations from its sixth pass to its 64th, 887 of them spacing between a
signal or clock net and the ``VDD`` or ``VSS`` rails on M1 to M3 (1,017
metal spacing, 102 end-of-line keep-out, 66 shorts, 23 others in
``6_1_swap_drc.rpt``). The route check failed the stage, as it should.

The retry now runs in a new session (``cee9f1a``): a route that stops on
DRT-1231 adds the named nets to ``reports/6_1_swap_unreachable.txt`` and
fails, ``eco/route_retry.sh`` runs the swap again (at most three runs in
all), and each run unwires the nets listed there before it routes. The list
in the build folder was seeded with ``net25118``, the net that run 3's log
named, so that the next run starts where a retry would; a run from an
empty build folder finds it itself at the cost of one stopped run.

The routing changes made make redo the partition's ECO twice
(``kit-update-eco-partition.rst``); each time its routers left the same
violation counts after each pass and its ``check`` stage gave the same
figures (the databases themselves were not compared). Its sign-off was run
again after the first redo only.

Not done
--------

* The top's swap with the new retry, then the repair, final and check
  stages, and the ECO's own targets at the top (no banned cell, macros as
  frozen), measured by the ``check`` stage.
* ``signoff run signoff/aphidel_hs_eco.toml --record`` and the ECO's own
  checks at the top (flat timing at SS and FF in both modes on the ECO
  netlists and parasitics, scan shift, summed IR drop, floorplan, SLVT).
* The ECO's layout picture (``make aphidel_hs-eco-image``).
