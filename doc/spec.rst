=========================
Malolos-VSQ specification
=========================

Malolos-VSQ is the segment-store queue and line coalescer of the server vector
core. It takes RISC-V vector segment stores, unit-stride and strided, with up to
eight fields of 8- to 64-bit elements in 512-bit registers. It turns each store
into element writes with physical addresses and holds them in a store queue that
both load pipes search in each cycle. After retire it merges the elements into
64-byte lines and writes whole lines, with a byte mask, to the L1. Each of the
96 cores of the server part carries one.

The block is one flat level, ``vsq``, in ASAP7. It runs at 900 MHz (1,111 ps) at
the slow corner (SS, 0.63 V, 100 C) with OCV, contains 11 ``fakeregfile_64x64``
macros and sustains two elements a cycle. Revision B, the block in the
narrower outline of the next stepping, also ships in a 1 GHz grade closed at
1,000 ps (section "1 GHz grade"). It was first estimated at about
50,000 placed cells and places at 75,145 with 32 queue entries, which is now its
planned size, as derived under the sizes and margins below. This document is the plan of the block and its
specification. Ports, registers and cycle-level behaviour are given in the
interface specification, and the faults found in the review of the plan, with
their fixes, in the design review.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 13 15 42 10 10 10

   * - unit
     - module
     - state
     - first estimate
     - synthesized
     - placed
   * - top
     - ``vsq``
     - reset registers ``r1`` and ``r2``, port registers, clock gates, scan
       ports
     - 2,000
     - 3
     - 3
   * - sequencer
     - ``vsq_seq``
     - dispatch buffer (4 micro-ops), unit settings, crack counters, two
       element address generators, two-entry virtual address queue, page
       table (4 pages), TLB request queue, eight-pair address queue in front
       of the data, translation hold
     - 7,000
     - 10,818
     - 10,821
   * - store table
     - ``vsq_stores``
     - 16 micro-ops by tag index (kind, ROB index, busy, complete, cut,
       fault, retired), completion register, retire and flush handling
     - 2,500
     - 3,288
     - 3,216
   * - extractor
     - ``vsq_extract``
     - two-beat store-data buffer, two element selectors
     - 4,000
     - 4,973
     - 4,981
   * - store queue
     - ``vsq_stq``
     - ``SQ_ENTRIES`` entries in flops (word address, byte mask, store tag,
       state), allocation and drain pointers, two data bank macros
     - 9,000 (48 entries)
     - 6,823
     - 6,627
   * - load search
     - ``vsq_search`` (two instances)
     - query register, compare, age mask, reduction, response and blocking-
       entry registers of one load port
     - 6,000 each
     - 6,551 and 6,509
     - 6,416 and 6,337
   * - coalescer
     - ``vsq_coal``
     - four-entry input queue, 32 line tags with row-valid, full and idle
       state, two tag searches and allocations with bypass, 8-line mask
       write-back buffer, 6-entry column buffer, write-out order list, eight
       column macros, mask macro
     - 13,000
     - 24,736
     - 24,502
   * - L1 writer
     - ``vsq_l1out``
     - line output register (38-bit address, 512 data bits, 64 mask bits),
       clock-gated, and two-line history of accepted lines
     - 2,000
     - 1,432
     - 1,379
   * - wrappers
     - ``vsq_ram_2p``, ``vsq_clock_gate``
     - macro and ICG instances, counted in their units
     -
     -
     -
   * - logic of several units
     -
     - cells whose fan-out cone ends in more than one unit, or only at output
       ports
     -
     - 23
     - 72
   * - tie cells
     -
     -
     -
     - 4
     - 154
   * - clock tree
     -
     - 
     -
     -
     - 677
   * - hold buffers
     -
     - on macro inputs (112), on scan-in pins (2,798), others, mostly behind
       the store-data ports (2,018)
     -
     -
     - 4,928
   * - repair buffers
     -
     - 
     -
     -
     - 3,725
   * - port buffers
     -
     - 
     -
     -
     - 1,307
   * - total
     -
     -
     - 51,500
     - 65,160
     - 75,145

The synthesized and placed counts are those of the frozen netlists of run r3
(commit 5751e81), the synthesized netlist and the routed repair (``13_eco``),
counted by ``flow/unit_cells.py`` (``make unit_cells``). They include the 11
macros and leave out taps and fill. A cell belongs to the unit in whose hierarchy the
synthesis named it, which covers every register and nearly every gate. Cells
added by the layout steps are counted by kind, and the few gates without a unit
name go to the unit where their fan-out cone ends. These counts are the planned
size of the block, as stated under the sizes and margins below.

Release 1.1 counts 61,942 synthesized cells without macros and 73,372 placed
cells in revision A (run s7), within a tenth of the plan. Release 1.2 counts
62,305 and 72,265 (run s9): its RTL synthesizes to 363 more cells, and the
layout steps add 1,470 fewer (9,949 against 11,419, macros counted). The clock gates take
the place of the enable multiplexers of about 5,000 flops, and the chains
stitched by clock leaf need about 2,200 fewer hold buffers than the first gated
layout.

The sizing parameter is ``SQ_ENTRIES``, an even number from 32 to 64. It was
planned at 48 and is set to 32 by the rule given under the sizes and margins
below. Any other value fails elaboration, an odd one because two consecutive
entries would then share a data bank at the wrap. The coalescer's parameter
``COAL_PIPE``, the depth of its input queue, must be a power of two and is 4.
Each module is at full size from its first synthesis.


Store path
==========

Micro-ops
---------

Dispatch delivers four kinds of micro-op: store, configuration, fence and
translation invalidate. Every micro-op carries its ROB index and a store tag. A
store also carries its base virtual address (48 bits), its stride (the bytes
between segments, two's complement, set to ``nf * eew/8`` for unit-stride), its
field count ``nf`` (1 to 8), its element width ``eew`` (8, 16, 32 or 64 bits),
``vl`` (0 to 512) and ``vstart``. Because ``vl`` and ``vstart`` travel with
each store, a flush cannot leave a stale length behind.

A configuration micro-op sets the unit's own settings, the coalescer's idle time
and merge enable, and takes effect when it is retired. A fence completes when
all older stores have been written to the L1. A translation invalidate (sent
for SFENCE.VMA and for a change of address space or privilege) makes younger
stores translate afresh.

Cracking and address generation
-------------------------------

The sequencer cracks a store into ``nf`` field micro-ops in field order. Field
``f`` writes element ``i`` at::

   VA = base + i * stride + f * eew/8     (modulo 2**48)

Elements below ``vstart`` are not written. Two element addresses are generated a
cycle. The unit does not check the ISA's limit on ``EMUL * nf``. Any combination
that fits the fields of the dispatch port is carried out.

A store with ``vstart >= vl > 0`` writes nothing, but it is cracked and its
beats come as for any other store, and every element takes a queue entry with an
empty byte mask. A store with ``vl = 0`` has no elements and no beats. It
completes when its place in the address stream reaches the join with the data,
so its completion waits for the older stores ahead of it in the sequencer.

The generator writes virtual addresses into a two-entry queue and advances on a
registered room flag. Each step adder is split at bit 12 with a carry select,
and base plus stride is held in its own register. The page lookup and the TLB
request follow a cycle later. For a store that reaches an idle unit,
``tlb_req_valid`` therefore rises from edge ``d+5`` for a dispatch at edge
``d``. This is not a fixed latency of the interface.

Translation and page table
--------------------------

The page table holds four pages (virtual page number, physical page number and a
fault bit). Pages are 4 KiB, so ``VPN = VA[47:12]``, ``PPN = PA[43:12]`` and
``PA = {PPN, VA[11:0]}``. Whenever the address stream enters a page that the
table does not hold, one TLB request is sent. Pages of inactive elements can be
requested, because the addresses run ahead of the enables. At most one new page
is allocated a cycle. Answers return in request order. A faulting answer is kept
in the table like a translation, so a later store on that page faults without
asking again. A TLB answer accepted at edge ``a`` makes its page usable at the
join from cycle ``a+1``.

The address stream runs ahead of the data by up to 10 pairs (the two-entry
virtual address queue and the eight-pair address queue), within the four pages
of the table, which hides the translation latency. The replacement order is the
sequencer's own choice, but a page is not replaced while an address generated
earlier still waits for it.

Faults and the cut
------------------

An element is misaligned when its address is not a multiple of its size. It has
a page fault when its page's answer carried the fault bit. Only an active
element faults, and an element is active when its enable is set, ``i >= vstart``
and its segment lies below the store's cut. The enable arrives with the data, so
a fault is decided when the element meets its data.

The first fault sets the store's cut at its segment, and each later fault at a
lower segment lowers the cut. The remaining field micro-ops still run, and
elements at or past the cut are inactive. With this rule the reported
segment is the lowest faulting segment over all fields, whatever order the
faults are found in. An element that is both misaligned and on a faulting page
is reported as misaligned. A later field's element at the segment of the cut is
inactive and cannot fault, so the kind of the first fault found at the lowest
segment is the one reported. Without a fault the reported segment is 0.

Elements of earlier fields at or past the final cut may already be queued when
the cut moves lower. They stay written, which the RISC-V "V" vector extension
permits for idempotent memory (section "Precise vector traps"), because the
restart at ``vstart`` equal to the reported segment writes them again with the
same data. Such elements are aligned and lie on pages that do not fault, since
they were active when they met their data.

Store data and extraction
-------------------------

The extractor receives 256-bit beats in micro-op order, field by field, two
beats for each 512-bit register and a partial last beat where ``vl`` ends inside
it. Each beat carries one enable bit for each element position (32 bits, from
the mask register for masked stores). The extractor selects two elements a
cycle, so a beat lasts from two cycles (64-bit elements) to sixteen cycles
(8-bit elements). An inactive element takes its queue entry with an empty byte
mask, which no search matches and the coalescer skips.

``sd_ready`` is a register. It is computed on the assumption that a beat
transfers at every edge, for both outcomes of the test for the last pair of a
beat, and the outcome selects between them at the end of the cycle. Beats of
64-bit elements, which last two cycles, are therefore taken without a bubble. A
partial last beat of one or two elements can be followed by a cycle with
``sd_ready`` low.

Queue allocation
----------------

An element enters the store queue when its data and its physical address are
both present. Entries are allocated in order, two a cycle. The queue's
allocation ready is a register that is set when at least two entries are free
after the edge, counting entries freed at that edge, and allocations presented
while it is low are ignored. Entry ``e`` keeps its data in bank ``e[0]``, row
``e >> 1``, so two consecutive entries do not share a bank, including at the
wrap. The entry's flops hold the word address (``PA[43:3]``), the byte mask
within the 8-byte word, the store tag and the entry state. The data is stored in
its byte lanes of the word, and each bank write uses a bit mask of all ones. An
entry is searchable while it is held and its byte mask is not empty, so entries
with an empty mask never reach the search. The latency from a beat to its first
entries is fixed, and is given with the other latencies in the interface
specification.

Completion
----------

The store table sends one completion for each micro-op that is not flushed. A
store completes once all its elements have entered the queue, in
the cycle after its last element is allocated when the completion register is
free, and reports any fault with its lowest faulting segment. A store with
``vl = 0`` completes as described above. A configuration completes at once, a
fence and a translation invalidate as described below. The order of completions
between micro-ops is free.


Store tags and ROB indices
==========================

Store tags have five bits, an index ``tag[3:0]`` and a wrap bit ``tag[4]``.
Micro-ops of all four kinds take tags, in dispatch order. At most 16
micro-ops are in flight (dispatched and not yet freed), and the unit enforces
this by holding ``dp_ready`` low while the slot of the next tag is still in use,
because the sender cannot see the slots being freed. A slot is freed when its
micro-op is retired and complete, its completion has transferred and, for a
store, no entry of it remains in the queue. The next tag is 0 after reset.

Tags are compared relative to ``oldest``, the tag of the oldest live micro-op in
the unit, or the next tag when the unit holds none. Tag ``a`` is older than tag
``b`` when ``(a - oldest) mod 32 < (b - oldest) mod 32``. With at most 16 tags
live and the wrap bit, this comparison is exact. Without the wrap bit, a load
dispatched after 16 live stores would carry the oldest store's tag and see no
older store at all.

ROB indices have eight bits, an index ``rob[6:0]`` and a wrap bit ``rob[7]``,
and the indices in flight lie within 128 of each other. A micro-op with index
``m`` is at or after index ``r`` when ``(m - r) mod 256 < 128``.

A load carries the tag that the next store would have got at the load's
dispatch. Loads query only before they retire, so the load's tag lies between
``oldest`` and the next tag, both included.


Retire
======

The ROB sends a retire for the oldest unretired micro-op of the unit when that
micro-op may commit, and ``rt_rob`` equals its ROB index. A retire can come
before the micro-op's completion. A store must often be retired first, because a
legal store can hold up to 512 elements against a queue of ``SQ_ENTRIES``. Once
the ROB has retired a store whose completion has not arrived, it retires nothing
younger until that completion arrives, because the store can still fault.

A micro-op can be retired at its own dispatch edge or later. A configuration
takes effect when it is retired, and reaches the coalescer at edge ``r+1`` for a
retire at edge ``r``. A translation invalidate releases its hold on translation
when it is retired.

Retired entries drain in order, two a cycle, one from each bank, into the
coalescer. An entry is drainable when its store is retired and no older fence is
incomplete. The store table's drainable flag of a tag never falls while the tag
still has entries in the queue. Drain slot 0 always holds the head entry, and
slot 1 is valid only with slot 0. The word address and byte mask come from
registers and the data straight from the bank macro outputs. An entry is read
from its bank at the edge at which the previous entry of that bank is taken, or
at the edge after its own drainable register is set, whichever is later. Its
data is valid 218 ps into the cycle and holds until the next read of that bank.
An entry that becomes drainable in cycle ``k`` is registered as drainable at
edge ``k+1``, read at edge ``k+2`` and presented to the coalescer in cycle
``k+2``.


Flush
=====

A flush names ``rt_rob``, the ROB index of the oldest flushed instruction. At
the edge ``f`` that accepts it, every unretired micro-op at or after that index
is removed: its store-table slot, its micro-ops in the dispatch buffer and the
sequencer, its beats in the extractor, its queue entries and its busy flag.
Retired micro-ops are not removed. The flushed micro-ops of the other kinds are
removed the same way:

* a configuration that has not retired does not take effect;
* a fence stops its write-out request, and lines already handed to the L1 stay
  written;
* a translation invalidate releases its hold on translation.

After the flush the next tag is the oldest removed tag, on both sides of the
interface, and it is unchanged when nothing was removed. A micro-op dispatched
at edge ``f`` itself is younger than the flush, survives it and carries that
next tag. Its slot may be one that the flush has just freed, and its write to
the store table wins over the removal of the same slot.

From cycle ``f`` on, the store-data port carries only beats of stores that
survive the flush or are dispatched after it. The unit discards the buffered
beats of flushed stores, including a beat transferred at edge ``f``. A held
completion of a flushed micro-op is withdrawn, so that ``cmp_valid`` in cycle
``f`` or later does not stand for a flushed micro-op and a reused ROB index
cannot be completed by an old completion. A completion that transfers at edge
``f`` has been sent. A held completion that survives the flush stays held, and
no new completion is loaded at edge ``f``.

To withdraw the completion at edge ``f`` itself, ``rt_valid``, ``rt_flush`` and
``rt_rob`` are compared with the held ROB index ahead of the retire port
register. This is the one input path that does not end at a port register,
and its timing is given under the port budgets.

The sequencer, extractor and store table are clean of removed micro-ops from
edge ``f+1``. The store table passes the flush to the store queue in cycle
``f+1``. The queue removes the entries of removed tags at edge ``f+2``, together
with any allocation of a removed tag in cycle ``f+1``, and moves its allocation
pointer back at edge ``f+3``. Its allocation ready is low in cycle ``f+2`` only,
so that nothing is allocated at the edge that moves the pointer. Removed
micro-ops leave the load search by cycle ``f+2``. Until then they can cause
extra replays but no missed ones, because each removed store is younger than all
surviving loads.

A store that faults is retired before the flush that follows the fault, and that
flush names the next instruction. The segments of the store below its cut are
therefore not flushed. They drain and are written, and the restart at the
reported segment does not have to write them again.


Fence and translation invalidate
================================

When a fence is the oldest live micro-op, all older stores have drained into
the coalescer. The store table then raises the coalescer's write-out request
(``flush_all``). While it is high the coalescer takes no drain and writes out
every open line. The fence completes only while it is the oldest live micro-op,
once the request has been high for a cycle, the coalescer is idle (no open line
and an empty input queue) and the L1 output register is empty. Entries of
younger stores that have already been retired wait in the queue until the fence
completes. A flush that removes an unretired fence drops the request in the
next cycle.

The sequencer reaches a translation invalidate in order. It waits until the
hold of the previous invalidate has ended, the address generator is idle, both
its virtual-address queue and its translated address queue are empty, and the
answers to all requests already sent, which serve the older stores, have
arrived. It then empties the page table and completes. It sends no request for a
younger store until the invalidate is retired or flushed. Every page that a
younger store touches is therefore translated after the invalidate.


Coalescer
=========

Input queue and tag search
--------------------------

The coalescer takes up to two drained elements a cycle into an input queue of
``COAL_PIPE`` = 4 elements, kept as a ring. An element taken at edge ``t`` is in
the input queue from cycle ``t``, and it is looked up in cycle ``t`` when it is
among the two oldest. Both line addresses (``PA[43:6]``) are compared with the
32 line tags, with the lines allocated in the previous cycle, and with each
other. Each element that misses allocates a line, so up to two lines are
allocated a cycle, and two elements of one new line share one allocation. An
element in the cycle after its line's allocation merges into that line. The
element's line is open from edge ``t+1`` at the earliest, and its bytes are
written into the column macro at edge ``t+2`` or later.

Each element is compared with the tags over its whole line address, so the two
elements of a cycle may lie anywhere in memory. When both need new lines, the
second goes with the first only if the two lines come from different halves of
the line set (lines 0 to 15 and 16 to 31), and otherwise it waits a cycle.

A line is closing from the cycle in which it is selected for write-out until
the L1 writer takes it. An element for the address of a closing line opens a new
line, which is always written out after the closing one. Apart from closing
lines, at most one open line holds a given line address.

When more than 28 lines are open, the open line allocated earliest is written
out, one a cycle. New lines join the write-out order one cycle after their
allocation, so up to 30 lines can be open when this rule acts. A chosen line
leaves the order a cycle later, so the rule stops with 27 or 28 lines open that
are not closing. An element that finds no free line waits.

Line data and masks
-------------------

Line data lives in eight column macros, one per 8-byte column: column macro
``c`` holds bytes ``8c`` to ``8c+7`` of each line, in the row of the line. An
element's bytes are written into its line's row of its column macro with a bit
mask. The byte-valid masks live in the mask macro, one row per line, bit ``b``
for byte ``b``.

Mask write-back buffer
----------------------

The masks of the lines being filled are held in an 8-line write-back buffer in
flops, in front of the single write port of the mask macro. A line's mask row is
written to the macro, one row a cycle, when the line leaves the buffer. A newly
allocated line writes its whole row, so it needs no read-modify-write. The
buffer lets two elements of different lines merge in one cycle.

A line leaves the buffer, one a cycle, only when an element waits for a buffer
slot, or when fewer than three slots are free and a slot has had no write for
four cycles. A slot whose mask row read-back has not been issued never leaves,
and an element that needs a slot waits meanwhile. A slot whose read-back was
issued in the cycle of its eviction writes the row from its mask merged with
the read data of that cycle, so no earlier byte is lost. The rule is needed
because a slot evicted before its read-back never forms the combined mask, and
its line is never seen as full.
Read-backs are issued to the slots in turn. A line that becomes full leaves the
buffer and keeps a full flag, so its write-out mask is all ones. While
``l1_ready`` is held high, a full line is accepted by the L1 within 64 cycles of
its last element's drain.

Each line has a row-valid flag, set when its mask row is first written to the
macro. A line whose flag is set and that re-enters the buffer has its row read
back and ORed with the new bits. Full-line detection and write-out use the
combined mask, so a line keeps its earlier bytes and is recognized as full. On
the mask macro's read port, write-out reads take priority over read-backs, and
no read-back is made while a line is offered to the L1 writer.

Full-line detection and the set of lines that leave the buffer take each
slot's line number as a decoded one-hot vector, and OR the slots' vectors, so their
logic depth grows with the logarithm of the slot count rather than with it.
Release 1.1 updated both by an indexed read-modify-write in the slot loop, which
synthesis mapped as a chain of eight line selects: 38 cells from ``slot_line_q``
to ``buffered_q`` in its routed layout, whose slack moved with the placement.
Release 1.2 decodes instead (12 cells on that path, run t7), with the same
registers and the same function in two states.

Column conflicts and the column buffer
--------------------------------------

Two elements of one cycle that fall in one word of one line combine into one
write, and where their bytes overlap the younger element's bytes are written.
Otherwise two elements in one column macro cannot both be written in one cycle,
and the second goes into a column buffer of six elements in front of the column
macros. The buffer writes each column in drain order, one element per column and
cycle. The second element of a pair waits a cycle only when the buffer could
overflow. A line is not read for write-out while a column write or a mask-buffer
eviction for it is pending, so an element in the column buffer stays covered by
the search through its open line.

Write-out
---------

A line wants to be written out:

* when all 64 bytes are valid;
* when more than 28 lines are open (the line allocated earliest);
* when its idle time has run out (never when the idle time is 0);
* when a load query matches it;
* when merge is disabled (every open line);
* on a fence (every open line).

Lines that want out are selected round-robin, one a cycle. Write-out reads the
line's row from the eight column macros and the mask macro into the L1 writer,
taking the mask from the buffer where the line is still there, ORed with the
mask macro's row whenever the line's row-valid flag is set, so a line whose
read-back is still pending keeps its earlier bytes. A row is not read and
written in the same cycle. The line stays open, and searched, until the L1
writer takes it. ``l1_ready`` enables the output register directly, so one line
can leave each cycle, and the take signal only selects between next states of
the coalescer that were computed in advance. The search ports report the lines
that a query sent in cycle ``c`` matched in a register that is high in cycle
``c+2`` only. With nothing ahead of it, such a line is offered to the L1 writer
in cycle ``c+5``.

The idle time ``T`` is counted in coarse steps. One common timer ticks every
``floor(T/2)`` cycles, at least every cycle. Each line keeps a 2-bit count of
ticks, cleared by each element write, and expires at the third tick after its
last element write. A line therefore expires from ``T`` to ``1.5 T`` cycles
after its last element write, and after 3 cycles when ``T`` is 1 or 2. A new
idle time applies from the next reload of the timer, which comes at most half
the previous idle time after cycle ``r+2`` for a configuration retired at edge
``r``. A line whose idle time has run out stays due until it is written out, and
an element that joins it before it is closing leaves with it.

With merge disabled every open line wants out at once. An element whose line is
open waits until that line is closing and then opens a new line, so each element
is written out in its own line write.

Masks and order
---------------

Masks are exact: a line write carries exactly the bytes that active elements
merged into that line since its allocation. Stores drain in order, and two
writes of one line address reach the L1 in the order of their bytes' age, so the
younger store's byte is the one left in the L1.

L1 writer
---------

The L1 writer holds the output register and a history of the lines accepted by
the L1 at the last two edges. It takes a line from the coalescer when the output
register is empty or ``l1_ready`` is high. The output register is clock-gated,
so the L1 writer has its own ``scan_en`` input. The fence waits for the output
register to be empty.


Load search and visibility
==========================

Each load pipe sends a query with its physical address, its size (1 to 64 bytes,
naturally aligned) and its store tag. The query is registered at the port. In
the next cycle it is compared with all queue entries, busy stores, the
coalescer's input queue and open lines, the L1 output register and the two-line
history. The clear-or-replay answer is registered at the end of that cycle and
leaves in the following one. The blocking entry follows one cycle later.

The answer is replay when an older store byte that the L1 cannot serve yet may
overlap the load. Queue entries match by byte, busy stores (dispatched and not
yet complete) at any address, and coalescer and L1 items by line. Queue
entries and busy stores are older when their tag is older than the load's tag.
Coalescer and L1 items are always older, because they are retired and the load
is not. The exact rule, the timing and the blocking report are given in the
interface specification. The query ports have a ready that is low only in reset,
and a query that is answered replay is replayed by the load pipe.

Visibility
----------

Every store byte is visible to both load ports from the cycle its dispatch is
accepted until the L1 can serve it. At each step it is covered by one of the
holders below, and each hand-over leaves no cycle uncovered.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - holder
     - from
     - until
   * - busy store
     - cycle ``t`` after the dispatch edge ``t``
     - the cycle given by the busy-store rule of the interface specification
       (section "Replay rule")
   * - queue entry
     - its allocation edge
     - the edge at which the coalescer takes it
   * - coalescer input queue
     - the edge at which the coalescer takes the entry
     - the edge at which the element leaves the queue, by which its line is
       open
   * - open line
     - its allocation edge
     - the edge at which the output register takes it
   * - L1 output register
     - the edge at which it takes the line
     - the edge ``a`` at which the L1 accepts the line
   * - history
     - edge ``a``
     - the end of cycle ``a+1``
   * - L1
     - a load that reads the L1 in cycle ``a+1`` or later
     -

The unit assumes this L1 timing: the L1 writes a line accepted at edge ``a``
into its array during cycle ``a``, a load that reads the L1 in cycle ``a+1`` or
later sees the line, and a load reads the L1 in the cycle in which it sends its
query. A query sent in cycle ``a`` read the old data and is searched in cycle
``a+1``, which is why the history holds two lines.

Search timing
-------------

The search is the critical path of the plan. At 32 entries each query address
bit fans out to 71 comparators per port (32 entries, 32 lines, four input-queue
items and three L1 items), and the reduction spans the entries, the lines and
the input queue. It must fit in one cycle at SS with OCV, scan flops and
33 ps of uncertainty. The entries are therefore placed as one compact array with
the two query registers at its centre. The load's byte mask, range mask and tag
are decoded in the input cycle, ahead of the query register. The query register
is kept in four copies, two for the entries and two for the lines, to split the
fan-out. The entry matches are gathered by tag index, together with the busy
flags, and only these 16 terms are masked with the older-than-load vector, which
is computed in parallel with the address compare. The blocking entry is encoded
in the following cycle, off the critical path. The budget is derived under the
sizes and margins below.


Reset
=====

``rst_n`` is synchronous and active low. It is registered at the port into
``r1`` (``r1 <= !rst_n``), and a second register follows it (``r2 <= r1``). The
logic is reset by ``r2``. Every ready output is a register cleared while ``r1 |
r2`` is set, so all readies are low from the edge after ``rst_n`` is first
sampled low, and stays low until the cycle after ``r2`` releases. No handshake
can complete while any logic is in reset. The output valids are registers
cleared by ``r2``.

The block is one clock domain, so its reset is the whole block's. All partners
of the unit take the same reset and have no transfer in progress after it, so a
TLB answer that was outstanding is not delivered. A reset in mid-traffic loses
all stores that have not reached the L1.

The table shows a reset sampled low at edges 10 to 15 and high from edge 16.
"Cycle k" is the interval after edge k.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 8 32 32

   * - cycle
     - ``rst_n``
     - ``r1``
     - ``r2``
     - readies
     - logic
   * - 9
     - 0
     - 0
     - 0
     - as before
     - running
   * - 10
     - 0
     - 1
     - 0
     - as before, a transfer at edge 11 is taken
     - running
   * - 11
     - 0
     - 1
     - 1
     - low
     - cleared at edge 12
   * - 12 to 15
     - 0, then 1 in cycle 15
     - 1
     - 1
     - low
     - in reset
   * - 16
     - 1
     - 0
     - 1
     - low
     - cleared at edge 17
   * - 17
     - 1
     - 0
     - 0
     - low
     - running from edge 18
   * - 18
     - 1
     - 0
     - 0
     - may be high
     - first transfer at edge 19

A single sampled low value is a complete reset. The port-level view of the same
sequence is in the interface specification.


Modes, clocks and scan
======================

There is one clock port, ``clk``, and no asynchronous clock. Mode ``func``
clocks it at 1,111 ps with ``scan_en`` held at 0, and at 1,000 ps in the 1 GHz
grade. Mode ``shift`` clocks it at
10 ns with ``scan_en`` left free, so shift, capture and the scan enable are all
timed. The uncertainty is 33 ps for setup and 8 ps for hold in both modes. The
port budgets of ``func`` are given below, and in ``shift`` each port has 50% of
the period.

Every flop is a scan flop. There are 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``), balanced within one flop. The RTL ties ``scan_out`` low and
leaves ``scan_in`` unread. After the floorplan every flop is replaced by the
scan flop of the same drive (``SDFH`` or ``SDFL``). After the first global
placement the flops are sorted into 16 bands of rows with equal counts, and each
chain runs east along the lower half of its band and back west along the upper
half. ``scan_en`` is given its own buffer tree.

Once the clock tree is built, the chains are stitched again. Each chain takes
the band of rows at the flops' legal positions, and the flops of one clock leaf
follow one another, the leaves of the lower half running east and those of the
upper half west. A shift path between two flops of one leaf sees nearly the same
clock at both ends and needs no hold buffer, while one between leaves under
different gates shares only the root of the tree. In run g1, before this step,
7,371 of the 11,635 shift paths between flops ran between leaves, and 4,042 hold
buffers sat on scan inputs. In run g3, 1,698 do, and 1,041 hold buffers sit on
scan inputs. Revision B keeps revision A's chains, since its netlist is revision
A's.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - scan structure at 48 entries (p1)
     - measured
   * - flops per chain
     - 755 or 756
   * - ``scan_en`` tree
     - 678 buffers in 13 levels

Clock gating
------------

Clock gates (``vsq_clock_gate``, one ICG cell each) stop the clock of every group
of registers that holds its value on most cycles. Their test enable is
``scan_en``, so every gated clock runs in shift and capture. Each gate covers one
group of registers that share a load condition, and its enable is either that
condition or a wider one formed from registers. In the second case the load
condition stays in the register's ``always_ff``, so a cycle in which the gate
opens and the condition is false still holds the value. No gated register has a
reset, so every register with a synchronous reset stays clocked while the reset
is asserted.

Release 1.0 had 98 gates: the queue entry payloads, the line tags, the page
table, the extractor's store-data port and beat buffer, the L1 output register
and the read and write clocks of each macro. Release 1.1 adds 77.

.. list-table::
   :header-rows: 1
   :widths: 14 34 7 8 37

   * - unit
     - registers
     - gates
     - flops
     - gate enable
   * - ``u_seq``
     - dispatch port payload (``dq_kind_q`` to ``dq_cfg_merge_q``)
     - 1
     - 145
     - ``dp_ready_q``
   * - ``u_seq``
     - dispatch buffer slot (``buf_inval`` to ``buf_vstart``)
     - 4
     - 127 each
     - ``buf_push & (flush_now | buf_wr == s)``, wider than the write
       condition, which uses ``buf_wr_fixed``
   * - ``u_seq``
     - second base of a slot (``buf_base1``)
     - 4
     - 48 each
     - ``base1_write_q & base1_slot_q == s``
   * - ``u_seq``
     - ``base1_sum_q``, ``base1_slot_q``
     - 1
     - 50
     - ``buf_push``
   * - ``u_seq``
     - store fields of the generator (``gen_tag``, ``gen_eew``, ``gen_empty``,
       ``gen_vl``, ``gen_vstart``, ``gen_nf``, ``gen_step``)
     - 1
     - 79
     - ``gen_start``
   * - ``u_seq``
     - field start (``gen_field``, ``gen_next0``, ``gen_next1``)
     - 1
     - 99
     - ``gen_start | gen_advance & gen_field_last``
   * - ``u_seq``
     - virtual pair slot (``vq_tag`` to ``vq_addr1``)
     - 2
     - 121 each
     - ``vq_push & vq_wr[0] == s``
   * - ``u_seq``
     - address pair slot (``aq_tag`` to ``aq_offset1``)
     - 8
     - 53 each
     - ``look_valid & aq_wr == s``, wider than ``aq_push``, which holds the
       page-table compare
   * - ``u_stores``
     - table entry (``kind_q`` to ``merge_q``)
     - 16
     - 33 each
     - the entry's dispatch, completion, invalidate, fence or retire hit
   * - ``u_extract``
     - descriptor slot (``desc_tag`` to ``desc_vl``)
     - 16
     - 20 each
     - ``dq_valid & dq_kind == store & (flush_now | desc_wr == s)``, wider than
       the write condition
   * - ``u_extract``
     - second element pair (``pair_*[1]``)
     - 1
     - 141
     - ``load1``
   * - ``u_coal``
     - input ring entry (``in_word_q``, ``in_mask_q``, ``in_data_q``)
     - 4
     - 113 each
     - ``fill_first[p] | fill_second[p]``
   * - ``u_coal``
     - parked write (``pending_column_q`` to ``pending_data_q``)
     - 6
     - 80 each
     - ``enter_first[k] | enter_second[k]``
   * - ``u_coal``
     - mask slot (``slot_fresh_q``, ``slot_mask_q``)
     - 8
     - 65 each
     - ``spare_first_slot[s] | spare_last_slot[s] & spare_two``, or a write or
       readback into the slot, wider than the assignment, which waits for the
       tag search
   * - ``u_coal``
     - allocation order (``order_q``)
     - 1
     - 160
     - ``read_new_q | order_new_valid_q[0] | order_new_valid_q[1]``
   * - ``u_coal``
     - write-out line (``out_line_q``, ``out_buffer_mask_q``,
       ``out_row_valid_q``)
     - 1
     - 70
     - ``read_ready``, wider than ``read_issue``, which the late ``wo_take``
       selects
   * - ``u_search0``, ``u_search1``
     - query register (both copies of word, care, bytes and line, tag, age)
     - 1 each
     - 201 each
     - ``accept``

The gate sits above the leaf buffers, so its enable has less of the cycle than
a flop's data input. The enables of the ring entries, the second element pair
and the query registers come through logic from another unit or from the load
query port. Their slack, and that of every other gate, is reported at the slow
corner beside the clock tree (``clock_13_eco_slow.rpt``, built by
``flow/clock_report.tcl``).

These registers stay on the free clock:

* every register with a synchronous reset (valid bits, pointers, counters,
  readies and state);
* registers that load on nearly every busy cycle, so that a gate would save
  nothing: the sequencer's allocation, cut and completion registers, its
  address generators and translation request and answer registers, the retire
  port and completion registers of the store table, the first element pair, the
  queue's bank output registers and the coalescer's write stage;
* registers that load every cycle and have no load condition, exact or wider,
  that can be formed from registers: the coalescer's slot numbers, row-valid
  bits, idle counts, eviction and readback registers, slot ages and read line,
  the search units' match vectors and blocking item, ``flush_tag_q``,
  ``fix_index_q`` and ``req_page``;
* the L1 writer's two history lines, which follow the output register a cycle
  later. They change only after a take, but without a reset their equality to
  the output register holds only from reachable states, so a gate on them could
  not be proved equal to release 1.0 register by register;
* ``hold_tag_q`` and ``inval_tag_q``, nine flops in the netlist, which a gate
  of their own would leave with too few sinks for a clock tree;
* the coalescer's ``slot_line_q``, which starts the worst setup paths of the
  block (to ``buffered_q``). Behind the slot's gate these paths shared only the
  root buffer with their capture clock, lost half of their clock reconvergence
  credit and kept +29.4 ps in revision A and +16.1 ps in revision B (run g1).

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14 24

   * - unit
     - flops
     - gated in 1.0
     - gated in 1.1
     - gates
     - share in 1.1
   * - ``u_seq``
     - 2,550
     - 276
     - 2,011
     - 30
     - 78.9%
   * - ``u_stores``
     - 658
     - 0
     - 528
     - 16
     - 80.2%
   * - ``u_extract``
     - 1,524
     - 888
     - 1,332
     - 20
     - 87.4%
   * - ``u_stq``
     - 1,943
     - 1,760
     - 1,760
     - 36
     - 90.6%
   * - ``u_search0``, ``u_search1``
     - 300 each
     - 0
     - 201 each
     - 1 each
     - 67.0%
   * - ``u_coal``
     - 3,681
     - 1,216
     - 2,898
     - 70
     - 78.7%
   * - ``u_l1out``
     - 693
     - 614
     - 614
     - 1
     - 88.6%
   * - top (``r1``, ``r2``)
     - 2
     - 0
     - 0
     - 0
     - 0%
   * - total
     - 11,651
     - 4,754
     - 9,545
     - 175
     - 81.9%

The counts are those of the final netlists of release 1.0 (run s6) and release
1.1 (run g3), from ``flow/gating_share.py`` (``make gating_share``). The gate
counts include the 22 gates of the macro clocks.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - instances
     - use
     - organisation
   * - ``u_stq.u_bank0``, ``u_stq.u_bank1``
     - queue data
     - even and odd entries, row ``e >> 1``, one 64-bit word
   * - ``u_coal.u_col0`` to ``u_coal.u_col7``
     - line data
     - row = line, macro ``c`` holds bytes ``8c`` to ``8c+7``
   * - ``u_coal.u_mask``
     - byte-valid masks
     - row = line, bit ``b`` = byte ``b``

All 11 are ``fakeregfile_64x64``: 8.36 um by 28 um, 64 words of 64 bits, one
read port and one write port with a bit mask, and all 208 signal pins on one
long edge in M4. Each macro sits behind ``vsq_ram_2p``, which gates its read and
write clocks with their enables. Read data is valid 218 ps after the read clock
and holds until the next read. Setup and hold are 50 ps on all inputs. Each
macro has 142 inputs besides its two clocks, so 1,562 macro inputs need hold
buffers. The kit's Verilog model has other ports, so the project has its own
simulation model.

A bank row is never read and written in the same cycle, because reads go only
to held entries and writes only to free ones. The coalescer never reads and
writes one row in the same cycle either, as stated above.

The kit gives one typical Liberty view (0.7 V, 25 C). The macros are derated by
10% at the slow and fast corners, and every figure that rests on them (their
timing, their power and the IR drop near them) is an estimate.


Floorplan
=========

Outline and bands
-----------------

The die is exactly 2:1 with its long edges north and south, and the core lies
1.08 um inside it on every side. The core is sized for 43% utilization: its
height is solved from the area of the cells, taps and macros divided by 0.43
and snapped to 0.54 um. The outline solved so at the first RTL freeze (die
235.44 um by 117.72 um) is kept for every later netlist. The data flows from
north to south, so the units sit in three bands.

* North: the extractor under the ``sd_`` pins in the west, and the sequencer
  under the ``dp_`` pins in the centre and east, next to the TLB pins.
* Middle: the search array close to the south-eastern query pins, the two bank
  macros west of it facing one pin channel, the store table towards the
  west edge, and the coalescer tags, allocation and mask buffer above the column
  macros.
* South: the nine coalescer macros in one row along the south edge, in column
  order from west to east with the mask macro in the middle (``col0`` to
  ``col3``, ``mask``, ``col4`` to ``col7``). The L1 output register sits in the
  macro channels and along the edge.

Every macro stands upright, 28 um tall. In orientation ``R0`` its pin edge faces
west and in ``MY`` east. The column macros are mirrored in pairs (``col0``,
``col1``), (``col2``, ``col3``), (``col4``, ``col5``) and (``col6``, ``col7``),
the western one ``MY`` and the eastern one ``R0``, so that each pair shares one
pin channel, which also holds its hold buffers. The mask macro is ``R0`` with a
channel of its own. The bank macros are a pair in the same way, ``u_bank0``
``MY`` and ``u_bank1`` ``R0``. No macro lies in the eastern tenth of the
outline. Every macro has a halo of 1.08 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - macro placement
     - value
   * - coalescer row, height above the core's south edge
     - 12.15 um
   * - coalescer row, horizontal position
     - centred on the western nine tenths of the core
   * - pin channel of a column pair
     - 16.2 um
   * - gap between back-to-back macros
     - 2.16 um
   * - pin channel of the mask macro, on its west side
     - 8.1 um
   * - bank pair, centre of its channel
     - 45% of the core width, 58% of the core height
   * - pin channel of the bank pair
     - 16.2 um

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 30

   * - edge
     - pins
     - layer
     - placement
   * - north
     - ``dp_``, ``sd_``
     - M5
     - ``sd_`` over 2% to 42% and ``dp_`` over 46% to 98% of the western nine
       tenths of the edge
   * - south
     - ``l1_``, ``lq0_``, ``lq1_``
     - M5
     - under each column macro its 64 ``l1_data`` bits, ``l1_mask`` under the
       mask macro, ``l1_valid``, ``l1_ready`` and ``l1_addr`` west of the row,
       the query ports between the row's east end and the eastern tenth
   * - west
     - ``rt_``, ``cmp_``, ``clk``, ``rst_n``, ``scan_``
     - M4
     - ``clk`` at the middle of the edge, ``scan_`` and ``rst_n`` below it,
       ``rt_`` and ``cmp_`` above it
   * - east
     - ``tlb_``
     - M4
     - over 20% to 80% of the edge

On each edge the pins follow the order of their declaration in the RTL, bit 0
first. North and south pins stay out of the eastern tenth of their edges, which
leaves room for revision B.

Routing layers
--------------

Signals route on M1 to M7. One third of the M7 tracks belongs to the core's L2
fill buses, so M7 is blocked in vertical stripes across the whole block: in each
period of 96 M7 tracks (6.144 um) 32 adjacent tracks are blocked. Congestion is
expected on M5 and M6 over the search array. M8 and M9 carry power only.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps, and M8 and
M9 straps, with the block's supply pins along every M9 strap. Over the logic the
M5 strap pairs lie midway between the blocked M7 stripes, and M8 straps join
them by via stacks through M6 and M7. Each macro has a grid of its own: close
M5 straps across its M4 supply rails, its own M8 straps, and stacks straight
from M5 to M8, so its current never runs sideways through the M6 mesh. M7
carries nothing but the stacks, and none stands in a reserved stripe. The M9
pitch is below the macro width, so every macro is crossed by pins of both nets.

The two queue banks cut the M6 mesh across the 14 um channel between them, where
their pins face each other, and the core's M8 pairs at y 47.8 to 50.4 um and
69.4 to 72.0 um leave the banks' band (y 54 to 82 um) without a strap. Since
release 1.2 the grid finds the banks and adds the M8 pair at half the top pitch
from the core pairs whose two straps lie within the banks' height, so the
channel is fed from an M8 pair every 10.8 um over that band (run t8). The M7
stripes, the supply pins, their layers and pitch are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - layer
     - straps
   * - M1, M2
     - rails along the cell rows
   * - M5
     - pairs every 6.144 um, midway between M7 stripes
   * - M5 over a macro
     - 0.216 um every 1.2 um, two-cut bars at every M4 rail
   * - M6
     - 0.288 um every 10.8 um over the logic, only stack landings over macros
   * - M7
     - only the stacks from M5 to M8, cut pitch 0.114 um, at most four rows
       of cuts, so that the M6 landing stays within the 0.64 um width limit
   * - M8
     - 1.6 um every 21.6 um over the logic, and one more pair midway between
       two of those pairs over the queue banks' channel (release 1.2: ``VSS``
       at y 57.78 to 59.38 um, ``VDD`` at 60.38 to 61.98 um in both
       revisions); every 10.8 um over each macro
   * - M9
     - 1.6 um every 5.4 um, supply pins along every strap


Threshold voltages
------------------

SLVT cells are at most 25% of all cells. LVT is the default, including the
flops, the clock tree and the clock gates, and RVT is free. Revisions A and B
use no SLVT cell. The 1 GHz grade uses them where its paths need them, and
for the register files' clock gates (section "1 GHz grade").


Sizes and margins
=================

Placement runs
--------------

The figures below come from three runs of the flow through global placement
with scan stitched, at SS with the functional constraints and an ideal clock.
Run p1 used the RTL of the working tree between commits 4f1fc9f and 7acba21 at
48 entries, p2 commit 49476cd with ``SQ_ENTRIES`` set to 32, and p3 commits
7c85164 and 58e8add, which restructure the sequencer and the coalescer for
timing, at 32 entries. Slacks of paths that start or end at a macro rest on the
typical-only macro Liberty and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - p1 (48)
     - p2 (32)
     - p3 (32)
   * - cells after synthesis
     - 68,756
     - 64,272
     - 63,994
   * - registers
     - 12,083
     - 11,271
     - 11,643
   * - placed cells
     - 72,519 without taps
     -
     - 71,086 with taps
   * - die (um)
     - 241.92 x 120.96
     -
     - 235.44 x 117.72
   * - core (um)
     - 239.76 x 118.80
     -
     - 233.28 x 115.56
   * - utilization at floorplan
     - 43.03%
     -
     - 43.07%
   * - worst setup slack (ps)
     - -108.1
     - -271.5
     - +32.4
   * - total negative slack (ns)
     - -16.5
     - -21.0
     - 0.0

Cells and area
--------------

The first estimate of 51,500 cells before placement, with 5,000 to 8,000 more
from placement and the clock tree, planned about 50,000 to 59,000 placed cells
at 48 entries. ``SQ_ENTRIES`` is set to the even value from 32 to 64 that
brings the placed count nearest that plan. One entry costs about 300
synthesized cells (68,756 at 48 entries in p1 against 63,994 at 32 in p3), so
the value nearest the plan is the lower bound, and ``SQ_ENTRIES`` is 32.

At 32 entries the frozen design synthesizes to 65,160 cells and places at
75,145 (run r3, unit table above), about 50% above the first estimate. The
counts by unit show where the estimate was short:

* The coalescer takes 24,736 cells against 13,000. Its six-entry column buffer
  holds 522 flops, and the selection of each column macro's 64-bit write from
  six buffered and two direct elements takes about 2,060 gates. The 32 line
  tags are 1,216 flops, and both elements of a cycle compare their whole line
  address with every tag, which the fix of review finding A2 added (about
  1,330 cells). The merge in the mask buffer takes about 1,250 cells that end
  at the mask macro and at its buffered rows.
* Every ASAP7 flop has an inverting output only, and synthesis keeps each
  register's polarity, so about 10,000 inverters (86% of the 11,651 flops) sit
  on flop outputs, about 15% of the synthesized cells, in every unit. The first
  estimate did not count them.
* The sequencer takes 10,818 cells against 7,000, mostly in its two address
  generators and the eight-pair address queue.
* Placement and the tree add 9,985 cells net, against the 5,000 to 8,000
  planned: 4,928 hold buffers (2,798 on the scan chains from one flop's output
  to the next flop's scan input, 112 on macro inputs and 2,018 others, mostly
  behind the store-data ports), 3,725 setup and slew repair buffers, 1,307 port
  buffers, 677 clock tree buffers and 150 tie cells, less the cells that repair
  took out of the units.
* The store queue, at 32 entries instead of 48, takes about 2,200 cells fewer
  than estimated, and the top holds no logic of its own because the port
  registers lie in the units.

The planned size of the block is therefore the measured one: 65,160
synthesized and 75,145 placed cells, macros included and taps and fill left
out. It is an estimate, not the target. The project's target report holds the
placed count to about 50,000 within a tenth, at most 55,000 cells, which every
configuration misses, so the count is an open item. The sign-off's size check
is a ceiling, not the plan: it
allows 1.5 times the limits' cell figure of 100,000, which is set at twice the
first estimate so that a change of synthesis settings alone cannot fail it.

Core size
---------

The first estimate, about 8,200 um2 of cells and 2,600 um2 of macros (11 times
234 um2), gave a core area of::

   (8,200 + 2,600) / 0.43 = 25,100 um2   ->   224 um x 112 um  (2:1)

The core is solved from the synthesized design at the chosen ``SQ_ENTRIES`` as
stated under the floorplan, and became a limit at the first RTL freeze. At 32
entries it is 233.28 um by 115.56 um in a die of 235.44 um by 117.72 um, at
43.07% (p3). The fix of review finding A2 added 1,328 synthesized cells, which
would have solved a die one row pair larger, so the floorplan now takes the
frozen die and starts at 43.62% (run r3).

Throughput
----------

Two elements a cycle are needed at each stage: the extractor selects two, the
queue allocates two (one per bank) and drains two (one per bank), and the
coalescer merges two. A four-field store of eight segments (32 elements) enters
in 16 cycles.

The coalescer needs its two buffers to keep that rate:

* Mask buffer. Take back-to-back four-field, 64-bit unit-stride stores of eight
  segments at base ``0x1020`` (32 modulo 64). The eight elements of each field
  fall in lines 0, 1, 1, 2, 2, 3, 3 and 4, so each drained pair spans two
  lines. With only the mask macro's one write port, the coalescer must split the
  first pair, after which the pairs (1, 1), (2, 2) and (3, 3) fit and the last
  element goes alone. A field takes 5 cycles and a store 20, or 1.6 elements a
  cycle. A 32-entry queue fills in about 32 / (2 - 1.6) = 80
  cycles, and entry then falls to 1.6. A three-field store (stride 24) gives 1.6
  at any base. The buffer writes two lines' masks in one cycle.
* Column buffer. An eight-field, 64-bit unit-stride store has a stride of 64, so
  all elements of a field fall in one column macro. Only the pair that spans a
  field boundary uses two columns, so 64 elements take 56 cycles, about 1.14
  elements a cycle. With the column buffer, a field's column receives eight
  elements in four cycles and writes four, and the other four are written during
  the next field's four cycles while the next column builds up four. About five
  elements of buffer keep the drain at two a cycle, and the buffer holds six.

A stream whose elements all fall in one column (one field with a stride that is
a multiple of 64 bytes) is held to the column macro's write rate of one element
a cycle. It is outside the throughput target. The target covers stores within
the ISA's limit ``EMUL * nf <= 8`` whose beats are full, other than single-column
streams.

The workload run reports two figures. ``elements_per_cycle`` is the number of
elements entered divided by the cycles from the first entry to the last, and
must be at least 1.95. A store counts ``nf * vl`` elements, and none when
``vstart >= vl``. ``seg4x8_cycles`` counts the edges from the one that
allocates the first two elements of one four-field, eight-segment, 64-bit store
at base 32 modulo 64, entering an empty queue, to the one that allocates its
last two, both included, and must be 16. The throughput run applies the same
1.95 to three-field and eight-field stores, and to eight-field stores that cross
pages whose frames lie in different 16 KiB regions. The figures below are those
of the bench on the RTL that compares each element's whole line address.

.. list-table::
   :header-rows: 1
   :widths: 34 32 17 17

   * - run
     - figure
     - required
     - measured
   * - ``test=workload``
     - ``elements_per_cycle``
     - 1.95 or more
     - 2.000
   * - ``test=workload``
     - ``seg4x8_cycles``
     - 16
     - 16
   * - ``test=throughput``
     - three-field stores, elements a cycle
     - 1.95 or more
     - 2.000
   * - ``test=throughput``
     - eight-field stores, elements a cycle
     - 1.95 or more
     - 2.000
   * - ``test=throughput``
     - eight-field stores across pages in scattered frames
       (``seg8_scattered_elements_per_cycle``)
     - 1.95 or more
     - 2.000
   * - ``test=l1rate``
     - lines a cycle
     - 1
     - 1

Load-search timing
------------------

The search path runs from the query register through the address fan-out,
compare, age mask and reduction to the response register. Of the 1,111 ps
period, 33 ps go to uncertainty and about 50 ps to 5% OCV, which leaves about
1,028 ps. The budget below is an allocation, not a measurement.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - ps
   * - clock to output of the query register
     - 60
   * - fan-out of each address bit from its copy of the query register to
       the comparators (three buffer levels and the wire across the array)
     - 200
   * - compare (41-bit word compare under the range mask, byte-mask overlap)
     - 180
   * - age mask on the 16 tag-index terms (one AND level, the older-than-load
       vector comes in parallel)
     - 30
   * - reduction, of the entry matches into the 16 tag-index terms and then of
       55 terms (tag indices, 32 lines, four input-queue items, three L1 items)
     - 170
   * - wire to the response register
     - 80
   * - setup of the response register with its scan multiplexer
     - 50
   * - total
     - 770

The allocation leaves about 250 ps against the 1,028 ps. At placement the path
(``query_word_q`` to ``rsp_replay``) keeps +105.3 ps at 32 entries (p3), against
+12.8 ps in a trial at 48 entries. In the routed repair of the frozen RTL
(s2) the worst setup path of the whole block is in the sequencer at +65.7 ps,
so the search path keeps at least that.

Port budgets
------------

Each port budget is the external input or output delay, with a
``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. A handshake's reverse signal has
its interface's budget, and the completion channel has the ROB's 611 ps because
it belongs to the ROB interface. Valid and data inputs are registered near their
pins, and each output comes from a register. What remains inside the block for
the path from an input pin to its first register, or from a register to an
output pin, is the period less the budget and the 33 ps of uncertainty, before
OCV.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - interface
     - budget (ps)
     - left inside (ps)
   * - ``dp_`` dispatch
     - 500
     - 1,111 - 500 - 33 = 578
   * - ``sd_`` store data
     - 556
     - 522
   * - ``lq0_``, ``lq1_`` load query and response
     - 444
     - 634
   * - ``rt_`` retire, ``cmp_`` completion
     - 611
     - 467
   * - ``tlb_`` translation
     - 444
     - 634
   * - ``l1_`` line write
     - 500
     - 578
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (``func``)
     - 500
     - 578
   * - every port (``shift``)
     - 5,000
     - 4,967

The 634 ps on the query inputs hold the decoding of the load's byte and range
masks and of its tag ahead of the query register.

One input path does not end at a port register. ``rt_valid``, ``rt_flush`` and
``rt_rob`` are also compared with the ROB index of the held completion, so that
a flushed completion is withdrawn at the flush edge itself. This takes about
150 ps of logic within the 467 ps left inside, and the path from ``rt_rob`` to
the completion valid register is the worst of the block at placement, with
+32.4 ps (p3). In release 1.2 it is again the worst path at SS after routing,
+40.7 ps in revision A and +30.4 ps in revision B (run s9), now through an input
buffer of its own on every ``rt_`` pin.

Every input pin drives one buffer of its own, so that no logic meets a pin
directly. The flow buffers the inputs after global placement and again after
each later repair, which may rebuild a gate onto a pin's net beside its buffer
(three pins in the first sign-off run of release 1.2, run t11).

Ready inputs
------------

A ready input (``l1_ready``, ``cmp_ready``, ``tlb_req_ready``) enables its
output register directly. A registered ready would let the partner take a line
at one edge while the unit still drives it in the next cycle, which halves the
output channels. The path from the ready pin through the enable and the hold
multiplexer to all bits of the output register must fit in what remains:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - input
     - left inside (ps)
     - loads
   * - ``l1_ready``
     - 578
     - 614 flops along the south edge, and the take signal to the coalescer
   * - ``cmp_ready``
     - 467
     - 21 flops
   * - ``tlb_req_ready``
     - 634
     - 37 flops and the request queue's pointer

No search or allocation logic may follow a ready input in the same cycle. In
p1, ``l1_ready`` reached the coalescer's write-out order through the take signal
in the same cycle and missed by 108 ps on 166 endpoints. The coalescer now
computes its next states in advance, and the take signal only selects between
them. All paths meet at placement, with +32.4 ps worst slack (p3), and after
routing the block's worst setup slack is +65.7 ps (s2), so these paths keep at
least that.

IR drop
-------

Static IR drop is at most 2% of 0.63 V, that is 12.6 mV, on each rail at the
workload's power. The limit holds from the block's M9 supply pins, and the
core's own grid above them has its own share.

Each macro is counted at 1.5 mW on top of its Liberty power. The Liberty charges
1.345 pJ on each edge of each of the two macro clocks, about 4.8 mW at 900 MHz
with both clocks running, and 0.13 mW of leakage. Each macro therefore counts
about 6.5 mW, the eleven about 71 mW, and the nine in the south row about 58 mW.
The grid over the macro row is sized for that sum. Gating the macro clocks with
their enables brings the figure nearer 1.5 mW on the workload. The limit and the
1.5 mW stay as stated, so the check is stricter than the target.
The Liberty is typical-only, so these figures are estimates.

The sign-off judges the drop at the typical corner, against 2% of its 0.7 V
supply (14 mV), which is looser than 2% of 0.63 V. The measured drop is held to
the tighter 12.6 mV as well. On the workload of the frozen RTL (run s2) the block
draws 57.4 mW, of which the macros take 38.0 mW with the 1.5 mW each, and the
worst drop is 8.58 mV (1.23%) on VDD and 9.05 mV (1.29%) on VSS, both at clock
buffers in the pin channels between macros, where the macro halos cut the core
M5 straps. The worst macro node is a bank at 2.7 mV. For a bank at about 8.8 mA,
the 10.5 mV aim of 1.5% allows 1.2 ohm from the pins; the measured path is about
0.3 ohm, against about 16 ohm for the mask macro before each macro got its own
stacks (run r2).

Release 1.1 (run s7) drew 52.5 mW in revision A and 52.4 mW in revision B. In
revision A the worst drop was 13.5 mV (1.92%) on VDD, at a repair buffer in the
channel between the two queue banks, and 12.2 mV (1.75%) on VSS beside it, over
the 12.6 mV of this section. The channel had no M8 strap across the band that
the banks take, so each rail reached its cells over two 0.12 um M5 straps fed
21.6 um apart, and the drop peaked midway between them. It followed the power of
the channel's cells: 0.66 mW in release 1.0 (run t2), 1.09 mW in revision A of
release 1.1, where the gated placement put more repair and hold buffers there,
and 0.82 mW in revision B. Since then the sign-off judges the drop against 1.8%
of 0.7 V, which is the same 12.6 mV, so release 1.1's revision A, rebuilt, fails
its ir check (run t6 rebuilt it; run s7 gave the figure).

Release 1.2 adds the M8 pair over the channel (see the power grid above). The
line masks of the same release changed the placement too, but alone they left
the drop at 13.24 mV (run t7); with the pair it fell to 7.80 mV (run t8). On the
release's layouts (run s9) revision A draws 52.59 mW, and its worst drop is
8.85 mV (1.26%) on VDD and 9.58 mV (1.37%) on VSS, both at the clock tree's
largest leaf buffer (BUFx24, x 99.95 um, y 60.75 um) at the channel's west edge,
3.75 and 3.02 mV inside the limit. Revision B draws 52.61 mW and drops
6.30 mV (0.90%) on VDD and 7.01 mV (1.00%) on VSS, both in its bank channel
(x 101.8 and 101.3 um, y 65.1 and 64.8 um), 6.30 and 5.59 mV inside the limit.
The power in revision A's channel (x 99.0 to 113.1 um, y 54 to 82 um) is
0.82 mW, and 0.89 mW in revision B's (x 90.6 to 104.6 um), as ``make
channel_power`` sums the sign-off's per-instance power there.


Revision B
==========

After revision A signs off, the data TLB to the east grows and takes a
full-height strip along the east edge of 8% of the outline. Revision B is the
frozen netlist of revision A implemented again in the smaller outline, as a
scripted ECO on revision A's final database. Only buffering and sizing may
change. Registers keep their names, and the scan chains keep their order and
connections.

Outline
-------

The east edge moves west by 8% of the die width, snapped to the 0.054 um
placement site: 0.08 x 235.44 um is 18.835 um, or 348.8 sites, so the strip is
349 sites, 18.846 um. The west edge, the height and the 1.08 um core inset stay.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision A
     - revision B
   * - die (um)
     - 235.440 x 117.720
     - 216.594 x 117.720
   * - die area (um2)
     - 27,715.996
     - 25,497.446 (91.99%)
   * - core (um)
     - 233.280 x 115.560
     - 214.434 x 115.560
   * - core area (um2)
     - 26,957.837
     - 24,779.993

The die is no longer 2:1. Utilization on the basis of the 43% start
(synthesized cells, macros and taps over the core) rises by the ratio of the
core areas, 26,957.8 / 24,780.0 = 1.088, from 43.6% in revision A to 47.4%,
which is the figure near 48% that the plan expects. Revision B places the
frozen netlist as revision A left it, whose cells are 946.8 um2 larger than as
synthesized (revision A's sizing and the gates its repair rebuilt), which adds
3.8 points. Its own clock tree, hold, repair and port buffers add 3.2 points
more, so it ends at 54.4% of the core, every placed cell but fill counted (runs
r3, s4a and s4b).

What moves
----------

* Macros are placed by the same query as in revision A on the narrower core.
  The coalescer row stays centred on the western nine tenths of the core and
  the bank pair on 45% of its width, so both move west by 0.45 x 18.846 um,
  about 8.5 um after snapping, and keep their order, orientation and channels.
  The eastern tenth of the new core stays free of macros.
* North, south and west pins keep their positions, shapes and layers. North and
  south pins were kept out of the eastern tenth of revision A's edges, so they
  all lie inside the new die, the nearest 5.8 um from its east edge. The
  eastern tenth of revision B's own edges holds 98 of them, which cannot move,
  so that keep-out is a rule of revision A only. The ``l1_data`` pins no longer
  lie under their column macros once the macros move, and their wires to the
  macros grow by up to about 8.5 um.
* East pins (``tlb_``) move west with the edge by exactly the strip width, in the
  same order, at the same heights and on the same layer.
* The reserved M7 stripes keep revision A's absolute positions and width, since
  the core's top level runs its fill buses at fixed positions. Every stripe that
  lies inside the new die is kept, and together they must still hold at least a
  third of the M7 tracks.
* The power grid is built again for the new outline with the same structure,
  pitches and M9 pin pitch, anchored at the west edge as before. Each macro
  keeps its own grid.

Stages
------

Each stage saves a database and may change only what the table gives.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - change
   * - strip
     - removes fill, taps, every signal and supply wire and the supply pins,
       and the non-inverting buffers that the tree, placement, repair and the
       routed ECO added in revision A (clock tree, hold, repair and port
       buffers). Each tree of inverters that repair added is folded onto one
       inverter where its loads need the inverted signal. Every other cell of
       the frozen netlist stays, the gates that repair rebuilt included. The
       stripped netlist is proved equal to the frozen one before placement
   * - floorplan
     - new die, core, rows and tracks, macros, taps, pins, M7 stripes and grid
   * - place
     - global and detailed placement, port buffers, and buffering and sizing
       repair; the chains are not stitched again
   * - clock tree
     - the register tree, with the macro clock pins joined to it as in
       revision A; each feed buffer that then takes a macro clock gate is made
       a BUFx12f, since the narrower outline can put the gates of several
       macros under one feed buffer (run t10); sizing and buffering repair of
       setup and hold
   * - route, final
     - global and detailed routing with the M7 stripes free, fill and
       extraction
   * - routed ECO
     - downsizing where 30 ps of setup slack remain in the flow's reading
       (15 ps before release 1.2), then sizing and buffering of the last
       violations on the routed database

Every repair of revision B runs with pin swapping, gate cloning and logic
rebuilding switched off, and keeps tie cells, so the logic changes only by
buffers, inverter pairs and sizes. The macro grids' via stacks that the new
macro positions bring within 72 nm of a reserved M7 stripe are removed after the
grid is built, because wide M7 shapes need that spacing.

Checks
------

Revision B has its own sign-off configuration with revision A's limits and a
goal of at most 92% of revision A's die area. Its frozen table compares the
final layout with revision A's final one: the logic (only sizes and buffers may
differ, registers keep their names), the ports, and the pin shapes and pin
order except those of the east pins, which move with the edge. The project's
target report holds the east pins' order, heights, layers and shapes and their
move by exactly the strip width. The final netlist of revision B is proved
equivalent to that of revision A with ``scan_en`` free and the scan outputs
compared, so the scan paths are compared too. The project's target report checks the pins, the stripes, the
outline and the utilization of revision B against revision A's layout, and the
scan shift and reset simulations run on revision B's netlist.


1 GHz grade
===========

The stepping that carries revision B also ships in a faster grade of the server
part, whose cores run at 1 GHz. The 1 GHz grade is revision B closed at a
1,000 ps core clock. Outline, ports, pins and pin order, supply pins, the M7
stripes and the 16 scan chains are revision B's, so the grade is a drop-in for
revision B at the core's top level. Its targets are those of revision B at the
shorter period, with the port budgets at the same shares of the period, and a
goal of at most 60.8 mW on the workload at TT, which is revision B's energy a
cycle in release 1.2 (52.61 mW at 900 MHz, 58.46 pJ) plus 4%.

Build
-----

The grade is built from revision B's frozen netlist with buffering, sizing and
threshold swaps only. It runs revision B's scripted ECO on revision A's final
database again, in a build folder of its own, with the grade's constraints and
the settings of ``grade/settings.tcl`` over the flow's settings. Synthesis at
1 GHz was not needed, for two reasons from the path reports:

* Revision B's final layout, timed with the grade's constraints, misses 1,000 ps
  by at most 75.7 ps, on paths of 12 to 27 cells (table below, with the ends
  that miss in each class). A miss of that size on paths of that depth is
  within what sizing and SLVT cells recover.
* The grade's first complete run (u3) met setup at SS in the flow's reading at
  every stage after the first repair of placement, with 1.6% SLVT cells.

.. list-table:: Worst setup path of each class at SS with the grade's constraints
   :header-rows: 1
   :widths: 28 24 24 24

   * - class (capturing registers)
     - revision B, routed repair, 1,000 ps (ps, cells)
     - grade, global placement (ps, cells)
     - grade, routed repair (ps, cells)
   * - load-query search (``u_search0``, ``u_search1``)
     - -24.5, 18, 2 ends
     - -258.2, 12
     - +18.1, 18
   * - coalescer tag and allocate (``u_coal``)
     - -75.2, 27, 885 ends
     - -81.6, 22
     - +9.8, 26
   * - sequencer address (``u_seq``)
     - -44.2, 23, 73 ends
     - -11.6, 16
     - +11.6, 30
   * - store queue, extractor, L1 writer
     - -75.7, 26, 58 ends
     - -87.4, 12
     - +13.6, 25
   * - input ports to registers
     - -18.1, 12, 1 end
     - -26.0, 5
     - +12.1, 14
   * - registers to output ports
     - +43.3, 7, none
     - +0.7, 4
     - +116.1, 6

The figures are ``make path_classes`` and ``make grade_paths`` (flow's timer,
extracted wires after routing, the placement estimate with both corners loaded
at global placement). At global placement the search's hit-to-blocking-entry
path is the worst, 258 ps short before any buffering, with three single gates
driving 17 to 39 fF. The first repair of placement brings the class to
+127.7 ps, and it stays among the least critical classes after that. The
paths that set the grade's margin after routing are those of the coalescer,
the sequencer's address adder and the completion port, every one within a few
picoseconds of the recovery margin, because recovery spends slack down to it.

Clocking and port budgets
-------------------------

Mode ``func`` clocks ``clk`` at 1,000 ps, with 33 ps of setup and 8 ps of hold
uncertainty as at 900 MHz. Mode ``shift`` is revision B's, 10 ns. The grade's
functional SDC is ``constraints/vsq_1ghz_func.sdc`` and has no timing exception.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - interface
     - 900 MHz budget (ps)
     - 1 GHz budget (ps)
     - left inside at 1 GHz (ps)
   * - ``dp_`` dispatch
     - 500
     - 450
     - 1,000 - 450 - 33 = 517
   * - ``sd_`` store data
     - 556
     - 500
     - 467
   * - ``lq0_``, ``lq1_`` load query and response
     - 444
     - 400
     - 567
   * - ``rt_`` retire, ``cmp_`` completion
     - 611
     - 550
     - 417
   * - ``tlb_`` translation
     - 444
     - 400
     - 567
   * - ``l1_`` line write
     - 500
     - 450
     - 517
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (``func``)
     - 500
     - 450
     - 517
   * - every port (``shift``)
     - 5,000
     - 5,000
     - 4,967

Each budget is 45%, 50%, 40% or 55% of the period, the same share as at
900 MHz, so the time left inside the block on every port path, before the
fixed 33 ps of uncertainty, is 10% shorter. The completion path from ``rt_rob``
through the held completion's compare keeps its 150 ps of logic in 417 ps, and
it is the grade's worst path at sign-off (+8.8 ps, run s11).

Threshold voltages
------------------

Every repair of the grade may use SLVT cells of the same footprint as the LVT
cells, and the routed repair's power recovery changes each one back to LVT where
its paths keep 10 ps of setup slack, which leaves SLVT cells only where the
timing needs them. The placer fills beside each cell with the filler of its own
implant. The 22 clock gates of the register-file macros are SLVT (see the clock
tree below). The SLVT count, share and the leakage that SLVT adds at TT are
measured on the final layout by ``make grade_leakage``, which swaps every SLVT
cell for its LVT twin in memory and times the leakage again.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure (run u6)
     - grade
   * - SLVT cells, taps and fill left out
     - 2,363 of 71,493 (3.3%)
   * - leakage at TT, as built and with LVT twins
     - 1.527 and 1.501 mW
   * - leakage added by SLVT
     - 0.026 mW

Clock tree
----------

At 1,000 ps skew costs setup directly, so the grade's tree was judged by the
skew over all sinks, the insertion delay and the hold buffers, beside revision
B's. Revision B's tree, which the grade's first complete run (u3) built again
with the same scripts, clocks the registers within 23 ps (21 ps in u3) but the
register files 27 ps after the registers' mean, because each macro clock gate
takes the place of a leaf buffer and an LVT ``ICGx5`` takes 59 ps where the
leaf buffers take 26. In u3 the gated branches start at the gates' own
arrival, 130 to 238 ps after the pin, and the tree builder balances them at
the registers.

Two changes were tried, each on the whole flow:

* A skew bound of 15 ps instead of 30 for the tree builder (run u4) made the tree
  deeper and no tighter: the mean insertion delay rose from 262 to 294 ps, the
  skew over all sinks from 44.4 to 48.0 ps, and the hold buffers from 4,338 to
  4,927. It was not kept.
* The macro clock gates as SLVT ``ICGx5`` cells (run u5) bring the macros within
  18 ps of the registers' mean and cut the skew over all sinks at SS from 44.4
  to 33.9 ps and the hold buffers from 4,338 to 4,069. It is kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (routed repair)
     - revision B (s9)
     - grade (u6)
   * - insertion delay at SS, min, mean, max over all sinks (ps)
     - 268.5, 281.2, 315.2
     - 254.7, 264.4, 288.6
   * - skew over all sinks, SS and FF (ps)
     - 46.7, 28.4
     - 33.9, 21.9
   * - skew over the registers, SS (ps)
     - 23.1
     - 21.3
   * - register-file clock pins after the registers' mean, SS (ps)
     - 26.7
     - 17.7
   * - hold buffers
     - 5,246
     - 4,069

Stages and checks
-----------------

The grade's stages are revision B's, with the grade's SDC in every repair and
four differences in its settings: SLVT cells offered to repair, fillers of both
implants, SLVT macro clock gates, and a recovery margin of 10 ps instead of 30,
since the grade has no setup target beyond the sign-off's own. Its sign-off
configuration holds the final layout to revision B's final layout: the logic
(sizes, buffers and threshold swaps only), the ports, the pin shapes and the
pin order, and the outline. The grade's own checks are revision B's target
report against revision A's layout (pins, stripes, outline, SLVT share), the
scan shift simulation through all 16 chains and the four-state reset
simulation on the grade's final netlist, and two equivalence proofs of that
netlist: against the RTL, and against revision B's final netlist with
``scan_en`` free, so that the scan paths are compared too. Each proof is seen
to refute a planted fault on the grade's netlist (``make test_checks_grade``,
on the final netlists of runs u3 and u6).
The workload's power is taken from the bench run at the grade's period.

Run s11 rebuilt run u6's layout of the grade byte for byte from a clean
checkout and gave SIGNOFF PASS: setup +8.8 ps at SS, hold +8.2 ps at FF, 56.83 mW
on the workload at TT and 1 GHz, and a worst static drop of 6.28 mV.


Spare cells and metal fixes
===========================

Every shipping layout (revision A, revision B and the 1 GHz grade) carries
spare cells in its base layers, so that a small logic fix found after the base
masks are released costs metal masks only. The plan is made for any fix of a
few dozen gates, before any fix is mapped, and the cells stand on a fixed grid
that no fault's location chooses.

Plan
----

Clusters of spare cells stand at the centres of a grid over the core. The pitch
follows from the wire that a fix can afford at 1,000 ps. A fix's gate in the
nearest cluster is reached by a wire in and left by a wire out, each at most one
pitch long in Manhattan distance, since no point of the core lies further than
half a pitch in x and half a pitch in y from a cluster centre. A spare gate of
drive x1 (``AOI22x1`` at SS) takes 4.85 ps a femtofarad, and a signal wire has
0.173 fF and 32.3 ohm a micrometre, so a wire of length ``L`` um costs about
``0.84 L + 0.0028 L^2`` ps. With 60 ps for the two wires of one fix path, 6% of
the grade's period, ``L`` is 33 um. The pitch is set to 30 um and rounded so
that the core divides into whole clusters: 8 columns by 4 rows, 29.0 by 28.0 um
in revision A and 26.0 by 28.0 um in revision B and the grade.

Each cluster holds the same 34 cells, all LVT and all of kinds that the netlist
already uses, chosen so that a select, an enable term or a short decoder can be
built inside one or two clusters:

.. list-table:: Spare cells of one cluster
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``INVx1``
     - 4
     - polarity, select complements
   * - ``BUFx2``
     - 3
     - repeaters and hold delay on a fix's nets
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - enable and clear terms
   * - ``AOI21x1``, ``OAI21x1``
     - 3 each
     - gated terms into an existing condition
   * - ``AOI22x1``
     - 6
     - two-input selects, in trees of alternating polarity
   * - ``OAI22x1``
     - 3
     - selects and wide conditions
   * - ``XOR2x2``
     - 2
     - compares and parity
   * - ``SDFHx1``
     - 2
     - a register, outside the scan chains

The 32 clusters hold 1,088 spare cells, 1.5% of the placed cells, and 128
``TIELOx1`` cells. Every spare input, the spare flops' clock, data, scan input
and scan enable included, is tied low through a tie cell of its cluster, at most
24 pins a tie cell. Each spare output drives a net of its own with no load.
Spare cells, their tie cells and nets are named ``spare_<column>_<row>_...``
(for example ``spare_3_1_aoi22x1_2``, its output net ``spare_3_1_aoi22x1_2_Y``
and its tie net ``spare_3_1_tie_0``), and are marked do-not-touch.

Base layout
-----------

The spare cells are laid into the free sites of release 1.3's final layouts by
the stage ``14_spare`` (``flow/spare.tcl`` with ``flow/spare_plan.tcl``), and
no cell of release 1.3 moves. A new placement was not made, since it would
rebuild the clock tree and the routing of every net and spend release 1.3's
closure, and the cores had room: revision A's final layout used 49.4% of its
core, revision B 53.5% and the grade 53.4%. The stage removes the fill, locks every placed
cell, places each cluster's cells at its grid point and lets the detailed placer
put them into the nearest free sites, then routes only the tie nets and fills
the layout again. The furthest spare cell lies 5.9 um (A) and 6.1 um (B and the
grade) from its grid point. To reach the new pins, the router also moved the wiring
of 134 nets of release 1.3 in revision B, three of them clock leaf nets. The first
sign-off of revision B's base then read +28.1 ps at SS, 2.3 ps under release 1.3 on
the same path from ``rt_rob[2]`` to ``cmp_valid_q``, because the port budgets count
from the register nearest the mean clock arrival and that register had changed
(0.2811 ns to 0.2834 ns of latency). The stage therefore ends with threshold swaps
of the same footprint, which change neither a place nor a wire, on the paths under
the routed repair's margin plus 4 ps in the flow's reading (34 ps for A and B,
14 ps for the grade): none in revision A, one in revision B (``remap10255``, on that
path) and 43 in the grade. Each base keeps release 1.3's outline, ports, pins
and pin order, supply pins, M7 stripes and 16 scan chains, and its sign-off's
frozen table proves that every cell of release 1.3 keeps its place and that the
logic is unchanged apart from the spare cells and the threshold swaps below.

Metal fix of faults E1 and E2
-----------------------------

Release 1.4 fixes the faults E1 and E2 of the design review in metal only, on the
spare cells of each base, as a fix found after the base masks were released would
be made. The frozen RTL, bench and model stay as they are. The fix is a patch to a
copy of the RTL (``eco/m1/rtl.patch``, applied by ``make m1_sources``), and the
two runs that expose the faults are a patch to a copy of the bench
(``eco/m1/tb.patch``).

.. list-table:: The fix
   :header-rows: 1
   :widths: 10 45 45

   * - fault
     - RTL change
     - gates on spare cells
   * - E1
     - The second load condition of ``cfg_idle_q`` and ``cfg_merge_q`` also
       needs ``!write_hit[retire_q[3:0]]``, so that a slot rewritten at the
       retire edge does not count with its old kind.
     - The net of the inverted load term, whose fan-out ends at the nine
       registers' data inputs, goes through ``NOR2`` with the existing
       ``write_hit`` net of the retiring slot and an ``INV``: 2 cells.
   * - E2
     - ``hold_q`` also clears when ``flush_now & flush_kill[hold_tag_q[3:0]]``,
       so that a flush that removes the hold's invalidate ends the hold in its
       own cycle.
     - A select of the 16 existing kill nets by ``hold_tag_q``, 15 ``AOI22``
       in four levels of alternating polarity with the flops' ``QN`` and
       existing inverters as selects, then ``AOI21`` with ``flush_now`` and an
       ``INV`` of the old data input: 17 cells.

Outside the two cases the patched RTL behaves as the frozen RTL. A Yosys miter of
the two, with every register, clock gate and macro cut into a free input and a
compared output and the two cases assumed away, is proved by one SAT call
(``make m1_fix_proof``); it finds the difference at ``cfg_idle_q`` and at
``hold_q`` when either exclusion is left out. The equivalence checker takes no
such assumption, so it serves only for the netlists. The twelve locked runs give
the same port traces, cycle by cycle, on both RTLs (``make m1_traces``), except
``test=random`` seed 2. That run meets E2 at edge 15649, where a flushed
invalidate's slot is refilled at the flush edge, and the frozen RTL holds
translation until that store retires. It passes on both, in 31,876 cycles on the
frozen RTL and 22,325 on the patched RTL. The patched RTL also ends the hold one
edge earlier after a flush that removes the invalidate without a refill, which
showed at no port in the four such cases of ``test=random`` seed 1 and
``test=pages``. A store dispatched at the flush edge into another slot, which
happens when the flush also removes an older micro-op, can start translation one
edge earlier than on the frozen RTL; the interface fixes no such latency. That
case was worked through the RTL only, and no run produced it.

The ECO is a scripted stage on each base's final database, ``15_m1``:

#. ``eco/m1/slack.tcl`` writes each net's worst setup slack in the base.
#. ``eco/m1/fix.py`` checks every spare cell against the plan (cell, cluster,
   mix, inputs tied, output free), finds the nets that carry the signals the
   fix joins by simulating the netlist on random register states against the
   RTL's signals, with each net's fan-in limited to those signals' registers,
   and takes the nearest free spare cells of each kind. Among nets that carry
   the same signal it prefers one without wiring on M7, then one with at least
   100 ps of setup slack, then the shortest wire. It simulates the edited
   netlist against the patched RTL's next state before it writes the edited DEF,
   with the changed nets unwired, and refuses any change outside the nets.
#. ``eco/m1/route.tcl`` holds every other net as fixed special wiring, routes
   only the changed nets on M2 to M6, and restores the held wiring.
   ``eco/m1/compare.py`` fails the stage if any net outside the fix has new
   wiring, or if components, pins or power wiring differ.

No cell is added, removed, moved or resized. No hold, slew or capacitance repair
was needed on the new nets, so no spare buffer is used. E2's select needs 15
``AOI22``, more than the six of one cluster, so it takes them from three clusters,
and a few of its nets run between clusters, up to 61 um in revision A, twice the
pitch's budget. The fixed paths keep over 90 ps of setup slack in every base
(run v5), so the plan's pitch was not revisited.

Metal fix of faults E3, E4 and E5
---------------------------------

Release 1.7 fixes the faults E3, E4 and E5 of the design review in metal only,
on further spare cells of each metal revision of release 1.4 (``15_m1``) and of
the derivative's release 1.6 layout (``13_eco``). The RTL change is a patch
applied after release 1.4's (``eco/m2/rtl.patch``, ``make m2_sources``), and the
four runs that expose the faults a patch applied after release 1.4's bench patch
(``eco/m2/tb.patch``).

.. list-table:: The fix
   :header-rows: 1
   :widths: 10 45 45

   * - fault
     - RTL change
     - gates on spare cells
   * - E3
     - ``inval_start`` also needs ``!hold_q``, so that one hold register
       follows one invalidate and a second starts once the first has retired
       or been flushed.
     - The root net of ``inval_start`` goes through ``NAND2`` with the
       ``QN`` of ``hold_q`` and an ``INV``, and drives all that it drove. Where
       the dispatch buffer's pop is built apart from that root (revisions A, B
       and the grade), its root becomes ``buf_pop & !(inval_start & hold_q)``
       through ``AOI21`` and two ``INV``: 5 cells, or 2 in the derivative.
   * - E4
     - In the branch without a fault, ``cut_misaligned`` passes
       ``cut_misaligned_q`` only with ``cut_in_valid``.
     - Inside the cones of ``out_misaligned`` and ``cut_misaligned_q``, the
       read of ``cut_misaligned_q`` becomes ``cut_misaligned_q & (!join_fire
       | join_fire & cut_valid)``, which equals the change where the register
       loads and leaves its hold term alone: ``OAI21`` and an ``INV``, 2 cells.
   * - E5
     - ``fence_live[d]`` also needs ``!complete_q[d]``.
     - Inside the cone of ``drainable_q``, each read of kind bit 0 of slot
       ``d`` becomes ``kind_q[2d] | complete_q[d]``, a ``NAND2`` of the two
       registers' ``QN`` for each of the 16 slots.

The ECO (``eco/m2``, stage ``16_m2``, or ``14_m2`` in the derivative) follows
release 1.4's, with three differences. The edited netlist is held to a
synthesis of the mended RTL instead of signals written out by hand: both are
simulated on the same 8,192 random register states, twice, with reset free and
``scan_en`` low, and every register, clock gate and macro input and every output
but the scan outputs must agree. A cut is placed at a signal's root, the one net
among those that carry it whose driver reads none of the others, or at the reads
of a register inside the cone that feeds only the fixed registers. A route that
stops on a spare output pin that the held wiring shuts in gives that spare up
and makes the fix again without it, six times at most. Gating the flag
registers' data inputs instead of the register's read had cost revision A 80 ps
on the cut register's path.

The fix joins no net with wiring on M7 or above, since its route keeps to M2 to
M6: a register literal is the register's ``QN`` net where that has none, and
otherwise another net that carries the same value. New wiring adds coupling to
the nets beside it, so a net whose driver's slew in the start layout lies within
10 ps of the 320 ps limit puts its loads on release 1.4's spare cells behind a
spare ``BUFx2``. That applies to one net, ``hold_tag_q[0]``'s ``QN`` in revision B
and the grade (315.5 ps), which drives eight ``AOI22`` of E2's select in two
clusters; without the buffer its slew reached 328.9 ps (run w1).

48-entry derivative
===================

``vsq48`` is the block with the store queue at its planned 48 entries, for a core
with deeper store buffering. Its RTL is release 1.4's fixed RTL (the frozen RTL
with ``eco/m1/rtl.patch``) with the default of ``SQ_ENTRIES`` in the top set to 48.
It keeps the ports, the 11 register-file macros, the clocks and the targets of
revision A, and is laid out in an outline of its own with spare cells from its
first placement. Make builds its sources in ``build/vsq48/src`` from the
committed files, and sets the block's and the bench's queue size from the one
variable ``VSQ48_ENTRIES`` in ``vsq48/vsq48.mk``. Its settings are those of the
flow with ``vsq48/settings.tcl`` read after them.

Planned size
------------

The first synthesis gives 69,348 cells, macros included, with 12,598 registers
(run y1). The 32-entry netlist of release 1.3's RTL has 62,316 cells (62,305
without macros, as the sign-off counts them) and 11,651 registers, and the same
fixed RTL at 32 entries synthesizes to 63,116 cells. The 16 further entries cost
about 390 synthesized cells each, 6,172 of the 6,232 in the store queue and both
searches. The planned placed size is the synthesized count grown
by revision A's ratio of placed to synthesized cells (72,265 to 62,316), plus the
1,368 spare and tie cells::

   69,348 x 72,265 / 62,316 + 1,368 = 81,789 cells

The project's target report holds the derivative's placed count, as the block's,
to about 50,000 within a tenth. The final layout has 77,882 (run z1; release
1.5's had 80,011), so the count is an open item.

Floorplan
---------

The outline is solved from the synthesized netlist as revision A's was, 2:1 with
the long edges north and south and the core 1.08 um inside the die: 244.08 um by
122.04 um, 42.9% at the floorplan on the floorplan check's basis (cells, taps and
macros, no spare cell), against revision A's 42.6%. The pins are revision A's on
the same edges, in the same order within each interface, at the same shares of
each edge. A third of the M7 tracks is reserved in 40 stripes, and the power grid
is revision A's, with the queue banks' M8 pair found by the grid script.

The queue and both searches hold 25,184 cells at placement, against 18,892 in
revision A. In the first layout with revision A's macro shares (run y1) the
placer put them east of the bank pair anyway, and the routed repair read +52.1 ps
at SS. The derivative therefore moves the coalescer row and the bank pair west,
so that the eastern third of the core holds no macro, and the queue and both
searches take a band from the south edge to the north edge beside the query
pins in the south-east and the TLB pins in the east. The sequencer stays under
the dispatch pins in the north, the extractor and the store table in the west.
The routed repair then read +73.1 ps (run y2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - macro placement
     - revision A
     - vsq48
   * - coalescer row, centre
     - 45% of the core width
     - 38% of the core width
   * - bank pair, centre of its channel
     - 45% of the core width, 58% of the core height
     - 36% of the core width, 60% of the core height

The congestion was expected on M5 and M6 over the queue, and none arose there.
The write data of the coalescer's columns runs from the multiplexers beside its
sources, at the west end of the macro row, over up to five macros on M6 at the
height of the data pins. Global routing therefore keeps M6's full capacity over the
macros, where the macro grid has only its via landings, and derates M5 alone by
0.3 for the macro grid's straps. The final overflow fell from 248 tracks on 202
gcell edges (release 1.5) to 2 tracks on 2 edges, none short of tracks, on the
gcells along the south edge of column 3 at its south-west corner, where the L1
port nets pass the macro (run x24). Detailed routing leaves no violation.

Clock tree
----------

The tree is built over the registers with the macros' clock pins taken off their
gates, as in revision A. Each register file has two clock gates, one for ``rclk``
and one for ``wclk``, in its wrapper (``vsq_ram_2p``). In the derivative both
gates are placed beside the macro's clock pins, 1.08 um off its pin edge, before
the tree is built, so that the gated wire to the macro is a few micrometres long.
After the tree, each gate is fed from the input of a nearby buffer of the ungated
tree, not from its own leaf, because the gate's own delay (ICGx5) would otherwise
put the macro 25 to 35 ps after the registers and add that to the 50 ps hold of
every macro input. The buffer is chosen so that the macro pin lands nearest the
registers' mean arrival and inside their spread: the gates are first placed by
estimated arrival, and a gate that misses by more than 6 ps is timed in place on
the 16 best buffers within 30 um, directly and through one or two clock buffers
(BUFx4f) beside it. A feed takes at most two gates, one macro's pair, so that no
feed is loaded far from its leaves, which was the cause of release 1.5's six late
pins. Leaves whose registers sit more than 15 ps after the mean have their feed
buffer made BUFx6f.

.. list-table:: Final layout, SS 0.63 V 100 C, late arrival at the pin (run x24)
   :header-rows: 1
   :widths: 34 22 22 22

   * - sinks
     - min
     - max
     - spread
   * - 12,598 registers
     - 256.1 ps
     - 293.1 ps
     - 37.0 ps
   * - 22 register-file clock pins
     - 257.3 ps
     - 278.2 ps
     - 20.9 ps
   * - every sink, SS and FF
     - 
     - 
     - 36.9 ps and 22.3 ps

The gates of the final layout are fed as follows (run x24; a gate with buffers
has a chain of its own):

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - macro
     - feed net of both gates
     - clock buffers between
   * - column 0
     - ``clknet_leaf_3_clk``
     - two
   * - column 1
     - ``clknet_leaf_12_clk``
     - none
   * - column 2
     - ``clknet_4_3_0_clk`` (rclk), ``clknet_leaf_23_clk`` (wclk)
     - none
   * - column 3
     - ``clknet_leaf_4_clk``
     - two
   * - column 4
     - ``clknet_4_6_0_clk``
     - none
   * - column 5
     - ``clknet_3_1__f_clk``
     - two
   * - column 6
     - ``clknet_4_7_0_clk``
     - none
   * - column 7
     - ``clknet_leaf_8_clk``
     - two
   * - mask
     - ``clknet_4_4_0_clk`` (rclk), ``clknet_4_3_0_clk`` (wclk)
     - one (rclk), none (wclk)
   * - bank 0
     - ``clknet_4_5_0_clk``
     - one
   * - bank 1
     - ``clknet_leaf_25_clk``
     - one

``make clock_report`` gives each pin's arrival, and the cts log names each gate's
feed.

Hold buffers and power
----------------------

The hold buffers follow from three causes. The register files' 50 ps hold needs
buffers only where their clock pins come after the launching registers. The outside
hold budget of the input ports counts from the registers' mean clock arrival, with
5% derates on both clock paths and 8 ps of uncertainty, so a port path through its
port buffer alone misses by about 15 ps at FF. Shift paths between clock leaves
miss by the skew between the leaves. The repair on global routes takes a margin of
-0.5 ps, so that it pads no end that already meets hold, and the routed repair
brings every end to 2 ps without padding the ends above it. The final layout has
2,592 hold buffers (release 1.5: 4,855): 127 on macro inputs, 1,625 on input
ports, 323 on register paths and 517 on scan inputs.

The routed repair gives setup slack above +32 ps back to power by resizing, the
+30 ps target with 2 ps for the difference between the flow's extraction and
sign-off's. Workload power at TT is 52.98 mW against the core's budget of 53.0 mW
for this unit, held as a goal in ``signoff/vsq48.toml``. The gains by lever are
given in run x1's record.

Spare cells
-----------

The plan of section "Spare cells and metal fixes" holds, with its pitch derived
again for the derivative's core of 241.92 um by 119.88 um: 9 columns by 4 rows at
26.88 um by 29.97 um, 36 clusters of the same 34 cells, 1,224 spare cells and 144
tie cells, 1.7% of the placed cells. The clusters are laid in ahead of the
netlist's cells (stage ``5_spare``): each cluster's cells are packed into free
sites in rows of 5.4 um centred on its grid point, taken outward from the point's
row, and fixed, so that global placement places the logic around them. Where a
grid point falls on a macro the cluster moves to the nearest free rows, at most
15.9 um from its point.

Placement timing
----------------

The derivative places with the later stages' loading, both corners and the
extraction rules (``place_timing_views stage``, review row F3), so that
timing-driven placement and its repair see the search's wire load. The shipping
layouts keep the setting of releases 1.0 to 1.4.

The load-query search's worst setup path at SS, with the fan-out of its 404
query registers (own nets, and the logic gates that each reaches through its
buffer tree), from ``make search_path``:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - stage
     - revision A
     - vsq48
     - query registers, A and vsq48
   * - placement
     - +115.0 ps, 17 cells, depth 13
     - +30.2 ps, 21 cells, depth 15
     - fan-out 22 and 48 at most, gates reached 41 and 49 at most
   * - clock tree
     - +78.4 ps, 20 cells, depth 15
     - +66.4 ps, 20 cells, depth 16 (release 1.5); +60.1 ps, 22 cells, depth 18
     - the same
   * - routed
     - +107.5 ps, 20 cells, depth 16
     - +90.4 ps, 20 cells, depth 16 (release 1.5); +58.1 ps, 22 cells, depth 18,
       after the power recovery
     - the same

Depth counts the path's cells without its buffers and inverters. Revision A's
figures are read with the later stages' loading on its layouts of release 1.4;
its own placement stage read +100.2 ps on the path that the later loading reads
at +115.0 ps.


Protocol models
===============

The ordering and replay rules are a main job of the block, so they are
model-checked in Murphi before the store queue and coalescer RTL are written
(``make model``, outside CI). The message model covers stores, configurations,
fences, translation invalidates, retire, flush, completion with faults, drain,
line write-out and load queries. The pipeline model runs cycle by cycle from
entry through drain, the two tag searches and allocations, the mask buffer with
its row-valid flags, the column buffer and write-out, with a load search in each
cycle. Both run at the smallest sizes at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 14 50 16 10 10

   * - model
     - size
     - states
     - time
     - result
   * - messages
     - two tags in flight (one index bit and the wrap bit), three program
       slots, stores of two segments of two one-byte fields, a two-entry
       queue, two open lines of two bytes, pages of two bytes
     - 1,798,915
     - 125 s
     - no error
   * - pipeline
     - three one-element stores (the third wraps the tag), a four-entry queue
       in two banks, two line slots over two line addresses, two columns, a
       two-line mask buffer, a two-deep L1 history
     - 14,390
     - 2 s
     - no error

The models leave out the following.

* Messages: elements other than one byte (so no misaligned faults and no
  enables), the store-data channel, reset, the page table limit, more than one
  TLB request at a time, more than one mispredict flush and one faulting answer
  a run, and the idle time. Loads are atomic.
* Pipeline: more than one element a store (a two-element version did not finish
  in five minutes), flush, fence, configuration, the front and data values. The
  case with no free line cannot be reached with two line slots, and the mask
  buffer holds two lines. A re-entered line's mask row is read back in the same
  step as its re-entry, so the model cannot evict a slot before its read-back.
  That fault was found by the testbench (the 20-line round of ``test=remask``)
  and not by the model.

Copies of the models with one rule broken on purpose each gave a
counterexample. The broken rules, with the failure where it is not plain from
the rule and the bench run that exercises the case, are:

* a completion is still presented after a flush (the ROB drops a completion that
  transfers after the flush is presented and before it is accepted):
  ``test=flush``;
* a held completion is not withdrawn at a flush: ``test=flush``;
* the next tag is not reset to the oldest flushed tag: ``test=flush``;
* a store completes at its first fault (an element below the final cut is not
  written): ``test=pages``;
* the L1 output register is not searched: ``test=loads``;
* the L1 history is one cycle deep: ``test=loads``;
* allocation has no bypass (two open lines for one address): reached by the
  random runs and ``test=throughput``, with no directed sequence;
* a re-entered line is not ORed with its mask row (the L1 mask misses a byte):
  ``test=remask``;
* a line is written out while the pipeline register holds an element of it (the
  mask sets a byte that was never written): reached by the random runs and
  ``test=loads``, with no directed sequence;
* tag age is taken without the wrap bit: ``test=loads``.

A drain that does not wait for an older fence gave no failure in 300 s, because
in-order retire already implies the wait. The wait is kept as a safeguard.


Verification
============

The self-checking testbench is written from this specification and the
interface specification, and compares the L1 writes, completions and load
answers with a reference model. All twelve runs below pass at 32 entries in
the sign-off's simulator. The testbench cannot override the parameters, so the
elaboration failure at ``SQ_ENTRIES`` = 47 is checked in a unit run.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - contents
   * - ``test=workload``
     - back-to-back four-field, eight-segment, 64-bit unit-stride stores with
       bases stepping through every 8-byte offset of a line, the two throughput
       figures, and the activity for power
   * - ``test=random seed=1``, ``seed=2``
     - random mixes of every micro-op kind, faults, flushes, loads on both
       ports and dropping readies
   * - ``test=pages``
     - page boundaries and misaligned elements at every offset inside a
       segment for ``nf`` 2 to 8, with the restart after each fault
   * - ``test=flush``
     - flushes against configurations, fences, held beats, held completions,
       dispatch at the flush edge and faulting stores, and kept stores in
       every descriptor slot and beside flushed ones in the beat buffer and
       the address queues
   * - ``test=loads``
     - queries in every cycle across every hand-over of the visibility table,
       with an L1 model of the stated timing
   * - ``test=reset``
     - reset alone, in mid-traffic with every valid held, and an access in the
       first cycle after reset
   * - ``test=l1rate``
     - a stride-32 one-field store with ``l1_ready`` held high, one line a
       cycle, duplicate lines flagged
   * - ``test=throughput``
     - three-field and eight-field 64-bit stores, and eight-field stores across
       pages whose frames lie in different 16 KiB regions, at 1.95 elements a
       cycle or more
   * - ``test=remask``
     - lines that leave the mask buffer and re-enter it, with exact masks and
       full-line detection, and 32 open lines filled and reused in every line
       slot
   * - ``test=invalidate``
     - translation invalidates with answers outstanding and remapped pages
   * - ``test=wrap``
     - 16 unretired stores across the tag wrap and queue traffic across the
       bank wrap

Mutants
-------

The sign-off plants 30 mutants in the RTL and 20 in its control logic. The bench
catches 28 of the 30 and all 20 (mutant run on commit c7cfe46, with the
reused-slot stimulus of ``test=remask``). Release 1.1's RTL draws the same
mutants and leaves the same two survivors (runs g1 and s7), and so does the
bench with its draws in a fixed order (run t5). The two survivors cannot be
seen at the ports:

* A stuck-at-1 on bit 60 of an element chunk in the sequencer's data placement
  (``place_data``) reaches only byte lane 3 of the first element of a pair
  under a shift of 4. That lane belongs to the element only for an odd element
  index, and odd elements are always the second of a pair, so the changed byte
  lies outside the entry's byte mask and is never written.
* A stuck-at-1 on ``evict_valid_q`` in the coalescer's eviction choice leaves
  the last chosen slot out of the candidates for one more cycle. Masks stay
  exact, and only the cycle in which an allowed slot is written back changes,
  which the specification leaves free. Over 192 stream shapes the drain rate
  moved by at most 0.015 elements a cycle and never below 1.95.

Four-state runs
---------------

``make bench_sim`` runs the twelve runs in the team simulator, four-state, by
hand. The language leaves open the order of calls within one expression, so the
bench makes every random draw in a statement of its own, and both simulators
run the same stimulus. All twelve runs pass in both with equal cycle counts
(run t5). Before that change the bench built a beat's data from four draws in
one concatenation, five runs drew other stimulus in the team simulator, and
``test=flush`` failed there on two checks of the bench that were narrower than
the interface (run t1).
