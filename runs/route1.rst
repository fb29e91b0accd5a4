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

Sign-off of this database (``--only placement,grid`` passed; ``timing``,
``macros`` and ``routing`` were started as run ``layout2``) is reported in
the README where it finished.
