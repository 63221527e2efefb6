Ogaki-SpMV cluster plan
=======================

Ogaki-SpMV is one cluster of a sparse matrix-vector multiply accelerator. It computes y = A x in
IEEE 754 binary64 (FP64) for a matrix streamed in compressed sparse row (CSR) order, at four
nonzeros a cycle and 800 MHz in ASAP7. The cluster contains four identical lanes and a top
level. Each lane gathers x by column index, multiplies, and accumulates row sums in one
pipelined adder. The top level distributes the nonzeros to the lanes, broadcasts x, and returns
the row sums in row order. The lane is hardened once as ``spmv_lane`` and placed four times in
the top level, ``spmv_cluster``, as ``u_lane0`` in the north to ``u_lane3`` in the south. What
is seen at the ports and registers is specified in the interface document.

Dataflow
--------

The lane follows the chained vector operations of the Cray X-MP, as described in "Cray X-MP: A
Multiprocessor Supercomputer" by Chen, Hsiung, Larson and Somdahl, section 2.1 (The XMP
Central Processing Unit, Figure 3). There, a load, a multiply and an add are chained so that one
element a cycle passes through all three, with no fixed chain slot between the units. In the
lane, the x element, the product and the running sum move the same way, one record a cycle,
from the input FIFO to the adder. The x element is fetched by the record's column index, which
is the index-driven gather of the same paper (section 4.3, The Cray Fortran Compiler, and
section 5.1, Single CPU, Figure 9), here from a 256-element segment of x held inside the lane.

The matrix is cut into row blocks of 256 rows and column segments of 256 columns. A pass is
one segment of one block for a range of its rows. Row r of a block belongs to lane (r mod 4)
and to partial-sum entry (r div 4) of that lane. The distributor decodes each pass, writes its
row pointers into the row-pointer buffer and marks the last nonzero of every row, so that each
record tells its lane whether it closes the row's piece of the pass and whether that piece is
the row's final one. It holds a pass's nonzeros until the x broadcast has written the pass's
segment into all four lanes, then steers each record to its lane. Each lane multiplies the
record's value by its x element and adds the product into the row's running sum. A row whose
nonzeros span several passes keeps its partial sum in the lane's partial-sum buffer between
passes. The lanes return final sums to the collector, which puts them back into row order
through two reorder buffers and sends one sum a cycle.

The lane's adder is one deep pipeline, and the partial sums of many rows share it by row slot.
Because sums leave in row order at one a cycle, the distributor limits how far ahead of the
output a row may be admitted, with a window check on the stream, a capacity limit of the
reorder buffers and a pacing rule that keeps the row latency within 56 cycles.

Units
-----

===== ================ ===============================================================================
Level Unit             Function
===== ================ ===============================================================================
lane  ingress          lane input register, value FIFO, column and tag FIFO
lane  x buffer         two 64x256 segment buffers in ping-pong, written by the broadcast, read by the gather
lane  gather           reads word column[7:2] and selects element column[1:0]
lane  multiplier       pipelined FP64 multiplier, four stages, one product a cycle
lane  accumulator      row slots, slot tag compare and operand select, partial-sum buffer control
lane  adder            pipelined FP64 adder, five stages, one operation a cycle, fed back from its output
lane  egress           final row sums to the collector
lane  test collar      BIST pattern expansion and compare, inside each macro wrapper
top   distributor      nonzero port, pass decoding, row-pointer buffer, last-nonzero marking, admission, steering
top   x broadcast      x port, beat count, writes of the idle buffer in all lanes, buffer release
top   collector        lane sums into the reorder buffers, output in row order, row index
top   register block   AHB-Lite slave in the fabric domain, core-side registers behind a handshake
top   BIST controller  March C- over all 23 macros at the core clock
top   reset and clock  reset synchronizers, reset pipeline to the lanes, clock gates
===== ================ ===============================================================================

Memories
--------

===== ====================== ==================== =====================================================
Level Instance               Macro                Use
===== ====================== ==================== =====================================================
lane  x buffer A, B          fakeram7_64x256      one segment of 256 FP64 elements each, four to a word
lane  value FIFO             fakeregfile_128x64   nonzero values, 128 deep
lane  column and tag FIFO    fakeregfile_128x64   column[7:0], row address, last, first, final, token, buffer
lane  partial-sum buffer     fakeregfile_128x64   64 rows of the current block and 64 of the next
top   row-pointer buffer     fakeregfile_128x64   256 row pointers, two a word
top   reorder buffer even    fakeram_256x64       sums of even sequence numbers
top   reorder buffer odd     fakeram_256x64       sums of odd sequence numbers
===== ====================== ==================== =====================================================

That is five macros a lane and three at the top, 23 in all. Each macro sits behind a wrapper
that holds its BIST multiplexers and compare logic. The reorder buffers are banked by the parity
of the sequence number, so the collector can write one bank and read the other in the same
cycle, and hold 512 sums with a valid bit each. The project writes its own simulation models of
the three macros, because the kit's views have no usable model or the wrong ports.

Clocks, resets and modes
------------------------

========== ======== ============================================ ==================================================
Clock      Period   Domain                                       Note
========== ======== ============================================ ==================================================
core_clk   1.25 ns  lanes, distributor, broadcast, collector,    800 MHz at SS, 0.63 V, 100 C
                    BIST, core-side registers
fabric_clk 2.0 ns   AHB-Lite register block                      asynchronous to core_clk
========== ======== ============================================ ==================================================

===== ===================================== ======================================
Mode  Clocks                                Held by case analysis
===== ===================================== ======================================
func  core_clk 1.25 ns, fabric_clk 2.0 ns   scan_en 0, scan_mode 0, mbist_en 0
shift both clock ports at 10 ns (100 MHz)   scan_mode 1
mbist core_clk 1.25 ns, fabric_clk 2.0 ns   scan_en 0, scan_mode 0
===== ===================================== ======================================

The mbist mode leaves ``mbist_en`` free, so that its rising edge, which starts the controller and
closes the stream ports, is timed at ``core_clk`` with its port budget at every corner.

Both levels' shift modes time ``scan_en`` as a port with the mode's budget of 30%, so its network
to every SE pin and clock gate is timed in the whole sign-off runs at SS, TT and FF. At the top it
also reaches the register block in the fabric domain, so its budget is given against both clocks,
and each domain's registers check it against their own clock. The bound of one core period
between the domains is written from the registers of each domain, not from its clock, so that it
covers every path between registers of the two domains and no path from ``scan_en``. The lanes'
``scan_en`` pins are timed at the top by the checks that the lane's timing views carry. The
layout's constraints time the same network over five core periods (6.25 ns, inside the shift
mode's 7 ns). Capture is the functional mode.

Each domain has its own reset, ``core_rst_n`` and ``fabric_rst_n``. It is asserted
asynchronously and released through a two-stage synchronizer in its domain. These
synchronizers hold the only flip-flops with an asynchronous reset, because no ASAP7 scan
flip-flop has one, and they stay out of the scan chains. Every other flip-flop resets
synchronously. Each lane receives the core reset as ``rst_n`` from a further two-stage reset
synchronizer placed next to it, which the top's synchronized core reset asserts at once and
releases two ``core_clk`` edges later. The lanes therefore leave reset four edges after
``core_rst_n`` rises.

The register block reaches the core-side registers through a four-phase request and
acknowledge handshake with two-stage synchronizers in both directions. The request carries the
address, write data and direction, which stay stable while it is high. A core-ready flag, set
one cycle after the core reset is released and synchronized into the fabric domain, tells the
register block whether the core domain can answer. While it is low, a core-side access gets an
ERROR response and an outstanding request is abandoned. After a core reset, the core side takes
a request only after it has seen the request low, so an abandoned request is never carried out
late.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last until every pipeline and handshake that it has to clear has settled. A
synchronizer is counted as three edges of its destination clock, two stages and one more edge
because the first stage can go metastable.

The core reset has two chains. The lanes see it at once through their reset synchronizers and
reset at the next ``core_clk`` edge. The core-ready flag clears at the first ``core_clk``
edge, crosses into the fabric domain in 3 ``fabric_clk`` edges, and the fabric side drops an
outstanding request at the next edge. That is 1 ``core_clk`` and 4 ``fabric_clk`` edges, 9.25
ns. If the fabric side missed the low flag, it would wait for an acknowledge that the reset core
side never gives, because the core side waits for the request to fall.

The fabric reset has one chain. The request clears at the first ``fabric_clk`` edge, the core
side sees it low after 3 ``core_clk`` edges and drops its acknowledge at the next one, and the
fabric side sees the acknowledge low after 3 ``fabric_clk`` edges. That is 4 ``fabric_clk``
and 4 ``core_clk`` edges, 13 ns. If the reset ended sooner, the first request after it could
find the old acknowledge still high and complete without being carried out.

============== =================== ============================== ==============================================
Reset          Chain               Chain length                   Minimum length
============== =================== ============================== ==============================================
core_rst_n     lanes               1 core_clk edge                16 core_clk cycles (20 ns) and 6 fabric_clk
               handshake           1 core_clk + 4 fabric_clk,     cycles (12 ns)
                                   9.25 ns
fabric_rst_n   handshake           4 fabric_clk + 4 core_clk,     8 fabric_clk cycles (16 ns) and 6 core_clk
                                   13 ns                          cycles (7.5 ns)
============== =================== ============================== ==============================================

At the functional clocks either count of the core reset covers both of its chains, 16
``core_clk`` cycles with more than twice the 9.25 ns. Both counts are required, so the minimum
still holds when one clock runs slower than in functional mode. For the fabric reset, 8
``fabric_clk`` cycles cover the 13 ns chain, and because the fabric clock is never faster than
the core clock in any mode, they always cover its 4 and 4 edges. The 6 ``core_clk`` cycles
cover the chain's 4 core edges with 2 to spare.

Lane pipeline
-------------

========================= ====== ==============================================================================
Stage                     Cycles Work
========================= ====== ==============================================================================
input register            1      record from the lane edge
FIFO write and read       2      value FIFO and column and tag FIFO, slot allocation and partial-sum read at the read
gather                    2      x buffer read of word column[7:2], then element select
multiplier                4      one product a cycle, with the slot number as its tag
select                    1      slot tag compare and operand select, at most one addition issued
adder                     5      one addition a cycle, result back to the select stage
========================= ====== ==============================================================================

Each lane has ROW_SLOTS row slots in flip-flops. A row takes a free slot when its first record
of the pass is read from the FIFO and frees it when its piece leaves. A slot holds the row's
partial-sum address, two parked values with their valid bits, the count of its values inside the
gather, multiplier and adder, and the flags final and last-seen. The FIFO read waits while no
slot is free. A piece of a row whose first flag is clear joins the slot that the row's earlier
piece still holds, so it neither waits for that piece's write nor reads it back, and the slot
takes the new piece's final flag. Otherwise, and when that slot frees in the same cycle, the
read waits while a live slot holds the same partial-sum address and until that piece was written
at least one cycle earlier, because the register file returns the old word on a read in the
same cycle as a write. The lane writes a piece in the cycle in which it frees the slot, so the
write is always at least one cycle old when the wait ends.

Every cycle the select stage issues at most one addition, by the first rule that applies. P is
the product leaving the multiplier and O the value leaving the adder.

==== ============================================== ==================================================================
Rule Condition                                      Action
==== ============================================== ==================================================================
1    both parking registers of O's slot are full    issue O plus one parked value of its slot, and park P, or hold
                                                    it with the gather and multiplier behind it when its own slot
                                                    is full too or it carries O's tag
2    P and O carry the same tag                     issue P plus O
3    P's slot has a parked value                    issue P plus the parked value, and park O if present
4    none of the above                              park P, or hold it when its slot has no free register, and issue O
                                                    plus a parked value of its slot, or park O when there is none
5    no addition issued by the rules above          issue the two parked values of one slot
==== ============================================== ==================================================================

A row's piece is complete when its last record has been seen, none of its values is inside the
gather, multiplier or adder, and exactly one value is parked. That value is written to the
partial-sum buffer, or sent to the egress when the row is final, and the slot is freed. A
partial-sum read parks the stored value as one more value of the row. An empty-row token parks
+0.0, or the stored partial sum when its first flag is clear, without passing the multiplier.
The order of a row's additions therefore depends on timing, which the interface document
states.

A row of n nonzeros needs n - 1 additions, whatever its passes, so the adder has one free slot
for every row, and rule 5 uses it. The FIFOs absorb short stalls.

Row slots
~~~~~~~~~

A slot is held from the FIFO read of a row's first record until its piece leaves. At full rate a
lane starts a row of n nonzeros every n cycles, and the row holds its slot for n cycles of
records, 6 cycles of gather and multiplier and at most 22 cycles of tail, so about
(n + 28) / n slots are busy. Rows of fewer than four nonzeros are limited by the output to one
row every four cycles in each lane, and they need no more than rows of four. The worst case is
n = 4, with 8 slots busy. ROW_SLOTS is planned at 16, twice that, to cover an egress that waits
on the collector. Values from 12 to 24 are accepted.

ROW_SLOTS is 16. With it the lane synthesized to 24,158 cells at the freeze and synthesizes to
24,279 since the change of ``runs/23_result_bypass.rst``, at its estimate of 25,000, so
the floorplan below rests on the planned size. The lane RTL also passes lint with 12 and 24, and
``make row-slots`` runs the cluster bench's short runs with every lane at 12 and at 24, every sum
checked. Every figure in this document is for 16. The bench uses more slots than the count above:
``+test=passes`` holds 14 at once, and ``+test=errors`` fills all 16 of lane 0 (19 at 24), because
the egress waits on the collector there. At 12, ``+test=passes`` waits 211 cycles for a free slot
in all (20 before the change of ``runs/23_result_bypass.rst``), and no throughput or latency figure
moves (``runs/19_row_slots_range.rst``, ``runs/23_result_bypass.rst``).

========================== ===========================================
Item                       Value
========================== ===========================================
ROW_SLOTS, planned         16
ROW_SLOTS, chosen          16, the lane's parameter default
ROW_SLOTS 12 and 24        short runs of the cluster bench, ``make row-slots``
========================== ===========================================

Row latency
-----------

A row sum must leave the east edge at most 56 cycles after its last nonzero enters the west
edge, with ``rs_ready`` held high. Because sums leave in row order, the latency of a row counts
from the latest final record of the rows up to it. The budget for a long row at full rate is
below. The tail merges up to six values, five in the adder and one parked, into one through
the select stage and the adder (1 + 5 cycles a round).

======================================================================= ======
Stage                                                                   Cycles
======================================================================= ======
cluster input register, steering, register at the lane edge             2
records of its lane ahead of the final record in its beat               0 to 3
lane input register, FIFO write and read                                3
gather, SRAM read and element select                                    2
multiplier                                                              4
tail reduction, six values merged into one                              22
lane output register                                                    1
lane port, while the lane's queue in the collector is full              0 to 1
collector stage, taken from the lane's port as the next sum to leave    1
output register                                                         1
total, of 56                                                            36 to 40
======================================================================= ======

The collector takes the next sum to leave straight from its lane's port into its stage register,
past the sums of that lane that wait in its queue for a reorder-buffer bank. A lane's port is
ready while its queue has room, and in the cycle after it held the next sum to leave, so that sum
waits at most one cycle there. A sum that is not yet the next to leave goes to its lane's queue
and then to the reorder buffer, and leaves behind the rows before it.

A row of at most three nonzeros has a tail of at most two additions in sequence, 2 x (1 + 5) =
12 cycles, so its own pipeline is 2 + 3 + 2 + 4 + 12 + 1 + 1 + 1 = 26 cycles. A stream of such
rows is limited by the output, one sum a cycle, and the time such a row waits at the output is
bounded by pacing, below.

The lane as built takes 32 cycles for a long row and 22 for its tail, as budgeted, so a long row
takes 36 to 40 cycles from the west edge to the east edge. An adder result that ends a row's piece goes
to the lane's output queue, or to the partial-sum buffer, in the cycle it leaves the adder, without
parking, and a parked piece that is complete in the same cycle waits one cycle for it. Every row of
the cluster testbench stays within the target. ``make lane-latency`` counts, for rows of 1 to 64
nonzeros taken alone by one lane at one record a cycle, the cycles from the cycle that the row's
last record is taken to the first cycle of its sum at the lane's port, and the tail from the cycle
its last product leaves the multiplier to the cycle its sum enters the output queue. It counts the
same for rows finished by a second piece right behind their first (48 + 48, 1 + 96 and 1 + 16
nonzeros), from the second piece's last record.

=========================================== ====== ======== ==========================================
Path                                        Budget Measured Source
=========================================== ====== ======== ==========================================
lane alone, row of 32 or 64 at full rate    32     32       ``make lane-latency``
lane alone, tail of a row of 32 or 64       22     22       ``make lane-latency``
lane alone, row finished by a second piece  32     32       ``make lane-latency``
lane alone, row of one nonzero              11     11       ``make lane-latency``
cluster, dense-band run                     40     44       ``+test=workload``, row_latency_cycles
cluster, largest of every run without       56     55       ``+test=short`` and
backpressure                                                ``+test=latency_random``,
                                                            row_latency_cycles
cluster, late long rows in beats of four    55     55       ``late_groups`` (in ``+test=short``)
records of their lane, next rows behind                     and its 8 random streams (in
                                                            ``+test=latency_random``)
cluster, rows finished by pieces over one   56     45       ``+test=random +seed=2``, its
to four passes, beats of one lane's records                 ``piece_random`` streams
=========================================== ====== ======== ==========================================

Before the change of ``runs/23_result_bypass.rst`` the lane took 33 cycles for a long row and
23 for its tail by the same count.

Admission limits
~~~~~~~~~~~~~~~~

LAT, 41 cycles, is one above the long-row budget's largest count of 40 cycles, and is the reset
value of the PACE field of that name. The distributor predicts for each admitted final record the number of cycles D'
until the highest admitted row leaves, starting from LAT. A final record in order raises the
prediction by the number of rows between it and the highest admitted row, because those rows
leave before it, capped at PACE_LIMIT - LAT so that a record far ahead can still enter. Final
records admitted in one cycle are tested in slot order, each from the prediction that the one
before it set, so a second in-order final record starts from the first one's prediction and
raises it by its own capped distance from that record. A
record reaches the admission point within 2 cycles after it enters the west edge, through the
cluster input register, and k cycles later when k records of its lane come before it in its
beat, because a lane takes one record a cycle. The distributor counts those k cycles in its
pacing test, and the port closes behind such a beat, so that no beat waits behind it in the
input register. A row admitted in order with prediction D' therefore
leaves within D' + 2 cycles of its entry, and D' + 2 <= 56 gives PACE_LIMIT = 54. For rows of
at most three nonzeros, whose stream the output limits, the prediction exceeds their own
pipeline by 15 cycles, and this margin absorbs the cycles that a final record waits at the
admission point.

A stream of long rows reaches the output at less than one sum a cycle, so its rows do not queue
there and each leaves after its own pipeline, at most 40 cycles, within the target. PACE_LIMIT is 54,
because the path in front of the admission point is as budgeted.

A final record that arrives late, for a row s below the highest admitted row, is admitted
without waiting, because waiting could deadlock the stream. Up to W - 1 rows above s can already
be waiting in the reorder buffers, since the stream rule lets their final records in while s
is the lowest unsent one. Row s leaves within its own pipeline of its entry, and the W - 1 rows
behind it leave one a cycle after it. With the budget's largest count of 40 cycles, which holds
a final record behind three records of its lane and a wait at a full collector queue, 40 + W - 1
<= 56 gives W <= 17. The reset value of W is 16, because a pointer beat of 16 empty rows that
are all final places 16 tokens in the stream at once, and the window rule needs a window of 16
for them, so this case is counted at 55 cycles. The testbench builds it with the long row's
final piece sent as beats of four records of its lane and the next group of rows right behind
it, so that the lane also serves those rows: the run ``late_groups`` (in ``+test=short``) with
long rows at set places and 8 random streams of that shape (in
``+test=latency_random``) measure 55 cycles at most (``runs/29_latency_mend.rst``). The runs ``late_long`` and
``piece_latency`` build it with an idle lane behind the long row. W may be raised to 512, the depth of the reorder buffers,
for streams that do not need the latency target.

Tokens count from their pointer beat, and leave one a cycle like other sums, so the port takes
pointer beats that bring tokens only while D plus the tokens not yet admitted stays within
PACE_LIMIT - 16, the room for one more beat of 16, or W - 1 if that is larger. The port finds a
beat's tokens while the beat is offered, holds a beat with tokens while D leaves no room for 16
tokens, and takes no beat behind one until its tokens are counted. The interface specification
gives the exact rule. Because ``nz_ready`` comes from a flip-flop, a beat with tokens that
follows the final records of long rows while the port is open is taken before they count, and
its last token leaves 16 cycles after those rows, 54 cycles after its beat in the directed
mid-pass stream of ``+test=latency_random`` (``runs/29_latency_mend.rst``).

Throughput
~~~~~~~~~~

Throughput is one nonzero a lane a cycle, four for the cluster, when slot k of each nonzero
beat carries a record of lane k and the rows have at least four nonzeros. The testbench's
sustained dense-band run, with 32 nonzeros a row and rows over one or two segments, streams at
least 100,000 nonzeros and prints ``nonzeros_per_cycle``, the kept records accepted divided by
the cycles in which a nonzero beat was offered (target 4.0), and
``stream_nonzeros_per_cycle``, over every cycle from the first beat to the last, which includes
headers and pointer beats.

================================ ========== ===========================
Figure of ``+test=workload``     Target     Measured
================================ ========== ===========================
records streamed                 100,000    106,496
nonzeros_per_cycle               4.0        4.0000 (26,624 beats in 26,624 offered cycles)
stream_nonzeros_per_cycle                   3.9485 (27,105 cycles)
================================ ========== ===========================

The run reaches the full rate because the first two rows of each lane in a pointer beat go
straight to the lane's row queue, and a second pointer beat waits in a spare register while
the first is written into the row-pointer buffer.

Port budgets
------------

=============== ========================== ==================== ==========
Interface       Top ports                  Budget               Edge
=============== ========================== ==================== ==========
nonzero stream  nz_*                       560 ps               west
x load          x_*                        560 ps               west
row sums        rs_*                       500 ps               east
AHB-Lite        ahb_*                      1,000 ps, fabric_clk north
test            scan_*, mbist_*            30% of the period    north
=============== ========================== ==================== ==========

The top registers both ends of each lane port, so a path through a lane pin starts at a
flip-flop on one side and ends at a flip-flop on the other. The lane's input and output delays
are 40% of the period (500 ps) on every functional port. Inside, the lane then has 710 ps (57%)
after the 40 ps uncertainty, for a route between the pin and a register placed next to it,
which needs far less. The top's side holds the clock-to-output delay and the route across the
channel to the west or east column, and is timed with the lane's timing views, so it sees the
lane's real delay. When both sides stay within 500 ps, 210 ps (17% of the period) remain for the
skew between the top's registers and the lane's. The lane's scan ports take 30% of the period,
as the top's test ports do.

Clock tree
----------

``core_clk`` enters the top at the middle of the north edge, above the line of the lanes' clock
pins, and ``fabric_clk`` in the west half of that edge beside the AHB-Lite pins. Each level builds
its own ``core_clk`` tree, and the lane's insertion delay is carried in its timing views.
``fabric_clk`` serves only the register block in the north band. The port budgets count from the
clock's arrival at the registers, so timing is repaired once more after the tree is built and the
constraints are read again.

The trees are built from buffers alone, ``BUFx4f`` to ``BUFx24`` in RVT, with the clock gates of
the RTL as the only other cells. Delay cells and inverters are kept out of them, so that every
level has the same kind of edge and the tree's delay scales alike at each corner. The builder
groups the registers into leaf clusters under their drivers and sizes the leaves for a slew of
69 ps at the registers at SS, under four fifths of the transition limit below. Clock wires are
estimated on M5, whose 19 ohm/um the routed clock nets come close to, instead of the platform's
average of 51 ohm/um, and the upper half of the tree's levels gets the builder's non-default rule
of double spacing. At these values a wire of 100 um adds about 10 ps of its own delay to a
buffer's, and one buffer stage with its wire takes 35 to 60 ps at SS.

Lane tree
~~~~~~~~~

The lane clocks 4,998 registers and 8 macro clock pins, 1,915 registers directly and 3,083 through
the 40 clock gates of the RTL. The registers' centre lies at (83, 38) um in the lane of 141.7 by
88.6 um. Pins cannot stand on the north edge above the x buffers, so the clock pin stands between
them in the gather column, at about x = 69 um and 50 um from that centre.

The levels follow from the sinks and the distances. A leaf drives at most 32 registers within
about 20 um at the slew aim, so the 5,006 sinks take about 200 leaves. One stage of ``BUFx16f``
reaches about 60 um across the lane. The tree is therefore a root at the lane's centre, five
branch buffers over the lane, then a clock gate or a branch buffer, one more buffer and the leaf,
five cells from the pin to a gated register. At 40 to 60 ps a stage that puts the registers at
about 265 ps at SS. The ungated registers are balanced to the gated ones.

Each clock gate stands at the centre of its registers and drives only the first buffers of its
branch, which the builder places beside it, so it is the smallest gate, ``ICGx1``. The lane's gates
are not copied. At the workload the enables of the gather's two gates and the ingress's gate are
on 98% of the cycles, so gating them saves nothing, and the other 37 are on at most 16% of the
cycles and their trees draw at most 20 uW each. A copy's clock input toggles every cycle whatever
its enable, about 1 uW for a disabled copy with its first buffer, and each copy adds a level
(``runs/27_clock_depth.rst``). The top's gates are copied, as described below.

The register clock pins draw about 2.3 mW at the workload whether the leaves aim at 37.5 ps or at
69 ps, so the aim is set by the transition limit, and the looser aim needs fewer leaf buffers.

All registers, those behind the data inputs included, take the clock at the tree's mean. Giving
the input registers the clock 25 ps early made the builder delay every other register instead,
about 50 ps more insertion and a quarter more buffers for one fewer hold buffer on each such
input. Hold repair buffers those inputs instead, at about 0.02 mW in all.

Top tree and spine
~~~~~~~~~~~~~~~~~~

The lanes' clock pins lie on one vertical line at x = 100 um, one lane step of 97.2 um apart,
lane 0's under the north band and the others in the channels above their lanes. Before the tree is
built, each pin gets a ``BUFx12f`` tap 1 um above it, which drives that pin alone. The taps are
paired from the south (lanes 3 and 2, lanes 1 and 0), each pair is driven by a ``BUFx16f`` beside
its southern tap, and both pair drivers by a ``BUFx16f`` root beside lane 2's tap in the channel
between lanes 1 and 2. The root's two wires span one lane step each, and each pair driver reaches
its near tap over 1 um and its far tap over one lane step, so the far taps lag the near ones by one
such wire and its slower edge, 15 to 25 ps at SS. A tap is needed because a lane's pin
carries the lane's own wire to its root: driven over one lane step without a tap, it reached
120 ps of slew at the far pins. The spine's cells and nets are fixed before the tree, so that
neither the builder nor the repairs change them.

The distributor's and the collector's words spread along the west and east columns, up to 300 um,
and a single gate's branch over such a word left its leaves at 119 ps of slew. At the top, each
gate is therefore copied once for every group of its registers that lie together, at most 48 in a
box of at most 60 um half-perimeter, the reach of one branch below the tree's second level, and
each copy stands at the centre of its group.

The builder then builds the rest of the tree from the port, with the root's input as one sink,
behind which lie the spine and the lanes' own insertion. It balances the top's registers against
the lanes' registers. The port's net reaches the spine's root in the channel between lanes 1 and
2, 213 um below the port, in three stages, about 140 ps at SS, and the spine adds three more, so
the lanes' pins see the clock at about 270 to 290 ps and their registers at about 270 ps after
that. The top's own tree reaches its farthest registers, in the north-west corner of the north
band, in 10 to 12 levels, about 520 ps. The two sides therefore meet near 520 to 540 ps, and the
top's registers come under the stock tree's 515 ps only if the lanes' insertion stays under about
250 ps.

Setup aims
~~~~~~~~~~

The repair after the tree and after global routing aims at a setup slack above zero. The lane
aims at 100 ps, the margin that its release takes at sign-off, where the flow's report and
sign-off read within about 10 ps of each other. Without an aim the lane came out at +68 ps in the
flow, and aims of 40 to 100 ps gave +128 to +151 ps at no measurable cost in power. The top aims
at 20 ps: without it, hold buffers at shared endpoints left the worst path at -2.3 ps, and an aim
of 50 ps strung slew buffers along a long net. Routing then takes up to 35 ps from the top's
worst paths, so the ECO on the routed database repairs setup where a path is under 45 ps at the
top (100 ps in the lane), repairing, routing and extracting again in rounds and keeping a round
only where it gains. The register that stands for the mean arrival in the port budgets is picked
over both corners in the layout and at each corner alone at sign-off (below), which read the
stream inputs' paths up to 24 ps under the layout's own timing at SS; the top's layout
constraints therefore give those inputs a maximum delay 25 ps above their budget for setup
repair, as they give the core-clock inputs a minimum delay 25 ps below theirs for hold repair
(``runs/29_latency_mend.rst``).

Transition limit
~~~~~~~~~~~~~~~~

Every mode's constraints limit the transition on every pin of the clock network to 90 ps.
Sign-off holds register clock pins to 60 ps at the typical corner, and the tree's buffers
(``BUFx4`` to ``BUFx16f``) switch 1.47 to 1.60 times slower at the slow corner than at typical
into the same load, so 60 ps at typical corresponds to about 90 ps at the slow corner, where the
tree is built. The limit is 7% of the period and inside the 320 ps range of the cells' tables.
Besides the leaves, it binds on the nets into the tree's own buffers, where long leaf-level wires
set the slew. ``make
clock-slew``, part of ``make checks`` and so of ``make signoff``, reads the slew at every pin of
the tree (buffers, clock gates and clock pins, with the lanes' and the macros' clock pins at the
top) on the final layout at each corner and mode, and fails where one is over.

The builder sizes the leaves for its aim but sees the clock wires as straight lines. At the top it
places some trunk buffers in the channels between the lanes, and the wire from a buffer in the east
column to buffers in two channels has to run round the lane between them, since a lane's abstract
blocks M1 to M6 and leaves only the vertical M7 over it. In the first layout of this tree one such
net carried 107 ps to its far sink at SS. The ECO on the routed database therefore reads the slew
at every clock pin on the routed parasitics first, and gives each net with a sink over 80 ps a
second driver: a copy of its buffer beside the first, on the same input net, which takes the worst
sink and every sink nearer to it than to the driver, so that each of the two wires runs to one
side only. The aim lies 10 ps under the limit, since sign-off's extraction read clock pins up to
8.2 ps slower than the flow's. The step runs in up to two rounds, each on the parasitics of the
last, before the ECO's hold repair; the lane, whose slowest clock pin reads 65 ps, needs none.

Hold repair
~~~~~~~~~~~

The layout's constraints hold no port by case analysis, so each repair times the shift and BIST
paths together with the functional ones, at SS and FF. ``scan_en`` has a minimum delay against
``fabric_clk`` as well as its budget against ``core_clk``, since the shift mode checks its hold
at the fabric registers. The library's SI hold check has no
condition on SE, so scan hops are timed in every mode. Each repair in the flow brings hold to
zero slack and pads no path beyond it, and an ECO on the routed database then brings every path
under the target up to it on the routed parasitics, which read within 0.2 ps of sign-off's. A padding margin in the flow buffered every path that met
hold narrowly, at each of its three repairs, and more than half of the hold buffers of the first
layouts stood on paths that met hold at sign-off without them. Flat timing reads the lane's own
paths within 0.01 ps of the lane alone, since the lane's clock pin delays launch and capture
alike, so the lane needs no margin for its place in the cluster. The top's target is a hold slack of
12 ps, the 10 ps uncertainty included, which leaves 2 ps for the rerouting of the ECO's own nets
(it moved the top's worst path by 1.3 ps) and the difference to sign-off's extraction. The lane's
is 18 ps. Its input registers take the clock at the tree's mean, and the register that stands for
the mean arrival in the port budgets is not the same in the flow and at sign-off, which read the
input paths 6.5 ps under the flow at FF. The flow picks that register once over both of its corners, and
sign-off at each corner alone. At the top, where the registers' arrivals spread wider, a candidate
layout missed hold by 7.4 ps at FF on an input that the flow had repaired to 12 ps, so the top's
layout constraints give the core-clock inputs a minimum delay of -25 ps for hold repair.

Scan order
~~~~~~~~~~

Chains are stitched by location after the first global placement, and stitched again along the
built tree before timing is repaired. The flip-flops of each clock are taken in a depth-first
walk of the tree from the clock pin, through buffers and clock gates, each net's branches and
registers nearest first, and the sequence is cut into the domain's chains of equal length within
one flip-flop. Neighbours on a chain then share the tree down to their leaf net, and a hop
between leaf nets joins sibling branches. The scan_in and scan_out pins of each chain keep their
places, and no chain ends on the first stage of a synchronizer. The top's three ``core_clk``
chains hold about 2,000 flip-flops each against 1,250 in a lane's, since the 20 chains are fixed
by the ports, so a pattern shifts for about 2,000 cycles, 20 us at 100 MHz.

Targets
~~~~~~~

=========================================== ============= =============
Figure at SS                                Lane          Top
=========================================== ============= =============
mean insertion delay at the registers       under 274     under 515
registers on port paths, from the mean      within 62.5   within 62.5
arrival at the lanes' clock pins                          about 280
spread of the lanes' clock pins                           at most 21
clock transition anywhere on the tree       at most 90    at most 90
=========================================== ============= =============

The insertion targets and the pins' spread are those of the stock trees of Release 1.2, which the
designed trees must match or beat. The lane's tree has five cells from the pin to a gated register
at 40 to 60 ps each, about 265 ps. The top's registers stand behind the lanes' pins by the lanes'
own insertion, as derived above, and the spine puts the lanes' pins within one lane-step wire of
each other. Registers on port paths must stand within 5% of the period of their level's mean, so
that the port budgets, which count from the mean, hold for each of them.

Clock gating and scan
---------------------

Clock gates are ASAP7 integrated clock gating cells behind a wrapper, with the test enable
driven by ``scan_en`` so that every gated clock runs during shift. A gate serves a group of at
least 16 flip-flops with a common enable, such as the parking registers of the row slots, the
x buffer write data, the staging register of the row pointers and the collector's queues. The
lane has 40 clock gates and the top 74 of its own (``make synth-report``).

The design is full scan. Each lane has four chains and the top four more, which makes the 20
chains of the top's scan ports. A chain never crosses a clock domain, so the top's chains
16 to 18 hold its ``core_clk`` flip-flops and chain 19 its ``fabric_clk`` flip-flops, and no
lockup latch is needed. The lane's four chains are balanced by flip-flop count. The reset
synchronizers stay out of the chains.

Floorplan
---------

Lane
~~~~

The lane is a rectangle 1.6 times as wide as it is tall, at 52% starting utilization, which is
the standard-cell area after synthesis, with scan flip-flops, over the core area left after the
macros and their halos. Synthesis maps to flip-flops without scan, which the layout flow
replaces by scan flip-flops, so the cell area counts each of the N_ff flip-flops at the scan
cell's size. A scan flip-flop (SDFHx1, 1.35 by 0.27 um) is 0.073 um2 larger than the flip-flop
that it replaces (DFFHQNx1, 1.08 by 0.27 um). With synthesized area A_s, and a halo h around
each macro of width w_m and height l_m, the core area and the outline are

  A_c = A_s + 0.073 um2 x N_ff

  A = A_c / 0.52 + sum over the macros of (w_m + 2h)(l_m + 2h)

  height = sqrt(A / 1.6), width = 1.6 x height

rounded up to the placement grid. The macros' own area, from their LEF views, is 2 x 33.25 x
46.8 um for the x buffers and 3 x 8.36 x 33.6 um for the register files, 3,955 um2 in all. The
plan's first estimate, about 25,000 cells, gave roughly 140 by 88 um. The figures of the
synthesis below give 141.696 by 88.560 um. The area that synthesis reports holds the five
macros at the area of their timing views, 3,860 um2, which the outline counts separately.

============================================= ======================== ==========================
Figure                                        Value                    Source
============================================= ======================== ==========================
lane standard cells                           24,158                   ``make synth-report``
lane flip-flops N_ff                          4,998                    ``make synth-report``
lane clock gates                              40                       ``make synth-report``
lane area after synthesis, with the macros    7,589 um2                ``make synth-report``
lane standard-cell area with scan A_c         4,093 um2                ``make place-lane``
macro halo h                                  1.5 um                   floorplan
macros and halos                              4,645 um2                ``make place-lane``
lane width by height                          141.696 by 88.560 um     ``make place-lane``
starting utilization                          0.516 to 0.518           ``make place-lane``
top standard cells, lanes excluded            25,607                   ``make synth-report``
top flip-flops                                6,044                    ``make synth-report``
top clock gates                               74                       ``make synth-report``
top die, width by height                      200 by 400 um            ``make place-cluster``
============================================= ======================== ==========================

The utilization and the top's cell count vary over the synthesis runs of the same RTL, and
the table gives the range.

Data flows from west to east. The record pins (86) and the x write pins (264) are on the west
edge, and the sum pins (73) on the east edge above the partial-sum buffer. The x read pins sit
on the north edge over the gather column together with the clock pin, and the reset, BIST and
scan pins on the north edge toward the east, 33 north pins in all. At four M4 tracks a pin, 0.192 um, the 350 west pins need
67 um of the edge.

Every macro has its pins on one edge, the west edge in its unflipped orientation, and a halo of
1.5 um. The value FIFO in the north-west and the column and tag FIFO in the south-west stand
16.5 um from the west edge, which leaves room for the input registers, and their pins face west
toward them. The two x buffers stand against the north edge and face each other across a
17.5 um gather column, with x buffer A mirrored so that its pins face east. The partial-sum
buffer sits in the south-east corner with its pins facing west, toward the accumulator and the
adder. The multiplier is not held in a region. A first placement without timing finds the box that
holds its cells between the 10th and 90th percentile of their positions, at present x 12.0 to
67.4 um and y 11.1 to 41.8 um. Its partial-product tree is the densest logic of the lane, so a
partial placement blockage over that box limits the density there to 0.45, against 0.62
elsewhere, and the M5 straps above it run at 10.8 um pitch instead of 5.4 um, from the first x
buffer's halo eastward. The rows between the two FIFOs end at that halo, so the dense straps
reach it and feed those rows within 4.4 um of their end. The blockage is
removed after detailed placement, so the final database holds none. A region that kept the
multiplier under the x buffers pushed the accumulator into the west column and failed global
routing. The FIFOs face west, toward the input registers, because facing east left routing
violations. The register files lie under the multiplier's wider strap pitch, so each gets M5 straps of
its own at 2.7 um pitch.

Signals use M1 to M6. The power grid has M1 and M2 rails and M5 and M6 straps, and the lane's
power pins are its M6 straps.

Top
~~~

The four lanes are stacked north to south with channels of at most 10 um. The distributor and
the row-pointer buffer form a column on the west side, the collector and the reorder buffers a
column on the east side, and the register block, the BIST controller and the test pins a band
along the north edge. The row-pointer buffer stands against the west edge between the nonzero
pins of lanes 0 and 1 with its pins facing east. The two reorder banks stand against the east edge above and below the
row-sum pins with their pins facing west.

Nonzero pins of slot k (its 128 data bits and ``nz_keep[k]``) lie on the west edge level with
the upper part of lane k, x pins at the middle of the west edge with ``nz_kind``, ``nz_valid``
and ``nz_ready`` just below, and row-sum pins at the middle of the east edge. The AHB-Lite pins,
``fabric_clk`` and ``fabric_rst_n`` take the west half of the north edge, and ``core_rst_n``
and the scan and BIST pins its east half. ``core_clk`` stands at the middle of the north edge,
above the line of the lanes' clock pins. The pin placer may use M4 and M6 on the
west and east edges and M5 and M7 on the north edge; as routed, every pin is on M4 on the west and
east edges and on M5 on the north edge. The die is a multiple of
50 um on each side, so that tiled clusters stay on the bump grid:

  width = lane width + west column + east column, rounded up to 50 um

  height = 4 x lane height + 3 channels + north band, rounded up to 50 um

Each column takes the width of its memory with halos, or of its tapped rows, whichever is
wider, and 70% of the width left over goes to the west column, where the lanes' 350 west pins
meet the distributor and the x broadcast. The north band takes the height left over.

=================================== ==============================
Figure                              Value (``make place-cluster``)
=================================== ==============================
die                                 200 by 400 um
lanes                               141.70 by 88.56 um, four
channels between lanes              8.64 um
west column                         31.10 um
east column                         27.20 um
north band                          19.84 um
=================================== ==============================

With the smallest columns (15.5 and 19.7 um) and a north band of at least 12 um, a lane wider
than about 164 um or taller than about 90.4 um makes the die 250 um wide or 450 um tall. Top signals use M1 to M7, and
M8 and M9 carry only power.

Power
-----

Supply enters only at bumps. Bump centres lie on a 50 um grid at (25 + 50i, 25 + 50j) um from
the cluster's lower left corner, and each bump is taken as a 16 um square pad. Every bump column
carries both nets, alternating along the column and between neighbouring columns: VDD where
i + j is even and VSS where it is odd. A die of 200 by 400 um has 4 columns of 8 bumps, 16 for
each net, and no point of the die lies more than 25 um sideways from a column that holds bumps
of both nets. Each bump is 50 um from the nearest bump of the other net, and the die's corners,
the farthest points, are about 79 um from the nearest bump of one net. The first grid gave VDD
the even columns and VSS the odd ones, which left the west column 75 um from the nearest VSS
bump and the east column 75 um from the nearest VDD bump.

M8 and M9 carry no signals, so both are laid as dense meshes of both nets over the whole die.
M9 runs north to south in straps of 1.5 um with 1.0 um between them, the closest spacing for
wide M9, alternating VDD and VSS at a 2.5 um pitch. The pattern repeats every 5 um and so every
50 um, which puts six straps under every pad, three of each net, within 7 um of the bump's
centre. A bump feeds only the three straps of its own net under its pad. M8 runs east to west in
straps of 2.0 um, the widest that the deck allows, with 1.0 um between them, at a 6 um pitch
for each net. Every crossing of an M8 and an M9 strap of one net is joined by a via array.
M7 straps at a 5.4 um pitch for each net drop to the lanes' M6 pins, to the M1 and M2 rails of
the top's own cells, and through M5 and M6 straps to the supply pins of the top's macros.

The top's macros draw the highest current density of the top. The row-pointer buffer in the
west column and the two reorder banks in the east column are centred in y midway between a VDD
bump and a VSS bump of their column, at a multiple of 50 um, so that neither net's nearest bump
is farther than the other's (about 32 um from the row-pointer buffer's centre, which stands
against the west edge 21 um from its column, and about 30 um from the banks' centres). The
row-pointer buffer is centred at y = 300 um, on the west edge between the nonzero pins of lanes 0
and 1, and the reorder banks at y = 250 um and y = 150 um, above and below the row-sum pins. At
y = 250 um the row-pointer buffer covered lane 1's nonzero pins, and global routing overflowed
in the west column around it.

The grid script derives the straps from the bump map, and a check after the grid stage finds,
under every pad, the straps of the pad's net where the bump map places them, at least three; the
flow stops otherwise. The feed points of the drop analysis are generated from the same bump map,
on the straps of the bump's own net under its pad. The cluster ends at M9: the M9 straps under
each bump site are the supply pins, and the pads and the V9 cuts to them are drawn by chip
integration. A cluster must be placed at an origin whose x and y are multiples of 50 um with
(x + y) / 50 um even, in orientation R0 or R180, so that the bump map repeats across tiled
clusters. A mirrored cluster (MX or MY), or one at an odd sum, puts every bump of one net on
the other net's straps.

Static IR drop must stay within 3% of the supply on each rail at 1.25 times the power of the
sustained dense-band run. The drops of the two levels add, so the limit is shared. The lane
takes 1.0%, because its grid only spreads the current from its M6 pins down to the rails over
about 140 by 88 um. The top takes 2.0%, because it carries the whole cluster's current from the
bumps through M9, M8 and M7 into the lanes. Static drop is linear in current, so at the
workload's own power the limits are 1.0% / 1.25 = 0.8% for the lane and 2.0% / 1.25 = 1.6% for
the top.

The specification gives the macros' power for the drop analysis as 2.6 mW per 64x256, 1.8 mW
per 256x64 and 1.1 mW per 128x64 at 800 MHz, and each macro must count with at least that
figure. The drop analysis takes each macro's power from its Liberty view at the workload's
activity and adds a fixed figure for its kind. A fakeregfile_128x64 draws about 4.4 mW from its
view alone, four times its 1.1 mW, so it gets no addition. A fakeram7_64x256 draws about 2.3 mW
and a fakeram_256x64 up to 2.3 mW, and less when its bank is idle, so each gets its whole figure
added, 2.6 and 1.8 mW. The macro figures are not measured, and the SRAM views are typical-only,
so every drop figure that rests on them is an estimate.

Budgets
-------

The plan estimated the lane at 25,000 cells and the top at 13,000. The lane lands at its
estimate. The top has 25,607 cells of its own, nearly twice its estimate and just below its
ceiling of 26,000, and its planned size is corrected to the measured one. Before the
distributor's token hold the top synthesized to 24,930 to 25,051 cells. The estimate
counted the top as control logic, but most of its cells hold and select flip-flop queues that
let each stream run at full rate with ready driven from a flip-flop. These groups alone hold
4,148 of its 6,044 flip-flops.

=============================================== ================= ===========
Flip-flop group of the top                      Entries x bits    Flip-flops
=============================================== ================= ===========
nonzero input register                          2 x 466           932
pointer staging and spare registers             2 x 16 x 19       608
lane output registers of the distributor        4 x 2 x 84        672
collector input queues                          4 x 4 x 71        1,136
reorder valid bits                              512 x 1           512
output queue                                    3 x 96            288
=============================================== ================= ===========

The rest are the register block with its crossings, the BIST controller, the row queues, the
x write register and the counters.

========================================= ================== ====================
Item                                      Lane               Top
========================================= ================== ====================
cells, first estimate                     25,000             13,000
cells, planned from synthesis             25,000             25,000
cells, ceiling                            50,000             26,000
cells after synthesis                     24,158             25,607
SLVT share after synthesis                2.7%               12.5%
setup and hold uncertainty                40 ps, 10 ps       40 ps, 10 ps
IR drop at the workload's power           0.8%               1.6%
SLVT share of cells                       at most 28%        at most 28%
signal layers                             M1 to M6           M1 to M7
========================================= ================== ====================

Cells after synthesis and their SLVT share are from ``make synth-report``, top cells without
the lanes. SLVT cells are held to at most 28% of the cells, and are meant for the paths that set
the clock, the slot compare and select and the gather into the multiplier. LVT is open. Placed
timing at the slow corner, with scan flip-flops, clock gates, 5% OCV and the uncertainty, must
come within 5% of the period before the flow goes on.

RTL freeze
----------

The RTL and the macro models are frozen as of commit 2fe1c90, the last change to ``rtl/`` and
``macros/``. The testbench passes all twelve runs on it, with coverage of 98.8% of lines and
98.7% of branches and 29 of 30 mutants caught at each level. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, recorded in ``runs/``.

============ ======================================== ==========================================
Commit       Change                                   Reason
============ ======================================== ==========================================
b16dba7      distributor: the nonzero port takes      failing run ``empty_rows``, 137 cycles
             pointer beats with tokens only as fast   against 56 (``runs/12_empty_row_latency.rst``)
             as the tokens can leave
44ac88b      distributor: a pointer beat with tokens  failing run ``latency_random``, 71 cycles
             closes the port until its tokens are     against 56 (``runs/18_token_port_hold.rst``)
             counted, and waits at the port until
             they fit behind the rows in flight
cb88f1f      lane: an adder result that ends its      failing run ``latency_random``, 57 cycles
             piece leaves without parking             against 56 (``runs/23_result_bypass.rst``)
84d2d8f      distributor: the pacing rise is capped   failing run ``pace_equal``, PACE 0x0000
             at PACE_LIMIT - LAT also when they are   stops the stream
             equal
c16f31f      distributor: tokens raise the window     failing run ``token_runs``, ERROR bit 0 set
             check's highest row, and a step of 512   by 508 or more empty rows
             raises it
8333b58      lane: a second piece joins its row's     failing runs ``piece_latency`` and
             slot; distributor: the port closes       ``piece_random``, 64 and 65 cycles against
             behind a beat with several records of    56 (``runs/28_release_1_5.rst``)
             one lane, and pacing counts their cycles
d117815      register block: the request's index and  failing run ``fabric_reset_read``, PACE
             direction load with the request          written with a dropped read's data
30d5d5b      memory BIST: ``mbist_fail`` a cycle      report that STATUS can show done without
             ahead of ``mbist_done``                  the fail; the order check of the BIST runs
============ ======================================== ==========================================
