=====================
Malolos-VSQ interface
=====================

The block ``vsq`` has one clock, one reset, scan ports and eight valid/ready
interfaces: dispatch, store data, retire and flush, completion, translation, two
load-query ports and the L1 line write. This document gives the ports, the
unit's configuration registers and the behaviour seen at the ports, cycle by
cycle. The design behind it is in the specification.


Conventions
===========

"Cycle k" is the interval after clock edge k, and a signal's value in cycle k is
the one sampled at edge k+1. A transfer happens at an edge at which valid and
ready are both sampled high, and the transfer "at edge k" uses the values of
cycle k-1.

The unit samples an input request only at its transfer. A sender may therefore
keep, change or withdraw a request that has not transferred, and the unit's own
ready may fall in any cycle without a transfer. The unit holds each output
request, valid and payload, until it transfers. The only exception is a
completion of a flushed micro-op, which is withdrawn.

Budgets are the external input or output delays in ``func``, in ps, with a
``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. In ``shift`` each port has 50% of
the 10 ns period.


Ports
=====

Clock, reset and scan
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 8 52

   * - name
     - width
     - dir
     - edge
     - budget
     - meaning
   * - ``clk``
     - 1
     - in
     - west
     -
     - clock, 1,111 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - 1
     - in
     - west
     - 500
     - synchronous reset, active low
   * - ``scan_en``
     - 1
     - in
     - west
     - 500
     - scan enable, 0 in ``func``
   * - ``scan_in``
     - 16
     - in
     - west
     - 500
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - west
     - 500
     - scan chain outputs

Dispatch ports
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 8 52

   * - name
     - width
     - dir
     - edge
     - budget
     - meaning
   * - ``dp_valid``
     - 1
     - in
     - north
     - 500
     - a micro-op is presented
   * - ``dp_ready``
     - 1
     - out
     - north
     - 500
     - the unit can take a micro-op
   * - ``dp_kind``
     - 2
     - in
     - north
     - 500
     - 0 store, 1 configuration, 2 fence, 3 translation invalidate
   * - ``dp_rob``
     - 8
     - in
     - north
     - 500
     - ROB index, ``[6:0]`` index and ``[7]`` wrap
   * - ``dp_tag``
     - 5
     - in
     - north
     - 500
     - store tag, ``[3:0]`` index and ``[4]`` wrap
   * - ``dp_base``
     - 48
     - in
     - north
     - 500
     - store: base virtual address
   * - ``dp_stride``
     - 48
     - in
     - north
     - 500
     - store: bytes between segments, two's complement (``nf * eew/8`` for
       unit-stride)
   * - ``dp_nf``
     - 3
     - in
     - north
     - 500
     - store: number of fields less one
   * - ``dp_eew``
     - 2
     - in
     - north
     - 500
     - store: log2 of element bytes (0 is 8 bits, 3 is 64 bits)
   * - ``dp_vl``
     - 10
     - in
     - north
     - 500
     - store: vector length, 0 to 512
   * - ``dp_vstart``
     - 10
     - in
     - north
     - 500
     - store: first element written
   * - ``dp_cfg_idle``
     - 8
     - in
     - north
     - 500
     - configuration: idle time
   * - ``dp_cfg_merge``
     - 1
     - in
     - north
     - 500
     - configuration: merge enable

Store data ports
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 8 52

   * - name
     - width
     - dir
     - edge
     - budget
     - meaning
   * - ``sd_valid``
     - 1
     - in
     - north
     - 556
     - a beat is presented
   * - ``sd_ready``
     - 1
     - out
     - north
     - 556
     - the unit can take a beat
   * - ``sd_data``
     - 256
     - in
     - north
     - 556
     - beat data
   * - ``sd_en``
     - 32
     - in
     - north
     - 556
     - element enables of the beat

Retire and flush ports
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 8 52

   * - name
     - width
     - dir
     - edge
     - budget
     - meaning
   * - ``rt_valid``
     - 1
     - in
     - west
     - 611
     - a retire or flush is presented
   * - ``rt_ready``
     - 1
     - out
     - west
     - 611
     - the unit can take it
   * - ``rt_flush``
     - 1
     - in
     - west
     - 611
     - 0 retire, 1 flush
   * - ``rt_rob``
     - 8
     - in
     - west
     - 611
     - retire: ROB index of the retired micro-op, flush: ROB index of the
       oldest flushed instruction

Completion ports
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 8 52

   * - name
     - width
     - dir
     - edge
     - budget
     - meaning
   * - ``cmp_valid``
     - 1
     - out
     - west
     - 611
     - a completion is presented
   * - ``cmp_ready``
     - 1
     - in
     - west
     - 611
     - the ROB takes it
   * - ``cmp_rob``
     - 8
     - out
     - west
     - 611
     - ROB index of the completed micro-op
   * - ``cmp_fault``
     - 1
     - out
     - west
     - 611
     - the store faulted
   * - ``cmp_misaligned``
     - 1
     - out
     - west
     - 611
     - the reported fault is a misaligned address, a page fault otherwise
   * - ``cmp_segment``
     - 10
     - out
     - west
     - 611
     - lowest faulting segment

Translation ports
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 8 52

   * - name
     - width
     - dir
     - edge
     - budget
     - meaning
   * - ``tlb_req_valid``
     - 1
     - out
     - east
     - 444
     - a request is presented
   * - ``tlb_req_ready``
     - 1
     - in
     - east
     - 444
     - the TLB takes it
   * - ``tlb_req_vpn``
     - 36
     - out
     - east
     - 444
     - virtual page number, ``VA[47:12]``
   * - ``tlb_rsp_valid``
     - 1
     - in
     - east
     - 444
     - an answer is presented
   * - ``tlb_rsp_ready``
     - 1
     - out
     - east
     - 444
     - the unit takes it, low only in reset
   * - ``tlb_rsp_ppn``
     - 32
     - in
     - east
     - 444
     - physical page number, ``PA[43:12]``
   * - ``tlb_rsp_fault``
     - 1
     - in
     - east
     - 444
     - the page faults

Load query ports (``N`` = 0, 1)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 8 52

   * - name
     - width
     - dir
     - edge
     - budget
     - meaning
   * - ``lqN_valid``
     - 1
     - in
     - south
     - 444
     - a query is presented
   * - ``lqN_ready``
     - 1
     - out
     - south
     - 444
     - the unit takes it, low only in reset
   * - ``lqN_addr``
     - 44
     - in
     - south
     - 444
     - physical address of the load
   * - ``lqN_size``
     - 3
     - in
     - south
     - 444
     - log2 of the load's bytes, 0 to 6
   * - ``lqN_tag``
     - 5
     - in
     - south
     - 444
     - the tag that the next store would have got at the load's dispatch
   * - ``lqN_rsp_valid``
     - 1
     - out
     - south
     - 444
     - answer of a query
   * - ``lqN_rsp_replay``
     - 1
     - out
     - south
     - 444
     - 1 replay, 0 clear
   * - ``lqN_blk_valid``
     - 1
     - out
     - south
     - 444
     - blocking report of a replayed query
   * - ``lqN_blk_src``
     - 2
     - out
     - south
     - 444
     - kind of the blocking item
   * - ``lqN_blk_id``
     - 6
     - out
     - south
     - 444
     - index of the blocking item

L1 write ports
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 8 52

   * - name
     - width
     - dir
     - edge
     - budget
     - meaning
   * - ``l1_valid``
     - 1
     - out
     - south
     - 500
     - a line write is presented
   * - ``l1_ready``
     - 1
     - in
     - south
     - 500
     - the L1 takes it
   * - ``l1_addr``
     - 38
     - out
     - south
     - 500
     - line address, ``PA[43:6]``
   * - ``l1_data``
     - 512
     - out
     - south
     - 500
     - byte ``b`` on ``l1_data[8b+7:8b]``
   * - ``l1_mask``
     - 64
     - out
     - south
     - 500
     - bit ``b`` set when byte ``b`` is written


Configuration registers
=======================

The unit's settings are written only by configuration micro-ops and take effect
when the micro-op is retired, for all lines from then on, including lines of
older stores still in the unit. They cannot be read back.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 8 52

   * - register
     - written from
     - width
     - reset
     - meaning
   * - idle time
     - ``dp_cfg_idle``
     - 8
     - 64
     - cycles ``T`` that a line may go without an element write before it is
       written out, 0 for never
   * - merge enable
     - ``dp_cfg_merge``
     - 1
     - 1
     - 0 writes each line out right after each element write

A retired configuration governs write-out decisions from cycle ``r+2`` on, where
``r`` is the edge of its retire. The idle time is counted in steps of
``floor(T/2)`` cycles, so a new idle time applies from the first step that
begins after cycle ``r+2``, at most half the previous idle time later.


Addresses, tags and ages
========================

Physical addresses have 44 bits. The word address is ``PA[43:3]``, the line
address ``PA[43:6]`` and the column of a word ``PA[5:3]``. Virtual addresses
have 48 bits and pages are 4 KiB.

A store tag is older than another when ``(a - oldest) mod 32 < (b - oldest) mod
32``, with ``oldest`` the tag of the oldest live micro-op in the unit, or the
next tag when the unit holds none. A ROB index ``m`` is at or after ``r`` when
``(m - r) mod 256 < 128``.


Dispatch
========

Every micro-op carries its ROB index and the next store tag, since tags count
micro-ops of all four kinds in dispatch order. The unit keeps at most 16
micro-ops in flight and holds ``dp_ready`` low while the slot of the next tag is
in use, so the sender needs no count of its own. A slot is freed when its
micro-op is retired and complete, its completion has transferred and, for a
store, none of its queue entries remain. ``dp_tag`` always equals the unit's own
next tag, which is 0 after reset.

Store fields apply to kind 0 only, and the configuration fields to kind 1 only.
Other fields are ignored. Field ``f``, element ``i`` of a store is written at
``VA = base + i * stride + f * 2**eew`` (modulo ``2**48``). Elements with
``i < vstart`` are not written. A store with ``vstart >= vl`` writes nothing,
but its beats still come as stated under store data. A store with ``vl = 0`` has
no beats. The unit does not check the ISA's limit on ``EMUL * nf``.

A store accepted at edge ``t`` counts as a busy store for the load search from
cycle ``t`` on. A micro-op can be retired at its own dispatch edge or later.


Store data
==========

Beats come in micro-op order, only for stores: the beats of field 0, then those
of field 1, and so on. A field has ``ceil(vl * 2**eew / 32)`` beats, counted
from element 0. Element ``k`` of beat ``b`` of a field is element ``i = b * (32
>> eew) + k``. Its bytes are ``sd_data[k * (8 << eew) +: (8 << eew)]`` and its
enable is ``sd_en[k]``. Enable bits beyond the elements of a beat are ignored.

The first beat of a store can be accepted at the edge of its dispatch, never
before. The first beat of a store dispatched at a flush edge ``f`` transfers at
edge ``f+1`` or later while a flushed store still owes beats. An element is
active when it is enabled, ``i >= vstart`` and its segment lies below the
store's cut. An inactive element is not written and cannot fault.

A beat accepted at edge ``t``, whose addresses are translated, into an idle
extractor and a queue with room, has its first two elements allocated in the
queue at edge ``t+3``. ``sd_ready`` is a register. Beats of 64-bit elements,
which take two cycles each, follow each other without a gap while the queue has
room. A partial last beat of one or two elements can be followed by a cycle with
``sd_ready`` low.


Translation
===========

The unit sends one request, the virtual page number, for each page that its
page table of four pages does not hold when the address stream enters it. It
may request pages of inactive elements, including pages past a later cut,
because addresses run ahead of the enables. The number of requests therefore
depends on the page table's replacement and is not fixed, and so is the delay
from a dispatch to its first request. A request, once valid, stays valid until
it transfers, also across a flush. Pages already allocated in the page table
when a flush removes their store are still requested, and their answers fill the
table. ``tlb_req_ready`` enables the request register directly.

The TLB answers each request once, in request order. The answer to
a request transferred at edge ``q`` can transfer at edge ``q+1`` at the
earliest. ``tlb_rsp_ready`` is low only in reset. A faulting answer is kept in
the page table like a translation. An element whose address is not a multiple of
its size is misaligned, which is a fault when the element is active.


Retire and flush
================

A retire (``rt_flush = 0``) gives commit permission to the oldest unretired
micro-op of the unit, and ``rt_rob`` equals its ROB index. It may come before or
after the micro-op's completion. After retiring a store whose completion has not
arrived, the ROB retires nothing younger until that completion arrives.

A flush (``rt_flush = 1``) names the ROB index of the oldest flushed
instruction, which need not be a micro-op of the unit. At the accepting edge
``f`` each unretired micro-op at or after that index is removed, with its
queue entries, beats and held completion. Retired micro-ops are not removed.
The next store tag becomes the oldest removed tag, or stays as it was when
nothing was removed.

* A micro-op dispatched at edge ``f`` is younger than the flush and survives. It
  must belong after the flush and carry the next tag as it stands after the
  flush. The sender may present it in cycle ``f-1`` only when ``rt_ready`` is
  high in that cycle.
* From cycle ``f`` on, ``sd_`` carries only beats of stores that survive the
  flush or are dispatched after it. The unit discards the beats of flushed
  stores, including one transferred at edge ``f``.
* A held completion of a flushed micro-op is withdrawn: ``cmp_valid`` in cycle
  ``f`` and later does not belong to a flushed micro-op, and ``cmp_valid`` may
  fall without a transfer. A completion that transfers at edge ``f`` counts as
  sent. A held completion of a micro-op that survives stays held, and no other
  completion is loaded at edge ``f``, so ``cmp_valid`` in cycle ``f`` stands
  only for a completion held before the flush.
* Removed micro-ops are no longer searched from cycle ``f+2`` on. In cycles
  ``f`` and ``f+1`` they can still make a query replay.
* A faulting store is retired before the flush that follows its fault, and that
  flush names the next instruction. The store's elements below its cut are
  written.

Retire and flush share the port, so at most one of them is taken at an edge.


Completion
==========

The unit sends exactly one completion for every micro-op that is not flushed.
The order of completions between micro-ops is free. ``cmp_ready`` enables the
completion register directly.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - kind
     - completes
   * - store
     - after its last element has entered the queue. If that element is
       allocated at edge ``u``, ``cmp_valid`` is high from cycle ``u+1`` when
       the completion register is free. Elements at or past the cut of a
       faulting store, like all elements of a store with ``vstart >= vl > 0``,
       enter the queue with empty masks. A store with ``vl = 0``
       completes when its place in the address stream reaches the data, after
       the elements of older stores, with no fixed latency.
   * - configuration
     - without waiting for anything
   * - fence
     - when all older stores have been written to the L1, that is when their
       last lines have been accepted by the L1, and only while it is the
       oldest micro-op in the unit
   * - translation invalidate
     - when the addresses of older stores have all met their data, the
       answers to all requests sent before it have arrived and the page table
       is empty. A second translation invalidate completes only after the
       first one retires or is removed by a flush.

``cmp_fault`` is 1 when an active element of the store faulted, and
``cmp_segment`` is then the lowest faulting segment over all fields. The first
fault sets the store's cut at its segment, each later fault at a lower segment
lowers it, and elements at or past the cut are inactive. ``cmp_misaligned`` is 1
when the first fault found at the reported segment was a misaligned address.
An element that is both misaligned and on a faulting page counts as misaligned.
An element of a later field at the same segment is past the cut and cannot
change the kind. ``cmp_fault``, ``cmp_misaligned`` and ``cmp_segment`` are 0 for
a store without a fault and for the other kinds.

Elements of earlier fields that were written before the cut moved lower stay
written. Bytes at or past the final cut of a faulting store can therefore be
written, but only by aligned elements on pages that do not fault.


Load query
==========

Timing
------

A query sent in cycle ``c`` transfers at edge ``c+1`` and is searched in cycle
``c+1`` against the state after edge ``c+1``. ``lqN_rsp_valid`` and
``lqN_rsp_replay`` are high in cycle ``c+2`` and ``lqN_blk_*`` in cycle ``c+3``.
``lqN_rsp_valid`` is high for one cycle for each accepted query, except
as stated under reset. ``lqN_blk_valid`` is high in cycle ``c+3`` exactly when
``lqN_rsp_replay`` was high in cycle ``c+2``. The two ports are independent and
see the same state.

Address bits below the load's size are ignored. The load covers the bytes
``addr`` to ``addr + 2**size - 1``.

Replay rule
-----------

The answer is replay when at least one of these is older than the load and
overlaps it, and clear otherwise:

* a queue entry whose word address lies in the load's range and whose byte mask
  shares a byte with the load (an empty mask matches nothing);
* a busy store, at any address. A store dispatched at edge ``t`` is busy from
  cycle ``t`` through the cycle before its completion can be presented, which
  is cycle ``u`` when its last element is allocated at edge ``u``;
* a coalescer item of the load's line: an open line, or an element in the
  coalescer's input queue (an element in the column buffer belongs to an open
  line);
* the L1 output register, or a line accepted by the L1 at one of the two edges
  before the search, of the load's line.

Queue entries and busy stores are older when their tag is older than
``lqN_tag``. Coalescer and L1 items are always older. Removed micro-ops can add
replays as stated under flush. A clear answer means that the data that the load
read from the L1 in cycle ``c`` holds all older store bytes.

Blocking report
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - ``blk_src``
     - item
     - ``blk_id``
   * - 0
     - queue entry
     - entry index. Entries are allocated in rising index order from 0 after
       reset, wrapping at ``SQ_ENTRIES`` (32). A flush moves the next index
       back to the oldest removed entry.
   * - 1
     - busy store
     - ``tag[3:0]``
   * - 2
     - coalescer
     - line index 0 to 31, or 32 plus the position 0 to 3 of an input-queue
       element (a position in a ring, not an age order)
   * - 3
     - L1
     - 0 output register, 1 and 2 the lines accepted one and two edges before
       the search

When several items match, the report names the first of them in this order:
queue entries by lowest index, busy stores by lowest ``tag[3:0]``, coalescer
items by lowest ``blk_id``, and L1 items by lowest ``blk_id``.
A query searched in cycle ``f`` or ``f+1`` of a flush can be blocked by a queue
entry or busy store of a removed micro-op, which the report then names.

A query that matches an open line makes that line be written out. While
``l1_ready`` is held high, the line is accepted by the L1 within 64 cycles of
the answer.


L1 write
========

``l1_ready`` enables the output register directly, so one line can leave each
cycle and no line is presented twice for one write-out. The data of bytes whose
mask bit is 0 is undefined. A line is written out:

* when all 64 of its bytes are valid;
* when more than 28 lines are open, the line allocated earliest, one a cycle,
  until 27 or 28 lines that are not closing remain;
* when its idle time has run out (never when the idle time is 0);
* when a load query matches it, as stated above;
* right after its element write when merge is disabled;
* on a fence, all open lines.

Lines that are due leave in round-robin order, one a cycle. A line is closing
from the cycle in which it is chosen until the output register takes it. An
element that reaches the coalescer for the address of a closing line goes into
a new line, which is written out after the closing one.

With an idle time ``T``, a line's idle time runs out from ``T`` to ``1.5 T``
cycles after its last element write, and 3 cycles after it when ``T`` is 1 or 2.
The line is then written out with the same delay as a line that a query matched.
A line whose idle time has run out stays due until it is written out, and an
element that joins it before it is closing leaves with it.
With merge disabled, an element whose line is open waits until that line is
closing and then goes into a new line, so each element is written in its own
line write.

Masks are exact. Every byte written by an active element of a retired store
reaches the L1 with its mask bit set, and every byte that was not written has
mask 0. When two stores write one byte, the younger store's value is the one
left in the L1: writes of one line address leave in the order of their bytes'
age. When one store writes a byte more than once (fields that overlap through a
stride smaller than a segment, or a zero stride), the element that the store
writes last is left in the L1. A store is written field by field, and within a
field by rising element index, so an element of a later field wins over one of an
earlier field even where its segment is lower. RISC-V leaves the order of one
store's element accesses free, so a core's verification must expect this order
and not segment order.

The unit assumes this L1 timing. The L1 writes a line accepted at edge ``a``
into its array during cycle ``a``. A load that reads the L1 in cycle ``a+1`` or
later sees the line. A load reads the L1 in the cycle in which it sends its
query, so a query sent in cycle ``a`` is searched in cycle ``a+1`` and finds the
line in the history.


Latencies
=========

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - event
     - result
   * - store accepted at edge ``t``
     - busy in the search from cycle ``t``
   * - beat accepted at edge ``t`` (translated, extractor idle, queue room)
     - first two elements allocated at edge ``t+3``
   * - last element of a store allocated at edge ``u``
     - ``cmp_valid`` from cycle ``u+1`` when the register is free
   * - query sent in cycle ``c``
     - answer in cycle ``c+2``, blocking report in cycle ``c+3``
   * - line accepted by the L1 at edge ``a``
     - searched through cycle ``a+1``
   * - configuration retired at edge ``r``
     - merge enable in effect from cycle ``r+2``, idle time from the first
       step of the idle timer after cycle ``r+2``
   * - flush accepted at edge ``f``
     - flushed completions and beats gone from cycle ``f``, flushed micro-ops
       out of the search from cycle ``f+2``
   * - TLB request transferred at edge ``q``
     - answer can transfer at edge ``q+1`` at the earliest
   * - one four-field, eight-segment, 64-bit store at base 32 modulo 64 into
       an empty queue
     - 16 allocating edges from its first two elements to its last two,
       both included


Reset
=====

Let ``t`` be the first edge that samples ``rst_n`` low and ``u`` the first
edge that samples it high again. Every ready is a register that is low from
cycle ``t+1`` to cycle ``u+1`` and may be high from cycle ``u+2``. Every output
valid is cleared at edge ``t+2`` and stays low until requests taken after the
reset lead to one.

The table shows ``rst_n`` sampled low at edges 10 to 15 and high from edge 16.
A single sampled low value is a complete reset.

.. list-table::
   :header-rows: 1
   :widths: 10 28 28 34

   * - cycle
     - readies (``dp``, ``sd``, ``rt``, ``lqN``, ``tlb_rsp``)
     - output valids (``cmp``, ``tlb_req``, ``l1``, ``lqN_rsp``, ``lqN_blk``)
     - transfers and answers
   * - 9
     - as before
     - as before
     - a transfer at edge 10 is taken normally
   * - 10
     - as before
     - as before
     - a transfer at edge 11 is taken, then lost in the reset
   * - 11
     - low
     - as before
     - none on the inputs, outputs may still transfer at edge 12
   * - 12 to 16
     - low
     - low
     - none
   * - 17
     - low
     - low
     - none
   * - 18
     - may be high
     - low
     - the first input transfer can happen at edge 19

A query answer due in cycle 12 or later is not given, so a query accepted at
edge 11 gets no answer and a query accepted at edge 10 gets its answer in cycle
11 but no blocking report. A transfer of an output at edge 11 or 12 is lost with
the reset. The partners take the same reset, so the testbench checks no output
transfer from edge 11 until the reset ends. After reset the unit holds no
micro-op, entry, line or held request, the next store tag is 0, the idle time is
64 and merge is enabled. An access in cycle 18, the first cycle in which the
ready is high, is taken at edge 19 and handled normally.


Meeting requests
================

Where requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two drained elements in one column macro, different lines
     - both are taken unless the six-entry column buffer could overflow, and
       are written in drain order, one a cycle, otherwise the second waits a
       cycle
   * - two elements looked up in one cycle that both need new lines
     - both are allocated when one line comes from lines 0 to 15 and the
       other from lines 16 to 31, otherwise the second waits a cycle
   * - two drained elements in one word of one line, with merge enabled
     - one write, and where their bytes overlap the younger element's bytes are
       written
   * - two drained elements of one line that is not open
     - one line is allocated for both
   * - an element for a line allocated in the previous cycle
     - it merges into that line
   * - an element for a line that is being written out
     - when the line is closing at the element's lookup, the element goes into
       a new line that is written out after it, otherwise it is in that
       write. It is not lost.
   * - a line that leaves the mask buffer and re-enters it
     - it keeps its earlier bytes, and full-line detection and write-out use
       the combined mask
   * - two stores writing one byte
     - the younger store's value is left in the L1
   * - one store writing one byte twice
     - the element of the later field is left in the L1, and within one field
       the element of the higher index
   * - a query and an entry allocated at edge ``e``
     - an overlapping query replays whether it is searched before or after
       edge ``e``, because the store stays busy until its last element is
       searchable
   * - a query and an entry taken by the coalescer at edge ``d``
     - the entry is searched through cycle ``d-1`` and the coalescer item from
       cycle ``d``, and an overlapping query replays in both
   * - a query and an element in the coalescer (input queue, column buffer,
       open line)
     - replay when it is the load's line
   * - a query and a line read for write-out but not yet in the output register
     - the line is still open, replay
   * - a query and a line in the output register
     - replay
   * - a query and a line accepted by the L1 at edge ``a``
     - replay when searched in cycle ``a`` or ``a+1``, the L1 serves it from a
       query sent in cycle ``a+1``
   * - two queries, one on each port, in one cycle
     - each is answered on its own against the same state
   * - a retire and a flush
     - they share a port and take turns, and a flush does not remove a
       retired micro-op
   * - a flush and a fence
     - an unretired fence at or after the flush index is removed and its write
       request stops, and lines already chosen for write-out are still written.
       A fence that has completed and is then flushed needs nothing more.
   * - a flush and a configuration
     - an unretired configuration is removed and does not take effect
   * - a flush and a translation invalidate
     - an unretired invalidate is removed and its hold on translation ends
   * - a dispatch at the flush edge
     - it survives and carries the next tag as it stands after the flush, and
       it takes its slot even when the flush removes the micro-op that held
       that slot
   * - a retire at the dispatch edge of its micro-op
     - it is taken
   * - a store's first beat at its dispatch edge
     - it is taken, except at a flush edge while a flushed store still owes
       beats, where it counts as that store's beat and is discarded
   * - a held beat at a flush
     - the sender withdraws it from cycle ``f``, and a beat of a flushed store
       transferred at edge ``f`` is discarded
   * - a held completion at a flush
     - withdrawn from cycle ``f`` without a transfer when its micro-op is
       flushed, held on otherwise, and one transferred at edge ``f`` counts as
       sent
   * - a held TLB request of a flushed store
     - it and the requests queued behind it still transfer, and their answers
       fill the page table
   * - a ready of the unit that drops
     - no transfer, and the sender may keep, change or withdraw its request
   * - ``l1_ready``, ``cmp_ready`` or ``tlb_req_ready`` that drops
     - the unit holds valid and payload until the transfer (a flushed
       completion aside)
   * - a TLB answer after a translation invalidate
     - it answers a request sent before the invalidate and serves the older
       store, the page table is emptied after the last such answer, and
       younger stores send requests only after the invalidate retires
   * - a fence and younger retired stores
     - their entries wait in the queue until the fence completes
   * - more than 28 open lines
     - the line allocated earliest is written out, one a cycle, and an element
       that finds no free line waits
   * - several items matched by one query
     - the blocking report names the first in the order given above
   * - a configuration and older stores still in the unit
     - the new values apply to all lines, from the cycles given under
       latencies
   * - reset in mid-traffic
     - as in the reset table, all stores not yet accepted by the L1 are lost


Assumptions on the partners
===========================

* Dispatch is in program order. All stores older than a load have been accepted
  on ``dp_`` no later than the edge at which the load's first query transfers.
* A load queries only before it retires, so its tag lies between the oldest tag
  in the unit and the next tag, both included.
* ROB indices in flight lie within 128 of each other. The ROB retires in order,
  one micro-op at a time, and follows the rules above for a store retired
  before its completion and for a faulting store.
* The TLB answers in request order, one answer per request.
* The L1 follows the timing stated under the L1 write and accepts any line.
* All partners take the same reset and drop their held transfers in it.

The throughput figures assume that the ROB retires a store as soon as it is the
oldest micro-op that may commit, before its completion, as it must for a store
larger than the queue. A ROB that waits for each store's own completion before
retiring it stalls back-to-back 32-element stores in a 32-entry queue for about
six cycles each, which gives about 1.45 elements a cycle. The workload and
throughput runs of the testbench retire that way.

Where the ROB's order of retires is left open above, the testbench's ROB may
retire a fence or a configuration before its completion. It retires a store
before its completion only when the store has more elements than the queue
holds, and then retires nothing younger until that completion arrives. It
retires a translation invalidate only after its completion. The two runs
written for faults E1 and E2 of releases 1.0 to 1.3 (see the specification's
section on spare cells and metal fixes) use other ROBs that the rules above allow:
``test=config_reuse`` retires micro-ops at their own dispatch edge, and
``test=inval_flush`` retires a store only after its completion.
