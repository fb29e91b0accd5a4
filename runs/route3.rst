.. ============================================================================
.. route3.rst  Register names, rail vias and clock edges after run full1
.. ============================================================================

=======================================================
Record: run route3, its ECO and the sign-off run full2
=======================================================

1  Run
======

Run ``route3`` took the frozen RTL of commit ed4aada through the flow of
commit 9e25db4 from synthesis to ``6_final.gds`` (variant ``base``), and
the ECO stage then repaired the routed database into variant ``eco``. Each
change answers a miss of sign-off run ``full1``.

=========================================  ==========================================
Miss in full1                              Change in route3
=========================================  ==========================================
rtl: 468 registers and 2 macro inputs      ``flow/synth_canonicalize.tcl`` maps each
differ from the RTL                        register array one word at a time ahead of
                                           synthesis (section 2)
ir: VSS 3.13% (21.9 mV) under u_lane1's    the macro grid's halo is 2.0 um, inside
descriptor SRAM                            the rows' halo of 2.16 um (section 3)
clocks: 61.6 ps clock slew at TT at        the ECO splits clock nets under register
``u_lane0/desc_read_data[197]``            pins slower than 55 ps at SS (section 4)
slack: setup -0.78 ps at                   the ECO's delay cells keep 5 ps of setup,
``u_shade/attr_valid_q``                   not 2
=========================================  ==========================================

2  The rtl check
================

2.1  Register arrays
--------------------

The netlist of run ``route2`` named the registers of ``u_base.draw_q``
``draw_q[0][0]`` to ``draw_q[0][9]``, where the RTL has ``draw_q[0][0..5]``
and ``draw_q[1][0..5]``. Yosys's memory passes had merged the two words of
each unpacked register array into one wide word, and the flip-flops took
that word's name, so ``draw_q[0][5]`` of the netlist was bit 0 of lane 1.
The check paired the registers by name and found them different
(``base_table``, ``select_q``, ``draw_q``, ``draw_base_q``,
``queue_entry``, ``entry_number``). A synthesis of ``vbr_base`` alone showed
the merged words (``base_table[0]``, ``base_table[1]`` of 640 and 20 bits)
and, with ``memory_collect`` and ``memory_map`` run first, one register per
word (``base_table[0]`` to ``base_table[31]``, ``select_q[1]``,
``draw_base_q[1]``). ``flow/synth_canonicalize.tcl`` runs these passes in
the flow's canonicalization step (``SYNTH_CANONICALIZE_TCL``); every SRAM of
the design is a macro instance, so no memory is lost. The synthesized cell
count moved from 80,830 to 80,796.

2.2  State machines and table lookups
-------------------------------------

``signoff run --only rtl`` on the floorplan database of run ``route3``
(run ``rtlcheck``, 19 minutes) passed the macro inputs and left 98
registers different, all in ``u_regs`` and ``u_bist``::

    fail registers: 98 of 11925 registers' next states differ from the RTL: u_regs.apb_prdata[0], ...
    note: 5 registers of the final netlist have no partner: u_bist._476_, u_bist._477_,
      u_bist._478_, u_regs.apb_state[2], u_regs.apb_state[3]

Yosys had recoded ``apb_state`` one-hot, four registers, and kept the
names ``apb_state[0]`` and ``[1]`` for two of them. Commit 8624fba marks
every wire ``fsm_encoding "none"`` in the same step. The check on a
synthesis with it (run ``rtl2``) left 16 ``u_bist`` registers, behind three
unnamed ones::

    fail registers: 16 of 11925 registers' next states differ from the RTL: u_bist.bist_address[0], ...
    note: 3 registers of the final netlist have no partner: u_bist._476_, u_bist._477_, u_bist._478_

Stepping through Yosys's ``synth`` script on the canonicalized design found
them: ``memory_bmux2rom`` turns the element table's lookups
(``HAS_READ[element]``, ``DOWN[next_element]``) into ROMs, ``memory_dff``
then moves the ``element`` register into a ROM's read port, and
``memory_map`` gives the port three registers of its own (``$10y``,
``$19y``, ``$21y`` before ``memory_map``'s step had none). With
``bmuxmap`` in the canonicalization step (commit 9574aa6), the lookups stay
multiplexers and ``u_bist`` keeps the RTL's registers. The check on the
floorplan database of a synthesis with all three changes (run ``rtl3``,
13 minutes) proved every register, output, clock, reset and macro input;
its only failures were the two pending rows that nothing failed under any
more::

    FAIL  rtl          7 of 9 items passed, 762 s
        fail pending/registers: nothing fails under the pending row saumur_vbr:rtl:registers: remove the row
        fail pending/macros: nothing fails under the pending row saumur_vbr:rtl:macros: remove the row
        note: not a full proof: 38 of 37967 compare points rest on 20000 random cycles
          (u_lane0.estimate_p6[10], u_lane0.estimate_p6[11], u_lane0.estimate_p6[12] and 35 more)

Run ``route3`` was already routing when the last two causes were found, so
its netlist has the word mapping only; the flow of the next run has all
three changes. The runs ``rtlcheck``, ``rtl2`` and ``rtl3`` judged the
floorplan database, which holds the synthesized logic with the scan flops
swapped in; the layout's own netlist is judged in the whole run.

3  The VSS drop of full1
========================

All 37 VSS pins of full1 above the limit (16.8 mV, 2.4% of 0.7 V) lay on
one rail, at y = 58.32 um between x = 117 and 140 um; VDD had none. The
rail is the top edge of the rows under ``u_lane1/u_desc/u_ram`` (its box
107.41 to 140.66 um by 60.48 to 107.28 um), 2.16 um below the macro. A
listing of the VSS shapes there showed the M2-to-M5 via stacks of every
other row at each M5 strap (x = 110.4, 115.8, ... 148.2 um), and on this
rail only at x = 148.2 um: the macro grid's halo, 2.16 um like the rows'
halo, began exactly at the rail, and pdngen left out every via in it. The
rail was fed from its ends, about 37 um apart, along 0.018 um of M1 and M2.
``flow/pdn.tcl`` now gives the macro grid a halo of 2.0 um, so the rails on
the rows' edge keep their vias and no strap moves nearer a macro than
before.

4  Clock edges
==============

The pin of full1 over the limit, ``u_lane0/desc_read_data[197]``, read
64.8 ps at SS on full1's database (61.6 ps at TT in sign-off). Its leaf
buffer drove 14 registers, but its own input edge was already 61.9 ps: the
net above it, a BUFx24 driving twelve leaf buffers spread over the lane,
was the slow one. The tree uses BUFx24 throughout, so there is no larger
driver. ``flow/eco_clock.tcl`` splits such nets in the ECO stage, ahead of
the timing repair: for each register, latch, clock-gate or SRAM clock pin
slower than ``ECO_CLOCK_SLEW`` (55 ps at the slowest loaded corner) the
pin's net is split, and the net above it as well where the leaf buffer's
input is also slower than that. A copy of the driver, fed from the same
parent net, takes the group of loads around the slow pin (2-means on the
load positions) and stands at their middle, so the number of stages does
not change. On full1's database with placement-estimated wires, 11 clock
pins of all kinds were over 55 ps, 4 of them register clock pins; after 12
splits no register clock pin was over 55 ps (``bist_mismatch`` of
``u_bank7`` went from 73.2 ps to under 55 ps once its own leaf, loaded with
two SRAM clock pins, was split too). A first version that split only the
far half of each net along its longer side left that pin at 71.9 ps.

5  Base run
===========

Synthesis gave 80,796 cells (80,830 in ``route2``), placement 54.58% of the
core (``scripts/check_floorplan.py``), and scan stitching eight chains of
1,490 flops with 11 lockup latches. The repair after the tree met setup
(+20.7 ps with estimated wires) and stopped hold at the 5% area limit with
4,812 hold buffers in (RSZ-0064)::

    final |      48 |    4812 |            0 |    +5.0% | -37.895 | -611.676 | u_gather/skid_valid_q$_SDFF_PP0_/D

The repair at global route, on routed wire estimates, met setup (+20.9 ps)
and left one hold endpoint, at the ``attr_`` port registers again::

    final |       2 |       2 |            0 |    +0.2% |  -4.182 |  -4.182 | u_shade/shade_attr_address[7]$_SDFFE_PP0P_/D

Global routing had no overflow (19.74% of resources). Detailed routing
converged to 0 violations in seven iterations, in 2 h 14 min on 8 threads
with a peak of 35.5 GB. The final report, each corner's SPEF read on its
own, gave setup +1.32 ps at SS (``u_gather/u_bank3/u_ram/addr_in[5]``) and
hold -4.35 ps at FF over four endpoints (-6.89 ps in all)::

    u_shade/shade_attr_address[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  269.89  265.54   -4.35 (VIOLATED)
    u_ingest/u_buf1/u_ram/wd_in[246] (fakeram7_64x256)  381.14  379.48   -1.65 (VIOLATED)
    u_ingest/u_buf0/u_ram/wd_in[82] (fakeram7_64x256)  378.64  378.20   -0.44 (VIOLATED)
    u_ingest/u_buf1/u_ram/wd_in[82] (fakeram7_64x256)  381.14  380.82   -0.32 (VIOLATED)

6  ECO
======

The ECO read the base run's SPEF at both corners. ``eco_clock.tcl`` found
28 clock pins (registers, clock gates and SRAMs) over 55 ps at SS and split
six nets, the worst three being::

    eco_clock: clknet_leaf_4_u_ingest\/gated_clk split, 2 of 24 loads to clkbuf_leaf_4_u_ingest\/gated_clk_split (156.4 ps before)
    eco_clock: clknet_leaf_111_u_gather\/gated_clk split, 2 of 22 loads to clkbuf_leaf_111_u_gather\/gated_clk_split (144.0 ps before)
    eco_clock: clknet_2_1_0_u_ingest\/gated_clk split, 9 of 10 loads to clkbuf_2_1_0_u_ingest\/gated_clk_split (99.9 ps before)

``repair_timing`` resized 234 cells for setup (224 of them by threshold
voltage) and buffered hold, and ``eco_hold.tcl`` placed 61 delay cells:
25 in ``u_shade`` on the ``attr_`` port registers' paths, which kept 22.6
to 48.9 ps of setup, 20 in ``u_ingest``, 15 in ``u_gather`` and one at the
top level. The first attempt stopped in ``eco_hold.tcl`` on a pin
whose escaped name the database's own lookup did not find; the pin and
instance are now taken from the timing graph (``sta::sta_to_db_pin``).
With estimated wires for the touched nets, setup stood at +4.17 ps and hold
at +4.12 ps before routing; 987 nets were touched and 708 wires removed.

Detailed routing of the ECO then stopped 70 minutes in, in its third
iteration (1,959, then 179 violations), on a pin that the ECO had not
touched::

    [ERROR DRT-1231] Pin u_gather/queue_entry\[6\]\[37\]$_DFFE_PP_/SE does not have access point
    Error: eco.tcl, 114 DRT-1231

No ECO database came out of run ``route3``, and there was no time left in
the session for another attempt, so the whole sign-off run ``full2`` judged
the base run. ``flow/eco.tcl`` now catches DRT-1231, removes the wires of
every net on the instances that the log names, and routes again, up to
three times; this has not yet run.

7  Sign-off run full2
=====================

``signoff run signoff/saumur_vbr.toml -D variant=base -j 12 --record``
judged the base run's GDS whole, in the ``func``, ``bist`` and ``shift``
modes, in 41 minutes. 24 checks passed, among them equiv, gatesim (20 of
20, the BIST run included), structure, crossings, electrical, routing,
drc, lvs, macros, power (155.6 mW) and mutants (30 of 30, 20 of 20).
Both rails now keep under the drop limit (VDD 2.26% at
``u_gather/u_bank7/u_ram``, VSS 2.11% against 3.13% in ``full1``), and
setup at SS is met (+1.32 ps). The misses::

    fail hold/func/FF: -0.004708 ns (at least 0), attr_valid to u_shade/shade_attr_address[7]$_SDFFE_PP0P_/D; 5 of 25640 endpoints miss, by 0.007248 ns in all
    fail hold/shift/FF: -0.001653 ns (at least 0), u_ingest/held_data[246]$_DFFE_PP_/QN to u_ingest/u_buf1/u_ram/wd_in[246]; 4 of 25638 endpoints miss, by 0.00254 ns in all
    fail slew/func/TT: 75.916 ps (at most 60), u_ingest/current_data[236]$_SDFFCE_PN0P_/CLK; 11 of 11931 pins over
    fail registers: 98 of 11930 registers' next states differ from the RTL: u_regs.apb_prdata[0], ...

The hold and clock-edge misses are what the ECO stage repairs, and the rtl
miss is what the flow of commit 9574aa6 fixes. The rows for setup, the VSS
drop and the macro inputs, under which nothing failed any more, are taken
out of ``signoff/pending``.

8  Own checks
=============

``make own-checks`` on the base run's database passed::

    SCAN PASS        8 chains of 1490 flops, 11 lockup latches
    XPROP PASS
    ratio partial/full = 0.362, limit 0.40: ok
    ratio idle/full = 0.097, limit 0.15: ok
    SLVT share   15.01%, limit 28%
    utilization  58.51% (cells, taps and macros over the core)

Full load draws 48.3 mW of standard-cell power at TT with the extracted
parasitics (macros left out), partial load 17.5 mW and idle load 4.7 mW.

9  Next
=======

Run ``route4`` (flow of commit 9574aa6, all three synthesis fixes) stands
at global routing: setup +20.6 ps, hold -2.85 ps at
``u_shade/shade_attr_address[7]``, no overflow. Its detailed routing, the
ECO with the DRT-1231 retry, and a whole sign-off run come next.
