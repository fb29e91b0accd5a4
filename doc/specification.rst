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
(909 ps) and by the asynchronous APB clock ``pclk`` at 100 MHz.

2  Ports
========

The ports are listed below by interface. Directions are seen from the block.
Every port is synchronous to the clock in the last column.

=====================  ===  =====  ========================================================  =====
Port                   Dir  Width  Function                                                  Clock
=====================  ===  =====  ========================================================  =====
``clk``                in   1      core clock                                                 none
``rst_n``              in   1      core reset, active low, asynchronous at the pin            none
``pclk``               in   1      APB clock                                                  none
``presetn``            in   1      APB reset, active low, asynchronous at the pin             none
``run_valid``          in   1      beat valid                                                 clk
``run_ready``          out  1      beat ready                                                 clk
``run_data``           in   256    eight runs, run 0 in bits 31:0                             clk
``run_last``           in   1      last beat of a tile                                        clk
``req_valid``          out  1      read request valid                                         clk
``req_ready``          in   1      read request ready                                         clk
``req_addr``           out  35     byte address bits 39:5 of a 32-byte read                   clk
``req_tag``            out  6      request tag, 0 to 49                                       clk
``ret_valid``          in   1      return valid, no back-pressure                             clk
``ret_tag``            in   6      tag of the returned request                                clk
``ret_data``           in   256    32 bytes of read data, byte 0 in bits 7:0                  clk
``pix_valid``          out  1      pixel word valid                                           clk
``pix_ready``          in   1      pixel word ready                                           clk
``pix_data``           out  64     eight ordinals, pixel 8w in bits 7:0                       clk
``pix_last``           out  1      word 255 of a tile                                         clk
``attr_valid``         in   1      attribute read                                             clk
``attr_addr``          in   8      ``{ordinal[6:0], part}``                                   clk
``attr_data``          out  256    record word, four cycles after the read                    clk
``attr_release``       in   1      the shader has finished with the tile                      clk
``apb_psel``           in   1      APB select                                                 pclk
``apb_penable``        in   1      APB enable                                                 pclk
``apb_pwrite``         in   1      APB write                                                  pclk
``apb_paddr``          in   12     APB byte address                                           pclk
``apb_pwdata``         in   32     APB write data                                             pclk
``apb_prdata``         out  32     APB read data                                              pclk
``apb_pready``         out  1      APB ready                                                  pclk
``apb_pslverr``        out  1      APB error                                                  pclk
``apb_irq``            out  1      interrupt, level                                           pclk
``test_mode``          in   1      scan test mode, clock gates open                           clk
``test_scan_en``       in   1      scan shift enable                                          clk
``test_scan_in``       in   8      scan chain inputs                                          clk
``test_scan_out``      out  8      scan chain outputs                                         clk
``test_bist_en``       in   1      memory BIST start, level                                   clk
``test_bist_done``     out  1      memory BIST finished                                       clk
``test_bist_fail``     out  1      memory BIST found a fault                                  clk
=====================  ===  =====  ========================================================  =====

Every input is captured in a register and every output comes from one. A
transfer on a valid/ready port takes place in a cycle in which both are
high at the pins. ``run_ready`` and ``pix_valid`` never depend on the
other side's signal in the same cycle.

3  Operation
============

3.1  Runs
---------

A beat carries eight 32-bit runs, run 0 in bits 31:0 and first in raster
order. Each run holds a length and a primitive number.

=======  ======  ============================================================
Bits     Field   Meaning
=======  ======  ============================================================
31:20    length  pixels covered, 0 to 4095; 0 marks an empty slot
19:0     number  bin-local primitive number; ``0xFFFFF`` is background
=======  ======  ============================================================

``run_last`` marks the last beat of a tile. The tile's runs cover its pixels
in raster order from pixel 0. Empty slots are skipped and may appear
anywhere in a beat. The block accepts a beat only while ``run_ready`` is
high, and ``run_ready`` falls only at a tile boundary when the reader is
disabled (section 6.3) or when its buffers fill.

3.2  Resolution
---------------

The bin's draws are held in two tables. The base table holds ``BASE_DEPTH``
(32) 20-bit base numbers, which software writes in ascending order. The
descriptor table holds one 256-bit descriptor per draw. ``DRAW_COUNT`` gives
the number of draws in use and ``PRIM_COUNT`` the first number past the
last draw.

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

Every ordinal's record is fetched by two requests, ``R`` and then ``R+1``,
each of 32 bytes. The block issues at most one request per cycle, in ordinal
order across the tiles in order. Each request carries a tag from 0 to 49
that is not outstanding. A tag is outstanding from its request's transfer
until the cycle in which its return is on the port. The choice of tag is
free, and the block makes no assumption about the order of returns.

The cache must answer a request transferred in cycle ``c`` by cycle
``c + 48``. With one request per cycle it then holds at most 48 unanswered
requests at any cycle boundary. A cache that can answer later holds
``req_ready`` low while 48 requests are unanswered. The block keeps no
credit count of its own, because the block sees a return one cycle late
and issues one cycle late, so a count of 48 would leave two idle cycles in
every 50 (section 4.2).

The return with tag ``t`` is written, unchanged, as word ``{ordinal, part}``
of the tile's bank half, part 0 for request ``R`` and part 1 for ``R+1``. A
return whose tag is not outstanding is dropped and sets ``TAG``.

3.6  Tile completion and shading
--------------------------------

A tile is complete once its ``run_last`` beat has passed resolution, all
256 map words are written, and every return of its requests has arrived.
Tiles are shaded in the order received. When a tile is complete and the
previous tile's shading has ended, the block streams the tile's 256 map
words on ``pix_`` in address order, with ``pix_last`` on word 255. Attribute
reads are served from that tile's bank half.

A read with ``attr_valid`` high in cycle ``c`` returns word ``attr_addr`` on
``attr_data`` in cycle ``c + 4`` and holds it until the next read's data.
Reads may come every cycle. A read while no tile is shading returns zero.
The shader ends its use of a tile with a one-cycle ``attr_release`` pulse,
which may come before or after the ``pix_last`` transfer. A pulse while no
tile is shading is ignored. The tile's slot is free once both have been
seen, and the next tile in that slot may start.

4  Throughput
=============

4.1  Rates inside a tile
------------------------

The block resolves two runs and writes eight pixels per cycle. A long run
takes one cycle for every map word that it ends or fills. The gather
issues one request per cycle while records are queued. With 50 tags and a
cache that answers in 48 cycles, a tag is reused exactly 50 cycles after
its request, so requests never wait for a tag.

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

=====================================  ===============  =====  ========================
Instances                              Macro            Words  Use
=====================================  ===============  =====  ========================
``u_ingest/u_buf0``, ``u_buf1``        fakeram7_64x256  64     run buffers
``u_lane0/u_desc``, ``u_lane1/u_desc`` fakeram7_64x256  64     descriptor copies
``u_expand/u_map0``, ``u_map1``        fakeram_256x64   256    pixel maps, slot A and B
``u_gather/u_bank0`` to ``u_bank3``    fakeram_256x64   256    bank half A
``u_gather/u_bank4`` to ``u_bank7``    fakeram_256x64   256    bank half B
=====================================  ===============  =====  ========================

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

The registers are listed below. Addresses are byte addresses on
``apb_paddr``. An access to any other address completes with
``apb_pslverr``. All registers are in the ``clk`` domain.

=======  ==============  ======  ======================================================
Address  Name            Access  Fields
=======  ==============  ======  ======================================================
0x000    ``CTRL``        rw      0 ``ENABLE``, 1 ``BIST_START`` (write 1, reads 0)
0x004    ``STATUS``      ro      0 ``BUILD_IDLE``, 1 ``IDLE``, 2 ``BIST_DONE``,
                                 3 ``BIST_FAIL``, 4 ``BIST_BUSY``
0x008    ``ERRORS``      rw1c    0 ``LONG``, 1 ``SHORT``, 2 ``RANGE``, 3 ``FULL``, 4 ``TAG``
0x00C    ``IRQ_ENABLE``  rw      4:0, one bit for each bit of ``ERRORS``
0x010    ``DRAW_COUNT``  rw      6:0, draws in use, 0 to ``BASE_DEPTH``
0x014    ``PRIM_COUNT``  rw      19:0, first number past the last draw
0x018    ``BIST_MAP``    ro      13:0, one fail bit per macro (section 9)
0x01C    ``CONFIG``      ro      7:0 ``BASE_DEPTH``
0x040    ``DESC_DATA0``  rw      descriptor staging word 0, to 0x05C for word 7
0x060    ``DESC_CTRL``   wo      5:0 index, 8 direction (1 writes staging to both
                                 copies, 0 reads lane 0's copy into staging)
0x100    ``BASE0``       rw      19:0, to ``0x100 + 4 * (BASE_DEPTH - 1)``
=======  ==============  ======  ======================================================

A write of a value wider than a field keeps the field's bits. Reads return
zero in unused bits and 0 from ``DESC_CTRL``.

6.2  Access rules
-----------------

The tables are ``BASE``, ``DRAW_COUNT``, ``PRIM_COUNT`` and the descriptors.
A write to a table register or to ``DESC_CTRL`` is accepted only while
``ENABLE`` is 0 and ``BUILD_IDLE`` is 1. A write of 1 to ``BIST_START`` is
accepted only while ``ENABLE`` is 0 and ``IDLE`` is 1. Otherwise the access
completes with ``apb_pslverr`` and changes nothing. Reads are always
accepted.

``BUILD_IDLE`` is 1 when no beat is held, no tile is being built, no
record is queued and no tag is outstanding. ``IDLE`` is 1 when, in
addition, both slots are free.

Every access completes in at most 16 ``pclk`` cycles. While the ``clk``
logic is in reset, every access completes with ``apb_pslverr``.

6.3  Enable
-----------

``ENABLE`` takes effect at a tile boundary. Once it is cleared, a tile whose
first beat was accepted is accepted through its ``run_last`` beat and
completed, and no beat of a later tile is accepted. Once it is set, the
next beat may be accepted.

6.4  Interrupt
--------------

``apb_irq`` is high while any bit of ``ERRORS & IRQ_ENABLE`` is set. It
follows the registers within 4 ``pclk`` cycles.

7  Clocks and resets
====================

``clk`` and ``pclk`` are asynchronous. Each reset is asynchronous at its pin
and is synchronized by two flip-flops in its own domain, after which all
logic of that domain resets synchronously.

``rst_n`` resets the ``clk`` domain, which holds every register of section 6,
the run path, both slots and the tag table. The base table and the
descriptors keep their contents. The ``clk`` logic is in reset from the
second or third ``clk`` edge after ``rst_n`` falls to the second or third
edge after it rises. Meanwhile ``run_ready``, ``req_valid`` and ``pix_valid``
are low, returns, attribute reads and releases are ignored, and
``attr_data`` is zero. The tile store, the cache and the shader must reset
their own state of this block's transfers with ``rst_n``: runs restart at a
tile's first beat, no return of a read issued before the reset arrives
after it, and the shader discards its partial tile and sends no earlier
``attr_release``.

``presetn`` resets the APB side only. An access in progress is abandoned,
and whether its register access took effect is free. ``apb_pready`` is high
and ``apb_pslverr`` low while ``presetn`` is applied.

=========  ========================================================
Reset      Minimum length
=========  ========================================================
rst_n      40 ns (4 ``pclk`` cycles), so that the APB side sees it
presetn    40 ns (4 ``pclk`` cycles)
=========  ========================================================

An APB access that starts while the APB side sees the ``clk`` reset,
which lasts until 2 to 3 ``pclk`` edges after the ``clk`` logic leaves
reset, completes with ``apb_pslverr``. An access that starts later is
served.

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
RANGE    an out-of-range number: ordinal ``0xFF``, no record
FULL     a distinct number after the 128th: ordinal ``0xFF``, no record
TAG      a return whose tag is not outstanding: dropped
=======  ==================================================================

9  Memory BIST
==============

BIST starts on a rising edge of ``test_bist_en`` or on a write of 1 to
``BIST_START``. It runs March C- over every word of all 14 macros at once:
up (write 0); up (read 0, write 1); up (read 1, write 0); down (read 0,
write 1); down (read 1, write 0); up (read 0). A 64-word macro takes part
only at addresses 0 to 63. A run takes 2560 cycles of march plus at most 8.

While BIST runs, ``BIST_BUSY`` is 1, ``run_ready`` is low and no request or
pixel word is issued. At its end ``BIST_DONE`` is set, ``BIST_FAIL`` is set
if any read mismatched, and ``BIST_MAP`` bit ``i`` marks macro ``i`` in the
order ``u_buf0``, ``u_buf1``, lane 0 ``u_desc``, lane 1 ``u_desc``,
``u_map0``, ``u_map1``, ``u_bank0`` to ``u_bank7``. ``test_bist_done`` and
``test_bist_fail`` show ``BIST_DONE`` and ``BIST_FAIL``, which stay until
the next start or reset. The descriptors, maps and banks are overwritten,
and the functional state is reset as by ``rst_n``, so that software must
load the descriptors again. ``test_bist_en`` must be raised only while
``IDLE`` is 1.

10  Test modes
==============

``test_mode`` opens every clock gate. With ``test_scan_en`` also high, the
eight scan chains shift from ``test_scan_in`` to ``test_scan_out`` on
``clk``. Every flip-flop is on a chain, and the chains invert.
