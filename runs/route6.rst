=================================================
Run route6: whole flow from a clean checkout, ECO
=================================================

Run ``route6`` is ``make signoff`` from a clean checkout of commit 5a7fec0,
in an empty build folder: synthesis to the routed base run with the flow
as committed, so that no stage of it comes from an earlier run. It was
stopped after the base run, before that commit's ECO, which section 4
replaces.

1  Scan ports in shift
======================

Sign-off run ``full3`` failed output setup in shift mode at
``test_scan_out[7]`` by 3.30 ns at every corner. Chain 7 ends on
``u_regs/request_data[29]``, a ``pclk`` register, and the port's output
delay was taken against ``clk``, so the 909 ps bound between the
asynchronous functional clocks applied to the port:

.. code-block:: text

   test_scan_out[7] (output port clocked by clk)
                                0.9090    0.9090   max_delay
                               -4.0000   -3.0910   output external delay
                                         -3.3005   slack (VIOLATED)

In shift the tester pulses ``clk`` and ``pclk`` together. Each scan port
now takes its budget against the clock of the register at its end of the
chain, found by tracing the port's buffers in the SDC
(``constraints/common.tcl``); a port with no register at its end, before
the chains are stitched, keeps ``clk``. On route5's base database with
sign-off's SS parasitics, chain 7's output meets setup by 5.76 ns and hold
by 173 ps, and the other seven outputs and eight inputs keep their clk
budgets (setup at least 5.50 ns, hold at least 53.8 ps).

2  Stages kept by content
=========================

A fresh checkout gives every file a new date, and the stock flow's make
then runs again from synthesis. ``scripts/stamp.py`` keeps a digest of the
base run's inputs (RTL, constraints, flow scripts and settings, the
tools' versions) beside its results, and of the ECO's inputs beside the
ECO's. ``make base`` and ``make eco`` keep a run whose digest matches
and run the stage again otherwise.

3  Base run
===========

The base run took the stages below at 8 threads.

=================  ===========  ===================================================
Stage              Time         Result
=================  ===========  ===================================================
synthesis          8 min        RTL of commit ed4aada
floorplan, place   17 min
clock tree         12 min       hold repair to +4.8% of area, RSZ-0064 at
                                ``u_shade/shade_attr_address[6]`` (-25.7 ps against
                                the 25 ps margin)
global route       18 min       0 overflow; setup +20.07 ps; hold -14.78 ps against
                                the 25 ps margin at ``u_shade/shade_attr_address[7]``
=================  ===========  ===================================================

The hold repair after the tree stopped at the port registers of
``u_shade`` as in run ``route5``; the cause stands open (README).

Detailed routing took 2 h 11 min and ended with no violation (peak 34.5
GB). The final report and a check at TT read:

=====================================  ==========================================
Figure (flow's view)                   route6 base
=====================================  ==========================================
Setup, SS                              +23.48 ps
Hold, FF                               -13.45 ps at ``u_shade/shade_attr_address[7]``,
                                       8 endpoints below zero, TNS -35.14 ps
Slew, SS                               33 pins in ``u_ingest`` over the 320 ps
                                       limit, worst 334.5 ps (``u_ingest/_06152_/B``)
Register clock pin, TT                 71.2 ps at ``u_gather/attr_word[128]``
Clock gate pin, TT                     72.2 ps at ``u_gather/u_gate/u_icg``
=====================================  ==========================================

Route6's base run differs from route5's, although both come from the
same RTL and tree settings: route5 kept route4's synthesis and placement
(flow of commit 9574aa6), and the constraints and floorplan scripts have
changed since. Route5's base read +27.7 ps setup, +3.45 ps hold, no slew
miss and 60.8 ps at its worst clock pin.

4  ECO by threshold flavour
===========================

The ECO as it was (a clock-net split, ``repair_design``, ``repair_timing``
and a detailed route of the touched nets) was run on route5's base run
first. Its detailed route processed the whole block: track assignment
took 401,994 vertical wires, the first pass left 1,181 violations after
26 minutes at 36 GB, which is about the base run's own detailed route.
It was stopped, since a second 35 GB route could not run beside the base
run of route6.

An ASAP7 cell's R, L and SL flavours have one footprint and the same pins
(the cell LEFs differ only in their threshold layers), so a change of
flavour needs no placement or routing. The ECO now trims by flavour
first:

- Clock pins are listed at TT, the corner of sign-off's limit, in a
  session of its own with the typical Liberty. Drivers of register, latch
  and macro clock pins over 57 ps take the SL flavour, the leaf buffer
  first and the buffer above it in a second round.
- Setup endpoints under the ECO's 10 ps margin move cells of their path
  one flavour faster, while hold at the cell keeps its margin; hold
  endpoints under 6 ps move cells one flavour slower, while setup at the
  cell keeps 5 ps.
- When no clock pin is left over 59 ps and setup and hold meet, the
  routing is kept and only the final report and GDS are written again.
  Otherwise the earlier ECO follows.

On route5's base run (run ``eco5``):

==============================  ============  ==========
Figure (flow's view)            Base          After
==============================  ============  ==========
``u_regs/base_write`` CLK, TT   60.78 ps      58.89 ps
Setup, SS                       +27.71 ps     +16.68 ps
Hold, FF                        +3.45 ps      +8.23 ps
Flavour changes                 none          4
==============================  ============  ==========

.. code-block:: text

   eco: clkbuf_4_1__f_clk_regs BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL for u_regs/base_write$_SDFF_PP0_/CLK (60.8 ps)
   eco: clkbuf_3_0_0_clk_regs BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL for u_regs/base_write$_SDFF_PP0_/CLK (58.9 ps)
   eco: 4 flavour changes; 1 clock pins over 57 ps at TT, 0 over 59 ps; setup 16.68 ps, hold 8.23 ps; 0 setup and 0 hold endpoints below zero
   eco: flavour changes only, no cell moved or added, the routing is kept

The hold trim moved ``u_shade/_4690_`` (OA211x2) from SL to R, which
costs the ``attr_addr[7]`` setup path 11 ps. The TT listing read exactly
the 60.78 ps that sign-off run ``full3`` read at the same pin.

The clock gate ``u_gather/u_gate/u_icg`` has 102.3 ps at its own clock
pin at TT (its net from ``clkbuf_1_1_0_clk`` is long). Sign-off's limit
is on the pins that the gate drives, which meet it, and a flavour cannot
mend a wire, so it is reported and left.

The session's cached worst slack read -1149.7 ps after the flavour
changes, where ``report_checks`` read +16.7 ps on the same paths; the ECO
takes its figures from the paths.

On route6's base run the trims, in the order hold, capture-clock hold,
setup and hold again, made 12 flavour changes and read setup +10.35 ps
and hold +0.77 ps, with no reroute. The attr_valid path to
``u_shade/shade_attr_address[7]`` went from -13.45 ps to -3.75 ps by its
own cells (``u_shade/_4690_`` SL to R, ``input68`` L to R) and to +0.77 ps
once its capture leaf ``clkbuf_leaf_102_clk_regs`` and the buffer above
it took the SL flavour:

.. code-block:: text

   eco: clkbuf_leaf_102_clk_regs BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL for hold at u_shade/shade_attr_address[7]$_SDFFE_PP0P_/D (-0.97 ps)
   eco: clkbuf_4_9__f_clk_regs BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL for hold at u_shade/shade_attr_address[7]$_SDFFE_PP0P_/D (0.77 ps)
   eco: 12 flavour changes; 1 clock pins over 57 ps at TT, 1 over 59 ps; setup 10.35 ps, hold 0.77 ps; 0 setup and 0 hold endpoints below zero

The clock pin of ``u_gather/attr_word[128]`` only fell from 71.2 to
70.3 ps, and the slew misses need buffers, so route6's ECO must place
cells and route again (about as long as the base run's detailed route).
That ECO has not been run.

5  Sign-off run full4
=====================

Run ``full4`` judged route5's ECO database (run ``eco5``) whole, in all
three modes, from a clean checkout of commit 81c257d, at 10 jobs in 37
minutes, and recorded ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 766 s
   PASS  gatesim      20 of 20 items passed, 1459 s
   PASS  rtl          7 of 7 items passed, 1484 s
   PASS  ir           2 of 2 items passed, 1966 s
   PASS  drc          3 of 3 items passed, 2230 s
   SIGNOFF PASS saumur_vbr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================  ==============  ==============
Figure                             full3 (route5   full4 (eco5)
                                   base)
=================================  ==============  ==============
Setup, func and bist, SS           +29.9 ps        +21.5 ps
Setup, shift, SS                   -3.30 ns        +484 ps
Hold, func and bist, FF            +3.9 ps         +6.2 ps
Hold, shift, FF                    +11.9 ps        +11.9 ps
Clock pin slew, TT                 60.8 ps         58.9 ps
Clock skew                         111 ps          111 ps
Static IR drop, VDD and VSS        2.25%, 2.00%    2.25%, 2.00%
Power at full load                 155.0 mW        155.0 mW
=================================  ==============  ==============

Lock was not applicable because the checkout stood outside the project's
folder; the release run compares it. The first start of ``full4``, at 4
jobs beside route6's detailed route, was stopped by the kernel for memory
(exit 137) and reported nothing.
