.. ============================================================================
.. function_checks.rst  Bench, coverage and mutant runs
.. ============================================================================

==============================
Record: function checks
==============================

1  First runs
=============

Run ``func1`` (``signoff run --only lock,design,bench,coverage,mutants``)
passed the bench on Verilator but failed mutants before any mutant was
drawn::

    error run: with no mutant on, run test=workload of saumur_vbr_tb does
    not pass on the RTL as Yosys reads it: BENCH FAIL workload: request 0
    (tile 0) address 02b6b907d, expected 72d663d0a

Each unit was read alone through ``read_slang`` and put back into the
Verilator bench. Only ``vbr_regs`` failed, where ``DESC_DATA1`` read zero:
the write ``desc_write_data[32*desc_word +: 32]`` under an ``else if``
chain came out of the Yosys front end with words 1 to 7 never written. The
write and the read are now loops of word compares, with the same function.
Run ``func2`` then passed with two survivors: ``u_ingest.long_seen``
inverted, and ``apb_penable & apb_pready`` stuck at 1 in ``u_regs``.

2  Better tests
===============

The bench gained tiles whose cut falls in each pair of the last beat, an
access in the first ``pclk`` cycle after ``presetn``, and the cases of the
second review. The new ``long`` run failed on the RTL::

    BENCH FAIL long: ERRORS 00000000 after runs past pixel 2047 that follow
    an ERRORS clear in mid-tile, expected LONG

The ingest unit raised ``LONG`` only once per tile, against section 3.4 of
the specification. It now raises it on every pair with discarded pixels.

3  Result
=========

Run ``func4`` (commit ed4aada) passes all five checks. The figures below
come from its workload run.

=============================  =======  ======
Figure                         Value    Target
=============================  =======  ======
runs_per_kcycle                2,467    2,000
pixels_per_kcycle              9,869    8,000
returns_per_kcycle             1,000    1,000
tile_cycles                    287      300
coverage, lines                99.6%    90%
coverage, branches             99.5%    90%
mutants caught, all            30 / 30  26
mutants caught, control        20 / 20  14
=============================  =======  ======

``returns_per_kcycle`` meets its target with no margin, because one
request per cycle is the most that the port carries.
