.. ============================================================================
.. integration.rst  Chip integration notes for saumur_vbr
.. ============================================================================

==================================
Saumur-VBR integration notes
==================================

1  Design
=========

``saumur_vbr`` is one hard block with a core clock ``clk`` of 909 ps
(1.1 GHz) and an APB clock ``pclk`` of 10 ns, asynchronous to each other.
It connects to the tile store (``run_``), the attribute cache (``req_``,
``ret_``), the shader (``pix_``, ``attr_``), the APB bus (``apb_``) and the
test controller (``test_``). The ports, their transfers and the rules that
the neighbours must keep are given in the Saumur-VBR interface datasheet,
and the design in the Saumur-VBR functional specification. They are cited
below as the datasheet and the specification.

The block measures 264.87 um by 176.58 um. Its signal pins lie on the die
edge, on M5 at the north and south edges and on M4 at the west edge, as
listed below.

=====  =====  ===============================================================
Edge   Layer  Ports
=====  =====  ===============================================================
north  M5     ``run_``, ``req_``, ``ret_``
south  M5     ``pix_``, ``attr_``
west   M4     ``apb_``, ``test_``, ``clk``, ``pclk``, ``rst_n``, ``presetn``
=====  =====  ===============================================================

2  Resets
=========

The two resets, their minimum lengths, the reset timing of each domain and
the state of every port in reset are given in the datasheet, sections 9.1
to 9.3. Paths from the ``rst_n`` and ``presetn`` pins are bounded to one
``clk`` period (909 ps) and have no hold requirement.

``rst_n`` must also be wired to the logic of the tile store, the attribute
cache and the shader that serves this block, because each of them must
reset its own state of the block's transfers with it (datasheet, section
9.4).

3  Cache and shader rules
=========================

The attribute cache is sized by the answer bound of the datasheet, section
3.2, and the shader's read pipeline by the attribute read latency of the
datasheet, section 5.2. The other rules of both neighbours, for returns,
the pixel stream and the release, are given in the datasheet, sections
3.3, 4.2 and 5.3.

4  Port timing
==============

4.1  Clocks
-----------

The clocks of each mode are listed below. Clock uncertainty is 27 ps for
setup and 8 ps for hold in every mode, and the block's checks carry a
derate of 5% on cells and wires and of 10% on the SRAM macros.

=========  ========  ============  ============
Clock      Port      func, bist    shift
=========  ========  ============  ============
``clk``    ``clk``   909 ps        10 ns
``pclk``   ``pclk``  10 ns         10 ns
=========  ========  ============  ============

4.2  Interface budgets
----------------------

The budgets below hold in the func and bist modes. Each counts from the
clock edge at the port register nearest the mean clock arrival of the block
(the SDC's ``-reference_pin``), applies to inputs and outputs alike, and has
a minimum of 0 ps. An input must therefore be valid at the pin no later
than the budget after the edge and be held until the edge. An output is
valid at the pin no later than the period less the budget after the edge,
and it does not change before the edge. The SDC drives every input through
a BUFx2 and loads every output with 5 fF.

================  =====  ============  ===============
Ports             Clock  Input by      Output valid by
================  =====  ============  ===============
``run_``          clk    410 ps        499 ps
``req_``          clk    365 ps        544 ps
``ret_``          clk    410 ps        499 ps
``pix_``          clk    455 ps        454 ps
``attr_``         clk    590 ps        319 ps
``test_bist_en``  clk    590 ps        input only
``apb_``          pclk   5 ns          5 ns
================  =====  ============  ===============

``test_bist_en`` is sampled by one ``clk`` register without a synchronizer,
and its rising edge starts BIST. It must therefore be driven from the
``clk`` domain and meet its budget, setup and hold, at the pin. The other
``test_`` pins have no budget in these modes. They are static, held to one
``clk`` period from or to the pin, and have no hold requirement. In shift
mode ``test_bist_en`` is held in the same way.

4.3  Timing model figures
-------------------------

The Liberty models of section 7 describe the block from its pins, with the
clock insertion delay included. The figures below were read from the
committed models in ``views/`` (commit 610960a, the routed database of run
route11 after its ECO stage, release 1.4) by ``scripts/model_figures.py``:
the worst setup and hold constraint of each port group over its pins and
both edges, and clock-to-output at the 5.76 fF column, in func mode. The
models carry no derate, so the chip's own derates apply to them. A
negative setup time means that data may arrive after the clock edge at the
pin. Release 1.3's models carried no arc for ``test_bist_en``.

==============================  ==================  ==================
Figure                          Slow (0.63 V)       Fast (0.77 V)
==============================  ==================  ==================
``clk`` insertion delay         276 to 398 ps       174 to 263 ps
``pclk`` insertion delay        52 to 65 ps         34 to 42 ps
``run_`` setup, hold            55 ps, 189 ps       -23 ps, 148 ps
``ret_`` setup, hold            53 ps, 207 ps       8 ps, 152 ps
``req_`` setup, hold            76 ps, 175 ps       -18 ps, 143 ps
``attr_`` setup, hold           -117 ps, 209 ps     -108 ps, 155 ps
``pix_`` setup, hold            11 ps, 180 ps       -31 ps, 142 ps
``apb_`` setup, hold            198 ps, -4 ps       85 ps, 10 ps
``test_bist_en`` setup, hold    -126 ps, 182 ps     -117 ps, 144 ps
``run_`` clock to output        516 to 528 ps       318 to 319 ps
``req_`` clock to output        465 to 522 ps       292 to 317 ps
``attr_`` clock to output       445 to 495 ps       272 to 311 ps
``pix_`` clock to output        450 to 550 ps       281 to 329 ps
``apb_`` clock to output        176 to 214 ps       99 to 117 ps
==============================  ==================  ==================

5  Test
=======

5.1  Scan
---------

The scan pins work as the datasheet, section 8.2 gives, and the eight
chains shift at 10 ns. ``test_mode`` and ``test_scan_en`` are held high for
the whole shift. The chains include the ``pclk`` registers, and they invert
because every scan flip-flop has only an inverted output, so the test
patterns must expect each chain's inversion. In runs route8 to route11 each chain
holds 1489 or 1490 flip-flops, with 11 lockup latches in all where a chain
passes from one clock branch to the next.

``pclk`` must be driven in shift mode by the same tester clock as ``clk``,
with the same edges, because the shift constraints time no hold between
the two clocks.

Each scan port is timed against the clock of the register at its end of
the chain, as below, from the same reference register as the interface
budgets. In runs route8 to route11 chain 7 ends in the APB
registers, so ``test_scan_out[7]`` is timed against ``pclk``, and every
other scan port against ``clk``. Because both clocks share the tester's
edges in shift, the tester timing is the same for all. The tester drives ``test_scan_in`` from
0 to 4 ns after the ``clk`` edge and strobes ``test_scan_out`` 4 ns ahead of
the next edge, so the output is valid 6 ns after the edge and held until
the next one.

===================  =========  ========  ========
Port                 Direction  Minimum   Maximum
===================  =========  ========  ========
``test_scan_in``     input      0 ns      4 ns
``test_scan_out``    output     0 ns      4 ns
===================  =========  ========  ========

The functional ports are not timed in shift mode, apart from a bound of one
functional ``clk`` period (909 ps) from or to each pin.

5.2  Memory BIST
----------------

BIST runs on ``clk`` at 909 ps. Its start from ``test_bist_en`` or over
APB, the state in which a pin edge starts it, its results and the
descriptor reload that must follow it are given in the datasheet, section
8.3. A run lasts up to 2.33 us at 909 ps, from the cycle count of the
specification, section 9. BIST from the pin needs ``clk`` and ``rst_n``
alone, and ``pclk`` may be stopped.

``test_bist_done`` and ``test_bist_fail`` are static pins with no hold
relation, so the test controller should take ``test_bist_fail`` once
``test_bist_done`` has been seen high in a later cycle.

6  Supplies and bumps
=====================

The block has one supply pair, VDD and VSS, at the kit's nominal core
voltage (0.7 V). Signals route on M2 to M7. The supply pins are the M9
straps, 1.6 um wide, each rail's straps on a 6 um pitch and the two rails
alternating 3 um apart. M8 straps cross them.

The chip's bumps feed the M9 straps directly. The bump plan is a lattice
of 5 by 4 pads of 16 um at a pitch of 50 um, centred on the block, with VDD
and VSS alternating. The pad centres are listed below in block
coordinates, top row first.

=========  ======  ======  =======  =======  =======
y (um)     x 32.4  x 82.4  x 132.4  x 182.4  x 232.4
=========  ======  ======  =======  =======  =======
163.29     VSS     VDD     VSS      VDD      VSS
113.29     VDD     VSS     VDD      VSS      VDD
63.29      VSS     VDD     VSS      VDD      VSS
13.29      VDD     VSS     VDD      VSS      VDD
=========  ======  ======  =======  =======  =======

The feed points of the drop analysis are the M9 and M8 strap crossings
under each pad (``make power-sources``). The static drop is at most 3% of
the supply on each rail at 1.25 times full load.

7  Views
========

``make handoff`` writes the views below into ``build/handoff`` from the
final routed database (``HANDOFF_RESULTS``, by default the results of the
flow's ECO stage). It takes about 12 minutes.

===========================  ===========  ===========  ==========================================
File                         Corner       Mode         Made by
===========================  ===========  ===========  ==========================================
``saumur_vbr.gds``           all          all          copy of ``6_final.gds``
``saumur_vbr.lef``           all          all          ``write_abstract_lef -bloat_occupied_layers``
``saumur_vbr_slow.lib``      slow         func         ``write_timing_model``
``saumur_vbr_fast.lib``      fast         func         ``write_timing_model``
``saumur_vbr.pg.v``          all          all          ``write_verilog -include_pwr_gnd``
``saumur_vbr.v``             all          all          ``write_verilog -remove_cells``
``saumur_vbr.spef``          slow, fast   all          copy of ``6_final.spef``
``saumur_vbr_func.sdc``      all          func         ``read_sdc constraints/func.sdc``, ``write_sdc``
``saumur_vbr_bist.sdc``      all          bist         ``read_sdc constraints/bist.sdc``, ``write_sdc``
``saumur_vbr_shift.sdc``     all          shift        ``read_sdc constraints/shift.sdc``, ``write_sdc``
===========================  ===========  ===========  ==========================================

Each timing model is written in an OpenROAD session of its own with only
its corner's Liberty loaded, so that no clock latency of the other corner
enters it. The models are written from the func
SDC less the driving cells of ``clk`` and ``pclk`` (kept beside each model
as ``.model.sdc``), because ``write_timing_model`` would count those
drivers in the clock insertion delay. The slow corner is the kit's SS
Liberty and the fast corner its FF Liberty, in the LVT, RVT and SLVT
flavours, with the typical-corner SRAM views.

The platform's extraction rules hold a single process corner, so there is
one SPEF for both corners. It is the flow's own extraction of the final
database. Sign-off's parasitics folder holds a file for each corner too,
but these are copies of one extraction. In run full2 the SS and FF files
are identical, and the wire capacitance read 107.05 pF at SS, TT and FF.

The LVS netlist keeps every instance, fill, decap and tap cells included,
since each is joined to VDD and VSS in the layout. The simulation netlist
leaves out the cells without a signal pin. The SDC files are in ps and fF,
and their port budgets refer to registers of this layout, so they serve
timing of the block itself. At the chip level the Liberty models stand in
for them.

``make handoff-views`` copies the LEF and both models into ``views``, where
they are committed and held to the layout by sign-off. The run checks the
views against each other with ``flow/handoff_check.py``: the GDS against the
LEF outline, the LEF pins against the netlists' ports and the models' pins,
pin layers and edges, supply pins on M9, clocks, setup and clock-to-output
arcs on every interface port, the fast model faster than the slow one, and
the clocks and case analysis of each mode's SDC.

8  What the block does not check
================================

The block relies on its neighbours and on software for the rules listed
below and flags no breach of them, so chip-level verification must cover
them.

====================================================  ===============================
Rule                                                  Given in
====================================================  ===============================
the cache's answer bound                              datasheet, section 3.2
each return with the tag and data of its own          datasheet, sections 3.1 and 3.3
request
base entries below ``DRAW_COUNT`` not decreasing,     specification, section 3.2
and each descriptor's ``reciprocal``
attribute reads of streamed ordinals only             datasheet, section 5.2
``test_bist_en`` raised only while ``ENABLE`` was 0   datasheet, section 8.3
and ``IDLE`` was 1, on release 1.3 parts
the minimum lengths of ``rst_n`` and ``presetn``      datasheet, section 9.2
the neighbours' own reset with ``rst_n``              datasheet, section 9.4
====================================================  ===============================
