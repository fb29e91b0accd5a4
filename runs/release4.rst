.. ============================================================================
.. release4.rst  Memory BIST and reset sweep lines of release run release4
.. ============================================================================

=========================================================
Release run release4: memory BIST and reset sweep record
=========================================================

Run ``release4`` is ``signoff run signoff/saumur_vbr.toml --release -j 12``
from a clean checkout of commit aef85f3 on run ``route10`` (base run and
ECO), the database of sign-off run ``full11``. It passed 30 checks (frozen,
antenna, levels and faults not applicable), with the lock, the committed
views and the record compared, and every figure of its report equal to
``full11``'s but the RTL simulation time. This record keeps the memory
BIST lines of its gate simulation of the final netlist (``gatesim``, run
``test=bist`` with all inputs at one), and the reset sweep's last lines.

1  BIST on the final netlist
============================

The bench runs BIST seven times: by the ``test_bist_en`` pin, by an APB
start with a stuck bit in ``u_gather/u_bank5``, by an APB start with a
stuck bit in ``u_expand/u_map0``, by a clean APB start, and in three
collision cases of the interface datasheet (a ``BIST_START`` write in the
cycle ``test_bist_en`` rises, a ``BIST_START`` write while the march runs,
and an APB start with a return and attribute reads in flight). For each
run it counts the words of each macro that saw the five writes and five
reads of the march, and takes the outcome from the BIST result register.
The lines of the pin-started run are below, with the failing line of
each stuck-bit run and the closing line of every run.

.. code-block:: text

   check bist: u_ingest.u_buf0.u_ram  64 of 64 words marched, passed (test_bist_en)
   check bist: u_ingest.u_buf1.u_ram  64 of 64 words marched, passed (test_bist_en)
   check bist: u_lane0.u_desc.u_ram   64 of 64 words marched, passed (test_bist_en)
   check bist: u_lane1.u_desc.u_ram   64 of 64 words marched, passed (test_bist_en)
   check bist: u_expand.u_map0.u_ram  256 of 256 words marched, passed (test_bist_en)
   check bist: u_expand.u_map1.u_ram  256 of 256 words marched, passed (test_bist_en)
   check bist: u_gather.u_bank0.u_ram 256 of 256 words marched, passed (test_bist_en)
   check bist: u_gather.u_bank1.u_ram 256 of 256 words marched, passed (test_bist_en)
   check bist: u_gather.u_bank2.u_ram 256 of 256 words marched, passed (test_bist_en)
   check bist: u_gather.u_bank3.u_ram 256 of 256 words marched, passed (test_bist_en)
   check bist: u_gather.u_bank4.u_ram 256 of 256 words marched, passed (test_bist_en)
   check bist: u_gather.u_bank5.u_ram 256 of 256 words marched, passed (test_bist_en)
   check bist: u_gather.u_bank6.u_ram 256 of 256 words marched, passed (test_bist_en)
   check bist: u_gather.u_bank7.u_ram 256 of 256 words marched, passed (test_bist_en)
   check bist: test_bist_en in 2566 cycles, test_bist_fail 0, every macro word marched
   check bist: u_gather.u_bank5.u_ram 256 of 256 words marched, failed (APB start with a stuck bit in u_bank5)
   check bist: u_expand.u_map0.u_ram  256 of 256 words marched, failed (APB start with a stuck bit in u_map0)
   check bist: APB start with a stuck bit in u_bank5 in 2525 cycles, test_bist_fail 1, every macro word marched
   check bist: APB start with a stuck bit in u_map0 in 2525 cycles, test_bist_fail 1, every macro word marched
   check bist: APB start in 2525 cycles, test_bist_fail 0, every macro word marched
   check bist: BIST_START in the cycle test_bist_en rises in 2566 cycles, test_bist_fail 0, every macro word marched
   check bist: BIST_START while the run goes on in 2566 cycles, test_bist_fail 0, every macro word marched
   check bist: APB start with a return and attribute reads in 2525 cycles, test_bist_fail 0, every macro word marched
   BENCH PASS

Every macro was marched in full in every run, and in each stuck-bit run
only the macro with the fault was reported failing. The three seeded runs
of the same test printed the same check lines.

2  Reset sweep on the final netlist
===================================

The reset sweep (``test=reset_sweep``) passed on the final netlist from
three random starts and from all ones; the run with all ones ended:

.. code-block:: text

   FIGURE reset_sweep_misses 0
   check reset_sweep: 227 points, 8 first accesses delayed by the access in flight, TAG set by 177 probes, 96576 pixel words, 45221 requests, 120712 attribute reads checked
   BENCH PASS
