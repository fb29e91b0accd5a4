.. ============================================================================
.. runs.rst  Table of flow and sign-off runs
.. ============================================================================

==================
Saumur-VBR runs
==================

1  Runs
=======

Each run below is named as in its record. Slack is at SS with ideal clocks
and placement parasitics unless the stage says otherwise. "none" means that
the figure does not exist at that stage.

=========  =======  ============  ========  ==========  ========  ========  =====  ==========  ==========  =============================
Run        Commit   Stage         WNS (ps)  TNS (ps)    Hold      Overflow  DRC    Cells       Area (um2)  Note
=========  =======  ============  ========  ==========  ========  ========  =====  ==========  ==========  =============================
func4      ed4aada  function      none      none        none      none      none   none        none        lock, design, bench, coverage,
                                                                                                           mutants pass
synth48    748625a  synthesis     none      none        none      none      none   84,633      10,694      BASE_DEPTH 48
place48    748625a  global place  +20.6     0           +14       none      none   80,544      n/a         placed cells without taps
ci1        2533e13  global place  none      none        none      none      none   80,830      n/a         floorplan check failed,
                                                                                                           die aspect 1.516
ci2        96b8a69  global place  -48.9     -343.1      +14.3     none      none   80,830      n/a         floorplan check and early
                                                                                                           sign-off pass
route1     ed4aada  detail place  +16.4     0           +14.5     none      none   81,966      n/a         cells counted at global route;
                                                                                                           die 267.62 x 176.58 um
route1     ed4aada  clock tree    +9.3      none        -17.5     none      none   none        n/a         after repair, both corners;
                                                                                                           RSZ-0064 stopped hold repair
route1     ed4aada  global route  +0.3      none        -7.0      0         none   81,966      n/a         hold TNS -15.3 ps
route1     ed4aada  detail route  -32.1     -32.1       -6.3      0         0      none        n/a         one setup and one hold
                                                                                                           endpoint; SPEF per corner
layout2    ed4aada  sign-off      -32.1     -32.1       -9.1      none      0      none        n/a         timing, macros, routing of
                                                                                                           route1; 3 checks fail
route2     d2dcd9b  clock tree    +21.5     0           -29.9     none      none   none        n/a         after repair, estimated wires;
                                                                                                           RSZ-0064 at u_shade attr regs
route2     d2dcd9b  global route  +21.4     0           -21.1     0         none   91,265      n/a         hold TNS -97.2 ps
route2     d2dcd9b  detail route  +20.4     0           -24.1     0         0      91,265      12,823.1    base run; hold TNS -118.4 ps,
                                                                                                           SPEF per corner
route2     d2dcd9b  ECO           -0.6      -1.4        +3.3      0         0      91,302      12,828.2    26 delay cells, 60 nets
                                                                                                           rerouted; SPEF per corner
full1      d2dcd9b  sign-off      -0.78     -1.9        met       none      0      91,302      12,828.2    whole run, all modes;
                                                                                                           rtl, slack, clocks, ir fail
route3     9e25db4  clock tree    +20.7     0           -37.9     none      none   none        n/a         after repair, estimated wires;
                                                                                                           RSZ-0064 at the 5% area limit
route3     9e25db4  global route  +20.9     0           -4.2      0         none   91,519      n/a         one hold endpoint
                                                                                                           (shade_attr_address[7])
route3     9e25db4  detail route  +1.3      0           -4.35     0         0      91,519      12,844.9    base run; hold TNS -6.89 ps,
                                                                                                           SPEF per corner
route3     abec33a  ECO           none      none        none      none      none   none        none        DRT-1231 70 min into detailed
                                                                                                           route; no database
full2      08feae0  sign-off      +1.32     0           -4.7      none      0      91,519      12,844.9    whole run on route3's base run;
                                                                                                           rtl, slack, ir fail, clocks open
rtlcheck   9e25db4  sign-off      none      none        none      none      none   none        none        rtl only, floorplan database;
                                                                                                           98 registers differ
rtl2       8624fba  sign-off      none      none        none      none      none   none        none        rtl only, floorplan database;
                                                                                                           16 registers differ
rtl3       9574aa6  sign-off      none      none        none      none      none   none        none        rtl only, floorplan database;
                                                                                                           every point proved or sampled
route4     9574aa6  global route  +20.6     0           -2.85     0         none   none        n/a         stopped at global route for
                                                                                                           the next run
route5     2413447  clock tree    +22.2     0           -14.8     none      none   none        n/a         12-sink leaves, own SRAM clock
                                                                                                           buffers; hold repair stalled
                                                                                                           at +4.9% area (RSZ-0064)
route5     2413447  global route  +20.1     0           +2.39     0         none   none        n/a         199 hold endpoints, 7 buffers
route5     2413447  detail route  +27.7     0           +3.45     0         0      90,656      12,764.5    base run, no ECO
full3      25bbeff  sign-off      +29.9     0           +3.9      none      0      90,656      12,764.5    whole run on route5's base run;
                                                                                                           scan out 7 in shift fails,
                                                                                                           clock slew 60.8 ps open
eco5       81c257d  ECO           +16.7     0           +8.23     none      0      90,656      12,764.5    flavour trims on route5's base,
                                                                                                           4 changes, routing kept
full4      81c257d  sign-off      +21.5     0           +6.2      none      0      90,656      12,764.5    whole run on eco5; SIGNOFF PASS
release1   88f6d19  sign-off      +21.5     0           +6.2      none      0      90,656      12,764.5    release run on eco5; SIGNOFF PASS,
                                                                                                           lock, views and record compared
route6     5a7fec0  clock tree    +23.5     0           -25.7     none      none   none        n/a         clean checkout; hold repair to
                                                                                                           +4.8% area (RSZ-0064)
route6     5a7fec0  global route  +20.07    0           -14.78    0         none   none        n/a         hold against the 25 ps margin
route6     5a7fec0  detail route  +23.48    0           -13.45    0         0      none        12,760.7    33 slew misses in u_ingest,
                                                                                                           clock pin 71.2 ps at TT
probe7     45a4300  global route  +20.34    0           -4.06     0         none   none        n/a         route6's placement, tree step
                                                                                                           of 45a4300; 4 threads
route7     45a4300  clock tree    +19.7     none        none      none      none   none        n/a         clean checkout; 15 clock nets
                                                                                                           split, 299 delay cells after
                                                                                                           the hold repair
route7     45a4300  global route  +20.05    0           +17.68    0         none   none        n/a         230 hold endpoints, 3 buffers
route7     45a4300  detail route  +10.68    0           +15.78    0         0      90,947      12,788.8    base run; ECO kept the routing
                                                                                                           with no change
full5      cc8d851  sign-off      +10.68    0           +15.78    none      0      90,947      12,788.8    make signoff on route7;
                                                                                                           SIGNOFF PASS
release2   6402ccf  sign-off      +10.68    0           +15.78    none      0      90,947      12,788.8    release run on route7; SIGNOFF
                                                                                                           PASS, lock, views and record
                                                                                                           compared
rtl8       453bbdd  synthesis     none      none        none      none      none   none        none        rtl check alone on the
                                                                                                           synthesized database: 11926 of
                                                                                                           11926 registers proved
probe8     9cb5ab6  clock tree    +19.7     none        none      none      none   none        n/a         route7's placement, hold margin
                                                                                                           on make's command line, 10 ps:
                                                                                                           2,360 delay cells (15 ps:
                                                                                                           4,364); 4 threads
probe8     9cb5ab6  global route  +7.9      0           +10.0     0         none   none        n/a         u_ordinal gate enable; 4
                                                                                                           threads
route8     5b6f2ba  clock tree    +26.47    none        none      none      none   none        n/a         clean checkout; 9 clock nets
                                                                                                           split, hold repair to +0.8%
                                                                                                           area, 29 delay cells
route8     5b6f2ba  global route  +22.05    0           +10.00    0         none   none        n/a         486 hold endpoints, 548
                                                                                                           buffers
route8     5b6f2ba  detail route  +17.06    0           -13.38    0         0      81,619      11,867.5    base run; 4 hold misses at FF
                                                                                                           on u_gather/ret_data_q
route8     d80d896  ECO           +17.28    0           -3.83     none      439    81,640      11,869.8    DRT-1231 stop, retry in the
                                                                                                           same session; not used
route8     be4fbcc  ECO round 1   +17.28    0           -3.83     none      0      81,640      11,869.8    new session after the stop;
                                                                                                           FF hold miss at held_data[11]
route8     0de1916  ECO round 2   +17.28    0           +0.02     none      0      81,640      11,869.8    24 flavour changes, routing
                                                                                                           kept
full6      961b375  sign-off      +17.28    0           +5.77     none      0      81,640      11,869.8    make signoff on route8; FAIL
                                                                                                           clocks: port skew 57.4 ps
route8     58582f5  ECO round 2   +16.84    0           +3.50     none      0      81,643      11,870.1    port-skew trim of three clock
                                                                                                           buffers, 2 hold buffers
full7      e50c26b  sign-off      +16.84    0           +3.50     none      0      81,643      11,870.1    make signoff on route8; FAIL
                                                                                                           clocks: port skew 58.0 ps;
                                                                                                           the trim was undone
route8     2c4c547  ECO round 2   +15.84    0           +0.24     none      0      81,640      11,869.8    port-skew trim kept, flavour
                                                                                                           changes only
full8      c4e24c5  sign-off      +4.04     0           +0.24     none      0      81,640      11,869.8    make signoff on route8; PASS;
                                                                                                           first round of be4fbcc, so
                                                                                                           not reproducible from c4e24c5
route8     33a4137  ECO rounds    +17.27    0           +5.09     none      0      81,647      11,870.5    both rounds again; 23 hold
                                                                                                           buffers, 5 repair buffers,
                                                                                                           routed clean in one attempt
full9      9f58ad1  sign-off      +17.27    0           +5.09     none      0      81,647      11,870.5    make signoff on route8; PASS
release3   dc6f707  sign-off      +17.27    0           +5.09     none      0      81,647      11,870.5    release run on route8; SIGNOFF
                                                                                                           PASS, release 1.2
route9     19b4d79  clock tree    +23.32    none        none      none      none   none        n/a         spare cells; hold repair to
                                                                                                           +0.9% area, 35 delay cells
route9     19b4d79  global route  +22.44    0           +15.00    0         none   none        n/a         hold margin 15 ps: 2,433
                                                                                                           endpoints, 2,437 buffers
route9     19b4d79  detail route  +21.12    0           +0.32     0         0      84,611      12,111.5    base run; 975 spare cells
route9     85e5efe  ECO rounds    +20.98    0           +9.22     none      0      84,627      12,113.4    7 flavour changes, 16 cells;
                                                                                                           routed in one attempt
full10     2f9abf7  sign-off      +20.98    0           +5.84     none      0      84,627      12,113.4    make signoff on route9; PASS;
                                                                                                           hold under the +6 ps target
route10    2a9c449  global route  +22.44    0           +15.00    0         none   none        n/a         empty build folder, clean
                                                                                                           clone; equal to route9
route10    2a9c449  detail route  +21.12    0           +0.32     0         0      84,611      12,111.5    base run, equal to route9
route10    2a9c449  ECO rounds    +20.98    0           +9.03     none      0      84,627      12,113.4    constraints read again on the
                                                                                                           parasitics; 22 + 2 flavour
                                                                                                           changes, 16 cells, one attempt
full11     c53c568  sign-off      +20.98    0           +9.37     none      0      84,627      12,113.4    make signoff on route10; PASS,
                                                                                                           release 1.3's targets met
release4   aef85f3  sign-off      +20.98    0           +9.37     none      0      84,627      12,113.4    release run on route10; SIGNOFF
                                                                                                           PASS, release 1.3
full12     d6a5ca1  sign-off      +20.98    0           +9.37     none      0      84,627      12,113.4    make signoff-base on route10;
                                                                                                           PASS, equal to full11
bistpin1   15e8119  metal ECO     none      none        none      none      0      84,627      12,113.4    5 spares rewired, 15 nets
                                                                                                           routed with the rest held
eco1       928ff63  sign-off      +21.05    0           +9.32     none      13     84,627      12,113.4    ECO level on bistpin1; routing
                                                                                                           and DRC fail on corner spacing
bistpin2   60dc144  metal ECO     +21.17    none        +9.24     none      11     84,627      n/a         five route attempts, 18 nets
                                                                                                           routed again; final step's
                                                                                                           slack
bistpin3   ba8950b  metal ECO     +21.17    none        +9.24     none      1      84,627      n/a         bistpin2 continued from its
                                                                                                           sixth attempt; one marker
                                                                                                           after attempt 8
bistpin4   70a9b82  metal ECO     none      none        none      none      none   none        n/a         spacing rule in the scratch
                                                                                                           session; stopped at 77 router
                                                                                                           violations
route11    0beb06a  clock tree    +22.76    0           >= 0      none      none   none        n/a         new RTL and constraints, empty
                                                                                                           build; 32 delay cells
route11    0beb06a  global route  +20.04    0           +7.02     0         none   none        n/a         hold repair stopped short of
                                                                                                           its 15 ps margin (RSZ-0064)
route11    0beb06a  detail route  +5.74     0           +3.18     0         0      84,158      12,081.7    base run, 10 threads
route11    0beb06a  ECO rounds    +12.81    0           +7.87     none      0      84,158      12,081.7    16 flavour changes, routing
                                                                                                           kept; 106 scan enable pins
                                                                                                           over the slew limit left
full13     0875091  sign-off      none      none        none      none      none   none        none        stopped after electrical
                                                                                                           failed on the scan enable slew
route11    b7c0e5e  ECO rounds    +11.81    0           +9.43     none      0      84,163      12,083.2    ECO stage again: slew repair,
                                                                                                           5 cells, 10 nets routed again
full14     610960a  sign-off      +11.81    0           +9.43     none      0      84,163      12,083.2    make signoff on route11; PASS,
                                                                                                           own checks pass, release 1.4
=========  =======  ============  ========  ==========  ========  ========  =====  ==========  ==========  =============================

Area is the standard-cell area, that is the cells of the Cells column
without taps, fill cells and the 14 macros (13,246.8 um2). The flow's
``Design area`` line also counts taps and macros (25,285 um2 for the base
run of ``route8``, against 11,867.5 um2 of standard cells), so it is not
used here. A routed row (detail route or ECO) takes its area from the cell
type table of the flow's final report on that row's database. The sign-off
and release rows take ``cell_area_um2`` from the run's own sign-off report,
and ``synth48`` takes the figure of its record (``synthesis_size.rst``).
Where one database has both reports, the two figures agree to 0.1 um2.

An area reads n/a where no report of it is left. The flow reports no area
at the clock tree and global route stages, only the repair's growth in
percent, and the build folders of ``place48``, ``ci1``, ``ci2``, ``route1``
and ``layout2`` were not kept. An area reads none, like the other figures
of its row, for a run that reports no layout figure (``func4``,
``rtlcheck``, ``rtl2``, ``rtl3`` and ``rtl8``) or made no database (the
ECO of ``route3``).

2  Records
==========

The records of the runs that decided something are in this folder:
``synthesis_size.rst`` (first synthesis and ``BASE_DEPTH``),
``function_checks.rst`` (bench, coverage and mutants) and
``placement.rst`` (floorplan and placed timing), ``route1.rst``
(clock tree, routing and GDS), ``route2.rst`` (the 3:2 run, its ECO
and the whole sign-off run ``full1``) and ``route3.rst`` (register names,
rail vias and clock edges, the runs ``rtlcheck``, ``rtl2`` and ``rtl3``,
and the whole sign-off run ``full2``) and ``route5.rst`` (clock tree
probes, SRAM clock buffers, hold repair and the setup lost in routing)
and ``route6.rst`` (scan ports in shift, content stamps, the whole flow
from a clean checkout, the flavour ECO and sign-off run ``full4``) and
``release1.rst``, ``release2.rst``, ``release3.rst`` and
``release4.rst`` (the release runs' memory BIST lines) and ``route7.rst``
(the reset sweep fix, the tree step's clock splits and delay cells, the
hold cells of the scan chains, and the whole run from a clean checkout)
and ``route8.rst`` (the lane's carry-save sum, the hold margin of 10 ps,
and the ECO's DRT-1231 stops) and ``route9.rst`` (where routing took the
hold, the spare cells, the hold margin at global route, and sign-off run
``full10``) and ``route10.rst`` (release 1.3 from an empty build folder,
sign-off run ``full11``, and the probe of route8's DRT-1231 stop) and
``bistpin1.rst`` (the BIST pin ECO tried first for release 1.4: its
layouts, the route attempts and sign-off run ``eco1``) and ``route11.rst``
(release 1.4 as a new layout, the scan enable slew that the ECO stage
kept, and the sign-off runs ``full13`` and ``full14``).
