M7 straps of the cluster at 10.8 um
===================================

A trial of the cluster's M7 straps at a 10.8 um pitch in place of 5.4 um (``flow/cluster/pdn.tcl``,
one VDD and one VSS strap a pitch, 0.544 um wide), to give the top's vertical signals back half
the tracks that the 5.4 um pitch takes. Built from the routed lane of the whole run in
``runs/17_cluster_bump_grid.rst`` on the RTL and flow of commit 1a6d8c9 at 4 threads, in a build of
its own; drop from the sign-off command's power and drop checks alone (``--only power,ir``).

=================================== ================= =================
Figure                              M7 at 5.4 um      M7 at 10.8 um
=================================== ================= =================
flow's worst setup slack, SS (ps)   +31.56            +39.95
worst hold slack after routing (ps) +5.98             +7.96
ECO stage                           nothing to repair nothing to repair
static drop VDD                     0.876%            1.119% at lane 1
static drop VSS                     0.977%            1.008% at lane 3
=================================== ================= =================

The 5.4 um column is the flow of ``runs/20_cluster_setup_margin.rst`` and the drop of the whole
run in ``runs/17``, on the layout before the token change. Both pitches meet 1.6%, and the
10.8 um pitch keeps 10% of margin (1.44%). The worst drop moves from the row-pointer buffer's
local grid, where both rails had it at 5.4 um, into the lanes, which reach the M8 mesh through half as many M7 straps. The trial is
not adopted in this release, whose whole runs were already under way on the 5.4 um pitch; it
stands as the next change to the grid.
