=========================
Malolos-VSQ design review
=========================

Before any design work, the plan was read against the requirements by working
concrete cases through it step by step (area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power plans,
and the design's own hazards) and recomputing its budgets. Only faults that could
be shown with a failing case were recorded. The plan was fixed for R1 to R9. A
second reading of the fixed plan in the same way found S1 to S6, and the plan was
fixed once more. Every fix is part of the specification. Later changes to the
architecture were read the same way against the requirements and the
specification: the changes made for timing and size after the first placements
(the 32-entry queue, the virtual-address queue of the sequencer, the coalescer's
ring, pairing rules, idle timer and read-back rule) gave A1 to A5. The plan of
revision B (outline, macro moves, pins, grid, stripes, the ECO stages and what
each may change), read against revision A's layout, gave B1 to B7. The
clock-gating plan of release 1.1 (the groups, their load conditions and gate
enables, the registers left on the free clock and the expected saving), read
against release 1.0's RTL and power report before the RTL changed, gave C1 to C8.
The line masks of release 1.2, rewritten for timing as ORs of decoded slot lines,
read against release 1.1's RTL, gave D1 to D8. After release 1.3, the RTL, the
specification, the interface and the bench were read once more against the
interface's text at its rare interleavings, which found E1 and E2 in the RTL.
Their fix, a patch to a copy of the frozen RTL made in metal on spare cells, was
then read against the review's rows and the frozen RTL: the cases were worked
through the patched RTL, the fix's proof and trace comparison were rerun with
narrower and wider exclusions, and no fault was found.

Before a derivative with the store queue at its planned 48 entries was laid
out, the RTL, the bench and the flow were read for what changes at that size.
``vsq``, ``vsq_stq`` and ``vsq_search`` were read in full and gave no fault at 48
or 64 entries: indices are sized by ``$clog2``, pointers wrap by compare at the
entry count, the blocking report's priority encoder has 64 inputs, and entry e
sits in data bank e mod 2 at row e/2. The other units were read at their ports
only, and the bench decides for them. Rows F1 and F2 lie in the bench and F3 in
the flow.

After release 1.5 the element and line data path (sequencer, extractor, stores,
coalescer and L1 output) was read line by line against the interface, with the
fix of E1 and E2 applied, and the store queue, the search and the top for their
connections. The cases traced were element addresses for unit and strided
stores (negative, zero, large and page-crossing strides), every element width,
field offsets up to eight fields, ``vl`` of 0, 1, 3 and 512, ``vstart`` at or
past ``vl``, misalignment and the fault cut, the page table with four
translations in flight, byte placement and rotation, the extractor's chunk
selection for elements that straddle chunks, the coalescer's lookup of its own
same-edge allocation, two elements merged in one word, the column buffers, the
mask macro's eviction and read-back order, the write-out's address and mask, the
load query's byte-range overlap and age window, and completion. No width or
constant outside the store queue and the search assumes the entry count, and no
fault was found. The mask buffer's, read-back's and write-out's multi-cycle
interleavings beyond the cases named, and the write-out time bound, were not
traced. Rows G1 and G2 are the two observations of that reading, neither a
fault by the interface.

Each row names the bench run (``test=NAME``), protocol model or flow run that
exercises the finding. The results are those of the twelve bench runs and the
two models on the RTL at 32 entries, of the placement runs p1 to p3 and of the
sign-off runs recorded with the runs. The D rows rest on the twelve bench runs
on the RTL of release 1.2, the equivalence proof of that RTL against release
1.1's (``make equiv_rtl``), the four-state simulations (``make xcheck`` and
``make bench_sim``) and a lockstep run. The lockstep run drives release 1.1's
coalescer and the new one in Verilator with the same random drain, write-out,
flush and reset inputs, and compares both line masks, every register and every
output each cycle. It ran 6 million cycles from equal state, 4 million with
``scan_en`` raised for 1 to 20 cycles in mid-traffic, and 2 million from
different random register values, in which only the masks, the reset registers
and the valid outputs are compared. The same run took 3 million cycles in the
simulator's four-state mode. The lockstep harness was a scratch bench outside
the project and is not kept, so that run cannot be repeated from the project's
files; the proof, the bench runs and the four-state runs can.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 16 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - Back-to-back four-field, 64-bit unit-stride stores at base ``0x1020``
       put every drained pair in two lines, and with one mask row written a
       cycle the coalescer drains 1.6 elements a cycle, so entry falls to 1.6
       once the queue is full.
     - serious
     - An 8-line mask write-back buffer in flops in front of the mask macro,
       with two tag searches and up to two allocations a cycle.
     - ``test=workload``, ``test=throughput``, pipeline model
     - pass: 2.000 elements a cycle and ``seg4x8_cycles`` 16
       (``test=workload``), 2.000 for three fields (``test=throughput``),
       pipeline model without error
   * - R2
     - A three-field, 8-bit store at ``0x2FF0`` with ``vl`` 16 over an
       unmapped page at ``0x3000`` faults at segment 6 in field 0 and at
       segment 5 in fields 1 and 2, so completing at the first fault reports
       6 and the restart never writes ``0x3000`` and ``0x3001``.
     - serious
     - Each fault lowers the store's cut, the remaining fields run up to the
       cut, and the completion goes out after the last field with the lowest
       faulting segment.
     - ``test=pages``, message model
     - pass: ``test=pages``, message model without error
   * - R3
     - With a store, a configuration and another store in flight, a flush named
       by store tag cannot tell whether the configuration, or a fence in its
       place, lay on the wrong path.
     - serious
     - ``vl`` and ``vstart`` travel with each store, every micro-op carries its
       ROB index with a wrap bit, the flush names the oldest flushed ROB index,
       and configurations act at retire.
     - ``test=flush``, message model
     - pass: ``test=flush``, message model without error
   * - R4
     - With ``l1_ready`` registered, a line taken by the L1 is still driven in
       the next cycle, so it is either written twice or every output channel
       runs at half rate.
     - serious
     - Each ready input enables its output register directly, which leaves
       578 ps (``l1_ready``), 467 ps (``cmp_ready``) and 634 ps
       (``tlb_req_ready``).
     - ``test=l1rate``, timing reports of the first synthesis
     - pass: one line a cycle (``test=l1rate``), ready paths met at placement
       (p3) after missing by 108 ps in p1
   * - R5
     - With 47 entries, entries 46 and 0 both sit in bank 0, so allocating or
       draining them together across the wrap needs two accesses to one port.
     - serious
     - ``SQ_ENTRIES`` is even, and an odd value fails elaboration.
     - ``test=wrap``, elaboration at ``SQ_ENTRIES = 47`` in a unit run (must
       fail), because the testbench cannot override parameters
     - pass: ``test=wrap``, and ``SQ_ENTRIES`` = 47 stops elaboration in a unit
       run
   * - R6
     - A retire presented in the cycle after ``rst_n`` is registered completes
       its handshake at the edge that clears the logic and is lost, and a load
       query taken in reset gets no answer in its slot.
     - serious
     - The port's reset register clears every ready register, the rest of the
       logic is reset one edge later, readies stay low until the cycle after
       the logic leaves reset, and the query ports get a ready. Dropping ready
       combinationally from ``rst_n`` would need 1,144 ps against 1,111.
     - ``test=reset``
     - pass: ``test=reset``
   * - R7
     - With 16 unretired stores holding tags 0 to 15, a load dispatched after
       them carries tag 0 like the oldest store, sees an empty age mask and
       reads stale memory.
     - serious
     - Store tags get a wrap bit on dispatch and on load queries, and at most
       16 micro-ops are in flight.
     - ``test=wrap``, pipeline model
     - pass: ``test=wrap``, pipeline model without error
   * - R8
     - The macro Liberty charges about 4.8 mW per macro with both clocks
       running, so with the added 1.5 mW the eleven macros count about 70 mW
       and a grid sized for 1.5 mW each drops 2.6 to 2.9% under the macro row.
     - serious
     - A denser macro grid sized for the sum, both macro clocks gated with
       their enables, and the limit kept as stated.
     - power on the synthesized netlist with the activity of
       ``test=workload``, IR analysis on the first routed database
     - pass: 1.23% on VDD and 1.29% on VSS on the routed repair of the frozen
       RTL (s2), after each macro got its own stacks to M8 (r2 and s1 read
       8.7% and 8.2% before); power 57.4 mW, of which the macros take 38 mW
   * - R9
     - The unit table sums to about 51,000 cells and placement adds 5,000 to
       8,000, so 48 entries give 56,000 to 59,000 placed cells and revision B
       ends near 50% utilization.
     - minor
     - ``SQ_ENTRIES`` is set after the first synthesis and placement to the
       even value that comes nearest 50,000 placed cells, counting hold and
       tree cells.
     - first placement and clock-tree runs
     - 75,145 placed cells at 32 entries (r3); the specification's planned
       size is now this measured count, by unit, and revision B's utilization
       is given on both bases in the specification
   * - S1
     - After a change of address space a store uses a page that the page table
       still holds from the old space, and writes the wrong physical line.
     - serious
     - A translation invalidate micro-op waits for the answers already
       requested, empties the page table, and holds translation for younger
       stores until it is retired.
     - ``test=invalidate``, message model
     - pass: ``test=invalidate``, message model without error
   * - S2
     - A line whose mask row was written to the macro and that re-enters the
       mask buffer is written out with only its new bytes, and is never seen
       as full.
     - serious
     - A row-valid flag per line, the mask row read back and ORed on re-entry,
       and full-line detection on the combined mask.
     - ``test=remask``, pipeline model
     - pass: ``test=remask``, pipeline model without error
   * - S3
     - The flush that follows a fault removes the faulting store's segments
       below the cut as well, and the restart at the reported segment skips
       them.
     - serious
     - A faulting store is retired before the flush, which names the next
       instruction, and the ROB retires nothing younger than a store before
       that store's completion.
     - ``test=pages``, ``test=flush``
     - pass: ``test=pages``, ``test=flush``
   * - S4
     - After a flush, a beat held for a flushed store is taken as data of the
       next store, and a held completion of a flushed micro-op completes the
       micro-op that reuses its ROB index.
     - serious
     - From the cycle after the flush is accepted, the store-data port carries
       only beats of surviving or new stores, buffered beats of flushed stores
       are discarded, and held completions of flushed micro-ops are withdrawn.
     - ``test=flush``
     - pass: ``test=flush``
   * - S5
     - A load that reads the L1 in the cycle its line is accepted gets the old
       data, and is answered clear because the line has left the output
       register by the time it is searched.
     - serious
     - Accepted line addresses stay in the search for two cycles, and the L1
       write-visibility timing that this relies on is specified.
     - ``test=loads``
     - pass: ``test=loads``
   * - S6
     - Eight-field, 64-bit unit-stride stores put every element of a field in
       one column macro, so drained pairs split except at field boundaries
       and the drain runs at about 1.14 elements a cycle.
     - serious
     - A column buffer of about five elements in front of the column macros,
       in order per column and covered by the search and by write-out, and
       the eight-field store added to the throughput run.
     - ``test=throughput``
     - pass: 2.000 elements a cycle for eight fields (``test=throughput``)
       with a six-entry buffer (1.988 before the fix of A2)
   * - A1
     - With 32 entries, a ROB that retires each four-field, eight-segment
       store only after its own completion stalls the next store about six
       cycles, so back-to-back stores enter at about 1.45 elements a cycle.
     - serious
     - The interface states that the throughput assumes the ROB retires a
       store as soon as it is the oldest micro-op that may commit, as it must
       for a store larger than the queue. The queue stays at 32 entries for
       size; 48 would also tolerate the late retire.
     - ``test=workload``, ``test=throughput`` (ROB retiring at the head)
     - pass under the stated ROB rule (2.000); not met for a ROB that waits
       for completion, which the interface now excludes
   * - A2
     - The second element of a cycle joins only within the first one's 16 KiB
       region. Unit-stride eight-field 64-bit stores that cross 4 KiB pages
       mapped to scattered frames lose a cycle in some fields, about 1.94
       elements a cycle by count; the four-field workload about 1.97. Run,
       the case is worse: the split pairs also fill the mask write-back
       buffer, and the drain falls to 1.930 in the throughput run and to
       1.870 for a stream that starts three segments before each boundary.
     - serious
     - Each element is compared with the tags over its whole line address, so
       a pair may span any two regions (an RTL change after the freeze, with
       the run below as its reason).
     - ``test=throughput`` (``seg8_scattered_elements_per_cycle``)
     - pass: 2.000, against 1.930 on the frozen RTL of d15ad80
   * - A3
     - A line re-entering the mask buffer with its read-back still pending and
       selected for write-out would take only the buffered mask.
     - serious
     - Write-out ORs the mask macro's row whenever the row-valid flag is set,
       which the RTL already does; the specification now says so.
     - ``test=remask``
     - not a fault of the RTL; specification text corrected
   * - A4
     - A slot evicted in the cycle its read-back data arrives could overwrite
       the row with its new bits only.
     - serious
     - The eviction writes the slot's mask merged with the read data of that
       cycle, which the RTL already does; the specification now says so.
     - ``test=remask`` (20-line round)
     - not a fault of the RTL; specification text corrected
   * - A5
     - A translation invalidate that waited only for the translated address
       queue could empty the page table while an older pair sits in the
       virtual-address queue.
     - minor
     - The invalidate also waits for the generator and the virtual-address
       queue, as the RTL does; the specification now says so.
     - ``test=invalidate``
     - not a fault of the RTL; specification text corrected
   * - B1
     - Revision A's repair replaced 1,265 synthesized cells, among them 896
       inverters, by 1,691 ``rebuffer`` inverters and 227 rebuilt gates.
       Removing every cell that repair added inverts the loads behind an odd
       number of inverters (775 trees, 19 of them ending at scan inputs such as
       ``u_coal.write_row_q[0]``), which breaks the logic and the chains.
     - blocking
     - The frozen netlist is revision A's final netlist. The strip removes only
       non-inverting buffers that the layout steps name, folds each repair
       inverter tree onto one inverter where its loads need the inversion, and
       keeps the rebuilt gates and the few synthesized buffers.
     - the strip stage's proof of the stripped netlist (``equiv_revb`` on
       ``1_strip.v``); ``make checks_revb``; the sign-off's frozen table
     - pass: the stripped and the final netlist are equivalent to revision A's
       with ``scan_en`` free; the scan shift simulation passes on all 16
       chains
   * - B2
     - Reused as it stands, revision A's repair after the tree rebuilds cones
       of logic (148 in revision A) and swaps pins, which the frozen rule does
       not allow.
     - blocking
     - Every repair of revision B runs with pin swapping, gate cloning and
       logic rebuilding off and keeps tie cells (``eco/frozen.tcl``).
     - ``equiv_revb``; the sign-off's frozen logic item
     - pass: equivalent; the frozen table finds no change of logic (runs s4b
       and s6)
   * - B3
     - The plan's 46.8% at the floorplan counts synthesized cell area, but the
       frozen netlist keeps revision A's sizes, so revision B starts near 51%
       and, with the same growth as revision A, ends near 54%, not near 48%.
     - serious
     - The specification and the README give both bases, each with its run,
       and what the growth between them is made of.
     - ``make checks_revb`` (``targets_revb``: ``utilization_floorplan`` and
       ``utilization_final``)
     - 47.4% on the basis of the 43% start, 54.4% final; the requirements'
       "near 48%" holds only on the first basis
   * - B4
     - 98 north and south pins (up to ``dp_cfg_merge`` at 207.276 um and the
       ``lq1_`` pins at up to 210.780 um) lie in revision B's own eastern tenth
       and cannot move.
     - serious
     - The keep-out is a rule of revision A's edges only, under which all 1,183
       north and south pins stay inside revision B's die. Revision B's target
       report does not judge its own eastern tenth, and says so.
     - ``targets_revb``
     - pass: north, south and west pins equal revision A's
   * - B5
     - The strip removes the 1,284 port buffers, and the plan's place stage did
       not put them back.
     - minor
     - Revision B's detailed placement buffers every port again.
     - the sign-off's electrical check (a buffer on every port)
     - pass (runs s4b and s6)
   * - B6
     - Once the macros move 8.5 um west, each west-facing column macro has only
       3 or 4 of its 64 ``l1_data`` pins below it, and the farthest pin lies
       20.75 um from its macro's pin edge instead of 12.27 um.
     - minor
     - The specification describes revision B's south pins by revision A's
       positions; the longer wires cost about 1 ps against 578 ps.
     - the sign-off's slack check
     - pass: setup +28.8 ps at SS (runs s4b and s6)
   * - B7
     - The frozen table's exception for the TLB pins also lifts their pin
       order check.
     - minor
     - The target report holds the TLB pins' order, heights, layers, shapes and
       move by the strip width.
     - ``targets_revb`` (``pins_east_order``, ``pins_east_offset``), planted
       case in ``test_targets_revb``
     - pass
   * - C1
     - Two wider gate enables add mutation sites that the bench cannot reach.
       Without its readback term, the mask slot's gate drops the readback bits
       from ``slot_mask_q``, so a line completed by a readback leaves later but
       correctly, and every bench run passes. The same holds for the second
       term of a gate on ``pending_older_q``.
     - serious
     - The readback term is one signal (``readback_into``) that both the mask
       merge and the gate read, so it adds no mutation site of its own.
       ``pending_older_q`` stays on the free clock (0.04 mW in release 1.0).
     - the sign-off's mutants check on the release 1.1 RTL
     - pass: 28 of 30 and 20 of 20, the same two survivors as release 1.0
       (runs g1 and s7)
   * - C2
     - A gate for ``hold_tag_q`` and ``inval_tag_q`` drives nine flops, which
       can leave its clock with no tree.
     - serious
     - Both registers stay on the free clock.
     - the sign-off's clocks check
     - pass (runs g1 and s7)
   * - C3
     - The worst setup paths of release 1.0 launch from or end at registers
       that the plan gates (``gen_step`` to ``gen_addr1`` +48.9 ps,
       ``slot_line_q`` to ``buffered_q`` +49.4 ps, ``dq_stride_q`` to
       ``base1_sum_q`` +59.9 ps), and a gate above their common clock buffer
       takes away most of their clock reconvergence credit.
     - serious
     - The flow's reports and the sign-off's slack are compared on these paths
       before and after. Run g1 kept +38.4 ps at sign-off, but the flow's 20
       worst paths all started at ``slot_line_q`` behind its slot's gate, with
       +16.1 ps left in revision B, so ``slot_line_q`` went back to the free
       clock.
     - runs g1 to g4, the sign-off's slack check
     - +46.4 ps (A) and +33.3 ps (B) at sign-off (run s7)
   * - C4
     - The saving is estimated at 4.4 to 5.4 mW against the 4.72 mW needed, and
       the named fallback (the scan paths' hold buffers, 0.43 mW for all hold
       buffers) cannot cover a shortfall.
     - serious
     - The power is judged on the first routed layout of both revisions before
       sign-off.
     - runs g1 and g3 (``signoff --only power`` on both layouts), s7
     - 52.50 mW (A) and 52.41 mW (B) (run s7)
   * - C5
     - The mask slot's gate opens whenever the slot is the last spare one,
       0.77 of the cycles for slot 7, although an assignment takes it only when
       two slots are spare.
     - minor
     - The term is ``spare_last_slot[s] & spare_two``, which still covers every
       assignment for any register values.
     - the equivalence proof of the RTL against release 1.0
     - pass (``make equiv_rtl``)
   * - C6
     - The dispatch payload has 145 flops, not 146.
     - minor
     - The specification gives 145.
     - none: a count in the specification, taken from the RTL declarations
     - corrected
   * - C7
     - The equivalence proof of a gated register against its release 1.0 form
       needs the checker to treat each gate as a load enable, and a wrong
       enable could end as no answer instead of a counterexample.
     - minor
     - The proof's job takes the gates as enables and a wall-clock budget, any
       exit but 0 fails, and a planted wrong enable must be refuted.
     - ``make equiv_rtl`` and ``make test_equiv_rtl``
     - pass: all 11,681 register bits paired by name, and the planted case
       refuted at the dispatch port registers alone (exit 1)
   * - C8
     - Some enables come through logic (the ring's fills, the store table's
       hits, the parked writes), which breaks the rule that an enable comes
       from a register unless its timing is shown.
     - minor
     - The slow clock report lists the setup slack at every gate's enable pin.
     - ``flow/clock_report.tcl`` (``clock_13_eco_slow.rpt``)
     - pass: the new gates' worst is +170.0 ps in revision A (run s7)
   * - D1
     - A slot assigned at edge ``n`` holds its line in ``slot_line_q`` only from
       cycle ``n+1``. A mask decoded from ``slot_line_q`` in cycle ``n`` would
       name the slot's previous line, for a line freshly allocated and entering
       the buffer and for two allocations in one cycle.
     - none
     - None needed. Both masks take a slot only through ``slot_full``, which
       needs ``slot_valid_q``, or through ``slot_full_q``, and neither can be
       set before cycle ``n+1``, when ``slot_line_q`` already holds the new
       line. A new line enters the buffer by the lookup's target
       (``buffer_enter``), and the two slots of a double allocation are decoded
       separately.
     - the equivalence proof (``make equiv_rtl``), the lockstep run,
       ``test=workload``, ``test=throughput``
     - no fault. The lockstep run was equal in every two-state cycle. Its 6
       million cycles from equal state had 220,218 cycles with two allocations
       and 134,476 with a slot becoming full.
   * - D2
     - Line ``L`` is being evicted from slot ``a`` while an element for ``L``
       takes a new slot ``b`` in the same cycle, because ``buffered_now``
       leaves out the line being evicted. ``buffer_enter`` and
       ``buffer_leave`` then both hold ``L``, and from the next cycle the freed
       slot ``a`` still names ``L`` in ``slot_line_q`` beside ``b``.
     - none
     - None needed. The entry takes priority over the leave in
       ``buffered_by`` in both versions. The release clears ``slot_full_q``
       of slot ``a``, and its cleared ``slot_valid_q`` holds ``slot_full`` low,
       so the stale line number adds nothing to either mask.
     - the equivalence proof (``make equiv_rtl``), the lockstep run,
       ``test=remask``
     - no fault. The lockstep run's 6 million cycles from equal state had
       99,074 cycles in which a line took a new slot while its old one was
       evicted, and 15,805 in which a free slot named the line of a slot
       leaving full.
   * - D3
     - A slot is evicted while its line is read back or read out for
       write-out. The slot chosen for eviction becomes full in the same cycle,
       so in the next cycle ``evict_line_q`` and the slot's ``slot_full_q``
       name the same line.
     - none
     - None needed. Eviction and read-back exclude each other, since the
       read-back pick skips the slot being evicted and the eviction pick skips
       a slot that waits for its read-back. A line chosen for write-out while
       its slot is evicted waits one cycle (``read_pending``) and then reads
       the written row. Where the eviction and a full slot name one line, both
       terms set the same bit of ``buffer_leave``, the row is written with all
       ones, and ``full_q`` is set.
     - the equivalence proof (``make equiv_rtl``), the lockstep run,
       ``test=remask``
     - no fault. The lockstep run found no read-back arriving at an evicted
       slot. Its 6 million cycles from equal state had 1,377 cycles in which
       an eviction and a full slot named one line, 3,047 in which the evicted
       slot was full, and 17,186 in which a write-out read waited for an
       eviction.
   * - D4
     - Two slots name the same line, and release 1.1's indexed update and the
       new OR might treat the second one differently.
     - none
     - None needed. In functional operation a line takes a second slot only
       while its first is being evicted, and that slot is free from the next
       edge, so two valid slots never name one line. With ``scan_en`` raised
       in mid-traffic every gated register loads each cycle, and such states
       arise. Both versions then OR the two slots' terms into the same bit.
     - the lockstep run
     - no fault. No cycle of the 8 million without ``scan_en`` pulses had two
       valid slots on one line. The 4 million with pulses had 6,777 such
       cycles, with equal masks and registers.
   * - D5
     - ``flush_all`` is raised while slots are full, being evicted or waiting
       for their read-back.
     - none
     - None needed. The fence stops the drain and makes every open line a
       write-out candidate, but it does not change the slots, so the masks
       follow the slot rules of D1 to D3.
     - the equivalence proof (``make equiv_rtl``), the lockstep run,
       ``test=flush``, ``make bench_sim`` on both releases
     - no fault. The lockstep run's 6 million cycles from equal state had
       30,017 cycles of a flush with a full or evicted slot. ``test=flush``
       passes in Verilator. In four states it fails on both releases with the
       same 2 errors in 6,540 cycles (the listed miss), and the other eleven
       runs pass on both with equal cycle counts.
   * - D6
     - ``slot_line_q`` has no reset, so after a reset each slot's decode names
       an arbitrary line. After a one-cycle reset, ``evict_line_q`` also holds
       the line of an eviction chosen at the reset edge.
     - none
     - None needed. ``slot_valid_q`` and ``slot_full_q`` are reset, so every
       slot's term is masked in both versions. The stale ``evict_line_q`` bit
       reaches ``buffer_leave`` in both versions alike, finds ``buffered_q``
       already clear, and sets only the row-valid flag of a free line, which
       its allocation clears. In four states, before the first edge, release
       1.1 skips the update on an unknown full flag and keeps ``full_line`` at
       0, while the new ``full_line`` is unknown. Both feed only ``want_q``
       and ``full_q``, which the reset clears.
     - the lockstep run, ``test=reset``, the four-state reset simulation
       (``make xcheck``)
     - no fault. The lockstep run's 6 million cycles from equal state had
       3,847 reset cycles with valid slots and 489 first cycles after a reset
       in which a line left the buffer. Its 2 million cycles from different
       register values were equal from the second cycle after the first reset,
       and its 2 million four-state cycles from the first reset edge.
       ``make xcheck`` passes.
   * - D7
     - The equivalence proof holds ``scan_en`` at 0. With ``scan_en`` at 1
       every gated register loads each cycle, which could expose a difference
       that a gate's enable hid.
     - none
     - None needed. In the RTL ``scan_en`` reaches only the clock gates' test
       enables. The two masks feed only ``want_q``, ``full_q`` and
       ``buffered_q``, which are on the free clock, and no gated register reads
       them.
     - the lockstep run
     - no fault in two states. The 4 million cycles with ``scan_en`` pulses,
       50,009 of them with ``scan_en`` high and a slot full or being evicted,
       were equal. Shift through the chains of a netlist built from this RTL
       was not run.
   * - D8
     - In four states, with ``scan_en`` raised in mid-traffic, a slot takes the
       read-back of a mask row that was never written, so ``slot_full`` is
       unknown. Release 1.1's ``if`` on ``slot_full`` skips the update and
       leaves ``full_line`` at 0, while the OR gives an unknown ``full_line``,
       which spreads to ``want_q``, ``full_q`` and further registers.
     - none (four-state simulation only)
     - None. In two states both give the same value, and the new form is the
       more exact one, since an unknown full flag may be 1. In functional
       operation a line is read back only after an eviction has written its
       whole row, so the read-back data is known.
     - the lockstep run in four states, ``make xcheck``, ``make bench_sim``
     - The 1 million four-state cycles with pulses differed from cycle 4,563
       on, mostly where one version held an unknown value. The 2 million
       four-state cycles without pulses, ``make xcheck`` and the four-state
       bench runs showed no difference.
   * - E1
     - Configuration A (idle 8, merge 0) retired in slot 0 long ago, and a
       later configuration B (idle 64, merge 1) rules. Store S takes tag 16,
       slot 0 again, and the ROB retires S at its own dispatch edge, which the
       interface allows. The second load condition of the configuration
       registers reads the slot's stored kind, still A's configuration, since
       the slot is rewritten at the same edge, and loads idle 8 and merge 0.
       Every element is then written out as a line of its own until another
       configuration retires.
     - serious
     - The stored kind counts only when the slot is not written at that edge
       (``write_hit`` of the retiring slot), a few gates and no flop, made in
       metal on spare cells in release 1.4.
     - ``test=config_reuse``
     - fails on release 1.3's RTL and on its three final netlists at edge 49:
       an L1 write with mask ``0xff`` where the whole line was due. Passes on
       the patched RTL (1,258 cycles) and on the final netlists of the three
       metal revisions (run v5). No locked run reaches the case.
   * - E2
     - Invalidate I (tag T, slot s) has started, so translation for younger
       stores is held until I retires. A flush removes I, and at the flush
       edge store X is dispatched with tag T. The hold ends only when slot s
       holds no unretired micro-op, and X rewrites slot s at once, so the hold
       waits for X to retire. X sends no TLB request and never completes, so a
       ROB that retires a store only after its completion deadlocks the unit.
     - serious
     - The hold also ends in the flush cycle when the flush removes the hold's
       invalidate, about sixteen gates and no flop, made in metal on spare
       cells in release 1.4.
     - ``test=inval_flush``, ``test=random`` seed 2
     - fails on release 1.3's RTL and on its three final netlists: no TLB
       request for the store dispatched at edge 16 within the run's bound of
       32 cycles (error at edge 49), and no completion by edge 409. Passes on
       the patched RTL (779 cycles) and on the final netlists of the three
       metal revisions (run v5). The locked run ``test=random`` seed 2
       meets the case at edge 15649 and passes on both, since its ROB retires
       X before its completion, in 31,876 cycles on release 1.3's RTL and
       22,325 on the patched RTL.
   * - E3
     - Translation invalidates I1 and I2 are dispatched with no store between
       them. I1 starts and holds translation until it retires. I2 starts as
       soon as the address path is empty, although I1 is unretired, and the
       hold then names I2. A flush that removes I2 but not I1 ends the hold,
       and a store dispatched after the flush sends its TLB requests before
       I1 retires, where the interface holds them until then.
     - serious
     - An invalidate starts only once the hold of the previous one has ended
       (``!hold_q`` in its start condition), mended in ``eco/m2/rtl.patch``
       and carried by release 1.7's metal revisions and its ``vsq48``.
     - ``test=inval_hold``
     - fails on the frozen RTL and on release 1.4's RTL, passes on the mended
       RTL and on release 1.7's four final netlists (run w1)
   * - E4
     - Store A faults at a misaligned element and completes with
       ``cmp_misaligned`` 1. Store B has no fault, so it sets no cut, but the
       cut register's misaligned flag, still A's, passes to B's completion
       unqualified. B completes with ``cmp_fault`` 0 and ``cmp_misaligned`` 1,
       where the interface gives 0. The flag has no reset, so the first
       stores after a reset give its value from before the reset, or its
       power-up value.
     - minor
     - The flag passes only with a cut of the same store
       (``cut_in_valid``), mended in ``eco/m2/rtl.patch`` and carried by
       release 1.7's metal revisions and its ``vsq48``.
     - ``test=clean_misaligned``, ``test=misaligned_reset``
     - fail on the frozen RTL and on release 1.4's RTL, pass on the mended
       RTL and on release 1.7's four final netlists (run w1)
   * - E5
     - Fence F is retired before its completion, and store S after it is
       retired. F completes and the ROB holds ``cmp_ready`` low, which the
       interface allows. The drain waits for every older fence that is live
       in the store table, and F stays live until its completion has
       transferred, so the entries of S stay in the queue after F has
       completed, where the interface lets them drain.
     - minor
     - A fence holds the drain only until it completes (``!complete_q`` in
       ``fence_live``), mended in ``eco/m2/rtl.patch`` and carried by release
       1.7's metal revisions and its ``vsq48``.
     - ``test=fence_drain``
     - fails on the frozen RTL and on release 1.4's RTL, passes on the mended
       RTL and on release 1.7's four final netlists (run w1)
   * - F1
     - The bench sets its queue size to 32 as a constant of its own and
       instantiates the block without an override. Against a 48-entry block,
       ``test=loads`` holds three rounds of 16 unretired stores, the third in
       entries 32 to 47, and a query replayed behind one of them names a
       blocking entry that the bench takes for out of range.
     - serious for the bench
     - The derivative's bench is the locked bench with its queue size set by
       the same rule and from the same make variable as the derivative's RTL
       (``vsq48/vsq48.mk``), so the two cannot differ.
     - ``make bench_vsq48_f1``, ``make bench_vsq48``
     - The 32-entry bench fails ``test=loads`` on the 48-entry RTL with 20
       errors, the first ``lq0 blocking entry source 0 id 32 out of range``
       (run y3). The 48-entry copy passes all its runs on the derivative's
       RTL and final netlist (runs y3 and y4).
   * - F2
     - The flush run builds a flush while a store-data beat is held because
       the queue is full, and opens that case once the elements taken reach
       the queue size. With the size at 32 against 48 entries the gate opens
       before the queue is full, and the run's fallback timer (1,000 cycles)
       can open it without the case, so the run can pass without building it.
     - minor
     - The queue size as in F1, and a count printed by the derivative's copy
       of the bench of the held-beat flushes taken with the beat held before
       the fallback, which ``make bench_vsq48_flush`` requires above zero.
     - ``make bench_vsq48_flush``
     - ``test=flush`` at 48 entries takes 3 of 3 held-beat flushes with the
       beat held, 54 to 56 cycles after the wait began (run y3). With the
       gate's threshold put out of reach the count is 0 and the target fails
       (``tests/cases/vsq48_flush_gate_shut.patch``), while the locked bench's
       own count of withdrawn beats still reads 9.
   * - F3
     - On the grade's placed database the placement stage's own session read
       +205.0 ps and 18.3 fF on the search path from ``line_hit[4]`` to
       ``blk_id[2]``, where the same path loaded as the later stages load it
       read -258.2 ps and 38.7 fF. Placement loaded the SS views in one corner
       and estimated with the platform's wire RC, without the extraction rules
       that the later stages read, so timing-driven placement and its repair
       sized the search's drivers for about half their load.
     - serious for the flow
     - Placement loads as the later stages do, both corners and the extraction
       rules, before its first estimate (``place_timing_views stage``). The
       shipping layouts keep the old setting by name so that they stay release
       1.4's; the derivative places with the fix.
     - ``make place_reading``, ``make test_place_reading``
     - Run y0: the extraction rules alone make the difference (with them and
       one corner -258.2 ps, with both corners and no rules +205.0 ps). On the
       derivative's placed database the placement stage's reading equals the
       later stages' in slack and in every net's capacitance; on revision A's
       it differs by 14.8 ps and up to 24% of a net's capacitance, and the
       comparison fails as it must.
   * - G1
     - A segment store whose fields overlap in memory (two fields, stride equal
       to the element size, or a zero stride) writes field by field, so where
       two of its elements write one byte the later field's element wins, not
       the later segment's. The interface ordered bytes only between stores,
       and RISC-V leaves the order of one store's element accesses free.
     - minor
     - The interface states the order: the element that the store writes
       last is left in the L1, field by field and by rising index within a
       field (sections "L1 write" and "Meeting requests" of the interface).
     - ``test=field_overlap``
     - The run writes 2,072 bytes more than once within one store at 48
       entries, 1,475 of them where segment order and field order name
       different winners, and checks each at the L1 write. It passes on the
       derivative's RTL and on the patched 32-entry RTL; a scratch copy of the
       run with its expectation switched to segment order, not kept, failed at
       once (``L1 write of line
       17f2ceb52d sets byte 40 to field 1 element 4 after field 0 element
       5``). Run z1 gives its verdicts on the RTL and the final netlists.
   * - G2
     - The bench's random stores take ``vl`` up to 40, and up to 16 with more
       than four fields, so 16- and 32-bit elements at ``vl`` 41 to 512, with
       many beats a field, many page crossings and the queue full for long
       stretches, were exercised only lightly.
     - minor for the bench
     - A further run, ``test=long_vector``, in a patch of its own applied
       after the locked bench patches (``bench/long_vector.patch``): random
       stores up to ``vl`` 512 at every width and one to eight fields, random
       strides (unit, zero, negative, page-crossing and large), masks and
       ``vstart``, and a retire slow enough to hold the queue full, checked
       against the reference model as the other runs are.
     - ``test=long_vector``, ``make test_bench_long_vector``
     - Passes on the derivative's RTL and on the patched 32-entry RTL, and on
       the final netlists of the derivative and the three metal revisions (run
       z1). It fails on a planted fault that compares the
       element index with ``vstart`` on eight bits
       (``tests/cases/long_vector_fault.patch``), where the locked runs pass.
       No RTL fault was found.
