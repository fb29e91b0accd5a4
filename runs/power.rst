.. ============================================================================
.. power.rst  Power by group at full, partial and idle load
.. ============================================================================

================================================
Record: power by group on run route7's database
================================================

1  Run
======

``make power-reports`` (``scripts/power.mk``, ``scripts/power_reports.py``)
ran on the signed-off database of run ``route7`` (the database of sign-off
runs ``full5`` and ``release2``) with its extracted parasitics, from the
working tree of commit a3f02b0, whose scripts and bench equal those of the
release::

    choom -n 1000 -- make power-reports \
        POWER_RESULTS=<route7 build>/flow/results/asap7/saumur_vbr/eco POWER_OUT=<scratch>

Each load is analysed with the activity of its own bench run on the final
netlist, traced between the run's FIGURE lines, at TT in func mode with
propagated clocks. Full load is the workload run's longest stretch with
both lanes busy, a return and an attribute read in every cycle (199
cycles, ``full_load_busy_start_ns`` to ``full_load_busy_end_ns``), which is
the requirements' definition; partial and idle load are the ``partial``
and ``idle`` runs' windows. Activity taken from the simulation of each
load, rather than propagated from the inputs, is used because propagation
that ignores the correlations of a sequential circuit can be wrong by more
than 100% (paper on switching-activity estimation in sequential circuits,
section Previous Approaches). The simulation has zero delay, so glitches
are not counted. In every load 99.64% of the pins had simulated activity.
Every net had extracted parasitics; the 176 drivers without them are the
outputs of the clock tree's dummy loads (``clkload*``), which drive no net.

The run took 3,642 s, most of it building the gate-level simulator for
the new netlist at two compile jobs beside a sign-off run. The reports are
in the output folder: ``summary.rpt``, and for each load ``LOAD.rpt`` with
OpenROAD's own ``LOAD_groups.rpt`` and ``LOAD_macros.rpt`` beside it.

2  Results
==========

The table below gives the standard-cell power of each load by group, in
mW. Clock, sequential and combinational are internal plus switching power,
and leakage is that of the same cells. The macros are a group of their own
and are not part of the standard-cell power.

=======  =============  =====  ==========  =============  =======  ==========  ======  =======
Load     Window (ns)    Clock  Sequential  Combinational  Leakage  Std. cells  Macros  Of full
=======  =============  =====  ==========  =============  =======  ==========  ======  =======
full     6886 to 7066   18.54  17.43       15.62          0.196    51.79       43.26   100%
partial  6060 to 10278  7.43   6.18        3.46           0.205    17.26       18.66   33.3%
idle     6114 to 8841   2.57   1.66        0.00           0.238    4.46        1.80    8.6%
=======  =============  =====  ==========  =============  =======  ==========  ======  =======

Both ratios are within their limits::

    ratio partial/full = 0.333, limit 0.40: ok
    ratio idle/full = 0.086, limit 0.15: ok
    POWER REPORTS PASS

The groups of each load, from its report (mW)::

    full     group              internal  switching    leakage      total   share
             clock               11.1028     7.4406     0.0084    18.5517   35.8%
             sequential          16.5805     0.8521     0.0305    17.4631   33.7%
             combinational        6.3642     9.2573     0.1567    15.7782   30.5%
             standard cells      34.0475    17.5500     0.1956    51.7930  100.0%
             macros              41.4587     0.0000     1.8046    43.2633

    partial  clock                4.4604     2.9641     0.0115     7.4360   43.1%
             sequential           5.9896     0.1898     0.0330     6.2123   36.0%
             combinational        1.4098     2.0457     0.1609     3.6163   20.9%
             standard cells      11.8597     5.1996     0.2053    17.2647  100.0%
             macros              16.8541     0.0000     1.8046    18.6587

    idle     clock                1.5447     1.0220     0.0148     2.5815   57.9%
             sequential           1.6556     0.0000     0.0329     1.6885   37.9%
             combinational        0.0000     0.0000     0.1899     0.1899    4.3%
             standard cells       3.2003     1.0220     0.2375     4.4598  100.0%
             macros               0.0000     0.0000     1.8046     1.8046

Run ``route3``'s database with the whole workload window read 48.3 mW at
full load, 36.2% and 9.7%; the two runs differ in both the database and the
full-load window, so the 7% between the full-load figures is not split
between the two here.

3  Idle and the clock
=====================

In idle load the clock group is 2.58 mW, 57.9% of the standard-cell power,
and the sequential group's 1.69 mW is internal power of register clock
pins alone, since no register output changes. Together they are 95.8% of
idle power, so the idle ratio follows the clock tree more than the logic.
The tree step's 15 clock-net splits in route7 added buffers to the tree;
route3's idle clock group read 2.80 mW.

4  Estimates
============

The macro group rests on the fakeram Liberty models, whose power is a
placeholder of the kit, so the macros column (43.26, 18.66 and 1.80 mW)
and any total that includes it (95.05 mW at full load) are estimates.
Sign-off's own power figure (160.2 mW in ``full5``) adds the locked macro
figures instead. The standard-cell figures and both ratios leave the
macros out. They depend on the fakeram models only through the macros'
input pin capacitance, which loads the nets that drive them.

5  Bad inputs
=============

``make power-reports-bad`` was run on route3's database, not on route7's:
a missing SPEF, then one cut after a net's ``*END`` so that it still
parses. Both runs failed, and the target passed::

    POWER REPORTS FAIL: .../build/power/bad/missing.spef not found
    POWER REPORTS FAIL: 78778 drivers on nets have no parasitics and 0 have only some, in
      .../build/power/bad/full_parasitics.rpt (first ['clkbuf_0_clk/Y', 'clkbuf_0_clk_regs/Y', ...])

A SPEF cut in the middle of a net was also tried and stopped OpenROAD on
its syntax error (STA-1670).

6  Not checked
==============

Only TT was analysed. The bad-input runs were not repeated on route7's
database.
