.. ============================================================================
.. route8.rst  Record of run route8: the lane's sum and the hold margin
.. ============================================================================

=====================================================
Run route8: the lane's carry-save sum and hold margin
=====================================================

Run ``route8`` is ``make flow`` from a clean checkout of commit 5b6f2ba,
in an empty build folder. Two changes lead to it, each tried first on its
own: the lane's reciprocal sum (section 1, run ``rtl8``) and the hold
repair's margin (section 2, run ``probe8``).

1  RTL change: the lane's reciprocal sum
========================================

In every whole sign-off run up to ``full5`` the ``rtl`` check passed with a
note: 39 of 37,975 compare points rested on 64 random runs of 20,000
cycles instead of a proof, all of them bits of ``estimate_p6`` in the two
lanes. Their next state was one sum of six shifted partial products
(``vbr_lane.sv``, P5). Synthesis builds such a sum in its own order, and
then no internal net of the netlist matches one of the RTL, so that the
proof of the top bits has to take the whole six-operand sum at once.

The six rows are now reduced to two by four levels of 3:2 carry-save
compressors, written out as sums and majority carries, and one
carry-propagate adder adds the last two (commit 453bbdd). The sum is the
same modulo 2^41, of which the lane keeps bits 20 to 39. The bench passes
on it (``signoff run ... --only bench``, 15 of 15 items).

Run ``rtl8`` is the ``rtl`` check alone on the synthesized database of the
new RTL (``1_synth.odb`` of route8's synthesis, from a copy of the
sign-off configuration whose ``odb`` names that file; ``signoff run ...
--only rtl``, 455 s). It printed no note of points left to random cycles::

    11926 of 11926 registers' next states proved equal to the RTL
    1810 of 1810 macro inputs proved equal to the RTL

The routed netlist of route8 has not been judged yet.

2  Hold margin
==============

Route7's repair after the tree (``HOLD_SLACK_MARGIN`` 25 ps, over the
SDC's 8 ps hold uncertainty) found 12,973 endpoints, reached the repair's
5% area limit (RSZ-0064) and left 299 endpoints to the delay cells of
``flow/hold_mend.tcl``. On route6's placement (run ``probe7``) 10,399 of
the 11,015 delay cells that it placed fed the SI pins of scan flops. A
direct hop from one flop to the next has less hold slack at FF than 33 ps,
so at that margin every shift hop, and every pipeline register that only
copies the one before it, took a cell: the figure came from the margin,
not from the tree.

Run ``probe8`` repeated route7's tree step on route7's own placement
(``3_place.odb``), with the flow of commit 9cb5ab6 and the margin given
on make's command line, 4 threads:

======  ==========  ===========  ============  =====  ==========  ===========================
Margin  Endpoints   Delay cells  On SI pins    Area   Mend cells  Left by the repair
======  ==========  ===========  ============  =====  ==========  ===========================
25 ps   12,973      11,015 [1]_  10,399 [1]_   +4.8%  299         -21.6 ps, ret_tag_q[5]
15 ps   4,611       4,364        2,783         +1.8%  33          -8.6 ps, shade_attr_address[5]
10 ps   2,466       2,360        997           +1.0%  11          -8.6 ps, shade_attr_address[5]
======  ==========  ===========  ============  =====  ==========  ===========================

.. [1] on route6's placement (probe7); route7's tree step gave the other
   figures of that row.

Cells were counted in each ``4_1_cts.odb`` (masters ``HB*`` and cells whose
output net reaches an SI pin). At every margin the repair stopped on one
of ``u_shade``'s ``attr_`` port registers, whose paths have no setup slack
for a cell at the endpoint, and the mend placed its cells on the short
input pins; it then reported 0 endpoints short of hold. Of the 2,360
cells at 10 ps, 997 drive a net with an SI pin; followed through chains
of delay cells, 1,375 end on logic gates, 29 on flop D pins and 3 on SRAM
pins. The repair began at -80.3 ps on ``u_gather/u_bank1/u_ram/wd_in[52]``
at every margin.

Global route of probe8 at 10 ps (``do-5_1_grt``, 4 threads): 0 overflow,
765,170 um of wire (route7: 787,651 um). The repair there left setup at
+7.9 ps (RSZ-0062, margin 20 ps) on ``u_ordinal/u_gate/u_icg/ENA``, where
route7's global route ended at +20.05 ps, and hold at +10.0 ps after 445
more cells. That enable comes from the reset synchronizer's output
through a fanout tree of 18, 11 and 10 loads; the path starts on a leaf
of the register tree (424 ps) and ends at a root clock gate (41 ps). With
placement parasitics, the same path read +47.7 ps in probe8's database and
+19.4 ps in route7's, so the loss is in the global-route estimate of the
fanout tree's wires, not in the cells.

``HOLD_SLACK_MARGIN`` is now 10 ps (commit 5b6f2ba). Route7 lost 1.9 ps
of hold from global route (+17.68 ps) to sign-off (+15.78 ps), the repair
at global route keeps the same margin, and the ECO keeps 6 ps.

3  Base run
===========

``make flow`` ran from a clean checkout of 5b6f2ba with ``build`` linked
to an empty folder; ``scripts/stamp.py`` of commit d5f64be (paths below
the root counted from the root) wrote the base stamp, since the checkout
was moved on to that commit, with no change to a base input, while the
run went. 8 threads.

=================  ===========  ==============================================
Stage              Time         Result
=================  ===========  ==============================================
synthesis          6 min        81,020 cells (route7: 80,667)
global placement   10 min       utilization 54.67%, chains of 1489 and 1490
clock tree         10 min       9 clock nets split; setup +26.47 ps after
                                repair; hold: 2,118 endpoints, +0.8% area,
                                RSZ-0064 at u_shade/shade_attr_address[5],
                                29 delay cells, 0 endpoints below zero
global route       21 min       0 overflow, 761,438 um; setup +22.05 ps;
                                hold +10.00 ps after 548 buffers
detailed route     2 h 14 min   0 violations, peak 34.9 GB
=================  ===========  ==============================================

The final report of the base run (extracted parasitics, both corners)
read setup +17.06 ps at SS (``u_gather/u_bank4/u_ram/addr_in[1]``; route7
+10.68 ps) and four hold misses at FF, all on the return data's port
registers::

    u_gather/ret_data_q[254]$_DFFE_PP_/D   -13.38 (VIOLATED)
    u_gather/ret_data_q[195]$_DFFE_PP_/D    -5.69 (VIOLATED)
    u_gather/ret_data_q[196]$_DFFE_PP_/D    -4.94 (VIOLATED)
    u_gather/ret_data_q[193]$_DFFE_PP_/D    -4.75 (VIOLATED)

They met the 10 ps margin at global route, so routing took up to 23 ps
from them.

4  ECO
======

The ECO's first run (commit d5f64be) made 60 flavour changes, four of
them clock buffers to SLVT for hold at ``ret_data_q[254]`` and
``ret_data_q[195]``; hold stood at -7.25 ps after them, with 6 endpoints
below zero. ``repair_design`` added 5 buffers (2 slew and 1 capacitance
misses) and the hold repair 16; after them setup read +17.06 ps and hold
+6.02 ps, and 160 nets lost their wires for routing. Detailed routing
stopped 17 minutes in::

    [ERROR DRT-1231] Pin u_gather/queue_entry\[10\]\[41\]$_DFFE_PP_/SE does not have access point
    Error: eco.tcl, 193 eco: no instance for pin u_gather/queue_entry[10][41]$_DFFE_PP_/SE

The stage's handler, which clears the wires of every net on such an
instance and routes again, took the escapes off the router's name and so
found no instance. A probe of the same ECO up to its routing (the script
cut before the routing, printing every cell within 6 um in x and 2.2 um in
y of the flop) found 150 cells there, none added, moved, resized or of
another flavour: the flop's neighbourhood was the base run's. Commit
26331bf looks the name up as the router gives it.

The ECO's second run (commit 26331bf) repeated the first up to the same
stop, then cleared the 5 wires of the flop's nets and routed again::

    eco: detailed route attempt 1 stopped on DRT-1231, 5 wires removed

That attempt passed the point of the first stop and ended its first
iteration with 1,279 violations. The run died with the session that
started it, in the router's second iteration.

The third run (commit d80d896, the same ECO code) stopped at the same pin
after 18 minutes of the first iteration, at 439 violations, and retried in
the same session. The retry started at those 439 violations, not at zero:
a second ``detailed_route`` in one session goes on from the partial
routing of the stopped one. It ran all 64 iterations and ended where it
had begun::

    [INFO DRT-0199]   Number of violations = 439.

The stage still wrote a database, since the router ends with its
violations in the report rather than with an error, and ``design_is_routed``
holds only that no net is open. Its report listed 149 shorts, 131 metal
spacing and 125 end-of-line markers on 237 nets across the die, most of
them nets that the ECO had not touched, and the final report read setup
+17.28 ps and hold -3.83 ps at ``u_ingest/held_data[11]`` (FF). That
database is not used.

Commit be4fbcc changes the stage so that a stop cannot leave such a
database:

- the stage routes once a session, and fails on any marker in the
  router's report;
- on DRT-1231, ``flow/flow.mk`` reads the pin from the stage's log, keeps
  it in a list in the ECO folder, and runs the stage again in a new
  session, which reroutes every net of that pin's instance together with
  the touched nets (up to four attempts);
- the list outlives a run, so the next run starts with it; a stale pin
  costs only a few more rerouted nets.

This is the remedy that the kit's notes give for DRT-1231 in an ECO on a
routed block (clear the nets of the named pins too and route again), run
in a fresh session. What takes the access point of an untouched flop's SE
pin is still not found. A probe of the base database found one access
point on that pin, on net ``net11159`` of the scan-enable tree (29 pins);
whether the ECO's touched nets include that net was not read.

The fourth run (commit be4fbcc) read the pin from the third run's log
before its first attempt, so that the flop's five nets were rerouted with
the 160 touched ones::

    eco: 1 pins of earlier DRT-1231 stops, their instances' nets rerouted
    eco: 165 nets touched, 144 wires removed

Its repair was the third run's (60 flavour changes, 5 buffers from
``repair_design``, 16 hold buffers; setup +17.06 ps, hold +6.02 ps before
routing). Detailed routing passed the point of the earlier stops and
ended clean in 5 iterations and 48 minutes, at 36.1 GB::

    [INFO DRT-0199]   Number of violations = 840.
    ...
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed route left no violation

Its final report read setup +17.28 ps at SS
(``u_gather/u_bank4/u_ram/addr_in[1]``) and one hold miss at FF::

    u_ingest/held_data[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  295.06  291.23   -3.83 (VIOLATED)

A timing session on that database traced it: the data launch is the port
``run_valid``, whose input delay follows the tree (the arrival at
``u_lane1/local_p5[18]``, 192.3 ps at FF), through its input buffer and
two placement buffers to the flop's AO21; the capture clock comes through
``clk_regs`` at 281.6 ps, 26.2 ps of it on the wire from
``clkbuf_4_4__f_clk_regs`` to ``clkbuf_leaf_7_clk_regs``. The first round
had estimated the nets that it rerouted from placement, and met this
endpoint before routing.

Commit 0de1916 gives the ECO a second round, on the first round's routed
result with that result's own extracted parasitics. On route8 it made 24
flavour changes and kept the routing::

    eco: 24 flavour changes; 0 clock pins over 57 ps at TT, 0 over 59 ps; setup 17.28 ps, hold 0.02 ps; 0 setup and 0 hold endpoints below zero
    eco: flavour changes only, no cell moved or added, the routing is kept

The final report then read setup +17.28 ps and hold +0.02 ps, with no
endpoint below zero. The data-side trim aims at the ECO's 6 ps hold
margin, but keeps a change only where the endpoint gains and setup at the
changed cell stays at or above the floor of 5 ps, at most 12 changes an
endpoint; which of these ended it at this endpoint was not read. The run
keeps no hold margin at FF.

The second round ran alone (``make base`` then ``make eco-round2`` in the
same checkout, moved on to commit 0de1916), on the first round's result
from commit be4fbcc. The first round's code is the same in both commits
but for the names of its input and parasitics, which the second commit
makes variables with the first round's values as defaults. ``make base``
only merged the base run's GDS again, since ``flow/flow.mk`` had changed.

5  Sign-off run full6
=====================

``make handoff`` and ``make handoff-views`` on route8's ECO database
built the views (cross-checks passed), and commit 961b375 holds them.
Run ``full6`` is ``make signoff THREADS=12`` at that commit, in route8's
checkout (moved on by fast-forwards, no local change). It kept the base
run and the ECO by their stamps, built the views again, and ran
``signoff run signoff/saumur_vbr.toml -j 12 --record`` (32 minutes)::

    FAIL  clocks       20 of 24 items passed, 1726 s
            fail port_skew/func/SS/clk: 0.057428 ns (at most 0.04545), u_ingest/held_data[11]$_DFFE_PP_/CLK at 0.4068, mean 0.3493; 22 of 1006 port registers over
            fail port_skew/func/TT/clk: 0.049757 ns (at most 0.04545), u_ingest/held_data[11]$_DFFE_PP_/CLK at 0.3134, mean 0.2636; 22 of 1006 port registers over
    SIGNOFF FAIL saumur_vbr (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The same two items failed in bist mode. Every other check passed, the
``rtl`` check among them with no note of points left to random cycles
(the note of ``full5``), and ``rebuilt`` held the committed views to the
layout. ``make signoff`` stopped at the failure, so the project's own
checks did not run in it. The figures of ``full6`` are not written into
``runs/signoff.csv``, which keeps those of the signed-off run ``full5``:

=============================  ==============  ==============
Figure                         full5 (route7)  full6 (route8)
=============================  ==============  ==============
Setup slack, SS                +10.68 ps       +17.28 ps
Hold slack, FF                 +15.78 ps       +5.77 ps
Clock pin slew, TT (worst)     41.6 ps         36.7 ps
Clock skew                     99 ps           132.9 ps
Port register skew, SS         35 ps           57.4 ps (limit 45.45)
Placed cells                   90,947          81,640
Cell area                      12,788.8 um2    11,869.8 um2
Wire length                    630,194 um      616,264 um
Static IR drop, VDD            2.27%           2.27%
Power at full load             160.2 mW        159.7 mW
=============================  ==============  ==============

The 22 registers over the limit are ``u_ingest/held_data`` port
registers, all between 55.9 and 57.4 ps after the mean at SS, with the
next of that array at 39.7 ps: one branch of ``clk_regs``, the one whose
wire from ``clkbuf_4_4__f_clk_regs`` to ``clkbuf_leaf_7_clk_regs`` took
26.2 ps at FF in the hold trace of section 4. Neither the tree step nor
the ECO looked at the port registers' arrivals; route7's tree happened to
keep them within 35 ps.

Commit bb189ac adds that to the ECO: a trim of the clock of every port
register further than ``ECO_PORT_SKEW`` (42 ps) from the mean arrival at
SS, which moves its leaf buffer, then the one above it, one flavour
towards SL if the register is late (towards R if early), and keeps a
change only if the register comes nearer the mean, setup stays at the
floor and hold gets no worse. The tree step itself still does not balance
port registers; that is where the cause lies.

6  Second round with the port-skew trim
=======================================

The second round ran again on the first round's result (its database,
SDC and parasitics restored as the round's input), at commits bb189ac to
58582f5. The first try stopped at once: OpenROAD has no ``all_fanout``,
and the port registers are now found with ``get_fanout`` and
``get_fanin`` (commit a94b8bc). The second read the arrivals before the
timer had been brought up to date after a change, saw no change gain, and
kept none (commit d4aac27 reads them after a path search). The third
found the same 1,006 port registers as sign-off and kept three changes::

    eco: 1006 port registers of clk, 22 further than 42.0 ps from the mean arrival 378.2 ps at SS
    eco: clkbuf_leaf_7_clk_regs BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L for the clock of port register u_ingest/held_data[11]$_DFFE_PP_ (59.5 to 44.8 ps from the mean)
    eco: clkbuf_4_4__f_clk_regs BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L for the clock of port register u_ingest/held_data[11]$_DFFE_PP_ (44.8 to 35.1 ps from the mean)
    eco: clkbuf_leaf_6_clk_regs BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L for the clock of port register u_ingest/held_data[13]$_DFFE_PP_ (48.6 to 34.5 ps from the mean)
    eco: 0 port registers of clk still further than 42 ps from the mean

The ECO's mean (378.2 ps) is not sign-off's (349.3 ps): the offsets, not
the arrivals, are what the trim compares. After the other trims the round
still counted one hold endpoint below zero, so it went on to the repair,
which placed two hold buffers, and to detailed routing. It also rerouted
every net of each cell whose flavour had changed, clock nets among them;
it was stopped there, and commit 58582f5 keeps the wires of a cell that
only changes flavour. The fourth try touched 11 nets::

    eco: 1 pins of earlier DRT-1231 stops, their instances' nets rerouted
    eco: 11 nets touched, 5 wires removed

Two lines of the round's log disagree with each other and are not
explained: the hold trim of the capture clock reported
``clkbuf_leaf_7_clk_regs`` as ``BUFx16f_ASAP7_75t_R`` after the port-skew
trim had moved it to ``_L``, and the round's summary read hold -3.83 ps,
the figure from before the round, where that trim had just reported
+9.96 ps at the same endpoint. The routed result and sign-off decide.

The fourth try passed the point of the first round's stop and routed
clean in 6 iterations and 51 minutes, at 36.9 GB::

    [INFO DRT-0199]   Number of violations = 116.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed route left no violation

Its final report read setup +16.84 ps at SS and hold +3.50 ps at FF
(``u_shade/attr_data[238]``), with no endpoint below zero.

7  Sign-off run full7
=====================

``make handoff`` and ``make handoff-views`` on that database built the
views, committed at e50c26b. Run ``full7`` is ``make signoff THREADS=12``
at that commit in route8's checkout. It read setup +16.84 ps at SS and
hold +3.50 ps at FF, and failed the same items as ``full6``, by a little
more::

    FAIL  clocks       20 of 24 items passed, 1726 s
            fail port_skew/func/SS/clk: 0.058037 ns (at most 0.04545), u_ingest/held_data[11]$_DFFE_PP_/CLK at 0.4078, mean 0.3498; 22 of 1006 port registers over
            fail port_skew/func/TT/clk: 0.050334 ns (at most 0.04545), u_ingest/held_data[11]$_DFFE_PP_/CLK at 0.3145, mean 0.2641; 22 of 1006 port registers over

A read of the final database found the three clock buffers in the R
flavour, as in the first round's result; the port-skew trim had moved
them to L. The data-side hold trim, which runs after it, takes its
candidates from a path's pins, and with propagated clocks those begin
with the launch clock's tree: for paths that the ``held_data`` registers
launch, it slowed the same buffers back, which gains hold there. That
also explains the two lines of section 6 that disagreed. Commit 2c4c547
leaves every cell that drives a clock net out of the trims' candidates;
The second round ran once more with it (commit 2c4c547, the first
round's result restored as its input, ``make eco-round2``). The port-skew
trim made the same three changes, nothing took them back, and with no
cell added the routing was kept::

    eco: 0 port registers of clk still further than 42 ps from the mean
    eco: 23 flavour changes; 0 clock pins over 57 ps at TT, 0 over 59 ps; setup 15.84 ps, hold 0.24 ps; 0 setup and 0 hold endpoints below zero
    eco: flavour changes only, no cell moved or added, the routing is kept

Its final report read setup +15.84 ps at SS and hold +0.24 ps at FF, and
a read of the database found the three buffers in the L flavour. The
``clocks`` check alone on it (``signoff run ... --only clocks -j 12``, its
own output folder) passed::

    PASS  clocks       24 of 24 items passed, 1352 s
    SIGNOFF PARTIAL saumur_vbr (not signed off): 1 passed; not run: lock, design, bench, ...

That is not a sign-off: the views, the whole ``make signoff`` and the
project's own checks on that database are still to run.


8  Sign-off run full8
=====================

``make handoff`` and ``make handoff-views`` on the database of section 7
built the views (cross-checks passed), committed at c4e24c5. Run
``full8`` is ``make signoff THREADS=12`` at that commit in route8's
checkout, which kept the base run and the ECO by their stamps::

    PASS  slack        54 of 54 items passed, 572 s
    PASS  clocks       24 of 24 items passed, 1431 s
    PASS  rtl          6 of 6 items passed, 1556 s
    PASS  drc          3 of 3 items passed, 1567 s
    SIGNOFF PASS saumur_vbr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks then ran in the same target and passed (SCAN,
XPROP, POWER and VT PASS; status 0). From the main checkout on the same
database, ``make power-reports`` passed (idle 8.9% of full) and
``make own-checks-bad`` failed every bad input as it must, the routing
guard's among them (commit 97c9508).

The margins that it signs off are thin, and both sit on one register::

    setup/func/SS   0.004043 ns, run_valid to u_ingest/held_data[53]$_DFFE_PP_/D
    hold/func/FF    0.000242 ns, u_ingest/held_data[53]$_DFFE_PP_/QN to u_ingest/u_buf1/u_ram/wd_in[53]
    port_skew/func/SS/clk 0.035429 ns (at most 0.04545), u_ingest/held_data[11]$_DFFE_PP_/CLK at 0.3846, mean 0.3492

The port-skew trim clocks the ``held_data`` registers about 23 ps
earlier than in ``full7``; the input path from ``run_valid`` and the hold
path into the run buffer's ``wd_in`` pay for it. Hold at FF keeps the
SDC's 8 ps of hold uncertainty and the 5% early and late derates on top of
the 0.24 ps. The run's figures are not written into ``runs/signoff.csv``,
for the reason that section 9 gives.

=============================  ==============  ==============
Figure                         full7           full8
=============================  ==============  ==============
Setup slack, SS                +16.84 ps       +4.04 ps
Hold slack, FF                 +3.50 ps        +0.24 ps
Port register skew, SS         58.0 ps         35.4 ps (limit 45.45)
Clock pin slew, TT (worst)     36.7 ps         36.7 ps
Clock skew                     133.8 ps        112.5 ps
Static IR drop, VDD            2.27%           2.27%
Power at full load             159.7 mW        159.7 mW
=============================  ==============  ==============

9  Cause of the port registers' skew
====================================

A probe session (OpenROAD, the slow corner alone, the flow's SDC of each
stage, ``estimate_parasitics -placement`` after the tree and the base
run's SPEF after routing) read the port registers' clock arrivals at
three points of route8:

- after the tree step (``4_cts.odb``), the ``held_data`` registers were
  the latest, 41 to 42 ps after the mean of late latencies (399.0 ps);
- after the base run's routing (``6_final.odb`` of the base), the
  latest was 27.6 ps after the mean, and with sign-off's own measure
  (``mean_clock_arrival`` of its SDC helper, a pin taken midway between
  its early and late latency) ``held_data[11]`` was at 375.5 ps against
  a mean of 347.9 ps, the same 27.6 ps;
- in the ECO's first round the three clock buffers of that branch
  changed flavour, read from the databases::

      clkbuf_leaf_7_clk_regs, clkbuf_leaf_6_clk_regs, clkbuf_4_4__f_clk_regs
      base 6_final.odb and ECO input 5_0_base.odb   BUFx16f_ASAP7_75t_L
      first round's result 5_5_round1.odb           BUFx16f_ASAP7_75t_R

  No line of the first round's log names them: the data-side hold trim,
  which changes cells without a line each, took them from the launch
  clock's side of hold paths that ``held_data`` starts, up to commit
  2c4c547. That slowed the branch and left the registers 57 to 58 ps
  late in ``full6`` and ``full7``.

So the tree step left the port registers within the limit, and the
cause of ``full6`` and ``full7`` was the ECO's hold trim on the clock
tree, which commit 2c4c547 removes. Section 5's reading that the cause
lay in the tree step was wrong.

The probe found a second fault, in the port-skew trim itself. It took a
register's late latency and the mean of late latencies over every clock
pin of ``clk``, the SRAMs' included, while sign-off takes each pin midway
between early and late (the 5% derates and the early and late slews set
them 30 to 70 ps apart) and leaves macros and clock gates out. On the
database of ``full8`` the trim's mean was 378.2 ps and sign-off's
349.2 ps, and it saw ``held_data[11]`` 6 ps from the mean where sign-off
read +35.4 ps. Commit 33a4137 measures as sign-off does; the same probe
with it read 349.22 ps and +35.4 ps on that database.

The database of ``full8`` also does not follow from one commit: its first
round ran at commit be4fbcc and its second at 2c4c547, and the ECO's
stamp names only the second. A clean checkout's ``make signoff`` would run
the first round again with 2c4c547's hold trim. Route8's whole ECO, both
rounds, therefore runs again at commit 33a4137 (section 10).

The detailed router's source (OpenROAD, ``FlexDRWorker::initNet_term_helper``)
raises DRT-1231 when none of a pin's access points lies inside the
routing worker's box, after it has taken the pin into a net of that
worker. That fits a pin with one access point (section 4) on a net that
the ECO reroutes; which net took ``u_gather/queue_entry[10][41]``'s
flop into a worker without its point is still not found.

10  The ECO again, both rounds at commit 33a4137
================================================

``make eco`` in route8's checkout at commit 33a4137 kept the base run by
its stamp and ran both rounds again on it, from the base run's routed
database and parasitics, in 70 minutes on 8 threads. The first round's
port-skew trim now read the registers as sign-off does, and found
nothing to do; its hold trim left the clock tree alone, and the clock trim
took four leaf and branch buffers of ``u_gather``'s return registers and
the two run buffers' SRAM clock buffers to SL for hold::

    eco: 1006 port registers of clk, 0 further than 42.0 ps from the mean arrival 347.9 ps at SS
    eco: 58 flavour changes; 0 clock pins over 57 ps at TT, 0 over 59 ps; setup 17.06 ps, hold -4.91 ps; 0 setup and 1 hold endpoints below zero
    [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 23 hold buffers.
    eco: 59 nets touched, 31 wires removed

Its repair ended at setup +17.06 ps and hold +6.02 ps. The route, with
the pin of section 4's stop in the list of rerouted instances, passed
without a DRT-1231 stop and ended clean (215, 142, 142 and 0 violations).
That list had been left in the build folder by the earlier runs of
section 4, so this round did not start from an empty list. A
``make signoff`` from a clean clone of commit dd36fc5, in an empty build
folder, stopped at the same pin in the first attempt of this round and
routed clean in the second, after rerouting that pin's instance; its
figures were otherwise route8's, byte for byte.
The second round, on the first round's routed result and its own
parasitics, made 8 flavour changes, moved and added no cell and kept the
routing::

    eco: 1006 port registers of clk, 0 further than 42.0 ps from the mean arrival 349.0 ps at SS
    eco: 8 flavour changes; 0 clock pins over 57 ps at TT, 0 over 59 ps; setup 17.27 ps, hold 5.09 ps; 0 setup and 0 hold endpoints below zero
    eco: flavour changes only, no cell moved or added, the routing is kept

The flow's final report read setup +17.27 ps at SS and hold +5.09 ps at
FF, with 81,647 standard cells besides taps, fill and macros. ``make
handoff`` and ``make handoff-views`` built the views (commit 9f58ad1).

11  Sign-off run full9
======================

Run ``full9`` is ``make signoff THREADS=12`` at commit 9f58ad1 in
route8's checkout, which kept the base run and the ECO of section 10 by
their stamps. That ECO is what a clean checkout of the commit builds: both
rounds ran at the code that the commit holds. It passed::

    PASS  slack        54 of 54 items passed, 478 s
    PASS  clocks       24 of 24 items passed, 1325 s
    PASS  rtl          6 of 6 items passed, 1427 s
    PASS  drc          3 of 3 items passed, 1438 s
    PASS  ir           2 of 2 items passed, 1463 s
    SIGNOFF PASS saumur_vbr: 29 passed; not applicable: frozen, antenna, levels, faults, record

    setup/func/SS   0.017267 ns, u_gather/ret_tag_q[3]$_DFFE_PP_/QN to u_gather/u_bank4/u_ram/addr_in[1]
    hold/func/FF    0.005086 ns, u_gather/ret_data_q[241]$_DFFE_PP_/QN to u_gather/u_bank7/u_ram/wd_in[49]
    port_skew/func/SS/clk 0.02815 ns (at most 0.04545), u_ingest/held_data[68]$_DFFE_PP_/CLK at 0.3771, mean 0.349
    slew/func/TT    36.751 ps (at most 60), u_regs/ack$_SDFFE_PP0P_/CLK; 0 of 11927 pins over
    drop/VDD        2.2736 % (at most 2.4), 15.9 mV at u_gather/u_bank7/u_ram (254.33, 51.408)
    drop/VSS        2.0924 % (at most 2.4), 14.6 mV at clkbuf_3_2__f_u_ingest/gated_clk (116.694, 129.6)

The ``rtl`` check passed with no note of points left to random cycles.
Its figures are in ``runs/signoff.csv``:

=============================  ==============  ==============  ==============
Figure                         full5 (route7)  full8           full9
=============================  ==============  ==============  ==============
Setup slack, SS                +10.68 ps       +4.04 ps        +17.27 ps
Hold slack, FF                 +15.78 ps       +0.24 ps        +5.09 ps
Port register skew, SS         35 ps           35.4 ps         28.2 ps
Clock pin slew, TT (worst)     41.6 ps         36.7 ps         36.8 ps
Clock skew                     99 ps           112.5 ps        112.4 ps
Placed cells                   90,947          81,640          81,647
Cell area                      12,788.8 um2    11,869.8 um2    11,870.5 um2
Wire length                    630,194 um      616,264 um      616,233 um
Static IR drop, VDD            2.27%           2.27%           2.27%
Power at full load             160.2 mW        159.7 mW        159.8 mW
=============================  ==============  ==============  ==============
