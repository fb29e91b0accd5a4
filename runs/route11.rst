.. ============================================================================
.. route11.rst  Record of run route11 and sign-off run full13
.. ============================================================================

=========================================
Run route11: release 1.4, a new layout
=========================================

Run ``route11`` is the layout of release 1.4. Its sources differ from
release 1.3's in three places (commit 0beb06a). The BIST pin start, until
then a patch for a metal-only ECO (``bistpin1.rst``), is in ``rtl/``.
``u_shade`` counts an ``attr_release`` pulse only from the tile's first
pixel word transfer. ``test_bist_en`` has a 590 ps input budget against
``clk`` in the func, bist and flow constraints in place of constants.
``flow/config.mk`` runs 10 threads in place of 8. The flow is otherwise
release 1.3's.

``make flow`` ran in a clean clone of commit 0beb06a with an empty build
folder, from 11:01 to 14:37 UTC (3 h 36 min), while only the function
checks and a sign-off run on the placed database shared the machine.

1  Base run
===========

The stage times and results are listed below.

=================  ===========  ============================================
Stage              Time         Result
=================  ===========  ============================================
synthesis          5.5 min      81,063 cells without the macros (route10:
                                81,006)
global placement   9.5 min      utilization 54.91%, chains of 1489 and
                                1490, 11 lockup latches, 77 spare groups
clock tree         6 min        32 delay cells, 0 hold endpoints below zero
global route       34 min       0 overflow, 764,602 um; hold repair stopped
                                at +7.02 ps (RSZ-0064) short of its 15 ps
                                margin
detailed route     1 h 54 min   0 violations after the seventh iteration,
                                peak 34.4 GB, 619,237 um
final report       8 min        setup +5.74 ps at SS, hold +3.18 ps at FF
=================  ===========  ============================================

The detailed route went 17,660, 2,935, 2,270, 47, 10, 8, 8 and 0
violations over its iterations (route10: 27,707 after the first, none
after the seventh). Ten threads did not shorten it (route10 took 1 h 49
min at eight).

The spare cells now form 77 groups in place of 75. Two more grid points of
the 20 um pitch fall outside the keep-outs, and the groups beside
``u_bist`` follow its new centre::

    spares: 77 groups of 13 cells, 1.28 um2 each, pitch 20.0 um, 44 grid points in keep-outs, u_bist centre (86.2, 91.6)

The hold repair at global route worked for most of its 22 minutes at one
endpoint, the attribute port's address register, an input path with a
minimum delay of 0 whose setup side is held by the 590 ps budget::

    [INFO RSZ-0046] Found 2134 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -15.926 | -121.165 | u_shade/shade_attr_address[3]$_SDFFE_PP0P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
        final |       0 |       8 |            0 |    +0.6% |   7.021 |   0.000 | u_shade/shade_attr_address[0]$_SDFFE_PP0P_/D

2  ECO stage
============

The ECO stage's first round read the base run's parasitics and made 16
flavour changes, which lifted setup from +5.74 to +12.81 ps and hold from
+4.43 to +7.87 ps. It added no cell, so the routing was kept. The second
round found nothing to change::

    eco: 16 flavour changes; 0 clock pins over 57 ps at TT, 0 over 59 ps; setup 12.81 ps, hold 7.87 ps; 0 setup and 0 hold endpoints below zero
    eco: flavour changes only, no cell moved or added, the routing is kept
    eco: 0 flavour changes; 0 clock pins over 57 ps at TT, 0 over 59 ps; setup 12.81 ps, hold 7.87 ps; 0 setup and 0 hold endpoints below zero

The ECO stage took 29 minutes, its final report and GDS included. Its
final report read setup +12.81 ps at SS and hold +7.87 ps at FF.

3  Sign-off run full13 and the slew miss
=========================================

Run ``full13`` was ``make signoff THREADS=12`` in route11's clone at
commit 0875091, which adds this layout's hand-off views. It kept the flow
by its stamps and was stopped after 12 minutes, once the electrical check
had failed in every mode and corner::

    PASS  equiv        6 of 6 items passed, 338 s
    PASS  lvs          7 of 7 items passed, 660 s
    FAIL  electrical   10 of 19 items passed, 672 s
            fail slew/func/SS: 106 pins over; worst u_ordinal/entry_number[48][17]$_DFFE_PP_/SE 0.3888 ns (at most 0.32), u_ordinal/entry_number[48][15]$_DFFE_PP_/SE 0.3888 ns (at most 0.32)
    PASS  slack        54 of 54 items passed, 679 s

Every pin named in the check's output is a scan enable input of
``u_ordinal``, on the ``test_scan_en`` buffer tree. Why the repairs before
routing left these nets under the limit was not traced. The flow's ECO
stage had reported the same pins
(391.85 ps at ``u_ordinal/entry_number[48][17]``) and kept the routing,
because its first round tested only timing and clock slew before it chose
to keep the routing. Route10's ECO round had repaired slew as well,
because it needed new cells for hold in any case. Commit b7c0e5e counts
the slew, capacitance and fanout misses and repairs unless there are none.
Up to the stop, ``full13`` had also passed lock, rebuilt, placement,
design, size, structure, grid, bench, crossings, parasitics, corners and
coverage, and the own checks had passed the scan shift and the four-state
reset simulation.

4  ECO stage again
==================

``make flow`` at commit b7c0e5e in the same clone kept the base run by its
stamp and ran the ECO stage again. The first round made the same 16
flavour changes, found the misses and repaired them::

    eco: 16 flavour changes; 0 clock pins over 57 ps at TT, 0 over 59 ps; setup 12.81 ps, hold 7.87 ps; 0 setup and 0 hold endpoints below zero
    eco: 115 slew, capacitance and fanout misses
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 10 nets touched, 5 wires removed
    eco: detailed route left no violation

Its detailed route went 226, 135, 128 and 0 violations over four
iterations in its first attempt. The second round, on the first round's
parasitics, found no miss and kept the routing::

    eco: 0 flavour changes; 0 clock pins over 57 ps at TT, 0 over 59 ps; setup 11.81 ps, hold 9.43 ps; 0 setup and 0 hold endpoints below zero
    eco: 0 slew, capacitance and fanout misses
    eco: flavour changes only, no cell moved or added, the routing is kept

The stage took 89 minutes. Its final report read setup +11.81 ps at SS
and hold +9.43 ps at FF, with 84,163 standard cells (12,083.2 um2).

5  Sign-off run full14
======================

Run ``full14`` is ``make signoff THREADS=14`` in route11's clone at commit
610960a, which adds the hand-off views of the repaired layout (``make
handoff`` in the same clone) to b7c0e5e. It kept the base run, the ECO
stage and the views by their stamps, ran from 16:49 to 17:22 UTC, and
judged the routed GDS whole::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  electrical   19 of 19 items passed, 534 s
    PASS  slack        54 of 54 items passed, 549 s
    PASS  lvs          7 of 7 items passed, 690 s
    PASS  rtl          6 of 6 items passed, 842 s
    PASS  gatesim      24 of 24 items passed, 1309 s
    PASS  drc          3 of 3 items passed, 1695 s
    PASS  clocks       24 of 24 items passed, 1716 s
    PASS  ir           2 of 2 items passed, 1878 s
    PASS  routing      6 of 6 items passed, 1965 s
    SIGNOFF PASS saumur_vbr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures against release 1.3's sign-off run are listed below.

==================================  ================  ================
Figure                              full11 (route10)  full14 (route11)
==================================  ================  ================
setup at SS, func and bist          +20.98 ps         +11.81 ps
setup at TT                         +112.87 ps        +118.24 ps
setup at SS, shift                  +482 ps           +480.85 ps
hold at FF, all three modes         +9.37 ps          +9.43 ps
hold at SS                          +33.36 ps         +29.27 ps
hold at TT                          +20.11 ps         +18.43 ps
clock pin slew at TT                43.8 ps           34.5 ps
clock skew                          106.6 ps          92.2 ps
port skew (limit 45.45 ps)          33.9 ps           37.4 ps
IR drop, VDD and VSS                2.27%, 1.82%      2.27%, 1.81%
power at full load                  159.8 mW          159.9 mW
standard cells                      84,627            84,163
standard-cell area                  12,113.4 um2      12,083.2 um2
utilization after routing           56.88%            56.82%
wire length                         618,397 um        619,249 um
DRC stock markers, rules            84,349, 18        85,400, 17
==================================  ================  ================

Setup at SS, +11.81 ps on ``u_gather/ret_tag_q[0]`` to
``u_gather/u_bank3/u_ram``, meets the +10 ps target, with 8.8 ps less
margin than route10's. Hold at FF, +9.43 ps on
``u_gather/ret_data_q[200]`` into ``u_gather/u_bank7/u_ram/wd_in[8]``,
meets the +6 ps target. The ECO's own reading of the same database,
+11.81 ps and +9.43 ps, equals sign-off's.

6  Own checks
=============

The own checks ran beside ``full14`` on the same database (``make
own-checks``) and all passed; ``make signoff`` ended with status 0 after
1 h 7 min. They were the scan shift simulation (8 chains of 1,489 and 1,490
flops, 11 lockup latches, 77 spare flops off the chains), the four-state
reset simulation, the SLVT share (16.06%, 13,516 of 84,163 cells), the
power ratios (idle 8.7% and partial 33.4% of full load, limits 15% and
40%) and the BIST pin timing::

    setup  test_bist_en -> u_bist/pin_level$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)  slack +110.81 ps
    hold   test_bist_en -> u_bist/pin_level$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)  slack +110.87 ps
    PASS  test_bist_en: setup and hold paths timed
    PASS  test_bist_en: setup and hold arcs present

7  Not run
==========

- The release run of release 1.4.
- ``make signoff`` from an empty build folder at the final commit: the
  flow ran at 0beb06a and its ECO stage again at b7c0e5e in the same
  clone, and ``full14`` kept both by their stamps.
- ``make power-reports`` on this layout (``power.rst`` holds route10's).
