=====================================
Ascona-NCE interface specification
=====================================

Ascona-NCE (``nce_top``) is the near-cache transform engine of one last-level cache slice. Software queues
128-bit descriptors through a register port. The engine translates their virtual addresses through the page
walker, reads and writes 64-byte lines through the slice's credit-flowed ports, watches the slice's
coherent-write reports for lines it has in flight, and returns one 64-bit completion record per descriptor.
This document gives everything that is visible at the engine's ports and registers.

1 Conventions
=============

Every port is synchronous to the rising edge of ``clk``. A signal is sampled in the cycle in which it is
present at the pin. Every input is captured in an input register and every output comes from an output
register, so no combinational path runs from an input port to an output port. Line addresses are physical
line numbers (byte address shifted right by 6). Byte k of a line is carried on bits [8k+7:8k].

2 Ports
=======

The engine's ports are listed in the following table.

================= === ===== ==========================================================================
Port              Dir Width Function
================= === ===== ==========================================================================
clk               in  1     Engine clock, 1.125 GHz
rst_n             in  1     Synchronous reset, active low
scan_en           in  1     Scan shift enable, also the test enable of the clock gates
scan_in           in  40    Scan chain inputs: top chains [7:0], lane k chains [8k+15:8k+8]
scan_out          out 40    Scan chain outputs, same order
srd_req_valid     out 1     Slice read request, uses one read credit
srd_req_addr      out 40    Line address of the read
srd_credit        in  1     One read credit returned per cycle in which it is 1
srd_rsp_valid     in  1     Read data valid
srd_rsp_data      in  512   Line data
swr_valid         out 1     Slice write, uses one write credit
swr_addr          out 40    Line address of the write
swr_data          out 512   Line data
swr_be            out 64    Byte enables
swr_credit        in  1     One write credit returned per cycle in which it is 1
cwr_valid         in  1     Coherent write reported by the tag pipeline
cwr_addr          in  40    Line address of the coherent write
reg_req           in  1     Register request
reg_we            in  1     1 for a write, 0 for a read
reg_addr          in  16    Byte address, bits [2:0] ignored
reg_wdata         in  64    Write data
reg_ack           out 1     One-cycle pulse that completes the request
reg_rdata         out 64    Read data, valid with reg_ack, 0 for writes
ptw_req_valid     out 1     Walk request valid
ptw_req_ready     in  1     Walk request ready
ptw_req_vpn       out 36    Virtual page number, VA[47:12]
ptw_req_write     out 1     The access needs write permission
ptw_rsp_valid     in  1     Walk response valid
ptw_rsp_ready     out 1     Walk response ready
ptw_rsp_ppn       in  34    Physical page number, PA[45:12]
ptw_rsp_writable  in  1     The page is writable
ptw_rsp_fault     in  1     No translation exists
cpl_valid         out 1     Completion record valid
cpl_ready         in  1     Completion record ready
cpl_record        out 64    Completion record (section 8)
================= === ===== ==========================================================================

3 Handshakes
============

3.1 Slice read
--------------

The engine holds a read credit counter that is 0 after reset. Each cycle in which ``srd_credit`` is 1 adds one
credit. A credit returned in cycle c can carry a request that is at the pins in cycle c + 3 at the earliest.
The engine asserts ``srd_req_valid`` for one cycle per read and only while it holds a credit, so no ready
signal exists. The slice grants at most 32 read credits in total.

The slice returns read data in request order, at least 2 and at most 20 cycles after the cycle of the
request. A read credit is returned no earlier than the cycle in which the data of a read that it frees is on
``srd_rsp_data``. The engine sizes its request FIFO at 32 reads on this rule. A credit that arrived earlier
would let a 33rd read be issued while the oldest tag is still held.

3.2 Slice write
---------------

The write credit counter is also 0 after reset. After the reset release the slice returns exactly 16 credits
(SWR_CREDITS), one per cycle at most. The engine asserts ``swr_valid`` for one cycle per write and only with a
credit, and a credit returned in cycle c can carry a write that is at the pins in cycle c + 3 at the earliest.
Every credit beyond the initial 16 means that the oldest outstanding write has been ordered in the tag
pipeline, and these credits return in write order. Write number k since reset (counting from 0) is therefore
ordered once 16 + k + 1 credits have been received in total. The count holds however the initial credits
interleave with the credits of ordered writes.

3.3 Coherent-write reports
--------------------------

The tag pipeline reports every coherent write to a line with one cycle of ``cwr_valid`` and its line address.
The ordering check depends on the following guarantees of the slice.

====== ======================================================================================================
Rule   Slice guarantee
====== ======================================================================================================
C1     A read returns data that holds every coherent write reported on ``cwr_`` in a cycle before the cycle of
       its request.
C2     A coherent write ordered before a read and missing from that read's data is reported no later than 4
       cycles after the cycle in which that read's data is on ``srd_rsp_data``.
C3     A coherent write whose report is dropped by an engine reset (section 10) is held by every read that
       the engine requests after the reset release.
====== ======================================================================================================

The engine releases a line once its data has been final for 6 cycles, which gives the following outcome. A
released line holds every coherent write that the tag pipeline ordered before the read whose data it holds.
A report may arrive in any cycle, including the cycle of the line's request.

3.4 Register port
-----------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until it
sees ``reg_ack``. It then drops ``reg_req`` for at least one cycle. Only one request is outstanding.
``reg_ack`` is a one-cycle pulse 2 to 4 cycles after the first cycle of ``reg_req``, except for a DESC_HI
write to a full queue (section 5), whose acknowledge is withheld until a slot is free. ``reg_rdata`` is valid
in the ``reg_ack`` cycle and is 0 for writes.

3.5 Page walker
---------------

Both directions use valid and ready. A transfer takes place in a cycle in which valid and ready are both 1.
The engine keeps at most one walk outstanding and holds ``ptw_req_vpn`` and ``ptw_req_write`` stable while
``ptw_req_valid`` waits for ready. A response with ``ptw_rsp_fault`` set ends the descriptor with
XLAT_FAULT, and its translation is not installed.

``ptw_req_write`` is 1 for the pages of the leading operand of FILL, COPY and the delta operations. A page
that the TLB already holds as writable is written without a walk, so a page that the engine writes may have
been walked only for a read. A missing page is installed in the lowest invalid way of its set (set index
VPN[5:0]), and in the pseudo-LRU way once all four are valid.

Pages are translated ahead of the lines that need them. The engine holds at most four translations per
operand, counting those requested and not yet used, and requests the next descriptor's pages once every page
of the current one has been requested. A walk can therefore be made for a page that the descriptor never uses
because an earlier page faulted. After a fault the descriptor's remaining page requests are dropped only when
the engine reaches the line that needs the faulting page. Until then it keeps requesting up to four
translations per operand, so several walks can follow the faulting one. A lookup that the translator had
already taken when the requests are dropped also completes, including its walk.

3.6 Completion
--------------

``cpl_valid`` and ``cpl_ready`` form a valid/ready pair. ``cpl_record`` is stable while ``cpl_valid`` waits
for ready. Records leave in descriptor order, one per descriptor.

3.7 Descriptor start
--------------------

A descriptor written to an idle engine (STATUS bit 16 set) starts after a fixed time when every page that its
first line needs is held in the TLB. For a CRC32C, whose first line needs one translation, the start latency
is 10 cycles: with the DESC_HI ``reg_ack`` in cycle c, the descriptor's first ``srd_req_valid`` is in cycle
c + 10. The fence bit, the length and the buffer's offsets do not change it.

The other reading operations also translate the page of B before their first line, and each TLB lookup takes
4 cycles. They therefore start in cycle c + 14 when B[5:0] equals A[5:0]. Otherwise the start can be later,
and never earlier. A COPY whose B[5:0] is below A[5:0] reads nothing in its first line step, and a first line
whose window of B runs into the next page also waits for the lookup of that page. FILL makes no read. A page
that misses in the TLB adds its walk, which is seen as a ``ptw_req_valid`` before the first read.

4 Credit and capacity rules
===========================

The figures that bound the traffic at the ports are collected in the following table.

=================================== =========== =====================================================
Item                                Value       Rule
=================================== =========== =====================================================
Read credits granted by the slice   1 to 32     Counter 0 after reset
Write credits granted by the slice  16          Exactly, counter 0 after reset
Lines in flight                     32          One entry per read, released in request order
Reads per cycle                     1           On ``srd_req``
Writes per cycle                    1           On ``swr``, in descriptor order, and in leading-line
                                                order within a descriptor
Descriptor queue                    128         DESC_HI acknowledge withheld while full
Completion records held             64          Issue and retirement stop while 64 are held
Walks outstanding                   1
=================================== =========== =====================================================

5 Registers
===========

Registers are 64 bits wide and addressed in bytes. Reads of write-only or unused addresses (0x30 and above)
return 0, and writes to read-only or unused addresses are ignored. Bits that the following table does not
give read 0 and are ignored on write. Every access is acknowledged.

====== ============ ====== ================================================================================
Offset Name         Access Fields
====== ============ ====== ================================================================================
0x00   DESC_LO      RW     Descriptor bits [63:0], staging register
0x08   DESC_HI      RW     Descriptor bits [127:64]. A write enqueues {DESC_HI, DESC_LO}
0x10   STATUS       R      [7:0] descriptors in the queue (0 to 128), [14:8] records held (0 to 64),
                           [16] idle, [17] walk outstanding
0x18   CONTROL      W      [0] invalidate every TLB entry. Reads return 0
0x20   REPLAY_LIMIT RW     [7:0] replay limit, reset value 8
0x28   REPLAY_COUNT RW     [31:0] re-reads issued on ``srd_`` since reset or the last write, modulo 2^32,
                           [63:32] 0. A write of any value clears it
====== ============ ====== ================================================================================

STATUS bit 16 (idle) is 1 when the queue is empty, nothing is in flight and no record is held. The records
held (bits [14:8]) are those written and not yet taken on ``cpl_``, including records that still wait for
their writes to be ordered. A descriptor leaves the count in bits [7:0] when it is read out of its queue
slot, which can be some cycles before the sequencer takes it. A STATUS read acknowledged in cycle a gives the counts of cycle a - 1, so a
record taken on ``cpl_`` in cycle a - 2 is still counted. A write of CONTROL bit 0 is acknowledged after
every TLB valid bit has been cleared. A DESC_HI write enqueues the descriptor in the tail slot, and its
acknowledge is withheld while the queue holds 128 descriptors. A new REPLAY_LIMIT value applies to reports
at the ``cwr_`` pins from two cycles before its ``reg_ack`` on.

REPLAY_COUNT counts the re-reads that the ordering check requests on ``srd_`` after coherent-write hits,
over every descriptor. The cycles in which a re-read meets a read or a write of the register, and its value
after reset, are given in section 9. After scan shift REPLAY_COUNT, like every register, holds no defined
value until the engine is reset.

6 Descriptor
============

Each descriptor takes one 128-bit queue slot with the following fields.

========== ========== =====================================================================================
Bits       Field      Meaning
========== ========== =====================================================================================
[47:0]     addr_a     VA of the leading operand: destination (FILL, COPY), source (CRC32C, COMPARE),
                      buffer read and written in place (DELTA_ENC, DELTA_DEC)
[95:48]    addr_b     VA of the second operand: source (COPY), reference (COMPARE, DELTA_ENC, DELTA_DEC).
                      FILL uses [79:48] as the pattern and CRC32C as the seed, with [95:80] = 0
[111:96]   length_m1  Length in bytes minus 1 (1 to 65,536 bytes)
[114:112]  opcode     0 FILL, 1 COPY, 2 CRC32C, 3 COMPARE, 4 DELTA_ENC, 5 DELTA_DEC
[115]      fence      Start only after every earlier descriptor has completed
[119:116]  reserved   Must be 0
[127:120]  tag        Returned in the completion record
========== ========== =====================================================================================

A descriptor completes with INVALID, and makes no access at all, when any of the following holds: opcode 6
or 7, a reserved bit set, [95:80] nonzero for FILL or CRC32C, a DELTA_ENC or DELTA_DEC whose addr_a[1:0]
is nonzero or whose length is not a multiple of 4, or a COPY, DELTA_ENC or DELTA_DEC whose ranges
[A, A + length) and [B, B + length) overlap. An operand range that passes 2^48 is not allowed, and its
result is undefined.

7 Operations
============

Operand semantics and partial-line masking follow the reference engine (Vieira, "Exploiting Processing Near
Cache for Memory Bound Vector Operations", sections 4.1.3 and 4.1.4). Every operand is a byte range that may
start and end anywhere in a line, and destination bytes outside [A, A + length) in the first and last line
are never written (their byte enables are 0). The exact results are given below for buffer byte i,
0 <= i < length, with A = addr_a and B = addr_b.

=========== =====================================================================================
Operation   Result
=========== =====================================================================================
FILL        mem[A+i] = pattern byte (i mod 4). Pattern byte 0 is descriptor bits [55:48]
COPY        mem[A+i] = mem[B+i], read before the descriptor
CRC32C      Reflected polynomial 0x82F63B78 over mem[A..A+length-1], state ~seed at the start,
            result ~state. Seed 0 gives the standard CRC32C
COMPARE     equal when mem[A+i] = mem[B+i] for every i, mismatch = smallest differing i (0 if equal)
DELTA_ENC   Each 32-bit little-endian word at A+4k becomes itself minus the word at B+4k (mod 2^32)
DELTA_DEC   Each 32-bit little-endian word at A+4k becomes itself plus the word at B+4k (mod 2^32)
=========== =====================================================================================

The following CRC32C values are used by the testbench: "123456789" with seed 0 gives 0xE3069283, and "ab"
with seed 0 gives 0xE2A22936. Chaining holds, so crc(crc(s, x), y) = crc(s, x || y). The reference B of a
delta may have any byte alignment.

8 Completion record
===================

Each descriptor produces one record, in descriptor order, with the following layout.

======== ==============================================================================
Bits     Field
======== ==============================================================================
[7:0]    tag
[10:8]   status (table below)
[11]     equal (COMPARE with status OK, else 0)
[15:12]  0
[31:16]  first mismatch offset (COMPARE not equal with status OK, else 0)
[63:32]  CRC32C result (CRC32C with status OK, else 0)
======== ==============================================================================

The status codes are the following.

====== ============= ======================================================================================
Code   Status        Cause
====== ============= ======================================================================================
0      OK
1      INVALID       Descriptor fields (section 6)
2      XLAT_FAULT    The walker reported a fault for a page of any operand
3      WRITE_FAULT   The destination page is not writable (no re-walk is made)
4      REPLAY_LIMIT  A coherent write hit a line in flight after REPLAY_LIMIT re-reads of it (section 9)
====== ============= ======================================================================================

Lines are processed in order. For XLAT_FAULT, WRITE_FAULT and REPLAY_LIMIT every destination line before
the failing line is written and no line from the failing line on is written. The failing line is the first
leading line that needs the faulting translation or that holds the failed source or reference line. A
record is posted only after every write of its descriptor has been ordered (section 3.2) and every read of
it released.

9 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is given in the following table.
Where the order is free, both outcomes are correct and the testbench accepts either.

===================================================== ===========================================================
Case                                                  Outcome
===================================================== ===========================================================
Coherent write to a line in flight                    This applies to a write reported from the cycle before the
                                                      line's request to its release. The line is re-read into the
                                                      same staging slots and the older response is discarded, so
                                                      the result holds the write. A line is re-read at most
                                                      REPLAY_LIMIT times. A hit on a line that has had
                                                      REPLAY_LIMIT re-reads or more fails the line, and the
                                                      descriptor ends with REPLAY_LIMIT. With REPLAY_LIMIT = 0
                                                      the first hit fails the line and no re-read is made. With
                                                      REPLAY_LIMIT = 1 the first hit gives one re-read, a second
                                                      hit before that re-read is requested adds nothing, and a
                                                      hit after it is requested fails the line
Coherent write reported in the cycle of the line's    Treated as a write to a line in flight (re-read)
read request
Coherent write to a line whose re-read waits          No re-read is added and nothing is counted, because the
                                                      waiting re-read holds the write. This applies to a report
                                                      at least 3 cycles before the cycle in which the re-read's
                                                      request is at the pins. A later report is a hit on a line
                                                      in flight
Coherent write to a line that has failed              No re-read is added and nothing is counted. The descriptor
                                                      ends with REPLAY_LIMIT
Coherent write to a line already released             Not seen. The result holds the line as read, which is
                                                      correct because the write was ordered after that read
Engine write and core write to one destination line   Order is free and decided by the tag pipeline. Bytes with
                                                      byte enable 0 keep the core's value
Overlapping buffers within one descriptor             The in-place DELTA buffer is defined. A COPY, DELTA_ENC
                                                      or DELTA_DEC whose written range [A, A + length) overlaps
                                                      its read range [B, B + length) as virtual addresses
                                                      completes with INVALID and makes no access. Two virtual
                                                      pages mapped to one physical page are not detected, and
                                                      the result is then undefined
Overlapping buffers of two descriptors                Free unless the later one has the fence bit. With fence
                                                      set, it starts after the earlier ones have completed and
                                                      reads their results
Register write while the engine reads the queue       Cannot collide. Software writes only DESC_LO and DESC_HI,
                                                      and the enqueue writes the free tail slot
DESC_HI write with 128 descriptors queued             Acknowledge withheld until a descriptor leaves the queue
TLB invalidate during a walk                          A walk whose ``ptw_req_valid`` rose in or before cycle
                                                      a - 2 and whose response is at the pins in cycle a - 3 or
                                                      later, where a is the cycle of the CONTROL write's
                                                      ``reg_ack``, is used for the access that asked for it but
                                                      is not installed. CONTROL is acknowledged once the valid
                                                      bits are cleared
CONTROL invalidate while descriptors are queued       Descriptors queued before the CONTROL write's ``reg_ack``
                                                      may use translations looked up before it. Those queued
                                                      after it use the page tables as they stand then
Two accesses that miss on one page                    One walk at a time. The second access looks up again after
                                                      the first walk is installed
Completion port stalled                               Up to 64 records are held. With 64 held, no descriptor
                                                      retires and no line is issued
Read of REPLAY_COUNT while re-reads are requested     A register access takes effect in the cycle before its
                                                      ``reg_ack``. A read acknowledged in cycle a returns the
                                                      re-reads whose requests were at the ``srd_`` pins up to
                                                      cycle a - 2, since the last clear. A re-read at the pins in
                                                      cycle a - 1 or later is returned by the next read
Write of REPLAY_COUNT and a re-read in one cycle      A write acknowledged in cycle a discards the re-reads at
                                                      the ``srd_`` pins up to cycle a - 2. A re-read at the pins
                                                      in cycle a - 1, in which the write takes effect, is counted
                                                      after the clear, so the count is 1 plus the re-reads that
                                                      follow
Reset in mid-traffic                                  Section 10
Reset in mid-count                                    REPLAY_COUNT is 0 after reset. A REPLAY_COUNT access held
                                                      from the first cycle after ``rst_n`` rises is acknowledged
                                                      once the engine has left reset (section 10), and a read
                                                      then returns 0
===================================================== ===========================================================

10 Reset
========

``rst_n`` is synchronous and active low. The top registers it in two stages before it reaches its own logic,
and each lane registers its copy once more. The reset timing at the ports is given in the following table,
where cycle 0 is the first cycle in which ``rst_n`` has its new value.

=========== ======= ==================================================================================
Edge        Cycle   Behaviour
=========== ======= ==================================================================================
Falls       0, 1    Inputs are still captured, but their effect is lost with the engine's state
            0, 1    ``reg_ack``, ``srd_req_valid``, ``swr_valid``, ``ptw_req_valid``, ``ptw_rsp_ready`` and
                    ``cpl_valid`` may still be 1 for transfers that the engine started before. A transfer
                    that completes at the pins is complete for the other side
            2 on    The outputs above are 0 until the engine has left reset
            2       The engine's logic enters reset and ignores its inputs
            3 on    Both credit counters are 0 until the engine has left reset
Rises       0, 1    The engine is still in reset and ignores its inputs
            2       The engine leaves reset and takes its inputs. The credit counters take the normal
                    reset and count from this cycle
            3       The lanes leave reset and take their first beat credit
=========== ======= ==================================================================================

A pulse of any length, one cycle included, resets the engine, and the rows of both edges apply, each counted
from its own edge. The slice returns no credit and sends no report before cycle 2 after the rise, because an
input before then would meet logic that is still in reset. The queue, the TLB valid bits, the in-flight table
and the record memory are empty after reset, REPLAY_LIMIT is 8, and DESC_LO and DESC_HI are 0.

A reset of the engine alone is always accompanied by a reset of the engine-facing ends of ``srd_``, ``swr_``
and ``cwr_`` in the slice and of ``ptw_`` in the walker, in the same cycles. The contract at those ends is
the following.

=============================== ====================================================================
Item                            Behaviour at an engine reset
=============================== ====================================================================
Outstanding reads               Dropped by the slice, no data is returned for them
Credits on their way            Dropped. After the release the slice returns the full counts, 16 write
                                credits and its read credits, as its buffers are free
Accepted writes                 Complete in the slice. Their buffers come back as part of the 16
Coherent-write reports          Dropped while the engine is in reset. Rule C3 applies to the writes
Outstanding walk                Dropped by the walker, no response is returned
Completion records              Lost with the record memory
Register request                A ``reg_req`` high in the first cycle after ``rst_n`` rises is held by
                                the requester and acknowledged once the engine has left reset
=============================== ====================================================================

11 Lane partition ports
=======================

The lane ``nce_lane`` is hardened once and placed four times. Its own ports face the centre. In the two
inner lanes the ``fti_`` and ``fto_`` ports carry the outer lane's buses through buffers only. All data is in
leading-line byte order, so byte q of half h is line byte 32h + q. Every own port is registered inside the
lane.

================== === ===== ==============================================================================
Port               Dir Width Function
================== === ===== ==============================================================================
clk, rst_n         in  1     rst_n from the lane's own copy of the top's second reset stage
scan_en            in  1     Scan shift enable
scan_in, scan_out  i/o 8     Scan chains, scan_out stitched after synthesis
lcmd_valid         in  1     Line command
lcmd_slot          in  4     Staging slot 0 to 15, assigned round robin per lane
lcmd_op            in  3     Opcode 0 to 5
lcmd_head          in  6     First valid byte position of the line
lcmd_tail          in  6     Last valid byte position of the line
lcmd_src_rot       in  5     Source or buffer rotation, W mod 32
lcmd_ref_rot       in  5     Reference rotation
lcmd_pattern       in  32    FILL pattern rotated so that byte q gets pattern byte (q mod 4), else 0
lin_valid          in  1     Half-line beat
lin_opnd           in  1     0 source or buffer, 1 reference
lin_slot           in  4     Slot of the beat
lin_word           in  2     Window half 0, 1 or 2
lin_data           in  256   The slice half in slice byte order
lrel_valid         in  1     Slot released for processing, or discarded
lrel_slot          in  4     Slot
lrel_discard       in  1     Free the slot without output, still answered on lres
lout_valid         out 1     Result beat, two per writing line in consecutive cycles (half 0, then 1)
lout_data          out 256   Result data
lout_be            out 32    Byte enables after the head and tail mask
lout_credit        in  1     One beat credit. The top grants 4 (LOUT_CREDITS) in cycles 3 to 6 after reset
lout_backlog       out 1     The destination SRAM holds results
lres_valid         out 1     One per released or discarded slot, in release order
lres_slot          out 4     Slot
lres_discard       out 1     The slot was discarded
lres_equal         out 1     COMPARE: every valid byte equal
lres_mismatch      out 6     COMPARE: first mismatching byte position (0 if equal)
lres_crc           out 32    CRC32C from zero state over bytes head to tail, not inverted, else 0
================== === ===== ==============================================================================

The feedthrough ports have the widths of the ports they copy. ``fti_lcmd_*``, ``fti_lin_*``, ``fti_lrel_*``
and ``fti_lout_credit`` enter at the inner edge and leave as ``fto_lcmd_*``, ``fto_lin_*``, ``fto_lrel_*`` and
``fto_lout_credit`` at the outer edge. ``fto_lout_*`` and ``fto_lres_*`` enter at the outer edge and leave as
``fti_lout_*`` and ``fti_lres_*`` at the inner edge. In the outer lanes (``u_lane0``, ``u_lane3``) the
feedthrough inputs are tied to 0.

A line command always arrives before the beats of its slot. A beat may rewrite a staged half (a re-read) until
the slot is released. A slot is commanded again only after its result has returned on ``lres_``, and every
other slot may still hold a line then. Slots are processed in release order, and the top releases at most four
slots of a lane whose results have not returned on ``lres_``. The lane sends a line only with two beat credits
in hand and an empty destination SRAM, and then sends both beats in consecutive cycles. Otherwise the line is
staged in the destination SRAM (32 lines), from which lines leave in order, also back to back. A credit that
reaches the pin in cycle c can be spent in cycle c + 1 on a line whose first beat is at the pins in cycle
c + 2. The top never has more than 32 writing lines of one lane outstanding, so the destination SRAM cannot
overflow.

``lout_data`` and ``lout_be`` change only in cycles of ``lout_valid`` and hold the last beat in between. The
result fields ``lres_slot``, ``lres_discard``, ``lres_equal``, ``lres_mismatch`` and ``lres_crc`` likewise
change only with ``lres_valid``. Both rules apply from the third cycle after ``rst_n`` was last low, because a
line in the last pipeline stages can still load the port registers while the lane enters reset.
