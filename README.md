# Ogaki-SpMV cluster

Ogaki-SpMV is one cluster of an FP64 sparse matrix-vector multiply accelerator in ASAP7 at
800 MHz. It computes y = A x for a matrix streamed in compressed sparse row order, at four
nonzeros a cycle. The cluster has two levels: the lane `spmv_lane`, hardened once and placed four
times, and the top level `spmv_cluster` with the distributor, the x broadcast, the collector, an
AHB-Lite register block and a memory BIST controller, 23 SRAM macros in all. The specification is
`doc/plan.rst`, and what is seen at the ports and registers is in `doc/interface.rst`.

<img src="doc/images/spmv_cluster_routed.png" alt="Routed cluster: four lanes north to south, distributor west, collector east" width="240">

## Status

**Release 1.3 (commit 8fe5e21) stays the signed-off state.** Release 1.4 (commit d1d226d) has
SIGNOFF PASS for the lane, and for the cluster every check but `record` passes (29 checks). That
one failed on the cluster's power: its figure in `runs/signoff.csv` had been recorded by a
`--record` run whose build held no whole run of the lane, so it counted the top alone (18.25 mW)
where the whole run counts the four lanes too (134.56 mW). The figure was recorded again with the
lane's run beside it, and a second whole run of the cluster on the same layout started at 03:59 UTC and had no verdict when this was written.
Release 1.2 (commit 46383fc) is described in `runs/24_drop_and_hold.rst`.

Release 1.4 designs the clock trees for their depth (`runs/27_clock_depth.rst`, "Ogaki-SpMV
cluster plan", section Clock tree). The lane's clock pin stands between the x buffers, 50 um from
its registers' centre; its 40 clock gates are `ICGx1` cells, not copied, since the workload's
enables are either nearly always on or mostly off; and its input registers take the clock at the
tree's mean. The lane's tree has five cells from the pin to a gated register. The four lanes'
clock pins are driven from a spine of fixed buffers below a `core_clk` pin moved above their line,
and the tree builder balances the top's registers against it. The lane's setup aim is its margin
of 100 ps, and the layout repairs hold at the cluster's core-clock inputs against a 25 ps earlier
arrival, since the flow and sign-off pick the mean-arrival register differently. The top's shift
mode now times `scan_en` as a port to every SE and TE pin and to the lanes' `scan_en` pins.
`make clock-power` splits each level's clock power by part and by clock gate, and `make
vt-census` reads the top's SLVT cells against the slack of their paths. The RTL and the testbench
are unchanged since Release 1.2.

Open: the cluster's setup margin of +50 ps, aimed for since Release 1.3, stays missed at +39.3 ps
(its best figure so far), on an input path whose capture clock shares little of its path with the
reference register's. The top's SLVT cells were read against their paths' slack but none was
swapped back. `make handoff` and `make port-model` were not run on this release's build. The
`make signoff` of this release was started on an empty build folder and, after the layouts, called
again in the same build with eight sign-off jobs so that it would end within the session; the
second call rebuilt nothing (`runs/27_clock_depth.rst`).

Release 1.0 to 1.3 are described in `runs/22_release.rst` to `runs/26_clock_slew.rst`. All three
RTL changes after the freeze have their reasons in `runs/` and are listed in "Ogaki-SpMV cluster
plan", section RTL freeze.

## Targets and results

Every figure of Release 1.4 is from its `make signoff` (build folder empty, 4 layout threads,
8 sign-off jobs): the lane's whole run `build/signoff/spmv_lane`, the cluster's
`build/signoff/spmv_cluster`, and the project's checks after them. The bench figures are from `+test=workload` and the largest over
the runs that check latency.

| Target | Limit | Lane | Cluster | Source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns, setup slack >= 0; this release: lane +100 ps, cluster no lower than Release 1.3's +30.0 ps | +153.4 ps | +39.3 ps (own paths, lanes by their views) | whole sign-off runs, every mode |
| hold at FF | >= 0; this release +10 ps | +18.1 ps | +12.6 ps | whole sign-off runs |
| flat timing, cluster with its lanes | setup and hold >= 0 | | setup +39.0 ps at SS, hold +12.6 ps at FF, every mode | `make flat-timing`, sign-off parasitics |
| clock transition on every clock pin | 90 ps in the constraints | 71.1 ps at SS | 76.6 ps at SS | `make clock-slew`, every mode and corner |
| mean clock insertion at the registers, SS | under Release 1.2's 274 and 515 ps | 259.2 ps (spread 29.7) | 510.3 ps (spread 63.9) | `make clock-census` |
| spread of the lanes' clock pins, SS | 21 ps | | 15.8 ps (254.2 to 270.0) | `make clock-report` |
| the top's `scan_en` in shift | timed and met | its own port, met | timed to 6,299 SE, TE and lane pins, met | whole sign-off run, shift mode |
| uncertainty, port budgets | 40/10 ps; 560, 500, 1,000 ps | in the SDC, `sdc` check passes | same | whole sign-off runs |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | sign-off `electrical` |
| throughput, dense-band workload | 4.0 nonzeros a cycle | | 4.0000 (stream 3.9485) | bench `+test=workload` |
| row latency without backpressure | 56 cycles | long row 32 of its 32 | 55, in the mid-pass token stream; 45 in the dense band | bench, every latency-checked run; `make lane-latency` |
| slot compare and select | one cycle | one cycle by design | | `runs/01_first_placement.rst` |
| static IR drop at the workload's power | lane 0.8%, top 1.6% | 0.376% VDD, 0.373% VSS | 0.972% VSS at the row-pointer buffer, 0.871% VDD; x1.25 with the lane's: 1.68% VSS, 1.56% VDD of 3% | sign-off `ir` |
| bench coverage; mutants caught (control logic) | sign-off limits | 98.2% of lines, 98.6% of branches; 28 of 30 (18 of 20) | 98.9% of lines, 98.8% of branches; 29 of 30 (20 of 20) | sign-off `coverage`, `mutants` |
| memory BIST on all 23 macros, final netlist | passes | | passes, done after 5,133 cycles, each stuck macro found | `make bist-netlist` |
| scan shift, 20 chains at 10 ns; four-state | passes | 4 chains; passes | 20 chains, 26,106 flops; passes | `make scan-shift`, `make fourstate` |
| SLVT share of cells | at most 28%; this release no more than Release 1.3's 20.0% at the top | 0.9% | 18.7% | `make cell-mix-final` |
| DRC and LVS | clean | clean, passes | clean, LVS passes | whole sign-off runs |
| outline | 12,500 to 12,600 um2; 79,900 to 80,100 um2 | 12,549 um2 | 80,000 um2 | sign-off `goals` |
| cells | 25,000 and 13,000 estimated | 24,279 synthesized, 28,128 placed | 27,051 synthesized, 46,031 placed; 124,016 with the four lanes | synthesis, sign-off `size` and `placement` |
| hold buffers | half of Release 1.2's | 933 (3,426 in Release 1.2) | 2,376 (10,072) | `make clock-census` |
| standard-cell power at the workload | no more than Release 1.2's: 6.30 and 5.84 mW, cluster 31.05 mW | 5.99 mW, clock network 1.18 mW (6.84 mW in Release 1.3) | 5.65 mW, clock network 1.61 mW; with the four lanes 29.63 mW | sign-off `power` |

In the cells row, 124,016 is the sign-off command's count of logic cells over all levels. The
placed instances of the cluster with its four lanes, tap cells and hold buffers included, are
46,031 + 4 x 28,128 = 158,543 in Release 1.4 (46,449 + 4 x 27,882 = 157,977 in Release 1.3),
against the specification's estimate of about 113,000. The drop figures rest on the specification's macro power and on
typical-only SRAM views, so they are estimates. Drop maps of the cluster of Release 1.4 (worst
drop red at the 1.6% share):
<img src="doc/images/spmv_cluster_drop_VSS.png" alt="VSS drop map of the cluster" width="100">
<img src="doc/images/spmv_cluster_drop_VDD.png" alt="VDD drop map of the cluster" width="100">

The hand-off views, the drop results and what integration needs are in `doc/integration.rst`.
`make handoff` and `make port-model` were last run on the build of Release 1.3 (14 files a level,
both manifests recording SIGNOFF PASS; every port of the cluster's views within 1.3 ps of flat
timing) and were not run on Release 1.4's.

## Building and testing

The project needs the installed tools named in `tools/README.rst`, which lists the synthesis,
place-and-route, simulation and equivalence tools with their versions and the step each one
runs. It also needs OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, KLayout
and the `signoff` command, which is the project's sign-off. Build outputs go to `build/`.

| Command | What it does |
|---|---|
| `make test` | the CI run: testbench, coverage and mutants at both levels, the lane's row latency against its budget, the lane through global placement, equivalence of its netlist to the RTL, early sign-off of both levels, floorplan and scan targets |
| `make synth` | synthesis of both levels |
| `make route-cluster` | the lane and its views, then the cluster, to GDS |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` runs and the project's own checks |
| `make handoff` | after `make signoff`: GDS, database, DEF, netlist, LEF, Liberty at three corners, the sign-off runs' SPEF of each corner and the SDC of each mode, for both levels in `build/handoff`, each file checked against the hashes that the whole runs recorded |
| `make checks` | the project's own checks: the lane's row latency against its budget, scan shift through all 20 chains, four-state simulation, BIST on the final netlist, flat timing of the cluster with its lanes, the slew at every clock pin against the constraints' limit (`make clock-slew`), the census of clock trees and hold buffers (`make clock-census`), the clock power by part and by clock gate (`make clock-power`) and the top's threshold flavours against their paths' slack (`make vt-census`) |
| `make port-model` | the cluster's ports timed by its handed-off Liberty against flat timing |
| `make clock-report`, `make pin-table` | clock arrival and skew at the port registers; pins by edge, layer and offset |
| `make drop-map` | drop maps of each level and rail from the whole sign-off runs |
| `make row-slots` | the bench's short runs with every lane at ROW_SLOTS 12 and 24 |

`.ci/run` installs what CI needs and calls `make test`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `fp/` arithmetic, `lane/`, `top/`, `common/` wrappers of SRAMs, clock gates and synchronizers |
| `macros/` | simulation models of the three SRAM macros |
| `model/` | reference model of the FP64 arithmetic and the row sums |
| `tb/` | the self-checking cluster testbench, its runs listed in `design.json` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock tree and placement scripts of both levels |
| `scripts/` | the project's own checks and the floorplan target check |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table and records of the runs that decided something |
| `tests/` | unit bench of the FP64 units and its generated vectors |
