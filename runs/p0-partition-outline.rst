Partition P0 and P1: outline from the starting utilization
==========================================================

P0 took ``tag_bank`` through global placement in the 200 x 86 um outline of
the first plan (``make ci-flow``, 8 threads, 7 min 21 s). The floorplan check
failed on utilization, and timing at the slow corner was well short:

::

    die 200.00 x 86.00 um, core area 16561 um2, utilization 48.7%
    FAIL utilization: 48.7% after placement, started at 52%

    u_way3.u_ram/rd_out[46] -> syndrome XNOR2 x5 -> decode -> correction
      -> OR5 -> select_occupied[3]/D                       slack -106 ps

The bank is smaller than the plan assumed (2,098 um2 of cells after the scan
swap, against the 3,380 planned), so the 200 um width gave a starting
utilization of 46.5%. We derived the outline from the real area instead: the
8 SRAMs (5,618 um2) and the cells make 7,716 um2, which at 52% needs a core of
14,838 um2. With the height kept at 86 um for the SRAM row and the flop band,
the core is 177.12 um wide and the partition 179.28 x 86 um. The four SRAM
channels shrink from 14.5 to 9.3 um.

P1 placed the new outline. The repair after detailed placement, with SLVT
allowed on critical paths only, took the worst path from -47.9 ps to 0 with
94 threshold-voltage swaps and 4 upsizes, so no RTL change was needed for
placement.

=====  =============  =========  =========  ==========  =====  ======
Run    Stage          WNS (ps)   TNS (ps)   Start util  SLVT   Cells
=====  =============  =========  =========  ==========  =====  ======
P0     global place   -106       -10,369    46.5%       0%     15,326
P1     place          +0.2       0          52.0%       0.6%   15,884
=====  =============  =========  =========  ==========  =====  ======

Not checked here: hold (ideal clocks), routing.
