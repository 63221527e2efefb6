Clock tree depth and power, and Release 1.4
===========================================

Release 1.3 cut the hold buffers to a tenth in the lane and a quarter at the top, but raised the
lane's standard-cell power from 6.30 to 6.84 mW and made both clock trees deeper. This record
gives the measurement of that release's clock power, the runs that found a shallower tree, the
spine to the lanes' clock pins, and the clean ``make signoff`` of Release 1.4.

Clock power of Release 1.3
--------------------------

``make clock-power`` (``scripts/clock_power.py`` and ``.tcl``, part of ``make checks``) traces each
level's tree from its clock port and splits the clock network's power at the workload (typical
corner, the sign-off run's power, activity and parasitics) into clock gates, buffers by level,
register clock pins and wire. It fails on a missing input, an unparsed line, a gate without enable
activity, or parts that do not sum to the power run's total within 0.5%. It was seen to fail on an
``instances.tsv`` cut in mid-line (``unparsed line``), on an activity file without one gate's
enable (``no enable activity for clock gate u_gather.u_first_gate.u_icg``), on a root buffer whose
switching power was multiplied by ten (``parts sum to 4.2045 mW, clock network total 4.3167 mW``)
and on a missing folder. Run on the builds of both releases:

=========================== ============= ============= ============= =============
Clock network at the        Lane, R1.2    Lane, R1.3    Top, R1.2     Top, R1.3
workload (mW)
=========================== ============= ============= ============= =============
clock gates                 0.015 (40)    0.091 (171)   0.026 (72)    0.111 (179)
tree buffers                1.129 (340)   1.502 (483)   1.142 (417)   1.193 (382)
register clock pins         2.318         2.297         2.151         2.164
wire                        0.254         0.313         0.440         0.432
total, ``core_clk``         3.716         4.205         3.761         3.899
levels of the clock gates   3 to 4        4 to 7        7 to 12       8 to 10
=========================== ============= ============= ============= =============

The register clock pins draw the same in both releases, though the leaves aimed at 37.5 ps in
Release 1.2 and at 69 ps in Release 1.3. The lane's increase lies in its gates and buffers: 131
copies of its 40 gates, 143 more buffers, and two more levels. By gate, the enables of the
gather's two gates and the ingress's gate are on 98% of the workload's cycles, and those three
trees draw 0.68 mW of the lane's; the 37 others are on at most 16% of the cycles (slots 5 to 15
never), and their trees draw 1 to 20 uW each. A disabled copy draws 0.8 to 1.4 uW against 0.3 uW
for a disabled gate without copies, since its clock input and first buffer toggle every cycle. At
the top the distributor's input head gate (466 registers, on 99% of the cycles) draws 0.68 mW in
both releases; the other trees are small.

Lane tree
---------

Each trial below rebuilds the lane's tree from the placement of Release 1.3 and is read in one
timing session on the placement's parasitics: power at TT with the workload's activity of
Release 1.3, arrivals at SS. This estimate reads Release 1.3 at 6.94 mW where sign-off read 6.84.

=============================================== ======= ============= ========= ====== ========= ========
Lane, tree stage                                Tree    Latency at    Mean at   Hold   Standard  Clock
                                                buffers SS (ps)       registers buf.   cells mW  mW
=============================================== ======= ============= ========= ====== ========= ========
Release 1.2 (stock tree, its own placement)     340     262.9-285.2   285.3     2,130  6.467     1.454
Release 1.3 (171 gates, early inputs)           483     242.1-340.3   349.0     333    6.944     1.969
no copies, ``ICGx4``                            326     232.2-321.4   329.0     314    6.533     1.570
no copies, ``ICGx1``                            309     227.6-318.8   323.5     324    6.487     1.534
and skew bounded to 40 ps                       519     305.5-340.9   348.9     731    6.629     1.672
and the builder blind to timing                 596     371.6-405.0   418.0     633    6.706     1.698
no copies, ``ICGx1``, no early inputs           249     271.9-293.3   294.6     601    6.185     1.212
and clusters of 48 within 40 um                 317     280.5-305.6   309.2     548
and the root and trunk of ``BUFx24``            343     274.3-306.9   301.3     718
and the clock pin between the x buffers         262     250.1-269.0   271.1     598    6.151     1.233
same with ``ICGx2``                             289     245.6-264.5   268.6     425    6.191     1.241
=============================================== ======= ============= ========= ====== ========= ========

The builder realized the input registers' 25 ps offset by delaying every other register: without
it the tree has 60 fewer buffers and its latency range closes from 91 to 21 ps. Its spread in
Release 1.3 (98 ps) was that offset and the skew that the builder spends on timing when no bound
is set; a bound of 40 ps bought balance with 210 buffers. The clock pin stood 86 um from the
registers' centre, at x = 118.8 um on the north edge, and its first level was a buffer at the pin.
Between the x buffers, 50 um from the centre, the tree has five levels to a gated register, and
the mean falls by 24 ps. Pins cannot stand above the x buffers (the pin placer found no slots at
x = 80 to 86 um).

The lane was then routed with four setup aims, each from the same tree (flow's final report, the
same power estimate on the routed database):

============ ============== ============= ===============
Setup aim    Flow setup     Hold buffers  Standard cells
============ ============== ============= ===============
0 ps         +67.8 ps       638           6.204 mW
40 ps        +151.5 ps      685           6.203 mW
80 ps        +127.9 ps      741           6.154 mW
100 ps       +134.4 ps      763           6.176 mW
============ ============== ============= ===============

The aim costs no power that this estimate can separate, and without one the lane falls under its
margin of 100 ps, so the aim is that margin. Sign-off's slack run on the layout with the aim of
100 ps read setup +153.4 ps at SS and hold +5.5 ps at FF, on ``x_wr_addr[3]`` into the x buffer's
write address: the register standing for the mean arrival in the port budgets
(``u_gather.word[54]``) takes the clock 21 ps before the capture register at FF, and the flow's
ECO had brought that path to 12 ps on its own reference. The lane's ECO target was raised to
18 ps, and the same layout then read hold +18.1 ps with 199 more hold buffers. Sign-off's power
run on that layout read 5.99 mW of standard cells (tree buffers 1.16 mW, gates 0.015 mW, hold
buffers 0.018 mW).

Spine to the lanes' clock pins
------------------------------

Each trial below builds the cluster's tree on a placement with the new lane's views and reads the
lanes' clock pins and the top's registers at SS on the placement's parasitics.

============================================ ================= ========== ============
Cluster, tree stage                          Lanes' pins (ps)  Top mean   Root input
============================================ ================= ========== ============
spine of taps, pair drivers and root,        315.0-331.1       511.1      183 ps
``core_clk`` port in the east half
same, the port above the pins' line          271.0-287.0       512.6      140 ps
same, ``BUFx24`` drivers, ``BUFx16f`` taps   282.3-299.4       521.1      141 ps
pair drivers on the pins, no taps            241.9-278.0       499.3      
============================================ ================= ========== ============

Without taps, a pair driver's far pin read 120 ps of slew, since a lane's pin carries the lane's
own wire to its root. The builder balanced the top's registers against the lanes' registers in
every trial and inserted buffers ahead of the root for it. The first trial with the tree builder
left free to move the root placed it in the east column, and the pins spread over 28 ps; fixed
and marked untouchable, the spine keeps its cells where the script puts them.

Routed, the cluster without copies of its gates missed setup: the flow's report read -11.9 ps and
sign-off's slack run -70.9 ps at SS, on ``x_valid`` into ``u_xbcast.segment_loaded``, whose
capture clock came through a net of 101 ps slew, and the ECO's clock split left two nets over its
aim after two rounds, among them the branches of the distributor's lane 0 output words at 119 ps.
With the top's gates copied as in Release 1.3 (101 copies), the flow read +42.7 ps with no clock
net over the aim, and sign-off's slack run +59.0 ps of setup at SS and +11.9 ps of hold at FF in
every mode. The top keeps its copies, and the lane none.

First clean build
-----------------

One ``make signoff`` on a clean checkout of 70a1562 (build folder empty, 4 threads, started at
00:51 UTC), brought to 546e28c and 6fc2ce6 while it ran (the top's shift constraints, and the
lane's figures in ``runs/signoff.csv``, which no layout step reads), built both levels. The lane's
layout is byte for byte that of the trials above with the ECO target of 18 ps, and its whole run
gives SIGNOFF PASS with 29 checks, ``record`` among them against the figures that ``signoff run
--only placement,size,routing,slack,power --record`` had renewed on the same layout (cell area
4,494.9 to 4,373.3 um2, wire length 266,862 to 258,520 um, power 29.93 to 29.08 mW). The cluster
was synthesized again against the new lane's views, as ``make signoff`` does, and routed. Its
slack run, started on the same layout while the lane's whole run went on, failed, and the build
was stopped before the cluster's whole run:

::

   FAIL  slack        69 of 72 items passed, 707 s
           fail hold/func/FF: -0.00743 ns (at least 0), x_valid to u_xbcast.beat[0]$_SDFF_PP0_/D
   figures: period_ns=1.25 setup_slack_ns=0.003663 hold_slack_ns=-0.00743

The register that stands for the mean arrival in the port budgets took the clock at 269 ps at FF,
and the capture register ``u_xbcast.beat[0]`` at 319 ps. The flow picks that register once over
both of its corners, and sign-off at each corner alone, so at FF the flow timed the input against
a later reference and its ECO brought the path to its 12 ps there. The worst setup path,
``nz_keep[2]`` to ``u_distributor.nz_count_add[1]`` at +3.7 ps, is also an input path. On this
layout ``make clock-report`` read the top's registers at a mean of 539.1 ps at SS (spread 49.6 ps)
and the lanes' clock pins at 256.9 to 271.8 ps.

Two cluster layouts were then built from the same netlist and lane. With the layout's constraints
giving the core-clock inputs a minimum delay of -25 ps, so that hold repair covers the difference
in the reference, the flow's report read +32.96 ps and sign-off's slack run setup +39.3 ps and
hold +12.6 ps, passing. With that and a setup aim of 30 ps at the top, the margin that this
release asks of it, the flow read +11.37 ps and one clock net stayed over the ECO's slew aim, so
the aim stays at 20 ps.

A clean ``make signoff`` of 0866dce was stopped after the first record run on its layout found
that sign-off's power run could not read the cluster's final netlist:

::

   ERROR power        0 of 1 items passed, 468 s
           error run: yosys exited with 1: .../layout/final.v:49895: ERROR: Cannot add cell
           `\core_clk_spine_core_clk_tap_u_lane1' because a signal with the same name was already created

The spine's taps and pair drivers had been given the names of their own output nets. The nets now
take names of their own (d1d226d).

Release 1.4
-----------

One ``make signoff`` on a clean checkout of d1d226d (build folder empty, 4 threads) built both
levels from synthesis (02:01 to 02:19 UTC). It was stopped during the lane's whole run and started
again in the same build with ``SIGNOFF_FULL_JOBS=8``, so that both whole runs would end within the
session; that second call rebuilt nothing, since every stage's input sums were unchanged, and ran
both whole sign-off runs and the project's checks (02:20 to 04:04 UTC). Both layouts are byte
for byte those of the trials above: the lane's final DEF that of the first clean build, the
cluster's that of a rebuild of the same netlist and lane with the spine's new names. The
cluster's figures in ``runs/signoff.csv`` were renewed by ``signoff run --only
placement,size,routing,slack,power,sdc,constrained,exceptions --record`` on that rebuild, and the
checkout brought to that commit (a9285aa) before the cluster's record item ran. That rebuild's
build held no whole run of the lane, so its power figure counted the top alone.

The lane's whole run gives SIGNOFF PASS with 29 checks. The cluster's passes 29 checks and fails
``record`` alone:

::

   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 134.56, recorded as 18.254 (within 0.365)
   SIGNOFF FAIL spmv_cluster (not signed off): 29 passed; failed: record

The whole run counts the lanes' power, from the lane's whole run beside it, which the record run
could not. The power figure was recorded again with the lane's whole run linked into that build
(``--only power --record``), and a second whole run of the cluster on the same layout and
checkout, into a folder of its own, started at 03:59 UTC and had no verdict when this was
written. Every project check of ``make checks`` passes on this build (``make clock-slew`` 71.1 ps
in the lane and 76.6 ps at the top at SS).

============================================== ================ ================ ================
Figure (whole runs and project checks)         Release 1.2      Release 1.3      Release 1.4
============================================== ================ ================ ================
lane standard cells, clock network (mW)        6.30, 1.40       6.84, 1.91       5.99, 1.18
top standard cells, clock network (mW)         5.85, 1.63       5.84, 1.77       5.65, 1.61
cluster standard cells, top and four lanes     31.05            33.21            29.63
lane registers, mean insertion, spread (ps)    274, 36.7        326, 54.3        259.2, 29.7
top registers, mean insertion, spread (ps)     515, 56.6        541, 52.0        510.3, 63.9
spread of the lanes' clock pins (ps)           20.9             37.3             15.8
hold buffers, lane and top                     3,426, 10,072    376, 2,656       933, 2,376
setup: lane, cluster, flat (ps)                +107.8, +22.7,   +157.0, +30.0,   +153.4, +39.3,
                                               +21.9            +25.6            +39.0
hold at FF: lane, cluster, flat (ps)           +11.8, +14.4,    +12.6, +11.8,    +18.1, +12.6,
                                               +9.0             +11.8            +12.6
worst clock transition, lane and top, SS (ps)  79, 113          65.0, 81.8       71.1, 76.6
SLVT share, lane and top                       0.7%, 11.1%      0.9%, 20.0%      0.9%, 18.7%
lane clock network at the workload (mW)        3.72             4.20             3.47
(register clock pins included, clock-power)
top clock network, ``core_clk`` (mW)           3.76             3.90             3.80
============================================== ================ ================ ================

The clock rows of ``make clock-power`` count the register clock pins (2.3 mW in the lane, 2.2 mW
at the top in every release) with the tree; the rows above them are sign-off's clock group, the
tree's cells alone. The top's shift mode times ``scan_en`` to 6,299 pins, worst setup +4,330 ps at
``u_lane1/scan_en`` on the Release 1.3 layout. ``make vt-census`` reads 18.7% SLVT among the top's
46,031 standard cells, none under 46 ps of setup slack; 1,964 of them lie on paths that could take
RVT twins of every SLVT cell on them, and no cell was swapped back in this release. The cluster's
setup target of +50 ps from Release 1.3 stays open, its best figure now +39.3 ps, on the input
path ``nz_data[464]`` to ``u_distributor.u_input.in_ready``.
