.. ============================================================================
.. interface.rst  Ports, registers and collision rules of saumur_vbr
.. ============================================================================

================================
Saumur-VBR interface datasheet
================================

1  Design
=========

``saumur_vbr`` meets its neighbours at the interfaces listed below, each
with the clock of its ports. Directions are seen from the block.
What the block computes from its inputs is described in the Saumur-VBR
functional specification, cited below as the specification.

===================  ==============================  ===============  ======  =======
Interface            Ports                           Neighbour        Clock   Section
===================  ==============================  ===============  ======  =======
run beats            ``run_``                        tile store       clk     2
requests, returns    ``req_``, ``ret_``              attribute cache  clk     3
pixel stream         ``pix_``                        shader           clk     4
attribute reads      ``attr_``                       shader           clk     5
APB                  ``apb_``                        system bus       pclk    6
test                 ``test_``                       test controller  clk     8
clocks and resets    ``clk``, ``rst_n``, ``pclk``,   chip             none    9
                     ``presetn``
===================  ==============================  ===============  ======  =======

Every input except ``req_ready`` and ``pix_ready`` is captured in a
register at a rising edge of its clock. Those two steer the output
registers that they face. Every output comes from a register. Cycle ``c``
is the ``clk`` cycle between two rising edges. A signal is in cycle ``c``
when it is at the pins during that cycle, and the edge that ends the cycle
captures it. A transfer on a valid/ready pair takes place in a cycle in
which both are high at the pins. No valid or ready output depends on the
other side's signal in the same cycle.

2  Run beats
============

2.1  Ports
----------

The tile store sends a tile's runs over the ports below.

=============  ===  =====  ==========================================
Port           Dir  Width  Function
=============  ===  =====  ==========================================
``run_valid``  in   1      beat valid
``run_ready``  out  1      beat ready
``run_data``   in   256    eight runs (section 2.2)
``run_last``   in   1      last beat of a tile
=============  ===  =====  ==========================================

2.2  Beat format
----------------

Run ``k`` of a beat is in bits ``32k+31:32k`` of ``run_data``, and run 0
comes first in raster order. The fields of a run are listed below. Their
use in a tile is described in the specification, section 3.

=======  ======  ============================================================
Bits     Field   Meaning
=======  ======  ============================================================
31:20    length  pixels covered, 0 to 4095, with 0 for an empty slot
19:0     number  bin-local primitive number, ``0xFFFFF`` for background
=======  ======  ============================================================

Empty slots may stand anywhere in a beat. ``run_last`` marks the last beat
of a tile.

2.3  Transfers
--------------

A beat transfers in a cycle in which ``run_valid`` and ``run_ready`` are
both high. The block reads ``run_data`` and ``run_last`` only in that
cycle. The run buffers hold up to 128 beats. Up to two more beats wait in
the issue stage, so at most 130 beats are taken ahead of resolution.

``run_ready`` in cycle ``c + 1`` follows from the state in cycle ``c``. It
is high unless one of the conditions below holds in cycle ``c``.

=====================================================  ===============
Condition in cycle ``c``                               See
=====================================================  ===============
the ``clk`` logic is in reset                          section 9.2
BIST runs (``BIST_BUSY`` is 1)                         section 8.3
127 or more of the beats transferred before cycle
``c`` are still held in the run buffers
``ENABLE`` is 0 and the last beat transferred up to    section 7.3
and including cycle ``c`` carried ``run_last``, or
none has been transferred since reset
=====================================================  ===============

3  Requests and returns
=======================

3.1  Ports
----------

The attribute cache serves the block's record reads over the ports below.

=============  ===  =====  ========================================================
Port           Dir  Width  Function
=============  ===  =====  ========================================================
``req_valid``  out  1      read request valid
``req_ready``  in   1      read request ready
``req_addr``   out  35     byte address bits 39:5 of a 32-byte read
``req_tag``    out  6      request tag, 0 to 49
``ret_valid``  in   1      return valid, no back-pressure
``ret_tag``    in   6      tag of the returned request
``ret_data``   in   256    32 bytes of read data, byte 0 in bits 7:0
=============  ===  =====  ========================================================

3.2  Requests
-------------

A request transfers in a cycle in which ``req_valid`` and ``req_ready``
are both high. While ``req_valid`` is high and ``req_ready`` low,
``req_valid``, ``req_addr`` and ``req_tag`` hold. The block uses
``req_ready`` in the cycle in which it arrives.

Each record is read by two requests, part 0 at its record address ``R``
(specification, section 3.2) and part 1 at ``R + 1`` as the next request.
Records are requested in ordinal order, tile after tile, and at most one
request transfers in a cycle.

``req_tag`` carries a tag from 0 to 49 that is not outstanding, chosen
freely. A tag is outstanding from the cycle in which its request transfers
until the cycle in which its return is on the port.

The cache must answer a request that transfers in cycle ``c`` by cycle
``c + 48``. With one request in every cycle it then holds at most 48
unanswered requests at any cycle boundary. A cache that may answer later
must hold ``req_ready`` low while 48 requests are unanswered.

3.3  Returns
------------

A return is on the port in a cycle in which ``ret_valid`` is high. Returns
have no back-pressure and may come in any order. A return with an
outstanding tag is taken into its tile's bank half in the next cycle
(specification, section 3.5), and the tag ceases to be outstanding.

A return whose tag is not outstanding is the error ``TAG`` of the
specification, section 8. This covers a tag above 49, a tag that is free,
a tag whose request is on the port or held in the block but has not
transferred, and every tag while BIST runs.

4  Pixel stream
===============

4.1  Ports
----------

The shader takes each tile's pixel map over the ports below.

=============  ===  =====  ========================================================
Port           Dir  Width  Function
=============  ===  =====  ========================================================
``pix_valid``  out  1      pixel word valid
``pix_ready``  in   1      pixel word ready
``pix_data``   out  64     one map word, eight ordinals
``pix_last``   out  1      word 255 of a tile
=============  ===  =====  ========================================================

4.2  Transfers
--------------

A word transfers in a cycle in which ``pix_valid`` and ``pix_ready`` are
both high. While ``pix_valid`` is high and ``pix_ready`` low,
``pix_valid``, ``pix_data`` and ``pix_last`` hold. The block uses
``pix_ready`` in the cycle in which it arrives.

A tile is streamed as its 256 map words in address order, in the layout of
the specification, section 3.4, with ``pix_last`` high on word 255 alone.
Tiles are streamed in the order in which their first beats transferred. A
tile is streamed once it is complete (specification, section 3.6) and the
previous tile's shading has ended (section 5.3). While ``pix_ready`` stays
high, a word transfers in every cycle.

5  Attribute reads
==================

5.1  Ports
----------

The shader reads records and ends its use of a tile over the ports below.

================  ===  =====  =====================================================
Port              Dir  Width  Function
================  ===  =====  =====================================================
``attr_valid``    in   1      attribute read
``attr_addr``     in   8      ``{ordinal[6:0], part}``
``attr_data``     out  256    record word
``attr_release``  in   1      pulse, the shader has finished with the tile
================  ===  =====  =====================================================

5.2  Reads
----------

A read is a cycle ``c`` with ``attr_valid`` high. Its word is on
``attr_data`` in cycle ``c + 4``, and ``attr_data`` holds it until the
data of the next read. Reads may come in every cycle.

A read is served from the bank half of the tile that is being shaded. Reads
return the tile's words from the cycle of its first pixel word transfer
through the cycle in which the later of its ``pix_last`` transfer and its
``attr_release`` pulse is on the port. A read in the cycle after that
returns zero, as does every read while no tile is streamed or held by the
shader. A read before a tile's first pixel word returns zero or that
tile's word.

The shader reads only ordinals that it has received in the tile's pixel
words. A read of any other address returns whatever the bank half holds.

5.3  Release
------------

The shader sends exactly one ``attr_release`` pulse of one cycle for each
tile, in or after the cycle of the tile's first pixel word transfer. The
pulse may come before the ``pix_last`` transfer, in the same cycle or
after it. A tile is being shaded from its first pixel word transfer until
its shading ends, and a pulse while no tile is being shaded is ignored.
The tile's shading ends once both the ``pix_last`` transfer and the pulse
have been seen, and its slot is then free for the next tile in that slot.

6  APB
======

6.1  Ports
----------

Software reaches the registers of section 7 over the ports below.

===============  ===  =====  ==================================================
Port             Dir  Width  Function
===============  ===  =====  ==================================================
``apb_psel``     in   1      select
``apb_penable``  in   1      enable
``apb_pwrite``   in   1      write
``apb_paddr``    in   12     byte address
``apb_pwdata``   in   32     write data
``apb_prdata``   out  32     read data
``apb_pready``   out  1      ready
``apb_pslverr``  out  1      error, only with ``apb_pready``
``apb_irq``      out  1      interrupt, level
===============  ===  =====  ==================================================

6.2  Transfers
--------------

The port is an APB slave with wait states and error response. Its inputs
are registered, so ``apb_pready`` idles low and is low in the first access
cycle. An access lasts at most 16 ``pclk`` cycles, setup cycle included.

An access ends with ``apb_pslverr`` when it addresses no register, when it
is a refused write (section 7.2) and while the APB side sees the ``clk``
reset (section 9.2). ``apb_prdata`` is zero for writes and for accesses
that end with ``apb_pslverr``.

The steps of an access are listed below for an access whose setup cycle
begins at ``pclk`` edge ``P0``, with both clocks at their nominal periods.
Edge ``K4`` is the fourth rising ``clk`` edge after ``P0 + 2``. A write
therefore takes effect in the ``clk`` domain before its access completes.

=====================================================  ======================
Step                                                   Edge
=====================================================  ======================
setup cycle seen (``apb_psel`` high, ``apb_penable``   ``P0 + 1``
low)
request raised to the ``clk`` side                     ``P0 + 2``
register written, read value taken, access rules       ``K4``
judged
``apb_pready`` high for one cycle                      third rising ``pclk``
                                                       edge after ``K4``
=====================================================  ======================

6.3  Interrupt
--------------

``apb_irq`` is high while any bit of ``ERRORS & IRQ_ENABLE`` is set. It
follows the registers within 4 ``pclk`` cycles.

7  Registers
============

7.1  Map
--------

The registers are listed below with their value after ``rst_n``.
Addresses are byte addresses on ``apb_paddr``, and any other address is
unmapped. All registers are in the ``clk`` domain.

=======  ==============  ======  ==========================================  ==============
Address  Name            Access  Fields                                      After ``rst_n``
=======  ==============  ======  ==========================================  ==============
0x000    ``CTRL``        rw      0 ``ENABLE``, 1 ``BIST_START`` (write 1,    0
                                 reads 0)
0x004    ``STATUS``      ro      0 ``BUILD_IDLE``, 1 ``IDLE``, 2             0x3
                                 ``BIST_DONE``, 3 ``BIST_FAIL``, 4
                                 ``BIST_BUSY``
0x008    ``ERRORS``      rw1c    0 ``LONG``, 1 ``SHORT``, 2 ``RANGE``, 3     0
                                 ``FULL``, 4 ``TAG``
0x00C    ``IRQ_ENABLE``  rw      4:0, one bit for each bit of ``ERRORS``     0
0x010    ``DRAW_COUNT``  rw      6:0, draws in use, 0 to ``BASE_DEPTH``      0
0x014    ``PRIM_COUNT``  rw      19:0, first number past the last draw       0
0x018    ``BIST_MAP``    ro      13:0, one fail bit per macro (section 8.3)  0
0x01C    ``CONFIG``      ro      7:0 ``BASE_DEPTH``                          ``BASE_DEPTH``
0x040    ``DESC_DATA0``  rw      descriptor staging word 0, to 0x05C for     0
                                 word 7
0x060    ``DESC_CTRL``   wo      5:0 index, 8 direction (section 7.4)        reads 0
0x100    ``BASE0``       rw      19:0, to ``0x100 + 4 * (BASE_DEPTH - 1)``   kept
=======  ==============  ======  ==========================================  ==============

The bits of ``ERRORS`` are described in the specification, section 8, and
the words of a descriptor in section 3.2. An access whose ``K4`` is at
least four ``clk`` cycles after a return sees its ``TAG``, and a tile's
other errors are set before its first ``pix_valid``. A write of a value
wider than a field keeps the field's bits. Reads return zero in unused
bits.

7.2  Access rules
-----------------

The tables are ``BASE``, ``DRAW_COUNT``, ``PRIM_COUNT`` and the
descriptors. A write to a table register or to ``DESC_CTRL`` is accepted
only while ``ENABLE`` is 0 and ``BUILD_IDLE`` is 1. A write to ``CTRL``
with ``BIST_START`` set is accepted only while ``ENABLE`` is 0 and ``IDLE``
is 1. A refused write ends with ``apb_pslverr`` and changes nothing, so a
refused write to ``CTRL`` leaves ``ENABLE`` as it was. Other writes and
all reads are accepted. A write to a read-only register changes nothing.

``BUILD_IDLE`` is 1 when no beat is held, no tile is being built, no record
is queued and no tag is outstanding. ``IDLE`` is 1 when, in addition, both
slots are free. Neither looks at BIST. ``BUILD_IDLE`` and ``IDLE``, as
read and as judged at ``K4``, follow a transfer at the ports within six
``clk`` cycles.

7.3  Enable
-----------

``ENABLE`` takes effect at a tile boundary. Once it is cleared, a tile whose
first beat has transferred is accepted through its ``run_last`` beat and
completed, and no beat of a later tile is accepted. Once it is set, the
next beat may be accepted.

7.4  Descriptor access
----------------------

``DESC_DATA0`` to ``DESC_DATA7`` stage the eight words of one descriptor.
A write to ``DESC_CTRL`` with bit 8 set copies them into descriptor
``index`` of both lanes' copies. With bit 8 clear it copies lane 0's
descriptor ``index`` into them, which is done by the time the access
completes. A ``DESC_CTRL`` access while BIST runs reaches no descriptor,
and a read leaves the staging words undefined. The base table and the
descriptors keep their contents through ``rst_n``.

8  Test pins
============

8.1  Ports
----------

The test controller uses the ports below, which are taken in the ``clk``
domain. ``test_bist_en`` is sampled by one ``clk`` register without a
synchronizer, so it must be driven from the ``clk`` domain and meet its
input budget, setup and hold, at the pin (Saumur-VBR integration notes,
section 4.2). The other pins are static in functional operation.

==================  ===  =====  ===============================================
Port                Dir  Width  Function
==================  ===  =====  ===============================================
``test_mode``       in   1      scan test mode, clock gates open
``test_scan_en``    in   1      scan shift enable
``test_scan_in``    in   8      scan chain inputs
``test_scan_out``   out  8      scan chain outputs
``test_bist_en``    in   1      memory BIST start, level
``test_bist_done``  out  1      memory BIST finished
``test_bist_fail``  out  1      memory BIST found a fault
==================  ===  =====  ===============================================

8.2  Scan
---------

``test_mode`` opens every clock gate. With ``test_scan_en`` also high, the
eight scan chains shift from ``test_scan_in[k]`` to ``test_scan_out[k]``
on ``clk``. With ``test_scan_en`` low the block works as in functional
operation. Every flip-flop of the design is on a chain (the spare
flip-flops of the layout are not), and the chains invert. The chains are
stitched in layout, so the RTL drives ``test_scan_out`` to 0.
The chains and the tester timing are given in the specification, section
11.4.

8.3  Memory BIST
----------------

BIST starts at edge ``E0``, which is the first rising ``clk`` edge that
samples ``test_bist_en`` high after one that sampled it low, or edge
``K4`` of an accepted write of 1 to ``BIST_START`` (section 6.2). A level
that is already high when the ``clk`` reset ends is not a rising edge.

A pin edge ``E0`` starts BIST only if, in the cycle after ``E0``,
``ENABLE`` is 0, ``run_ready`` is low, no beat transferred in the cycle
before, and the block is idle as ``IDLE`` defines it (section 7.2). This
state is taken in that cycle and not from ``STATUS``, which is renewed
only by an access. An edge in any other cycle outside a run is refused. It
is not remembered, so a level held high starts nothing once the block
becomes idle, and it clears ``BIST_DONE``, ``BIST_FAIL`` and
``BIST_MAP``. An edge while BIST runs is ignored. A pin edge ``E0``, or a
``BIST_START`` write whose ``K4`` falls, at or after the previous run's
``E0 + 2564`` starts a new run. Release 1.3 started BIST at every edge
outside a run, so on its parts ``test_bist_en`` had to rise only while
``ENABLE`` was 0 and ``IDLE`` was 1.

The events of a run are listed below.

============================================  ==================================
Event                                         Edge
============================================  ==================================
``BIST_BUSY`` set, ``BIST_DONE`` and          ``E0 + 1``
``BIST_FAIL`` cleared
march of the specification, section 9         from ``E0 + 1``
``clk`` logic other than the registers        ``E0 + 2564``
reset as by ``rst_n``
``BIST_BUSY`` cleared, ``BIST_DONE`` set,     ``E0 + 2564``
``BIST_FAIL`` set if any read mismatched
``test_bist_done`` set, ``test_bist_fail``    ``E0 + 2565``
set if any read mismatched
============================================  ==================================

A refused edge clears ``BIST_DONE``, ``BIST_FAIL`` and ``BIST_MAP`` at
``E0 + 1``, and ``test_bist_done`` and ``test_bist_fail`` fall at
``E0 + 2``. Nothing else changes, and a tile in flight is not affected.

The two pins follow ``BIST_DONE`` and ``BIST_FAIL`` one edge later. While
``BIST_BUSY`` is 1, ``run_ready`` is low and no request or pixel word is
issued. Returns are dropped as section 3.3 gives, and attribute reads
return zero. ``BIST_MAP`` bit ``i`` marks macro ``i`` in the order
``u_buf0``, ``u_buf1``, lane 0 ``u_desc``, lane 1 ``u_desc``, ``u_map0``,
``u_map1``, ``u_bank0`` to ``u_bank7``. ``BIST_DONE``, ``BIST_FAIL`` and
the two pins stay until the next start, a refused pin edge or ``rst_n``.
The registers keep their values through BIST. Since the march overwrites
the descriptors (specification, section 9), software must load them
again.

9  Clocks and resets
====================

9.1  Ports
----------

The clocks and resets are listed below. ``clk`` and ``pclk`` are
asynchronous to each other, and their periods are given in the
specification, section 1.

=============  ===  =====  ==================================================
Port           Dir  Width  Function
=============  ===  =====  ==================================================
``clk``        in   1      core clock
``rst_n``      in   1      core reset, active low, asynchronous at the pin
``pclk``       in   1      APB clock
``presetn``    in   1      APB reset, active low, asynchronous at the pin
=============  ===  =====  ==================================================

9.2  Reset timing
-----------------

Each reset is synchronized by two flip-flops in its own domain, after which
all logic of that domain resets synchronously. ``rst_n`` resets the
``clk`` domain, which holds the registers of section 7, the run path, both
slots and the tag table. The base table and the descriptors are not reset
(section 7.4). ``presetn`` resets the APB side of the ``apb_`` port alone.

The ``clk`` logic is in reset from the second or third ``clk`` edge after
``rst_n`` falls to the second or third edge after it rises. The APB side
sees the reset from 2 to 3 ``pclk`` edges after the ``clk`` logic enters
it, and an access that starts before then is one under way when ``rst_n``
falls. It sees the reset until 2 to 3 ``pclk`` edges after the ``clk``
logic leaves it. An access that starts while the APB side sees the reset
ends with ``apb_pslverr``, and an access that starts later is served. For
an access already under way when ``rst_n`` falls, both the response and
whether the write took effect are free.

An access in progress when ``presetn`` falls is abandoned by the master,
and whether its register access took effect is free. An access that starts
after ``presetn`` rises is served. The minimum lengths of the resets are
listed below.

=========  ========================================================
Reset      Minimum length
=========  ========================================================
rst_n      40 ns (4 ``pclk`` cycles), so that the APB side sees it
presetn    40 ns (4 ``pclk`` cycles)
=========  ========================================================

9.3  Effect at the ports
------------------------

The state of every port while each reset is applied is listed below. The
``rst_n`` column holds while the ``clk`` logic is in reset, and the
``presetn`` column while the APB side is.

==============================================  =============================  ============================
Ports                                           ``rst_n``                      ``presetn``
==============================================  =============================  ============================
``run_ready``, ``req_valid``, ``pix_valid``     low                            no effect
``req_addr``, ``req_tag``                       hold                           no effect
``pix_data``, ``pix_last``, ``attr_data``       zero                           no effect
``run_valid``, ``run_data``, ``run_last``,      ignored                        no effect
``req_ready``, ``ret_valid``, ``ret_tag``,
``ret_data``, ``pix_ready``, ``attr_valid``,
``attr_addr``, ``attr_release``
``test_bist_en``                                ignored                        no effect
``test_bist_done``, ``test_bist_fail``          low                            no effect
``test_mode``, ``test_scan_en``,                no effect                      no effect
``test_scan_in``, ``test_scan_out``
``apb_psel``, ``apb_penable``, ``apb_pwrite``,  accesses end with              the master abandons its
``apb_paddr``, ``apb_pwdata``                   ``apb_pslverr``                access
``apb_pready``, ``apb_pslverr``                 end each access with an error  high and low from the third
                                                                               ``pclk`` edge after
                                                                               ``presetn`` falls, with
                                                                               ``apb_psel`` low
``apb_prdata``                                  zero after each access         free
``apb_irq``                                     falls within 4 ``pclk``        no effect
                                                cycles
==============================================  =============================  ============================

The registers take the values of section 7.1. ``presetn`` changes no
register.

9.4  Neighbours at rst_n
------------------------

The tile store, the cache and the shader must reset their own state of
this block's transfers with ``rst_n``. Runs restart at a tile's first beat.
No return of a read issued before the reset arrives after it. The shader
discards its partial tile and sends no ``attr_release`` for a tile received
before the reset.

10  Collisions
==============

10.1  Cases
-----------

The cases in which two requests meet on one address or resource are listed
below with their outcome and the bench run that checks each. A run is named
by its plusarg of the testbench ``saumur_vbr_tb``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 38 28

   * - No.
     - Case
     - Outcome
     - Bench test
   * - C1
     - APB write to a table register (``BASE``, ``DRAW_COUNT``,
       ``PRIM_COUNT``, ``DESC_CTRL``) while ``ENABLE`` is 1
     - Refused with ``apb_pslverr``, the tables keep their values.
     - ``+test=apb``, every table register written, ``BASE`` and
       ``DRAW_COUNT`` read back
   * - C2
     - The same write while a tile is built with ``ENABLE`` 0
       (``BUILD_IDLE`` 0)
     - Refused with ``apb_pslverr``, the tables keep their values.
     - ``+test=apb``, every table register written and read back, with the
       staging words, after ``ENABLE`` is cleared in mid-tile
   * - C3
     - Table write while a tile is shaded and ``BUILD_IDLE`` is 1
     - Accepted. The shaded tile has all its records and is not affected.
     - ``+test=apb``, table writes with the tile held by the shader
   * - C4
     - ``BIST_START`` written while ``ENABLE`` is 1 or ``IDLE`` is 0
     - Refused with ``apb_pslverr``, ``ENABLE`` keeps its value and no BIST
       starts.
     - ``+test=apb``, ``+test=bist``
   * - C5
     - ``DESC_CTRL`` read or write in the cycle in which a lane reads its
       descriptor copy for a record
     - Cannot occur. ``DESC_CTRL`` is refused unless ``ENABLE`` is 0 and
       ``BUILD_IDLE`` is 1, and then no lane reads.
     - ``+test=apb``, ``DESC_CTRL`` reads and writes refused while enabled
       and while building, staging words unchanged. The lanes' assertion
       watches every run (section 10.2).
   * - C6
     - Runs ``2k`` and ``2k+1`` of a beat carry the same new number, so
       both lanes find it new in one cycle
     - One ordinal, allocated by lane 0 and taken by lane 1, one record and
       one descriptor read in lane 0. With no ordinal left, both runs get
       ``0xFF`` and ``FULL`` is set.
     - ``+test=collide`` tile 0 (128 shared pairs and two past the 128th
       number, descriptor reads counted per lane), ``+test=workload``
   * - C7
     - A number allocated in one of the two previous run pairs of the tile,
       whose dictionary entry is not yet written
     - The run takes that pair's ordinal and allocates nothing.
     - ``+test=workload``, ``+test=random``
   * - C8
     - A return with the tag of a request that is on the request port or
       held in the block and has not transferred
     - The return is dropped and sets ``TAG``. The request transfers later
       and its own return is taken.
     - ``+test=collide`` tile 0, a return for the tag held on the port
   * - C9
     - A second return of a tag in the cycle in which the first frees it
     - The second return is dropped and sets ``TAG``, also when the freed
       tag is already reissued, because it has not transferred yet.
     - ``+test=errors``, duplicate return
   * - C10
     - A return of a tag issued before ``rst_n``
     - Ignored while the ``clk`` logic is in reset. Afterwards it is
       dropped and sets ``TAG`` if the tag is not outstanding, and taken as
       the data of a new request with that tag otherwise, which section 9.4
       forbids.
     - ``+test=resets``, returns during the reset and a return of a tag
       issued before it in the first cycle after it, ``+test=reset_sweep``
   * - C11
     - A return while BIST runs
     - Dropped, sets ``TAG``, and no bank is written.
     - ``+test=bist``, a return in the march, macro accesses counted
   * - C12
     - An attribute read while BIST runs
     - Returns zero and reads no bank.
     - ``+test=bist``, six reads in the march, macro accesses counted
   * - C13
     - An attribute read while returns arrive for a tile whose bank half is
       still being written
     - The read goes to the half of the tile being shaded, never to the
       half being written. With no tile shaded it returns zero.
     - ``+test=collide`` tile 0, eight reads while its returns arrive.
       ``+test=workload``, a read and a return in the other half in most
       cycles. The gather's assertion watches every run (section 10.2).
   * - C14
     - A pixel word written to the map of the tile being built while the
       shaded tile's map is read
     - The two tiles are in different slots, so write and read go to
       different maps.
     - ``+test=workload``, ``+test=partial``. The expander's assertion
       watches every run (section 10.2).
   * - C15
     - A beat written to the run buffer that a read of an earlier beat
       needs in the same cycle
     - The read waits one cycle. Only the rate shows it.
     - ``+test=workload``, run and pixel rates
   * - C16
     - ``attr_release`` before the ``pix_last`` transfer
     - The rest of the tile is streamed, then its shading ends.
     - ``+test=collide`` tile 1
   * - C17
     - ``attr_release`` in the cycle of the ``pix_last`` transfer
     - The shading ends at once, as if either came first.
     - ``+test=collide`` tile 2
   * - C18
     - ``attr_release`` after the ``pix_last`` transfer
     - The shading ends with the pulse. Reads up to the pulse are served.
     - ``+test=collide`` tiles 0 and 3, ``+test=apb`` and ``+test=bist``
       with reads checked while the shader holds the tile after
       ``pix_last``
   * - C19
     - ``attr_release`` while no tile is shaded, also between a tile's
       start in its slot and its first pixel word transfer
     - Ignored.
     - ``+test=resets``, a pulse in the first cycle after ``rst_n``,
       ``+test=reset_sweep``, ``+test=collide`` (its last part, a pulse
       two to nine cycles after the previous tile's release)
   * - C20
     - Write of 1 to an ``ERRORS`` bit in the ``clk`` cycle in which a new
       error sets the same bit
     - The set wins and the bit stays 1.
     - ``+test=errors``, a clear of ``TAG`` at ``K4`` against a new
       ``TAG`` one cycle earlier, in the same cycle and one cycle later
   * - C21
     - ``BIST_START`` written with its ``K4`` in the cycle in which
       ``test_bist_en`` is first sampled high
     - One BIST run, whether the edge is taken or refused. The write is
       accepted only with ``ENABLE`` 0 and ``IDLE`` 1.
     - ``+test=bist``, run length and macro accesses of one march
   * - C22
     - ``BIST_START`` written, or ``test_bist_en`` raised, while BIST
       runs
     - A pin edge is ignored. A write that section 7.2 accepts is
       ignored, one that it refuses ends with ``apb_pslverr``, and the run
       goes on.
     - ``+test=bist``, ``BIST_START`` written and accepted during a run,
       run length. A rising ``test_bist_en`` during a run started over APB
       and a refused write are not driven (section 10.2).
   * - C23
     - ``ENABLE`` cleared while a tile is built
     - The tile is accepted through its ``run_last`` beat and completed,
       and the next tile's beats wait.
     - ``+test=apb``, ``+test=reset_sweep``
   * - C24
     - ``rst_n`` alone while an APB access is in flight
     - As section 9.2 gives. The base table keeps the old or the new
       value of a write under way.
     - ``+test=resets``, a read during the reset and a ``BASE`` write cut
       in 12 phases, ``+test=reset_sweep``, 99 ``clk`` cycles of two
       accesses
   * - C25
     - ``presetn`` alone while the ``clk`` side moves tiles and an APB
       access is in flight
     - The access is abandoned and its effect is free. The ``clk`` side
       goes on, and the next access is served.
     - ``+test=resets``, four phases of a write with tiles in flight,
       ``+test=reset_sweep``, nine ``pclk`` cycles
   * - C26
     - ``test_bist_en`` rises while ``ENABLE`` is 1 or the block is not
       idle
     - Refused and not remembered. ``BIST_DONE``, ``BIST_FAIL`` and
       ``BIST_MAP`` are cleared, and the tile in flight is completed
       unchanged.
     - ``+test=bist``, an edge with ``ENABLE`` 1 at idle, edges in every
       other cycle of a tile whose ``ENABLE`` is cleared in mid-tile, edges
       after a passing and a failing run, the level held high into idle
   * - C27
     - ``test_bist_en`` rises in the cycle in which ``ENABLE`` falls while
       a beat transfers, or in one of the two cycles after
     - Refused as in C26. The beat's tile is completed.
     - ``+test=bist``, a one-beat tile with the edge in each of the three
       cycles

10.2  Cases not driven at the pins
----------------------------------

The cases below are not produced by any bench run and are left as misses.

* The meeting of two accesses on one macro port in C5, C13 and C14 cannot
  be produced at the pins, because the rules that keep them apart act
  first. The bench checks those rules, and assertions in ``vbr_lane``,
  ``vbr_gather`` and ``vbr_expand`` would stop any run in which the
  accesses met.
* C8 with the tag held in the block's skid register, since that tag is not
  visible at the pins.
* C9 with the freed tag reissued at once, which happens only while no
  other tag is free. The bench does not arrange its duplicate return for
  that state.
* C10 with the tag issued again after the reset, which the neighbours must
  prevent (section 9.4).
* C22 with ``test_bist_en`` rising during a run started over APB, and
  with a ``BIST_START`` write during a run that section 7.2 refuses.
