.. ============================================================================
.. specification.rst  Saumur-VBR functional specification
.. ============================================================================

=====================================
Saumur-VBR visibility-buffer reader
=====================================

1  Design
=========

Saumur-VBR is the visibility-buffer tile reader of one shader cluster. It
takes a tile's visibility runs from the tile store, resolves each run's
bin-local primitive number into draw, instance and primitive, gives every
distinct primitive of the tile an 8-bit ordinal in first-appearance order,
and writes one ordinal per pixel into a pixel map. For every ordinal it
fetches a 64-byte attribute record from the attribute cache. The shader then
streams the pixel map and reads records through a fixed-latency port.

A tile holds 2048 pixels in raster order. Two tiles are in flight: one is
built in tile slot A or B while the other is shaded from the other slot. A
slot is one pixel map (256 words of eight ordinals) and one bank half (256
words of 256 bits, word ``{ordinal[6:0], part}``).

The block is one level, ``saumur_vbr``, clocked by ``clk`` at 1.1 GHz
(909 ps) and by the asynchronous APB clock ``pclk`` at 100 MHz. The two
clocks may have any phase, and the figures given in cycles hold at the
nominal periods.

2  Ports
========

The block's ports are grouped by interface: the tile store (``run_``), the
attribute cache (``req_``, ``ret_``), the shader (``pix_``, ``attr_``), the
APB bus (``apb_``) and the test controller (``test_``). Each port, its
transfer rules and the state that each reset gives it are set out in the
interface datasheet, sections 1 to 9.

3  Operation
============

3.1  Runs
---------

A beat carries eight runs, each a length and a primitive number, in the
format of the interface datasheet, section 2.2. The tile's runs cover its
pixels in raster order from pixel 0, and empty slots are skipped. Beats are
taken as the interface datasheet, section 2.3 gives.

3.2  Resolution
---------------

The bin's draws are held in two tables. The base table holds ``BASE_DEPTH``
(32) 20-bit base numbers. Entries below ``DRAW_COUNT`` must not decrease,
and later entries have no effect. Of equal entries the higher index takes
the numbers, and the lower draw is empty. The descriptor table holds one
256-bit descriptor per draw. ``DRAW_COUNT`` gives the number of draws in
use and ``PRIM_COUNT`` the first number past the last draw.

A run with number ``n`` belongs to draw ``d``, the largest index below
``DRAW_COUNT`` with ``BASE[d] <= n``. It is out of range when ``n`` is at or
above ``PRIM_COUNT``, below ``BASE[0]``, or when ``DRAW_COUNT`` is 0. The
local number is ``l = n - BASE[d]``. With ``P`` primitives per instance in
the draw's descriptor, the run's instance is ``floor(l / P)`` and its
primitive ``l mod P``.

The descriptor's fields are listed below by word. Unused bits are read as
written and have no effect. All addresses and strides count 32-byte units.

=====  =======  =================  =============================================
Word   Bits     Field              Meaning
=====  =======  =================  =============================================
0      31:0     ``attr_base``      attribute base, bits 31:0
1      2:0      ``attr_base``      attribute base, bits 34:32
2      19:0     ``per_instance``   primitives per instance ``P``, 1 to 1048575
3      20:0     ``reciprocal``     ``floor(2**20 / P)``
4      19:0     ``inst_stride``    instance stride
5      7:0      ``prim_stride``    primitive stride
6, 7   none     none               unused
=====  =======  =================  =============================================

The record address is ``R = attr_base + instance * inst_stride + primitive *
prim_stride`` modulo 2**35. The block computes the instance by multiplying
``l`` by ``reciprocal`` and keeping bits 40:20, then corrects it by one where
the remainder reaches ``P``. This is exact for every 20-bit ``l`` when
``reciprocal`` is as stated, and undefined otherwise.

3.3  Ordinals
-------------

Each distinct in-range number of a tile gets the next ordinal, 0 to 127, in
the order in which the numbers first appear in the run order. Run 2k of a
beat precedes run 2k+1. Background runs, out-of-range runs and the runs of
a distinct number after the 128th get ordinal ``0xFF`` and no record. Every
other run gets its number's ordinal.

3.4  Pixel map
--------------

Pixel ``p`` of a tile takes the ordinal of the run that covers it. Word
``w`` of the map holds pixels ``8w`` to ``8w+7``, pixel ``8w+i`` in bits
``8i+7:8i``. Pixels past the runs' end are background (``0xFF``). Runs past
pixel 2047 are discarded up to ``run_last``: they set the error ``LONG`` and
allocate no ordinal.

3.5  Gather
-----------

Every ordinal's record is fetched by two requests of 32 bytes, ``R`` and
then ``R+1``, each with a tag. The order of the requests, the tag rules and
the cache's answer bound are given in the interface datasheet, section 3.2.
The block keeps no credit count of its own, because the block sees a return
one cycle late and issues one cycle late, so a count of 48 would leave two
idle cycles in every 50 (section 4.2).

The return with tag ``t`` is written, unchanged, as word ``{ordinal, part}``
of the tile's bank half, part 0 for request ``R`` and part 1 for ``R+1``.
Which returns are dropped is given in the interface datasheet, section 3.3.

3.6  Tile completion and shading
--------------------------------

A tile is complete once its ``run_last`` beat has passed resolution, all
256 map words are written, and every return of its requests has arrived.
Tiles are shaded in the order received. When a tile is complete and the
previous tile's shading has ended, the block streams the tile's map to the
shader and serves the shader's attribute reads from the tile's bank half.
Once the shader has ended its use of the tile, the tile's slot is free and
the next tile in that slot may start. The pixel stream, the attribute
reads and the release are given in the interface datasheet, sections 4
and 5.

4  Throughput
=============

4.1  Rates inside a tile
------------------------

The block resolves two runs and writes eight pixels per cycle. An empty
slot takes its lane's cycle as a run does, so a beat takes at least four
cycles. A long run takes one cycle for every map word that it ends or
fills. The gather issues one request per cycle while records are queued.
With 50 tags and a cache that answers in 48 cycles, a tag is reused
exactly 50 cycles after its request, so requests never wait for a tag.

The run path holds at most 16 records between resolution and request
issue. When first appearances come faster than one in four runs, the queue
fills and the run path stalls until a record leaves. A tile whose 128
numbers appear in its first 128 runs takes 256 requests, and its runs end
about 160 cycles later than at the full rate.

4.2  Tag turnaround
-------------------

A request is transferred in cycle ``c``. Its return is on the port in cycle
``c + 48`` and in the return register in cycle ``c + 49``, where the tag is
freed and given to the request that enters the output register. That
request is on the port in cycle ``c + 50``. Fifty tags therefore sustain one
request per cycle, and a forty-ninth or fiftieth request in flight never
waits.

4.3  Sustained tile period
--------------------------

A slot is busy from the start of a tile's resolution to its release. At
full load (512 runs of four pixels, 128 records, a 48-cycle cache, a shader
that takes every word and releases at once) this is about 256 cycles of
requests, the 48-cycle return tail and about 15 cycles of pipeline, then
256 cycles of shading. Two slots give back-to-back tiles a period of about
half of that sum, near 290 cycles. The testbench measures the period as
``tile_cycles`` and requires at most 300 cycles.

5  Memories
===========

The block holds 14 single-port SRAM macros. No macro has a write mask, and
read data is valid only in the cycle after the read.

======================================  ===============  =====  ========================
Instances                               Macro            Words  Use
======================================  ===============  =====  ========================
``u_ingest/u_buf0``, ``u_buf1``         fakeram7_64x256  64     run buffers
``u_lane0/u_desc``, ``u_lane1/u_desc``  fakeram7_64x256  64     descriptor copies
``u_expand/u_map0``, ``u_map1``         fakeram_256x64   256    pixel maps, slot A and B
``u_gather/u_bank0`` to ``u_bank3``     fakeram_256x64   256    bank half A
``u_gather/u_bank4`` to ``u_bank7``     fakeram_256x64   256    bank half B
======================================  ===============  =====  ========================

A macro is enabled only in a cycle in which it is written or in which it is
read and the data is used. The accesses are listed below.

=================  =====  ===========================================================
Macro              Kind   Access
=================  =====  ===========================================================
run buffer         write  one per accepted beat, beats alternating between the two
run buffer         read   one per beat, when its runs are issued to resolution
descriptor         write  one per ``DESC_CTRL`` write, in both copies
descriptor         read   one per ``DESC_CTRL`` read (lane 0), and one per record in
                          the lane whose run allocated it
pixel map          write  one per map word, 256 per tile
pixel map          read   one per word streamed on ``pix_``, 256 per tile
bank               write  one per return with an outstanding tag, in the four banks
                          of the tile's half
bank               read   one per attribute read while a tile is shading, in the
                          four banks of that half
any                both   every word in each March element during BIST
=================  =====  ===========================================================

6  Registers
============

6.1  Map
--------

The register map is given in the interface datasheet, section 7.1.

6.2  Access rules
-----------------

The rules for table writes and BIST starts, with ``BUILD_IDLE`` and
``IDLE``, are given in the interface datasheet, section 7.2. The timing of
an access is given in its section 6.2.

6.3  Enable
-----------

The effect of ``ENABLE`` is given in the interface datasheet, section 7.3.

6.4  Interrupt
--------------

The interrupt is given in the interface datasheet, section 6.3.

7  Clocks and resets
====================

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB side. The
reset timing, the state of every port in reset and what the tile store,
the cache and the shader must do at ``rst_n`` are given in the interface
datasheet, section 9.

8  Errors
=========

The block never hangs on malformed input. Each case below sets a sticky
bit in ``ERRORS``.

=======  ==================================================================
Bit      Case and outcome
=======  ==================================================================
LONG     runs cover more than 2048 pixels: the run that crosses pixel 2048
         is cut there and later runs up to ``run_last`` are discarded
SHORT    the tile ends below 2048 pixels: the rest is background
RANGE    an out-of-range number in a run that is not empty, not background
         and not discarded: ordinal ``0xFF``, no record
FULL     a distinct number after the 128th: ordinal ``0xFF``, no record
TAG      a return whose tag is not outstanding: dropped
=======  ==================================================================

9  Memory BIST
==============

BIST runs March C- over every word of all 14 macros at once: up (write 0);
up (read 0, write 1); up (read 1, write 0); down (read 0, write 1); down
(read 1, write 0); up (read 0). A 64-word macro takes part only at
addresses 0 to 63. A run takes 2560 cycles of march plus at most 8 and
overwrites the descriptors, maps and banks. How BIST is started, its
effect at the ports and its results are given in the interface datasheet,
section 8.3.

BIST is started by a write of 1 to ``BIST_START``, which is accepted only
while ``ENABLE`` is 0 and ``IDLE`` is 1, or by a rising edge of
``test_bist_en``. The edge starts BIST only in a cycle in which ``ENABLE``
is 0 and the block is idle, with no beat taken or held at the beat port.
An edge in any other cycle is refused and is not remembered, so a level
held high starts nothing once the block becomes idle. A refused edge
clears ``BIST_DONE``, ``BIST_FAIL`` and ``BIST_MAP``. Release 1.3 started
BIST at every edge outside a run.

10  Test modes
==============

The scan and BIST pins are given in the interface datasheet, section 8.

11  Physical design
===================

The block is laid out flat in ASAP7 on a 264.87 x 176.58 um die. The 14
macros of section 5 stand on the edges where their data enters and leaves,
a grid from the M1 rails to an M9 mesh takes power from bumps above the
block, one clock tree serves each clock, and eight scan chains run through
every flip-flop but the spares. Signals route on M2 to M7. A figure
measured on a layout names the run that made it (``runs/``).

11.1  Floorplan
---------------

The die is sized from the synthesized netlist at a utilization of 54% and
an aspect of 3:2, and has been fixed since the RTL freeze.
``flow/floorplan.py`` measures the areas below after the flow has removed
logic without loads. The figures are those of the plan of run ``route11``.

===============  ==========  ===========================================================
Item             Area (um2)  Measured as
===============  ==========  ===========================================================
standard cells   11,121.6    flip-flops as their scan twins (11,918), synthesis buffers
                             at 60%, one BUFx2 for each port but the two clocks
taps, endcaps    171.9       two endcaps per row and one tap per 36 um of row
macros           13,246.8    4 x 33.25 x 46.80 plus 10 x 16.72 x 42.00
sum              24,540.3
===============  ==========  ===========================================================

At 54% the sum needs 24,540.3 / 0.54 = 45,445.0 um2 of core. The core sits
2.16 um inside the die on every side and the die is exactly 3:2, so the die
height ``h`` solves (1.5 h - 4.32) (h - 4.32) = 45,445.0, which gives
177.66 um. The core height is then rounded to a whole number of 0.27 um
rows of the form 8k + 6. With that count a run buffer on the 2.16 um macro
grid ends 0.18 um under the north core edge. Of the nearby counts, 638 rows
(44,882 um2) come nearest the target, ahead of 646 (46,010 um2) and 630
(43,768 um2).

=============  ===============================  ============
Figure         Derivation                       Value
=============  ===============================  ============
core height    638 x 0.27 um                    172.26 um
die height     172.26 + 2 x 2.16 um             176.58 um
die width      1.5 x 176.58 um                  264.87 um
core width     264.87 - 2 x 2.16 um             260.55 um
core area      260.55 x 172.26 um               44,882.3 um2
utilization    24,540.3 / 44,882.3              54.68%
=============  ===============================  ============

Run ``route11`` measured 54.91% at global placement, the spare cells of
section 11.6 included (``scripts/check_floorplan.py``), and sign-off run
``full11`` measured 56.88% (cells, taps and macros over
the core) after routing.

The macros keep the data paths short. The tile store port is on the north
edge over the run buffers, the cache port on the north edge over the banks,
and the shader ports on the south edge under the pixel maps and the banks.
Each macro size is rounded up to the placement grid for the arrangement
(33.264 x 46.98 um and 16.74 x 42.12 um), and every lower-left corner is
snapped down to the 0.054 um site in x and the 2.16 um macro grid in y. The
pins of a fakeram face west in R0 and east in MY, so that the two macros of
a pair face each other across an 18.36 um channel in which their logic is
placed.

* Gather. The eight banks form two rows of two pairs, flush with the east
  edge. A pair is 2 x 16.74 + 18.36 = 51.84 um wide, so the region starts
  103.68 um west of the east core edge, at 159.03 um in the die. Pair ``i``
  holds bank ``i`` of half A (MY) and bank ``i + 4`` of half B (R0), which
  store the same data bits, so that the half select stays beside both.
  Pairs 0 and 2 form the west column (bits 63:0 and 191:128) and pairs 1
  and 3 the east column (bits 127:64 and 255:192). The 172.26 - 2 x 42.12 =
  88.02 um left over is split in three bands of 29.34 um, above, between
  and below the two rows.
* Run buffers. The run path takes the 260.55 - 103.68 - 18.36 = 138.51 um
  west of the gather region. ``u_buf0`` (MY) and ``u_buf1`` (R0) are flush
  with the north edge and centred over it, (138.51 - 84.89) / 2 = 26.81 um
  from its west end, under the ``run_`` pins.
* Pixel maps. ``u_map0`` (MY) and ``u_map1`` (R0) are flush with the south
  edge and centred, (138.51 - 51.84) / 2 = 43.34 um from the west end, over
  the ``pix_`` pins.
* Descriptor copies. Lane 0's copy (MY) is flush with the west edge and
  lane 1's (R0) with the east end of the run region, both facing inward
  across the lanes. They stand midway between a half channel above the maps
  and one below the buffers, at (51.30 + 116.10 - 46.98) / 2 = 60.21 um in
  the core, 58.32 um on the grid.

A macro is either flush with a core edge or at least 10 um from it, so that
no sliver of rows is left along an edge. The 14 macros are listed below as
the flow places them (``floorplan_plan.tcl`` of run ``route11``). Positions
are lower-left corners in die coordinates.

==========================  ===============  =============  ========  ========  ======
Instance                    Macro            Size (um)      x (um)    y (um)    Orient
==========================  ===============  =============  ========  ========  ======
``u_ingest/u_buf0/u_ram``   fakeram7_64x256  33.25 x 46.80   28.944   127.440   MY
``u_ingest/u_buf1/u_ram``   fakeram7_64x256  33.25 x 46.80   80.568   127.440   R0
``u_lane0/u_desc/u_ram``    fakeram7_64x256  33.25 x 46.80    2.160    60.480   MY
``u_lane1/u_desc/u_ram``    fakeram7_64x256  33.25 x 46.80  107.406    60.480   R0
``u_expand/u_map0/u_ram``   fakeram_256x64   16.72 x 42.00   45.468     2.160   MY
``u_expand/u_map1/u_ram``   fakeram_256x64   16.72 x 42.00   80.568     2.160   R0
``u_gather/u_bank0/u_ram``  fakeram_256x64   16.72 x 42.00  159.030   101.520   MY
``u_gather/u_bank4/u_ram``  fakeram_256x64   16.72 x 42.00  194.130   101.520   R0
``u_gather/u_bank1/u_ram``  fakeram_256x64   16.72 x 42.00  210.870   101.520   MY
``u_gather/u_bank5/u_ram``  fakeram_256x64   16.72 x 42.00  245.970   101.520   R0
``u_gather/u_bank2/u_ram``  fakeram_256x64   16.72 x 42.00  159.030    30.240   MY
``u_gather/u_bank6/u_ram``  fakeram_256x64   16.72 x 42.00  194.130    30.240   R0
``u_gather/u_bank3/u_ram``  fakeram_256x64   16.72 x 42.00  210.870    30.240   MY
``u_gather/u_bank7/u_ram``  fakeram_256x64   16.72 x 42.00  245.970    30.240   R0
==========================  ===============  =============  ========  ========  ======

The keep-outs around the macros are listed below.

=================  ========  ========================================================
Keep-out           Width     Purpose
=================  ========  ========================================================
row halo           2.16 um   no standard-cell row next to a macro
grid halo          2.0 um    the macro grid stops short of the row halo, so that the
                             rails along its edge keep their vias (section 11.3)
pin-side room      3.0 um    soft blockage beyond the row halo along each macro's
                             pin edge, kept free in global placement for the hold
                             buffers of the SRAM inputs
pair channel       18.36 um  between the two macros of a pair and between the run
                             and gather regions
edge gap           10 um     least distance of a macro that is not flush with an edge
=================  ========  ========================================================

The ports are placed by interface as listed below, each group in name and
bit order from west to east on the north and south edges and from south to
north on the west edge. North and south pins are on M5 and west pins on M4,
each 0.024 x 0.240 um on a routing track of 0.048 um pitch. The data bits
of ``ret_data`` and ``attr_data`` stand over the bank column that stores
them. The spans are those of the plan of run ``route11``.

=====  ==================================  ====  ===================  ===========================
Edge   Ports                               Pins  Span (um)            Beside
=====  ==================================  ====  ===================  ===========================
north  ``run_``                            259   29.148 to 113.724    run buffers
north  ``req_``, ``ret_valid``,            50    140.844 to 158.844   channel west of the banks
       ``ret_tag``
north  ``ret_data`` 63:0, 191:128          128   159.228 to 210.684   west bank column
north  ``ret_data`` 127:64, 255:192        128   211.068 to 262.524   east bank column
south  ``pix_``                            67    45.900 to 96.972     pixel maps
south  ``attr_valid``, ``attr_addr``,      10    141.612 to 158.124   channel west of the banks
       ``attr_release``
south  ``attr_data`` 63:0, 191:128         128   159.228 to 210.684   west bank column
south  ``attr_data`` 127:64, 255:192       128   211.068 to 262.524   east bank column
west   ``clk``, ``rst_n``, ``test_``       23    114.780 to 171.132   above lane 0's copy
west   ``pclk``, ``presetn``, ``apb_``     84    4.476 to 57.900      below lane 0's copy
=====  ==================================  ====  ===================  ===========================

11.2  Clock structure
---------------------

Every ``clk`` unit has one clock gate (``u_gate``, an ICGx1) at the root of
its subtree, which makes ten gates: ``u_ingest``, ``u_base``,
``u_ordinal``, ``u_lane0``, ``u_lane1``, ``u_expand``, ``u_gather``,
``u_shade``, ``u_regs`` and ``u_bist``. Its enable is the unit's wake term
ORed with ``bist_active`` and ``rst``, and ``test_mode`` opens it. The flow
does not clone gates, so each unit keeps one. The ungated root clocks the
port valid and ready registers, the port data registers, the registers that
form the wake terms and the ``clk`` reset synchronizer. ``pclk`` clocks the
APB side of ``u_regs`` through a tree of its own with no gate. The SRAMs
are clocked from their unit's gated branch.

The tree is built with clock wires estimated on M5, the layer that carries
most of it. A leaf takes at most 12 sinks within 20 um and is driven by
BUFx8 to BUFx16f (``flow/config.mk``). The registers of a gated branch
carry their gate's insertion, and the root branch carries delay buffers
that bring its registers to the same arrival. The registers by clock
branch are listed below with their latency at SS after the tree step of run
``route11``, once the tree is repaired and the cells are placed again
(wires estimated from placement).

=============  =========  =========  ========  ========
Branch         Registers  Mean (ps)  Min (ps)  Max (ps)
=============  =========  =========  ========  ========
``clk`` root   1,193      411.0      358.8     436.0
``u_ingest``   775        377.4      356.2     399.4
``u_base``     757        407.5      401.1     413.3
``u_ordinal``  3,149      387.4      354.3     406.5
``u_lane0``    1,270      386.8      359.5     418.1
``u_lane1``    1,014      397.9      383.8     410.0
``u_expand``   456        403.4      395.4     411.7
``u_gather``   2,596      405.8      374.4     430.9
``u_shade``    214        398.5      392.8     402.5
``u_regs``     376        393.0      389.3     400.0
``u_bist``     36         415.4      414.9     415.9
``pclk``       93         116.8      115.8     118.2
=============  =========  =========  ========  ========

The 11,929 registers are the 11,918 scan flip-flops and the 11 lockup
latches of section 11.4.

The 14 SRAM clock pins are taken off their nets before the tree is built
(``flow/cts_pre.tcl``), because the builder would give the SRAMs a tree of
their own clocked well ahead of the registers. After the tree each SRAM is
hung on the register tree of its unit's gated branch
(``flow/cts_post.tcl``). It gets a buffer of the same cell as the leaf
buffer nearest its clock pin, fed from the net above that leaf and placed
2.5 um outside the macro beside the pin, so it is clocked at the leaf's
level and alone. An SRAM clock pin of about 25 fF hung on a register leaf
tens of micrometres away slowed that leaf past the slew limit.

The tree's targets are listed below. The limits are those of sign-off. The
clock nets are split in the ECO stage wherever a clock pin is slower than
55 ps at SS. The earlier run ``full1`` read 64.8 ps at SS where TT read
61.6 ps, so 55 ps at SS is about 55 x 61.6 / 64.8 = 52 ps at TT, 8 ps under
the limit. Insertion has no limit of its own, because every port budget
counts from the mean clock arrival.

==========================  ==============  ===========  ======================================
Figure                      Limit           Flow aims    Measured in run ``full11``
==========================  ==============  ===========  ======================================
clock-pin slew              60 ps at TT     55 ps at SS  43.8 ps at TT, none of
                                                         11,927 pins over
port registers from mean    45 ps (5% of    the limit    30.6 ps at SS,
                            909 ps), every               32.8 ps at TT,
                            corner                       33.9 ps at FF,
                                                         none of 1,006 over
mean arrival of ``clk``     none            none         344.5 ps at SS,
                                                         259.1 ps at TT,
                                                         212.9 ps at FF
skew over all registers     none            none         106.6 ps
==========================  ==============  ===========  ======================================

The attribute port leaves the block the smallest share of the cycle of any
interface. The shader takes 590 ps of each 909 ps cycle, counted from the
mean clock arrival, which leaves 319 ps inside the block for a path from
the pins into the ``u_shade`` port registers or out of them. The budget at
SS is shown below for both directions.

========================================  ======================  ======================
Term (ps)                                 Input                   Output
========================================  ======================  ======================
clock period                              909                     909
shader share (``attr_`` port budget)      -590                    -590
setup uncertainty                         -27                     -27
register setup                            -21.3
left for the path inside the block        270.7                   292
worst slack in run ``full11``             +22.9                   +120.6
========================================  ======================  ======================

The register setup is the library setup time of the worst input path in the
SS report of run ``full11``. On the output side the path inside the block
includes the register's clock to output. The worst input path runs from
``attr_addr[7]`` to
``u_shade/shade_attr_address[7]``, and the worst output path starts at
``u_shade/attr_data[254]``. The port registers are on the ungated root, while
the mean arrival includes the unit gates' insertion. Whatever part of
that insertion the root branch does not carry makes a port register early
against the mean, which comes off the input column and adds to the output
column. The port-register limit of 45 ps bounds this term. The hold side
has no budget of its own (minimum delay 0), so the path from the pin must
outlast the register's lateness after the mean at FF, its hold time and 8
ps of uncertainty. Run ``full11`` meets that by 15.9 ps at
``u_shade/shade_attr_address[5]``, from ``attr_valid``.

11.3  Power grid
----------------

The block has one supply pair, VDD and VSS, at 0.7 V. The grid rises from
the M1 and M2 rails of the rows to an M8 and M9 mesh, whose M9 straps are
the block's supply pins. Its layers are listed below (``flow/pdn.tcl``).
Dimensions are in um, and the pitch is that of one net, so VDD and VSS
alternate within it.

=====  ===========  =====  ======  =====  ======  =======================================
Layer  Direction    Width  Gap     Pitch  Offset  Role
=====  ===========  =====  ======  =====  ======  =======================================
M1     along rows   0.018  none    0.54   0       cell rails, every row edge
M2     along rows   0.018  none    0.54   0       doubles the M1 rails
M5     vertical     0.120  0.072   5.40   0.300   crosses the rails and the macros' M4
                                                  stripes, every 20 rows
M6     horizontal   0.288  0.096   5.40   0.513   carries M5 up
M7     vertical     0.544  0.544   10.80  1.000   carries M6 up, every second M5 pitch
M8     horizontal   1.600  1.400   6.00   1.000   mesh
M9     vertical     1.600  1.400   6.00   1.000   mesh and supply pins
=====  ===========  =====  ======  =====  ======  =======================================

The via arrays are listed below. M3 and M4 carry no core straps, so the
rails reach M5 through stacks of V2 to V4.

=============  =========  ==============================================================
Connection     Cut pitch  Reason
=============  =========  ==============================================================
M1 to M2       default
M2 to M5       default    stacks where a rail crosses an M5 strap of its net
M5 to M6       default
M6 to M7       0.078 um   pdngen would pack the V6 cuts 34 nm apart, under the 45 nm
                          of the rules
M7 to M8       default
M8 to M9       0.114 um   V8 arrays at the default pitch break the GDS wire rules
M4 to M5       default    over each macro, to the macro's own M4 stripes
=============  =========  ==============================================================

The macro grid stops 2.0 um from each macro, inside the rows' halo of 2.16
um. At 2.16 um the rail on the rows' edge lost its vias along each macro,
and in the earlier run ``full1`` such a VSS rail under ``u_lane1``'s
descriptor copy, fed only at its ends 37 um apart, dropped 21.9 mV
(3.13%).

The bumps form a 50 um lattice of 16 um pads over the die, centred on it,
with VDD and VSS alternating (``flow/bumps.py``). A dimension of the die
takes floor((length - 16) / 50) + 1 bumps.

=========  =============================  =====  ======================================
Direction  Derivation                     Bumps  Centres (um)
=========  =============================  =====  ======================================
x          floor((264.87 - 16) / 50) + 1  5      32.44, 82.44, 132.44, 182.44, 232.44
y          floor((176.58 - 16) / 50) + 1  4      13.29, 63.29, 113.29, 163.29
=========  =============================  =====  ======================================

Bump ``(i, j)`` is VDD when ``i + j`` is even, which gives 10 VDD and 10
VSS pads. Each pad feeds its net at the crossings of the net's M9 and M8
straps under it. With one strap of a net every 6 um, a 16 um pad covers two
or three straps in each direction and so four to nine crossings, 73 for VDD
and 78 for VSS in all (``signoff/saumur_vbr.power.toml``).

The static drop may reach 3% of the supply at 1.25 times full load
(integration notes, section 6). Static drop is linear in current, so the
limit at full load is 3% / 1.25 = 2.4%, or 16.8 mV of 0.7 V, on each rail.
Full load in run ``full11`` drew 159.8 mW, which is
159.8 / 0.7 = 228 mA on each rail, or about 23 mA
per pad. The macros take 107.9 mW of it, their locked figures
(10 x 4.0 mW plus 4 x 6.0 mW) and 43.9 mW that the fakeram
Liberty gives them.

The 16.8 mV are shared by the mesh and straps from the pads down to M5, the
via stacks from M5 to the rails, and the rails between two stacks. Run
``full11`` measured the total at every pin. The worst pins are listed below.

=====  ==================  ===================  ============================================
Rail   Drop (mV)           Drop (%)             Worst pin
=====  ==================  ===================  ============================================
VDD    15.9                2.27                 ``u_gather/u_bank7/u_ram``
VSS    12.8                1.82                 ``clkbuf_3_2__f_u_ingest/gated_clk``
=====  ==================  ===================  ============================================

The VDD pin is a macro pin, fed through the macro's own M4 stripes, so its
drop is not split. Of the VSS pin's drop, 7.1 mV lies above
the rail, measured at the pins of the same rail 10 um east, and
5.7 mV along the rail. The VSS pin sits at the west end of
a row that begins at ``u_buf1``'s halo, so its rail is fed from the east
only. The drop of the levels above the rails was not measured one layer at
a time. The mean drop over all pins was 6.4 mV on VDD.

11.4  Scan
----------

The flow replaces every flip-flop by its scan twin after the floorplan
(DFFHQNx1 to x3 by SDFHx1 to x3) and stitches eight chains after global
placement (``flow/scan.tcl``). The chains are listed below for run
``route11``.

=======================  ===============================================================
Figure                   Value
=======================  ===============================================================
flip-flops               11,918 scan flip-flops of both clocks
chains                   8, from ``test_scan_in[k]`` to ``test_scan_out[k]``
length                   11,918 / 8 = 1,489.75, so two chains of 1,489 flip-flops and
                         six of 1,490
lockup latches           11 (DLLx1), one where a chain passes from one clock branch to
                         the next
scan input               a BUFx2 at each ``test_scan_in`` pin
scan output              a BUFx4f at each ``test_scan_out`` pin, driven from the last
                         flip-flop's QN
scan enable              ``test_scan_en`` to every SE pin
=======================  ===============================================================

The order is set by clock and place. The flip-flops are grouped by clock
branch (the ungated root, the ten gates and ``pclk``). The branches of
``clk`` come first, from north to south by the centre of their flip-flops,
and the ``pclk`` branch last. Inside a branch the order runs in a
serpentine over 16 horizontal bands of the core, each 172.26 / 16 = 10.77
um high, from the south band up, west to east in the first band and back in
the next. The whole order is then cut into eight equal chains. Twelve
branches in one order have eleven borders, and no cut fell on one, so run
``route11`` has eleven lockup latches. A synchronizer's first stage is moved
off the end of its chain, so that the scan output never becomes a second
load of it.

A lockup latch stands by the last flip-flop of the branch that it leaves
and is clocked by that flip-flop's clock net, so it joins a leaf of that
branch nearby. The long hop is then the latch's output, which holds until
the falling edge. The chains invert, because SDFH has only an inverted
output. In shift mode ``test_mode`` opens every gate, both clocks run at 10
ns, the tester drives ``test_scan_in`` up to 4 ns after the clock edge and
strobes ``test_scan_out`` 4 ns ahead of the next one. The routed netlist
shifted through all eight chains in the own checks of sign-off run
``full14`` (``make own-checks``).

The spare flip-flops of section 11.6 are placed after the chains are
stitched and stay off them. They are not counted in the chain lengths or
in the floorplan check's scan count, and their clock, data, scan and
enable pins are tied low.

11.5  Size
----------

The architecture planned about 50,000 cells, with a ceiling of 100,000.
Synthesis gives more, with every function of sections 3 to 10 in place. No
function is cut and nothing is added to reach a size. The corrected figures
are listed below, with the commit of the flow that made each.

====================================  ==============  =======  ================  ===========
Netlist                               ``BASE_DEPTH``  Commit   Cells             Run
====================================  ==============  =======  ================  ===========
synthesized                           48              748625a  84,633            ``synth48``
synthesized                           32              0beb06a  81,063            ``route11``
routed, without taps, fill or macros  32              b7c0e5e  84,163            ``route11``
spare cells, in the routed netlist    32              0beb06a  1,001             ``route11``
====================================  ==============  =======  ================  ===========

A synthesized count takes each macro as a cell, as ``scripts/cell_count.py``
does. ``BASE_DEPTH`` is 32, the bottom of its range, because it comes
nearest the plan. At 48 ``u_base`` alone held 11,940 cells (run
``synth48``), against 8,493 at 32, or about 215 cells for each entry. The
flow keeps state encodings and table lookups as written. Layout adds the
clock tree, the repair buffers and the spare cells of section 11.6. The
hold repair after the tree keeps a margin of 10 ps instead of 25, and the
repair at global route keeps 15 ps, because the hold of short nets and of
paths between clock branches moves by a few picoseconds from the estimated
wires to the routed ones.

The cells of each unit are listed below, counted by
``scripts/cell_count.py`` from the synthesized netlist of run ``route11``
(``build/flow/results/asap7/saumur_vbr/base/1_2_yosys.v``). A cell counts
for the unit whose instance name begins its path (``u_gather/``).

================  ======  =====  ==========  =====  ===========  =========  ======  ======
Unit              Cells   Share  Flip-flops  Gates  Buffers and  XOR, XNOR  Macros  Other
                                                    inverters    and MAJ
================  ======  =====  ==========  =====  ===========  =========  ======  ======
``u_gather``      18,534  22.9%  3,030       1      2,743        1,225      8       11,527
``u_ordinal``     18,076  22.3%  3,155       1      1,878        5,319      0       7,723
``u_lane0``       9,406   11.6%  1,279       1      1,439        1,600      1       5,086
``u_lane1``       9,406   11.6%  1,279       1      1,439        1,600      1       5,086
``u_base``        8,493   10.5%  757         1      1,548        1,174      0       5,013
``u_ingest``      7,295   9.0%   1,059       1      1,542        128        2       4,563
``u_expand``      3,535   4.4%   464         1      543          33         2       2,492
``u_regs``        3,019   3.7%   485         1      881          0          0       1,652
``u_shade``       2,984   3.7%   626         1      729          2          0       1,626
``u_bist``        295     0.4%   39          1      67           1          0       187
``u_reset_sync``  4       0.0%   2           0      2            0          0       0
top level         16      0.0%   0           0      11           0          0       5
total             81,063  100%   12,175      10     12,822       11,082     14      44,960
================  ======  =====  ==========  =====  ===========  =========  ======  ======

The counts give the cause of the excess over the plan.

* Register arrays. The 12,175 flip-flops are 15.0% of the cells. ASAP7 has
  no flip-flop with an enable, so every register that holds its value adds
  a multiplexer, which counts under other logic. The largest arrays are the
  dictionary of ``u_ordinal`` (128 entries of 20 bits, 2,560 of its 3,155
  flip-flops), the record queue, tags and address operands of ``u_gather``
  (3,030) and the base table of ``u_base`` (32 entries of 20 bits, 640 of
  757).
* Comparators and wide datapaths. The 11,082 XOR, XNOR and majority cells
  are 13.7%. ``u_ordinal`` holds 5,319 of them, close to the 256 x 20 =
  5,120 bit compares of two lookups a cycle against 128 entries. Each lane
  holds 1,600 for the reciprocal multiply and the multiply back, ``u_base``
  1,174 for 2 x 32 comparisons of 20 bits, and ``u_gather`` 1,225 for the
  arithmetic of the 35-bit record address.
* Two lanes. Resolving two runs a cycle doubles ``vbr_lane``, which makes
  18,812 cells, 23.2%.
* Buffers. Synthesis puts 12,822 buffers and inverters (15.8%) on its
  high-fanout nets, such as the return valid that loads 256 data bits. The
  placer removes them and adds back about 60% of their area, the share that
  ``flow/floorplan.py`` counts.
* Scan. Scan adds no cell in synthesis. In layout each flip-flop is
  replaced by its twin, and 16 port buffers and 11 lockup latches are
  added.

11.6  Spare cells
-----------------

Spare cells let a later fix of control logic be made in the metal layers
alone, and none is in use. They stand in groups on a regular grid over the
standard-cell rows and are placed by ``flow/spares.tcl`` after global
placement, once the chains are stitched, and before the clock tree. The
placer's legalization then fits them into the rows with the rest.

A group holds the cells that a change of a few control terms needs. ASAP7
has no MUX2, so an AO22 stands in its place. The cells are listed below.

==========  =====  ===========  ==============================================
Cell        Count  Area (um2)   Use
==========  =====  ===========  ==============================================
NAND2x1     2      0.175        gates of a new term
NOR2x1      2      0.175
INVx1       2      0.087
AO21x1      1      0.087
OA21x2      1      0.102
AO22x1      1      0.131        two-way select
BUFx2       1      0.073        a repeater on a long new net
SDFHx1      1      0.365        a new state bit
TIELOx1     2      0.087        one for the gates, one for the flip-flop
group       13     1.283        4.752 um of one row
==========  =====  ===========  ==============================================

Every input is tied low by one of the group's two TIELO cells, so each
gate rests at its inactive level and draws no switching power. The gates
and tie cells are dont_touch, so that repair neither sizes nor removes
them. The flip-flop is left free, because the tree builder stops on a
dont_touch flip-flop (ODB-0370). Its clock pin is tied, so it is not a
clock sink and the tree leaves it alone. The tied pins are constant in
timing, and sign-off run ``full11`` passes its constraint checks (``sdc``,
``constrained`` and ``exceptions``) with no exception written for them.
Each group takes the
flavour that most cells within its grid square have at global placement.
Cells and nets carry the prefix ``spare_`` and the group's number
(``spare_12_nand2_0``, ``spare_12_low_gates``).

The count and pitch follow from the row area. The 14 macros take
13,246.8 um2 of the 44,882 um2 core, and their 2.16 um halos and the
rows' ends 3,279.6 um2 more, which leaves 28,355.9 um2 of rows. The row
area is the sum of the 2,208 row boxes of the placed database of run
``route11`` (``3_3_place_gp.odb``), read by an odb query. A pitch of 20 um
gives 28,355.9 / 400 = 71 groups. Of the grid's 13 x 9 points, 10 um in
from the core's corner, 73 fall on free rows and 44 inside a macro or its
halo in run ``route11``. Four more groups stand 10 um from the centre of
``u_bist``'s cells on each diagonal, enough for a late change of the BIST
start's idle term (about 11 inputs and 20 gates). The block of run
``route11`` then holds 77 groups, 1,001 cells and 98.8 um2, which is 0.22%
of the core and adds 0.22 points of utilization.
The floorplan check (``scripts/check_floorplan.py``) requires at least 70
groups, one or more in each sixth of the core (three columns by two rows),
four within 20 um of ``u_bist``'s centre, the mix above in every group,
every input tied in its own group, and no spare flip-flop on a chain.

