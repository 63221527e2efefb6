Clock slew at the top, and Release 1.3
======================================

The layouts of ``runs/25_clock_structure.rst`` met every sign-off limit, but the project's own
``make clock-slew`` found three clock pins of the top over the constraints' clock-path limit of
90 ps at SS. This record gives the cause, the ECO step that removes it, and the clean ``make
signoff`` of Release 1.3.

The miss
--------

On the layout of ``make signoff`` on 1c1b701 (sign-off's SS parasitics, func mode):

========================================== ============ ====================================
Clock pin                                  Slew at SS   Net, driver
========================================== ============ ====================================
``clkbuf_4_1_0_core_clk/A``                107.1 ps     ``clknet_3_1_0_core_clk``, ``BUFx8``
``clkbuf_4_2_0_core_clk/A``                94.7 ps      same net
``u_mbist.u_operand_gate.u_icg_copy3/CLK`` 92.7 ps      ``clknet_leaf_37_core_clk``, ``BUFx8``
========================================== ============ ====================================

The driver of ``clknet_3_1_0_core_clk`` stands in the east column at (178, 234) um, beside
lane 1, and its two sinks in the channels above and below that lane, at (150, 287) and
(148, 188). A lane's abstract blocks M1 to M6 and leaves only the vertical M7 over it, so the
routed net runs east and south to the lower channel, west along it on M6, and north over the lane
on M7 to the upper buffer: about 180 um to the far sink, where the two points lie 82 um apart.
The driver's own output reads 65 ps; the rest is the wire. The clock gate copy of the BIST
operand gate stands in the channel above lane 2, 71 um above the leaf buffer that drives it and
its three sister copies in the channel below. The tree builder estimates clock wires as straight
lines and cannot see the detour.

A larger driver does not cure it. With both drivers (``clkbuf_3_1_0_core_clk`` and
``clkbuf_leaf_37_core_clk``) swapped in one timing session on sign-off's SS parasitics, the three
pins read (ps):

================= =========================== =========================== ===================
Both drivers      ``clkbuf_4_1_0_core_clk/A`` ``clkbuf_4_2_0_core_clk/A`` ``u_icg_copy3/CLK``
================= =========================== =========================== ===================
``BUFx8`` (built) 107.1                       94.7                        92.7
``BUFx12f``       94.6                        81.1                        78.0
``BUFx16f``       90.5                        76.6                        73.4
``BUFx24``        87.6                        73.6                        70.8
================= =========================== =========================== ===================

Even the largest buffer leaves the first pin 2.4 ps under the limit before any rerouting.

The ECO step
------------

The routed ECO now reads the slew at every clock pin on the routed parasitics before its hold
repair, and gives each net with a sink over the aim a second driver: a copy of its buffer beside
the first, on the same input net, taking the worst sink and every sink nearer to it than to the
driver. Each wire then runs to one side of the lane only. It runs up to two rounds, each on the
parasitics of the last, and the hold repair follows (``flow/common/eco.tcl``).

The first build used an aim of 85 ps. It split three nets, and the flow's extraction then read
84.6 ps at the worst clock pin, the input of a clock gate copy of the distributor's lane 0 tail
word. On the earlier layout sign-off had read 89.4 ps at that pin where the flow read 84.8 ps.
Over all 6,704 clock input pins of that layout, sign-off's SS parasitics read a mean 2.1 ps
faster than the flow's extraction, with the pins spread from 5.6 ps faster to 8.2 ps slower
(``clkbuf_5_0__f_core_clk/A``: 73.7 ps in the flow, 81.9 ps at sign-off). The aim was therefore
set to 80 ps, 10 ps under the limit.

With 80 ps the ECO split four nets in one round, and the second round found none over the aim:

=========================== =================================== ==================== ==========
Net                         Worst sink (flow's extraction)      Copy                 Sinks moved
=========================== =================================== ==================== ==========
``clknet_1_0_0_core_clk``   ``clkbuf_2_1__f_core_clk/A``, 85.1  ``BUFx16f``          1
``clknet_3_1_0_core_clk``   ``clkbuf_4_1_0_core_clk/A``, 107.4  ``BUFx8``            1
``clknet_leaf_20_core_clk`` tail gate copy 3 of lane 0, 84.6    ``BUFx8``            1
``clknet_leaf_37_core_clk`` ``u_mbist...u_icg_copy3/CLK``, 91.2 ``BUFx8``            1
=========================== =================================== ==================== ==========

The lane, whose slowest clock pin reads 65 ps, gets no split, and its final DEF is byte for byte
that of the earlier build. At the top the flow's own reading at SS, func mode, on its extraction
went from +10.4 to +20.6 ps of setup (mbist +14.8 to +25.2 ps, shift unchanged at +484.0 ps); the
worst hold after the ECO is 12.82 ps as before. A sign-off run of the figure checks on this
layout (``--only placement,size,slack,routing``) read setup +30.0 ps, hold +11.8 ps, cell area
5,974.9 um2 and wire length 503,390 um, within the record's tolerances of the figures in
``runs/signoff.csv``, and the clock slew script on that run's parasitics read 81.8 ps at SS,
66.3 ps at TT and 61.5 ps at FF in every mode.

Release 1.3
-----------

One ``make signoff`` on a clean checkout of 8fe5e21 (build folder empty, 4 threads) built both
levels from synthesis, ran both whole sign-off runs and every project check (17:54 to 20:45 UTC,
exit 0). Both layouts are the experiment's, byte for byte (the final DEFs' MD5 equal). The
lane's whole run gives SIGNOFF PASS with 29 checks, and the cluster's SIGNOFF PASS with 30
checks, ``record`` among them against the figures that ``runs/signoff.csv`` holds from the
1c1b701 layouts (setup moved from +23.2 to +30.0 ps, inside the record's 25 ps, cell area and
wire length by 0.05% and 0.14%). ``make clock-slew`` passes at both levels in every mode and at
every corner, and ``make handoff`` (14 files a level, both manifests PASS), ``make port-model``
(every port within 1.3 ps of flat timing), ``make clock-report``, ``make pin-table`` and ``make
drop-map`` ran on the same build afterwards. ``signoff run --release`` on the same layouts, each
level in a folder of its own, gives SIGNOFF PASS at both levels again (lane 29 checks, cluster
30, 20:58 to 22:38 UTC). ``make test`` passed 9 of 9 steps in 1,226 s on a clean clone of 8fe5e21
with an empty HOME, and in 1,261 s on 8bf691e, each while sign-off runs shared the machine.

============================================== ================ ================ ================
Figure                                         Release 1.2      1c1b701 build    Release 1.3
============================================== ================ ================ ================
lane hold buffers (at SI, at D)                3,426 (1,707,    376 (15, 333)    376 (15, 333)
                                               1,529)
top hold buffers (at SI, at D)                 10,072 (3,980,   2,655 (139,      2,656 (139,
                                               4,412)           2,164)           2,164)
lane setup at SS, hold at FF                   +107.8, +11.8    +157.0, +12.6    +157.0, +12.6
cluster setup at SS, hold at FF                +22.7, +14.4     +23.2, +11.8     +30.0, +11.8
flat timing setup at SS, hold at FF            +21.9, +9.0      +22.8, +11.8     +25.6, +11.8
lane clock: mean insertion, spread at SS       274, 36.7        326, 54.3        326, 54.3
top clock: mean insertion, spread at SS        515, 56.6        570, 73.2        541, 52.0
worst clock transition, lane and top at SS     79, 113          65, 107          65.0, 81.8
lane standard cells, clock network (mW)        6.30, 1.40       6.84, 1.91       6.84, 1.91
top standard cells, clock network (mW)         5.85, 1.63       5.82, 1.75       5.84, 1.77
lane cell area, placed instances               4,657, 30,708    4,495, 27,882    4,495, 27,882
top cell area, placed instances                6,536, 53,104    5,978, 46,486    5,975, 46,449
SLVT share, lane and top                       0.7%, 11.1%      0.9%, 20.0%      0.9%, 20.0%
lane drop VDD, VSS                             0.376%, 0.373%   0.376%, 0.404%   0.376%, 0.404%
top drop VDD, VSS                              0.875%, 0.978%   0.887%, 0.976%   0.887%, 0.976%
============================================== ================ ================ ================

The four splits also shortened the top's tree: the mean insertion at SS fell from 570 to 541 ps
and the spread at the registers from 73.2 to 52.0 ps, since one of the split nets
(``clknet_1_0_0_core_clk``) sits at the tree's first level and another
(``clknet_3_1_0_core_clk``) at its third. The lanes' clock pins now spread over 37.3 ps at SS
(20.9 ps before), within the timing of both levels. The worst setup path of the cluster is still
``nz_data[233]`` to ``u_distributor.u_input.in_ready``, at +30.0 ps; the cluster's setup target of
+50 ps stays missed, with the three attempts of ``runs/25_clock_structure.rst``. The lane's
standard-cell power, 6.84 mW against 6.30 mW, also stays missed. The top's standard cells draw
5.838 mW against 5.845 mW in Release 1.2 (the sum over the power report's instances), which meets
that target by 7 uW.
