Release 1.5: five design faults and the mbist_en check
======================================================

Five faults of the RTL and one timing check weaker than the requirements were reported against
the interface specification. This record gives the tests that show them, the cause and the change
for each, and the clean ``make signoff`` of the release.

Tests
-----

The cluster testbench got one test per fault, written from the specification and run inside the
existing bench runs, since sign-off takes at most 12 runs: ``pace_equal`` (in ``+test=registers``),
``piece_latency`` (in ``+test=short``), ``piece_random`` (in ``+test=random +seed=2``),
``token_runs`` (in ``+test=errors``), ``fabric_reset_read`` (in ``+test=registers``) and a check of
the order of ``mbist_done`` and ``mbist_fail`` in every BIST run. The stream builder can send a
pass as beats of up to four records of one lane. The lane latency bench sends rows in two pieces,
and ``make lane-latency`` now judges them. On the RTL of Release 1.4 (sign-off's bench build):

=============================== ================================= =================================
Test                            Release 1.4                       Release 1.5
=============================== ================================= =================================
PACE 0x0000                     4 beats taken, then no sum        467 of 467 beats, 1,024 sums
second piece, four-record beats 64 cycles (58 one record a beat)  43 cycles (40 one record a beat)
late long row, final piece in   58, 58, 57 cycles                 54, 54, 53 cycles
four-record beats (96, 48, 16)
random pieces, bench seed 2     65 cycles                         46 cycles
random pieces, seeds 1 to 400   192 over 56, worst 85             all within 54
empty rows, 508 to 600 and      ERROR 0x1                         ERROR 0
whole empty blocks
fabric reset across a read      PACE 0x8F20 in 1 of 40 steps      PACE kept in 40 of 40 at both
                                (1.4/2.0 ns), 4 of 40 (1.25 ns)   settings
mbist_fail ahead of mbist_done  same edge on both stuck runs      one cycle ahead
lane, second piece 48 + 48,     60, 39, 38 cycles                 32, 32, 31 cycles (limit 32)
1 + 96, 1 + 16
=============================== ================================= =================================

Every sum stayed correct in every run, also before the changes. The Release 1.4 column is from
the tests' first version, which put the long row of ``piece_latency`` in lane 3 alone; the kept
version puts it in each lane in turn (Mutant survivors, below), and the Release 1.5 column is
from the bench of ``make signoff`` on ffc997d, apart from the 400 seeds, which were run outside
it on the mended RTL.

Causes and changes
------------------

PACE with LAT equal to PACE_LIMIT. The distributor capped the rise of the pacing count at
PACE_LIMIT - LAT, but at 1 when the two were equal, so with PACE 0x0000 every in-order final
record found its new count at 1 against a limit of 0 and waited for ever, and with equal fields
above 0 each such record waited a cycle longer than rule 2 says. The cap is now PACE_LIMIT - LAT
in every case.

Row latency. Two causes, each enough alone. In the lane, a piece of a row whose first flag is
clear waited at the FIFO head while the row's earlier piece was still in a slot, until that
piece had passed the gather, the multiplier and the adder and been written, and the next pass's
records queued behind it at one a cycle. Such a piece now joins the slot that the earlier piece
holds: it takes that slot's tag, reads no partial sum, and the slot takes the new piece's last
and final flags. Only where that slot frees in the same cycle, or the row starts afresh, does the
piece wait as before. In the distributor, records of one lane in one beat enter the lane one a
cycle, so a final record behind k records of its lane reaches admission k cycles after its beat,
which the pacing count did not know, and the beat behind such a beat was taken into the input
register and waited there too. The port now closes in the cycle after a nonzero beat with two or
more records for one lane is taken, and the pacing test of an in-order final record counts its
k cycles while the pacing count is above 0. The k of each slot is counted from the port's data as
the beat is taken and kept with the beat, because the first version, which counted it at the
head of the input register, put an adder on the admission path and left the cluster at -103.7 ps
in the flow's final report; the version kept left +22.2 ps in the same build, with the lane's
outline not yet kept (below).

Empty rows and the window check. The check raised its highest row only on records 1 to 511 rows
above it and left tokens out, so after 511 or more empty rows the next record read as below it,
and with 508 to 510 the record 512 above kept the others of its cycle from raising it. Tokens now
raise the highest row, without being checked themselves, and a step of up to 512 raises it, which
the window rule (W at most 512) allows.

Fabric reset across a core-side read. The request's index and direction were loaded on every
core-register address phase in the idle state, without a reset term, and a fabric reset holds the
state idle. A read whose request the core still saw after the reset dropped it could so take the
index and direction of an ignored write to PACE during the reset, with the read's write data.
The address phase now loads registers of its own, and the request's fields take them through the
request's clock gate in the cycle the request rises, with the write data.

mbist_fail and mbist_done. The controller set both in the same edge, and the register block
samples each through its own synchronizer, so a STATUS read could show done without the fail.
mbist_fail is now set one cycle ahead, in the drain's second-last cycle, from the fail map and
the flags of that cycle.

mbist_en in the mbist mode. The mbist mode held ``mbist_en`` at 1 by case analysis, so its rising
edge into the controller and the stream ports' hold was timed in shift alone. The mode now leaves
it free, timed with its 375 ps budget against ``core_clk`` at each corner; the func mode still
holds it at 0, and the layout's constraints time it as before.

The lane's outline. The mended lane's netlist is 16 um2 larger, and the floorplan, which derived
the core from the netlist, set 142.128 by 88.830 um, so the first ``make signoff`` of the release
failed the lane's goal on the outline (12,625 against at most 12,600 um2). The floorplan now keeps
the outline frozen at the RTL freeze, 141.696 by 88.560 um, and reports the derived size (start
utilization 0.520).

Mutant survivors
----------------

The cluster's mutant run first left three survivors of the new logic besides the argued lane-1
reset synchronizer: the drain count that sets ``mbist_fail`` (stuck at 1, the fail rises six
cycles early), the first-flag term of the slot join in lane 2 (inverted, the join is lost and
the old wait returns), and the room test of a slot-1 record's cycles behind its lane
(``extra_latency_ok[1]`` stuck at 1). The bench now checks that ``mbist_fail`` rises exactly one
cycle ahead of ``mbist_done``, puts the long row of ``piece_latency`` in each lane in turn (the
lane-2 mutant then reaches 63 cycles), and, with PACE_LIMIT equal to LAT, bounds from below the
cycles that lane 0's beats of four records need, since each in-order final record behind a record
of its lane waits for the pacing count to drain (1,548 cycles against a bound of 1,271 at 0x2929;
the mutant takes 984). The run then leaves only the lane-1 synchronizer (29 of 30, control 20 of
20). The lane's run leaves the four survivors argued in ``runs/24_drop_and_hold.rst`` and one
more, ``new_row`` stuck at 1 where a popped record loads its slot's row address and final flag:
every record of a row's piece carries the same row and flags, so the mutant stores the same values
and no port can show it.

Layout and sign-off
-------------------

The layout flow ran unchanged apart from the lane's outline. The first version of the pacing
change, which counted a record's cycles behind its lane at the head of the input register, left
the cluster at -103.7 ps in the flow's final report, on paths from the head register through the
pacing test into the lanes' output registers; counting at the port, as kept, left +31.9 ps in the
flow with the lane at its frozen outline and +33.8 ps at sign-off. The worst sign-off path now runs from ``nz_data[481]`` into that
count, ``u_distributor.u_input.head_data[467]``. In the mbist mode ``mbist_en`` reaches the
controller's state with +286 ps at SS.

The whole runs were first made with ``--record`` on a build whose layouts are byte for byte those
of ``make signoff`` (the lane's and the cluster's ``6_final.def``, the lane's GDS and the cluster's
netlist compared by hash), since the cluster's cell area (+2.7%), wire length (+4.3%) and
exception count (24 against 25, the mbist mode's case value on ``mbist_en`` being gone) moved by
more than the record's 2%. ``make signoff`` on commit ffc997d, with those figures committed, then
ran on an empty build folder.

============================== ================= ================= ================= =================
Figure                         Lane, R1.4        Lane, R1.5        Cluster, R1.4     Cluster, R1.5
============================== ================= ================= ================= =================
setup at SS (ps)               +153.4            +138.9            +39.3             +33.8
hold at FF (ps)                +18.1             +17.3             +12.6             +12.2
flat setup / hold (ps)                                             +39.0 / +12.6     +33.2 / +12.2
cells synthesized              24,279            24,355            27,051            27,704
cell area (um2)                4,373             4,438             5,930             6,090
standard-cell power (mW)       5.99              6.16              5.65              5.92
hold buffers                   933               889               2,376             2,530
mean insertion, SS (ps)        259.2             256.3             510.3             511.1
clock slew, worst at SS (ps)   71.1              73.0              76.6              80.0
drop VDD / VSS (%)             0.376 / 0.373     0.376 / 0.373     0.871 / 0.972     0.869 / 0.969
SLVT share                     0.9%              3.1%              18.7%             17.0%
largest row latency (cycles)                                       55                55
============================== ================= ================= ================= =================

Release 1.4's column is from its ``make signoff`` on d1d226d (``runs/27_clock_depth.rst``); a
second ``make signoff`` on 86ccbdb, with the same layout inputs, gave SIGNOFF PASS at both levels
and passed every project check in this release's work.

Noticed and left
----------------

With PACE_LIMIT equal to LAT, an in-order final record behind another in-order final record of
the same cycle more than PACE_LIMIT - LAT rows below it waits a cycle, because the distributor
does not cap that rise as rule 2 caps the rise above the highest admitted row. It changes when
``nz_ready`` is high, never a result, and no test judges it. The testbench's new stream code
repeats some of its earlier stream code, which ``duplicates`` shows, and was not factored out.

Hand-off
--------

``make handoff`` copied 14 files for each level, each against the hashes that the whole runs
recorded, and both manifests record PASS. ``make port-model`` found every port figure of the
cluster's Liberty views within 1.4 ps of flat timing (limit 5 ps). Both ran on the build of
``make signoff`` on ffc997d after it ended.

Sign-off
--------

``make signoff`` on commit ffc997d, started at 15:42 UTC on an empty build folder with 4 layout
threads and 8 sign-off jobs, ended at 17:02 UTC with exit status 0:

::

   SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS spmv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   LANE LATENCY PASS
   SCAN SHIFT PASS
   BIST NETLIST PASS
   flat func slow: setup 33.2 ps, hold 25.7 ps (with parasitics)

Every figure of its whole runs equals that of the ``--record`` runs above. ``make signoff`` on
86ccbdb (Release 1.4's layout inputs), run beside it, ended with exit status 0, SIGNOFF PASS at
both levels, and figures equal to those recorded for Release 1.4.
