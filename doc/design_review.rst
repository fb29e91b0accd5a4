.. ============================================================================
.. design_review.rst  Architecture review findings and their outcome
.. ============================================================================

=============================
Saumur-VBR design review
=============================

1  Findings
===========

Each finding below is a failing case worked through the architecture, with
its severity, the change that it caused or the reason for none, and the run
or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A bank half stays busy for 256 request cycles, about 50 cycles of
       return tail and 256 cycles of shading, so two halves give one
       full-load tile per about 283 cycles (1.81 runs, 7.2 pixels and 0.90
       returns per cycle). Rates taken over a tile alone hide this.
     - high
     - The rates are defined inside a tile, and the specification (4.3)
       derives the sustained period, at most 300 cycles. Power is taken
       from a window in which lanes, returns and attribute reads all run.
     - ``+test=workload``: the three rate figures, ``tile_cycles`` and its
       limit
   * - R2
     - With 48 tags, a tag sent in cycle c and answered in c+48 is captured
       in c+49 and on the port again in c+50, so 48 tags give 0.96 returns
       per cycle. A faster bench cache hides this.
     - high
     - 50 tags. The bench cache answers in exactly 48 cycles. The credit
       count added with this fix was later removed (R10).
     - ``+test=workload`` (``returns_per_kcycle`` at least 1000),
       ``gather_pipeline`` exact mode
   * - R3
     - Unit clock gates stop work that others need: an idle ``u_regs`` never
       acknowledges an APB write, a gated unit misses the synchronous reset
       from a random start, BIST and ``u_shade`` access macros on a stopped
       tree, and a beat taken while ``u_ingest`` is gated is lost.
     - high
     - A gate is enabled by its unit's own work, by a request from a unit
       that will access its macros, by the synchronized reset and by BIST.
       Synchronizers, the APB handshake, port valid and ready registers and
       wake logic stay on the ungated root.
     - ``+test=resets`` and ``gatesim`` from random starts, ``+test=apb``
       with the block idle, ``+test=bist``, ``+test=partial``,
       ``+test=idle``
   * - R4
     - Tag 5 is sent, ``rst_n`` clears the tag table, tag 5 is sent again,
       and the return of the first read is written as the second. The real
       return then lands in another record or is counted twice.
     - high
     - ``rst_n`` also resets the cache's tracking of this block's reads.
       Returns and attribute reads are ignored in reset and ``attr_data`` is
       zero (interface datasheet 9.3, 9.4).
     - ``+test=resets`` (``rst_n`` with tags outstanding, the bench cache
       dropping its reads, an access in the first cycle after reset),
       ``gather_messages``
   * - R5
     - Run lengths adding to 2044 leave word 255 unwritten and the tile never
       completes; 2052 write a 257th word; a 129th distinct primitive has no
       dictionary entry.
     - medium
     - Tiles are cut at 2048 (``LONG``) and padded with background
       (``SHORT``). Excess and out-of-range numbers take ordinal ``0xFF``
       with no record (``FULL``, ``RANGE``), and returns for free tags are
       dropped (``TAG``). The bits are sticky and can raise ``apb_irq``.
     - ``+test=errors``
   * - R6
     - BIST started with 48 returns due takes the banks: the returns are
       lost or the March reads mismatch, and the descriptors read back as
       zero.
     - medium
     - A table access or BIST start is accepted only while disabled and
       idle, else ``apb_pslverr``. A pin edge outside idle is refused
       (R17). The functional state is reset after BIST and software
       reloads the descriptors.
     - ``+test=bist`` (start while busy refused, pass, reload), also on the
       final netlist in ``gatesim``
   * - R7
     - With VDD and VSS bumps alternating on a 50 um lattice, 1.6 um straps
       every 10 um drop about 3.2% at full load against 2.4%.
     - medium
     - M8 and M9 straps near the 2 um maximum, at most 6 um apart for each
       rail, M6 and M7 straps joining M5 to M8, every pad's strap crossings
       as source points, and a drop budget by layer.
     - ``ir`` at full load, with the committed IR map
   * - R8
     - Two lookups over 128 entries of 20 bits need about 11,700 cells, not
       9,000, so a base depth of 48 lands near 53,000 cells.
     - medium
     - The estimates are corrected. ``BASE_DEPTH`` is still set at the
       first synthesis, within 32 to 64, to come nearest 50,000 cells.
     - cell count of the first synthesis, ``size``
   * - R9
     - A tile whose 128 primitives all appear in its first 128 runs makes
       256 requests in 64 cycles, and a small queue stalls the lanes for
       about 160 cycles.
     - medium
     - A 16-record queue, with the stall stated in the specification
       (4.1). The workload has one first appearance every four runs.
     - ``+test=random`` with front-loaded first appearances (output and
       stall length)
   * - R10
     - A credit count of 48 cannot sustain one return per cycle through
       registered ports: the block sees a return one cycle late and issues
       one cycle late, so the count leaves two idle cycles in every 50.
     - high
     - Fixed. The credit count is removed and the block has 50 tags
       (specification 3.5, 4.2). The cache must answer by c+48 or hold
       ``req_ready`` low while 48 requests are unanswered (interface
       datasheet 3.2).
     - ``+test=workload``, ``+test=random`` with a late cache,
       ``gather_pipeline`` (exact, bounded and late cache)
   * - R11
     - After ``rst_n`` in mid-tile the block restarts at a tile's first
       beat while the tile store goes on in mid-tile, and the shader keeps
       its partial tile and releases the next one early.
     - high
     - Fixed. ``rst_n`` also resets the tile store's and the shader's tile
       state (interface datasheet 9.4).
     - ``+test=resets``, ``gather_messages``
   * - R12
     - An over-long tile reaches 2048 pixels, completes and is handed to
       the shader while its later runs still allocate ordinals and write
       returns into its bank half.
     - high
     - Fixed. Lengths are counted ahead of the dictionary in the issue
       stage, runs past pixel 2047 are discarded up to ``run_last``, and a
       tile completes only after its terminal pair (microarchitecture 3).
     - ``+test=errors``
   * - R13
     - The end of the last draw is stored nowhere, so a number past it
       resolves into the last draw and fetches a record beyond its
       attributes.
     - medium
     - Fixed. ``PRIM_COUNT`` holds the first number past the last draw,
       and numbers at or above it are out of range before allocation
       (specification 3.2, interface datasheet 7.1).
     - ``+test=errors``
   * - R14
     - Clearing ``ENABLE`` in mid-tile stops the tile, so ``BUILD_IDLE``
       never rises and every table access is refused.
     - medium
     - Fixed. The disable takes effect at a tile boundary (interface
       datasheet 7.3).
     - ``+test=apb``

2  Findings on the spare cells
==============================

The spare cells of release 1.3 (specification 11.6) changed the layout
after the architecture was fixed, so the plan for them was reviewed in the
same way. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R15
     - A spare flip-flop with tied pins stops the chain stitching, since
       its clock pin reaches no clock port, or, added after the chains,
       leaves the floorplan check counting more scan flip-flops than the
       chains hold.
     - medium
     - Fixed. Spare cells carry the prefix ``spare_``, are placed after
       the chains are stitched, and their flip-flops are left out of the
       chains and the scan count (specification 11.4, 11.6).
     - Floorplan check (``tests/cases/floorplan_no_spares.json`` fails
       it); scan shift simulation of the routed netlist
   * - R16
     - The macros and halos take about 16,500 um2 of the core, so a 25 um
       grid gives 40 to 52 groups, not 70. Ten cells take about 1 um2, so
       70 groups are 0.2% of the core, not 1%. ASAP7 has no MUX2.
     - medium
     - Fixed. The pitch of 20 um is derived from the 28,355.9 um2 of rows,
       a group of 13 cells takes 1.28 um2, and an AO22 stands for the
       MUX2 (specification 11.6).
     - Size table (specification 11.5); floorplan check's group count

3  Findings on release 1.4
==========================

Release 1.4 is a new layout of changed RTL sources. Its pin start of BIST
(specification 9, interface datasheet 8.3) answers the first finding
below, and the design of that change was reviewed in the same way as the
spare cells, with the three findings after it. The last two rows are
faults of release 1.3 that release 1.4 fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R17
     - In release 1.3 a rising edge of ``test_bist_en`` starts BIST in any
       state outside a run. An edge while a tile is in flight starts the march over
       banks that the returns of outstanding tags still write, so the
       march can read data that it did not write (a false ``BIST_FAIL``),
       and the tile in flight is lost. The chip's test controller cannot
       read ``STATUS`` to wait for ``IDLE``.
     - high
     - Fixed in the RTL. The edge starts BIST only in a cycle in which
       ``ENABLE`` is 0 and the block is idle, and an edge in any other
       cycle is refused and not remembered. The register start is
       unchanged (interface datasheet 8.3, cases C26 and C27).
     - The five pin tests of ``+test=bist`` (``+pin=enabled``, ``held``,
       ``clear``, ``tile`` and ``falls``), on the RTL and in the gate
       simulation of the new layout's sign-off
   * - R18
     - BIST by the pin passes after reset, tiles then flow, and the pin
       rises again. The edge is refused, ``test_bist_done`` is still 1
       from the first run, and a controller that waits for it records a
       pass for a march that never ran.
     - high
     - Fixed. A refused edge clears ``BIST_DONE``, ``BIST_FAIL`` and
       ``BIST_MAP``, with the ``u_bist`` clock gate enabled in that cycle
       (interface datasheet 8.3).
     - ``+test=bist`` (``+pin=clear``), a refused edge after a passing run
       and after a failing one
   * - R19
     - ``ENABLE`` falls at edge c, a beat is taken in cycle c on the
       ``run_ready`` of cycle c-1, ``held_valid`` rises at c+1 and
       ``ingest_busy`` at c+2. A pin edge in cycle c or c+1 sees the block
       idle and starts the march over a beat in flight.
     - medium
     - Fixed. The pin start's idle term includes ``u_ingest``'s
       ``run_ready`` and ``held_valid``, taken live at the top level and
       not from ``u_regs``' sampled ``idle`` register.
     - ``+test=bist`` (``+pin=falls``), a one-beat tile with the pin edge
       in each of the cycles c to c+2
   * - R20
     - A metal-only change of release 1.3's routed layout must keep every
       other wire, but the detailed router moves neighbouring nets and
       clock trunks, which can take hold margin from the chip's flat
       timing.
     - medium
     - Not used. Release 1.4 is a new layout of the changed sources, so no
       layer is frozen and no spare cell is used.
     - The new layout's sign-off
   * - R21
     - An ``attr_release`` pulse in the cycles between a tile's start in
       its slot and its first pixel word transfer, while no tile is
       streamed or held, is taken as that tile's release. Its shading then
       ends at its ``pix_last``, reads after ``pix_last`` return zero or
       the next tile's words, and every later tile takes the pulse of the
       one before it.
     - high
     - Fixed in ``u_shade``. A pulse counts only from the cycle of the
       tile's first pixel word transfer, and one before it is ignored
       (interface datasheet 5.3, case C19).
     - The last part of ``+test=collide``, an extra pulse one to nine
       cycles after the previous tile's release, which fails on the RTL
       before the fix (``make bench-before-mend``)
   * - R22
     - ``test_bist_en`` is sampled by one ``clk`` register (``u_bist``'s
       ``pin_level``), and its rising edge starts the march, but the func
       and bist constraints hold it constant. Its path into that register
       is timed for neither setup nor hold, and the hand-off Liberty
       models carry no arc for it, so the chip's timing never checks it.
     - medium
     - Fixed in the constraints. ``test_bist_en`` has an input budget of
       590 ps against ``clk`` in the func and bist modes and must be
       driven from the ``clk`` domain (integration notes 4.2), so its
       setup and hold are timed and the models carry both arcs.
     - The BIST pin timing check: the pin's timing path in bist mode, and
       its setup and hold arcs in the hand-off Liberty models
