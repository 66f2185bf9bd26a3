Runs
====

Each row is a flow run that decided something, with the figures at the last
stage it reached. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup
and the fast corner for hold, against the flow constraints. Figures that rest
on the typical-only SRAM model (derated by 10%) are estimates. Area is the
standard-cell area plus the SRAMs at the partition, and the top's own
cell area at the top. A dash means the stage did not give the
figure. ``history.rst`` keeps the README's longer status, issue and
weakness notes as they stood at run T23.

===== ============= ================ ======= ========= ========= ======== ====== ========== ===============================
Run   Level         Stage reached    WNS ps  TNS ps    Hold ps   Overflow DRC    Area um2   Record
===== ============= ================ ======= ========= ========= ======== ====== ========== ===============================
P0    tag_bank      global place     -106    -10,369   --        --       --     7,709      ``p0-partition-outline.rst``
P1    tag_bank      place            +0.2    0         --        --       --     7,971      ``p0-partition-outline.rst``
P3    tag_bank      clock tree       -152    -83,801   -51       --       --     --         ``p3-partition-clock-tree.rst``
P4    tag_bank      global route     +0.5    0         +15.0     0        --     8,311      ``p3-partition-clock-tree.rst``
P5    tag_bank      final            +14.9   0         +8.0      0        0      8,311      ``p5-partition-route.rst``
P6    tag_bank      signed off       +55.8   0         +10.8     0        0      8,313      ``p6-partition-signoff.rst``
T2    aphidel_hs    global place     --      --        --        --       --     --         ``t1-top-global-place.rst``
T3    aphidel_hs    place            -358    -428,000  +0.5      --       --     9,298      ``t3-top-placement.rst``
T4    aphidel_hs    place            -1.0    -5.1      +0.45     --       --     9,335      ``t3-top-placement.rst``
T5    aphidel_hs    clock tree trial -686    --        -973      --       --     --         ``t5-top-clock-tree-trials.rst``
T6    aphidel_hs    clock tree trial -304    --        -109      --       --     9,198      ``t6-top-clock-tree.rst``
T7    aphidel_hs    global route     +0.08   0         -23.0     0        --     9,383      ``t7-top-route.rst``
T8    aphidel_hs    detailed route   -38.1   -544      -85.8     0        32,591  --         ``t8-top-detailed-route.rst``
T9    aphidel_hs    global route     -1,576  -47,521   -577      0        --     --         ``t9-top-layer-adjustment.rst``
T11   aphidel_hs    global route     -1,163  -36,053   -327      0        --     --         ``t11-top-full-reroute.rst``
T12   aphidel_hs    final, 2 passes  +0.4    0         -55.1     0        3,753  11,360     ``t12-top-route.rst``
T12   aphidel_hs    whole sign-off   +0.4    0         -55.1     0        266    11,361     ``t12-top-signoff.rst``
T13   aphidel_hs    detailed route   -47.2   -4,118    -20.0     0        3,243  --         ``t13-top-slew-repair.rst``
T14   aphidel_hs    sign-off checks  +0.003  0         -19.5     0        872    11,757     ``t14-top-spread.rst``
P9    tag_bank      whole sign-off   +55.8   0         +11.2     0        0      --         ``t15-top-grid.rst``
T15   aphidel_hs    final, 3 passes  -47.1   -2,078    -21.1     0        868    --             ``t15-top-grid.rst``
P10   tag_bank      whole sign-off   +55.8   0         +11.2     0        0      --         ``t16-top-clean-route.rst``
T16   aphidel_hs    whole sign-off   +0.4    0         -16.6     0        0      11,631     ``t16-top-clean-route.rst``
P11   tag_bank      sign-off, failed +52.4   0         +5.1      0        0      --         ``p12-partition-boundary.rst``
P12   tag_bank      whole sign-off   +60.4   0         +9.6      0        0      --         ``p12-partition-boundary.rst``
T18   aphidel_hs    detailed route   +15.6   0         -26.6     0        1      --         ``t18-top-closure.rst``
T19   aphidel_hs    detailed route   --      --        --        0        1      --         ``t18-top-closure.rst``
P12   tag_bank      whole sign-off   +60.4   0         +9.6      0        0      --         ``t20-top-frozen.rst``
T20   aphidel_hs    hold stage       -64.4   -3,962    +3.9      0        --     --         ``t20-top-frozen.rst``
T21   aphidel_hs    hold stage       -76.8   -4,005    +4.1      0        --     --         ``t21-top-output-repeaters.rst``
T21   aphidel_hs    whole sign-off   -26.6   -301.6    -14.9     0        0      --         ``t21-top-output-repeaters.rst``
P12E  tag_bank ECO  whole sign-off   +46.6   0         +10.6     0        0      --         ``kit-update-eco-partition.rst``
T22   aphidel_hs    hold stage       -80.1   -2,834    +2.2      0        --     --         ``t22-top-port-clock.rst``
T22   aphidel_hs    routed repair    +7.2    0         -26.3     0        0      --         ``t22-top-port-clock.rst``
P12   tag_bank      whole sign-off   +60.4   0         +9.6      0        0      --         ``t23-top-partition-hold.rst``
T23   aphidel_hs    hold stage       -79.2   -2,533    +2.2      0        --     --         ``t23-top-partition-hold.rst``
T23   aphidel_hs    whole sign-off   +15.1   0         -5.1      0        0      10,914     ``t23-top-partition-hold.rst``
T23   aphidel_hs    signed off       +7.8    0         +1.1      0        0      10,914     ``t23-top-partition-hold.rst``
P12E  tag_bank ECO  whole sign-off   +46.6   0         +10.6     0        0      --         ``kit-update-eco-partition.rst``
T23E  aphidel_hs    ECO swap, failed --      --        --        --       1,208  --         ``kit-update-eco-top.rst``
P12   tag_bank      whole sign-off   +60.4   0         +9.6      0        0      --         ``t24-top-reset-ports.rst``
T24   aphidel_hs    place, stopped   -237.9  --        --        --       --     --         ``t24-top-reset-ports.rst``
T25   aphidel_hs    hold stage       -587.4  -6,997    +1.8      0        --     --         ``t24-top-reset-ports.rst``
T26   aphidel_hs    hold stage       -186.4  -6,604    +5.8      0        --     --         ``t24-top-reset-ports.rst``
T26   aphidel_hs    signed off       +15.7   0         +3.3      0        0      10,889     ``t24-top-reset-ports.rst``
P12E  tag_bank ECO  whole sign-off   +46.6   0         +10.6     0        0      --         ``kit-update-eco-t26.rst``
T26E  aphidel_hs    ECO repair       -31.3   -98.2     +3.9      --       0      --         ``kit-update-eco-t26.rst``
T26E  aphidel_hs    signed off       +5.1    0         +3.9      0        0      10,984     ``kit-update-eco-t26.rst``
===== ============= ================ ======= ========= ========= ======== ====== ========== ===============================

P0 was made with the flow of commit ``7ec446f`` (the 200 x 86 um outline), P1
to P4 with that of ``330d08b``, P5 with that of ``024e861``, P6 with that of
``64366b1``, T2 with that of ``628b193``, and T3 and T4 with that of
``14e3eb6``. T5 used trial changes that were not committed. T6 was placed with
the flow of ``932f0cf`` on the RTL of ``9fa4bca`` and its tree figures are
before repair; T7 used the RTL of ``157d6ed`` and the flow of ``6460329``. T8
went on from T7's tree with the flow of ``94ce35a``; its timing is at global
route, one corner a session, and its DRC count is the detailed router's after
its first pass, when the run was stopped. T9 used the flow of ``7640937``, and
its figures are the flow's at global route with both corners loaded. T11 used
the flow of ``5ace216`` on T7's tree, with figures at global route with both
corners loaded. T12 was placed again from T7's floorplan with the flow of
``487f508``; its detailed routing stopped after two passes, its DRC count is
the router's, and its timing is the sign-off command's timing checks on the
extracted layout (setup at SS in the functional mode, hold the worst over both
modes and all corners, here the shift mode at SS). The second T12 row is the
whole ``signoff run`` of that layout on the RTL of ``9f26104``; its DRC count
is the deck's, on a sample of 350 of the die's 1,748 windows. T13 went on from
T12's repaired global route with the flow of ``7cce8d3``; its timing is the
flow's at global route with both corners loaded, and its DRC count the
router's after its third pass, when the run was stopped. T14 was synthesised
again and run from synthesis with the flow of ``20da865`` on the RTL of
``ce08e62``; its DRC count is the router's after its third pass, and its
timing is the sign-off command's checks on the extracted layout (setup at SS
in the functional mode, hold the worst over both modes and all corners, here
FF), from a run of every check but drc, with drc in a run of its own. Hold in
P0 and P1 is with ideal clocks and is not listed. P9 is the partition rebuilt from
synthesis on a new machine with the flow of ``58ad035`` and judged by a
whole ``signoff run --record``; its timing is the sign-off command's. T15 was
run from synthesis with the flow of ``58ad035`` on the RTL of ``ce08e62``; its
timing is the flow's after the hold stage with both corners loaded, and its
DRC count the router's after its third pass; it has no sign-off run. P10 rebuilt
the partition again with the flow of ``c292868`` and was judged whole, with
``--record``, by ``make signoff``. T16 was run from synthesis by ``make
signoff`` with the flow of ``c292868`` on the RTL of ``ce08e62``; its timing
is the sign-off command's whole run with ``--record`` (setup at SS in the
functional mode, hold the worst over both modes and all corners, here FF),
and its DRC count is the router's after its fifth pass (the deck's sample
found none either). P11 changed the partition's boundary constraints and
views with the flow of ``f070529`` but kept P10's placement (the floorplan
stage did not yet depend on the SDC); its figures are from a whole ``signoff
run``, which failed on the new output slew limit. P12 rebuilt the partition
from its floorplan with the flow of ``7952163`` and was judged by a whole
``signoff run --record``. T18 was run from synthesis with the flow of
``7952163``; its router left one violation after five passes, so the route
check failed the stage, and its timing is the routed repair's own sessions on
the unfinished layout (setup at SS after the Vt swaps, hold at FF in the
functional mode), not sign-off's. T19 routed T18's hold-stage database again
with a sixth pass, which left the same violation. The T5 figures are before
repair and include the false ``cfg_clk`` hold miss that its record explains.
The second P12 row is the partition built again on a new machine with the
flow of ``5bd2a26``, judged by a whole ``signoff run --record`` with the same
figures. T20 was run from synthesis with the flow of ``5bd2a26``; its figures
are the flow's after the hold stage's global routing, with global-route
parasitics, one corner a session (setup at SS, hold at FF, functional mode),
and its detailed routing did not end within the session.
T21 went on from T20's global-route database with the hold stage of
``a1314d4`` and the routed repair of ``6bbfa13``; its first row is the flow's
figures after the hold stage's global routing, as for T20, and its second is
the sign-off command's whole run with ``--record`` on the final layout (setup
at SS in the functional mode, hold the worst over both modes and all corners,
here FF in shift mode), with the router's DRC count after its fifth pass.
P12E is the partition's kit-update ECO on a frozen copy of P12 with the flow
of ``6ff75f4``, judged by a whole ``signoff run signoff/tag_bank_eco.toml
--record`` on the scaled extraction rules.
T22 was run from synthesis on an empty build folder, the partition with the
flow of ``6b1803a`` and the top with the clock tree and hold stage of
``35e9e8f``; its hold-stage row is the flow's figures after the stage's global
routing with both corners and the flow SDC (setup at SS, hold over both
corners), and its routed-repair row the flow's after the Vt swaps on the
extracted parasitics, one corner a session (setup at SS and hold at FF in the
functional mode), with the router's count after its seventh pass.
T23 was run from synthesis on an empty build folder, the partition with the
flow of ``6b1803a`` (its row is its whole sign-off run, with P12's figures)
and the top with the hold stage of ``0e3aa41``; its hold-stage row is as
T22's, its first sign-off row the whole ``signoff run --record`` on the
final layout of the routed repair of ``0e3aa41`` (setup at SS, hold the worst
over both modes and all corners), and its last row the whole ``signoff run
--record`` on the final layout of the routed repair of ``0b06945``, which
gave SIGNOFF PASS; the router's count is after its fifth pass.
The last P12E row is the partition's ECO redone with the routing step of
``0b847f5`` and judged again by a whole ``signoff run
signoff/tag_bank_eco.toml --record``, with the same figures. T23E is the
top's ECO on the frozen T23: its third swap run, with the in-session retry
of ``0b847f5``, ended with 1,208 violations after 64 passes and has no
timing.
The last P12 row is the partition rebuilt from an empty build folder on a
new machine with the flow of ``cf42349`` (its RTL and layout scripts as at
P12) and judged by a whole ``signoff run signoff/tag_bank.toml --record``
with the testbench of ``cf42349``. T24 to T26 lay out the top with the
reset-gated ports: T24 (the first form of ``49fa17e``) was stopped in
placement repair, whose worst endpoint it gives; T25 (``e26144a``) and T26
(``cf42349``) give the flow's figures after the hold stage's global routing,
as T22's row does, and T26's last row its whole ``signoff run --record``,
which gave SIGNOFF PASS, with the router's count after its fifth pass. T25's worst endpoint is ``test_mode`` to ``axi_awready``
through the reset bypass, a path that both sign-off modes hold constant, and
T25 was stopped in detailed routing.
The last P12E row is the partition's ECO made again from an empty ECO folder
on the frozen P12 rebuild with the flow of ``08fcc0c`` and judged by a whole
``signoff run signoff/tag_bank_eco.toml --record`` with the testbench of
``cf42349``. T26E is the top's ECO on the frozen T26 with the flow of
``72b844b``, both routes of the whole top from its guides: its first row is
the ``check`` stage's timing of the rerouted repair before the final stage's
flavour swaps (setup at SS in the functional mode, TNS from sign-off's run
on the same layout, hold at FF), and its last row the whole ``signoff run
signoff/aphidel_hs_eco.toml --record`` on the final layout, with the
router's count after its seventh pass.
