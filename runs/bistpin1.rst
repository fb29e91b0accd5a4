.. ============================================================================
.. bistpin1.rst  Record of the BIST pin ECO (release 1.4)
.. ============================================================================

===============================================================
The BIST pin start as a metal-only ECO
===============================================================

This record follows the layouts of release 1.4: release 1.3's routed
database (run ``route10`` after its ECO, sign-off run ``full11``) with
five spare cells reconnected so that a rising edge of ``test_bist_en``
starts BIST only while ``ENABLE`` is 0 and the block is idle, and a
refused edge clears the BIST results (specification 9, interface
datasheet 8.3, review findings R17 to R20). No layout so far is free of
routing markers, so release 1.4 is not signed off; section 5 lists what
is open.

1  The change
=============

The RTL and scripts of release 1.3 are unchanged, so that ``make flow``
rebuilds its database. ``eco/bist_pin_start.patch`` holds the RTL change
and its bench tests, and ``make eco-rtl`` applies it to a copy in
``build/eco/src``:

- ``saumur_vbr``: ``bist_pin_allowed = ~config_enable & ~run_ready &
  ~held_valid & slot_free[0] & slot_free[1] & ~(ingest_busy |
  ordinal_busy | lane0_busy | lane1_busy | expand_busy | gather_busy)``,
  taken live at the top level;
- ``vbr_ingest``: ``held_valid`` becomes an output;
- ``vbr_bist``: ``start = ~bist_busy & ((pin_edge & bist_pin_allowed) |
  bist_start)``; a refused edge, ``pin_edge & ~bist_pin_allowed &
  ~bist_busy & ~bist_start``, joins ``core_rst`` as the march registers'
  synchronous reset and as a term of the clock gate's enable.

The bench's ``+test=bist`` run keeps its pin-started run at idle with
``ENABLE`` 0 and its register start in the cycle in which the pin rises
(case C21), and gains five pin tests, each of which can also run alone
with ``+pin=NAME``: edges with ``ENABLE`` 1 at idle, the first in the
cycle in which ``ENABLE`` rises, are refused (``enabled``); a level held
high across a refused edge starts nothing once the block is idle
(``held``); a refused edge after a passing and after a failing run clears
``test_bist_done`` and ``test_bist_fail`` (``clear``); an edge in every
other cycle of a tile whose ``ENABLE`` is cleared in mid-tile is refused
and the tile completes unchanged (``tile``); a one-beat tile taken in the
cycle in which ``ENABLE`` falls, with the edge in that cycle or one of the
two after it, is refused (``falls``).

``make eco-released`` builds the patched bench on the released RTL,
where each of those five pin tests fails, as it must. ``make eco-check``
runs sign-off's function checks on the patched copy.

2  Layout
=========

``make eco-layout`` runs ``eco/bist_pin_start.tcl`` in sessions of its
own on release 1.3's routed database,
``build/flow/results/asap7/saumur_vbr/eco``, with 4 threads:

- connect: finds the terms by query (registers by name, the idle term as
  the D net of ``u_regs``' ``idle`` register, the start gate and the march
  registers behind ``u_bist``'s clock gate by tracing), takes free spares
  (the two NAND gates nearest the registers that they read, the rest
  nearest ``u_bist``'s cells), moves their pins and writes the netlist;
- ``eco/bist_pin_equiv.py`` proves the rewired netlist against the
  patched RTL with Yosys (every register and output in the cone), before
  any routing;
- route: a scratch session read from the DEF makes every other net a
  special net with its routed shapes, routes the changed nets alone, and
  writes their wires;
- final: copies those wires into the connect database, compares every
  other net and the components, pins and special nets with the base DEF,
  checks antennas on the routed nets, extracts and reports timing;
- check: the router's own rule check (``drt::check_drc``) on the final
  database, over the routed nets' area and 2 um around it. A marker that
  involves a routed net sends the layout back to the route step, for at
  most eight attempts.

The check step was added after the first layout's sign-off run (section
3): the router had left 0 violations in the scratch session, but
sign-off's routing and DRC checks found 13 corner-spacing markers (M2
and M3, 20 nm) between the new wires and held ones, which the router's
own check also finds once every net is an ordinary routed net again
(2.3 minutes on the final database). The same check on the scratch
session's DEF of bistpin2's first attempt (section 2.2), where the held
nets are special, reported no marker at all, while on that attempt's
final database it reported 14: the router does not report those corners
against special wires.
Each later route attempt therefore routes the other net of each earlier
marker again, where the router sees both as its own wires; a clock net,
or a net that the scratch session does not find by its name (bus bits
such as ``config_draw_count[2]`` were not found), is not routed again,
and its marker's site gets a routing obstruction in the scratch session
alone, as does the site of a marker on one net alone.

2.1  Run bistpin1: the first layout
-----------------------------------

Run ``bistpin1`` is ``make eco-layout`` at commit 15e8119 in the clone of
release 1.3's run (``route10``), without the check step. It took the five
spares of group 34, the group nearest ``u_bist``'s cells, moved 21 pins
and routed 15 nets in 9 min 42 s::

    eco: u_bist centre (90.67, 90.10) um, 75 spare groups
    eco: start u_bist/_116_, idle term net8343
    eco: 35 march registers behind u_bist/u_gate/u_icg
    eco: 18 march pins on the core_rst tree, 5 other u_bist pins kept
    eco: 5 spare cells, 21 pins moved, 15 nets to route
    bist_pin_equiv: PASS, 41 points equal to the RTL's
    eco: 85853 nets held with 1680259 shapes in 21 s, 15 to route
    eco: COMPONENTS identical to the base
    eco: PINS identical to the base
    eco: SPECIALNETS identical to the base
    eco: 15 of 15 changed nets written as the router left them
    eco: 85853 untouched nets, 0 of them differ from the base
    eco: the changed nets' wires and vias after:  M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
    eco: 0 antenna violations on the changed nets

The detailed route in the scratch session took 3 min 7 s and peaked at
5.1 GB. The NAND gate that reads ``run_ready`` and ``held_valid`` stood
in group 34, about 90 um (in x and y) from ``u_ingest``'s registers, so both
register nets ran to M6, and the hand-off model's ``run_`` clock-to-output
grew from 478-484 ps to 578-581 ps at the slow corner. From commit
d6a5ca1 each NAND gate takes the free spare nearest the registers that it
reads: group 57 (14.6 um from them) for ``run_ready`` and ``held_valid``,
group 34 for ``config_enable`` and the idle term.

2.2  Run bistpin2: route attempts with the check step
-----------------------------------------------------

Run ``bistpin2`` is ``make eco-layout`` at commit 60dc144 in a second
clone, on the same base database, with five attempts. Its equivalence
proof passed (41 points), and every attempt's final step found the
components, pins, special nets and every net it did not route identical
to the base. The attempts went as below (markers counted by the check
step on routed nets, the same marker once for each rule that it breaks):

=======  ========  ===========  ==================  ==================
Attempt  Released  Sites kept   Scratch route       Markers on routed
         nets      clear        violations at end   nets
=======  ========  ===========  ==================  ==================
1        0         0            0                   14
2        9         2            0                   15
3        12        5            0                   7
4        15        5            0                   14
5        18        7            0                   11
=======  ========  ===========  ==================  ==================

Each attempt took 15 to 21 minutes (route 5 to 8, final 3, check 2.5).
The markers of attempt 5 were one notch on a released net (``Metal
Spacing`` on M2, ``u_lane0/_03215_``) and two corner spacings between
released nets and held ones::

    eco: Metal Spacing on M2: u_lane0/_03215_ at (69.7190, 75.7800) to (69.7270, 75.7980) um
    eco: Corner Spacing on M3: u_regs/_1482_ and u_regs/net14012 at (57.6900, 74.6210) to (57.7080, 74.6230) um
    eco: Corner Spacing on M3: u_bist/_190_ and u_regs/_1905_ at (74.4300, 87.3410) to (74.4480, 87.3440) um

Each released net is routed whole again, and its new path meets held
wires whose corners the router does not check, so the markers move
rather than vanish.

2.3  Runs bistpin3 to bistpin5
------------------------------

Commit ba8950b keeps the site of a one-net marker clear and allows eight
attempts. ``make eco-layout-attempts BIST_PIN_FIRST=6`` continued
bistpin2 from its sixth attempt with that commit's script (run
``bistpin3``). Its attempts 6 and 7 each left one corner spacing, each
time between the net released in the attempt before and another held
net, and every net it did not route stayed identical to the base
(attempt 7 routed 37 nets)::

    eco: Corner Spacing on M3: net11338 and u_regs/net14012 at (47.1060, 71.8850) to (47.1240, 71.8850) um
    eco: 411 markers in the box, 1 of them on routed nets
    eco: 37 of 37 changed nets written as the router left them
    eco: 85831 untouched nets, 0 of them differ from the base
    eco: Corner Spacing on M3: net13031 and net11338 at (53.4780, 71.8030) to (53.4960, 71.8030) um
    eco: 451 markers in the box, 1 of them on routed nets

Attempt 8 left one as well, between ``net13031``, routed again from
attempt 7 on, and the bus bit ``u_lane0/desc_word[138]``::

    eco: Corner Spacing on M3: u_lane0/desc_word[138] and net13031 at (53.1180, 71.0210) to (53.1360, 71.0210) um
    eco: 451 markers in the box, 1 of them on routed nets
    eco-layout: markers on routed nets after attempt 8

Since its script changed after its fifth attempt,
bistpin3's layout is not what ``make eco-layout`` builds from the start,
and it is not a candidate for sign-off.

Run ``bistpin4`` (commit 70a9b82) gave every routed net a non-default
rule of twice the minimum spacing on M2 and M3 in the scratch session,
so that its wires would stand clear of held corners from the first
attempt. The router's violations in the first attempt went 300, 116,
122, 78, 77 and 77 over six iterations, and the run was stopped; commit
bdca6dc withdrew the rule. Run ``bistpin5`` is ``make eco-layout`` at
bdca6dc (the script of ba8950b) from the start, in release 1.3's clone;
its second attempt ended as bistpin2's had (399 markers in the box, 15 on
routed nets). Its machine was replaced before it ended, and its result
was lost with release 1.3's database.

3  Sign-off run eco1 on bistpin1
================================

Run ``eco1`` is ``signoff run signoff/saumur_vbr_eco.toml -j 8 --record``
at commit 928ff63 on bistpin1, before its views were committed. It judged
the ECO level whole: 27 checks passed, and routing, drc and rebuilt
failed::

    PASS  frozen       12 of 12 items passed, 505 s
    PASS  equiv        6 of 6 items passed, 2339 s
    PASS  gatesim      24 of 24 items passed, 2547 s
    PASS  rtl          6 of 6 items passed, 2714 s
    PASS  goals        15 of 15 items passed, 0 s
    FAIL  routing      5 of 7 items passed, 2598 s
            fail rules/Corner_Spacing/M2: 5 ...
            fail rules/Corner_Spacing/M3: 8 ...
    FAIL  drc          3 of 5 items passed, 3007 s
            fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    ERROR rebuilt      0 of 1 items passed, 0 s
    SIGNOFF FAIL saumur_vbr_eco (not signed off): 27 passed; failed: routing, drc, rebuilt

The frozen check kept ports, pins, pin order, outline, clock tree, base
layers and layers V6, M7, V7, M8, V8 and M9 (M1 takes the new V1 vias'
landings), with no cell added, moved, removed or resized and 15 nets
rerouted. Equivalence proved the ECO netlist against the patched RTL's
synthesis (81,018 cells, against the release's 81,006): all 402
outputs, the next states of all 11,926 registers, the clocks and resets
of 11,916, and 1,810 macro inputs. Mutants on the patched RTL caught 30 of 30 and 20 of 20, and
coverage reached 99.63% of lines and 99.52% of branches. The figures
against release 1.3's sign-off run are below.

==================================  ================  ================
Figure                              full11 (1.3)      eco1 (bistpin1)
==================================  ================  ================
setup at SS, func and bist          +20.98 ps         +21.05 ps
setup at TT                         +112.87 ps        +113.62 ps
hold at FF, all three modes         +9.37 ps          +9.32 ps
hold at SS                          +33.36 ps         +33.36 ps
clock pin slew at TT                43.8 ps           43.8 ps
clock skew                          106.6 ps          106.7 ps
port skew (limit 45.45 ps)          33.9 ps           33.8 ps
IR drop, VDD                        2.27%, 15.9 mV    2.27%, 15.9 mV
standard cells                      84,627            84,627
standard-cell area                  12,113.4 um2      12,113.4 um2
wire length                         618,396.8 um      618,648.7 um
vias                                936,476           936,626
power at full load                  159.797 mW        159.800 mW
router markers                      0                 13
DRC stock markers, new rules        84,349, none      84,352, M2.S.6 and
                                                      M3.S.6
==================================  ================  ================

Gate simulation ran every bench run on the ECO netlist from three random
starts and from all ones. The ``+test=bist`` run from all ones passed the
memory BIST (every macro word marched, each of the 14 macros named in its
lines) and the new pin tests; its closing lines are::

    check bist: test_bist_en in 2566 cycles, test_bist_fail 0, every macro word marched
    check bist: APB start with a stuck bit in u_bank5 in 2525 cycles, test_bist_fail 1, every macro word marched
    check bist: APB start with a stuck bit in u_map0 in 2525 cycles, test_bist_fail 1, every macro word marched
    check bist: APB start in 2525 cycles, test_bist_fail 0, every macro word marched
    check bist: BIST_START in the cycle test_bist_en rises in 2566 cycles, test_bist_fail 0, every macro word marched
    check bist: BIST_START while the run goes on in 2566 cycles, test_bist_fail 0, every macro word marched
    check bist: APB start with a return and attribute reads in 2525 cycles, test_bist_fail 0, every macro word marched
    check bist: tile after BIST and table reload matches
    check bist: pin edge with ENABLE 1 at idle refused, in the cycle in which ENABLE rises and later, run_ready held, no macro access
    check bist: pin held high from an edge with ENABLE 1 into idle starts nothing, no macro access
    check bist: APB start before a refused pin edge in 2525 cycles, test_bist_fail 0, every macro word marched
    check bist: refused pin edge after a passing run, test_bist_done and test_bist_fail low at E0 + 2, STATUS and BIST_MAP cleared
    check bist: APB start with a stuck bit in u_bank0 in 2525 cycles, test_bist_fail 1, every macro word marched
    check bist: refused pin edge after a failing run, test_bist_done and test_bist_fail low at E0 + 2, STATUS and BIST_MAP cleared
    check bist: 434 pin edges through a tile refused, tile 0 matches, no BIST access
    check bist: pin edge 0 cycles after ENABLE falls as a beat transfers refused, random tile 2 matches
    check bist: pin edge 1 cycles after ENABLE falls as a beat transfers refused, random tile 6 matches
    check bist: pin edge 2 cycles after ENABLE falls as a beat transfers refused, random tile 11 matches

4  Own checks on bistpin1
=========================

``make eco-own-checks`` ran on bistpin1's database: the scan shift
simulation (8 chains of 1,489 and 1,490 flops, 75 spare flops off them),
the four-state reset simulation of the patched RTL, the power ratios and
the SLVT share each printed PASS.

5  Outcome
==========

The metal-only change was not made clean. Release 1.4 is instead a new
layout of the changed sources (run ``route11``, ``runs/route11.rst``), in
which the pin start is part of the RTL, together with the release
counting fix of ``u_shade`` and the timed ``test_bist_en``. The ECO's
patch, scripts and sign-off configuration stay in ``eco/``, outside the
build and CI. They run at commit 24bd822, whose ``rtl/`` is release 1.3's
and whose ``Makefile`` includes ``eco/eco.mk``, on release 1.3's routed
database (``make flow`` at that commit).
