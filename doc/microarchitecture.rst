.. ============================================================================
.. microarchitecture.rst  Units, pipeline and inner interfaces
.. ============================================================================

=============================
Saumur-VBR microarchitecture
=============================

1  Units
========

The top ``saumur_vbr`` (``rtl/saumur_vbr.sv``) holds the unit instances, the
``clk`` reset synchronizer and the idle term of the BIST pin start
(section 4.10). Each unit is one module ``vbr_NAME`` in
``rtl/vbr_NAME.sv`` with one instance ``u_NAME``. Lane 0 and lane 1 are two
instances of ``vbr_lane``.

===========  ==============  ==========================================================
Instance     Module          Function
===========  ==============  ==========================================================
u_ingest     vbr_ingest      beat port, run buffers, length count, cut and pad, pair issue
u_base       vbr_base        base table, one comparator per entry and lane, draw select
u_ordinal    vbr_ordinal     128-entry dictionary, two lookups a cycle, ordinal allocation
u_lane0/1    vbr_lane        descriptor copy, reciprocal multiply, instance and primitive
u_expand     vbr_expand      word assembly, pixel maps, map reads for the shade side
u_gather     vbr_gather      record queue, address unit, tags, returns, banks, slot states
u_shade      vbr_shade       pixel stream, attribute read pipeline, release
u_regs       vbr_regs        APB slave, ``pclk`` to ``clk`` handshake, registers
u_bist       vbr_bist        March C- controller, functional reset after BIST
===========  ==============  ==========================================================

The wrappers below stand between the units and the library.

=================  ==============================================================
Module             Contents
=================  ==============================================================
vbr_sram_64x256    ``u_ram`` (fakeram7_64x256), BIST multiplexer and comparator
vbr_sram_256x64    ``u_ram`` (fakeram_256x64), BIST multiplexer and comparator
vbr_clock_gate     ``u_icg`` (ICGx1_ASAP7_75t_R)
vbr_sync           two flip-flops per bit, no reset
=================  ==============================================================

2  Clocking inside a unit
=========================

Every ``clk`` unit holds one ``vbr_clock_gate`` named ``u_gate`` at the root
of its subtree. Its enable is the unit's own wake term ORed with
``bist_active`` and ``rst``, and its test enable is ``test_mode``. Port
valid and ready registers, port data registers (which load only when their
valid is set), and the registers that form the wake term stay on ``clk``.
Everything else runs on the gated clock. A unit that reads or writes
another unit's macros raises a request that is part of the owner's wake
term one cycle ahead of the access.

All logic resets synchronously on ``rst`` (active high). ``rst`` is the
synchronized ``rst_n`` ORed with the one-cycle clear at the end of BIST,
registered in ``u_bist``. ``u_regs`` and ``u_bist`` use the synchronized
``rst_n`` alone (``core_rst``). A refused pin edge also resets the march
registers of ``u_bist``, which clears its results.

3  Run path pipeline
====================

The run path has one stall point, the pair issue register in ``u_ingest``.
Everything behind it advances every cycle. A pair is issued only when the
expander's input queue and the record queue have room for all that is
already in flight. Stage ``Pn`` names the cycle in which a value is held in
a register, ``n`` cycles after the pair was in the issue register.

=====  ===========  ===================================================================
Stage  Unit         Registered in this stage
=====  ===========  ===================================================================
P0     u_ingest     pair: valid, first, last, slot, two runs (length, number)
P1     u_base       one-hot draw select per lane, ``in_draws`` per lane
P1     u_ordinal    hit vectors of both numbers against the 128 entries
P2     u_base       draw index and its base per lane
P2     u_ordinal    ordinal, length, ``alloc`` per lane; refund; tile end
P2     u_lane       descriptor read at the draw index when ``alloc`` (data in P3)
P3     u_lane       local number; descriptor fields registered in P4
P4-P8  u_lane       reciprocal multiply, multiply back, remainder
P9     u_lane       record: ordinal, slot, attribute base, instance, primitive, strides
P2     u_expand     pair enters the 8-entry expander queue
P9     u_gather     records enter the 16-record queue, lane 0 ahead of lane 1
=====  ===========  ===================================================================

Credits. ``u_ingest`` keeps two counters. The expander counter starts at 8,
falls by one for each issued pair and rises by one for each ``expand_pop``.
The record counter starts at 16, falls by the number of runs in an issued
pair that are neither empty nor background (the charge), rises by
``ordinal_refund`` (charged runs that allocated nothing) and by
``record_done`` (records that left the queue). A pair is issued when both
counters cover it.

Terminal pair. After the last run of a tile the issue stage sends one more
pair with ``last`` set. Its run 0 is background with the length that brings
the tile to 2048 pixels (0 when none is missing) and its run 1 is empty.
Runs past pixel 2047 are cut in the issue stage, so the expander always
receives exactly 2048 pixels per tile.

Tile order. ``u_ingest`` gives tile ``k`` slot ``k mod 2`` after reset, and
issues the tile's first pair only while ``slot_free`` shows that slot free.
``u_gather`` marks the slot building when the first pair is issued,
complete when ``tile_end``, ``words_done`` and all returns have been seen,
shading when ``u_shade`` takes it, and free at ``shade_done``.

4  Inner signals
================

All signals are in the ``clk`` domain and come from registers unless noted.

4.1  From u_ingest
------------------

======================  ======  =============================================
Signal                  Width   Meaning
======================  ======  =============================================
pair_valid              1       P0 pair
pair_first              1       first pair of a tile
pair_last               1       terminal pair
pair_slot               1       the tile's slot
run0_length             12      even run length, 0 when empty
run0_number             20      even run number
run1_length             12      odd run length, 0 when empty
run1_number             20      odd run number
held_valid              1       a beat transferred in the cycle before
ingest_busy             1       beat held, buffer not empty, or in a tile
error_long              1       pulse
error_short             1       pulse
======================  ======  =============================================

4.2  From u_base
----------------

======================  ======  =============================================
Signal                  Width   Meaning
======================  ======  =============================================
lane0_in_draws          1       P1: number at or above ``BASE[0]``, draws > 0
lane1_in_draws          1       P1
lane0_draw              6       P2 draw index
lane0_base              20      P2 base of that draw
lane1_draw              6       P2
lane1_base              20      P2
base_read_data          20      ``BASE[base_index]``, combinational
======================  ======  =============================================

4.3  From u_ordinal
-------------------

======================  ======  =============================================
Signal                  Width   Meaning
======================  ======  =============================================
ordinal_pair_valid      1       P2 pair
ordinal_last            1       terminal pair
ordinal_slot            1       slot
lane0_valid             1       run 0 not empty
lane0_ordinal           8       ordinal, ``0xFF`` for background
lane0_length            12      length
lane0_alloc             1       run 0 allocated a record
lane1_valid             1
lane1_ordinal           8
lane1_length            12
lane1_alloc             1       never for the same number as run 0
ordinal_refund          2       charged runs that allocated nothing
tile_end                1       pulse with the terminal pair
tile_end_slot           1
tile_end_records        8       records allocated in the tile, 0 to 128
ordinal_busy            1       pairs in P1 or P2
error_range             1       pulse
error_full              1       pulse
======================  ======  =============================================

4.4  From u_lane (per lane, prefix ``lane0_`` or ``lane1_`` at the top)
------------------------------------------------------------------------

======================  ======  =============================================
Signal                  Width   Meaning
======================  ======  =============================================
record_valid            1       P9 record
record_ordinal          7
record_slot             1
record_attr_base        35
record_instance         20
record_primitive        20
record_inst_stride      20
record_prim_stride      8
lane_busy               1       records in P3 to P9
desc_read_data          256     lane 0 only; valid two cycles after a read
======================  ======  =============================================

4.5  From u_expand
------------------

======================  ======  =============================================
Signal                  Width   Meaning
======================  ======  =============================================
expand_pop              1       a pair left the expander queue
words_done              1       pulse: 256th word of a tile written
words_done_slot         1
map_read_data           64      combinational, the cycle after a shade read
expand_busy             1       queue not empty or a word in progress
======================  ======  =============================================

4.6  From u_gather
------------------

======================  ======  =============================================
Signal                  Width   Meaning
======================  ======  =============================================
slot_free               2       per slot
slot_ready              2       per slot: complete and not yet shading
record_done             1       a record left the queue (both requests sent)
attr_word               256     bank data register, the cycle after the bank read
gather_busy             1       records queued, tags outstanding or a slot building
error_tag               1       pulse
======================  ======  =============================================

4.7  From u_shade
-----------------

======================  ======  =============================================
Signal                  Width   Meaning
======================  ======  =============================================
shade_take              1       pulse: starts shading ``shade_slot``
shade_done              1       pulse: ``pix_last`` taken and release seen
                                from the first word transfer on
shade_slot              1       slot being shaded
shade_map_read          1       map read of word ``shade_map_address``
shade_map_address       8
shade_attr_read         1       bank read in ``shade_slot``'s half
shade_attr_address      8       ``{ordinal, part}``
======================  ======  =============================================

4.8  From u_regs
----------------

======================  ======  =============================================
Signal                  Width   Meaning
======================  ======  =============================================
config_enable           1       ``CTRL.ENABLE``
config_draw_count       7
config_prim_count       20
base_write              1       pulse
base_index              6
base_write_data         20
desc_write              1       pulse, both lanes
desc_read               1       pulse, lane 0
desc_index              6
desc_write_data         256     staging register
bist_start              1       pulse
======================  ======  =============================================

4.9  From u_bist
----------------

======================  ======  =============================================
Signal                  Width   Meaning
======================  ======  =============================================
rst                     1       functional reset of the datapath units
bist_active             1       macros belong to BIST; opens every gate
bist_read               1       read cycle of the current element
bist_write              1       write cycle
bist_address            8       word; 64-word macros use 5:0 when 7:6 are 0
bist_data               1       written value, all bits alike
bist_expect             1       expected value of the read one cycle earlier
bist_busy               1
bist_done               1
bist_fail               1
bist_map                14
======================  ======  =============================================

4.10  At the top level
----------------------

The signal below is combinational in ``saumur_vbr``.

======================  ======  =============================================
Signal                  Width   Meaning
======================  ======  =============================================
bist_pin_allowed        1       a pin edge may start BIST: ``ENABLE`` 0,
                                ``run_ready`` and ``held_valid`` low, both
                                slots free and no unit busy
======================  ======  =============================================

5  Wrappers
===========

Both SRAM wrappers have the ports below, with ``W`` address bits and ``N``
data bits. In BIST the wrapper drives the macro from the ``bist_`` inputs,
with ``ce`` only inside its own depth, and compares the read data one cycle
later with ``bist_expect``.

======================  =====  ==================================================
Port                    Dir    Meaning
======================  =====  ==================================================
clk                     in     the owning unit's gated clock
enable                  in     functional access
write                   in     functional write
address                 in     W bits
write_data              in     N bits
read_data               out    N bits, macro output, valid the cycle after a read
bist_active             in
bist_read, bist_write   in
bist_address            in     8 bits
bist_data               in
bist_expect             in
bist_mismatch           out    registered; a BIST read of this macro mismatched
======================  =====  ==================================================

``vbr_clock_gate`` has ``clk``, ``enable``, ``test_enable`` and
``gated_clk``. ``vbr_sync`` has a ``WIDTH`` parameter, ``clk``, ``d`` and
``q``.
