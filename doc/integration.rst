Integration notes
=================

The cluster ``spmv_cluster`` is delivered as a hard macro for chip integration. The accelerator
places 16 copies of it on the chip's bump grid. Each copy contains four placements of the lane
``spmv_lane``, which is hardened once and is not used outside the cluster. The ports, registers
and their behaviour are specified in the interface document, and the floorplan, clocks and
budgets in the plan.

Views
-----

The layouts are built from a clean checkout by ``make signoff``, which also runs both whole
sign-off runs and the project's own checks. ``make handoff`` then collects the views of both
levels into ``build/handoff/spmv_lane`` and ``build/handoff/spmv_cluster``. It builds no layout
again: it reads the layouts as the whole sign-off runs read them, and fails where a run is
missing. Figures that rest on the SRAM macros' single typical view are estimates.

=============== =========== ============================================== ===============================
View            Level       Content                                        Source
=============== =========== ============================================== ===============================
GDS             both        layout; the cluster's with the lane merged in  routed results folder
database, DEF   both        routed OpenROAD database and its DEF           routed results folder
netlist         both        Verilog after routing, scan chains stitched    routed results folder
LEF             lane        outline, pins, obstructions, M6 power pins     ``make lane-views``
Liberty         lane        slow, typical and fast corners                 ``make lane-views``
LEF             cluster     outline, pins, obstructions, M9 power pins     written by ``make handoff``
Liberty         cluster     slow, typical and fast corners                 written by ``make handoff``
SPEF            both        one file a corner (SS, TT, FF)                 the whole sign-off run's
                                                                           extraction
SDC             both        constraints for the modes func, shift, mbist   in the repository
=============== =========== ============================================== ===============================

How the views are tied to the signed-off layout: each whole sign-off run records the SHA-256 of
every file it reads (its ``report.json``, section inputs). ``scripts/handoff_check.py`` compares
the DEF, GDS and constraints of each level, and the lane's LEF and Liberty, with the hashes that
the runs recorded, and copies a file only if they are equal. Each level's folder gets a
``MANIFEST`` with the runs' verdicts and each file's source and hash, and the whole hand-off a
``SHA256SUMS``. The check was seen to fail on a GDS with one byte changed, on a missing run, and
on a file that a run did not record. The database and the netlist are not recorded by the runs,
so they are hashed into the manifest without that comparison. On the build of ``make signoff`` on
commit d17a11e (Release 1.6), ``make handoff`` copied 14 files for each level, and both
manifests record their run's verdict, PASS.

Each Liberty view is written in a session with its corner alone loaded, from constraints without
a driving cell, and the cluster's from the sign-off run's parasitics of that corner. The check
reads each view session's log and fails if another corner was loaded. The sign-off runs' SS, TT
and FF parasitics are the same file at each level, because the extraction does not vary with
the corner. The lane's Liberty views are those that the cluster's run read, written from the
flow's own extraction of the lane. Writing the views leaves out path exceptions with
``-through`` or ``-to``, and case analysis on ``scan_en`` and ``mbist_en`` is not seen inside
a view. The view's delay arcs carry no derate, while its checks do: the level above applies its
own derates to the view. ``rs_data[127:96]`` are tied low and have no timing arcs.

A level's GDS is written without time stamps, so the same DEF always gives the same file. The
cluster's netlist instantiates ``spmv_lane`` four times and the two SRAM macro types of the top.
A flat timing run reads the cluster netlist and parasitics together with the lane's under each
lane instance (``make flat-timing``).

The cluster's Liberty views are what integration times the cluster by. ``make port-model`` times
its ports with the slow and the fast view against flat timing of the cluster with its four
lanes, both on the whole sign-off runs' parasitics, in func mode, with port delays of 0 ps from
the edge at the clock port, BUFx4 drivers and 10 fF loads (``scripts/port_model_compare.py``,
on the layouts of ``make signoff`` on commit d17a11e, Release 1.6). An input's setup slack is
the largest external delay it allows, and a negative hold slack the least external delay it
needs. The check fails above 5 ps of difference.

===========  =====  ========================  =========  ==========  =================
check        ports  quantity                  flat (ps)  model (ps)  model - flat (ps)
===========  =====  ========================  =========  ==========  =================
setup at SS  nz_*   input to register slack   1112.5     1112.5      0.0
setup at SS  nz_*   register to output slack  284.8      284.3       -0.5
setup at SS  nz_*   clock to output           925.2      925.7       0.5
setup at SS  x_*    input to register slack   1120.8     1120.5      -0.3
setup at SS  x_*    register to output slack  304.8      304.2       -0.6
setup at SS  x_*    clock to output           905.2      905.8       0.6
setup at SS  rs_*   input to register slack   1057.8     1057.5      -0.3
setup at SS  rs_*   register to output slack  356.3      355.6       -0.7
setup at SS  rs_*   clock to output           853.7      854.4       0.7
setup at SS  ahb_*  input to register slack   1437.1     1437.0      -0.1
setup at SS  ahb_*  register to output slack  1686.7     1686.7      0.0
setup at SS  ahb_*  clock to output           273.3      273.3       0.0
hold at FF   nz_*   input to register slack   -189.5     -189.3      0.2
hold at FF   nz_*   register to output slack  424.8      424.5       -0.3
hold at FF   nz_*   clock to output           434.8      434.5       -0.3
hold at FF   x_*    input to register slack   -189.1     -188.9      0.2
hold at FF   x_*    register to output slack  316.7      316.6       -0.1
hold at FF   x_*    clock to output           326.7      326.6       -0.1
hold at FF   rs_*   input to register slack   -181.3     -181.2      0.1
hold at FF   rs_*   register to output slack  288.7      288.6       -0.1
hold at FF   rs_*   clock to output           298.7      298.6       -0.1
hold at FF   ahb_*  input to register slack   -11.4      -11.4       0.0
hold at FF   ahb_*  register to output slack  79.1       79.1        0.0
hold at FF   ahb_*  clock to output           89.1       89.1        0.0
===========  =====  ========================  =========  ==========  =================

Placement
---------

The die is a multiple of 50 um on each side, 200 by 400 um with the lane as it is placed now,
and the routed DEF gives the size. Bump centres of the chip lie at (25 + 50i, 25 + 50j) um from the
origin of its bump grid. The cluster's lower left corner must lie at a multiple of 50 um from
that origin, and at an x that is a multiple of 100 um, so that the cluster's VDD bump columns
fall on the chip's VDD columns. The cluster uses every metal layer to M9, M8 and M9 for power
alone, so chip signals cannot cross it.

Pins
----

Every signal pin of the cluster is a 0.084 by 0.024 um shape on M4 on the west and east edges,
and a 0.024 by 0.084 um shape on M5 on the north edge. The pins of ``nz_data``, ``x_data`` and
``rs_data`` stand at a pitch of 0.096 um. The south edge has no pins. ``make pin-table`` reads
the routed DEF of each level and writes its pins by bus, edge and layer, with the first and last
offset and the pitch, to ``build/doc/pins_cluster.rst`` and ``build/doc/pins_lane.rst``. An offset is the distance in um
along the edge from the die's lower left corner to the pin's centre. The cluster's 1,070 signal
pins in the routed layout of ``make signoff`` on commit d17a11e are grouped
below by interface.

===== ===== ===== ===================== ===============================================================
Edge  Layer Pins  Offsets, um           Ports
===== ===== ===== ===================== ===============================================================
west  M4    129   355.212 to 367.500    ``nz_data[127:0]``, ``nz_keep[0]``
west  M4    129   257.964 to 277.452    ``nz_data[255:128]``, ``nz_keep[1]``
west  M4    262   185.676 to 213.228    ``nz_valid``, ``nz_ready``, ``nz_kind``, ``x_data``, ``x_valid``,
                                        ``x_ready``
west  M4    129   169.548 to 182.700    ``nz_data[383:256]``, ``nz_keep[2]``
west  M4    129   73.260 to 85.548      ``nz_data[511:384]``, ``nz_keep[3]``
north M5    88    2.028 to 47.340       ``ahb_*`` other than those of the next row, ``fabric_clk``, ``fabric_rst_n``
north M5    27    96.780 to 99.564      ``ahb_hprot``, ``ahb_hburst``, ``ahb_haddr[31:12]``
north M5    46    100.236 to 197.964    ``core_rst_n``, ``scan_*``, ``mbist_*``
north M5    1     100.908               ``core_clk``, above the lanes' clock pins
east  M4    130   197.580 to 209.964    ``rs_ready``, ``rs_valid``, ``rs_data``
===== ===== ===== ===================== ===============================================================

The nonzero pins of slot k lie level with the upper part of lane k, lane 0 being the
northernmost. The supply pins are the M9 straps described under Power.

Port budgets
------------

Each port is timed against one clock, and the inputs and outputs of a group have the same
external delay. For an input it is the time outside the cluster from the launching clock edge
to the pin, and for an output the time outside from the pin to the capturing edge. The minimum external delay
is 0 at every port. Both count from the mean arrival of the clock edge at the cluster's
registers, not from its clock pin. The cluster's Liberty views carry that insertion delay, and
the measured arrivals are given under Clocks. Every input is driven by a BUFx4_ASAP7_75t_R and
every output loaded with 10 fF.

========== ======== ======== ======== ==========================================================
Clock      func     mbist    shift    Ports
========== ======== ======== ======== ==========================================================
core_clk   560 ps   560 ps   3,000 ps ``nz_data``, ``nz_kind``, ``nz_keep``, ``nz_valid``, ``nz_ready``,
                                      ``x_data``, ``x_valid``, ``x_ready``
core_clk   500 ps   500 ps   3,000 ps ``rs_ready``, ``rs_data``, ``rs_valid``
fabric_clk 1,000 ps 1,000 ps 3,000 ps ``ahb_*``
core_clk   375 ps   375 ps   3,000 ps ``scan_en``, ``scan_mode``, ``mbist_en``, ``mbist_done``, ``mbist_fail``,
                                      ``scan_in[18:0]``, ``scan_out[18:0]``
fabric_clk 600 ps   600 ps   3,000 ps ``scan_in[19]``, ``scan_out[19]``
========== ======== ======== ======== ==========================================================

In func and mbist ``core_clk`` has a period of 1,250 ps and ``fabric_clk`` of 2,000 ps. In shift
both have 10,000 ps, and every port takes 30% of it. The test ports take 30% of their clock's
period in every mode. Case analysis holds ``scan_en``, ``scan_mode`` and ``mbist_en`` at 0 in
func, ``scan_en`` and ``scan_mode`` at 0 in mbist, and ``scan_mode`` at 1 in shift. A port held
by case analysis has no timed path in that mode, so ``scan_en`` is timed in shift alone, and
``mbist_en`` in mbist, at ``core_clk``, and in shift. In shift ``scan_en`` has its budget against both clocks,
since it reaches the registers of both domains, and is timed to every SE and TE pin of the
cluster and to the lanes' ``scan_en`` pins, whose checks the lanes' timing views carry. Every mode limits the transition on clock paths to 90 ps.
``core_rst_n`` and ``fabric_rst_n`` have no external delay, and their paths into the reset
synchronizers are bounded to 1,250 ps with no hold check.

Clocks
------

``core_clk`` runs at 800 MHz and ``fabric_clk`` at 500 MHz, asynchronous to each other. In scan
shift both are driven at 100 MHz. Every path between the two domains inside the cluster ends in
a two-stage synchronizer or in data held stable by the request and acknowledge handshake, so no
chip-level relation between the clocks is needed.

Each clock enters at one pin on the north edge and drives a tree of the cluster's own. The
``core_clk`` tree also drives the clock pins of the four lanes, each with its own tree behind
it, whose insertion delay the lane's Liberty views carry. The trees are built of ``BUFx4f`` to
``BUFx24`` buffers and ``ICGx1`` clock gates, the top's gates copied among their registers, and
every mode limits the transition anywhere on a clock path to 90 ps. The lanes' clock pins lie on
one vertical line below the ``core_clk`` pin and are driven from a spine of fixed buffers, a tap
beside each pin, a driver for each pair of taps and a root between the pairs ("Ogaki-SpMV cluster
plan", section Top tree and spine). Where a routed clock wire of the top
has to run round a lane, the layout's ECO gives the net a second driver ("Ogaki-SpMV cluster
plan", section Transition limit); in this layout one net has one. The
slowest clock pin reads 76.6 ps at SS at the top and 73.0 ps in the lane (``make clock-slew``). ``make clock-report``
measures the arrival of the rising edge at the clock pins of the registers that capture the
inputs or launch the outputs of each port group, and at every register of each clock. It reads
the routed cluster (``6_final.def`` of the layout of ``make signoff`` on commit d17a11e) with
the parasitics of that layout's whole sign-off run, the lanes by their Liberty views, and the
constraints of each mode, at SS and at FF. The figures below are late arrivals in ps, from the
cluster's clock pin and including the constraints' 5% late derate. Skew is the latest arrival
less the earliest. Rows are in func unless another mode is named.

============================================ ========== ===== ===== ===== ===== ===== ===== ===== ===== =====
Registers                                    Clock      Count SS    SS    SS    SS    FF    FF    FF    FF
                                                              min   mean  max   skew  min   mean  max   skew
============================================ ========== ===== ===== ===== ===== ===== ===== ===== ===== =====
nonzero stream, ``nz_*``                     core_clk   985   478.3 488.7 512.1 33.8  266.0 274.9 295.3 29.2
x load, ``x_*``                              core_clk   270   478.6 485.2 492.3 13.8  266.5 270.4 278.8 12.3
row sums, ``rs_*``                           core_clk   202   482.7 487.5 500.4 17.7  264.5 270.7 287.6 23.1
all port registers above                     core_clk   1,455 478.3 487.9 512.1 33.8  264.5 273.4 295.3 30.7
``scan_*``, ``mbist_en``, in shift           core_clk   37    477.2 486.7 506.0 28.9  263.7 272.3 292.7 29.0
``mbist_done``, ``mbist_fail``, in mbist     core_clk   2     498.1 498.3 498.4 0.3   287.9 288.1 288.3 0.3
every register                               core_clk   5,990 470.7 489.0 514.3 43.7  257.1 273.3 295.6 38.5
clock pins of the lanes                      core_clk   4     253.0 260.4 267.7 14.7  147.8 154.6 161.4 13.6
clock pins of the top's memory macros        core_clk   3     498.9 504.4 509.9 11.0  273.4 279.3 286.8 13.4
AHB-Lite, ``ahb_*``                          fabric_clk 91    73.9  89.4  106.1 32.2  35.9  43.9  52.9  17.0
``scan_*[19]``, in shift                     fabric_clk 2     74.3  85.9  97.5  23.2  36.3  42.0  47.7  11.4
every register                               fabric_clk 108   73.9  88.1  106.1 32.2  35.9  43.2  52.9  17.0
============================================ ========== ===== ===== ===== ===== ===== ===== ===== ===== =====

The chains of lanes 0 to 3 begin and end at the lanes' pins, so their scan ports count with the
lanes' clock pins. The report fails when a clock that it is given has no register, or a port
group has no register on any of its clocks, as with a misspelt clock name.

Resets
------

Both resets are active low. Each is asserted asynchronously and released through a two-stage
synchronizer in its own domain inside the cluster, so it needs no synchronization outside. Each
reset input must change away from the rising edge of its clock, so that the cycle counts below
hold. The behaviour of each reset is specified in the interface document ("Interface of the
Ogaki-SpMV cluster", section Resets).

================= ========== ====== ================================================================
Synchronizer      Clock      Stages Releases
================= ========== ====== ================================================================
core reset        core_clk   2      the top's core domain at the second edge after ``core_rst_n`` rises
lane reset        core_clk   2      its lane two edges later, one synchronizer placed at each lane
fabric reset      fabric_clk 2      the register block at the second edge after ``fabric_rst_n`` rises
================= ========== ====== ================================================================

After ``core_rst_n`` rises, ``core_ready`` is set at the third ``core_clk`` edge and reaches
STATUS[0] within 3 ``core_clk`` and 3 ``fabric_clk`` cycles. The lanes leave reset at the fourth
edge, and ``nz_ready`` and ``x_ready`` stay low until then and rise without other input within 8
edges. While ``core_rst_n`` is low, ``nz_ready``, ``x_ready`` and ``rs_valid`` are low, from the
cycle in which it falls. After ``fabric_rst_n`` rises, a transfer whose address phase ends at or
before the second ``fabric_clk`` edge is ignored with an OKAY response and read data 0, and one
that ends at the third edge or later is carried out. Either reset can be applied alone, and the
two may overlap in any way.

================ ==================================================
Reset            Minimum time low, with both clocks running
================ ==================================================
``core_rst_n``   16 ``core_clk`` cycles and 6 ``fabric_clk`` cycles
``fabric_rst_n`` 8 ``fabric_clk`` cycles and 6 ``core_clk`` cycles
================ ==================================================

These lengths clear every pipeline and handshake that each reset must clear, as derived in the
plan ("Ogaki-SpMV cluster plan", section Minimum reset lengths). The testbench's reset run
(``+test=reset``) applies each reset alone in mid-traffic and both together at these lengths,
with an access and a beat in the first cycle after each reset ends, and passes on the current
RTL in the whole sign-off run of ``make signoff`` on commit d17a11e. A core reset follows
every memory BIST run before the next stream.

Power
-----

The cluster has one supply, VDD and VSS, which enters only at bumps. Bump centres lie at
(25 + 50i, 25 + 50j) um from the cluster's lower left corner, with i = 0 to 3 and j = 0 to 7, and
each bump site is a 16 um square. VDD is at the sites where i + j is even and VSS where it is odd,
so every bump column carries both nets in turn.

=== ========= ========= ========= =========
j   i = 0     i = 1     i = 2     i = 3
=== ========= ========= ========= =========
7   VSS       VDD       VSS       VDD
6   VDD       VSS       VDD       VSS
5   VSS       VDD       VSS       VDD
4   VDD       VSS       VDD       VSS
3   VSS       VDD       VSS       VDD
2   VDD       VSS       VDD       VSS
1   VSS       VDD       VSS       VDD
0   VDD       VSS       VDD       VSS
=== ========= ========= ========= =========

The cluster's power pins are its M9 straps, 1.5 um wide and alternating VDD and VSS at a 2.5 um
pitch over the whole die, the first VDD strap centred 1.25 um from the west edge. Each bump site
covers three straps of its own net and three of the other, and must connect to its own net's
three only. The cluster ends at M9, and the pads, the V9 cuts and the bumps belong to the chip.
The bump map is ``flow/cluster/bumps.tcl``, from which the grid script draws the straps and
``scripts/bump_sources.tcl`` writes the feed points of the sign-off drop analysis.

A cluster must be placed at an origin whose x and y are multiples of 50 um with (x + y) / 50 um
even, in orientation R0 or R180, on a chip bump map that alternates the nets in the same
checkerboard. A cluster mirrored in x or y, or placed at an odd sum, puts every bump of one net on
the other net's straps.

Static IR drop is at most 0.8% of the supply in the lane and 1.6% at the cluster level at the
power of the sustained dense-band workload, which together keep the drop within 3% at 1.25 times
that power. These figures count from the M9 straps under the bumps. Each SRAM macro counts with
at least the specification's power for the drop analysis (2.6 mW per 64x256, 1.8 mW per 256x64,
1.1 mW per 128x64 at 800 MHz), so the drop figures are estimates.

Drop at the workload's power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop from the whole sign-off runs of ``make signoff`` on commit d17a11e, at the power of
the dense-band run (``+test=workload``), each level fed at the points that
``signoff/spmv_cluster.bumps.toml`` or the lane's M6 pins give. The 1.25 times figures are the
same drop scaled, since static drop is linear in current. The lane's drop adds to the cluster's
within a lane, so the last column adds the two worst figures of each rail.

===== ====== ============== ===================================== ========= =====================
Rail  Level  Drop           Worst location                        x 1.25    Lane and cluster, x 1.25
===== ====== ============== ===================================== ========= =====================
VDD   lane   0.376%, 2.6 mV x buffer A's pins (44, 65)            0.470%    1.56% of 3%
VSS   lane   0.373%, 2.6 mV x buffer A's pins (44, 65)            0.466%    1.69% of 3%
VDD   top    0.874%, 6.1 mV row-pointer buffer (4, 300)           1.093%
VSS   top    0.976%, 6.8 mV row-pointer buffer (4, 300)           1.220%
===== ====== ============== ===================================== ========= =====================

Limits: 0.8% for the lane and 1.6% for the cluster at the workload's power, 3% for both together
at 1.25 times it. The power that each analysis counted, from the runs' power reports (typical
corner, activity of the workload run):

========================================== ================== ===================
Part                                       Lane (mW)          Cluster (mW)
========================================== ================== ===================
standard cells                             6.16               6.09
``fakeram7_64x256``, 2 in each lane        2 x (2.28 + 2.6)
``fakeregfile_128x64``, 3 in a lane, 1 top 3 x 4.44           4.43
``fakeram_256x64``, 2 in the top                              2 x (2.28 + 1.8)
lanes, each at its own run's figure                           4 x 29.24
total                                      29.24              135.66
========================================== ================== ===================

A macro's figure is what its Liberty view gives at the workload's activity, plus the added
figure named after it, which brings it to at least the specification's power; the register
files' views alone give four times theirs. ``make drop-map`` draws a map of each level and rail
from the run's ``ir/NET.voltage.csv`` (``scripts/drop_map.py``); the maps in ``doc/images`` are
of the cluster. The grids are drawn by ``flow/lane/pdn.tcl`` and ``flow/cluster/pdn.tcl``, the
bump map by ``flow/cluster/bumps.tcl``, and the grid stage checks the straps under every bump
with ``flow/cluster/grid_check.tcl``.

Scan
----

The design is full scan with 20 chains, which shift at 100 MHz with ``scan_en`` and
``scan_mode`` high. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 are the
lanes' own, ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` being the four chains of lane k, and
chains 16 to 19 are the cluster's own. No chain crosses a clock domain, so 19 chains shift on
``core_clk`` and chain 19 alone, which holds the fabric-domain flip-flops, on ``fabric_clk``.
The chains are stitched along the built clock tree, so that neighbours share their leaf net, and
their order is given by the routed netlist. The 12 flip-flops of the reset synchronizers are in
no chain. Every clock gate is opened by ``scan_en`` during shift. ``scan_mode`` is held high in
shift as the constraints assume, but it drives no logic in the routed netlists. Capture is the
functional mode with ``scan_en`` low, and the shift mode times ``scan_en`` itself.

The lengths below are traced through the routed netlists of both levels of the layout named
under Clocks, and the shift simulation of ``make scan-shift`` on the same netlists shifted 4,088
cycles at 10 ns through all 20 chains and found each length and polarity equal to the trace.

=========== ======================================= ========== ========================== ========
Chains      Ports                                   Clock      Flip-flops in each         Output
=========== ======================================= ========== ========================== ========
4k, 4k+1    ``scan_in``, ``scan_out`` of lane k     core_clk   1,250                      true
4k+2, 4k+3  ``scan_in``, ``scan_out`` of lane k     core_clk   1,249                      inverted
16          ``scan_in[16]``, ``scan_out[16]``       core_clk   2,012                      true
17, 18      ``scan_in[18:17]``, ``scan_out[18:17]`` core_clk   2,011                      inverted
19          ``scan_in[19]``, ``scan_out[19]``       fabric_clk 106                        true
=========== ======================================= ========== ========================== ========

That is 26,132 scan flip-flops, and a full load or unload takes 2,012 shift cycles. A chain
whose output is inverted delivers the complement of the bits shifted in, because the scan
flip-flops drive their next stage from an inverting output.

Memory BIST
-----------

Memory BIST tests all 23 SRAM macros at ``core_clk`` with March C-, on every macro at once. It
is controlled by the port ``mbist_en`` and reports on ``mbist_done`` and ``mbist_fail`` and in
the registers STATUS and BIST_FAIL. A run goes as follows:

#. Release both resets with ``mbist_en`` low, and let the streams finish, so that every sum
   has been delivered and no beat is offered.
#. Raise ``mbist_en``. The run starts at its rising edge. If it is already high when the core
   reset ends, it must fall and rise again. ``mbist_en`` is taken by ``core_clk`` flip-flops
   without a synchronizer, so it must be driven from ``core_clk`` logic, within its budget of
   375 ps, which the mbist mode times.
#. From the fourth ``core_clk`` edge after ``mbist_en`` rises until it falls, ``nz_ready`` and
   ``x_ready`` are low and the BIST controller owns every macro. The registers stay accessible.
#. ``mbist_done`` rises 5,133 ``core_clk`` cycles after the rising edge of ``mbist_en``, at most
   6,000 as specified, and ``mbist_fail`` rises one cycle ahead of it when any macro failed, so
   that STATUS never shows ``mbist_done`` without the result. Both stay high
   while ``mbist_en`` is high, and STATUS bits 1 and 2 show them in the fabric domain.
#. Read BIST_FAIL, in which bit 5k+m is macro m of lane k and bits 20 to 22 are the top's
   row-pointer buffer and its even and odd reorder buffers.
#. Lower ``mbist_en``. ``mbist_done`` and ``mbist_fail`` fall at the next edge and the macros
   return to their functions.
#. Apply a core reset before the next stream, because the run overwrites every macro. The core
   reset also clears BIST_FAIL.

The ports, registers and the march are specified in the interface document ("Interface of the
Ogaki-SpMV cluster", sections Memory BIST and Registers).

================================================= ================ ============ ==============================
Run                                               Design           mbist_done   BIST_FAIL
================================================= ================ ============ ==============================
``+test=bist``                                    RTL              5,133 cycles 0x0000_0000
``+test=bist_stuck``, row-pointer buffer          RTL              5,133 cycles 0x0010_0000
``+test=bist_stuck``, partial-sum buffers         RTL              5,133 cycles 0x0008_4210
``make bist-netlist``, no fault                   routed netlists  5,133 cycles 0x0000_0000
``make bist-netlist``, each macro stuck in turn   routed netlists  5,133 cycles the stuck macro's bit alone
================================================= ================ ============ ==============================

A stuck macro has read bit 0 held at 1 by its simulation model. The testbench runs
``+test=bist_stuck`` do this in the row-pointer buffer, then in the four lanes' partial-sum
buffers, and ``make bist-netlist`` in each of the 23 macros in turn, one run each.
``mbist_fail`` was high in every run with a stuck bit and low in the runs without.

The testbench runs are those of the bench run named under Resets, and the netlist runs are of
the routed netlists of the layout named under Clocks.

Registers
---------

The register block is a 32-bit AHB-Lite slave on ``fabric_clk``, selected by ``ahb_hsel``. It
decodes ``ahb_haddr[11:0]`` only, so its registers repeat every 4 KiB and the chip's address map
gives each cluster a region of at least 4 KiB. Only 32-bit word transfers are defined, and
``ahb_hburst`` and ``ahb_hprot`` are ignored. A register on the core side answers after a
handshake with the core domain, in at most 20 ``fabric_clk`` cycles while the core domain is out
of reset, and with an ERROR response while it is in reset. The cluster has no interrupt output.
The register map, with each register's offset, fields, access, reset value and the outcome of
accesses that meet, is specified in the interface document ("Interface of the Ogaki-SpMV
cluster", section Registers).

Lane
----

The lane's views are used only to build and time the cluster. Its LEF has the record and x write
pins on the west edge, the sum pins on the east edge, and the x read, clock, reset, BIST and
scan pins on the north edge. Its power pins are M6 straps across the lane. The cluster's M7
straps connect to them. The lane's functional ports are timed with 40% of the period outside the
lane, because the cluster registers both ends of each lane port, and its scan ports with 30%.
Its Liberty views carry the lane's clock insertion delay, which the cluster's clock tree
balances at each lane's clock pin.
