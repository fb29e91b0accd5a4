====================================================
Run route7: reset sweep fix and the tree's own fixes
====================================================

Run ``route7`` is ``make flow`` from a clean checkout of commit 45a4300,
in an empty build folder, then ``make signoff`` from a clean checkout of
the commit that holds its views (section 6), which keeps the base run and
the ECO by their input stamps.

1  RTL change: reset sweep
==========================

The reset sweep (``+test=reset_sweep``) sweeps ``presetn`` over every
``pclk`` cycle and ``rst_n`` over every ``clk`` cycle of a whole APB
handshake, alone and together, from a random start state, with an access
in the first cycle after each reset. On the RTL of commit ed4aada it
missed 179 of 227 points: ``u_regs`` registers the APB inputs, so it
decides on an access one ``pclk`` edge after the setup edge, and by then
its synchronized copy of the ``clk`` reset may have fallen. An access that
starts while the APB side still sees the ``clk`` reset was then served,
where the specification (section 7) requires ``pslverr``.

``u_regs`` now keeps the reset view of the setup cycle in one more
register (``clk_in_reset_q``) and refuses on either view. With the change
the sweep reads, on the RTL (``make -f tb/reset_sweep.mk reset-sweep``)::

    FIGURE reset_sweep_points 227
    FIGURE reset_sweep_misses 0
    BENCH PASS

and the sweep is the eleventh run of the bench. ``make check`` on commit
45a4300 passed lock, design, bench (15 of 15 items), coverage and mutants.

2  Tree step
============

Route6's base run missed three classes that the ECO could only close with
new cells and a second detailed route. Each is now met in the tree step
(``flow/cts_post.tcl``), and the tree step was tried first on route6's own
placement (run ``probe7``, the tree and global route only, 4 threads).

Slow clock pins
---------------

At the tree step's estimate, route6's register ``u_gather/attr_word[128]``
read 98.2 ps and the clock gate ``u_gather/u_gate/u_icg`` 76.4 ps at TT,
and they were its only clock pins over 55 ps; routed, they read 71.2 and
72.2 ps. The register hung on a level-5 net of the ``u_gather`` gated tree
beside four buffers; the gate sat at the end of a long top-level net. The
tree step now splits every clock net with a load over 50 ps
(``CTS_CLOCK_SLEW``), with the split that the ECO used
(``flow/clock_split.tcl``): a copy of the driver, fed from the same parent
net, takes the half of the loads that holds the slowest pin.

On route6's placement 5 nets were split and no pin was left over 50 ps.
In route7, 11 nets in a first round and 4 in a second; its worst register
clock pin then read 41.5 ps at TT at the estimate (``u_regs/ack``), and the
worst clock gate pin 46.2 ps (``u_expand/u_gate/u_icg``).

Hold cells
----------

The repair after the tree stops at its area limit (RSZ-0064). In probe7
it found 13,026 hold endpoints against the 25 ps margin and stopped at
+4.8% area with -41.8 ps left at ``u_ingest/held_data[228]``. The database
after it holds 11,015 HB4 hold cells, and the pins that they feed are:

==================================  ======
Pin fed by a hold cell chain        Pins
==================================  ======
scan flop SI (shift path)           10,399
scan flop D                         40
latch D                             3
other logic                         1,748
==================================  ======

The design has 11,915 scan flops, so nearly every ``Q`` to ``SI`` hop of
the chains takes a delay cell: the flow leaves the scan enable free so
that shift paths are repaired, and a hop between neighbours has a few
tens of ps of hold slack at FF, under the 25 ps margin. That is where the
area goes; the functional paths that the repair leaves when it stops are
few. A delay cell on the short path's own pin (``flow/hold_mend.tcl``,
shared with the ECO) now mends those after the repair: in probe7, 151
cells and no endpoint below zero; in route7, 299 cells and none below
zero. A lower margin for shift paths alone, which would save most of the
hold cells, is not tried here.

Slew margin
-----------

Route6's 33 slew misses came from nets like ``u_ingest/net11372``, a
BUFx10 with 94 loads that global route read under 272 ps and detailed
route at up to 321 ps at SS. ``repair_design`` now keeps 25% of the slew
limit in hand (``SLEW_MARGIN``), and took 59 buffers in 38 nets at global
route in probe7.

=======================  ============  ============  ============
Figure                   route6        probe7        route7
=======================  ============  ============  ============
Placement                route6        route6        route7
Setup at global route    +20.07 ps     +20.34 ps     +20.05 ps
Hold at global route     -14.78 ps     -4.06 ps      +17.68 ps
Hold endpoints, GRT      306           291           230
Overflow                 0             0             0
=======================  ============  ============  ============

Hold is the worst slack at FF after the repair at global route, which
aims at 25 ps and stopped short of it in all three (RSZ-0064); probe7's
worst is at ``u_shade/shade_attr_address[6]``.

3  Base run
===========

=================  ===========  ===============================================
Stage              Time         Result
=================  ===========  ===============================================
synthesis          6 min        80,667 cells
floorplan, place   15 min
clock tree         13 min       hold repair to +4.8% area, 299 delay cells after
global route       14 min       0 overflow; setup +20.05 ps; hold +17.68 ps
detailed route     2 h 5 min    26,654 violations after the first pass, 0 after
                                the eighth; peak 35.7 GB
final report       13 min       extraction, per-corner SPEF
=================  ===========  ===============================================

The ECO stage read the routed base run with its extracted parasitics:

.. code-block:: text

   eco: before
   worst slack max 10.68
   worst slack min 15.78
   tns max 0.00
   tns min 0.00
   eco: 0 register, latch and macro clock pins over 57 ps at TT, round 0
   eco: 0 flavour changes; 0 clock pins over 57 ps at TT, 0 over 59 ps; setup 10.68 ps, hold 15.78 ps; 0 setup and 0 hold endpoints below zero
   eco: flavour changes only, no cell moved or added, the routing is kept

No slew, capacitance or fanout limit was broken. The ECO changed nothing,
so the signed-off database is the base run's routing as it stands.

=====================================  ============  ============
Figure (flow's view)                   route6 base   route7 base
=====================================  ============  ============
Setup, SS                              +23.48 ps     +10.68 ps
Hold, FF                               -13.45 ps     +15.78 ps
Slew misses, SS                        33            0
Worst register clock pin, TT           71.2 ps       41.6 ps
Worst clock gate pin, TT               72.2 ps       45.2 ps
``u_gather/u_gate/u_icg`` CLK, TT      72.2 ps       31.3 ps
=====================================  ============  ============

The clock pins at TT were read on the routed database with the typical
Liberty and the extracted SPEF, in a session of their own (worst register
pin ``u_lane1/local_p5[19]``, worst gate pin ``u_base/u_gate/u_icg``).
Setup lost 9.4 ps from global route (+20.05 ps) to the routed figure; the
sign-off figures are in section 5.

4  Full-load window
===================

The requirements define full load as both lanes busy, with a return and
an attribute read in every cycle. The workload run's window (tile periods
2 to 7, 1,434 cycles) had all four in only 989 of its cycles, since each
tile period of about 287 cycles holds the return tail and the pipeline
between two tiles. The bench now finds the longest stretch with all four
in every cycle and prints its ends (``full_load_busy_start_ns``,
``full_load_busy_end_ns``); the workload run fails when it is shorter than
128 cycles (``make -f tb/reset_sweep.mk full-load-bad`` asks for 200 and
must fail). On the RTL::

    FIGURE full_load_busy_cycles 989
    FIGURE full_load_busy_run_cycles 199
    FIGURE full_load_busy_start_ns 6886
    FIGURE full_load_busy_end_ns 7066
    check workload: full load in every cycle from 6886 to 7066 ns, 199 cycles

Sign-off's power window (``[power]``) and the own power scripts' full load
now take that stretch. Before the change, sign-off's power and drop checks
were run on eco5's database with the stretch as the window (run
``probe-busy``, ``--only power,ir``, 2 jobs):

==================  =====================  =====================
Figure              full4 (whole window)   probe-busy (stretch)
==================  =====================  =====================
Power               155.0 mW               160.01 mW
Drop, VDD           2.25%                  2.27% (15.9 mV)
Drop, VSS           2.00%                  2.03% (14.2 mV)
==================  =====================  =====================

Both rails stay under the 2.4% limit at full load.

5  Sign-off run full5
=====================

Run ``full5`` is ``make signoff THREADS=12`` in the checkout of route7,
moved on from 45a4300 to commit cc8d851 (which adds route7's hand-off
views) by a fast-forward with no local change. Both stages were kept by
their stamps, the views were built again, and the sign-off run judged the
routed GDS whole:

.. code-block:: text

   stamp: inputs of .../base/inputs.stamp unchanged, the stage is kept
   stamp: inputs of .../eco/inputs.stamp unchanged, the stage is kept
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        54 of 54 items passed, 757 s
   PASS  rtl          7 of 7 items passed, 1623 s
   PASS  ir           2 of 2 items passed, 1690 s
   PASS  clocks       24 of 24 items passed, 1762 s
   PASS  drc          3 of 3 items passed, 1974 s
   PASS  gatesim      22 of 22 items passed, 2141 s
   SIGNOFF PASS saumur_vbr: 29 passed; not applicable: frozen, antenna, levels, faults, record

==============================  ============  ============
Figure (sign-off)               full4 (eco5)  full5
==============================  ============  ============
Setup, SS, func and bist        +21.5 ps      +10.68 ps
Hold, FF, func and bist         +6.2 ps       +15.78 ps
Hold, FF, shift                 +11.9 ps      +15.78 ps
Setup, SS, shift                +484 ps       +482 ps
Clock pin slew, TT              58.9 ps       41.6 ps
Clock skew                      111 ps        99 ps
Port skew                       39 ps         35 ps
Drop at full load, VDD / VSS    2.25 / 2.00%  2.27 / 1.81%
Power (whole / stretch window)  155.0 mW      160.2 mW
Utilization after routing       58.34%        58.39%
Placed cells                    90,656        90,947
==============================  ============  ============

The ``rtl`` check notes that 39 of 37,975 compare points rest on 20,000
random cycles rather than on a proof (38 in ``full4``). The drop and power
of ``full5`` are over the stretch of full load in every cycle (section 4),
those of ``full4`` over the whole workload window. The own checks that
``make signoff`` runs after the sign-off run passed scan shift (eight
chains of 1489 or 1490 flops, 11 lockup latches) and the four-state
simulation.

``make own-checks-bad`` on route7's database (``OWN_RESULTS`` set to it)
failed each bad case as it must, and the target passed:

.. code-block:: text

   scan_bad: u_base/base_table\[0\]\[17\]$_DFFE_PP_ now skips u_base/base_table\[22\]\[13\]$_DFFE_PP_
     chain 2: simulated 1488 flops, inversion 0; database 1489, inversion 1
   SCAN FAIL
     pix_last        unknown in 4042 samples, first at 40.905 ns
   XPROP FAIL
   POWER FAIL: .../build/own/missing.spef not found
   SLVT share   60.00%, limit 28%
   VT FAIL

6  Release run release2
=======================

Run ``release2`` is ``signoff run signoff/saumur_vbr.toml --release -j 10``
from a clean checkout of commit 6402ccf (which adds ``full5``'s record),
with its build folder linked to route7's. It judged the same database and
compared the lock, the committed views and the record:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  record       42 of 42 items passed, 0 s
   SIGNOFF PASS saumur_vbr: 30 passed; not applicable: frozen, antenna, levels, faults

Its BIST and reset sweep lines are in ``release2.rst``; its drop map is
``doc/images/saumur_vbr_ir.png``.
