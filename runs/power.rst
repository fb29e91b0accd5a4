.. ============================================================================
.. power.rst  Power by group at full, partial and idle load
.. ============================================================================

================================================
Record: power by group on run route8's database
================================================

1  Run
======

``make power-reports`` (``scripts/power.mk``, ``scripts/power_reports.py``)
ran on the signed-off database of run ``route8`` (the ECO of commit
33a4137, the database of sign-off run ``full9``) with its extracted
parasitics, from the main checkout at commit 9f58ad1, whose scripts and
bench equal those of the signed-off commit::

    nice -n 10 make power-reports \
        POWER_RESULTS=<route8 build>/flow/results/asap7/saumur_vbr/eco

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
are not counted. In the full load 99.61% of the pins had simulated
activity. Every net had extracted parasitics; the 208 drivers without
them drive no net (the outputs of the clock tree's dummy loads,
``clkload*``, among them).

The run took 2,687 s beside a sign-off run, most of it building the
gate-level simulator for the netlist. The reports are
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
full     6886 to 7066   18.60  17.48       15.13          0.213    51.42       43.26   100%
partial  6060 to 10278  7.52   6.19        3.35           0.220    17.27       18.66   33.6%
idle     6114 to 8841   2.65   1.66        0.00           0.256    4.57        1.81    8.9%
=======  =============  =====  ==========  =============  =======  ==========  ======  =======

Both ratios are within their limits::

    ratio partial/full = 0.336, limit 0.40: ok
    ratio idle/full = 0.089, limit 0.15: ok
    POWER REPORTS PASS

The groups of each load, from its report (mW)::

    full     group              internal  switching    leakage      total   share
             clock               11.1474     7.4558     0.0086    18.6117   36.2%
             sequential          16.5791     0.9000     0.0305    17.5096   34.1%
             combinational        6.1424     8.9824     0.1734    15.2982   29.8%
             standard cells      33.8689    17.3382     0.2126    51.4195  100.0%
             macros              41.4587     0.0000     1.8046    43.2633

    partial  clock                4.5289     2.9893     0.0117     7.5299   43.6%
             sequential           5.9895     0.2001     0.0330     6.2225   36.0%
             combinational        1.3602     1.9847     0.1755     3.5204   20.4%
             standard cells      11.8786     5.1740     0.2201    17.2727  100.0%
             macros              16.8541     0.0000     1.8046    18.6587

    idle     clock                1.6245     1.0287     0.0150     2.6682   58.5%
             sequential           1.6557     0.0000     0.0329     1.6886   37.0%
             combinational        0.0000     0.0000     0.2079     0.2079    4.6%
             standard cells       3.2802     1.0287     0.2558     4.5648  100.0%
             macros               0.0000     0.0000     1.8046     1.8046

Route7's signed-off database (run ``full5``) read 51.79 mW at full load,
33.3% and 8.6% in the same windows with the same scripts. Route8 has
9,300 fewer cells, mostly hold buffers of the scan chains (``route8.rst``,
section 2); its combinational group is 0.5 mW lower at full load, and its
clock group 0.06 mW higher.

3  Idle and the clock
=====================

In idle load the clock group is 2.67 mW, 58.5% of the standard-cell power,
and the sequential group's 1.69 mW is internal power of register clock
pins alone, since no register output changes. Together they are 95.5% of
idle power, so the idle ratio follows the clock tree more than the logic.
Route7's idle clock group read 2.58 mW and route3's 2.80 mW.

4  Estimates
============

The macro group rests on the fakeram Liberty models, whose power is a
placeholder of the kit, so the macros column (43.26, 18.66 and 1.81 mW)
and any total that includes it (94.68 mW at full load) are estimates.
Sign-off's own power figure (159.8 mW in ``full9``) adds the locked macro
figures instead. The standard-cell figures and both ratios leave the
macros out. They depend on the fakeram models only through the macros'
input pin capacitance, which loads the nets that drive them.

5  Bad inputs
=============

``make power-reports-bad`` was run on route3's database, not on route7's
or route8's:
a missing SPEF, then one cut after a net's ``*END`` so that it still
parses. Both runs failed, and the target passed::

    POWER REPORTS FAIL: .../build/power/bad/missing.spef not found
    POWER REPORTS FAIL: 78778 drivers on nets have no parasitics and 0 have only some, in
      .../build/power/bad/full_parasitics.rpt (first ['clkbuf_0_clk/Y', 'clkbuf_0_clk_regs/Y', ...])

A SPEF cut in the middle of a net was also tried and stopped OpenROAD on
its syntax error (STA-1670).

6  Not checked
==============

Only TT was analysed. ``make power-reports-bad`` was not repeated on
route7's or route8's database; ``make own-checks-bad``, whose power case
gives the ratio script a missing SPEF, failed each bad input as it must on
route8's database of ``full9``.
