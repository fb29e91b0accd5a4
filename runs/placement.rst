.. ============================================================================
.. placement.rst  Floorplan and placed timing
.. ============================================================================

===============================
Record: floorplan and placement
===============================

1  Runs
=======

Run ``place48`` (commit 748625a, ``BASE_DEPTH`` 48) reached global
placement on a 269.7 x 178.7 um die at 54.0% utilization. With ideal
clocks and placement parasitics the worst setup slack at SS was +20.6 ps,
at the return port register enable in ``u_gather`` (``ret_valid`` loads 256
data bits through a 128-way buffer tree). Scan stitching made eight chains
of 1,534 to 1,535 flops with 11 lockup latches.

Run ``ci1`` (commit 2533e13, a clean clone running ``.ci/run``) took 17
minutes 27 seconds and failed the floorplan check::

    utilization 54.00%, aspect 1.516, macros 14, chains [1490, 1491, ...]
      die aspect 1.516, not 3:2
    FLOORPLAN FAIL

The floorplan script let the width take up the rounding of the row count.
It now keeps the die at exactly 3:2 and takes the row count whose core
comes nearest 54%.

Run ``ci2`` (commit 96b8a69) placed 80,830 cells on a 264.87 x 176.58 um die
(aspect 1.500, utilization 54.56%), and the floorplan check and the early
sign-off passed. ``flow/report_placed.tcl`` gave, before the resizing stage::

    worst setup slack (ps): -48.9
    total negative setup slack (ps): -343.1
    worst hold slack (ps): 14.3

The worst path runs from ``u_gather/ret_tag_q`` through the tag release
into the load enable of the 66 operand registers, with 206 ps on one
unrepaired buffer. CI stops before the resizing stage.

Run ``route1`` took the same RTL through the resizing and detailed
placement stages (its die, 267.62 x 176.58 um, comes from the floorplan
script before the 3:2 fix). ``flow/report_placed.tcl`` on its detailed
placement gave::

    worst setup slack (ps): 16.4
    total negative setup slack (ps): 0.0
    worst hold slack (ps): 14.5

The three worst endpoints are operand registers of the gather's address
unit (+16.4 to +17.7 ps), so repair buffering cleared the enable path.

2  Picture
==========

``doc/images/saumur_vbr_placed.png`` is run ``ci2`` drawn by
``scripts/layout_picture.py``, with cells coloured by unit and macros in
dark grey.
