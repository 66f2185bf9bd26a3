P11 and P12: the partition's boundary with the top
==================================================

Run T16 showed three faults at the boundary between the top and the
partitions, all in the partition's constraints and views rather than in its
logic. Flat timing read -44.5 ps of setup at SS from ``u_issue_stage`` into
``u_bank7``'s ``in_busy[2]``, where the top's sign-off, with the partition as
its timing view, read +13.4 ps on the same pin. The four hold buffers on that
input cost 114 ps at SS. And ``u_bank2``'s ``rsp_victim_tag[18]`` left the
partition at 329 ps into 48 fF, which became 406 ps at the head's gate.

Diagnosis
---------

The views are written from the final database, one corner a session and from
an SDC without ``set_driving_cell``, but at 0 ps input slew. Their checks are
single values, so they hold only at the slew they were written at. The spine
left 176 ps at ``u_bank7/req_busy[2]``::

   view, top session   arrival at u_bank7/req_busy[2]   1520.84 ps, slew 176.6 ps
                       clk pin 1505.17, setup arc -59.09     slack   +13.43 ps
   flat                the same arrival, then 183.7 ps to the flop's D
                       (hold6788 70 ps on the slow edge)     slack   -44.50 ps

The view implied 125.8 ps inside the partition for a path that takes 183.7 ps
with the real edge. The hold buffers came from the partition's input minimum
of 0 ps, against which it repaired every input for the nearest column, while
the far columns' inputs arrive 172 to 350 ps after their clock pin at FF.

Fix
---

* The top owns hold on the partition inputs: their minimum input delay is
  50 ps (``constraints/tag_bank.sdc``, and the sign-off budget
  ``input_ns = [0.05, ...]``), and the top buffers its own short paths.
* The top drives every partition input from a BUFx4f beside the pin
  (``flow/aphidel_hs/global_place.tcl``). The views are written at 25 ps
  (SS), 12 ps (TT) and 8 ps (FF) input slew, and their 55 signal inputs carry
  ``max_transition : 25`` (``flow/common/abstract.tcl``).
* The outputs drive 48 fF, and the flow aims them at 100 ps. Sign-off holds
  them to 240 ps, the top's 320 ps less the 80 ps that 170 um of spine adds.

P11 kept P10's floorplan and placement, since a change of constraints alone
left the synthesized netlist the same and the floorplan stage did not depend
on the SDC. Its outputs missed 100 ps on 60 pins (264 ps at SS). The floorplan
stage of both levels now depends on the SDC that synthesis passes on, and P12
rebuilt the partition from its floorplan. It was built twice, in two build
folders, and the netlists, views and LEF came out byte for byte the same (the
SPEF differs only in its date line).

Results
-------

=================================  ===============  ===============
Figure                             P10              P12
=================================  ===============  ===============
``req_busy[2]`` setup arc, SS      -59.1 ps         -167.0 ps
``req_busy[2]`` hold arc, FF       85 ps            128 ps
Hold buffers in the partition      1,784            1,606
Worst output slew at SS, 48 fF     329 ps (top)     201 ps
Setup at SS, sign-off              +55.8 ps         +60.4 ps
Hold, sign-off                     +11.2 ps         +9.6 ps
Cell area                          --               2,625.8 um2
=================================  ===============  ===============

P12's first whole ``signoff run`` passed 28 checks and failed only
electrical, on the 100 ps limit that sign-off then read (54 outputs over it at
SS, worst ``scan_out[3]`` at 201 ps). With that limit at 240 ps in the
sign-off modes, a second whole run with ``--record`` gave SIGNOFF PASS (28
checks passed, the figures in ``runs/signoff.csv``), with the bench, coverage
and mutant draw of the new SRAM-fault tests. The SRAM paths rest on the
typical-only SRAM model and are estimates.
