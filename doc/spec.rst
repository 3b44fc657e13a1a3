================================
Ascona-NCE specification
================================

1 Design
========

Ascona-NCE is the near-cache transform engine of one last-level cache slice in a 64-core server processor,
built in ASAP7 for 1.125 GHz. It fills, copies, compares, checksums (CRC32C) and delta-encodes or
delta-decodes buffers of 64-byte lines held in the slice, without core involvement. Software queues
descriptors through a register port. The engine translates their virtual addresses, reads source lines
through the slice's 512-bit read port, transforms them in four identical lane partitions, writes results
through the 512-bit write port with 64 byte enables, and posts one completion record per descriptor.

The engine is one top (``nce_top``) with four units, a slice interface and the register file, and one lane
partition (``nce_lane``) that is hardened once and placed four times. It contains 16 SRAM macros. The plan
estimated about 121,000 placed cells (26,000 per lane and 17,000 at the top), and the first synthesis gives
18,938 cells per lane and 42,887 at the top (section 8.1). Everything visible at the ports and registers is
given in the interface specification. This document covers how the engine is built.

2 Operations
============

Operation semantics and partial-line masking follow the reference engine (Vieira, "Exploiting Processing
Near Cache for Memory Bound Vector Operations", sections 4.1.3 and 4.1.4). Each operand is a byte range that
may start and end anywhere in a line, and a boundary mask discards bytes of the first and last line outside
the range. Unlike the reference engine, operands need not share their offset within the line, because the
lane rotates every operand into the byte positions of the leading operand. The operations are listed in the
following table.

=========== ========================= ============================================ =============
Operation   Operands                  Result                                       Class
=========== ========================= ============================================ =============
FILL        destination, pattern      Destination bytes set to a 32-bit pattern    single-source
COPY        source, destination       Destination bytes equal source bytes         single-source
CRC32C      source, seed              CRC32C in the completion record              single-source
COMPARE     source, reference         Equal flag and first mismatching offset      two-source
DELTA_ENC   buffer, reference         Each 32-bit word minus the reference word    two-source
DELTA_DEC   buffer, reference         Each 32-bit word plus the reference word     two-source
=========== ========================= ============================================ =============

The leading operand is the destination for FILL and COPY, the source for CRC32C and COMPARE, and the buffer
for the delta operations. Delta works in place so that every descriptor fits one 128-bit slot. Its buffer
must be 4-byte aligned with a length that is a multiple of 4, so that no word spans two lines, which would
put its carry in two lanes. The exact results, field layouts and statuses are in the interface specification.

3 Units and pipeline
====================

3.1 Top
-------

The top contains the units in the following table.

===================== ================ =================================================================
Unit                  Module           Contents
===================== ================ =================================================================
Descriptor queue      ``nce_dq``       Register port, 128 descriptor slots, page prefetch, line sequencer
Address translator    ``nce_xlat``     256-entry four-way TLB, one walk outstanding on ``ptw_``
Ordering check        ``nce_order``    32-entry in-flight table, request FIFO, lane-bus load, report
                                       compare, replay, line release
Completion unit       ``nce_cpl``      In-order retirement, CRC fold, first mismatch, 64 records
Slice interface       ``nce_slice_if`` ``srd_`` and ``swr_`` port registers, read-data distribution,
                                       write collection, credit counters
===================== ================ =================================================================

A descriptor flows through the top in the following steps:

1. The queue takes the descriptor from the staging registers into its tail slot and checks its fields.
2. The page unit asks the translator for the descriptor's pages ahead of the sequencer. It alternates
   between the leading and the second operand and holds at most four translations per operand, so both
   pages of a descriptor that crosses a page are translated while the one before it runs. A miss starts a
   walk. The next descriptor's pages are requested once every page of the current one has been.
3. The sequencer walks the descriptor line by line on the leading operand's grid. For each leading line it
   sends a line command to the next lane in rotation, then offers the slice reads whose last user is that
   line (section 5). Each read takes a read credit and an in-flight entry when it is issued.
4. Read data is distributed to the lanes as half-line beats. The ordering check releases each entry six
   cycles after its data, and a lane's slot is released once every entry holding its halves is released.
5. The lane processes released slots in order and returns result beats and a per-line result.
6. The write collector takes result lines in leading-line order across the lanes and issues them on
   ``swr_``, one line per cycle at most.
7. The completion unit folds CRC contributions and compare results in line order and writes the record to
   the record memory when the descriptor's last line is folded. The record is posted on ``cpl_`` once
   every write of the descriptor is ordered (section 3.4).

The TLB uses set index VPN[5:0] and tag VPN[35:6]. Way w occupies bits [64w+63:64w] of the SRAM word as
{tag[29:0], ppn[33:0]}. Valid, writable and pseudo-LRU bits are held in flip-flops. Faults are not installed,
and a write to a page whose entry is not writable ends the descriptor with WRITE_FAULT without a new walk.
The TLB holds one address space, so a change of address space needs an invalidate through CONTROL.

3.2 Lane
--------

The lane contains the units in the following table.

============== ================ =======================================================================
Unit           Module           Function
============== ================ =======================================================================
Input staging  ``lane_in``      Captures half-line beats and writes them to the source or reference SRAM
Sequencer      ``lane_seq``     Holds line commands, arbitrates the SRAM ports, starts released slots
Masks          ``lane_mask``    Head and tail byte masks
Alignment      ``lane_align``   Rotation of source and reference into leading byte positions
Fill           ``lane_fill``    Pattern replication
Compare        ``lane_cmp``     Masked byte compare and first mismatching position
CRC            ``lane_crc``     CRC32C contribution of the line's valid bytes
Delta          ``lane_delta``   32-bit add or subtract per word
Merge          ``lane_merge``   Masked merge of the rotated halves, byte enables
Output         ``lane_out``     Result beats to the top, destination SRAM staging under back-pressure
============== ================ =======================================================================

The lane datapath is 256 bits wide (``LANE_WIDTH``), so a line crosses it in two beats. A beat is written to
its SRAM in the cycle after the lane's input register captures it. On release the lane reads the staged
words of the slot, forms output half h from bytes r to r+31 of {word h+1, word h}, applies the operation and
the head and tail mask, and produces two result beats (writing operations) and one result on ``lres_``.

The two result beats of a line leave on ``lout_`` in consecutive cycles, half 0 first. A line goes straight
to the port when the lane holds two beat credits and its destination SRAM is empty. Otherwise it waits in
the output registers until the next line needs them, and is then written to the destination SRAM. Lines
in the destination SRAM are sent in order, again two beats back to back, whenever two credits are
available. ``lout_backlog`` is 1 while the destination SRAM holds results.

The lane's CRC contribution starts from a zero state and covers bytes head to tail of the line without
inversion. The completion unit starts from ~seed and folds each line as S = A(n)·S xor c, where n is the
line's valid-byte count, A(n) advances the CRC state by n bytes and c is the contribution. The result is ~S.
The variable-length advance makes head and tail lines of 1 to 3 bytes exact.

3.3 Result credits
------------------

The write collector has two line buffers per lane, so the top grants each lane ``LOUT_CREDITS`` = 4 beat
credits after reset and returns one credit per freed beat on ``lout_credit``. A lane spends two credits when
it starts a line. The round trip is given in the following table for a line that the lane starts in cycle d
and that the write collector can take at once.

======= ==========================================================================================
Cycle   Event
======= ==========================================================================================
d       The lane starts the line with two credits in hand
d + 1   Half 0 at the lane's ``lout_`` pins
d + 2   Half 1 at the pins
d + 3   The write collector takes the line into the write port register
d + 4   First credit at the lane's ``lout_credit`` pin, write at the ``swr_`` pins
d + 5   Second credit at the pin, first credit usable
d + 6   Second credit usable
d + 8   The lane's next line but one starts, at one line per four cycles
======= ==========================================================================================

At one line per cycle each lane starts a line every four cycles. The line at d + 4 uses the other two
credits, and the credits of the line at d are usable two cycles before the line at d + 8 needs them.

3.4 Retirement and completion
-----------------------------

Released lines pass through a 32-entry token queue, which the write collector and the completion unit read
with their own pointers. The completion unit holds the tag, opcode, seed and boundary offsets of up to eight
descriptors and up to four results per lane. It folds the results in line order. When the last line of a
descriptor, or its end marker, is folded, the record is written to the record memory.

The write collector counts the writes issued since reset and queues the count reached at each descriptor's
last line, for up to four descriptors. Write credits beyond the initial 16 count ordered writes (interface
specification, section 3.2). The oldest waiting record becomes ready once the ordered count has reached its
descriptor's count, and ready records are read from the record memory and posted on ``cpl_`` in descriptor
order. The 64 records that the memory holds include those still waiting for their writes, and issue and
retirement stop while 64 are held. A fenced descriptor starts once every earlier record has been written and
its writes ordered.

4 Memories
==========

The design contains 16 kit SRAM macros, each behind a wrapper in ``rtl/common``, as listed below.

======================================= ===== ===== ================== ========== ====================
Role                                    Level Count Macro              Size (um)  Wrapper
======================================= ===== ===== ================== ========== ====================
Descriptor words 0 and 1                top   2     fakeregfile_128x64 8.36x33.6  ``nce_rf_128x64``
TLB                                     top   1     fakeram7_64x256    33.25x46.8 ``nce_sram_64x256``
Completion records                      top   1     fakeregfile_64x64  8.36x28.0  ``nce_rf_64x64``
Source, reference, destination staging  lane  3     fakeram7_64x256    33.25x46.8 ``nce_sram_64x256``
======================================= ===== ===== ================== ========== ====================

Every wrapper registers the macro output, so read data is valid two cycles after the read request. The kit
ships no usable behavioural model for these macros, so the project keeps its own in ``rtl/macros`` for
simulation, and synthesis treats the macros as black boxes. Their Liberty is typical-only with a fixed
218 ps clock-to-output, so every figure that rests on them is an estimate.

A staging SRAM word is addressed {slot, word}, 16 slots of 4 words (one 64-byte line window of up to three
halves, plus one spare word). Single-source operations stage even slots in the source SRAM and odd slots in
the reference SRAM, so that consecutive lines use both SRAM ports. Two-source operations stage operand 0 in
the source SRAM and operand 1 in the reference SRAM.

In the low-power revision of the 1.25 GHz grade (release 1.3), each wrapper clocks its macro through an
integrated clock gate whose enable is the macro's own enable, so that a macro clock pin rises only at the edges
that access the macro. The gate's latch takes the enable while the clock is low and holds it through the high
phase. A macro clock pin therefore rises at an edge exactly when the enable is asserted in the cycle that the
edge ends, which is the edge at which the ungated macro of release 1.2 samples the same enable. The enables
are given in the following table.

=================== ============== ================= ======================================================
Wrapper             Macro clock    Opened by         Instances
=================== ============== ================= ======================================================
``nce_sram_64x256`` ``clk``        ``enable``        ``u_xlat.u_tlb``, ``u_src_sram``, ``u_ref_sram``,
                                   (``ce_in``)       ``u_dst_sram`` of each lane
``nce_rf_128x64``   ``rclk``       ``read``          ``u_dq.u_desc_lo``, ``u_dq.u_desc_hi``
                                   (``ren_in``)
``nce_rf_128x64``   ``wclk``       ``write``         ``u_dq.u_desc_lo``, ``u_dq.u_desc_hi``
                                   (``wen_in``)
``nce_rf_64x64``    ``rclk``       ``read``          ``u_cpl.u_records``
``nce_rf_64x64``    ``wclk``       ``write``         ``u_cpl.u_records``
=================== ============== ================= ======================================================

The output register of each wrapper loads only at the edge after a read and holds its word while the macro's
clock is stopped. A stopped macro holds its last word on its outputs, where the ungated macro gave all ones
in a cycle without a read. A register file's read and write gates open independently, so a read and a write
in one cycle clock both pins. The gates' test enables are tied off, because scan does not test the macros,
so the macro clocks follow their enables in shift too. The cycle behaviour at every port is that of release
1.1.

5 Line dispatch and staging
===========================

5.1 Lines and lanes
-------------------

Lines of a descriptor are numbered j = 0, 1, ... on the leading operand's line grid. With a = A mod 64,
line j covers leading bytes 64(floor(A/64) + j) to that plus 63, and the descriptor has
ceil((a + length) / 64) lines.

Lines go to the lanes in one rotation that continues across descriptors. The first line issued after reset
goes to lane 0, and every issued line goes to the lane after the one that took the previously issued line,
modulo 4. Line 0 of a descriptor therefore goes to the lane after that of the previous descriptor's last
issued line. A descriptor that ends with INVALID issues no line, and the lines that an aborted descriptor no
longer issues take no place in the rotation.

For a read stream at S (the source, the buffer or the reference), leading line j needs the 64-byte window
that starts at W = S - a + 64j. Window byte k is stream byte W + k, and output byte q of the leading line is
window byte q. With r = W mod 32, the window covers halves floor(W/32) and the next one, and a third when r is
nonzero. Halves that hold no byte of the operand are neither read nor sent, and the lane masks them.

Each slice line of a stream is read once per descriptor, at the sequencing step of its last user (the
highest j that needs it). Step j therefore issues the line command for j and then offers the reads whose last
user is j, and a half that serves two leading lines is sent to both of their lanes. Single-source operations
take one leading line per cycle. Two-source operations take one per two cycles, with a source read and a
reference read per step.

The slot for each line command is assigned round robin per lane (16 slots), and a lane gets a new line
command only while one of its slots is free. A slot is free again once its result has returned on ``lres_``.
Under A1 the top sends a writing line command to lane k only while fewer than 32 writing lines of that lane
are issued and not yet taken by the write collector, and it sends no line command to a lane whose
``lout_backlog`` is 1 until the backlog has drained. The write port takes no more than the engine produces,
so a backlog would otherwise never drain (R8), and the destination SRAM cannot overflow. Lines are released
to a lane only while fewer than four of its released lines await their result.

5.2 Lane bus load
-----------------

Each lane bus carries one half per cycle. The read distribution has one waiting register per lane, in which
a half that finds its bus taken waits for exactly one cycle. Two rules keep a lane bus from ever holding more
than one waiting half, which keeps the staging budget below (R5):

1. Reference reads of two-source operations are deferred. The ordering check holds the reference read of a
   step when the sequencer offers it, and issues it in a later cycle in which no new source read is taken,
   once another read has been issued in or after the cycle of its capture, or once every outstanding
   response has returned. At most one source read passes a held read, and never one that closes a line. In
   steady state the slice therefore sees the source read of step j + 1 between the source and reference
   reads of step j, so the two reads that load the bus of line j's lane never return back to back.
2. The ordering check counts, in request order, the halves that each lane bus would hold waiting if the
   responses returned back to back. A read that would bring two halves to a lane bus with a half already
   waiting is held back until every outstanding response has returned. This applies to new, deferred and
   re-reads alike.

The cycle budgets of the data path are given in the following table. The read path counts from the capture
edge of the slice port register and the result path from the lane's output register.

======================================== ====== ======= ===============================================
Path                                     Limit  Design  Stages
======================================== ====== ======= ===============================================
Slice read data to farthest staging SRAM 5      5       Port register, distribution register, lane
                                                        input register (through the inner lane's
                                                        feedthrough), SRAM write, one cycle for a half
                                                        that waits
Lane result to slice write port          6      4       Lane output register (half 0), half 1, top
                                                        collection, port register, with an empty
                                                        destination backlog and a write credit
Register access to acknowledge           2 to 4 2 or 3  Request register, access, acknowledge register,
                                                        one more cycle for a TLB invalidate
======================================== ====== ======= ===============================================

6 Ordering and replay
=====================

6.1 In-flight table
-------------------

Every read request takes an entry of the 32-entry in-flight table. Entries are allocated in request order
from a circular pointer and released in the same order. An entry holds the 40-bit line address, the route
of its halves to the lanes, the number of leading lines that its release closes, a 5-bit epoch, the replay
count and its state (busy, data arrived, ripe, re-read pending, failed). The request FIFO holds the entry and
epoch of each outstanding read. Because the slice returns data in request order, the FIFO head always names
the read that the returning data belongs to. A response whose epoch is not the entry's current epoch is
discarded. The release age is not counted per entry. A five-stage delay line after the response register
carries the entry and epoch of each accepted response and makes the entry ripe in the sixth cycle after its
data was at the pins.

An entry is busy from its allocation (cycle a) until its release. Its data arrives at cycle a + 21 at the
latest and it is released six cycles later, so an entry is busy for at most 28 cycles and one read per cycle
keeps at most 28 of the 32 entries busy.

6.2 Release rule
----------------

The slice reports a coherent write no later than 4 cycles after the data of any read ordered after it
(interface rule C2), and the check takes 2 cycles, so an entry is released 6 cycles after its data is at the
pins. The timing of the check is given in the following table, where t is the cycle in which the read data is
on ``srd_rsp_data``.

=============== ===================================================================================
Cycle           Action
=============== ===================================================================================
a               Entry written and ``srd_req`` output register loaded
a + 1           Request at the pins; the entry takes part in every compare from this cycle on
t               Read data at the pins
t + 1           Response register: the FIFO head is popped, a current epoch moves the entry to data
t + 4           Latest cycle of a report of a write that the data misses (rule C2)
t + 5           Report register compared against the 32 entries, result into the hit register
t + 6           Hit register read. A hit on the head entry blocks its release in the same cycle
                and marks the entry for a re-read. Without a hit the head entry is released
=============== ===================================================================================

A released line holds every coherent write that the tag pipeline ordered before the read whose data it
holds. A coherent write ordered after that read and reported before the release also causes a re-read,
which is conservative and costs only time.

6.3 Replay
----------

A hit on an entry that is waiting for data or holds data increments its epoch and replay count and marks it
for a re-read. A re-read has priority over a new read for the next read credit and goes into the same
staging slots, where it rewrites the halves. The lanes accept rewrites until the slot is released. A hit on
an entry whose re-read has not been issued yet is ignored, because that re-read is ordered after the report.
When a hit would make the replay count exceed REPLAY_LIMIT, the entry is marked failed and no re-read is
made. The entry waits for its outstanding data and is released in its turn, so releases stay in order. On
its release it marks the first leading line that holds its data, named by lane and release slot. The line
release reads the mark of each lane's next line, and a marked line is released to its lane with
``lrel_discard``, and so is every later line of the descriptor that was already issued, once its reads have
returned. Those lines are read and then discarded. The sequencer issues no further line of the descriptor,
and the descriptor ends with REPLAY_LIMIT. A mark is cleared when its line is released. There are 64 marks,
one for each slot of each lane, and a lane holds at most 16 lines that are not yet released, so a mark names
one line, several failed entries of a line share it, and no release waits for one. An end marker has no lane
or slot and neither reads nor clears a mark. Every re-read issued is counted in the REPLAY_COUNT register (interface specification,
section 5).

6.4 Aborts
----------

A translation fault ends the descriptor at the first leading line that needs the faulting translation, and
a write fault at the first line that writes a page that is not writable. On these aborts and after a
replay-limit failure (6.3) the sequencer issues no further line of the descriptor. When the last issued line
still needs a line of the second operand that the next step would have read, that read is issued first, so
that the lines already issued can complete. After a fault the page unit drops the descriptor's remaining page
requests only when the sequencer reaches the line that needs the faulting page. Until then it keeps
requesting up to four translations per operand, so several walks can follow the faulting one. A lookup that
the translator has already taken when they are dropped still completes, including its walk, and the
translations that arrive for the descriptor are discarded.

6.5 Findings of the protocol models
-----------------------------------

The in-flight, release and replay rules were model-checked in Murphi before the ordering check's RTL was
written, and the line release with its failure marks after release 1.0. Three models are checked: one of the slice messages (read request, response, credits, coherent-write
report, re-read, release, lane answer, reset), in which a message that a state does not expect is an error,
one of the ordering-check pipeline cycle by cycle, and one of the line release and its failure marks, also
cycle by cycle. They check ownership (an outstanding read always owns a live entry, one current read per
waiting entry, conserved credits), data freshness (the property in 6.2), order (release in allocation order,
answers in release order, a record only after its writes are ordered), failure (a line whose entry failed
is never released as OK, and a descriptor with a failed line ends with REPLAY_LIMIT) and deadlock (every
batch of work completes from every reachable state).

The models found the following, and each finding decided a rule of this specification or the interface.

==== ========================================================= ====================================================
No.  Counterexample                                            Rule that follows
==== ========================================================= ====================================================
M1   A write reported at t + 4 gives a hit in the cycle of     The hit register blocks the release of its entry
     release, and a release that ignores the hit register      in the same cycle (6.2)
     passes a stale line
M2   Release at t + 5 passes a stale line                      Six cycles, counted from the data at the pins
M3   An entry that joins the compare two cycles after its      The entry is written at the edge that loads the
     request register misses a report in the request's cycle   request register. One cycle later still passes
M4   An epoch of too few values takes an old response as       The epoch counts modulo 32, the largest number of
     current                                                   outstanding reads
M5   A read credit that overtakes its data lets the engine     The slice returns a read credit no earlier than
     issue a read while the old tag is still in the FIFO       the data of a read it frees (interface 3.1)
M6   Credits and responses on their way at reset arrive        The slice's engine-facing ends are reset with the
     during or after reset                                     engine (interface 10)
M7   A write whose report the reset drops is still missed by   Rule C3 of the interface
     a read after the release
M8   A table of four failed entries that holds every release   A failed entry marks the first leading line that
     from the in-flight table while it is full stops the       holds its data, by lane and slot. One mark serves
     engine. In a two-source descriptor the deferred           every entry that names the line, and no release
     reference reads let the source reads of lines 0 to 2      waits for a mark (6.3)
     and the reference read of line 0 fail and be released
     before the read that closes line 0
M9   An end marker's release clears the failure of lane 0's    A mark is cleared only by the release of the line
     next line. A failed read of the next descriptor that      it names. An end marker neither reads nor clears a
     passed the previous one's held reference read is lost,    mark
     and its line is released as OK
==== ========================================================= ====================================================

M8 and M9 are the line-release model's counterexamples on the failure table of release 1.0, which two of
its broken variants keep (6.6). The following also had to be decided: a hit for an entry that is free at the start of the cycle in which the
hit register is read is dropped, so an entry released in the compare cycle and allocated again never takes
its hit. The models let a returned credit be used from the cycle after its arrival, which is earlier than
the engine uses it (interface specification, section 3.1).

6.6 Running the models
----------------------

The models are in ``model/murphi``. ``make model`` (or ``make -f model/murphi/model.mk model``) generates
each verifier with rumur, compiles it with ``cc -std=c11 -O2 -mcx16``, runs it with two threads and a limit of
five minutes, and fails on any error. It then checks that eleven broken variants of the models are each
caught with the expected error, which shows that the properties can fail. The variant with the full table of
failed entries runs without rumur's deadlock detection, so that the liveness property must catch it. Fields
that hold no value are undefined in every model, which keeps idle entries from multiplying the states. The
results at the checked sizes are given in the following table.

================ ======================================================================== ============ ======
Model            Size                                                                     States       Time
================ ======================================================================== ============ ======
order_pipe.m     2 lines, 3 entries, 3 read credits, latency 2 to 4, report bound 4,      368,682      24 s
                 release at 6, replay limit 1, 4 reads and 2 writes per batch
slice_msgs.m     2 lines, 3 entries, 2 read credits, 1 write credit, one 3-line COPY,     5,343,273    111 s
                 replay limit 1, 2 writes per batch, reset at any point
line_release.m   2 lanes of 2 slots, 3 entries, a 3-line and a 1-line two-source          123,328      29 s
                 descriptor per batch, reference stream rotated, replay limit 0, a
                 translation fault at any step
================ ======================================================================== ============ ======

The variant with the table of four failed entries reaches 391,784 states in 98 s before its liveness check
fails (run r27).

The message model was cut down from two descriptors of two lines, which passed 18 million states without
finishing. It therefore leaves out the order of records across descriptors and write credit counts above 1.
No model contains the lane datapath or the page walker. In the pipeline model the read latency is scaled down
from 20 to 4 cycles, while the report bound and the release age keep their full values.

The line-release model takes the in-flight table as the pipeline model checks it. Data returns in request
order, an entry with data can be released in any later cycle, and a failing hit can come in any cycle before
the release, which stands for the release age, the report bound and the re-reads. Its descriptors are
two-source operations with the reference stream rotated, so the deferred reference read, the close read
after an abort and the end marker between two descriptors are covered, while single-source operations and
the parked read of COPY are left out. A lane has 2 slots instead of 16, and a slot is free again when its
line is released rather than when its result returns. The read credits, the lane bus load rule, the limit
of four released lines per lane awaiting their result and a full token queue appear only as a stall that
can come in any cycle. The table of failed entries in the broken variant keeps the four slots of the RTL of
release 1.0. Three slots fill even in plain read order, while four fill only where a source read passes a
held reference read, and without that pass the model finds no error in the old table.

7 Clocks, reset and modes
=========================

The engine has one clock, ``clk``, at 1.125 GHz (0.889 ns). Scan shift uses the same port at 100 MHz. Every
port, including the register and walker ports, is synchronous to ``clk``, so the design has no clock-domain
crossing.

``rst_n`` is synchronous and active low, because the kit's scan flip-flops have no asynchronous reset. The top
registers it in two stages. The second stage has one copy for the top's own logic (``rst_top_q``) and one per
lane (``rst_lane_q[k]``), which is placed in the south spine beside that lane's clock and reset pins, so that
the lane's 0.300 ns reset budget (section 11) holds. Each lane registers its copy once more. The top's logic
leaves reset in cycle 2 after ``rst_n`` rises and the lanes in cycle 3, the cycle in which their first beat
credit arrives. The credit counters take the normal reset, because the slice returns no credit before cycle
2. The reset contract at the ports, including the reset of the engine alone in mid-traffic, is in the
interface specification, section 10.

The timing modes are in the following table. Capture at the shift frequency is covered by ``func``.

====== ======= ======== ======================================
Mode   scan_en Period   Use
====== ======= ======== ======================================
func   0       0.889 ns Functional operation and scan capture
shift  1       10 ns    Scan shift
====== ======= ======== ======================================

8 Floorplan
===========

The engine sits in a strip between the slice's data arrays (north) and its tag pipeline and mesh stop
(south), planned at about six times as long as it is high. The centre holds the top logic and the four top
SRAMs. Two lanes are placed on each side, the west ones in R0 and the east ones mirrored (MY), so that every
lane's inner edge faces the centre. Plain channels of 8.64 um separate the partitions, margins of the same
width close the strip's ends, and a south spine of 8.64 um carries clock, reset and scan.

The top routes up to M7, which runs north-south over the lanes, and M8 and M9 carry power, so no top wire
crosses a lane east to west. A top routing band would need about 77 um of height for about 2,000 nets at the
centre's edges and would bring the strip to 4.4 to 1. The outer lane's buses therefore cross the inner lane
on its own feedthroughs (R6).

8.1 Sizing
----------

The layout of both levels was sized from their first synthesis (run of 2026-12-20, commit entered at
integration). It ran at the SS corner with LVT and RVT cells, before scan insertion and layout repair, and the
top was synthesized with the lane as a black box. The SRAM areas come from the macro models and are estimates.
The results are given in the following table. The cell counts include the SRAM macros and, at the top, the
four lane instances.

========== ======== ========== ============ ===================== ==============
Level      Cells    Registers  Area (um2)   SRAMs (um2)           Plan (cells)
========== ======== ========== ============ ===================== ==============
nce_lane   18,938   4,729      7,422.8      4,552 (3 macros)      26,000
nce_top    42,887   15,670     9,759.0      2,297 (4 macros)      17,000
========== ======== ========== ============ ===================== ==============

``LANE_WIDTH`` stays at 256 bits. At 256 the lane has about 19,000 cells before scan and 23,465 once placed
(run r08), which is the width nearest the plan's 26,000. At 512 bits the datapath would double and the lane
would reach about 35,000 cells.

The top is 2.5 times the plan's estimate. Most of the difference lies in the registers of the 512-bit ports
and the lane buses and in the compare of 32 in-flight addresses of 40 bits against each report. The main
contributors are listed in the following table.

================================= ============
Unit                              Cells
================================= ============
Ordering check                    10,700
Write collection                  8,700
Read distribution                 5,400
Address translator                4,700
Completion unit                   3,500
Descriptor queue and the rest     about 10,000
================================= ============

The outline is derived from the measured areas in the following table. The lane's figures come from its
sign-off layout of run r13 and the top's from run r14. The lane's 53% utilization counts standard cells,
taps and SRAMs over the core, as the plan's sizing does and as sign-off reports it. Every area that
includes the SRAMs rests on their abstract models and is an estimate.

=============== ======================================================================== ===================
Item            Derivation                                                               Result
=============== ======================================================================== ===================
Lane SRAM row   3 x 33.25 x 46.8 um = 4,668 um2 along the south edge, each pin edge on   137.75 um core
                a 12 um channel (10 um overflowed global routing in run r05).
                3 x (33.25 + 12) um and a 2 um halo, on the site grid
Lane core       3,709 um2 of routed standard cells and taps and 4,668 um2 of SRAMs,      137.754 x 115.020 um
                8,377 um2 in 15,845 um2, which is 52.87%. 23,587 placed cells.
                The core is as wide as the SRAM row
Lane die        Core with a margin of 2.16 um on each side                               142.074 x 119.340 um
                                                                                         (16,955 um2)
Centre          8,826 um2 of scan-netlist cells at 58% and 2,352 um2 of SRAMs over the   147.25 x 119.34 um
                lane's height. The SRAM row on 18 um channels needs 132.3 um
Die             Four lanes, the centre, four channels and two edge margins of 8.64 um,   767.45 x 127.98 um
                on the lanes' track grid. Height 119.34 + 8.64 um for the spine          (98,218 um2, 6.0 to 1)
=============== ======================================================================== ===================

The strip is 6.0 to 1. An SRAM row with 12 um pin channels sets the lane's width at 142 um, so the
lane's core is as wide as that row and as high as 53% utilization then requires. The outline is fixed at
RTL freeze (section 15) with the die areas of this table: 16,955 um2 for the lane and 98,218 um2 for the
engine.

8.2 Edges
---------

The pin counts and densities at the partition edges are given in the following table for the fixed
outline. A lane's own buses take 333 input and 335 output pins, and its feedthroughs copy each of them once.
The top's slice, register, walker and completion pins are placed over the centre. Each lane's 16 scan ports
lie on the south edge under that lane's own scan pins, within 20 um of its middle, and every top pin keeps
clear of the M5 and M7 supply straps. Tracks are counted at the pitches of the kit's technology LEF (M4 and M5
0.048 um, M6 and M7 0.064 um).

========================================= ======= ======= ================ ===============
Edge                                      Pins    Layers  Tracks           Share of tracks
========================================= ======= ======= ================ ===============
Lane inner edge (119.34 um)               1,336   M4, M6  2,486 + 1,864    31%
Lane outer edge (119.34 um)               668     M4      2,486            27%
Lane south edge (142.07 um)               19      M5      2,960            below 1%
Top north edge (centre 147.25 um)         1,173   M5, M7  3,068 + 2,300    22%
Top south edge (centre 147.25 um)         350     M5, M7  3,068 + 2,300    7%
Top south edge (under each lane)          16      M5, M7  833 + 625        1%
========================================= ======= ======= ================ ===============

In each lane the datapath lies between the SRAM row and the inner-edge pins. The feedthrough nets (668 per
lane) run east-west on M4 and M6 above the datapath and on M6 over the SRAMs, whose obstructions stop at
M4. The ``fto_`` pins stand at the heights of the matching bus pins, so the connection from an inner lane to
its outer neighbour runs straight across the channel. In the centre the slice port registers lie to the
north, and the ordering check and the register logic near the south ports.

9 Clock plan
============

The clock enters at the centre of the south edge. The top's trunk runs east and west along the south spine to
the four lane clock pins, at the middle of each lane's south edge, and north into the centre. Each lane tree
is balanced to one latency L from its clock pin, which all four placements meet. The top delivers the same
arrival T to the four lane pins and balances its own flip-flops and SRAM clock pins to T + L. SRAM clock pins
hang on the register tree and are balanced with it. The short lane-to-top paths are held by hold buffers
placed after the trees are balanced, within 10% of cell area.

The measured figures are given in the following table for the SS and FF corners (hold-buffer shares and the TT
slews in the SS column). The lane's own figures come from its sign-off in run r17. The flat figures come from
the project's clock check across both levels in the same run, which times each corner in a session of its own
with the sign-off parasitics of the routed layouts. The lane's timing views are written without the port
driver.

============================== ========== ====== ================= =================
Figure                         Limit      Plan   SS                FF
============================== ========== ====== ================= =================
Lane latency L, lane sign-off  one figure        199.8 ps          117.6 ps
Lane latency, every copy, flat one figure        189.6 ps          109.4 ps
Latest register, u_lane0                         186.5 ps          108.5 ps
Latest register, u_lane1                         189.6 ps          109.4 ps
Latest register, u_lane2                         189.5 ps          109.4 ps
Latest register, u_lane3                         186.6 ps          108.5 ps
Arrival at the lane clock pins                   205.5 to 208.3 ps 123.1 to 132.3 ps
Top registers and SRAMs, flat                    379.0 to 420.5 ps 220.9 to 249.3 ps
Insertion delay, longest, flat 595 ps     520 ps 420.5 ps          249.3 ps
Skew, flat                     100 ps     70 ps  45.0 ps           28.4 ps
Skew within the lane, sign-off                   16.4 ps
Skew at the top, sign-off      100 ps     70 ps  43.3 ps
Clock slew (TT), lane                            33.9 ps
Clock slew (TT), top                             34.8 ps
Hold buffers, lane                        4%     4.33%
Hold buffers, top                         4%     4.90%
Hold buffers, flat             10%        4%     4.57%
============================== ========== ====== ================= =================

The sign-off's lane latency is the mean arrival at the lane's registers, and the flat figure the latest
register of each copy. The arrival at each interface's port registers is given in the integration notes,
section 2.

In the low-power revision each macro clock pin is driven by its clock gate (section 4), which stands at the
pin as an ICGx5. The gate's own clock input hangs on the nearest register leaf's input in place of the copied
leaf buffer, so the macro pins arrive with the latest registers and the lane keeps five levels. They are the
latest sinks of each level: 410.9 to 419.2 ps at SS and 241.0 to 244.7 ps at FF at the top, and 174.7 to
182.4 ps at SS and 102.4 to 107.4 ps at FF from a lane's clock pin (flat, run r22). The revision's
top tree is corrected per interface: the leaf buffers of the slice and coherence port registers are RVT, which
holds each interface's mean port-register arrival within -2.2 to +4.1 ps at SS and -5.4 to +3.1 ps at FF of
release 1.1's (run r22).

The top's scan chains take the registers of one clock net together in each strip, because registers behind
a clock gate are clocked about 50 ps after free ones. Stitched by location alone, the chains needed hold cells
on 10.7% of the top's cell area (run r14).

10 Power plan
=============

Lanes have M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. The top uses the same lower
grid in its own regions and an M7 to M9 mesh over the whole die: M7 straps of 0.544 um at a 10 um pitch,
which reach the lanes' M6 pins and the centre's M6 straps, under M8 and M9 straps of 1.6 um at a 6 um pitch.
The M7 straps replace direct M6 to M9 via stacks, whose M7 pads would be wider than the 640 nm that the rules
allow, and the V6 and V7 arrays stand at a 78 nm cut pitch for the rules' 45 nm cut spacing. Every SRAM in the
centre is covered by M5 straps at a 1.08 um pitch, because the narrow register files would otherwise reach
only one or two of the core straps. The drop analysis draws a block's current at the pin point nearest its
centre, so one more pair of M7 straps straddles the middle of each lane and each SRAM. The drops of the two
levels add, so the 3% static IR-drop limit is shared as 1.0% inside a lane and 2.0% in the top. Each SRAM
macro is taken at 3 mW at full rate, which is 9 mW per lane and 12 mW in the centre. The workload run gives
the switching activity for the cells.

The core's M5 straps end at each SRAM grid's halo. Where a strap ends within a via's reach of the next M2 rail,
the grid generator leaves out the via, and the rail is fed only from its ends. With a full halo this left
43 um of the VDD rail north of the translator's SRAM and 22 um of a VSS rail north of the descriptor register
files unfed, which made the worst drop of run r14 (1.76% on VDD, at 346.5, 57.51 um) and the difference
between the rails. The halo north and south of each SRAM now ends midway between two rails, so every strap
end meets a rail.

The measured figures are given in the following table. Every figure in it includes the SRAMs' power, which
rests on their typical-only models, so each is an estimate.

============================= ========= ================================ ================================
Figure                        Limit     Run r14                          Run r17
============================= ========= ================================ ================================
Static IR drop, lane          1.0%      0.37%                            0.34%
Static IR drop, top, VDD      2.0%      1.76%, rail north of the TLB     0.93%, completion register file
Static IR drop, top, VSS      2.0%      1.02%, completion register file  1.02%, completion register file
Lane power                              31.4 mW                          30.5 mW, 18.9 mW in the 3 SRAMs
Engine power                            192.3 mW                         187.4 mW, 109.3 mW in the SRAMs
============================= ========= ================================ ================================

Both rails now have their worst point at the supply pin of the completion register file (437.4, 22.56 um),
where the analysis draws the whole macro's current.

In run r17 the 16 SRAMs draw 109.3 mW, 4 x 18.9 mW in the lanes and 33.7 mW in the top. In release 1.1 the
same 109.3 mW is 57.4 mW at the clock pins, 48.0 mW for the 3 mW a macro, which sign-off adds to each macro's
Liberty power, and 3.8 mW at the other pins and in leakage (run r22). The 155.7 mW given before for the SRAMs was the top's
macro power, in which each lane counts as a macro.

The power of run r17 is lower than run r14's because the workload run gained two CRC32C phases behind long
FILLs, which lengthen it from 18.8 to 22.6 us at a lower mean activity.

At 1.25 GHz the macros' clock pins drew 63.9 mW of the grade's 207.5 mW (run r21), though most macros are
idle in most cycles of the workload. The low-power revision gates each macro's clock by its own enable
(section 4), and its figures are given in the following table (run r22, estimates).

============================= ========= ================================ ================================
Figure                        Limit     1.25 GHz grade, run r21          Low-power revision, run r22
============================= ========= ================================ ================================
Engine power at the workload  180 mW    207.5 mW                         158.8 mW
SRAMs, clock pins                       63.9 mW                          16.1 mW
SRAMs, drop assumption                  53.4 mW                          53.4 mW
SRAMs, other pins and leakage           4.1 mW                           3.9 mW
Lane power                              33.4 mW                          27.0 mW
Static IR drop, top, VDD      2.0%      1.03%                            0.81%
Static IR drop, top, VSS      2.0%      1.14%                            0.79%
============================= ========= ================================ ================================

The 180 mW limit holds for the revision only. The clock pins that remain are those of the accessed cycles,
chiefly the lanes' source and reference SRAMs, which are idle in 41.6% of the workload's cycles.

11 Port budgets
===============

Input and output delays count from the mean clock arrival at the port registers. The top's budgets are set
by the environment, as the following table gives.

==================================== ======== =========== ==========================================
Ports                                Delay    Left inside Driver and load
==================================== ======== =========== ==========================================
``srd_``, ``swr_``                   0.360 ns 0.502 ns    BUFx4_ASAP7_75t_L, 5 fF
``cwr_``                             0.400 ns 0.462 ns    BUFx4_ASAP7_75t_L, 5 fF
``reg_``, ``ptw_``, ``cpl_``         0.480 ns 0.382 ns    BUFx4_ASAP7_75t_L, 10 fF
``rst_n``, scan ports (func)         0.480 ns 0.382 ns    BUFx4_ASAP7_75t_L, 10 fF
All ports (shift, 10 ns)             3.0 ns
==================================== ======== =========== ==========================================

The lane is one hardened block used in both positions, so its budgets are set for the outer placement, whose
paths cross the inner lane's feedthrough inside one cycle. Of the 0.862 ns left after the 27 ps setup
uncertainty, a path from the top to the outer lane takes 0.15 ns for the top's launch and wire, 0.24 ns in
the inner lane's feedthrough and 0.02 ns of channel. A further 0.12 ns is held back for flat clock skew and
OCV between the centre and the outer lane, which the lane's own budgets cannot see. That leaves 0.332 ns to
the outer lane's input register. A result path gives the lane 0.25 ns from its register to its pin, then
0.02 ns of channel and 0.24 ns of feedthrough, which leaves 0.35 ns for the top's wire and capture. A
lane's ``scan_out`` reaches a top port, whose functional budget is 0.48 ns, through a port buffer and its
wire (0.08 ns), and 0.08 ns is held back for flat skew, so the lane delivers it 0.222 ns after its clock. The
lane's budgets are given in the following table.

========================================== =============== ========== =============================================
Lane ports                                 Constraint      Value      Derivation
========================================== =============== ========== =============================================
``lcmd_ lin_ lrel_ lout_credit``           input max       0.530 ns   0.15 + 0.24 + 0.02 + 0.12
``lout_``, ``lres_``                       output max      0.610 ns   0.862 - 0.25
``fti_`` bus inputs (inner edge)           input max       0.150 ns   top launch and wire
``fto_`` bus outputs (outer edge)          output max      0.470 ns   0.862 - 0.15 - 0.24
``fto_lout_``, ``fto_lres_`` (outer edge)  input max       0.270 ns   0.25 + 0.02
``fti_lout_``, ``fti_lres_`` (inner edge)  output max      0.350 ns   0.862 - 0.27 - 0.24
All inputs                                 input min       0.020 ns
All outputs                                output min      0.000 ns
``rst_n``, ``scan_en``, ``scan_in`` (func) input max       0.300 ns   reset copy beside the lane's pins
``scan_out`` (func)                        output max      0.640 ns   0.862 - 0.222
All ports (shift, 10 ns)                   input, output   3.0 ns     as the top
========================================== =============== ========== =============================================

12 Throughput
=============

A single-source operation moves one line per cycle and a two-source operation one line every two cycles,
which is 1,000 and 500 lines per 1,000 cycles. One line per cycle is counted at the busier of the two slice
ports. A copy whose source spans one line more than its destination (a 4 KB copy at source offset 5 and
destination offset 0 reads 65 lines and writes 64) is therefore bound by the read port at 985 written lines
per 1,000 cycles, and every other copy reaches 1,000.

The testbench's workload run measures the figures from streams with credits always available: 4 KB copies
at line offset 0 for the single-source figure, 4 KB delta encodes for the two-source figure, and two streams
of 4 KB copies whose source and destination start at different line offsets (source 40 and destination 3,
then source 1 and destination 33), each reading and writing 65 lines per descriptor. Each figure is the
number of lines written to the slice per 1,000 cycles over 4,096 steady-state cycles, rounded to the
nearest integer. The run prints it as ``FIGURE single_lines_per_kcycle``, ``FIGURE dual_lines_per_kcycle``
or ``FIGURE unaligned_lines_per_kcycle``, and fails when a figure is below its goal.

A CRC32C writes nothing, so its rate is counted in reads. The same run places a 64 KB CRC32C behind a
64 KB FILL, twice (source offsets 13 and 21), and counts the reads of each CRC32C over 900 cycles after its
first 100. It prints the result as ``crc_lines_per_kcycle``, without the ``FIGURE`` prefix because the
sign-off figures count writes, and fails below 1,000.

The measured figures are given in the following table, from the bench run of commit ae663bc, and the CRC32C
figure from run r15.

================================ ====== ==================
Figure                           Goal   Measured
================================ ====== ==================
single_lines_per_kcycle          1,000  1,000
dual_lines_per_kcycle            500    500
unaligned_lines_per_kcycle       1,000  1,000 (both streams)
crc_lines_per_kcycle             1,000  1,000 (both offsets)
================================ ====== ==================

Two causes held unaligned copies at 881 to 972 lines per 1,000 cycles in earlier RTL. A descriptor that
crosses a page on both operands filled both translation slots of each operand, so the next descriptor's
second page was walked only once that descriptor had started. The page unit now holds four translations per
operand. A copy that needs both a read-free first step and an extra read after its last step took one more
cycle than it had lines, and the sequencer now parks the extra read in a one-entry register while the next
descriptor's first step goes out.

13 Verification plan
====================

The specification, the interface specification and a Python reference model come first, then the Murphi
models of section 6. The self-checking testbench is written from the specification, separately from the
RTL. Its slice model returns reads in order with a latency of 2 to 20 cycles, withholds credits, returns a
read credit no earlier than its data and issues coherent-write reports, including one in the cycle of a read
request. Its walker model returns faults, and a register driver queues descriptors. Results are compared with
the reference model. The runs are listed in the following table.

========== =====================================================================================
Run        Content
========== =====================================================================================
ops        Every operation at aligned and misaligned offsets, head and tail masks, invalid fields
long       Descriptors of up to 65,536 bytes that wrap every lane slot and in-flight entry
crc        CRC32C over start offsets 0 to 63 and lengths 1 to 200, the check values and chaining
delta      Carry and borrow across bytes 63 and 64, misaligned buffers expecting INVALID
replay     Reports in the cycle of a read request, before and after the data, at t + 4, repeated
           hits up to and beyond REPLAY_LIMIT with several reads of a line outstanding
reset      Reset alone in mid-traffic with reads, writes and a walk outstanding, a report dropped by
           reset, then a COPY and a register access in the first cycle after reset
queue      128 descriptors of each kind behind a stalled completion port, DESC_HI acknowledge withheld
stall      Write credits withheld for 8 and for 200 cycles during long COPY and FILL descriptors
order      Fenced and unfenced descriptors on overlapping buffers, record posting after write order, a
           descriptor that ends in CLOSE mode while a parked read waits for a read credit
tlb        Misses, faults, write faults, invalidate during a walk, set conflicts
workload   Sustained copy and delta streams, copies at different line offsets, CRC32C behind a long
           FILL, throughput figures and activity for power
random     Random descriptor mixes with random slice latency, credits and reports
========== =====================================================================================

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. Two assertions in the top's read distribution are active
in every run. One checks the cycles from port capture to staging write of every half, and the other that no
response brings two halves to a lane bus with a half waiting (R5). A short four-state simulation
shows that no control output is unknown after reset, and a scan shift simulation passes through every chain.
The order run is repeated on the RTL with a checker bound into the sequencer, outside the sign-off bench. It
counts the cycles in which a descriptor is in CLOSE mode while a parked read waits, and fails when there are
none or when the sequencer issues a read of its own while the parked read waits (design review D5). The ops
run, which never reaches that state, must fail the same check.

14 Sign-off
===========

Sign-off runs at two levels, ``nce_lane`` and ``nce_top``, in modes ``func`` and ``shift``, with the limits in
``signoff/nce_lane.limits.toml`` and ``signoff/nce_top.limits.toml``. It checks the testbench on RTL and netlists,
coverage and mutants, equivalence, setup and hold at the slow and fast corners with extracted parasitics and
5% OCV, port budgets and skew, electrical rules, the power grid and static IR drop, and DRC and LVS. The
project's own scripts cover flat timing across both levels, the scan shift simulation, the four-state reset
simulation, and the targets that the sign-off command does not measure (insertion delay, skew of each
placement, hold-buffer share and Vt mix). A figure that rests on the SRAM models is marked as an estimate.

Both levels pass their whole sign-off in release run r17, from a clean checkout, each ending ``SIGNOFF PASS``
with the outline goals met, and the project's checks pass on the same layouts. The command's DRC item runs the
kit's deck on a fifth of the windows of 10 um, which it draws at random: 201 of the top's 1,001 and 36 of the
lane's 180. The other windows were not checked.

15 RTL freeze
=============

The RTL is frozen at commit f142d71. From then on an RTL change needs a reason from a report, a review or a
failing test, and is listed in this section with that reason. The outline of section 8.1 is fixed with it.

The last changes before the freeze, each with the report or test that asked for it, are given in the
following table. Their runs are recorded in ``runs/r12_rtl_closure.rst``.

================================================= ==================================================================
Change                                            Reason
================================================= ==================================================================
Completion unit: head descriptor registered       Setup -76.7 ps at SS on ``u_cpl.dinfo_rd`` to ``crc_state``
                                                  (top sign-off, run r11)
Page unit: four translations per operand          Copies at different line offsets at 887 to 972 lines per 1,000
                                                  cycles (testbench measurement)
Sequencer: extra source read parked               The same copies at source offset 1 and destination offset 33 at
                                                  985 (workload run, new phase)
Ordering check: completion-side token head        Setup -95.5 ps at SS on ``u_lines.ctok_rd`` to ``u_cpl.mismatch``
registered                                        after routing (run r14)
================================================= ==================================================================

The frozen RTL has not changed since. Changes after release 1.0 are made as patches and listed in section 16.

16 Changes after the RTL freeze
===============================

Release 1.0 is the layout of run r17, built from the frozen RTL. The changes made after it are given in the
following table.

============================== ====================================================== ==============================
Change                         Reason                                                 Made as
============================== ====================================================== ==============================
Register REPLAY_COUNT (0x28),  Software must see how often coherent writes force line Functional change, made as an
counting the re-reads of the   replays, to tune REPLAY_LIMIT under real traffic       ECO on the routed top of
ordering check                                                                        release 1.0. The lanes are
                                                                                      untouched
Macro clock gates (release     The macros' clock pins ran at every edge and drew      RTL patch on release 1.1,
1.3, the low-power revision    63.9 mW at 1.25 GHz, though most macros are idle in    both levels laid out afresh
of the 1.25 GHz grade)         most cycles (run r22)
Interface specification,       They implied REPLAY_LIMIT + 1 re-reads before a line   Documents only, no RTL change
sections 8 and 9, brought into fails, and two re-reads for two reports while a
line with section 6.3          re-read waits. The counter makes the difference
                               visible (design review E4)
Failed-line marks of the line  The table of four failed entries stopped the engine    Functional change in the top's
release (6.3), replacing its   for good when more failed entries were released before ordering check of releases 1.1
table of failed entries        the read that closes the first failing line than it    to 1.4: with REPLAY_COUNT in
                               holds, and an end marker's release could clear the     the ECO on the routed top of
                               failure of the next descriptor's line, which was then  release 1.0 for release 1.1,
                               written from stale data with status OK (run r27)       laid out afresh in releases
                                                                                      1.2 to 1.4. The lanes are
                                                                                      untouched
============================== ====================================================== ==============================

The ordering check registers its re-read issue condition into a strobe that is 1 in the cycle in which the
re-read's request is at the ``srd_`` pins, and the register file counts the strobe in 32 bits. The 33 new
flip-flops are ungated scan flip-flops of the top. The read data register of the register port is now
loaded under a term equal to ``done && !we_q`` that leaves out the full-queue compare of ``done``, which
only a DESC_HI write needs. In a first trial of the ECO the new multiplexer input behind that compare missed
setup by 75 ps at placement. The RTL and testbench of release 1.0 stay as they are,
and the change to both is kept as a patch (``eco/replay_count.patch``) that is applied to a copy of the tree.
How the ECO is made on the layout is given in the integration notes, section 10. The register is specified in the
interface specification, sections 5 and 9.

The failed-line marks replace the four slots of (lane, slot, valid) of ``nce_order_lines`` with 64 marks,
one per slot of each lane, and the in-flight table no longer waits for a free slot before a release
(``entry_ready`` is gone). They are kept as a patch of their own (``eco/order_release.patch``), applied after
``eco/replay_count.patch``, which brings its cases into the replay run of the testbench (the reported
two-source case, random sets of failing source and reference lines at REPLAY_LIMIT 0 and 1, and a failed
line behind a descriptor that ends with a marker). ``make check-order-release-bad`` runs those cases on the
ordering check of release 1.0 and sees them hang and write the stale line. The RTL of release 1.0 keeps the
table, and release 1.0 has both faults.

The macro clock gates are kept as a patch of their own (``eco/macro_clock_gate.patch``) on the sources of
release 1.1, which ``make lp-source`` applies to a copy. They change no port, register or cycle of the engine. A
formal proof (``make check-gate-equiv``) shows that the revision's sources differ from release 1.1's only in
the three wrappers, whose ports are kept, and that each wrapper equals its release 1.1 version at ``rdata`` in
every half cycle, with the behavioural macro models on both sides and each gate modelled as a latch and an AND
gate. The equivalence tool, with the gates taken as enables, gave no proof: it compares the macros at their
clock pins, which differ, and finds no register relation for the macro's read register, which holds its word
where release 1.1 gives all ones.

17 The 3 to 1 derivative (release 1.4)
======================================

Release 1.4 is the engine for a part of the processor family whose cache slice holds its data arrays in two
rows. The strip that this slice leaves the engine between the data arrays (north) and the tag pipeline and
mesh stop (south) is 543.024 x 180.900 um, 10,056 sites of 0.054 um by 670 rows of 0.27 um. It is about 3 to 1,
with nearly the area of the 6 to 1 strip of releases 1.0 to 1.3. The derivative runs at 1.25 GHz (0.800 ns)
and takes release 1.3's RTL unchanged, which is release 1.1's RTL with the macro clock gates (section 16).
Both levels are laid out afresh. ``make GRADE=3to1`` builds them into ``build/3to1`` from the settings and
floorplans in ``flow/lane_3to1`` and ``flow/top_3to1`` and signs them off as ``nce_lane_3to1`` and
``nce_top_3to1`` with the constraints and port budgets of the 1.25 GHz grade.

17.1 Outline
------------

The outline is compared with that of release 1.3 in the following table.

======================== ================================== ==================================
Item                     Release 1.3                        Release 1.4
======================== ================================== ==================================
Strip                    767.448 x 127.980 um (6.0 to 1)    543.024 x 180.900 um (3.0 to 1)
Strip area               98,218 um2                         98,233 um2
Lane                     142.074 x 119.340 um (16,955 um2)  97.254 x 172.260 um (16,753 um2)
Centre                   147.25 x 119.34 um (17,573 um2)    102.06 x 172.26 um (17,581 um2)
Spine, margins, channels 8.64 um                            8.64 um, 8.682 um between lanes
======================== ================================== ==================================

17.2 Lane row
-------------

The RTL chains each outer lane to the centre through the inner lane's feedthrough ports (``fti_``, ``fto_``),
so the inner lane must stand between the centre and the outer lane. The lanes therefore stay in one row, two
on each side of the centre, the west ones in R0 and the east ones mirrored (MY). Stacked two high above the
spine with a channel of 8.64 um, a lane would be at most (172.26 - 8.64) / 2 = 81.81 um tall and, at
16,753 um2, about 205 um wide. The outer lane's 668 bus nets would then leave the inner lane's outer edge and
turn back by that width to reach their own lane's inner edge.

17.3 Lane size
--------------

The lane fills the strip's height above the spine, and its width follows from the area at 53.0% utilization
of standard cells, taps and SRAMs, as in section 8.1. The derivation is given in the following table.

============ ================================================================ ======================
Item         Derivation                                                       Result
============ ================================================================ ======================
Height       Strip height less the spine, 180.90 - 8.64 um                    172.26 um
Core height  Less a margin of 2.16 um on each side, 622 rows                  167.94 um
Cells        Release 1.1's scan netlist, 3,214.5 um2, with 12% growth         3,600.2 um2
SRAMs        3 x 33.25 x 46.8 um                                              4,668.3 um2
Core         8,268.5 um2 at 53.0% is 15,601.0 um2, over 167.94 um and on the  92.934 x 167.94 um
             0.054 um site grid                                               (15,607 um2, 52.98%)
Die          Core with its margins                                            97.254 x 172.26 um
============ ================================================================ ======================

The growth is 12% where release 1.1 used 16%. The routed lanes of release 1.3 (run r22) and of the derivative
(run r25) hold 3,499.2 and 3,494.2 um2 of cells, 8.9% and 8.7% over 3,214.5 um2, and the spare cells take
32.8 um2 (run r26). At 16% each lane would be 98.712 um wide and the centre 5.8 um narrower. The floorplan
check holds the placed lane, spare cells included, between 50.5% and 53.0%.

Release 1.3's SRAM row needs 137.75 um of core width, more than the lane has. The three staging SRAMs stand in a
column on the outer edge instead, 3 x 46.8 + 2 x 2.16 = 144.72 um of the core's 167.94 um, flush with the
core's west edge and south corner and mirrored (MY), so that their pins face the datapath across a 12 um
pin-access channel limited to 30% density. The datapath takes the 47.68 um beside the channel
(92.934 - 33.25 - 12) and the whole core width in the 23.22 um above the column. The SRAMs stand 2.16 um
apart, because stacked flush, the pins next to a neighbour's edge met its M4 supply bars.

17.4 Centre and SRAMs
---------------------

The lanes are placed from both ends of the strip, and the centre takes what is left. ``u_lane0`` stands at
the 8.64 um west margin (x = 8.640 um) and ``u_lane1`` one channel east of it on the 0.048 um M5 grid
(114.576 um). ``u_lane3`` (437.106 um) and ``u_lane2`` (331.170 um) are placed the same way from the east end,
on a grid offset by half an M5 pitch so that their mirrored south pins stay on the top's M5 tracks. This
leaves channels of 8.682 um between the two lanes of each side and 8.64 um beside the centre, an east margin
of 8.664 um, and a centre from 220.470 to 322.530 um. Outside its SRAMs the centre holds release 1.0's
8,826 um2 of scan-netlist cells at 58.0%, as release 1.3's centre does.

Release 1.3's SRAM row needs 132.3 um with its 18 um pin channels, more than the centre's 102.06 um. The four
top SRAMs therefore stand in two rows from the south, as the following table gives. The second row starts
10 um above the first, rounded up to the 2.16 um row step, to leave a routing band. Copies of one macro share
a row, as the macro halos of the power grid require. Each SRAM keeps its 18 um pin channel to the west.

==== ========================== ================== ====================== ===============
Row  Role                       Macro              x (um)                 y (um)
==== ========================== ================== ====================== ===============
1    TLB                        fakeram7_64x256    238.842 to 272.092     8.64 to 55.44
1    Completion records         fakeregfile_64x64  290.250 to 298.610     8.64 to 36.64
2    Descriptor words 0 and 1   fakeregfile_128x64 238.842 to 247.202,    66.96 to 100.56
                                                   265.626 to 273.986
==== ========================== ================== ====================== ===============

17.5 Pins
---------

The pin counts and densities at the partition edges are given in the following table, with tracks counted
as in section 8.2.

========================================= ======= ======= ================ ===============
Edge                                      Pins    Layers  Tracks           Share of tracks
========================================= ======= ======= ================ ===============
Lane inner edge (172.26 um)               1,336   M4, M6  3,588 + 2,691    21%
Lane outer edge (172.26 um)               668     M6      2,691            25%
Lane south edge (97.254 um)               19      M5      2,026            below 1%
Top north edge (centre 102.06 um)         1,173   M5, M7  2,126 + 1,594    32%
Top south edge (centre 102.06 um)         350     M5, M7  2,126 + 1,594    9%
Top south edge (under each lane)          16      M5, M7  833 + 625        1%
========================================= ======= ======= ================ ===============

A lane's own bus ports and their ``fto_`` twins share M6 and one height, because the ``fto_`` pins are
reached over the SRAM column, whose obstructions stop at M4. The ``fti_`` ports take M4. Pin pairs step by
two M4 tracks (0.096 um) clear of the M6 straps.

The 1,173 slice pins stand on the centre's north edge. At release 1.3's spacing of two tracks that edge offers
1,143 places on M5 and M7 clear of the supply straps, fewer than the pins, so the pins stand one track apart,
which gives 2,287 places. The floorplan check accepts them on M5 or M7 anywhere in the middle half of the
north edge (135.8 to 407.3 um), centred within 5 um of the centre's middle, which would let them spread over
the inner lanes on M7. The coherent-write report, register, translation and completion ports, ``rst_n``,
``scan_en`` and the top's scan ports stand on the centre's south edge, and each lane's 16 scan ports within
40 um under its middle. ``clk`` stands on M5 at x = 271.5 um, the track
nearest the die's middle (271.512 um) that is clear of the M5 straps.

17.6 Bus distances and budgets
------------------------------

The RTL's bus pipeline is that of release 1.0 (section 5.2), so only the wire that each stage covers
changes. The farthest staging SRAM is the reference SRAM of an outer lane. The following table gives the
Manhattan distance from the middle of the slice pins to the middle of that SRAM's pin edge.

=================================================== ============ ============
Span                                                Release 1.3  Release 1.4
=================================================== ============ ============
Middle of the slice pins to the centre's edge       73.6 um      51.0 um
Channel, inner lane and channel                     159.4 um     114.6 um
Outer lane's inner edge to the SRAM's pin edge      82.6 um      61.8 um
North edge down to the middle of the SRAM           93.8 um      97.7 um
One way                                             409.4 um     325.2 um
Round trip, back to the write port                  818.8 um     650.4 um
=================================================== ============ ============

The read path covers these spans in three register stages (port to distribution register, distribution
register to the outer lane's input register, input register to the SRAM) and keeps one cycle for a half
that waits, 5 cycles against the limit of 5. The result returns over the same spans from the lane's output
register to the write port register in 4 cycles against the limit of 6. The round trip is 168 um (21%)
shorter than release 1.3's. The second read stage crosses the inner lane, now 97.254 um instead of
142.074 um. The lane keeps the grade's port budgets (0.530 ns input and 0.523 ns output delay at its own bus
ports, of the 0.773 ns left after the 27 ps setup uncertainty), which allot 0.24 ns to that crossing as
section 11 does. Scaled by length, the crossing takes about 0.16 ns and leaves about 0.08 ns of it.

17.7 Ordering check
-------------------

A coherent-write report reaches the pins at t + 4 at the latest and is registered and compared against the
32 in-flight entries at t + 5 (section 6.2). The 41 ``cwr_`` pins stand on the centre's south edge with an
input delay of 0.400 ns, which leaves 0.373 ns for the wire to the report register. The ordering check
limited release 1.3's top, whose worst flat path ran from ``u_order.pend`` to the request FIFO at +0.5 ps
(run r22). It is placed near the south ports as in section 8.2, with none of its registers anchored. The
placer's target density is 0.70, because at release 1.3's 0.62 it spread the ordering check and the
translator into the channels and the spine, up to 260 um away. Global routing repairs setup with a margin of
10 ps, because without it the ordering check's replay paths, 24 cells deep, missed by 3.8 ps after detailed
routing.

17.8 Clock tree
---------------

The clock enters at the middle of the south edge. The trunk runs along the spine to the lane clock pins at
the middle of each lane's south edge, the farthest 214.2 um away where release 1.3's were up to 326.0 um from
its clock pin at 361.7 um, and north into a strip 1.41 times as high (180.90 against 127.98 um). The trees
are balanced as in section 9. In run r26 the top tree has 10 levels, one fewer than release 1.3's (run r22),
and the flat insertion delay runs from 324.8 to 398.3 ps at SS (skew 73.4 ps) and from 188.5 to 231.0 ps at
FF (42.6 ps).

The top's skew lies in the ordering check, between its ungated pending registers and the capture registers
of its request FIFO, which sit behind clock gates on branches that part five levels above the registers. The
tree leaves 19 ps between them nominally, and OCV adds about 23 ps. A scripted clock ECO on the routed top
(``flow/top_3to1/eco_skew_plan.tcl`` and ``eco_skew.tcl``) mends it. One session times the extracted top and
finds the clock gates behind setup ends under 4 ps of slack. Every gate of such an array is given the same
number of BUFx2_ASAP7_75t_L cells at its clock input (about 15 ps at SS and 8 ps at FF each), as many as the
setup of the paths that its registers launch and the hold of the paths that they end allow with 5 ps kept.
The other session inserts the cells and routes the changed nets again. In run r25 it put one buffer at each of
the 32 clock gates of the ordering FIFO. Those 320 registers are the latest sinks of the engine (384.5 to
398.3 ps at SS), so the stage sets the flat skew. Without them the latest sink is the descriptor register
file's clock at 389.1 ps, 64.3 ps after the lanes' earliest flops.

17.9 Spare cells
----------------

Both levels carry clusters of spare cells for metal-only changes, which ``flow/common/spares.tcl`` adds after
placement and its repair, ahead of the clock tree. Every cluster holds the RVT cells (``_ASAP7_75t_R``) in the
following table, named ``spare_<cluster>_<role>``.

============= ==================== ===== ==============================================
Role          Cell                 Count Function
============= ==================== ===== ==============================================
tie           TIELOx1              1     Low level for every input of the cluster
nand2, nor2   NAND2x1, NOR2x1      2     Two-input NAND and NOR
inv, buf      INVx1, BUFx2         2     Inverter and buffer
ao21, oa21    AO21x1, OA21x2       2     AND-OR and OR-AND
xor2          XOR2x1               1     Two-input XOR
ao22          AO22x1               1     Two-input multiplexer, with the cluster's
                                         inverter on one select input
flop0, flop1  Most frequent SDFH   2     Scan flip-flops of the design's own type
============= ==================== ===== ==============================================

The gates stand in a row at each cluster point and the flip-flops one row above. Every input is tied low
through the cluster's tie cell, and every output is left open. The flip-flops take ``D``, ``SI`` and ``SE``
from the tie, stay out of the scan chains and are connected to ``clk`` before the tree is built, which hangs
them on the nearest register leaf. Gates and ties are dont_touch, and the flip-flops are not, because the
tree builder takes no dont_touch sink. The cluster points are chosen farthest first among row sites sampled
every 2 um on every fourth row, until every sample lies within 24 um of a cluster and there are at least
0.011 x N / 11 clusters for N placed cells. The clusters are then legalized and fixed.

The floorplan check's figures on the routed layouts of run r26 are given in the following table against its limits, which
also requires complete, fixed clusters of at most 12 um span. The lane's cluster count is set by the share
and the top's by the reach.

=================================== ==================== ==================== ============
Figure                              Lane                 Top                  Limit
=================================== ==================== ==================== ============
Clusters                            21                   60
Cells                               231                  660
Area                                32.8 um2             93.6 um2
Share of placed cells               1.13% of 20,459      1.23% of 53,683      0.9% or more
Farthest row site from a cluster    20.0 um              24.6 um              25 um
=================================== ==================== ==================== ============

17.10 Results
-------------

The results of the release run r26, which repeat those of development run r25, are given in the following
table against those of release 1.3 (run r22). The power figures rest on the abstract SRAM models and are
estimates.

================================ ======================== ========================
Figure                           Release 1.3, run r22     Release 1.4, run r26
================================ ======================== ========================
Lane setup, hold                 +31.1, +7.5 ps           +50.9, +7.9 ps
Top setup, hold                  +3.1, +5.9 ps            +1.0, +7.2 ps
Lane die, core                   16,955, 15,845 um2       16,753, 15,607 um2
Lane cell area                   3,499.2 um2              3,494.2 um2
Lane power (estimate)            27.0 mW                  25.98 mW
Engine power (estimate)          158.8 mW                 158.1 mW
================================ ======================== ========================
