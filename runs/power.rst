.. ============================================================================
.. power.rst  Power by group at full, partial and idle load
.. ============================================================================

===============================================
Record: power by group on run route3's database
===============================================

1  Run
======

``make power-reports`` (``scripts/power.mk``, ``scripts/power_reports.py``)
ran on the routed database of run ``route3`` with its extracted parasitics,
the scripts and bench being those of the working tree::

    choom -n 1000 -- make power-reports \
        POWER_RESULTS=$PWD/build/flow/results/asap7/saumur_vbr/route3

Each load is analysed with the activity of its own bench run on the final
netlist, traced between the run's FIGURE lines (``workload`` for full
load, ``partial`` and ``idle``), at TT in func mode with propagated clocks.
Activity taken from the simulation of each load, rather than propagated
from the inputs, is used because propagation that ignores the correlations
of a sequential circuit can be wrong by more than 100% (paper on
switching-activity estimation in sequential circuits, section Previous
Approaches). The simulation has zero delay, so glitches are not counted.
In every load 99.49% of the pins had simulated activity. Every net had
extracted parasitics, and the 648 drivers without them were the outputs of
the clock tree's dummy loads (``clkload*``), which drive no net.

The run took 360 s with the gate-level simulator already built, with a
peak of 1.7 GB. Building the simulator for a new netlist took 19 minutes
more (two compile jobs, 3.0 GB peak). The reports are in ``build/power``:
``summary.rpt``, and for each load ``LOAD.rpt`` with OpenROAD's own
``LOAD_groups.rpt`` and ``LOAD_macros.rpt`` beside it.

2  Results
==========

The table below gives the standard-cell power of each load by group, in
mW. Clock, sequential and combinational are internal plus switching power,
and leakage is that of the same cells. The macros are a group of their own
and are not part of the standard-cell power.

=======  =============  =====  ==========  =============  =======  ==========  ======  =======
Load     Window (ns)    Clock  Sequential  Combinational  Leakage  Std. cells  Macros  Of full
=======  =============  =====  ==========  =============  =======  ==========  ======  =======
full     6646 to 7949   17.98  16.15       13.98          0.196    48.30       42.42   100%
partial  6060 to 10278  7.64   6.17        3.48           0.214    17.50       18.66   36.2%
idle     6114 to 8841   2.80   1.65        0.00           0.248    4.70        1.80    9.7%
=======  =============  =====  ==========  =============  =======  ==========  ======  =======

Both ratios are within their limits::

    ratio partial/full = 0.362, limit 0.40: ok
    ratio idle/full = 0.097, limit 0.15: ok
    POWER REPORTS PASS

The groups of each load are repeated from its report (mW)::

    full     group              internal  switching    leakage      total   share
             clock               11.0974     6.8789     0.0098    17.9861   37.2%
             sequential          15.4258     0.7278     0.0310    16.1846   33.5%
             combinational        5.7207     8.2552     0.1554    14.1312   29.3%
             standard cells      32.2439    15.8620     0.1961    48.3019  100.0%
             macros              40.6132     0.0000     1.8046    42.4178

    partial  clock                4.7496     2.8940     0.0134     7.6570   43.7%
             sequential           5.9856     0.1826     0.0330     6.2011   35.4%
             combinational        1.4190     2.0579     0.1671     3.6441   20.8%
             standard cells      12.1542     5.1345     0.2135    17.5022  100.0%
             macros              16.8541     0.0000     1.8046    18.6587

    idle     clock                1.7950     1.0049     0.0170     2.8170   59.9%
             sequential           1.6534     0.0000     0.0330     1.6864   35.9%
             combinational        0.0000     0.0000     0.1976     0.1976    4.2%
             standard cells       3.4484     1.0049     0.2476     4.7010  100.0%
             macros               0.0000     0.0000     1.8046     1.8046

The standard-cell figures and ratios are those that ``make own-power``
gives for run ``route3``'s base run in ``README.md`` (48.3 mW, 36.2% and
9.7%).

3  Idle and the clock
=====================

In idle load the clock group is 2.82 mW, 59.9% of the standard-cell power,
and the sequential group's 1.65 mW is internal power of register clock
pins alone, since no register output changes. Together they are 95.8% of
idle power, so the idle ratio follows the clock tree more than the logic.
A change to the tree or to clock gating (the ECO's clock-net splits, for
example) moves the idle ratio, and it must be measured again on the final
database.

4  Estimates
============

The macro group rests on the fakeram Liberty models, whose power is a
placeholder of the kit, so the macros column (42.42, 18.66 and 1.80 mW)
and any total that includes it (90.71 mW at full load) are estimates. The
standard-cell figures and both ratios leave the macros out. They depend on
the fakeram models only through the macros' input pin capacitance, which
loads the nets that drive them.

5  Bad inputs
=============

``make power-reports-bad`` on the same database gave a missing SPEF, then
one cut after a net's ``*END`` so that it still parses. Both runs failed,
and the target passed::

    POWER REPORTS FAIL: .../build/power/bad/missing.spef not found
    POWER REPORTS FAIL: 78778 drivers on nets have no parasitics and 0 have only some, in
      .../build/power/bad/full_parasitics.rpt (first ['clkbuf_0_clk/Y', 'clkbuf_0_clk_regs/Y', ...])

A SPEF cut in the middle of a net was also tried and stopped OpenROAD on
its syntax error (STA-1670).

6  Not checked
==============

The run judged run ``route3``'s database, not the final ECO database,
which had not been written. Only TT was analysed. The bench was changed in
the working tree after the good run, so the bad-input runs used a newly
built simulator; its reports were not compared with the good run's.
