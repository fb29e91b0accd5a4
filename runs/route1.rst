.. ============================================================================
.. route1.rst  Clock tree, routing and GDS of run route1
.. ============================================================================

=====================================
Record: run route1, RTL to GDS
=====================================

1  Run
======

Run ``route1`` took the ``BASE_DEPTH`` 32 RTL of commit ed4aada from
synthesis to ``6_final.gds`` with the hooks of ``flow/``. Its floorplan came
from the script before the 3:2 fix, so its die is 267.62 x 176.58 um
(aspect 1.516), and the next run must start again from the floorplan.

2  Clock tree
=============

``flow/cts_pre.tcl`` estimates clock wires on M5 and takes the 14 SRAM clock
pins off their nets, so that the tree is built on registers only.
``flow/cts_post.tcl`` then hangs each SRAM on the nearest leaf of its own
unit's gated branch (3.6 to 54 um away), reads the SDC again with the tree
built, and repairs. Mean latency per branch at SS was 453 to 494 ps, with
the ungated root registers at 470 ps.

=========================  ================  ================
Figure after the tree      Before repair     After repair
=========================  ================  ================
setup WNS, SS              -180.4 ps         +9.3 ps
hold WNS                   -93.3 ps          -17.5 ps
hold endpoints failing     2,960             some, RSZ-0064
=========================  ================  ================

The setup miss was the enable of ``u_ordinal``'s clock gate, and the hold
misses were SRAM data pins and port registers. Hold repair stopped with
RSZ-0064 at ``u_shade/shade_attr_address[3]``. Against the mean arrival, 86
of 808 port registers were more than 30 ps away and none more than 45 ps,
the worst ``u_gather/ret_data_q`` (-41 ps at SS) and ``u_shade/attr_data``
(+15 ps at SS, +31 ps at FF). Moving port registers to leaves nearer the
mean left 115 beyond 30 ps, so that trial was dropped.

3  Routing
==========

Global routing reported no overflow on any layer (18.85% of resources).
Detailed routing on M2 to M7 converged in seven iterations::

    [INFO DRT-0199]   Number of violations = 27120.
    [INFO DRT-0199]   Number of violations = 3629.
    [INFO DRT-0199]   Number of violations = 2136.
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.

It took 62 minutes on 8 threads and 34 GB, for 606,777 um of signal wire.

4  Result
=========

The flow's final report, with each corner's SPEF read on its own, gave the
figures below.

====================  ===========================================
Figure                Value
====================  ===========================================
setup WNS, SS         -32.1 ps at ``u_gather/u_bank7/u_ram/addr_in[2]``
setup WNS, FF         +151 ps
hold WNS              -6.3 ps, one endpoint
DRC markers (router)  0
flow's own IR drop    8.16% VDD, 6.85% VSS, fed over every strap
====================  ===========================================

The flow's drop analysis feeds the grid over all its top straps, which is
not the bump arrangement, so it is no sign-off figure. The sign-off ``ir``
check with the bump sources of ``flow/bumps.py`` was not run.

5  Faults found and next fixes
==============================

- Gate cloning during repair made ``clone_1_u_regs/u_gate/u_icg``, a second
  clock gate in ``u_regs``; the next run sets ``SKIP_GATE_CLONING``.
- The single setup and hold misses go to an ECO stage on the routed
  database (resizing on the ``u_bank7`` address path, a delay cell at the
  hold endpoint, routing only the touched nets).
- The ``attr_data`` and ``ret_data_q`` port registers need their branches
  balanced at both corners to come within 30 ps of the mean.

6  Sign-off run layout2
=======================

``signoff run signoff/saumur_vbr.toml --only timing,macros,routing`` on the
routed database passed macros, parasitics, corners, routing, exceptions,
constrained and sdc, and failed three checks::

    fail setup/func/SS: -0.032086 ns (at least 0), u_gather/ret_tag_q[0]
      to u_gather/u_bank7/u_ram/addr_in[2]; 1 of 25666 endpoints miss
    fail hold/func/FF: -0.009119 ns (at least 0), ret_data[251] to
      u_gather/ret_data_q[251]; 2 of 25651 endpoints miss
    fail slew/func/SS: 2 pins over; worst scan_out_buffer_3/Y 0.3337 ns
    fail port_buffers: 3 ports meet logic with no buffer or pad between:
      test_scan_in[0], test_scan_in[6], test_scan_in[7]
    fail slew/func/TT: 84.039 ps (at most 60), scan_lockup_2_1/CLK;
      12 of 11936 pins over

The bist mode fails alike, and shift only on the two slews. The port
registers passed the clocks check's distance from the mean arrival. The
scan-in ports need a buffer from the stitching script, and the lockup
latches a clock pin on a repaired leaf. Placement and grid passed in an
earlier run on the same database; gate simulation, equivalence,
structure, crossings on this netlist, power, IR drop, DRC and LVS were not
run.
