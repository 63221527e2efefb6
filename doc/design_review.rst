Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the
requirements and the plan alone. They ran concrete cases through it cycle by cycle, including the
accumulator's select rules, and recomputed its budgets. Findings 1 to 11 come from that review
and were fixed in the plan. A second review of the corrected plan found cases R1 to R6, which
were settled before the RTL was written. The plan and the interface document carry every fix,
in the form in which the RTL implements it. Row 12 is a case of the design as built, found when
the lane's measured latency was set against its budget, and fixed in the lane's RTL after the
freeze.

A run is named by its plusargs on the cluster testbench (``make bench-cluster`` runs all twelve).
Every run passes on the RTL as built. The dense-band run ``+test=workload`` measures
nonzeros_per_cycle 4.0000, stream_nonzeros_per_cycle 3.9485 and row_latency_cycles 46, and the
largest row_latency_cycles of all runs is 51, in ``+test=short``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Row sums could leave only on a block's last pass. In a dense band whose rows span two
       segments, row 16 ends in the middle pass and waits about 1,900 cycles for the last one,
       and a tridiagonal block waits about 225. Every block of several passes misses the
       56-cycle latency.
     - serious
     - Each row pointer carries first and final flags, and a row's sum leaves in the pass that
       holds its last nonzero. The partial-sum buffer is read only when first is clear.
     - ``+test=workload`` with rows over two segments (passes, row_latency_cycles 46) and
       ``+test=short`` with rows over three (passes, row_latency_cycles 51)
   * - 2
     - The product stalled at every row boundary, because the previous row's tail took the
       adder while the next row's product found its single parking register full. The rate
       was 0.80 to 0.96 nonzeros a cycle in a lane, 3.58 to 3.82 for the cluster.
     - serious
     - Two parking registers in each slot. A product waits only when both are full, and an
       idle select cycle adds the two parked values of a slot.
     - ``+test=workload`` (passes, nonzeros_per_cycle 4.0000 against the goal of 4.0)
   * - 3
     - Rows of 1 to 3 nonzeros finish up to four a cycle but leave one a cycle, so they queued
       inside the cluster with latencies of 100 to 580 cycles, and the reorder buffer could
       fill.
     - serious
     - A reorder window W with a stream rule on final records that avoids deadlock. Rows under
       four nonzeros are specified to run below four nonzeros a cycle.
     - ``+test=short`` with rows of 1, 2 and 3 nonzeros (passes, row_latency_cycles 51), and
       ``+test=errors`` with a stream that breaks the window rule (passes)
   * - 4
     - The fabric domain could not see a reset of the core domain alone. A write to a core-side
       register during a core reset held the bus for the whole reset and landed afterwards, and
       a core reset between the access and its acknowledge repeated the access.
     - serious
     - A core-ready flag synchronized into the fabric domain. Core-side accesses get ERROR while
       it is low, an outstanding request is abandoned, and after the reset the core side takes
       only a new request.
     - ``+test=reset`` with each reset alone in mid-traffic and an access right after it
       (passes), and ``+test=registers``, which ends with each reset swept across a core-side access
       (passes)
   * - 5
     - The row-pointer buffer takes two pointers a cycle, so a beat of 16 pointers took 8
       cycles and a pass 128, which the nonzero-beat rate did not show.
     - moderate
     - A pointer beat is taken in one cycle into a staging register, or into a spare register
       while the staging register is busy, and written in the background. The first two rows of
       each lane in a pointer beat go straight to the lane's row queue. A pass's pointers cover
       only its rows. The stream rate over every cycle is printed as well.
     - ``+test=workload`` (passes, nonzeros_per_cycle 4.0000, stream_nonzeros_per_cycle
       3.9485)
   * - 6
     - The slot tag was needed through the multiplier but allocated after it, the partial-sum
       read could return with no place to park, and a token parked no value, so its slot never
       freed.
     - moderate
     - Slots are allocated and the partial-sum read started at the FIFO read. A token parks
       +0.0 or the stored partial sum without passing the multiplier.
     - ``+test=short`` with empty rows and rows over several passes (passes)
   * - 7
     - A block without any nonzero got no pass, so the collector waited at its first row and the
       cluster deadlocked.
     - moderate
     - Every block gets at least one pass. An empty block's pass marks every row first and
       final with no nonzero.
     - ``+test=short`` with a block without nonzeros between two others (passes)
   * - 8
     - A lane running 512 rows ahead could overwrite a reorder entry before it left.
     - moderate
     - A final record waits while its row is 512 or more above the next row to leave, and each
       reorder entry has a valid bit.
     - ``+test=short`` with a long row followed by 255 rows of one nonzero (passes)
   * - 9
     - Nonzeros of the first pass after reset could enter before the pass's x segment was
       loaded, which added about 47 cycles of wait.
     - moderate
     - The distributor holds a pass's records until its x segment is written in every lane.
     - row_latency_cycles on the first pass after reset in ``+test=workload`` (passes) and
       after each reset in ``+test=reset`` (passes, row_latency_cycles 44)
   * - 10
     - The tail reduction takes 22 cycles, not 18, and the latency total is 41.
     - minor
     - The latency table was corrected. The tail was first built with 23 cycles; since the
       change of ``runs/23_result_bypass.rst`` it takes the budget's 22, and a long row 41.
     - ``make lane-latency`` (tail 22, long row 32 in the lane); row_latency_cycles in
       ``+test=workload`` (45), ``+test=short`` (54), ``+test=random +seed=2`` (44),
       ``+test=errors`` (45) and ``+test=reset`` (43), all passing
   * - 11
     - The row status field of the row-sum beat had no storage, because the reorder entries
       hold only the sum.
     - minor
     - Bits 127 to 96 are reserved and driven low.
     - every run checks that rs_data[127:96] is 0 (all pass)
   * - R1
     - Two results of one row leave the adder in cycles in which products of other rows take
       the adder, so both parking registers of the row fill. When a third result of that row
       leaves the adder while a product takes the adder again, it has neither a free register
       nor an adder slot, and it is lost.
     - serious
     - The select stage first issues an adder result whose slot has both registers full, with a
       parked value of that slot. The product parks in its own slot when that slot has a free
       register, and waits with the gather and multiplier behind it only when its slot is full
       too or it carries the result's tag.
     - ``+test=short`` with a row of 32 nonzeros in each lane followed in the same pass by rows
       of one whose first flag is clear (passes), and ``+test=workload`` at 4.0000 nonzeros a
       cycle
   * - R2
     - A row ends its piece of one pass and starts the next pass within a few cycles in the
       same lane, which short row-range passes make common. The partial-sum read for the new
       pass is made while the old piece is still in the adder, or in the cycle of its write,
       when the register file returns the old word, so the sum loses a piece.
     - serious
     - The FIFO read of a row whose first flag is clear waits while a live slot holds the same
       partial-sum address. The lane writes a piece in the cycle in which it frees the slot, so
       the write is always at least one cycle old when the read is made.
     - ``+test=short`` with two passes of one row back to back, several times (passes)
   * - R3
     - A row with no nonzero in a block of several passes was final in every pass that covered
       it, so it got one token and one sum in each, and the collector received duplicates.
     - serious
     - Final is set in exactly one covering pass, the one with the row's last nonzero if it has
       any. A second sum of a row whose first still waits in the reorder buffer sets an error
       flag and is dropped.
     - ``+test=short`` with empty rows covered by two passes and final in one (passes), and
       ``+test=errors`` with a duplicate final record (passes)
   * - R4
     - With each segment sent once for the whole block, a block whose row 0 has a nonzero in the
       last segment while the other rows end in the first one has no legal order. Every final
       record of the first pass from row W upward breaks the window rule.
     - serious
     - A segment may be sent several times for a block, each time for another row range, so a
       producer can finish a group of rows over all their segments before the next group.
     - ``+test=passes`` with row groups over repeated segments (passes)
   * - R5
     - Admission and ordering used global row indices. After a first multiply of 4,096 rows the
       collector waits for row 4,096, while a second multiply starts again at row 0, so the
       cluster deadlocks unless it is reset between multiplies, and the capacity and window
       checks see the new rows below the old ones.
     - serious
     - A sequence number of a 2-bit block count and the row offset, compared modulo 1024, drives
       the reorder address, the admission checks and the next row to leave. The collector forms
       the row index from a table of the blocks' first rows.
     - ``+test=passes`` with a second multiply from row 0 and one that jumps to row 4096
       (passes)
   * - R6
     - Admission that waited on the next row to leave plus W held at most W rows between the
       admission point and the output. For rows of one nonzero that path is about 29 cycles
       deep, so with W = 16 the output ran at about 16 / 29 = 0.55 sums a cycle, and a W large
       enough for one sum a cycle broke the latency target.
     - serious
     - Pacing by the predicted departure of the highest admitted row, with LAT and PACE_LIMIT
       in a register. An in-order final record raises the prediction by its distance above the
       highest admitted row, at most PACE_LIMIT - LAT, because the rows between leave before it.
       W remains a rule on the stream, checked against the highest final record sent, and never
       holds a record.
     - ``+test=short`` with rows of one nonzero (passes, row_latency_cycles 51), and
       ``+test=random +seed=2`` with groups of 16 rows and W = 16 (passes, row_latency_cycles
       44)
   * - 12
     - As first built a long row took 43 cycles, two more than its budget. A long row whose
       final record arrives late, with 15 rows above it already finished under the window rule
       at W = 16, released its last follower 43 + 15 = 58 cycles after that record by the count.
     - moderate
     - An adder result that ends a row's piece leaves the lane without parking, so a long row
       takes the budget's 41 cycles, and 41 + 15 = 56 by the count. W stays 16 at reset,
       because a pointer beat of 16 empty final rows needs a window of 16 for its tokens.
     - ``+test=late_long`` and ``+test=short``, row_latency_cycles 54. The directed mid-pass
       token stream of ``+test=latency_random`` is the worst case that the runs find against the
       count: 16 tokens taken directly behind four long rows leave their last 55 cycles after
       their pointer beat (57 before the change, 71 before the port held token beats,
       ``runs/18_token_port_hold.rst``, ``runs/23_result_bypass.rst``). The random streams of the
       same run reach 51.
   * - 13
     - A pass of 100 empty final rows ahead of one row with nonzeros. Pointer beats were taken
       16 rows at a time before the pass's x segment and every 6 to 8 cycles after it, while the
       tokens left one a cycle, so the last empty rows left 137 cycles after their pointer beat.
     - serious
     - The port takes a pointer beat that brings tokens only while the pacing count plus the
       tokens not yet admitted leaves room for 16 more, or at most W - 1, and only after the
       pass's x segment is loaded.
     - ``+test=empty_rows`` and ``+test=short``, row_latency_cycles 42

Review of the revised power grid
--------------------------------

The cluster's first whole run missed the top's drop share (VSS 1.995% at the row-pointer buffer on
the west edge, VDD 1.556% on the east side, against 1.6%), because the bump assignment by column
left each edge 75 um from the nearest bump of one net. The power plan was revised to alternate
the nets along every column and between columns. Rows 14 to 16 come from a review of that
revision against a resistive model of the grid calibrated on the first run's figures. Rows 17 to
20 come from a second review of the revised plan by a reviewer who worked from the requirements
and the plan alone and estimated VDD 0.83% and VSS 0.73% at the workload's power (about 15%
uncertainty). The drops of the cluster's whole run are in its run record.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Alternating bumps alone shortens the worst paths by only about 20%. The row-pointer buffer
       has its VDD bump at (25, 225) um but its nearest VSS bump at (25, 275) um, reached over
       21 um of M8 and 43 um of three M9 straps (about 3.6 ohm). Estimated VSS drop 1.30%.
     - moderate
     - M8 and M9 are laid as dense meshes of both nets over the whole die, and the row-pointer
       buffer and the reorder banks are centred midway between a VDD and a VSS bump of their
       column.
     - cluster whole run, ``ir`` item
   * - 15
     - Three straps of each net at a 4 um pitch span 21.6 um, wider than a 16 um pad, so only two
       straps a net would be fed. The feed-point list fed VDD in every row of columns 0 and 2.
     - moderate
     - Straps at a 2.5 um pitch, three of each net under every pad; a check after the grid stage
       finds them where the bump map places them, and the feed points are generated from the bump
       map on the bump's own net.
     - grid-stage check (it stopped a grid whose straps stood 0.75 um off the map); ``grid`` and
       ``lvs`` items of the whole run
   * - 16
     - Under a checkerboard, a cluster placed 50 um off in y puts every bump on the other net's
       straps, a supply short found only in chip LVS.
     - moderate
     - A cluster's origin keeps (x + y) / 50 um even; the rule and the bump map are stated in the
       integration notes.
     - integration notes
   * - 17
     - The tiling rule accepted origins off the bump grid, such as (75, 25) um, and ignored
       flips: mirrored in x or y, the 4 by 8 bump map changes the parity of i + j, so every VDD
       pad lands on VSS straps.
     - moderate
     - The origin's x and y are multiples of 50 um with (x + y) / 50 um even, and only R0 and
       R180 are allowed. The chip's bump map must itself alternate the nets.
     - plan and integration notes
   * - 18
     - The plan said no point lies more than about 35 um from a bump of either net and that the
       top's macros are 25 um from their bumps. Each bump is 50 um from the other net's nearest
       bump, the die's corners are 79 um from one net, and the row-pointer buffer's centre is
       about 32 um from each net's bump.
     - minor
     - Text corrected. The drop estimate does not change.
     - drop map of the whole run
   * - 19
     - Lanes repeat every 97.2 um against a 100 um bump period, so each lane's partial-sum buffer
       in its south-east corner sits beside a VSS bump and 50 um from VDD. The worst drops of the
       lane and of the top can fall at one place and add there.
     - moderate
     - None in the grid. The sum of the two levels' worst drops, wherever they fall, is held to
       the 3% rail limit at 1.25 times the workload's power, which bounds the drop at any point.
     - both whole runs, ``ir`` items; the sum in the run record
   * - 20
     - Drawing the 16 um pads and V9 cuts in the cluster would break the deck's V9 width rule and
       the pad layer's density.
     - minor
     - The cluster ends at M9; the pads and V9 are chip integration's.
     - ``drc`` item of the whole run (no pad or V9 shape in the GDS)

Review of the clock structure
-----------------------------

The clock tree, the clock gates, the early input registers, the clock transition limit, the hold
repair and the scan order were redesigned after Release 1.2, whose layouts carried about 23,800
hold buffers with the four lanes. One reviewer, who worked from the requirements and the plan
alone, checked the revised sections against the floorplan, the port budgets and the modes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The hold repair named no mode or corner. Scan hops from Q to SI and the BIST paths into
       the macros exist only in shift and mbist, and a hop between first-level branches of the
       tree can need about 75 ps of hold at FF, so a repair on the functional constraints alone
       would leave them to fail at sign-off.
     - serious
     - The layout's constraints hold no port by case analysis, so every repair and the ECO time
       the shift and BIST paths together with the functional ones, at SS and FF. The plan says
       so. The library's SI hold check has no condition on SE, so it is timed in every mode.
     - ``slack`` items of both whole runs in all three modes at SS, TT and FF
   * - 22
     - The ECO's hold targets had no stated reference. Read as slack with the uncertainty in,
       the lane's 11 ps leaves 0.8 ps for the rerouting of the ECO's own nets, which moved the
       top's worst path by 1.3 ps.
     - moderate
     - Both targets are hold slack with the 10 ps uncertainty included, 12 ps at both levels.
     - ECO logs (worst hold before and after); ``slack`` items of both whole runs
   * - 23
     - Clocking the input registers early takes 12 to 13 ps of hold at FF from the paths out of
       them, such as the write pins of the value FIFO and the x buffers, which the plan did not
       count.
     - moderate
     - The offset is kept because both sides together need fewer buffers: in the lane's
       clock-tree stage, 1,427 hold buffers with the offset against 1,746 without, the buffers
       at the inputs falling from 472 to 287. Paths out of the registers are repaired like any
       other.
     - run record 25; ``slack`` items at the macros' pins
   * - 24
     - ``scan_en`` was held by case analysis in every mode, so its 30% budget and its network of
       about 26,000 SE pins and the clock gates' test enables were never timed.
     - moderate
     - The lane's shift mode times ``scan_en`` as a port with the mode's budget. At the top,
       ``scan_en`` also reaches the fabric domain, where the 3 ns budget cannot meet the
       one-period bound of every crossing, so the top's shift mode holds it and the layout's
       constraints time its network over five core periods. Capture is the functional mode.
     - ``slack`` items of the lane's shift mode; the top's layout (hold repair and final report)
   * - 25
     - An ``ICGx4`` copy driving up to 48 registers directly cannot meet the tree's slew aim at
       the registers.
     - moderate
     - The copies are the sinks of the tree above and the roots of their groups below, and the
       tree builder buffers below a copy where its group needs it. The plan no longer says that
       a copy drives its group directly.
     - ``make clock-slew``; the tree builder's slew at the registers
   * - 26
     - The 90 ps limit was scaled from a buffer's output slew, while pin slew includes wire,
       whose share does not scale with the corner, so 90 ps at SS may be about 70 ps at TT.
     - minor
     - The limit is read at every corner by ``make clock-slew``, and sign-off's own clock check
       holds register clock pins to 60 ps at TT. The tree's leaves aim at 69 ps at SS, about 46 ps
       at TT.
     - ``make clock-slew``; ``clocks`` items of both whole runs
   * - 27
     - ``make signoff`` was not said to fail on a clock slew over the limit.
     - minor
     - ``make clock-slew`` is part of ``make checks``, which ``make signoff`` runs.
     - ``make signoff`` log
   * - 28
     - The top's three core chains hold about 2,000 flip-flops each against 1,250 in a lane's,
       so a pattern shifts about 60% longer than 20 even chains would need.
     - minor
     - None. The 20 chains and their ports are fixed by the architecture, four a lane and four
       at the top, and the longest chain takes 20 us a pattern at 100 MHz.
     - ``make scan-shift`` (chain lengths)
   * - 29
     - Lane 0's clock pin lies under the north band, not in a channel.
     - minor
     - Text corrected.
     - plan

Review of the clock tree depth
------------------------------

The clock section was rewritten after Release 1.3 for a shallower lane tree, a spine to the lanes'
clock pins and setup aims set from the margins. One reviewer, who worked from the requirements and
the plan alone, checked it against the floorplan, the budgets and the modes. After the review the
top kept its copies of clock gates, since a layout without them left leaves of the distributor's
words at 119 ps (row 33 and ``runs/27_clock_depth.rst``). The top's shift mode, which now times ``scan_en``
as a port (row 24 described the case analysis that it replaces), was changed in the same release
and was not part of this review.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The insertion targets were copied from the stock trees, not derived. By the plan's own
       figures the top's registers stand at the lanes' pins plus the lanes' insertion, about
       280 plus 265 ps, which is over the top's target of 515 ps.
     - moderate
     - The section now derives both figures from the structure and gives the lanes' pins their own
       row. The targets stay those of the stock trees, and the plan says what the top's target
       needs of the spine.
     - ``make clock-report`` and the clock census at SS on the final layouts
   * - 31
     - A spread of 100 ps does not keep every register on a port path within 62.5 ps of the mean
       when the mean lies near one end of the range, as with 95% of the registers within 10 ps
       and a few late ones.
     - moderate
     - The target is set on the registers on port paths directly, within 62.5 ps of their level's
       mean.
     - sign-off's skew check at the port registers; ``make clock-report``
   * - 32
     - The routed ECO's second driver stands beside the first, so the wire to the far sinks keeps
       its length, and a second round beside the same spot gains little.
     - moderate
     - None in this release. A net still over the aim after two rounds is left to ``make
       clock-slew``, which fails ``make signoff`` if a pin passes the limit of 90 ps.
     - ``make clock-slew``; the ECO log
   * - 33
     - An ``ICGx1`` driving eight buffer pins and 60 um of wire would exceed the slew aim, and the
       ECO copies only buffers.
     - minor
     - The builder places the first buffer of a gate's branch beside the gate, and the slew at
       every pin behind a gate is read at every corner.
     - ``make clock-slew``
   * - 34
     - A pair driver stands beside its near tap, so the far tap lags by a whole lane step of wire
       and its slower input edge, 20 to 30 ps by the plan's wire figures, against the target of
       21 ps.
     - minor
     - The text gives the spread as one lane-step wire and its edge, and the target stays that of
       the stock tree.
     - ``make clock-report`` at SS and FF
   * - 35
     - The limit of 90 ps at SS was scaled from sign-off's 60 ps at TT by a factor of 1.47 to
       1.60, so a register clock pin at 89 ps at SS may read just over 60 ps at TT.
     - minor
     - Sign-off's own clock check reads the register clock pins at TT, and ``make clock-slew``
       reads every pin at SS, TT and FF.
     - ``clocks`` items of both whole runs; ``make clock-slew``
   * - 36
     - The floorplan section still put the lane's clock pin toward the east of the north edge and
       the top's in the east half, against the clock section.
     - minor
     - Text corrected.
     - plan; the floorplan check of pin sides
