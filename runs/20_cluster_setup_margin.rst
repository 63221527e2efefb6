Setup margin of the cluster's repair
====================================

The cluster's last whole run (``runs/17_cluster_bump_grid.rst``) met setup by 2.9 ps. Its worst
path, from ``u_collector.next_out[1]`` to ``u_distributor.g_lane[0].u_lane_output.head_data[71]``,
ends in six hold buffers (about 200 ps) that hold repair put at the endpoint's D pin, which a
short path shares. With no setup margin, hold repair may take a path down to zero.

Two layouts of the cluster were built to GDS on the RTL of commit 44ac88b, from the same routed
lane, at 4 threads; the flow's final report with its own extraction:

==================================== ============================ ============================
Figure                               No setup margin              SETUP_SLACK_MARGIN = 20
==================================== ============================ ============================
worst setup slack, SS (ps)           -2.26                        +31.56
worst hold slack after routing (ps)  +3.89                        +5.98
ECO stage                            nothing to repair            nothing to repair
==================================== ============================ ============================

The first is from a ``make signoff`` run on commit 5055791 that was stopped once its cluster
layout was read, the second from a separate build of the same commit with only the margin
changed. The margin is kept: setup repair then aims 20 ps above zero, and hold repair may not
take a path below that.
