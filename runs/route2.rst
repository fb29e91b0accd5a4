.. ============================================================================
.. route2.rst  Base run and routed ECO on the 3:2 floorplan
.. ============================================================================

==========================================
Record: run route2 and its ECO, RTL to GDS
==========================================

1  Run
======

Run ``route2`` took the RTL of commit ed4aada through the committed flow
from synthesis to ``6_final.gds`` (variant ``base``), and the ECO stage
``flow/eco.tcl`` then repaired the routed database into variant ``eco``.
Its die is the exact 3:2 outline of 264.87 x 176.58 um. Against run
``route1`` the flow changed in five places, each from a miss of sign-off
run ``layout2``.

=======================================  ==========================================
Miss in layout2                          Change in route2
=======================================  ==========================================
three ``test_scan_in`` bits unbuffered   the stitching script puts a BUFx2 at each
                                         scan-in pin
scan-out buffers at 334 and 322 ps       a BUFx4f at each scan-out pin, so that the
                                         long hop is an inner net that repair
                                         buffers; repair keeps 15% of the slew and
                                         capacitance limits in hand
84 ps clock slew at lockup latches       each latch stands by the flop whose clock
                                         it shares, not by the next one
second ``u_regs`` clock gate             ``SKIP_GATE_CLONING`` set
setup -32.1 ps, hold -9.1 ps             repair margins of 20 ps (setup) and
                                         25 ps (hold); the ECO stage
=======================================  ==========================================

2  Base run
===========

Scan stitching made eight chains of 1,490 to 1,491 flops with 11 lockup
latches. The repair after the tree met setup and left hold short at the
eight ``u_shade/shade_attr_address`` registers (RSZ-0064)::

    final |  28 | 1430 | 0 | +4.9% | -29.944 | -1211.930 | u_shade/shade_attr_address[6]$_SDFFE_PP0P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing had no overflow (19.3% of resources). Detailed routing
converged to 0 violations in seven iterations, in 1 h 55 min on 8 threads
with a peak of 34.9 GB (the first iterations shared the cores with timing
probes).

These registers sample ``attr_addr`` and ``attr_valid`` and hang on a leaf
of the ungated root tree at the south edge. The long wire into that leaf
makes its delay nearly the same at both corners (67.9 ps at FF, 70.6 ps at
SS), so the registers are clocked 42 ps before the mean arrival at SS and
64 ps after it at FF. The input budget counts from the mean, so hold at FF
needs the delay that setup at SS can barely spare. Repair put its hold
buffers at the D pin, where the ``attr_addr`` path with the least setup
slack shares them, and stopped.

3  ECO
======

``flow/eco.tcl`` reads the base run's routed database and its SPEF at both
corners, runs ``repair_design`` and ``repair_timing``, and then
``flow/eco_hold.tcl`` puts a delay cell (HB1 to HB4) on the input pin of the
short path with the most setup slack, for each endpoint that is still short
of 6 ps of hold, as long as setup keeps 2 ps. Unchanged cells are locked
during legalization, the wires of every touched net are removed, and
``detailed_route`` routes them again. ::

    eco: HB4xp67_ASAP7_75t_R before u_shade/_4946_/A1, hold -19.4 ps, setup 5.4 ps
    eco: HB3xp67_ASAP7_75t_R before u_shade/_4945_/B, hold 1.1 ps, setup 7.0 ps
    eco: HB1xp67_ASAP7_75t_R before u_shade/_4945_/A, hold 12.7 ps, setup 7.0 ps
    eco: 26 delay cells placed, 0 endpoints still short of hold
    eco: 60 nets touched, 23 wires removed

4  Result
=========

The table gives the flow's own figures, each corner's SPEF read on its
own.

=====================  ================  ================
Figure                 route2 base       route2 ECO
=====================  ================  ================
setup WNS, SS          +20.4 ps          -0.6 ps
hold WNS, FF           -24.1 ps          +3.3 ps
hold TNS               -118.4 ps         0
router violations      0                 0
standard cells         91,265            91,302
=====================  ================  ================

The ECO traded the 24 ps hold miss for setup, as intended, but the 2 ps of
setup that it kept at the ``attr_`` port registers went to the routing of
the delay cells. The flow's final report shows two endpoints short::

    u_shade/attr_valid_q$_SDFF_PP0_/D  1236.46  1237.08  -0.62 (VIOLATED)
    u_shade/shade_attr_address[2]$_SDFFE_PP0P_/D  1234.37  1234.92  -0.55 (VIOLATED)

5  Sign-off run full1
=====================

``signoff run signoff/saumur_vbr.toml`` ran whole on the ECO's GDS, in the
``func``, ``bist`` and ``shift`` modes. It took 50 minutes at 8 jobs. Of
its checks 24 passed, among them equiv, gatesim (the BIST run included,
on both netlists), structure, crossings, electrical, routing, drc, lvs,
power (155.15 mW with the macros' locked figures) and mutants (30 of 30,
20 of 20). Four failed: slack, clocks, ir and rtl. A first attempt on the
base run was ended by the kernel's out-of-memory killer while the ECO's
detailed routing held 35 GB, as set up to spare the router.

The misses stand in ``signoff/pending``::

    fail setup/func/SS: -0.000784 ns (at least 0), attr_valid to
      u_shade/attr_valid_q$_SDFF_PP0_/D; 3 of 25665 endpoints miss, by 0.001886 ns in all
    fail drop/VSS: 3.1264 % (at most 2.4), 21.9 mV at clkbuf_3_6_0_u_ordinal/gated_clk (126.09, 58.32)
    fail slew/func/TT: 61.566 ps (at most 60), u_lane0/desc_read_data[197]$_DFFE_PP_/CLK; 1 of 11936 pins over
    fail registers: 468 of 11939 registers' next states differ from the RTL: u_base.base_table[1][0], ...
    fail macros: 2 of 1810 macro inputs differ from the RTL: u_lane0.u_desc.u_ram/addr_in[5], u_lane1.u_desc.u_ram/addr_in[0]

The ``rtl`` misses all lie in element 1 of unpacked arrays written in a
loop (``u_base.base_table``, ``u_base.select_q``, ``u_gather.queue_entry``),
and five RTL registers (``u_base.select_q[1]``, ``u_base.draw_q[1][0]``)
have no partner in the netlist. Their cause was not found in this run.
Equivalence of the final and synthesized netlists passed, and so did every
gate-simulation run on both, so the synthesized netlist is the first
suspect, as with the part-select fault in ``function_checks.rst``.
The worst VSS drop lies at the pins of the largest clock buffers, where the
M1 rails carry their current to the grid, not across the straps (the map
in ``doc/images/saumur_vbr_ir.png`` is yellow, under half the worst drop,
almost everywhere). The next run keeps 5 ps of setup in the ECO's delay
cells or feeds the ``attr_`` leaf through a repeater, and spreads the
clock buffers' rail current.

6  Own checks
=============

``make own-checks`` on the ECO database passed. ::

    SCAN PASS        8 chains of 1490 to 1491 flops, 11 lockup latches
    XPROP PASS
    ratio partial/full = 0.362, limit 0.40: ok
    ratio idle/full = 0.096, limit 0.15: ok
    SLVT share   15.02%, limit 28%
    utilization  58.48% (cells, taps and macros over the core)

Full load draws 48.0 mW of standard-cell power at TT with the extracted
parasitics (cells only, macros left out), partial load 17.4 mW and idle
load 4.6 mW.
