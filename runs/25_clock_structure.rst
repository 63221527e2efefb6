Clock structure and hold buffers
================================

Release 1.2 met every sign-off target, but its layouts carried 3,426 hold buffers in each lane and
10,072 at the top, about 23,800 with the four lanes, nearly as many as the top's synthesized cells.
This record gives the census of that release, the cause of the buffers, the runs that found the
changes, and the layouts that they give.

Census of Release 1.2
---------------------

``make clock-census`` on the build of the clean ``make signoff`` of 46383fc (the constraints of
5a7dbd6) counts the instances named ``hold*`` in the final netlists, follows each chain of hold
buffers to the pins that it ends at, and times each end pin at FF in every mode with and without
the chain's own delay.

====================== ============= =============
Hold buffers, by end   Lane          Top
====================== ============= =============
scan input SI          1,707         3,980
data input D           1,529         4,412
macro input            13            162
output port            0             35
scan enable SE         0             1
other gates            177           1,482
total                  3,426         10,072
needed at FF           1,544 (380)   4,102 (979)
====================== ============= =============

The last row counts the buffers (and chains) whose end pins would miss hold at FF without the
chain's delay. The same pins miss in func, shift and mbist alike: the library's SI hold check has
no condition on SE, and the flow's constraints hold no port by case analysis. 55% of the lane's
buffers and 59% of the top's stood on paths that met hold without them. In the lane the needed
chains end at the 322 data inputs of the input registers (the ports' minimum delay is zero) and
at 54 scan inputs; the rest is padding.

============================ ================ =====================
Clock tree at SS, func       Lane core_clk    Top core_clk
============================ ================ =====================
register arrival, ps         256 to 293       493 to 549
skew at the registers, ps    36.7             56.6
levels from the pin          5 to 6           10 to 13
buffers, inverters, gates    340, 0, 40       415, 2, 72
routed clock wire, um        16,776           15,213
clock network power, mW      1.398            1.610 (fabric 0.021)
============================ ================ =====================

Launch and capture share a median 60% of the worst 200 hold paths' clock path in the lane and
99% at the top. The lanes' clock pins get the clock at 214.5 ps (SS), and the lanes' own trees
add 273.7 ps.

Causes
------

Three causes stand out in the paths and the placement.

- Padding. Hold repair ran three times (after the tree, after global routing and in the top's
  ECO), each time to a margin (15 ps in the lane, 8 and 12 ps at the top), and the repair pads
  every path that meets the margin narrowly as well. After global routing the lane's repair found
  11 endpoints under an 8 ps margin, the worst at +2.2 ps, and inserted 877 buffers.
- Scan order. The chains were stitched by location before the tree existed, so 3,069 of the
  lane's 4,994 hops joined registers on different leaf nets, and most of those hops took a buffer.
- Clock gates. Each gate of the RTL serves a datapath word whose registers span 80 to 128 um, and
  the gates stood 35 to 67 um from their registers' centre. Neighbouring registers of different
  words therefore hung on paths that parted near the root.

The input registers add a fourth: an input with no minimum delay against a register clocked at
or after the tree's mean needs three or four buffers at FF.

Runs
----

All lane runs start from the placement of Release 1.2. The hold buffer counts at the tree stage
are those of the flow's log (RSZ-0032).

=============================================================== ====================== ===============
Lane run                                                        Tree at SS (ps)        Hold buffers
=============================================================== ====================== ===============
Release 1.2, tree stage                                         263 to 285, skew 22    2,130
delay cells HB1xp67 to HB4xp67 free                             276 to 299, skew 23    1,570
and the tree kept to BUFx4f to BUFx24 (no delay cells in it)    263 to 299, skew 36    1,746
and input registers 40 ps early                                 228 to 322, skew 93    1,561
and input registers 25 ps early                                 241 to 307, skew 66    1,427
same, routed, hold margin 15 ps                                                        2,789
and clock gates copied, 24 registers in 40 um                   248 to 327, skew 80    1,332
and clock gates copied, 48 registers in 60 um                   222 to 297, skew 75    1,075
same, routed, hold margin 8 ps, ECO to 10 ps                                           2,503
same, routed, no padding, ECO to 10 ps                                                 823
scan chains along the tree alone (Release 1.2 otherwise)                               1,572
all of the above, no padding, ECO to 11 ps, setup aim 80 ps                            379
=============================================================== ====================== ===============

The input registers' offset removes the buffers at the inputs (472 to 287 at the tree stage) and
costs none at their outputs: together both sides need 1,427 buffers with the offset against 1,746
without. Copying the clock gates cut the tree stage's buffers by a quarter. The no-padding run put 500 buffers in after the tree, 82 after
global routing and 241 in the ECO, where the margins had put in 738, 877 and 888.

Without a setup aim the lane's setup after routing fell from the +108 ps of Release 1.2 to +70 to
+77 ps at sign-off: the repair after global routing has less hold padding to undo and stops
earlier. Its worst paths are the column FIFO's read into ``nz_ready`` and the multiplier's carry
save stages. With the repair aiming at 80 ps the flow's report reads +110 to +148 ps.

At the top, clocking the input registers early cost setup: registers that share the early
registers' leaves came early with them, among them the ends of input paths through logic, and
``x_valid`` to ``x_ready`` (613 ps of logic after the 560 ps budget, captured 41 ps before the
mean) missed by 17.6 ps in the flow. The top's input registers therefore keep the tree's mean.
With them at the mean, the top's worst setup path in the flow is an input path, ``nz_data[233]``
to the distributor's ``in_ready``, at +22.8 ps. A setup aim of 50 ps instead of 20 ps at the top
made it worse: the repair after global routing strung 15 slew buffers along the net from
``u_distributor.block_sequence[0]`` to lane 0's output registers, and that path missed by
132.3 ps. The aim stays at 20 ps.

The constraints' new clock-path limit of 90 ps also sets the tree builder's aim at the
registers, 69.3 ps at SS instead of 37.5 ps. The lane then came out with fewer hold buffers (376)
and more setup in the flow (+148 ps against +110 ps), and the limit was kept as the aim.

Flat timing
-----------

Flat timing read hold inside a lane within 0.01 ps of the lane alone over the worst 500
endpoints in every mode and lane, since the lane's clock pin delays launch and capture alike, so
the lane's hold margin for its place in the cluster is dropped. The flat check's worst hold of
Release 1.2, +9.0 ps on ``nz_data[401]``, came from the check itself: the constraints' reference
register for the port budgets was the mean over the lanes' registers as well, 14.54 ps before the
top's own mean. The check now takes the top's registers alone, as the cluster's sign-off does,
and reads +11.7 ps on Release 1.2.

Layouts of make signoff
-----------------------

One ``make signoff`` on a clean checkout of 1c1b701, brought to 31b787c before the cluster's
sign-off run started (that commit changes the top's shift constraints alone, which no layout
step reads), built both levels (14:44 to 16:23 UTC, exit 2). The lane's whole run gives SIGNOFF
PASS with 29 checks. The cluster's passes 29 checks and fails ``record`` alone: its cell area
(5,977.6 against 6,535.6 um2) and wire length (502,690 against 516,420 um) moved more than 2%
from the figures of Release 1.2. The lane's record run and the cluster's (``signoff run --only
... --record`` on the same layouts) renewed ``runs/signoff.csv``; the lane's finished before its
whole run compared, the cluster's after. Of the project's checks all pass but ``make
clock-slew`` at the cluster. Figures from the whole sign-off runs, the project's checks and
``make clock-census``:

============================================== ================ ================
Figure                                         Release 1.2      This build
============================================== ================ ================
lane hold buffers (at SI, at D)                3,426 (1,707,    376 (15, 333)
                                               1,529)
top hold buffers (at SI, at D)                 10,072 (3,980,   2,655 (139,
                                               4,412)           2,164)
lane setup at SS, hold at FF                   +107.8, +11.8    +157.0, +12.6
cluster setup at SS, hold at FF                +22.7, +14.4     +23.2, +11.8
flat timing setup at SS, hold at FF            +21.9, +9.0      +22.8, +11.8
lane clock: mean insertion, spread at SS       274, 36.7        326, 54.3
top clock: mean insertion, spread at SS        515, 56.6        570, 73.2
worst clock transition, lane and top at SS     79, 113          65, 107
lane standard cells, clock network (mW)        6.30, 1.40       6.84, 1.91
top standard cells, clock network (mW)         5.85, 1.63       5.82, 1.75
lane cell area, placed instances               4,657, 30,708    4,495, 27,882
SLVT share, lane and top                       0.7%, 11.1%      0.9%, 20.0%
lane drop VDD, VSS                             0.376%, 0.373%   0.376%, 0.404%
============================================== ================ ================

The worst transitions at the top, 107.1 ps at SS and 93.2 ps at TT, are on three clock pins at
the end of long wires: the inputs of the trunk buffers ``clkbuf_4_1_0_core_clk`` (107.1 ps) and
``clkbuf_4_2_0_core_clk`` (94.7 ps) and the clock input of ``u_mbist.u_operand_gate.u_icg_copy3``
(92.7 ps), over the 90 ps limit, so ``make clock-slew`` fails at the cluster and the miss stands in ``signoff/pending``.
The tree builder sizes its leaves to the limit but not the trunk's wires, and the routed ECO's
repair leaves clock nets alone. The flat check's hold of +11.8 ps is the lane's own path, now that
the check takes the top's registers for the port budgets' reference (+9.0 ps before, on a
cluster input).

Clock gate copies and power
---------------------------

The lane's whole run gives 6.84 mW of standard-cell power at the workload against 6.30 mW in
Release 1.2, and the clock network 1.91 mW of it against 1.40 mW. Two lanes built with fewer
copies of the clock gates, each through ``--only power`` of sign-off, show where it goes:

========================================= ========= ========= ========= =========
Lane, standard cells at the workload       Release   This      Copies    No
(mW, sign-off ``power``)                   1.2       release   of 96     copies
========================================= ========= ========= ========= =========
clock gates                                40        171       84        40
clock tree buffers (tree stage)            340       483       324       326
clock network                              1.398     1.907     1.599     1.506
hold buffers                               0.081     0.007     0.005     0.006
other cells                                4.821     4.929     4.927     4.925
standard cells in all                      6.300     6.843     6.531     6.437
hold buffers in the netlist                3,426     376       506       433
setup in the flow's report (ps)            86.6      148.3     167.9     142.4
hold in the flow's last report (ps)        11.2      12.9      12.9      9.9
========================================= ========= ========= ========= =========

The hold buffers drew little power in Release 1.2 (0.08 mW), so removing them gives back area
(the lane's cell area fell from 4,657 to 4,495 um2) but not power. Each copy of a clock gate
and the buffers below it cost about 3 uW, and even without copies the tree draws 0.1 mW more
than Release 1.2's, whose leaves aimed at 37.5 ps instead of 69 ps and whose gates were
``ICGx1``. The other cells draw 0.1 mW more after the setup repair's aim of 80 ps. The power
target is missed in all three lanes; the build without copies comes closest, at 2.2% over.

Cluster setup
-------------

The cluster's worst setup path in the whole run is still an input path, ``nz_data[233]`` to
``u_distributor.u_input.in_ready`` at +23.2 ps (func, SS), followed by ``nz_data[233]`` to
``token_pending`` (+28.0 ps) and ``x_valid`` to ``u_xbcast.segment_loaded`` (+63.9 ps):

::

                              0.5600    1.1278 ^ input external delay
     1    0.4488    0.0240    0.0579    1.1876 ^ hold24926/Y (HB3xp67_ASAP7_75t_R)
                                        1.6481   data arrival time
    16    9.6213    0.0376    0.0450    1.7245 ^ clkbuf_leaf_58_core_clk/Y (BUFx5_ASAP7_75t_R)
                              0.0000    1.6851   clock reconvergence pessimism
                                        0.0232   slack (MET)

The input delay counts from the reference register of the mean arrival (567.8 ps, late), and the
capture register's clock arrives at 475.1 ps (early): the two clock paths share only the first
buffers and earn no reconvergence credit, so the 5% derate on each side takes about 52 ps of the
93 ps between them. The top's insertion delay rose from 515 to 570 ps (mean at SS) with the
copies of the clock gates, and the net of ``nz_data[233]`` carries a 58 ps delay cell that hold
repair put ahead of the fan-out, for the register that takes the bit directly. The channels
between the lanes hold cells of the x broadcast and the collector, but none of the worst setup
paths passes through them, so the columns were not fenced.

Three attempts aimed at the cluster's setup target of +50 ps: the top's input registers clocked
25 ps early (``x_valid`` to ``x_ready`` then missed by 17.6 ps in the flow), a setup aim of 50 ps
at the top (a chain of slew buffers left -132.3 ps in the flow), and the layout kept, +23.2 ps
at sign-off. The target stays open; a shorter path from the clock pin to the lanes, which would
let the top's registers sit earlier, and a hold delay on the branch of the direct register
alone are the next steps.
