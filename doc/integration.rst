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
test controller (``test_``). Every port is registered inside the block, and
the rules below are what the neighbours must keep.

2  Resets
=========

``rst_n`` and ``presetn`` are active low, asynchronous at the pins and
synchronized inside the block by two flip-flops each. Each must be held low
for at least 40 ns (four ``pclk`` cycles). ``presetn`` resets the APB side
only.

``rst_n`` must reach the neighbours' logic for this block too, and each must
reset its own state of this block's transfers before ``rst_n`` rises:

* the attribute cache drops its tracking of this block's reads, so that no
  return of a read sent before the reset arrives after it;
* the tile store restarts at a tile's first beat;
* the shader discards its partial tile and sends no ``attr_release`` for a
  tile received before the reset.

While the ``clk`` logic is in reset, ``run_ready``, ``req_valid`` and
``pix_valid`` are low, returns, attribute reads and releases are ignored,
``attr_data`` is zero, and APB accesses complete with ``apb_pslverr``.

3  Cache and shader rules
=========================

The attribute cache must answer a request transferred in cycle ``c`` by
cycle ``c + 48``. A cache that can answer later must hold ``req_ready`` low
while 48 requests are unanswered. Returns have no back-pressure and may
come in any order. The block keeps ``req_valid``, ``req_addr`` and
``req_tag`` stable while ``req_ready`` is low, and uses ``req_ready`` and
``pix_ready`` in the cycle in which they arrive.

The shader reads only ordinals that it has received in the tile's pixel
stream, expects the record word four cycles after the read, and ends each
tile with one ``attr_release`` pulse.

4  Test
=======

``test_mode`` opens every clock gate, and with ``test_scan_en`` high the
eight chains shift from ``test_scan_in[7:0]`` to ``test_scan_out[7:0]`` on
``clk`` at 10 ns. The chains invert, because every scan flip-flop has only
an inverted output, so the test patterns must expect each chain's
inversion. ``test_bist_en`` must be raised only while ``STATUS.IDLE`` is 1,
because the block does not refuse it as it refuses an APB start. BIST
overwrites the descriptors, which software must load again.

5  Port timing
==============

The external delays below count from the mean clock arrival at the port
registers, apply to inputs and outputs alike, and hold in the func and bist
modes. The ``test_`` ports and the clock and reset pins have no budget of
their own. Every port is driven through a BUFx2 and loaded with 5 fF, and clock
uncertainty is 27 ps for setup and 8 ps for hold.

=========  =====  ==========  ==========
Ports      Clock  Edge        Delay
=========  =====  ==========  ==========
``run_``   clk    north       410 ps
``req_``   clk    north       365 ps
``ret_``   clk    north       410 ps
``pix_``   clk    south       455 ps
``attr_``  clk    south       590 ps
``apb_``   pclk   west        5 ns
``test_``  clk    west        none
clocks     none   west        none
=========  =====  ==========  ==========

6  Supplies
===========

The block has one supply pair, VDD and VSS, at the kit's nominal core
voltage. Signals route on M1 to M7. Power comes in on M8 and M9 meshes that
the chip's bumps feed directly, VDD and VSS alternating on a 50 um lattice
with a 16 um pad each. The static drop is at most 3% of the supply on each
rail at 1.25 times full load.

7  What the block does not check
================================

The block relies on its neighbours for the cases below and flags none of
them.

* A return for an outstanding tag is taken as that request's data, whatever
  its contents or timing. Only a return for a tag that is not outstanding
  is dropped (``TAG``).
* A late cache that keeps ``req_ready`` high past 48 unanswered requests
  is not detected.
* Base entries out of ascending order, and a descriptor whose
  ``reciprocal`` is not ``floor(2**20 / P)``, give undefined results.
* Attribute reads of ordinals not yet streamed return whatever the bank
  half holds.
* ``test_bist_en`` raised while busy, an ``rst_n`` or ``presetn`` pulse
  shorter than 40 ns, and a neighbour that does not reset with ``rst_n``.
