==================================================
Run route7: reset sweep fix and the tree's own fixes
==================================================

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
detailed route     TBD
=================  ===========  ===============================================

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
