=========================================
Run route5: clock tree, SRAM clocks, hold
=========================================

Run ``route5`` is the base run of the flow of commit 2413447 on the
synthesis and placement of run ``route4`` (flow of commit 9574aa6, RTL of
commit ed4aada). It was started again from the clock tree, with the tree
designed as below, and judged at global routing before detailed routing.

1  Clock slew
=============

Sign-off run ``full2`` read 75.9 ps at TT on 11 register clock pins of run
``route3`` (limit 60 ps). The worst pin, ``u_ingest/current_data[236]``, is
on ``clknet_leaf_4_u_ingest/gated_clk``, which in route3's final netlist
drives 22 flip-flops and both ``u_ingest`` SRAM clock pins. The flow hung
each SRAM clock pin on the register leaf whose buffer stood nearest, and
the ``u_ingest`` SRAMs' nearest leaf buffer was 38.7 um and 40.6 um away.
An SRAM clock pin is 25 fF (fakeram Liberty), about fifty flip-flop clock
pins, so the leaf lost its edge and the SRAMs their latency.

``flow/cts_macros.tcl`` now gives each SRAM a clock buffer of its own, of
the leaf buffer's cell, placed beside the clock pin and fed from the net
above that leaf. The tree builder's sinks were also reclustered. Probes on
route4's placement (tree only, placement parasitics, slow corner) read:

==========================  ============  ============  ============
Probe                       Branch means  Worst SRAM    SRAM clock
                            (ps)          against its   pins
                                          branch (ps)
==========================  ============  ============  ============
16 sinks, 25 um, BUFx12f    393 to 448    +77 (bank5)   on leaves
to BUFx24, balanced levels
stock clusters, BUFx24      392 to 457    +68 (buf0)    own buffers
12 sinks, 20 um, BUFx8 to   372 to 435    +53 (buf0)    own buffers
BUFx16f (chosen)
16 sinks, 25 um, BUFx12f    381 to 449    +53 (buf0)    own buffers
and BUFx16f
==========================  ============  ============  ============

No clock pin of any probe was over 50 ps with placement parasitics. The
chosen tree has leaves of at most 12 sinks within 20 um, which keeps a
routed leaf well inside the limit, and about 20 ps less insertion than the
stock tree.

2  Hold repair after the tree
=============================

With the new tree the repair found 12,950 hold endpoints under its 25 ps
margin, at a worst of -49.1 ps (route4: 13,366 at -121.0 ps, at the
``u_gather/u_bank5`` SRAM data pins, whose clock pin hung 50 um from its
leaf buffer). By iteration 1,700 the total had fallen from -33,861 ps to
-88 ps for +0.8% of area. From there the repair stayed at -14.8 ps on
``u_shade/shade_attr_address[1]`` and spent the rest of its 5% allowance
without moving the total (RSZ-0064 at +4.9%).

The stalled endpoints are the ``attr_`` port registers. The short path
runs from ``attr_addr`` and the long one from ``attr_valid`` through the
same two gates into the flip-flop, whose setup slack (+19.2 ps at SS) is
under the repair's 20 ps setup margin, so no buffer can go at the flop.
The port budget counts from the mean clock arrival, and the 5% derates on
about 400 ps of insertion put 68 ps between the early and late arrivals
at SS, which the port paths pay on both setup and hold. A delay cell on
the ``attr_addr`` branch alone (as ``flow/eco_hold.tcl`` places them)
mends such an endpoint without touching the long path. A probe that
looked for endpoints without setup room ahead of the repair found 125
(mostly ``u_shade`` port registers) and mended each one it reached with
four delay cells on the short branch; it was stopped before the end and
is not in this run.

The delay cells themselves are mostly on the scan chains. Run route3's
final netlist holds 12,764 hold cells, 12,119 of them HB4xp67, against
11,920 scan flip-flops: each chain link is a flip-flop's output straight
into the next one's SI pin, and at FF its clock-to-output does not cover
the hold time, the 8 ps hold uncertainty and the 25 ps repair margin.
That margin was set after run route1 lost 16 ps of hold from the repair
to sign-off. It is the figure to revisit: most chain links share a leaf
and lose little hold in routing.

3  Global routing
=================

=========================  =============  =============
Figure                     route4         route5
=========================  =============  =============
Setup at SS (repaired      +20.6 ps       +20.1 ps
with a 20 ps margin)
Hold (repaired with a      -2.85 ps       +2.39 ps
25 ps margin)
Hold endpoints found       724            199
Overflow                   0              0
Wire length                n/a            773,794 um
=========================  =============  =============

4  Setup from global to detailed routing
========================================

Run route3 lost 34 ps at ``u_gather/u_bank3/u_ram/addr_in[5]`` between
its global-route database (+35.3 ps with placement-layer estimates) and
its final database with extracted parasitics (+1.32 ps). The launch and
capture clocks both came in about 35 ps earlier once routed, the SRAM
5.5 ps more than the launching flip-flop. The data path grew by 27 ps,
most of it on one net: ``u_gather/_17768_`` (an ``AO21x1`` driving three
SRAM address pins on the macros' left edge) went from 14.3 fF and 119 ps
of slew to 19.3 fF and 165 ps. The next stages' delays follow the slew.

5  Detailed routing and sign-off run full3
==========================================

Detailed routing took 2 h 05 min on 8 threads (peak 34.2 GB) and ended
with no violation. The final report read setup +27.7 ps and hold +3.45 ps
with extracted parasitics, so no ECO was run on this base. Sign-off run
``full3`` judged it whole at commit 25bbeff:

.. code-block:: text

   FAIL  slack        51 of 57 items passed
         fail output_setup/shift/SS: -3.3005 ns (at least 0), u_regs/request_data[29]$_DFFE_PP_/QN to test_scan_out[7]
   OPEN  clocks       18 of 21 items passed
         fail slew/func/TT: 60.784 ps (at most 60), u_regs/base_write$_SDFF_PP0_/CLK; 1 of 11926 pins over
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL saumur_vbr (not signed off): 24 passed; failed: rtl, slack; open: clocks

=====================================  ==================  ==================
Figure                                 full2 (route3)      full3 (route5)
=====================================  ==================  ==================
Setup at SS, func                      +1.32 ps            +29.9 ps
Hold at FF, func                       -4.7 ps             +3.9 ps
Hold at FF, shift                      -1.7 ps             +11.9 ps
Clock slew at TT, worst                75.9 ps, 11 pins    60.8 ps, 1 pin
rtl check                              98 registers fail   passes (pending row
                                                           left over)
IR drop VDD, VSS                       2.26%, 2.11%        2.25%, 2.00%
Clock power at full load (TT)          17.98 mW            17.7 mW
Routed cells                           91,519              90,656
=====================================  ==================  ==================

The rtl and slack failures at hold are only pending rows that nothing
fails under any more. The new miss is the shift-mode scan output of
chain 7, which ends on a ``pclk`` flip-flop of ``u_regs``: the 909 ps bound
of the ``pclk`` to ``clk`` crossing applies to its path to the port, while
the port's output delay in shift mode is 4 ns against ``clk``.

6  Not run
==========

- The delay cells ahead of the repair (section 2) are not in the flow.
- The 25 ps hold margin was not changed.
- No fix for the SRAM address nets of section 4 is in this run.
- The ECO stage (with its new one-site clearance beside new cells) was not
  run on this base.
