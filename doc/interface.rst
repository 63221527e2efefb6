Interface of the Ogaki-SpMV cluster
===================================

The cluster computes y = A x in IEEE 754 binary64 (FP64) for a sparse matrix A that is
streamed in compressed sparse row (CSR) order. Nonzeros and row pointers enter on a 512-bit
stream, the vector x enters on a 256-bit stream, and one row sum a cycle leaves on a 128-bit
stream in row order. Four lanes do the arithmetic. Lane k owns every row whose index is k
modulo 4. A 32-bit AHB-Lite slave in its own clock domain holds the control and status
registers. This document specifies what is seen at the ports and registers of the cluster
(``spmv_cluster``) and at the ports of the lane (``spmv_lane``).

Ports
-----

Every data stream uses a valid and ready handshake on ``core_clk``. A beat is transferred in a
cycle in which valid and ready are both high at the rising edge. The cluster drives its
valid, ready and data outputs from flip-flops, and it never lets a ready output depend
combinationally on a valid input. Once ``rs_valid`` is high it stays high, with ``rs_data``
unchanged, until the beat is transferred. The cluster places no such rule on its inputs.

============== ===== ===== ========== ===========================================================
Port           Dir   Width Clock      Function
============== ===== ===== ========== ===========================================================
core_clk       in    1                core clock, 800 MHz
core_rst_n     in    1     core_clk   core domain reset, active low
fabric_clk     in    1                register block clock, 500 MHz, asynchronous to core_clk
fabric_rst_n   in    1     fabric_clk register block reset, active low
nz_data        in    512   core_clk   nonzero stream beat
nz_kind        in    2     core_clk   beat kind (0 header, 1 pointer beat, 2 nonzero beat, 3 reserved)
nz_keep        in    4     core_clk   slot k of a nonzero beat holds a record
nz_valid       in    1     core_clk   nonzero stream valid
nz_ready       out   1     core_clk   nonzero stream ready
x_data         in    256   core_clk   four FP64 elements, element e in bits 64e+63 to 64e
x_valid        in    1     core_clk   x stream valid
x_ready        out   1     core_clk   x stream ready
rs_data        out   128   core_clk   row sum beat
rs_valid       out   1     core_clk   row sum valid
rs_ready       in    1     core_clk   row sum ready
ahb_hsel       in    1     fabric_clk AHB-Lite slave select
ahb_haddr      in    32    fabric_clk address
ahb_htrans     in    2     fabric_clk transfer type
ahb_hwrite     in    1     fabric_clk write
ahb_hsize      in    3     fabric_clk transfer size
ahb_hburst     in    3     fabric_clk burst type, ignored
ahb_hprot      in    4     fabric_clk protection, ignored
ahb_hwdata     in    32    fabric_clk write data
ahb_hready     in    1     fabric_clk previous transfer complete
ahb_hreadyout  out   1     fabric_clk transfer done
ahb_hresp      out   1     fabric_clk response (0 OKAY, 1 ERROR)
ahb_hrdata     out   32    fabric_clk read data
scan_en        in    1                scan shift enable
scan_mode      in    1                scan test mode
scan_in        in    20               scan chain inputs
scan_out       out   20               scan chain outputs
mbist_en       in    1     core_clk   memory BIST enable, a static test pin
mbist_done     out   1     core_clk   memory BIST finished
mbist_fail     out   1     core_clk   memory BIST found a fault
============== ===== ===== ========== ===========================================================

The cluster has no interrupt output. Errors are read from the ERROR register.

Blocks, segments and passes
---------------------------

The matrix is processed in row blocks of 256 rows and column segments of 256 columns. A
block's first row is a multiple of 256. Row r of a block belongs to lane (r mod 4). A pass is
one segment of one block for a range of the block's rows. Passes are sent one after the other,
and the passes of one block are contiguous in the stream. A block can send the same segment
in several passes, each for another row range, so a producer can finish a group of rows over
all of its segments before it starts the next group. Every nonzero is sent exactly once.

Every row of a block returns exactly one sum. A row without any nonzero in the block returns
+0.0. A block whose rows are all empty still needs one pass that covers all 256 rows. A matrix
whose row count is not a multiple of 256 is padded with empty rows by the producer, and each
padded row returns its +0.0 sum.

The cluster counts blocks since the last core reset in a 2-bit counter, which the header of
each new block increments and which is 0 for the first block. A row's sequence number is the
10-bit value {block count, row offset in its block} and is compared modulo 1024. Sums leave in
sequence order, so blocks leave in stream order and the rows of a block in ascending order. A
new multiply is only a new block in the same stream, and no reset is needed between multiplies.
The row index carried on ``rs_data`` is the block's first row, taken from its header, plus the
row offset.

Nonzero stream
--------------

Each pass is a header beat, then its pointer beats and its nonzero beats. The kinds are given by
``nz_kind``. ``nz_keep`` is used only by nonzero beats.

Header beat
~~~~~~~~~~~

============ ============== ===========================================================================
Bits         Field          Meaning
============ ============== ===========================================================================
[7:0]        first_offset   first row of the pass, as an offset in its block
[15:8]       last_offset    last row of the pass, as an offset, not below first_offset
[16]         new_block      the pass starts a new block
[63:32]      block_row      first row of the block, a multiple of 256
[95:64]      segment        segment index of the pass, a label for the producer, not used by the cluster
============ ============== ===========================================================================

All other bits are ignored. The first header after a core reset must have new_block set.

Pointer beats
~~~~~~~~~~~~~

A pass with n rows (n = last_offset - first_offset + 1) has ceil(n / 16) pointer beats. Pointer
i of pointer beat b, in bits 32i+31 to 32i, belongs to row first_offset + 16b + i. Pointers past
last_offset in the last beat are ignored.

====== ======== =====================================================================================
Bits   Field    Meaning
====== ======== =====================================================================================
[16:0] end      nonzeros of this pass in rows first_offset to this row, the CSR row pointer of the next row
[30]   first    no earlier pass of this block holds a nonzero of this row
[31]   final    this pass is the one in which the row's sum leaves
====== ======== =====================================================================================

The count of a row in the pass is its end minus the end of the row before it (or its end, for
the pass's first row). The end values must not decrease within a pass. Every row of a block
is covered by at least one of its passes, and over all passes of a block that cover row r, final
is set in exactly one. It must be the pass that holds the row's
last nonzero, if the row has any. A row without any nonzero in the block is final in exactly
one of the passes that cover it, which the producer chooses. A pass that covers a row whose
count is 0 and whose final flag is clear does nothing for that row.

A pointer beat must arrive before every nonzero record of its rows. Otherwise pointer beats and
nonzero beats may interleave freely within a pass.

Nonzero beats
~~~~~~~~~~~~~

A nonzero beat holds four records. Slot k is in bits 128k+127 to 128k and holds a record when
``nz_keep[k]`` is set. A nonzero beat with ``nz_keep`` zero is accepted and has no effect, except
before the first header after reset, where it is malformed.

========== ======== ===================================================================
Bits       Field    Meaning
========== ======== ===================================================================
[63:0]     value    FP64 matrix element
[95:64]    column   global column index, only bits [7:0] are used
[127:96]   row      global row index
========== ======== ===================================================================

The column must lie in the pass's segment, which the cluster does not check. Within one lane,
records arrive in row order, and the records of one row of a pass may come in any column
order. Records of different lanes may interleave in any way. Within a beat, records are taken
in slot order. The record that completes a row's count in the pass is that row's last record
of the pass.

A beat whose records belong to four different lanes is taken in one cycle. The cluster reaches
its full rate of four nonzeros a cycle when slot k carries records of lane k. A beat with two or
more records for one lane is taken over several cycles. In each cycle the cluster admits the
longest run of the beat's remaining slots, in slot order, whose records belong to different
lanes and can all be admitted. An in-order final record behind an out-of-order final record of
the same cycle waits for the next cycle.

A pointer beat is taken in one cycle into a staging register, or into a spare register while
the staging register is busy. The staging register writes its pointers into the row-pointer
buffer two a cycle, which takes 8 cycles for 16 pointers, or 9 when the pass starts at an odd
row offset. A pointer beat that finds both registers taken waits until the write is done. The
first row of each lane in a pointer beat reaches the lane's row queue in the next cycle, and so
does its second row when the lane has no row waiting, as at the start of a pass. The other rows
are read from the buffer, each lane by a reader of its own, one read a cycle. A pass therefore
runs at four nonzeros a cycle from its first nonzero beat when, in each lane, the first two rows
of its first pointer beat hold enough records to cover the buffer reads, as in the dense-band
run of the testbench.

Final records and the window rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final record of a row is its last record in its final pass. A row whose count in its final
pass is 0 gets an empty-row token from the cluster instead. The token stands in the stream at
the later of two places: the pointer beat of its row, and the last record of the rows before it
that belong to the same lane and pass. Because a row with a nonzero is final in the pass that
holds its last one, tokens occur only for rows without any nonzero in the block, and each
returns +0.0.

The stream must obey the window rule. The final record of the row with sequence number s may
be sent only while s < L + W, where L is the lowest sequence number whose final record has not
yet been sent, and W is the reorder window in the WINDOW register. For the window rule, a token
counts as its row's final record, sent at its place in the stream. A beat that the cluster
holds therefore always waits on rows that are already inside. A stream that breaks the rule
is accepted anyway. Its sums are undefined until a core reset, or until ERROR bit 0 is cleared
and the stream restarts with a new block.

The cluster checks the rule on records and sets ERROR bit 0 when a final record arrives for a
row W or more below the highest row whose final record or token came before it. For a stream that
sends the final record of every row, this flags exactly the streams that break the rule, at
the arrival of the late row. A stream that never sends the final record of row L is not
flagged. Tokens are not checked.

x load
------

Every pass needs its x segment, including a pass without nonzeros. Segments arrive on the x
port in pass order, 64 beats each. Beat j of a segment holds elements 4j to 4j+3 of the
segment, element 4j+e in bits 64e+63 to 64e. A record with column c is multiplied by element
(c mod 256) of its pass's segment. The segment index in the header plays no part.

The lanes hold two segments, so the x segment of the next pass can load while the current pass
runs. Pass p uses buffer (p mod 2), counting passes from 0 at each core reset. The segment of
pass p is taken once the header of pass p - 1 has taken effect and every record and token of
pass p - 2, which used the same buffer, has read its x element. A header takes effect once every
record and token of the pass before it has entered its lane and that pass's segment is loaded.
Until then it waits in the cluster's input register. The
records and tokens of a pass wait until the pass's segment is written in all four lanes.

The two ports must be driven independently. A producer must never wait for ``nz_ready`` before
it offers the x segment of a pass, because the pass's records wait for that segment, and it must
never wait for ``x_ready`` before it offers nonzero beats, because a buffer is freed only when
the records of its pass have been read.

Row sums
--------

========== =================================================================
Bits       Field
========== =================================================================
[63:0]     row sum, FP64
[95:64]    row index, block_row of the row's block plus its row offset
[127:96]   reserved, always 0
========== =================================================================

Sums leave in sequence order at up to one a cycle. ``rs_ready`` may be low for any time, and
the cluster then stops taking input once its buffers are full. No sum is lost.

With ``rs_ready`` held high and the registers at their reset values, the sum of row s is
transferred at most 56 cycles after the latest of these events for row s and the rows before it
in its block: the acceptance of the row's final record on the nonzero stream, and the
acceptance of the last x beat of the pass that holds it. For a row without any nonzero in its
block, its token's place in the stream and the last x beat of the token's pass count as its
events. The sums of a block without any nonzero are not bound.

When the final record of a long row at full rate arrives late, with 15 rows above it already
finished under the window rule, the last of those rows leaves after the long row and the 14
others. The plan counts this case at 55 cycles at most, with the long row's final record behind
three records of its lane in its beat and the next rows' records right behind it. The testbench
builds that case and measures 55 cycles.

Arithmetic
----------

The lanes multiply each value by its x element and add the products of a row. Both operations
follow FP64 with these rules, and no exception flags are kept.

=================== ===================================================================================
Case                Result
=================== ===================================================================================
rounding            round to nearest, ties to even, only
subnormal input     an input with exponent field 0 is read as zero of its sign
tiny result         rounded with unbounded exponent range, then a magnitude below 2^-1022 gives zero of the result's sign
overflow            infinity of the result's sign
NaN                 any NaN input, infinity times zero and infinity minus infinity give 0x7FF8_0000_0000_0000
product sign        exclusive OR of the operand signs, also for zeros
sum of zeros        (-0) + (-0) = -0, (+0) + (-0) = +0, and x + (-x) = +0 for finite x
=================== ===================================================================================

Because a subnormal input is read as zero, a subnormal times infinity gives NaN.

The additions of a row are made in an order that the hardware chooses, which can change from
run to run with the timing of the streams. A row sum is the result of some binary tree of
additions over the row's products, each addition rounded as above. A row with one product
returns that product unchanged, with no addition, so -0.0 stays -0.0. A row with two products
returns their correctly rounded sum. A row with n products and no infinity, NaN or overflow
among the partial sums lies within (n - 1) x 2^-52 x (sum of the products' magnitudes), plus
n x 2^-1022, of the exact sum of its products. A row whose partial sums can overflow can
return infinity in one order and a finite value in another.

Flow control and admission
--------------------------

The cluster takes the records of each pass in stream order and admits each record, and each
token, into its lane. A record that cannot be admitted holds the stream, so ``nz_ready`` falls.
The rules below apply in this order and use sequence numbers only.

1. Capacity. A final record of sequence number s waits while (s - N) mod 1024 is 512 or more,
   where N is the sequence number of the next sum to leave the reorder buffers. Up to three
   sums that have left them wait in the output stage, the one on ``rs_data`` included.
2. Pacing. The cluster keeps D, the predicted number of cycles until the highest admitted row H
   leaves, which decrements every cycle and stops at 0. A final record of sequence number s is in
   order when (s - H) mod 1024 lies in 1 to 512. Admitting it sets D to
   max(D + min((s - H) mod 1024, PACE_LIMIT - LAT), LAT) and H to s, because the rows between H
   and s leave before s. Admitting any other final record sets D to
   max(D, LAT + (H - s) mod 1024). An in-order final record waits while its new D would exceed
   PACE_LIMIT, and a final record out of order never waits. A final record behind k records of
   its lane in the same beat reaches its lane k cycles later, so while D is above 0 it waits
   while its new D plus k would exceed PACE_LIMIT. Final records admitted in one cycle take
   these steps in slot order, each from the D and H that the one before it set. After a core
   reset D is 0 and the first final record is in order.
3. Window. The window rule is checked as given above. This check never holds a record.
4. x segment. No record or token of a pass enters a lane before the pass's x segment is
   written in all four lanes.

Tokens are admitted in a cycle of their own, with no record in that cycle, for lanes 0 to 3
in order, under the same rules. A token waits for the earlier rows of its lane and for its
pass's x segment.

Pacing and capacity are flow control only and never change a result. ``nz_ready`` also falls
while a header waits for the previous pass to finish, while a pointer beat waits because the
staging and spare registers both hold earlier pointer beats, for one cycle after a beat has
waited at admission, and in the cycle after a nonzero beat with two or more records for one lane
is taken. The previous pass is finished once every record and pointer of it has
entered its lane and its x segment is loaded, so a header taken in the cycle after a beat with
records always waits, and ``nz_ready`` is low in the cycle after the header is taken.

A token's latency counts from its pointer beat, so the port takes such beats only as fast as
their tokens can leave. The port finds the tokens of a pointer beat while it is offered. A
pointer beat with tokens that waits at the port is taken only once D is at most PACE_LIMIT - 16,
or 0 if PACE_LIMIT is below 16. A pointer beat with tokens that is taken closes the port until
it reaches the head of the cluster's input register, where its tokens are counted. In a pass
whose pointer beats have brought a token, ``nz_ready`` also falls while a beat waits in the
input register, while the pass's x segment is not loaded, while a token waits at a lane head
with tokens still unadmitted, and while the pacing count D plus the number of unadmitted tokens
exceeds PACE_LIMIT - 16, or W - 1 if that is larger. The W - 1 bound keeps the port open for
tokens that wait behind a row whose records follow the held beat, since the stream rule keeps
them within W - 1 rows of it. A pointer beat with tokens that the port takes while it is open
is taken before D counts the rows ahead of it, and meets the latency bound only when those rows
leave room for its tokens: directly behind long rows whose final records it follows, its last
token leaves 55 cycles after it. LAT and PACE_LIMIT are fields of the PACE register. PACE_LIMIT must not be set below
LAT, because every in-order final record would then wait for ever. A lane also holds the stream
while its input FIFO has fewer than 4 free entries, which happens when all of its row slots are
in use or its sums wait on the collector.

Rows of fewer than four nonzeros run below four nonzeros a cycle, because the output returns
one sum a cycle.

Registers
---------

The register block is an AHB-Lite slave on ``fabric_clk``. Only 32-bit word transfers are
defined. A transfer with ``ahb_hsize`` other than 2 or with ``ahb_haddr[1:0]`` not zero gets
an ERROR response. The response to IDLE and BUSY transfers is OKAY with no wait state. Reads
of unmapped word addresses return 0 with OKAY, and writes to them are ignored. The register
offset is ``ahb_haddr[11:0]``. The higher address bits are ignored, so the registers repeat
every 4 KiB, and the interconnect selects the cluster with ``ahb_hsel``. An ERROR response
takes two cycles as AHB-Lite defines it, first ``ahb_hreadyout`` low with ``ahb_hresp`` high,
then both high.

Registers on the fabric side answer with no wait state. A transfer to a core-side register is
passed to the core domain by a request and acknowledge handshake, and ``ahb_hreadyout`` stays
low until the core domain has answered. Its wait states depend on the phase of the two clocks
and do not exceed 20 ``fabric_clk`` cycles while the core domain is out of reset.

====== ========== ====== ====== ============ =========================================================================
Offset Name       Side   Access Reset        Fields
====== ========== ====== ====== ============ =========================================================================
0x00   ID         fabric RO     0x5350_4D31  constant
0x04   SCRATCH    fabric RW     0x0000_0000  [31:0] free for software
0x08   STATUS     fabric RO     0x0000_0000  [0] core_ready, [1] mbist_done, [2] mbist_fail
0x10   WINDOW     core   RW     0x0000_0010  [9:0] reorder window W
0x14   PACE       core   RW     0x0000_3629  [7:0] LAT, [15:8] PACE_LIMIT
0x18   ERROR      core   RW1C   0x0000_0000  [0] window rule, [1] malformed beat, [2] row mismatch, [3] duplicate sum
0x1C   NZ_COUNT   core   RO     0x0000_0000  [31:0] records taken from nonzero beats
0x20   ROW_COUNT  core   RO     0x0000_0000  [31:0] sums transferred on ``rs_data``
0x24   BIST_FAIL  core   RO     0x0000_0000  [22:0] fail flag of each macro
====== ========== ====== ====== ============ =========================================================================

Bits not listed read as 0 and ignore writes.

STATUS reads the core-ready flag and the two BIST outputs, each through a two-stage
synchronizer into the fabric domain. core_ready is set one ``core_clk`` cycle after the core
reset is released and is cleared by the core reset.

WINDOW holds W, which may be 1 to 512. A written value above 512 is stored as 512, and 0 is
stored as 1. PACE holds LAT (41 at reset) and PACE_LIMIT (54 at reset). A new value of WINDOW
or PACE applies to the records admitted after the write is performed. Reducing W while a stream
runs can flag a stream that was legal under the old value, so WINDOW is written while the
stream is idle.

ERROR bits are set by the hardware and cleared by writing 1. When the hardware sets a bit in
the same core cycle as a write clears it, the bit is set.

NZ_COUNT counts the kept slots of every accepted nonzero beat, including records that are later
dropped. ROW_COUNT counts transferred sums. Both wrap at 2^32. A read returns the count of
one core cycle between the start and the end of the transfer.

BIST_FAIL bit 5k+m is macro m of lane k, with m = 0 for x buffer A, 1 for x buffer B, 2 for
the value FIFO, 3 for the column and tag FIFO and 4 for the partial-sum buffer. Bit 20 is the
row-pointer buffer, bit 21 the even reorder buffer and bit 22 the odd reorder buffer. The map
is cleared when a BIST run starts and by a core reset.

Errors in the stream
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - ERROR bit
     - Cause
     - Action
   * - 0, window rule
     - a final record for a row W or more below the highest row whose final record or token came
       before it
     - record accepted
   * - 1, malformed beat
     - ``nz_kind`` 3, a pointer or nonzero beat before the first header after reset, more
       pointer beats than the pass's rows need, or last_offset below first_offset
     - beat consumed and dropped
   * - 2, row mismatch
     - a record whose row lies outside the pass's range, or is not the row that its lane
       expects next from the pointers
     - record dropped
   * - 3, duplicate sum
     - a second sum for a row whose first sum still waits in the collector. A second final
       record for a row that has already left is not detected, and can hold the stream.
     - extra sum dropped

Two other header faults also set bit 1 and are repaired. A first header after reset without
new_block is taken as a new block, and a block_row whose low 8 bits are not zero is taken with
them cleared. A repaired header fault and a beat dropped before the first header leave every sum
defined. After any other error the sums of the blocks concerned are undefined, and the cluster
can wait indefinitely for records that were dropped. A core reset restores operation.

Requests that meet
------------------

The following cases are where two requests can reach one address or resource in the same
cycle, or where their order is not fixed by the stream.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - the additions of one row
     - any order, as given under Arithmetic
   * - records of different lanes, in one beat or in later beats
     - any interleaving, each lane keeps its own row order
   * - a pointer beat among the nonzero beats of its pass
     - the same result as with the pointer beat ahead of all nonzero beats of the pass
   * - two records of one lane in one beat
     - taken in slot order over several cycles
   * - the x segment of the next pass while the current pass runs
     - loaded into the other buffer, the current pass is not affected
   * - a pass that ends a row's piece and a later pass that reads the same row's partial sum in the same lane
     - the later pass waits until the partial sum is written, so the sum includes the earlier piece
   * - an AHB read of a register in the transfer right after a write to it
     - the read returns the written value
   * - an AHB write clearing an ERROR bit and a hardware set of that bit in the same core cycle
     - the bit is set
   * - hardware sets of several ERROR bits in one cycle
     - all are set
   * - an AHB write to WINDOW or PACE while records are admitted
     - the new value applies from the next admission on
   * - a read of NZ_COUNT or ROW_COUNT while it counts
     - the value of one core cycle within the transfer
   * - a core-side access while the core domain is in reset
     - ERROR response, no effect
   * - a core reset while a core-side access is outstanding
     - OKAY or ERROR response, and the core registers hold their reset values afterwards
   * - a fabric reset while a core-side access is outstanding
     - the access is dropped, and a write that the core has performed stays
   * - memory BIST and functional traffic
     - BIST owns every macro and the streams stop, as given under Memory BIST

Resets
------

Each clock domain has its own reset. A reset is asserted asynchronously and released through a
two-stage synchronizer in its domain. All flip-flops behind it reset synchronously. The lanes
take the core reset through a further two-stage synchronizer each, so they leave reset two
``core_clk`` edges after the rest of the core domain.

A core reset alone returns the core domain to its reset state. Every record, x segment,
partial sum and sum inside is lost. The core-side registers (WINDOW, PACE, ERROR, NZ_COUNT,
ROW_COUNT, BIST_FAIL) return to their reset values, and the block count restarts at 0. The
stream must restart with a header that has new_block set, and the x port restarts with the
segment of that header's pass. The fabric domain keeps running. STATUS[0] falls within 1
``core_clk`` and 3 ``fabric_clk`` cycles after ``core_rst_n`` falls, and rises within 3
``core_clk`` and 3 ``fabric_clk`` cycles after it rises, counted to the ``fabric_clk`` edge that
ends the address phase of the STATUS read, with one more ``fabric_clk`` cycle where the first
synchronizer stage goes metastable. While it reads 0, core-side accesses
get an ERROR response and have no effect. A BIST run in progress
stops, and ``mbist_done`` and ``mbist_fail`` go low.

A fabric reset alone returns SCRATCH to 0 and the AHB outputs to ``ahb_hreadyout`` high,
``ahb_hresp`` OKAY and ``ahb_hrdata`` 0. An outstanding core-side access is dropped. The core
domain keeps running with its registers and streams unchanged.

No port accepts a transfer while the logic behind it is in reset. ``nz_ready``, ``x_ready`` and
``rs_valid`` are low while ``core_rst_n`` is low. ``nz_ready`` and ``x_ready`` stay low for at
least the first 4 ``core_clk`` rising edges after ``core_rst_n`` rises, because the lanes leave
reset 4 edges after it, and they rise without other input within 8 edges. A beat offered in
the first cycle after the reset is taken once ready is high. The register block leaves reset
at the second rising edge of ``fabric_clk`` after ``fabric_rst_n`` rises. A transfer whose
address phase ends at or before that edge is ignored, with an OKAY response and read data 0,
and a transfer whose address phase ends at the third edge or later is carried out. Change each
reset input away from the rising edge of its clock.

======================== ====================================================
Reset                    Minimum time low
======================== ====================================================
``core_rst_n``           16 ``core_clk`` cycles and 6 ``fabric_clk`` cycles
``fabric_rst_n``         8 ``fabric_clk`` cycles and 6 ``core_clk`` cycles
======================== ====================================================

Both clocks run during either reset. The two resets may overlap in any way and may start or end
in any cycle of a transfer between the clocks. The derivation of these lengths is given in
the plan.

Memory BIST
-----------

A memory BIST run starts at a rising edge of ``mbist_en`` after the core reset. If ``mbist_en``
is already high when the core reset ends, it must fall and rise again to start a run. While
``mbist_en`` is high the BIST controller owns all 23 macros, and the core-side registers remain
accessible. ``nz_ready`` and ``x_ready`` are low from the fourth rising edge of ``core_clk``
after ``mbist_en`` rises until ``mbist_en`` has fallen and the macros are back in their
functions, and the collector starts no new sum. A run is started only while the cluster is idle,
with every sum of the blocks sent delivered, so ``rs_valid`` stays low and no transfer is
offered in the cycles before the ports close.

The controller runs March C- at ``core_clk`` on every macro at once, over addresses 0 to 255 and
skipping addresses past a macro's depth. Each address gets ten operations, in the order up (w0),
up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0). The run is made first with the
data background 00, where 0 is the word of all zeros and 1 its complement, and then with 01,
where 0 is the word with every even bit 1 and every odd bit 0 and 1 its complement. With 4
cycles to clear the fail flags and 8 to drain the compare pipeline, ``mbist_done`` rises within
6,000 ``core_clk`` cycles after the rising edge of ``mbist_en``. The testbench run
``+test=bist`` measures 5,133.
``mbist_fail`` rises one cycle ahead of it when any macro failed, so that STATUS never shows
``mbist_done`` without the run's result, and BIST_FAIL then shows which macros
failed. When ``mbist_en`` falls, ``mbist_done`` and ``mbist_fail`` go low at the next edge and
the macros return to their functions. BIST_FAIL keeps its map until the next run starts.

BIST overwrites every macro, so a core reset is applied between a BIST run and the next
stream. BIST_FAIL must be read before that reset.

Lane ports
----------

The lane is a hard macro placed four times. The top registers both sides of each lane port.
Valid and ready follow the same handshake as the top streams, with valid and data driven from
flip-flops at the sender and ready from a flip-flop at the receiver. The row address of a lane
is {block count bit 0, row offset bits [7:2]}, which selects one of 128 partial-sum entries.

============== ===== ===== =====================================================================================
Port           Dir   Width Function
============== ===== ===== =====================================================================================
core_clk       in    1     core clock
rst_n          in    1     synchronous reset, active low, from the top's reset pipeline
nz_valid       in    1     one record this cycle
nz_ready       out   1     high while the input FIFO has at least 4 free entries
nz_value       in    64    matrix element
nz_column      in    8     column[7:0]
nz_row         in    7     row address
nz_last        in    1     last record of its row in this pass
nz_first       in    1     first flag of the row
nz_final       in    1     final flag of the row
nz_token       in    1     empty-row token with no value, parks +0.0 when first is set, else the stored partial sum
nz_xbuf        in    1     x buffer of the record's pass
x_wr_en        in    1     write one word of an x buffer
x_wr_buf       in    1     x buffer to write
x_wr_addr      in    6     word address
x_wr_data      in    256   four elements
x_rd_done      out   1     one record or token has read its x buffer
x_rd_buf       out   1     buffer of that read
sum_valid      out   1     final row sum valid
sum_ready      in    1     final row sum ready
sum_data       out   64    row sum
sum_row        out   7     row address of the sum
bist_active    in    1     BIST owns all five macros, functional access is blocked
bist_valid     in    1     one operation on every macro deeper than bist_addr
bist_write     in    1     1 write, 0 read and compare
bist_addr      in    8     BIST address
bist_pattern   in    2     data word, bit i = bist_pattern[i mod 2]
bist_clear     in    1     clears the fail flags
bist_fail      out   5     sticky fail flag per macro, bit m as in BIST_FAIL
scan_en        in    1     scan shift enable
scan_mode      in    1     scan test mode
scan_in        in    4     scan chain inputs
scan_out       out   4     scan chain outputs
============== ===== ===== =====================================================================================

A read compare is made one cycle after the read, so a fail flag shows at most two cycles after
the read operation reaches the lane's macro wrapper. The lane registers its bist_* inputs once,
so a fail flag shows at most three cycles after a read-compare at its pins. ``nz_last`` is set
on every token. The top's scan ports carry lane k's chains on bits 4k+3 to 4k and the top's own
four chains on bits 19 to 16.

The top keeps three rules at the lane's inputs: the records and tokens of a pass follow the last
write of its segment, a buffer is written only after every record and token of the pass two
before has reported ``x_rd_done``, and a row address starts a row afresh only after its previous
final sum has left on ``sum_data``.
