Adder results that leave without parking
========================================

The lane change that answers the last failing stream of ``runs/18_token_port_hold.rst`` (RTL
change after the freeze, commit cb88f1f; reason: the failing bench run ``+test=latency_random
+seed=1 +seeds=4``, 57 cycles against 56).

Cause
-----

The mid-pass stream puts a pointer beat of 16 tokens directly behind the final records of four
long rows, one in each lane, so its last token leaves 16 cycles after those rows, and the run
reaches the target only if a long row takes no more than its budget of 41 cycles. A simulation
of the lane's accumulator in that stream (lane 0, block 0) showed two cycles beyond the budget:

- the adder result that ends a row was first written to its slot's parking register, and left
  for the output queue one cycle later, when the slot was found complete;
- in the cycle in which the long row's last result parked, a token of a later row was complete
  in another slot and took the single path to the output queue, so the long row waited one more
  cycle.

Change
------

In ``spmv_acc_control`` an adder result leaves at once, unparked, when it ends its slot's piece:
the slot is live and closed, the result is its only value in flight and nothing is parked in it,
and, for a final piece, the output queue has room. It goes to the output queue, or for a piece
that is not final to the partial-sum buffer, in the cycle it leaves the adder, and a parked piece
that is complete in the same cycle waits one cycle for it. ``spmv_acc_select`` does not park the
result that leaves. A row of one nonzero, whose only value is a product, still parks before it
leaves.

Results
-------

``make lane-latency`` (new, part of ``make checks``): rows of 1 to 64 nonzeros taken alone by one
lane at one record a cycle, cycles from the last record taken to the first cycle of the sum at the
lane's port, and the tail from the last product to the output queue. The check fails on the lane
of the commit before cb88f1f.

================== ================ ================ ======
Row                Before (port,    After (port,     Budget
                   tail)            tail)
================== ================ ================ ======
1 nonzero          11, 1            11, 1            11
2 nonzeros         17, 7            16, 6            32
3 nonzeros         22, 12           21, 11           32
16 nonzeros        32, 22           31, 21           32
32, 33, 64         33, 23           32, 22           32, 22
================== ================ ================ ======

The cluster bench, all twelve runs, on the changed RTL in the event simulator and in a Verilator
build with the sign-off bench's options (scratch runs, not sign-off runs): every run passes in
both. The figures are the Verilator build's; the event simulator gives the same, except 49 for
``+test=reset`` (50 before the change in that simulator).

========================================== ======================= ======================= =======
Run                                        Before (cycles)         After (cycles)          Limit
========================================== ======================= ======================= =======
mid-pass tokens, blocks 0 to 4             35, 57, 55, 57, 52      35, 55, 54, 55, 51      56
latency_random, seeds 1 to 4               52, 52, 49, 51          50, 51, 48, 50          56
``+test=short``: late_long, empty_rows     55, 39                  54, 38                  56
``+test=workload``, row_latency_cycles     46                      45                      56
``+test=workload``, nonzeros_per_cycle     4.0000 (3.9485)         4.0000 (3.9485)         4.0
``+test=errors``, ``+test=random +seed=2`` 46, 45                  45, 44                  56
``+test=reset``                            44                      43                      56
========================================== ======================= ======================= =======

``make row-slots`` on the changed RTL: all ten runs pass at ROW_SLOTS 12 and 24, the latency run
included (55 cycles at both sizes). ``+test=workload`` gives 4.0000 nonzeros a cycle and 45
cycles at both sizes; ``+test=passes`` at 12 fills all 12 slots and waits 211 cycles for a free
slot in all (20 before), and at 24 holds at most 18 slots (14 before), with every sum checked.

Rebuild and sign-off
--------------------

Both levels were rebuilt from the changed RTL at 4 threads. The lane synthesizes to 24,279 cells
(24,158 before) and places 29,488; the cluster, synthesized again against the lane's new views,
to 26,521 (26,729 before) and places 51,960. The cluster's ECO stage found nothing to repair.
``make signoff`` on a clean checkout of commit 717f610 (build folder empty, 4 threads, 00:42 to
03:59 UTC, exit 0) built both levels to the same GDS, DEF and netlists, byte for byte, as the
working build from which the figures were recorded. Its whole runs give SIGNOFF PASS for the lane
(29 passed) and for the cluster (30 passed; not applicable: frozen, antenna, rebuilt, faults),
and every project check passes: the lane's latency, scan shift through all 20 chains, four-state
at both levels, BIST of all 23 macros on the final netlists with each stuck macro found, flat
timing (setup +53.4 ps at SS, hold +3.0 ps at FF, every mode) and the SLVT share. ``make
handoff`` on that build then passed at both levels: 14 files each, of which the lane's 14 and the
cluster's 10 that the whole runs read equal the hashes those runs recorded, and the cluster's
timing views are written in one session per corner.

Figures of the lane's whole run (SIGNOFF PASS) and of the cluster's figure checks, which
``--record`` wrote to ``runs/signoff.csv``, against the whole runs of ``runs/22_release.rst``:

============================== ============================ ============================
Figure                         Before (commit eb4140e)      After
============================== ============================ ============================
lane setup at SS               +157.4 ps                    +53.9 ps
lane hold at FF                +9.0 ps                      +7.8 ps
lane drop VDD, VSS             0.376%, 0.410%               0.790%, 0.697% (of 0.8%)
lane power                     29.33 mW                     29.29 mW
cluster setup at SS            +41.7 ps                     +51.3 ps
cluster hold at FF             +5.4 ps                      +3.0 ps
cluster drop VDD, VSS          0.873%, 0.973%               0.875%, 0.975% (of 1.6%)
cluster power                  135.77 mW                    135.61 mW
flat timing, setup SS, hold FF +41.3 ps, +5.4 ps            +53.4 ps, +3.0 ps
SLVT share, lane and cluster   1.5%, 15.4%                  0.9%, 18.4%
============================== ============================ ============================

What limits each:

- Lane setup: the adder's rounding stage, ``u_acc.u_add.stage4_significand[0]`` to
  ``u_acc.u_add.s[51]``. The sum register ``s`` now also drives the output queue and the
  partial-sum buffer's write data, and the placement moved it; the path is not new logic.
- Lane hold: a scan path between neighbours, ``u_egress.g_entry[0].data[7]`` to the scan input of
  ``u_acc.u_slots.g_slot[13].value1[36]``.
- Cluster setup: ``nz_data[460]`` to ``u_distributor.token_pending``, the port's token
  detection of ``runs/18_token_port_hold.rst``, inside its 500 ps input budget.
- Cluster hold: a scan path between neighbours, ``u_distributor.block_high[8]`` to the scan input
  of ``u_distributor.u_staging.position[53]``.
- Lane drop: a hot spot at (26.1, 52.6) um, where a clock leaf buffer of the gather stage and two
  repair buffers sit at the east end of three short rows, between the value FIFO above and the
  first x buffer's halo to the east. Those rows end at x = 26.35 um, at the halo, short of the
  M5 strap at 27.5 um, and the routed DEF has M5 straps over them only at x = 11.3 um and
  16.5 to 16.7 um, so the current runs 10 to 15 um along the M1 and M2 rails. The drop is
  within the 0.8% share, with 1.2% of it to spare; the lane's grid was left as it is in this
  release. A strap at the halo's edge, or a placement blockage over the last microns of those
  rows, would remove the hot spot and costs a rebuild of both levels.

The first run of the cluster's figure checks counted each lane at its Liberty power, 18.5 mW in
all, because its power check ran before the lane's whole run had written its report. The power
and drop checks were run again once it had (135.61 mW), and only that run's figures were
recorded. ``make signoff`` runs the cluster only after the lane's run has ended.

Release bars
------------

On the working build, whose GDS, DEF and netlists equal those of the clean ``make signoff`` byte
for byte, and with ``runs/signoff.csv`` as committed in 717f610:

- ``signoff run signoff/spmv_lane.toml --release`` (folder ``build/signoff/lane_release``):
  SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults.
- ``signoff run signoff/spmv_cluster.toml --release`` (folder ``build/signoff/cluster_release``,
  at low priority beside the clean run): SIGNOFF PASS, 30 passed; not applicable: frozen,
  antenna, rebuilt, faults. Coverage 98.86% of lines and 98.81% of branches; 29 of 30 mutants
  caught, 20 of 20 in control logic. The survivor is lane 1's reset synchronizer stage ``meta``
  stuck at 1, which releases that lane's reset one edge early while the lane is still held idle
  behind the closed ports, so that no port shows it (``runs/09_mutants.rst``).
