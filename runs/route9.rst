.. ============================================================================
.. route9.rst  Record of run route9: spare cells and the hold margin
.. ============================================================================

=================================================
Run route9: spare cells and the hold at FF
=================================================

Run ``route9`` is the base run of release 1.3: ``make base`` from a clean
checkout of commit 19b4d79, 8 threads, with the spare cells of
specification 11.6 and a hold margin of 15 ps for the repair at global
route. Its synthesis and floorplan were taken from run ``route8``, whose
inputs to those stages (RTL list, RTL, constraints, synthesis and
floorplan scripts) are the same files, byte for byte; the stock flow then
ran every stage from global placement on.

1  Where routing took the hold
==============================

Route8's base run met the 10 ps hold margin at global route and read
-13.38 ps at FF in its final report. The routed database and the one at
global route were read at FF alone, with the flow's constraints, once with
the estimate of global route (``estimate_parasitics -global_routing``),
once with the placement estimate and once with the extracted parasitics
(``6_final.spef``), each in a session of its own with one corner loaded.
The probe compared each hold path's launch clock, data arrival and
capture clock between the readings (it is a scratch script, not kept).

Three causes showed, in this order of size.

* Data wires. At global route a short net is estimated from its guides,
  which run gcell to gcell. Of 2,529 sampled signal nets over 0.2 fF, the
  routed capacitance was 0.55 of the estimate at the median for nets under
  1 fF, 0.88 for 1 to 3 fF and 0.93 to 0.98 above. The placement estimate
  matched the routing within 5% at the median in every class. The worst
  path, ``ret_data[254]`` to ``u_gather/ret_data_q[254]``, runs 90 um from
  the north edge to its register, and its middle net read 17.5 fF and 28.0
  ps of wire at global route against 8.2 fF and 11.8 ps routed. That path
  lost 27.3 ps of data delay, and its slack fell from +13.93 to -13.38 ps.
* Clock branches. Against the placement estimate the routed clock reached
  the registers of each branch earlier by a different amount: 13.8 ps on
  ``u_gather``, 11.4 on ``u_lane0``, 6.9 on ``u_regs``, 6.5 on ``u_base``,
  and 2.2 ps later on the two run buffers' SRAMs, whose clock buffers stand
  beside their pins. A path between two branches gains or loses the
  difference. ``u_lane0``'s ``desc_read_data`` into ``u_regs``'
  ``desc_write_data`` lost 6 to 8 ps this way, and ``u_ingest``'s
  ``held_data`` into its own SRAMs' ``wd_in`` about 12 ps.
* Spread. Over the endpoints within 15 ps at both readings, routing took
  0.34 ps at the median and 3.07 ps or more at one endpoint in ten.

Read so at FF, route8's routed database had 292 endpoints under 10 ps,
against 9 at global route. The estimate's error is not one factor that a layer setting
can correct, since it runs from half on short nets to none on long ones,
and the branch offsets follow the routed clock wires, which no estimate
before routing has.

The base flow therefore keeps more margin where the spread is known, and
the ECO repairs the tail on the extracted parasitics.

* The repair at global route keeps 15 ps of hold (``GRT_HOLD_MARGIN``,
  ``flow/grt_pre.tcl``), 5 ps above the repair after the tree, for the
  3 ps spread of one endpoint in ten and the branch offsets.
* The ECO repairs to 9 ps (``ECO_HOLD_MARGIN``) and routes its repair
  whenever hold after its flavour trims reads under 6 ps
  (``ECO_HOLD_FLOOR``), the margin that a chip's flat timing needs.

2  Spare cells
==============

``flow/spares.tcl`` runs after the chains are stitched, in the hook after
global placement. On route9's placement it placed 75 groups::

    spares: 75 groups of 13 cells, 1.28 um2 each, pitch 20.0 um, 46 grid points in keep-outs, u_bist centre (90.8, 90.1)

The first attempt of the run stopped in the hook: the placement stage
clears ``MACRO_ROWS_HALO_X`` from its environment, and the script read
the halo from it. The rows already stop at the halos, so the script now
keeps out the macros alone (commit 19b4d79). On the same placement the
groups are the same cells at the same places.

The floorplan check passed on the placed database (75 groups, every region
and four groups by ``u_bist``, chains of 1,489 and 1,490 flip-flops), and
failed on the case without spares (``tests/cases/floorplan_no_spares.json``)
on the group count, every region and ``u_bist``'s neighbourhood. The
early sign-off run on the placed probe layout passed ``sdc``,
``constrained`` and ``exceptions`` with no entry for the spares, and the
``structure``, ``equiv`` and ``rtl`` checks passed on route9's database
at global route (``signoff run ... --only structure`` and ``--only
equiv,rtl`` with ``-D variant`` naming a folder that holds it): no
constant output of a spare was flagged, and equivalence and the RTL
proof passed with the spare flip-flops in the netlist::

    PASS  structure    7 of 7 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  rtl          6 of 6 items passed, 427 s

3  Base run
===========

The stages ran as below, 8 threads, each against route8's base run of the
same synthesis and floorplan.

=================  ===========  ============================================
Stage              Time         Result
=================  ===========  ============================================
global placement   8 min        utilization 54.88% (route8 54.67%), chains
                                of 1489 and 1490, 75 spare groups
clock tree         5 min        setup +23.32 ps after repair; hold: 2,340
                                endpoints, +0.9% area, RSZ-0064 at
                                ``u_shade/shade_attr_address[5]``, 35 delay
                                cells, 0 endpoints below zero
global route       35 min       0 overflow, 763,210 um; setup +22.44 ps;
                                hold: 2,433 endpoints under 15 ps, 2,437
                                buffers, +0.7% area, +15.00 ps
detailed route     1 h 44 min   0 violations, peak 35.3 GB
=================  ===========  ============================================

The repair at global route took 26 of the stage's 35 minutes, against a
stage of 21 minutes in route8, whose repair at 10 ps placed 548 buffers.
The flow's final report (extracted parasitics, both corners) read setup
+21.12 ps at SS (``u_gather/u_bank3/u_ram/addr_in[4]``) and hold +0.32 ps
at FF (``ret_data[252]`` into ``u_gather/ret_data_q[252]``), with no
endpoint below zero. Read at FF alone, as in section 1, 8 endpoints stood
under 6 ps and 418 under 15 ps; route8's base run had 43 under 6 ps and
its worst at -13.38 ps.

=====================================  ==============  ==============
Figure (base run, extracted)           route8          route9
=====================================  ==============  ==============
setup at SS                            +17.06 ps       +21.12 ps
hold at FF                             -13.38 ps       +0.32 ps
endpoints under 6 ps of hold at FF     43              8
standard cells (taps, fill, macros     81,619          84,611
out)
standard-cell area                     11,867.5 um2    12,111.5 um2
repair buffers                         7,474           9,508
wire length                            616,198 um      618,383 um
vias                                   921,225         936,423
detailed route                         2 h 14 min      1 h 44 min
=====================================  ==============  ==============

The spare cells add 975 cells and 96.2 um2, and the repair at global route
about 1,900 buffers more than route8's. Wire length grew by 0.35%. The
flow's own drop analysis (its default feed, not sign-off's bumps) read
7.04% on VDD and 6.92% on VSS at SS, against 6.93% and 6.81% for route8;
sign-off's drop figure follows in section 5.

4  ECO
======

``make eco`` ran both rounds on the base run, from the base run's routed
database and parasitics, at commit 85e5efe (whose ECO scripts are those of
19b4d79), in 84 minutes. The first round made 7 flavour changes, found
no port register off the mean and no slow clock pin, and then repaired
hold to 9 ps::

    eco: 7 flavour changes; 0 clock pins over 57 ps at TT, 0 over 59 ps; setup 21.12 ps, hold 0.63 ps; 0 setup and 0 hold endpoints below zero
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0046] Found 21 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    eco: 34 nets touched, 18 wires removed
    eco: detailed route left no violation

Its detailed route took 49 minutes (peak 36.1 GB) and routed clean in its
first attempt, with no DRT-1231 stop and an empty list of earlier stops.
The second round, on the first round's routed result and its own
parasitics, found nothing to change and kept the routing::

    eco: 0 flavour changes; 0 clock pins over 57 ps at TT, 0 over 59 ps; setup 20.98 ps, hold 9.22 ps; 0 setup and 0 hold endpoints below zero
    eco: flavour changes only, no cell moved or added, the routing is kept

Against route8's ECO, which made 58 flavour changes, four of them on
clock buffers, and 23 hold buffers to lift hold from -13.38 ps, this ECO
trims: 16 new cells and 7 flavour changes on a base run that had no hold
endpoint below zero. The flow's final report read setup +20.98 ps at SS
and hold +9.22 ps at FF, with 84,627 standard cells (12,113.4 um2) and
618,396 um of wire.

5  Sign-off run full10
======================

Run ``full10`` is ``make signoff THREADS=12`` at commit 2f9abf7 in
route9's checkout, which kept the base run and the ECO of section 4 by
their stamps, built the hand-off views (committed as 2f9abf7) and judged
the routed GDS whole::

    PASS  slack        54 of 54 items passed, 547 s
    PASS  lvs          7 of 7 items passed, 618 s
    PASS  ir           2 of 2 items passed, 1318 s
    PASS  gatesim      24 of 24 items passed, 1333 s
    PASS  equiv        6 of 6 items passed, 1394 s
    PASS  rtl          6 of 6 items passed, 1588 s
    PASS  clocks       24 of 24 items passed, 1601 s
    PASS  drc          3 of 3 items passed, 1605 s
    SIGNOFF PASS saumur_vbr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures against release 1.2's sign-off run are listed below.

==================================  ================  ================
Figure                              full9 (route8)    full10 (route9)
==================================  ================  ================
setup at SS                         +17.27 ps         +20.98 ps
hold at FF, func and bist           +5.09 ps          +5.84 ps
hold at FF, shift                   not read          +9.37 ps
clock pin slew at TT                36.8 ps           43.8 ps
clock skew                          112.4 ps          106.6 ps
port skew (limit 45.45 ps)          28.2 ps           33.9 ps
IR drop, VDD and VSS                2.27%, 2.09%      2.27%, 1.82%
power at full load                  159.8 mW          159.8 mW
standard cells                      81,647            84,627
standard-cell area                  11,870.5 um2      12,113.4 um2
utilization after routing           56.34%            56.88%
wire length                         not read          618,396 um
DRC stock markers, rules            83,847, 17        84,349, 18
==================================  ================  ================

Setup meets release 1.3's target of +10 ps. Hold at FF, +5.84 ps on
``ret_data[250]`` into ``u_gather/ret_data_q[250]``, is under its target
of +6 ps. The ECO had read +9.22 ps on the same database. The flow's SDC,
written at the tree step, names ``u_gather/queue_count[3]``'s clock pin as
the reference register of the return ports' budgets, chosen there on
estimated wires. Sign-off chooses the register nearest the mean clock
arrival again on the extracted parasitics, for each corner alone
(``u_ordinal/entry_number[89][0]`` at FF), which starts the port's data
about 3.4 ps earlier. Read in the ECO's session with the constraints
sourced again after the parasitics, the same database reads +5.16 ps, the
same reference chosen for both corners at once. Commit ae72fc3 makes the
ECO do so, so that its repair to 9 ps covers the ports as sign-off
measures them. It has not run through a route yet.

The drop rests on the fakeram models' Liberty power and the locked macro
figures, and is an estimate. The DRC deck, on 98 of the die's 486
windows, found 84,349 markers in 18 rules that stock blocks also break,
none judged, against 83,847 in 17 for ``full9``. The new rule is
LIG.LISD.S.7, with 168 markers, and each of the first 60 lies on a
``TIELOx1`` cell; the spare groups brought 150 of them, where route8 had
3. The deck runs on a sample of the windows, so its counts also follow
the sample.

6  Own checks
=============

``make signoff`` stopped after ``full10`` in its first own check. The scan
shift simulation shifted all eight chains with the right parity, and then
failed on its count::

    the database chains hold 11916 of 11991 scan flops
    SCAN FAIL

The 75 missing flops are the spare flip-flops, which the chains must not
hold. Commit 7dc507e counts the design's scan flops without them and
prints the spares apart. ``make own-checks`` at that commit on the same
database gave:

::

    3492 shift cycles at 10 ns, test_mode=1 test_scan_en=1
    11916 scan flops of the design, 75 spare flops off the chains
    SCAN PASS
    XPROP PASS

Its power-ratio step, a gate-level simulation of the routed netlist, had
not ended when this record was written. ``make power-reports`` on the
same database gave the ratios by group, and ``make own-vt`` the SLVT
share::

    ratio partial/full = 0.335, limit 0.40: ok
    ratio idle/full = 0.088, limit 0.15: ok
    POWER REPORTS PASS
    SLVT share   16.84%, limit 28%
    VT PASS

``make own-checks-bad`` on the same database failed every bad input as it
must, and ``make power-reports-bad`` on release 1.2's database (``full9``)
failed both of its bad inputs.
