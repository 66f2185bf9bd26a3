Top T16: five routing passes, the first clean route, and make signoff
=====================================================================

T16 is a top run from synthesis with the flow of ``c292868`` on the RTL of
``ce08e62``. Against T15 it changes one setting: the top's detailed routing
is bounded at five passes instead of three (``flow/aphidel_hs/rules.mk``),
since on this machine T15's three passes took about an hour. The build
folder was empty again, so the partition was rebuilt first (P10, below).
The whole run was made by ``make signoff`` with
``SIGNOFF_ARGS='--record -j 10'``: both levels from synthesis to GDS, both
``signoff run`` whole with their figures recorded, then the project's own
checks.

Detailed routing
----------------

Ten threads, peak 36.5 GB, 51 minutes in all (from
``build/aphidel_hs/logs/5_2_route.log``):

====  ==========  ==========  =====================
Pass  T16         T15         Time (T16)
====  ==========  ==========  =====================
1     19,398      19,307      17 minutes 28 seconds
2     1,843       1,887       21 minutes 49 seconds
3     797         868         8 minutes 57 seconds
4     22          --          2 minutes 53 seconds
5     0           --          28 seconds
====  ==========  ==========  =====================

It is the first top route with no violation. Everything before detailed
routing came out as in T15 (global route with no overflow, the same hold
sessions: SS func +5.45 ps, FF func -25.87 ps, SS shift +5.53 ps, FF shift
-14.06 ps after repair). The repair on the routed database (Vt swaps only)
found setup at -47.96 ps and hold at -18.03 ps with both corners loaded,
swapped 399 cells to a faster flavour and moved no wire; sign-off then read
setup +0.4 ps at SS (below).
The whole run from synthesis to GDS took 1 hour 55 minutes.

Sign-off, whole
---------------

``signoff run signoff/aphidel_hs.toml --record -j 10`` (38 minutes), in
``make signoff``: SIGNOFF FAIL, 23 checks passed, routing, ir, drc and lvs
failed, slack and electrical open, record not applicable since the run wrote
its figures. routing, ir, drc and lvs failed only on their pending rows,
which no longer had anything under them; every other item of the four
passed:

* routing: 0 rule violations, 0 shorts, 0 of 70,304 signal nets open,
  730,415 um of wire (M7 721 um).
* lvs: 0 shorts, 0 of 70,306 nets open, the other five items pass (T14: 40
  shorts).
* drc: 0 violations in the deck's sample of 350 of the die's 1,748 windows
  (T14: 44).
* ir: 1.73% on VDD (12.1 mV, at u_bank0) and 1.30% on VSS (9.1 mV), with
  ideal supplies on the 148 M9 pin shapes, against the top's 2% (T14: 5.84%).
  This is the first sign-off figure of the grid of ``58ad035``; it matches
  the grid trial's 1.73%.

With those four rows removed, a second whole run on the same layout
(``signoff run signoff/aphidel_hs.toml -j 12``, without ``--record``, 34
minutes) gave SIGNOFF OPEN: 28 checks passed, slack and electrical open,
record passed (its 21 items match the figures the first run wrote).

What is open:

* slack: setup met in every mode and corner, by +0.4 ps at SS (func, from
  ``mesh_rsp_ready``). Hold misses: func -1.4 ps at SS (1 endpoint), -7.4
  ps at TT (15) and -16.6 ps at FF (231 endpoints, TNS -818 ps); shift the
  same at SS and TT, -16.6 ps at FF on 242 endpoints. The worst is a scan
  input beside its chain neighbour (``u_mesh_egress.queue[7][10]`` to
  ``queue[7][7]/SI``). T16 had no hold session on the routed database.
* electrical: 8 pins over the 320 ps slew limit at SS (T14: 5), worst
  ``_47614_/C`` at 406 ps and ``_47640_/C`` at 393 ps, 1 pin at TT. The two
  worst are OR4 inputs in the head, each driven straight from a
  ``u_bank2`` output (``rsp_victim_tag[18]`` and ``[5]``) over about 170 um of
  wire (48 fF), with no buffer between (read with OpenROAD on the final
  database and its SPEF).

The figures written to ``runs/signoff.csv`` replace T12's: cell area
11,631 um2 (T12 11,361), wire 730,415 um (657,089), hold -16.6 ps (-55.1
ps), setup +0.405 ps (+0.403 ps), power 445.5 mW at TT (443.8 mW, an
estimate since the SRAM model is typical only), synthesis cells 46,869
(46,566).

The partition: P10
------------------

``make tag_bank-final tag_bank-abstract`` rebuilt the partition from
synthesis (29 minutes, the same five routing passes as P6 and P9). A
``signoff run signoff/tag_bank.toml -j 4`` into a folder of its own gave
SIGNOFF PASS, 28 checks, its figures those recorded. The run in
``make signoff``, with ``--record``, passed again and left its rows of
``runs/signoff.csv`` unchanged.

Own checks
----------

``make signoff`` ran every step (``build/signoff_own``), 12 passed and 4
failed:

==========================  ======  ==================================================
Step                        Result  Figure
==========================  ======  ==================================================
build_tag_bank              pass    up to date (built just before)
build_aphidel_hs            pass    6,906 s, synthesis to GDS
signoff_tag_bank            pass    SIGNOFF PASS
signoff_aphidel_hs          fail    SIGNOFF FAIL, as above
xcheck_reset                pass    668 cycles, 0 unknown or missing
scan_shift_tag_bank         pass    4 chains
scan_shift_aphidel_hs       pass    32 chains, 2,102 bits, 0 wrong (484 s)
flat_timing_func_ss         fail    setup -44.5 ps (TNS -1,177 ps), hold -1.4 ps
flat_timing_func_ff         fail    setup +130.9 ps, hold -16.6 ps
flat_timing_shift_ss        pass    setup +60.8 ps, hold +2.0 ps
flat_timing_shift_ff        fail    setup +354.9 ps, hold -16.6 ps
ir_sum                      pass    3.33 mV + 12.14 mV = 15.48 mV, 2.46% (at most 3%)
floorplan_tag_bank          pass    14 checks
slvt_tag_bank               pass
floorplan_aphidel_hs        pass    17 checks, 32 chains
slvt_aphidel_hs             pass    2.9% of 70,111 cells
==========================  ======  ==================================================

Flat timing ran with a change to ``scripts/flat_timing.tcl`` that was not
yet committed when it ran and landed with this record: the functional SDC
cuts the paths to the partitions' scan inputs with ``-to`` their pins, which
are endpoints only where the partition is its timing view; linked flat,
the paths end at the first scan flop inside, so the script makes the same
cut through the pins. T14's worst flat path (-91.1 ps, ``scan_in[28]`` into
``u_bank7``'s chain) was one of these. What is left at SS is a functional
path: ``u_issue_stage.issue_busy[2]`` to ``u_bank7``'s ``in_busy[2]``, about
700 um along the spine, then the partition's input buffer and four of its
hold buffers before the register, -44.5 ps. The partition's view hides
those buffers, so the top's sign-off, which times the partition by its view,
passes the same path.

Pictures
--------

``runs/images/aphidel_hs_routed_t16.png`` (``make aphidel_hs-image-final``):
the partitions in blue, the head's flops and logic, the spine's cells in
red; the detailed router's markers would be magenta, and there are none. The
placed picture came out byte for byte as T14's
(``runs/images/aphidel_hs_placed_t14.png``).

T17: hold on the routed database, stopped
-----------------------------------------

T17 went on from T16's routed database in a copy of its build folder, with a
change that was not committed: the four hold sessions (``eco_hold.tcl`` at
SLOW, FAST, SLOW_SHIFT and FAST_SHIFT) added to the repair on the routed
database, before ``eco_route.tcl``. From its logs:

* SS func: -1.44 ps before, +5.39 ps after, 11 buffers. SS and FF shift:
  +6.28 ps and +0.17 ps, no buffer.
* FF func: -16.61 ps before, -13.45 ps after, 1,181 buffers on 1,068 pins;
  the pins left are held back by their setup room at SS (40 ps after the
  buffers).
* ``eco_route.tcl`` then routed again the 3,826 nets that the 1,192 buffers
  touched. The incremental detailed route held 36 GB and left 4,488
  violations after its first pass (23 minutes, ten threads); a third of the
  way into its second pass it still held 3,499, and the run was stopped so
  that T16's checks could land within the session. A first attempt beside
  T16's sign-off run had been killed for want of memory.

So the routed hold repair, as it stands, costs a detailed route of a large
part of the die, and T16 is the run of record.
