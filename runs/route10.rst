.. ============================================================================
.. route10.rst  Record of run route10 and sign-off run full11
.. ============================================================================

==============================================
Run route10: release 1.3 from an empty build
==============================================

Run ``route10`` is the layout of release 1.3. Its base run and ECO ran in a
clean clone of commit 2a9c449 with an empty build folder, 8 threads and
one detailed route at a time. ``make global-route`` and then ``make flow``
built every stage from synthesis on. The clone then took commits
9d633b7, d511165 and c53c568, which change the CI and hand-off targets and
add the hand-off views of this run, none of them an input of the flow,
before ``make signoff THREADS=12`` judged it as run ``full11``.

1  Base run
===========

The base run repeats run ``route9`` (``route9.rst``, section 3) exactly.
Route9 took its synthesis and floorplan from route8; route10 made them
again from the RTL. The synthesized netlist is the same file byte for
byte, every metric of the flow's stage reports from synthesis to the
final report (``1_synth.json`` to ``6_report.json``) is equal, run times
aside, and so is the routed base layout (``6_final.def``, byte for byte).
The detailed route went through the same violation counts in every
iteration (27,707 after the first, 3,736 after the second, none after
the seventh). The stage times are listed below.

=================  ===========  ============================================
Stage              Time         Result (equal to route9)
=================  ===========  ============================================
synthesis          6.5 min      81,006 cells without the macros
global placement   8 min        utilization 54.88%, chains of 1489 and
                                1490, 75 spare groups
clock tree         5 min        setup +23.32 ps after repair, 35 delay
                                cells
global route       38 min       0 overflow, 763,210 um; hold repaired to
                                +15.00 ps with 2,437 buffers
detailed route     1 h 49 min   0 violations, peak 34.5 GB
final report       10 min       setup +21.12 ps at SS, hold +0.32 ps at FF
=================  ===========  ============================================

The base run ended at 19:07 UTC, 3 h 4 min after an empty build folder,
while a probe of section 5 and the helpers' runs shared the machine for
part of the detailed route.

2  ECO
======

``make flow`` then ran the ECO's two rounds at commit 2a9c449, which
holds commit ae72fc3: each round sources the constraints again after it
reads the extracted parasitics, so that the ports are timed from the
reference registers that sign-off chooses on them. Route9's ECO ran
before that commit (``route9.rst``, section 4). The first round made 22
flavour changes, one of them a leaf clock buffer of ``u_gather``'s
return registers taken to SL, then repaired slew and hold::

    eco: 22 flavour changes; 0 clock pins over 57 ps at TT, 0 over 59 ps; setup 21.12 ps, hold 0.63 ps; 0 setup and 0 hold endpoints below zero
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    worst slack max 21.12
    worst slack min 9.12
    eco: 0 pins of earlier DRT-1231 stops, their instances' nets rerouted
    eco: 34 nets touched, 18 wires removed
    eco: detailed route left no violation

Its detailed route took 44 minutes (peak 36.1 GB) and routed clean in its
first attempt, with an empty list of earlier stops. The second round, on
the first round's routed result and its own parasitics, made two flavour
changes and kept the routing::

    eco: 2 flavour changes; 0 clock pins over 57 ps at TT, 0 over 59 ps; setup 20.98 ps, hold 9.03 ps; 0 setup and 0 hold endpoints below zero
    eco: flavour changes only, no cell moved or added, the routing is kept

The ECO took 78 minutes. Its final report read setup +20.98 ps at SS and
hold +9.03 ps at FF, with 84,627 standard cells (12,113.4 um2), the same
count and area as route9's ECO, which had read +9.22 ps on ports timed
from the tree step's reference register.

3  Sign-off run full11
======================

Run ``full11`` is ``make signoff THREADS=12`` in route10's clone at commit
c53c568, which adds the hand-off views of this run (built by ``make
handoff`` and ``make handoff-views``) and the commits of the CI and
hand-off targets to 2a9c449, none of them an input of the flow. It kept
the base run and the ECO by their stamps and the views by the hand-off
stamp, and judged the routed GDS whole::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        54 of 54 items passed, 520 s
    PASS  lvs          7 of 7 items passed, 585 s
    PASS  equiv        6 of 6 items passed, 1358 s
    PASS  clocks       24 of 24 items passed, 1427 s
    PASS  gatesim      24 of 24 items passed, 1503 s
    PASS  rtl          6 of 6 items passed, 1676 s
    PASS  drc          3 of 3 items passed, 1691 s
    PASS  ir           2 of 2 items passed, 1744 s
    SIGNOFF PASS saumur_vbr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures against route9's sign-off run are listed below. Every figure
not in the table is equal to full10's, or moves by less than 0.01% (wire
length 618,396.8 um against 618,396.0 um, one via fewer, power 159.797 mW
against 159.792 mW).

==================================  ================  ================
Figure                              full10 (route9)   full11 (route10)
==================================  ================  ================
setup at SS, func and bist          +20.98 ps         +20.98 ps
setup at TT                         +112.87 ps        +112.87 ps
hold at FF, func, bist and shift    +5.84 ps,         +9.37 ps in all
                                    +9.37 ps shift    three modes
hold at SS                          +32.15 ps         +33.36 ps
hold at TT                          +19.23 ps         +20.11 ps
clock pin slew at TT                43.8 ps           43.8 ps
clock skew                          106.6 ps          106.6 ps
port skew (limit 45.45 ps)          33.9 ps           33.9 ps
IR drop, VDD and VSS                2.27%, 1.82%      2.27%, 1.82%
standard cells                      84,627            84,627
standard-cell area                  12,113.4 um2      12,113.4 um2
utilization after routing           56.88%            56.88%
DRC stock markers, rules            84,349, 18        84,349, 18
==================================  ================  ================

Hold at FF, +9.37 ps on ``u_gather/ret_data_q[2]`` into
``u_gather/u_bank4/u_ram/wd_in[2]``, meets release 1.3's target of +6 ps
with 3.4 ps to spare, and setup at SS, +20.98 ps on
``u_gather/ret_tag_q[0]`` to ``u_gather/u_bank3/u_ram/addr_in[4]``, meets
its +10 ps. The return port that held full10 at +5.84 ps
(``ret_data[250]``) is no longer the worst. The ECO's own reading of the
same database, +9.03 ps, lies 0.34 ps under sign-off's. In full10 the
ECO had read +9.22 ps where sign-off read +5.84 ps.

4  Own checks
=============

``make signoff`` then ran the own checks on the same database. The scan
shift simulation of the routed netlist and the four-state reset
simulation passed::

    3492 shift cycles at 10 ns, test_mode=1 test_scan_en=1
    11916 scan flops of the design, 75 spare flops off the chains
    chain   database  parity  lockups  simulated  parity  result
    0           1489       1        1       1489       1  ok
    1           1490       0        0       1490       0  ok
    2           1489       1        3       1489       1  ok
    3           1490       0        2       1490       0  ok
    4           1489       1        1       1489       1  ok
    5           1490       0        1       1490       0  ok
    6           1489       1        0       1489       1  ok
    7           1490       0        3       1490       0  ok
    SCAN PASS
    XPROP PASS

The power-ratio step (a gate-level simulation of the routed netlist at
three loads) and the SLVT share passed, and ``make signoff`` ended with
status 0::

    load             window ns  cells mW     seq    comb   clock   macro  annotated  of full
    full         6886-7066        51.500  17.500  15.500  18.500  43.300      99.3%   100.0%
    partial      6060-10278       17.240   6.220   3.560   7.460  18.700      99.3%    33.5%
    idle         6114-8841         4.528   1.690   0.208   2.630   1.800      99.3%     8.8%
    POWER PASS
    cells        84627 (taps, fill, decap and macros left out)
    flavors      LVT 20296, RVT 50078, SLVT 14253, other 0
    SLVT share   16.84%, limit 28%
    VT PASS

5  DRT-1231 at route8's pin
===========================

``u_gather/queue_entry[10][41]``'s SE pin whenever it started with an
empty list of earlier stops. The first round was run again at commit
dd36fc5, the commit of that clean-checkout run, on route8's base
database, in a scratch clone, with a copy of ``flow/eco.tcl`` that reports
the instance's nets and writes the database just before
``detailed_route``. It repeated route8's round (58 flavour changes, 28 new
cells, 54 nets touched, 26 wires removed). With 3 threads instead of 8 it
stopped earlier in the port-skew trim on a crash in OpenSTA
(``sta::Path::vertex``, signal 11); with 8 it ran through.

None of the flop's nets was touched by the ECO, and each kept its routed
wire. The SE pin is on the scan-enable net ``net11159`` (29 pins, driven
by ``place11160``, a BUFx3). Read from the database:

=============================  ==========================================
Item                           Value
=============================  ==========================================
instance                       SDFHx1_ASAP7_75t_L at (154.386, 122.580) um,
                               R0, PLACED
SE access point                one, at (155.601, 122.625) um
SE shapes                      x 154.597 to 155.636 um (M2 strip and the
                               east M1 strip)
global-route cell              0.57 um, from the die origin
first-iteration routing box    7 cells, 3.99 um, so a border at x = 155.610
=============================  ==========================================

The pin's one access point lies 9 nm west of a border of the first
iteration's routing boxes, and its shapes reach 26 nm east of it. The
router raises DRT-1231 in a box that has taken a pin none of whose access
points lies inside it, which the box east of x = 155.610 can do here.
That geometry alone does not decide the stop: 20,530 of the 295,850
signal pins of the same database have shapes across a first-iteration
border with every access point on one side. A box takes a pin by its
global-route pin, whose cell comes from the net's guides and, for a routed
net, from its wires, so the stop also needs the SE pin's global-route pin
east of the border.

The probe's detailed route ran twice on 4 threads from the written
database. The first run reached 50% of its first iteration in 21 minutes
and 31 GB without a stop and was ended by the out-of-memory killer, which
its OOM score pointed at it, when route10's base detailed route started
beside it. The second, with nothing else routing, stopped at the same pin
between 60% and 70% of its first iteration, 25 minutes in::

    [ERROR DRT-1231] Pin u_gather/queue_entry\[10\]\[41\]$_DFFE_PP_/SE does not have access point

The stop is reproduced from route8's base database in a session of its
own. The router's debug settings for the net
(``detailed_route_debug -dr -net net11159 -dump_last_worker``) printed
nothing about the box in a session without the GUI, and no worker was
dumped, so which box took the pin is inferred, not read: of the boxes
that the pin's shapes reach, only the one east of x = 155.610 (x 155.610
to 159.600 um, y 119.700 to 123.690 um) does not hold its access point.
The cause is therefore found as far as the geometry and not to the guide
that placed the pin's global-route pin in that box, and no change to the
ECO's placement or rerouting follows from it yet. The reroute of a
stopped pin's instance in a new session stays the guard. Route9's and
route10's ECOs routed in their first attempt.

