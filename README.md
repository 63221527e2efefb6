# Ogaki-SpMV cluster

Ogaki-SpMV is one cluster of an FP64 sparse matrix-vector multiply accelerator in ASAP7 at
800 MHz. It computes y = A x for a matrix streamed in compressed sparse row order, at four
nonzeros a cycle. The cluster has two levels: the lane `spmv_lane`, hardened once and placed four
times, and the top level `spmv_cluster` with the distributor, the x broadcast, the collector, an
AHB-Lite register block and a memory BIST controller, 23 SRAM macros in all. The specification is
`doc/plan.rst`, and what is seen at the ports and registers is in `doc/interface.rst`.

<img src="doc/images/spmv_cluster_routed.png" alt="Routed cluster: four lanes north to south, distributor west, collector east" width="240">

## Status

**Release 1.3 (commit 8fe5e21) is the signed-off state: SIGNOFF PASS at both levels from one
`make signoff` on a clean checkout, with every project check passing, and SIGNOFF PASS again
with `signoff run --release` on the same layouts.** Release 1.2 (commit
46383fc) stays buildable and described in `runs/24_drop_and_hold.rst`.

Release 1.3 reworks the clock structure to remove most of the hold buffers that Release 1.2
carried (`runs/25_clock_structure.rst`, `runs/26_clock_slew.rst`). Each clock gate of the RTL is
copied once for every group of its registers that lie together and placed among them, the lane's
input registers take the clock 25 ps early, the scan chains are stitched again along the built
tree, the library's delay cells serve hold repair, and hold is repaired to zero slack in the flow
and to 12 ps by an ECO on the routed database of each level, without padding the paths that
already meet it. Clock paths are limited to 90 ps of transition in every mode; where a routed
clock wire of the top has to run round a lane, the same ECO gives the net a second driver, and
`make clock-slew` checks every clock pin of both levels against the limit. The hold buffers fell
from 3,426 to 376 in the lane and from 10,072 to 2,656 at the top. The RTL and the testbench are
unchanged since Release 1.2.

Open: two targets of the rework are missed, each after three attempts described in
`runs/25_clock_structure.rst`. The cluster's setup is +30.0 ps at SS against the +50 ps aimed
for, on an input path whose capture clock shares little with the reference register's; and the
lane's standard cells draw 6.84 mW at the workload against 6.30 mW in Release 1.2, since the
copied clock gates and the tree cost 0.5 mW of clock power. `runs/signoff.csv` holds the figures
recorded on the layouts of 1c1b701; the whole runs of Release 1.3 compared within the record's
tolerances (setup +23.2 to +30.0 ps) and did not record them again.

Release 1.0 to 1.2 are described in `runs/22_release.rst`, `runs/23_result_bypass.rst` and
`runs/24_drop_and_hold.rst`. All three RTL changes after the freeze have their reasons in `runs/`
and are listed in "Ogaki-SpMV cluster plan", section RTL freeze.

## Targets and results

Every figure is from the `make signoff` named above (build folder empty, 4 threads): the lane's
whole run `build/signoff/spmv_lane`, the cluster's `build/signoff/spmv_cluster`, and the
project's checks after them. The bench figures are from `+test=workload` and the largest over
the runs that check latency.

| Target | Limit | Lane | Cluster | Source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns, setup slack >= 0 | +157.0 ps | +30.0 ps (own paths, lanes by their views); +50 ps aimed for: missed | whole sign-off runs, every mode |
| hold at FF | >= 0 | +12.6 ps | +11.8 ps | whole sign-off runs |
| flat timing, cluster with its lanes | setup and hold >= 0 | | setup +25.6 ps at SS, hold +11.8 ps at FF, every mode | `make flat-timing`, sign-off parasitics |
| clock transition on every clock pin | 90 ps in the constraints | 65.0 ps at SS | 81.8 ps at SS | `make clock-slew`, every mode and corner |
| uncertainty, port budgets | 40/10 ps; 560, 500, 1,000 ps | in the SDC, `sdc` check passes | same | whole sign-off runs |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | sign-off `electrical` |
| throughput, dense-band workload | 4.0 nonzeros a cycle | | 4.0000 (stream 3.9485) | bench `+test=workload` |
| row latency without backpressure | 56 cycles | long row 32 of its 32 | 55, in the mid-pass token stream; 45 in the dense band | bench, every latency-checked run; `make lane-latency` |
| slot compare and select | one cycle | one cycle by design | | `runs/01_first_placement.rst` |
| static IR drop at the workload's power | lane 0.8%, top 1.6% | 0.376% VDD, 0.404% VSS | 0.976% VSS at the row-pointer buffer, 0.887% VDD; x1.25 with the lane's: 1.73% VSS, 1.58% VDD of 3% | sign-off `ir` |
| bench coverage; mutants caught (control logic) | sign-off limits | 98.2% of lines, 98.6% of branches; 28 of 30 (18 of 20) | 98.9% of lines, 98.8% of branches; 29 of 30 (20 of 20) | sign-off `coverage`, `mutants` |
| memory BIST on all 23 macros, final netlist | passes | | passes, done after 5,133 cycles, each stuck macro found | `make bist-netlist` |
| scan shift, 20 chains at 10 ns; four-state | passes | 4 chains; passes | 20 chains, 26,106 flops; passes | `make scan-shift`, `make fourstate` |
| SLVT share of cells | at most 28% | 0.9% | 20.0% | `make cell-mix-final` |
| DRC and LVS | clean | clean, passes | clean, LVS passes | whole sign-off runs |
| outline | 12,500 to 12,600 um2; 79,900 to 80,100 um2 | 12,549 um2 | 80,000 um2 | sign-off `goals` |
| cells | 25,000 and 13,000 estimated | 24,279 synthesized, 27,882 placed | 26,270 synthesized, 46,449 placed; 123,324 with the four lanes | synthesis, sign-off `size` and `placement` |
| hold buffers | half of Release 1.2's | 376 (3,426 before) | 2,656 (10,072 before) | `make clock-census` |
| standard-cell power at the workload | no more than Release 1.2's | 6.84 mW, clock 1.91 mW: missed (6.30 mW before) | 5.838 mW, clock 1.77 mW (5.845 mW before) | sign-off `power` |

In the cells row, 123,324 is the sign-off command's count of logic cells over all levels. The
placed instances of the cluster with its four lanes, tap cells and hold buffers included, are
46,449 + 4 x 27,882 = 157,977 in Release 1.3 (53,104 + 4 x 30,708 = 175,936 in Release 1.2),
against the specification's estimate of about 113,000. The drop figures rest on the
specification's macro power and on typical-only SRAM views, so they are estimates. Drop maps of
the cluster of Release 1.3 (worst drop red at the 1.6% share):
<img src="doc/images/spmv_cluster_drop_VSS.png" alt="VSS drop map of the cluster" width="100">
<img src="doc/images/spmv_cluster_drop_VDD.png" alt="VDD drop map of the cluster" width="100">

The hand-off views, the drop results and what integration needs are in `doc/integration.rst`.
`make handoff` passes on the build of Release 1.3 (14 files a level, both manifests recording
SIGNOFF PASS) and `make port-model` reads every port of the cluster's views within 1.3 ps of flat
timing.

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
| `make checks` | the project's own checks: the lane's row latency against its budget, scan shift through all 20 chains, four-state simulation, BIST on the final netlist, flat timing of the cluster with its lanes, the slew at every clock pin against the constraints' limit (`make clock-slew`), and the census of clock trees and hold buffers (`make clock-census`) |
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
