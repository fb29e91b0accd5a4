.. ============================================================================
.. synthesis_size.rst  First synthesis and the choice of BASE_DEPTH
.. ============================================================================

===================================
Record: first synthesis and size
===================================

1  Run
======

Run ``synth48`` synthesized commit 748625a with the flow settings of
``flow/config.mk`` (hierarchical synthesis, no ABC inside ``synth``, the
three threshold flavours). The netlist held 84,633 cells and 10,694 um2 of
standard cells, 1.7 times the planned 50,000 cells. The cells by unit are
listed below (wrappers, gates and synchronizers count with their unit).

===========  ======  ==========
Unit         Cells   Area (um2)
===========  ======  ==========
u_gather     18,720  2,286
u_ordinal    18,077  2,626
u_base       11,940  1,532
u_lane0       9,381  1,152
u_lane1       9,262  1,128
u_ingest      7,267    780
u_expand      3,526    388
u_regs        3,206    385
u_shade       2,963    381
u_bist          277     33
===========  ======  ==========

2  Cause
========

ASAP7 has no flip-flop with an enable, so every register that holds its
value costs a flop and a multiplexer. The record queue (14 entries of 111
bits), the dictionary (128 entries of 20 bits, 256 comparators) and the
three beat registers of the ingest unit account for most of the excess.

3  Decision
===========

``BASE_DEPTH`` is set to 32, the bottom of its range, which comes nearest
50,000 cells. Run ``ci2`` counted 80,830 cells at that depth. The count
stays above the plan and below the specification's ceiling of 100,000.
The die follows the measured area (specification, section 11.1).
