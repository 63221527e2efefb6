Lane drop and hold margins
==========================

Release 1.1 met every target, but three margins were thin: the lane's VDD drop was 0.790% of its
0.8% share, hold at FF was +7.8 ps in the lane and +3.0 ps in the cluster, and flat timing read
+3.0 ps. This record covers the changes that widen them, in commit 9c5ba66, and two attempts that
were not kept.

Lane drop
---------

The hot spot of ``runs/23_result_bypass.rst`` sits in a pocket of rows between the two FIFOs
(x 15 to 26.4 um, y 35 to 53.5 um), which end at the first x buffer's halo. The lane grid runs
its M5 straps at 5.4 um pitch west of the multiplier's box and at 10.8 um over it, and that box
starts at x = 12.0 um, so the sparse straps stood at 16.5 and 27.3 um. The one at 27.3 um lies
inside the x buffer's halo, where no rail reaches it, and the register-file grids cut every
other strap at the FIFOs' halos. The rows of the pocket were therefore fed from their west end
only, 10 um along the M1 and M2 rails. The drop map of the whole run showed it plainly: 5.53 mV
at (26.1, 52.6) um, against 3.2 mV at the worst point outside the pocket.

``flow/lane/pdn.tcl`` now keeps the dense pitch up to the first x buffer's halo, which adds one
strap pair at 21.9 um between the FIFOs and leaves the sparse straps over the multiplier where
they were. A sign-off drop run (``--only power,ir``) on the lane rebuilt with that grid alone:

================= ============== ==============
Rail              Release 1.1    New grid
================= ============== ==============
VDD               0.790%         0.376%
VSS               0.697%         0.373%
worst location    (26.1, 52.6)   x buffer A's supply pins, (44.5, 65.2)
================= ============== ==============

The worst point is now the x buffer's own pins, which the grid reaches through the M5 straps
over the macro, as before the result-bypass rebuild (0.376% and 0.410% in
``runs/22_release.rst``).

Hold
----

Hold repair in the flow aims at 8 ps at both levels, and sign-off read +7.8 and +3.0 ps: routing
takes about 5 ps of it. The ECO stage's extraction reads hold within 0.2 ps of sign-off's
(3.14 ps against 3.01 ps on the Release 1.1 cluster).

- Lane: ``HOLD_SLACK_MARGIN`` 15 ps. 3,426 hold buffers against 2,217; sign-off hold +11.8 ps at
  FF, setup +107.8 ps at SS, so flat timing keeps the 4 to 6 ps that it reads below the lane
  alone.
- Cluster, first attempt: ``HOLD_SLACK_MARGIN`` 15 ps. Global routing failed with congestion
  (GRT-0116) in the distributor column beside lane 1, x 0 to 31 um, y 195 to 261 um: 2,221 nets
  must cross the edge of that area, which has 2,292 tracks. Not kept.
- Cluster, kept: the flow stays at 8 ps, and the ECO stage on the routed database takes every
  path under a hold target of 10 ps to 12 ps, on the routed parasitics. It found 4.16 ps,
  inserted 1,942 hold buffers, rerouted 3,863 nets with no routing violation left, and read
  14.6 ps afterwards. A sign-off timing run (``--only slack,electrical``) read hold +14.4 ps at FF
  and setup +22.7 ps at SS, every mode, with slew, capacitance and fanout met.

The cluster's setup fell from +51.3 to +22.7 ps. The worst path is new, from
``u_collector.next_out[0]`` in the east column to ``u_distributor.g_lane[0].u_lane_output.head_data[51]``
in the west column, and carries two hold buffers of the flow's own repair (``hold26960``,
``hold28690``, 65 ps together), not of the ECO; the flow's final report read 12.9 ps before the
ECO ran. The placement of the top changed with the lane's new views, and this path is the one
that the new placement made long.

A changed ECO script used to run on the database that the last ECO had already written. The ECO
script is now also an input of the final report, so that a change starts again from the routed
database.

Mutant survivors of the lane
----------------------------

The lane's whole run leaves four survivors, two in its control draw. None is answered by a new
testbench run, for the reasons below.

================================================== =================================================
Survivor                                           Why no port of the cluster shows it
================================================== =================================================
``test_valid`` stuck at 1 (the lane's registered  The controller drops valid only in its clear,
memory-test valid)                                 drain and done states. It presents element 0
                                                   there, a write of the background to address 0,
                                                   before the march writes that word and after its
                                                   last read, and a write is never compared.
``rf_ren`` of the partial-sum buffer, the term     An extra read in a write cycle of the test. The
``!bist_write`` stuck at 1                         compare uses the word of the read one cycle
                                                   earlier, which the extra read replaces only at
                                                   the end of the compare cycle, and a read changes
                                                   no stored word.
``rf_ren`` of the value FIFO, the term             A read in every cycle of the test, with the same
``bist_op && !bist_write`` stuck at 1              reasoning.
``done_hit``, the term                             Caught by ``make lane-latency`` (long rows 33
``!final_flag[s] || egress_space`` stuck at 0      cycles against 32, tail 23 against 22). The
                                                   sign-off bench changes lane 0 alone, and the
                                                   runs that come near 56 cycles end on a long row
                                                   of lane 3.
================================================== =================================================

For the last one the random latency run was tried in the lane's bench list in place of the
handshake run, which ``+test=registers`` also runs. With every lane changed it reached 57 cycles
and failed; with lane 0 alone, as the sign-off bench changes it, 55, the same as without the
mutant. Three more mid-pass blocks with the long rows moved by one, two and three rows reached
42 cycles with and without it. The list was left as it was.

Rebuild and sign-off
--------------------

Both levels were rebuilt at 4 threads in a working build, and the figures that moved were
recorded with ``--record`` on runs of the lane's placement and slack checks and of the cluster's
placement, routing and slack checks (commit bbf3af4). ``make signoff`` on a clean checkout of
commit 46383fc (build folder empty, 4 threads, 05:59 to 09:41 UTC, exit 0) built both levels to the same
synthesized netlists, DEF and GDS, byte for byte, as the working build, and its cluster ECO
inserted the same 1,942 buffers.

============================== ============================ ============================
Figure                         Release 1.1 (717f610)        46383fc
============================== ============================ ============================
lane setup at SS               +53.9 ps                     +107.8 ps
lane hold at FF                +7.8 ps                      +11.8 ps
lane drop VDD, VSS             0.790%, 0.697%               0.376%, 0.373% (of 0.8%)
lane power                     29.29 mW                     29.38 mW
lane cells placed              29,488                       30,708
cluster setup at SS            +51.3 ps                     +22.7 ps
cluster hold at FF             +3.0 ps                      +14.4 ps
cluster drop VDD, VSS          0.875%, 0.975%               0.875%, 0.978% (of 1.6%)
flat timing, setup SS, hold FF +53.4 ps, +3.0 ps            +21.9 ps, +9.0 ps
SLVT share, lane and cluster   0.9%, 18.4%                  0.7%, 11.1%
============================== ============================ ============================

What limits each:

- Lane setup: the gather into the multiplier, ``u_gather.second_element[1]`` to
  ``u_mul.stage1_exponent[11]``.
- Lane hold: a scan path, ``u_mul.stage3_exponent[3]`` to the scan input of
  ``u_acc.u_slots.g_slot[9].value0[56]``.
- Cluster setup: ``u_collector.next_out[0]`` to
  ``u_distributor.g_lane[0].u_lane_output.head_data[51]``, described under Hold.
- Cluster hold: a scan path between neighbours, ``u_collector.next_out[2]`` to the scan input of
  ``u_collector.next_out[3]``, above the ECO's target.
- Flat timing: setup on ``u_distributor.u_input.head_data[315]`` to the same lane output
  register, hold on the input ``nz_data[401]`` to ``u_distributor.u_input.head_data[362]``.
- Lane drop: the first x buffer's supply pins, reached through the M5 straps over the macro.
- Cluster drop: the row-pointer buffer's own grid, as before.

Every project check of the clean run passes: the lane's latency, scan shift through all 20
chains, four-state at both levels, BIST of all 23 macros on the final netlists with each stuck
macro found, flat timing in every mode and the SLVT share. Its whole runs give SIGNOFF PASS for
the lane (29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults) and for the cluster (30 passed; not applicable: frozen, antenna,
rebuilt, faults). Cluster coverage is 98.86% of lines and 98.81% of branches, 29 of 30 mutants
are caught and 20 of 20 in control logic, the bench gives 4.0000 nonzeros a cycle and at most 55
cycles of row latency, and the cluster's power is 135.98 mW with each lane at 29.38 mW.

``make handoff`` on the clean run's build then passed at both levels: 14 files each, of which the
lane's 14 and the cluster's 10 that the whole runs read equal the hashes those runs recorded, and
the six timing views were written one corner a session from constraints without
``set_driving_cell``.

Release bars
------------

On the working build, with ``runs/signoff.csv`` as committed in bbf3af4:

- ``signoff run signoff/spmv_lane.toml --release`` (folder ``build/signoff/spmv_lane``): SIGNOFF
  PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults.
- ``signoff run signoff/spmv_cluster.toml --release`` (folder ``build/signoff/spmv_cluster``, at
  low priority beside the clean run): SIGNOFF PASS, 30 passed; not applicable: frozen, antenna,
  rebuilt, faults.

The project's checks were run on the working build as well, and ``make handoff``, ``make
port-model``, ``make clock-report``, ``make pin-table`` and ``make drop-map`` after its release
runs. Its synthesized and routed netlists, DEF, GDS and drop results equal the clean run's byte
for byte, and its parasitics differ only in the date line of each SPEF, so the figures of the
integration notes are those of the clean run's layouts: the ports' Liberty view within 1.1 ps
of flat timing, and the port registers' clock skew 47.2 ps at SS and 26.9 ps at FF.
