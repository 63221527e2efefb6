Cluster grid on a checkerboard bump map
=======================================

The cluster's whole run of ``runs/14_cluster_whole_run.rst`` missed the top's drop share (VSS
1.995% at the row-pointer buffer on the west edge, VDD 1.556% on the east side, against 1.6%),
because with VDD in the even bump columns and VSS in the odd ones the west column lay 75 um from
the nearest VSS bump and the east column 75 um from the nearest VDD bump. The grid was rebuilt on
the revised power plan (plan, Power section; design review rows 14 to 20):

- VDD where i + j is even, VSS where it is odd, so every bump column carries both nets
- M9 over the whole die, 1.5 um straps alternating VDD and VSS at a 2.5 um pitch, three of each
  net under every 16 um pad; M8 over the whole die as before (2.0 um, 6 um pitch a net)
- the row-pointer buffer and the reorder banks centred midway between a VDD and a VSS bump of
  their column
- a check after the grid stage that finds each bump's straps where the bump map places them, and
  feed points generated from the same map

Runs
----

The first grid put the M9 straps 0.75 um west of the bump map, because the grid generator's
offset is to a strap's centre line and the script gave it the left edge. The grid check, in its
first form, counted three straps of each net under every pad and passed it. It now also compares
their centres with the map, and stopped the same database::

  [WARNING FLW-0834] bump 0,0 VDD: straps at {20.500 25.500 30.500}, the bump map gives {21.250 26.250 31.250}
  [ERROR FLW-0832] 32 bumps do not cover the M9 straps of their own net that the bump map gives

With the row-pointer buffer centred at y = 250 um, it stood against the west edge over lane 1's
nonzero pins (y 258 to 280 um), and global routing ended with 3,299 overflowed edges around
(0 to 30, 230 to 270) um and stopped (GRT-0116). Centred at y = 300 um, between the nonzero pins
of lanes 0 and 1 and still midway between a VDD and a VSS bump, the cluster routed with no
detailed-routing violation. The flow's final report read setup +8.3 ps and hold +5.0 ps, and the
ECO stage found no slew, capacitance or hold miss and passed the database through.

A second grid, built beside the first in its own checkout with the memories' M5 straps at a
1.08 um pitch and their M6 straps at 2.7 um (against 2.7 and 5.4 um), was run through the
sign-off command's power and drop checks only, with the lanes counted at their run's 29.33 mW.
Its flow was run at 4 threads against 8, and its final report read setup -29.1 ps.

Results
-------

Whole sign-off run ``build/signoff/spmv_cluster`` of the new grid, the lanes counted at their
own run's 29.33 mW, against the run of the first grid (``runs/14_cluster_whole_run.rst``,
lanes at 32.6 mW under the old limits):

=============================== ============================= =============================
Figure                          First grid (run 14)           Checkerboard grid
=============================== ============================= =============================
VSS drop, workload power        1.995%, row-pointer buffer    0.977%, row-pointer buffer
VDD drop, workload power        1.556%, reorder bank 0        0.876%, row-pointer buffer
power counted                   149.9 mW                      135.8 mW
setup at SS, hold at FF         +61.6 ps, +1.7 ps             +2.9 ps, +4.8 ps
slew and capacitance            7 pins over before the ECO    none, ECO found nothing
=============================== ============================= =============================

Both rails pass with more than the 10% margin that was aimed for (1.44%). Scaled to 1.25 times
the workload's power, the cluster's worst drop is 1.22% (VSS) and the lane's 0.51%, 1.73%
together against 3%. Drop maps: ``doc/images/spmv_cluster_drop_VSS.png`` and ``_VDD.png``
(``make drop-map``).

The worst point of both rails is now the row-pointer buffer, whose 4.43 mW enter through the
memories' own M5 and M6 straps, not the M8 and M9 meshes. The second grid, with denser M5 and M6
straps over the memories, read VDD 0.868% at lane 1's supply pins and VSS 0.735% at the
row-pointer buffer in the sign-off command's drop check, and its flow missed setup by 29 ps; it
was not taken into the design.

Every macro counts with at least its specification figure. In the cluster's run the row-pointer
buffer draws 4.43 mW from its Liberty view alone (1.1 mW required), each reorder bank 2.28 mW plus
the limits' 1.8 mW, 4.08 mW in all (1.8 mW required). In the lane's run the three register files
draw 4.43 to 4.45 mW each (1.1 mW required) and each x buffer 2.28 mW plus 2.6 mW (2.6 mW
required).

Verdicts
--------

The cluster's whole run ended SIGNOFF FAIL with 24 checks passed, DRC clean and LVS passing::

  FAIL  levels       0 of 1 items passed, 0 s
          fail spmv_lane: build/signoff/spmv_lane/report.json says FAIL
  FAIL  record       15 of 19 items passed, 0 s
          fail setup_slack_ns: 0.002865, recorded as 0.061622 (within 0.025)
          fail power_mw: 135.59, recorded as 149.94 (within 3)
  SIGNOFF FAIL spmv_cluster (not signed off): 24 passed; failed: coverage, mutants, gatesim, levels, record; open: bench

Coverage, mutants and gatesim fail on the latency run of ``runs/16_latency_runs.rst``, and were
listed as open after the run had started. The lane's whole run, on the same lane GDS and RTL as
before, failed only its record item, because the changed limits no longer add 1.1 mW to each
128x64 register file and its power fell from 32.6 to 29.3 mW; that figure has been recorded since.
The cluster's setup margin on its own paths fell from +61.6 to +2.9 ps, and flat timing of the
cluster with its lanes reads setup +1.9 ps at SS, on the reset pipeline from the core reset
synchronizer to lane 1's synchronizer, and hold +4.5 ps at FF. The worst paths were not studied
further in this run. Scan shift through all 20 chains, four-state, BIST on all 23 macros and flat
timing in every mode passed on the final netlists (``make checks``).
