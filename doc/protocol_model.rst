.. ============================================================================
.. protocol_model.rst  Model checking of the gather hand-off
.. ============================================================================

=====================================
Saumur-VBR gather protocol models
=====================================

1  Design
=========

The gather's tag and tile hand-off is checked with two Murphi models in
``model/murphi``. ``gather_messages.m`` holds the messages between the units
and the outside, with no notion of time. ``gather_pipeline.m`` is cycle
accurate and holds every table of the gather's issue and return path.
``make model`` (``model/model.mk``) builds both with rumur, compiles the
verifiers with ``cc -O2 -mcx16 -pthread`` and runs them with 8 threads
under a limit of 300 s each. A run fails on any error, on a missing
``No error found`` line and on the limit. The models are not part of CI.

Each model checks the four properties below.

==========  ===============================================================
Property    Check
==========  ===============================================================
ownership   A tag is never held by two requests. A bank half is never
            written by a return while it is complete, shaded or free.
data        Every return is written to the word ``{ordinal, part}`` and
            slot of its own request. A slot completes only with exactly its
            records' words written.
order       Tiles are shaded in the order received. A slot is freed only
            after ``pix_last`` and ``attr_release``.
deadlock    From every reachable state the block can drain to idle (a
            ``liveness`` property), and no state is left without a move.
==========  ===============================================================

A message that its receiver does not expect in its state stops the run
with an assertion.

2  Message model
================

The model has one rule for each message. The tile store and ``u_ingest`` send
tile start (first pair), record allocation and tile end (terminal pair with
the record count). Allocated records wait in the record queue, so tile end
can overtake them. The gather sends a request with any tag that is not
outstanding. The cache returns any held request at any time, which covers
both a cache within the bound and a late one with ``req_ready`` low. The
expander sends words done for its oldest tile. ``u_shade`` takes the next
slot once it is complete, and the shader takes the first word, ``pix_last``
and ``attr_release`` in either order, after which shade done frees the slot.

``rst_n`` resets the block at once. The cache and the shader each reset in
their own time while ``rst_n`` is low, and the block leaves reset only after
both have. Returns and releases that arrive meanwhile are ignored. One reset
is allowed per run, so that draining to idle is shown without using a reset
to get there. Once the outside has reset, the state is the same as after
power-up, so further resets add no states.

3  Pipeline model
=================

The pipeline model fires one rule per ``clk`` cycle, with every input of the
cycle chosen freely within the rules of the outside: ``req_ready``, the
return (tag), the action of ``u_ingest`` and ``u_ordinal``, words done,
``pix_last`` and ``attr_release``. The tables are listed below.

=======================  ====================================================
Table                    Contents
=======================  ====================================================
record queue             records in order, the part of the head record next
lane registers           up to two records a cycle, lane 0 first, one cycle
                         ahead of the queue
record credits           ``u_ingest``'s record counter, returned by
                         ``record_done`` one cycle late
tag FIFO                 free tags, refilled from the return register
tag table                ``{tile, ordinal, part}`` per tag, written at issue
outstanding bits         one per tag, from transfer to the return register
output register, skid    ``req_valid``, ``req_tag`` and the request
return register          ``ret_valid``, ``ret_tag`` and the data identity
slot states              free, building, complete, shading, with tile end,
                         record count, words done, return counter and
                         written words
``u_shade``              next slot, shading slot, ``pix_last`` and release
                         seen, shade take and shade done pulses
=======================  ====================================================

Within a cycle the return register frees its tag, writes the bank word and
counts the return. The issue stage then takes the head record's next part
when the skid is empty and a tag is free, from the FIFO head or, with the
FIFO empty, by bypass from the return register. The output register loads
from the skid or the issue stage when it is empty or ``req_ready`` is high,
and the skid catches the issued request otherwise. Completion is decided
from the registers at the start of the cycle, so a slot is complete one
cycle after its last return is counted.

The cache runs in one of three modes for a whole run. In the exact mode
``req_ready`` is always high and each request is answered exactly at the
bound. In the bounded mode ``req_ready`` is free and a request is answered
at any time within the bound. In the late mode requests are held for any
time and returned in any order, and ``req_ready`` is low while as many
requests as the bound are unanswered. The exact mode also checks that the
issue stage never waits for a tag and that the skid is never used.

4  Sizes
========

The sizes are the smallest at which tags are reused inside a tile, both
slots are busy, and returns of two tiles interleave. They are listed below.

=====================  ========  ========  ==========================
Size                   Messages  Pipeline  Design
=====================  ========  ========  ==========================
slots                  2         2         2
tags                   3         4         50
cache bound (cycles)   none      2         48
records per tile       2         2         128
requests per record    2         2         2
record queue           2         2         16
lanes                  1         2         2
tile numbers kept      4         4         tile order
resets per run         1         1         any
=====================  ========  ========  ==========================

The pipeline keeps the design's ratio of tags to bound (bound plus two), so
that one request per cycle is possible. At a bound of 2 the bounded mode
cannot return out of order with one return per cycle, and only the late
mode does. The same model at a bound of 3 (5 tags) also passes, with
307,193 states and 3,001,909 rules fired in 223 s on 6 threads. That is
too close to the 300 s limit for ``make model``, which runs the smaller
size.

5  Results
==========

Both models pass in their design configuration. The figures of the run are
listed below (rumur 2025.02.02, 8 threads, symmetry reduction over tags).

=================  =======  =========  ===========  ======  ===================
Model              States   Rules      State bits   Time    Result
=================  =======  =========  ===========  ======  ===================
gather_messages    63,492   304,305    159          2 s     No error found
gather_pipeline    174,311  1,519,577  253          96 s    No error found
=================  =======  =========  ===========  ======  ===================

Safety takes about 10 s of the pipeline's 96 s, and the proof of the
liveness property the rest. The whole target, with rumur and the C
compiler, takes 103 s. Cover properties show that the cases below are
reached, each with the number of states in which it holds. The message
model has no skid and no time, so its cache may hold and return reads in
any order.

=============================================  ========  ========
Case                                           Messages  Pipeline
=============================================  ========  ========
every tag away from the FIFO                   11,408    12,056
tag bypassed from return to output register    none      8,912
skid full                                      none      36,720
return while another read is held              any       22,562
reads held past the bound, ``req_ready`` low   any       8,904
tile end ahead of its records                  22,128    27,424
one slot shading while the other receives      14,616    36,768
later tile complete before the earlier one     1,104     1,224
``attr_release`` ahead of ``pix_last``         2,760     16,752
stale return due while in reset                1,160     263
=============================================  ========  ========

Variants of the models, run outside ``make model``, show that the checks
fail where the design is changed. They are listed below.

===============================================  ==================================================
Variant                                          Outcome
===============================================  ==================================================
output register loaded by a registered           invariant "every tag in exactly one place" after
``req_ready`` (pipeline)                         five cycles: a transferred request stays on the
                                                 port (test ``gather_cex_1.txt``)
one tag fewer at the exact bound (pipeline)      "request waits for a tag at the exact bound"
the freed tag pushed as well as bypassed         invariant "every tag in exactly one place"
(pipeline)
slot complete one return early (pipeline)        "slot complete with a request in flight"
``u_shade`` takes any complete slot (pipeline)   "tile shaded out of order"
block leaves reset before the cache has          "return for a tag that is not outstanding" after
dropped its reads (messages)                     seven messages
block leaves reset before the shader has         invariant "shader reads only the tile being
dropped its tile (messages)                      shaded"
a full tile never completes (messages)           deadlock
===============================================  ==================================================

6  What the models leave out
============================

The models cover the gather's hand-off and no data path. Addresses, the
address unit, the bank macros and their single port, the expander's word
assembly, the run cut and pad, the lanes' pipeline depth (seven cycles in
the design, one in the pipeline model) and the attribute read latency are
not modelled. Run values are reduced to allocate or not, so the dictionary,
``RANGE`` and ``FULL`` do not appear.

The cache answers no earlier than the cycle after a transfer. A return for
a tag that is not outstanding (``TAG``) is treated as an error of the
outside, because a cache that keeps the rules never sends one, so the drop
path is not exercised. ``ENABLE``, BIST and its functional reset, and
``presetn`` are left out. ``rst_n`` is atomic in the pipeline model, and its
synchronizer delay is covered only by the message model's reset window.
The ``pix_`` port's own skid is not modelled.

7  Decisions
============

The models could not be written without the decisions below. They hold for
the RTL.

1. ``req_ready`` at the pin enables the output register and the skid in the
   same cycle. The issue stage sees only the registered skid state, so
   ``req_ready`` reaches no queue, FIFO or macro enable. With the output
   register loaded by a registered ``req_ready``, the block learns of a
   transfer one cycle late and presents the request again
   (``gather_cex_1.txt``). ``pix_ready`` is used the same way.
2. While ``req_valid`` is high and ``req_ready`` low, ``req_valid``,
   ``req_addr`` and ``req_tag`` hold. Requests reach the port in issue order.
3. A tag leaves the FIFO when its request is issued, and the tag table is
   written then. The outstanding bit is set at the transfer. A tag in the
   output register or skid is therefore held but not outstanding, and a
   return with that tag is dropped and sets ``TAG``.
4. The return register clears the outstanding bit, writes the bank and
   counts the return in one cycle. With the FIFO empty the freed tag goes
   straight to the issue stage and is not pushed. Otherwise the FIFO pops
   its head and pushes the freed tag in the same cycle.
5. Each slot counts its returns from zero at the tile's first pair and is
   complete when tile end, words done and twice ``tile_end_records`` returns
   have been seen, in any order. Tile end arrives in P2, ahead of the tile's
   last records (P9), so completion rests on the count and never on an
   empty queue.
6. ``u_shade`` keeps its own next-slot bit, slot A after reset, toggled at
   every take, and takes only that slot. A later tile can complete first
   (1,224 such states in the pipeline model), and taking any complete slot
   shades it out of order.
7. Shade take and shade done are registered pulses. The gather marks the
   slot shading and free one cycle after ``u_shade`` decides, and
   ``u_shade`` looks only at the other slot in between.
8. ``u_ingest`` returns a record credit one cycle after ``record_done``. The
   record queue pops before it pushes in a cycle, and with as many credits
   as entries it never overflows.
9. After ``rst_n`` the block ignores returns and ``attr_release`` until it
   leaves reset. The cache must drop this block's reads and the shader its
   tile before then (interface datasheet 9.4). A 40 ns ``rst_n`` gives
   them at least 40 ``clk`` cycles.
