Release 1.6: the late long row, two final records in one cycle, and the setup margin
====================================================================================

Three points were reported against the requirements and the interface specification after
Release 1.5: a late long row whose final piece comes in beats of four records of its lane left 57
cycles after its last beat when the lane also served the next rows; a second in-order final
record of one cycle was tested against a rise that rule 2 caps, so it could wait where the rule
admits it; and the cluster's setup margin had fallen to +33.8 ps, under the +39.3 ps of Release
1.4. This record gives the tests, the causes and changes, the layout runs, and the clean ``make
signoff`` of the release.

Tests
-----

The tests were written from the specification, on the RTL of Release 1.5, and run inside the
existing bench runs, since sign-off takes at most 12: ``late_groups`` (in ``+test=short``) and
eight random streams of its shape (in ``+test=latency_random``); ``pace_rate``, ``pace_pair`` and
``pace_pair_wait`` (in ``+test=registers``). Figures of the mended RTL are from the sign-off bench
build of commit 294864f's tree with this release's flow.

================================ ================================= =================================
Test                             Release 1.5                       Release 1.6
================================ ================================= =================================
late_groups: long rows 96 and    row 111 leaves 57 cycles after    55 cycles at most (block 1),
193 of block 1, final piece of   the long row's last beat          53 (block 0)
64 in beats of four records,
next group right behind
8 random streams of that shape   largest 56                        largest 55
pace_rate: PACE 0x2929, slot k   567 of 2,103 offered cycles       0 stalled, 4.0000 nonzeros a
lane k, rows of 8 (and 16)       stalled, 2.92 nonzeros a cycle    cycle, rows of 8 and of 16
pace_pair: rows 16 and 30 in     taken at t, t+1, t+3, t+4         t, t+1, t+2, t+3 (rule 2: one
one beat at reset values                                           cycle, D 41 then 54)
pace_pair_wait: rows 26 and 31   taken at t, t+1, t+2, t+3 (no     t, t+1, t+2, t+4 (row 31 waits a
in one beat, D 40, H 16          wait)                             cycle: D1 50, D2 55 over 54)
================================ ================================= =================================

Other figures of the bench: the dense-band run 44 cycles (45 before), the mid-pass token stream
54 (55), random pieces of ``+test=random +seed=2`` 45 (46); throughput 4.0000 as before. A
first random test of the late-group shape, used only to find the cause and not kept, put the long
row at a random place in each group and reached 57 cycles in 2 of 240 streams on Release 1.5 and
at most 55 in 480 streams after the change. The kept random streams of ``late_groups`` did not
reach 57 on Release 1.5; the directed stream does.

Causes and changes
------------------

Late long row. The long row's final record is out of order, so it never waits, and it reaches
its lane 5 cycles after its beat, 3 of them behind the records of its lane. The lane, which also
serves the next group's rows by then, takes its full 32 cycles. Its sum then found three sums of
that lane's next-group rows in the lane's queue in the collector, each waiting for a write into
the reorder-buffer bank that lanes 0 and 2 share, and left the queue a cycle late; the fifteen
rows behind it followed one a cycle. The collector now takes the next sum to leave straight from
its lane's port into its stage register, so it neither waits behind its lane's queue nor spends
the queue's cycle: the path from the lane's port to ``rs_data`` is 2 cycles. A lane's port is
ready while its queue has room and in the cycle after it held the next sum to leave with its
queue full, so that sum waits at most one cycle; a second copy of a sum held there is dropped and
sets ERROR bit 3. An assertion in the collector checks that the next sum never waits two cycles.
The first version put the arriving sums of all four lanes on the stage's multiplexer and was
synthesized with the first version of the pacing change below; together they added 3,800 cells
and the global router stopped with congestion.

Pacing of a second record in one cycle. The distributor compared the rise from the first
in-order final record of the cycle with PACE_LIMIT - LAT without capping it, and tested the second
record from D alone, so a record more than PACE_LIMIT - LAT rows above the first waited whatever
D was, and one that rule 2 applied from the first record's D makes wait could pass. Each slot is
now tested as the first in-order final record of its cycle and as one behind each earlier slot,
from max(D + up, LAT) of that slot raised by the capped distance, and the test of the actual
first slot is picked once the in-order final records are known; a third or fourth record passes
only while no distance in its chain is capped, which makes the capped sum equal to the capped
distance from the first, except where PACE_LIMIT - LAT is 0 and every capped rise is 0 (the first
version missed that case, and ``pace_rate`` then still stalled one cycle in each group of four
rows). The room under PACE_LIMIT is now taken from D, and an in-order record waits while D is
above PACE_LIMIT, as rule 2 says; before, with PACE_LIMIT equal to LAT an in-order record passed
there. The first version computed the room against the main term and each out-of-order term
separately for every pair of slots: 3,570 more cells in synthesis, which with the collector's
first version is what stopped the router.

The count of a slot's records of its lane ahead in the beat was an adder on the port's data path
into the input register, the worst path of Release 1.5 (+33.8 ps, ``nz_data[481]`` to
``u_input.head_data[467]``). The register now keeps the six pair bits found at the port, and the
head adds them.

Layout
------

The lane's RTL did not change, and its layout is byte for byte that of Release 1.5. The cluster
went through these layout runs (4 threads each, slack from the flow's final report or the ECO's
own timing unless marked as sign-off):

=========================================== ====================================================
Run                                         Result
=========================================== ====================================================
first version of both changes, density 0.55 global route stopped with congestion (GRT-0116)
                                            in the west channel beside lane 1
slim pacing test, arrival bypass, 0.55      routed; worst -15.3 ps at ``scan_out[8]``, under a
                                            chain of 17 buffers 14 um apart; all other paths
                                            +54 ps and more in a sign-off-like timing
ECO setup step with repair_timing           no change (its few-cell moves gained less than they
-few_cells, with and without a price of     cost); the runs also read lane views written from
area per period of 30                       the lane's database before its ECO (below)
ECO setup step with repair_routed_timing    -8.7 to +47.9 ps in the ECO's own timing; on views
                                            of the ECO'd lane: +60.2 ps setup at sign-off, and
                                            hold in the shift mode -5.5 ps at SS on ``scan_en``
                                            into the fabric registers
scan_en's fabric hold in the layout's SDC   sign-off's timing group: every mode passes, setup
                                            +54.4 ps at SS, hold +12.1 ps at FF
pacing term for PACE_LIMIT - LAT = 0, 0.55  global route stopped with congestion, same channel
same netlist, density 0.52                  routed, -160 ps after routing, ECO could not repair
same netlist, density 0.50                  routed; ECO +46.1 ps in its own timing; sign-off's
                                            timing +35.3 ps at SS (``nz_valid`` to
                                            ``u_input.in_ready``), hold +12.5 ps; its figures
                                            were recorded into ``runs/signoff.csv``
same, ECO setup target 55 ps                ECO +57.1 ps in its own timing; sign-off +29.5 ps
                                            at SS on ``nz_data[326]``
same, stream inputs 25 ps late for setup    ECO +47.6 ps; sign-off +53.9 ps at SS, hold +12.0
repair in the layout's constraints          ps at FF, every mode passing; kept
=========================================== ====================================================

Setup margin. Three attempts: the ECO's setup step at 45 ps (+35.3 ps at sign-off), the same at
55 ps (+29.5 ps), and the stream inputs' setup repaired against inputs 25 ps late (+53.9 ps). The
first two missed the +39.3 ps of Release 1.4 on the stream inputs' paths into the input register,
which sign-off read 11 to 24 ps under the layout's own timing, because the layout picks the
register that stands for the mean clock arrival over both corners and sign-off at each corner
alone; the layout's repair could not see these paths as short of slack. The layout's constraints
already repaired the same inputs' hold against inputs 25 ps early for the same reason
(``runs/27_clock_depth.rst``), and now repair their setup against inputs 25 ps late.

The flow's repair aims at 20 ps before routing, and the routed layouts came out between +16.5
and -15.3 ps in the flow's own timing. The ECO stage on the routed database now repairs setup
with ``repair_routed_timing`` where a path is under 45 ps (the lane's setup aim of 100 ps at the
lane, where no path is under it), routing and extracting again in rounds and keeping a round
only where it gains. The layout's constraints timed ``scan_en`` against ``core_clk`` only, so
hold repair never saw its paths into the fabric registers, which the shift mode checks against
``fabric_clk``; the constraints now give it a ``fabric_clk`` minimum input delay as well.

Lane views. ``lane-views`` rebuilt the lane's final database through the final report when the
report's inputs had changed, without the lane's ECO, so three of the cluster runs above were laid
out against views of the lane without its hold buffers. It now runs the lane's ECO as
``route-lane`` does. A clean build was never affected.

West channel. The die's west edge beside lane 1 is the tightest place of the cluster's routing:
at density 0.55 the global router counted 2,292 tracks across the edge of the area from (0, 194.9)
to (31.4, 261.1) um for 2,269 nets, with the vertical layers over capacity along the die's edge,
where the stream's input pins are. Netlists that differ by a few gates route there or do not, so
density 0.52 and 0.50 were run side by side; 0.50 routed with the margin above.

Sign-off
--------

The figures of ``runs/signoff.csv`` were renewed by partial runs with ``--record`` on the layout
at density 0.50 with the ECO at 45 ps (the lane's bench; the cluster's bench, size, placement,
routing and timing checks), before the stream inputs' margin entered the layout's constraints;
power was not renewed. ``make signoff`` on commit 41dcb42, started at 22:22 UTC on an empty build
folder with 4 layout threads and 8 sign-off jobs, ran every level and every project check:

::

   SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 6907, recorded as 6903 (within 0.02)
   SIGNOFF FAIL spmv_cluster (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   LANE LATENCY PASS
   SCAN SHIFT PASS
   BIST NETLIST PASS
   flat func slow: setup 49.6 ps, hold 19.3 ps (with parasitics)

Every other figure of the cluster's run lies within the record's 2% of the sibling layout's
(cell area 6,366.8 against 6,362.1 um2, wire 551 against 554 mm, setup +53.9 against +35.3 ps,
within 2% of the period), but the count of excepted endpoints must match exactly, and the
release's layout has 4 more, so that run did not sign Release 1.6 off.

On the build of that run, ``signoff run signoff/spmv_cluster.toml --only lock,exceptions --record``
(8 jobs, 42 minutes, nearly all of them in ``exceptions``) wrote ``exceptions`` 24,
``excepted_endpoints`` 6,907 and ``max_delays_ns`` 1.25 to ``runs/signoff.csv``; only the count
of excepted endpoints changed, and commit d17a11e holds it. ``make signoff`` on commit d17a11e,
started at 01:38 UTC on an empty build folder with 4 layout threads and 8 sign-off jobs, ran every
level and every project check:

::

   SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS spmv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   LANE LATENCY PASS
   SCAN SHIFT PASS
   BIST NETLIST PASS
   FOURSTATE PASS
   flat func slow: setup 49.6 ps, hold 19.3 ps (with parasitics)
   flat func fast: setup 322.1 ps, hold 12.0 ps (with parasitics)

The run took 100 minutes. Its routed DEF and GDS of both levels have the same SHA-256 as those of
the run of 41dcb42, and every figure in both levels' ``report.json`` is the same except the
bench's simulation time. The figures below are that run's.

============================== ================= ================= ================= =================
Figure                         Lane, R1.5        Lane, R1.6        Cluster, R1.5     Cluster, R1.6
============================== ================= ================= ================= =================
setup at SS (ps)               +138.9            +138.9            +33.8             +53.9
hold at FF (ps)                +17.3             +17.3             +12.2             +12.0
flat setup / hold (ps)                                             +33.2 / +12.2     +49.6 / +12.0
cells synthesized              24,355            24,355            27,704            28,313
cells placed                   28,055            28,055            47,457            50,368
cell area (um2)                4,438             4,438             6,090             6,367
wire (mm)                      261               261               515               551
standard-cell power (mW)       6.16              6.16              5.92              6.09
hold buffers                   889               889               2,530             2,349
mean insertion, SS (ps)        256.3             256.3             511.1             489.0
clock slew, worst at SS (ps)   73.0              73.0              80.0              76.6
drop VDD / VSS (%)             0.376 / 0.373     0.376 / 0.373     0.869 / 0.969     0.874 / 0.976
SLVT share                     3.1%              3.1%              17.0%             24.7%
coverage lines / branches      98.2 / 98.6       98.2 / 98.6       98.9 / 98.8       98.9 / 98.8
mutants caught (control)       28/30 (17/20)     28/30 (17/20)     29/30 (20/20)     29/30 (20/20)
largest row latency (cycles)   55                55                55                55
============================== ================= ================= ================= =================

The lane's figures are those of Release 1.5 because its layout is byte for byte the same. The
largest row latency of Release 1.5 came from the mid-pass token stream, that of Release 1.6 from
the late-group streams, which Release 1.5 failed at 57. The top's SLVT share rose with the
routed setup repair, which swaps cells to SLVT first. ``mbist_en`` reaches ``u_mbist.mbist_fail``
with +128 ps at SS in the mbist mode, read with the mbist constraints on the run's SS parasitics.
On the build of that run, ``make handoff`` copied 14 files for each level with both manifests
recording PASS, and ``make port-model`` passed with every figure within 0.7 ps of flat timing
(``doc/integration.rst``).

Noticed and left
----------------

The eight random streams of the late-group shape in the bench stay within 56 cycles on Release
1.5's RTL; only the directed stream fails there. The two block builders of the pacing-pair tests
share their shape (``duplicates``). The west channel beside lane 1 stays the tightest place of
the cluster's routing.
