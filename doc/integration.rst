Integration notes
=================

The cluster ``spmv_cluster`` is delivered as a hard macro for chip integration. The accelerator
places 16 copies of it on the chip's bump grid. Each copy contains four placements of the lane
``spmv_lane``, which is hardened once and is not used outside the cluster. The ports, registers
and their behaviour are specified in the interface document, and the floorplan, clocks and
budgets in the plan.

Views
-----

The views are built from a clean checkout by the targets below. ``make signoff`` runs them all,
with the sign-off runs and the project's own checks after them. Figures that rest on the SRAM
macros' single typical view are estimates.

=============== =========== ============================================== ===============================
View            Level       Content                                        Target
=============== =========== ============================================== ===============================
GDS             lane        layout, each SRAM macro as an empty cell       ``make route-lane``
GDS             cluster     layout with the lane's GDS merged in           ``make route-cluster``
LEF             lane        outline, pins, obstructions, M6 power pins     ``make lane-views``
Liberty         lane        slow, typical and fast corners                 ``make lane-views``
LEF             cluster     outline, pins, obstructions, M9 power pins     ``make cluster-views``
Liberty         cluster     slow and fast corners                          ``make cluster-views``
database        both        routed OpenROAD database                       ``make route-lane``,
                                                                           ``make route-cluster``
netlist         both        Verilog after routing, scan chains stitched    ``make route-lane``,
                                                                           ``make route-cluster``
SPEF            both        one file a corner (SS, TT, FF) from sign-off's ``make signoff-lane``,
                            extraction                                     ``make signoff-cluster``
SDC             both        constraints for the modes func, shift, mbist   in the repository
=============== =========== ============================================== ===============================

The routed targets write ``6_final.gds``, ``6_final.def``, ``6_final.odb`` and ``6_final.v``
into each level's results folder, and the lane's LEF and Liberty views are written from the
routed lane when ``make route-cluster`` runs. The cluster's final views come from the ECO stage
``flow/cluster/eco.tcl``, which runs on its routed database after the final report. Each
Liberty view is written in a session with its corner alone loaded, from constraints without a driving cell. A level's GDS is written without
time stamps, so the same DEF always gives the same file. ``make handoff`` collects the GDS,
database, DEF, netlist, the flow's SPEF, the LEF and Liberty views and the constraints of both
levels in ``build/handoff``, with a SHA-256 list. The cluster's netlist instantiates ``spmv_lane`` four times and the two SRAM macro
types of the top. A flat timing run reads the cluster netlist and SPEF together with the lane's
netlist and SPEF under each lane instance (``make flat-timing``).

Placement and pins
------------------

The die is a multiple of 50 um on each side, 200 by 400 um with the lane as it is placed now,
and the routed DEF gives the size. Bump centres of the chip lie at (25 + 50i, 25 + 50j) um from the
origin of its bump grid. The cluster's lower left corner must lie at a multiple of 50 um from
that origin, and at an x that is a multiple of 100 um, so that the cluster's VDD bump columns
fall on the chip's VDD columns. The cluster uses every metal layer to M9, M8 and M9 for power
alone, so chip signals cannot cross it.

========== ================================================================================
Edge       Pins
========== ================================================================================
west       nonzero stream, with the data of slot k level with lane k, and x load at the middle
east       row sums at the middle
north      AHB-Lite, ``fabric_clk`` and ``fabric_rst_n`` in the west half, ``core_clk``,
           ``core_rst_n``, scan and BIST in the east half
south      none
========== ================================================================================

The port budgets assume a driver of BUFx4_ASAP7_75t_R and a load of 10 fF at every pin.

============================= ========================= ===============================
Ports                         Clock                     External delay, input and output
============================= ========================= ===============================
nz_*, x_*                     core_clk                  560 ps
rs_*                          core_clk                  500 ps
ahb_*                         fabric_clk                1,000 ps
scan_*, mbist_*               core_clk                  30% of the period
============================= ========================= ===============================

Clocks and resets
-----------------

``core_clk`` runs at 800 MHz and ``fabric_clk`` at 500 MHz, asynchronous to each other. In scan
shift both are driven at 100 MHz. Every path between the two domains inside the cluster ends in
a two-stage synchronizer or in data held stable by the request and acknowledge handshake, so no
chip-level relation between the clocks is needed.

Both resets are active low, asserted asynchronously and released through synchronizers inside
the cluster, so they need no synchronization outside. ``core_rst_n`` must stay low for at least
16 ``core_clk`` cycles and 6 ``fabric_clk`` cycles, and ``fabric_rst_n`` for at least 8
``fabric_clk`` cycles and 6 ``core_clk`` cycles, with both clocks running. Either reset can be
applied alone. The core reset is applied after every memory BIST run before the next stream.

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
1.1 mW per 128x64 at 800 MHz), so the drop figures are estimates. The figures of the routed
levels are in the README and in the cluster's run record.

Scan
----

The design is full scan with 20 chains, which shift at 100 MHz with ``scan_en`` and
``scan_mode`` high. ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` are the four chains of lane
k, and bits 19 to 16 the cluster's own four chains. No chain crosses a clock domain, so 19 chains
shift on ``core_clk`` and chain 19 alone, which holds the fabric-domain flip-flops, on
``fabric_clk``. The chains are stitched by placement, and their order is given by the routed
netlist. The reset synchronizers are not in any chain. Every clock gate is opened by
``scan_en`` during shift. The shift simulation of the routed netlists (``make scan-shift``)
found these chains:

============= ============ ======================================= ===========
Chains        Clock        Flip-flops in each                      Output
============= ============ ======================================= ===========
0 to 15       core_clk     1,250, 1,250, 1,250, 1,248 in each lane true
16 to 18      core_clk     1,977                                   inverted
19            fabric_clk   101                                     inverted
============= ============ ======================================= ===========

A chain whose output is inverted delivers the complement of the bits shifted in, because the
scan flip-flops drive their next stage from an inverting output.

Memory BIST
-----------

Memory BIST tests all 23 SRAM macros at ``core_clk`` with March C-. A run starts at a rising
edge of ``mbist_en`` after the core reset, and ``mbist_done`` rises 5,133 cycles later, in the
testbench and in the BIST run on the routed netlists (``make bist-netlist``), and always within
6,000. ``mbist_fail`` rises with it when any macro failed, and the BIST_FAIL register names the
failing macros. ``mbist_done`` and ``mbist_fail`` are also readable in the STATUS register. The
streams are stopped from the fourth ``core_clk`` edge after ``mbist_en`` rises until it falls,
and the run overwrites every macro, so a core reset follows it before the next stream.

Lane
----

The lane's views are used only to build and time the cluster. Its LEF has the record and x write
pins on the west edge, the sum pins on the east edge, and the x read, clock, reset, BIST and
scan pins on the north edge. Its power pins are M6 straps across the lane. The cluster's M7
straps connect to them. The lane's functional ports are timed with 40% of the period outside the
lane, because the cluster registers both ends of each lane port, and its scan ports with 30%.
Its Liberty views carry the lane's clock insertion delay, which the cluster's clock tree
balances at each lane's clock pin.
