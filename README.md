# Ogaki-SpMV cluster

Ogaki-SpMV is one cluster of an FP64 sparse matrix-vector multiply accelerator in ASAP7 at
800 MHz. It computes y = A x for a matrix streamed in compressed sparse row order, at four
nonzeros a cycle. The cluster has two levels: the lane `spmv_lane`, hardened once and placed four
times, and the top level `spmv_cluster` with the distributor, the x broadcast, the collector, an
AHB-Lite register block and a memory BIST controller, 23 SRAM macros in all. The specification is
`doc/plan.rst`, and what is seen at the ports and registers is in `doc/interface.rst`.

<img src="doc/images/spmv_cluster_routed.png" alt="Routed cluster: four lanes north to south, distributor west, collector east" width="240">

## Status

**Release 1.2. Both levels are signed off.** One `make signoff` on a clean checkout of commit
46383fc gives SIGNOFF PASS for the lane `spmv_lane` and for the cluster `spmv_cluster`, and every
one of the project's own checks passes. The lane's run with the release bars also gives SIGNOFF
PASS, and so does the cluster's run with those bars on the same layouts. `signoff/pending` is
empty.

Release 1.2 widens the margins that Release 1.1 left thin (`runs/24_drop_and_hold.rst`). The
lane's grid now has M5 straps between its two FIFOs, where rows that end at the first x buffer's
halo were fed from 10 um away, and its drop fell from 0.790% to 0.376% of the 0.8% share. The
lane's flow repairs hold to 15 ps, and the cluster's ECO stage brings every path under 10 ps of
hold up to 12 ps on the routed database, so hold at FF rose from +7.8 to +11.8 ps in the lane,
from +3.0 to +14.4 ps in the cluster and from +3.0 to +9.0 ps in flat timing. The RTL is
unchanged since Release 1.1.

The thinnest margin is now the cluster's setup slack, +22.7 ps at SS (+51.3 ps in Release 1.1),
on a path from the collector in the east column to a lane output register of the distributor in
the west column that the new placement made long. Release 1.0 and 1.1 are described in
`runs/22_release.rst` and `runs/23_result_bypass.rst`. All three RTL changes after the freeze
have their reasons in `runs/` and are listed in "Ogaki-SpMV cluster plan", section RTL freeze.

## Targets and results

Every figure is from one `make signoff` on a clean checkout of commit 46383fc (build folder
empty, 4 threads): the lane's whole run `build/signoff/spmv_lane`, the cluster's
`build/signoff/spmv_cluster`, and the project's checks after them. The commits after it change
documents only. The bench figures are from `+test=workload` and the largest over the runs that
check latency.

| Target | Limit | Lane | Cluster | Source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns, setup slack >= 0 | +107.8 ps | +22.7 ps (own paths, lanes by their views) | whole sign-off runs, every mode |
| hold at FF | >= 0 | +11.8 ps | +14.4 ps | whole sign-off runs |
| flat timing, cluster with its lanes | setup and hold >= 0 | | setup +21.9 ps at SS, hold +9.0 ps at FF, every mode | `make flat-timing`, sign-off parasitics |
| uncertainty, port budgets | 40/10 ps; 560, 500, 1,000 ps | in the SDC, `sdc` check passes | same | whole sign-off runs |
| slew, capacitance, fanout | Liberty and SDC limits | met | met, with no slew or capacitance repair after routing | sign-off `electrical` |
| throughput, dense-band workload | 4.0 nonzeros a cycle | | 4.0000 (stream 3.9485) | bench `+test=workload` |
| row latency without backpressure | 56 cycles | long row 32 of its 32 | 55, in the mid-pass token stream; 45 in the dense band | bench, every latency-checked run; `make lane-latency` |
| slot compare and select | one cycle | one cycle by design | | `runs/01_first_placement.rst` |
| static IR drop at the workload's power | lane 0.8%, top 1.6% | 0.376% VDD, 0.373% VSS | 0.978% VSS, 0.875% VDD, at the row-pointer buffer | sign-off `ir` |
| the same at 1.25 times that power | 3% for both levels together | 0.47% VDD | 1.22% VSS, 1.09% VDD; both levels 1.69% VSS, 1.56% VDD | scaled, static drop is linear |
| bench coverage; mutants caught (control logic) | sign-off limits | 98.2% of lines, 98.6% of branches; 28 of 30 (18 of 20) | 98.9% of lines, 98.8% of branches; 29 of 30 (20 of 20) | sign-off `coverage`, `mutants` |
| memory BIST on all 23 macros, final netlist | passes | | passes, done after 5,133 cycles, each stuck macro found | `make bist-netlist` |
| scan shift, 20 chains at 10 ns; four-state | passes | 4 chains; passes | 20 chains, 26,106 flops; passes | `make scan-shift`, `make fourstate` |
| SLVT share of cells | at most 28% | 0.7% | 11.1% | `make cell-mix-final` |
| DRC and LVS | clean | clean, passes | clean, LVS passes | whole sign-off runs |
| outline | 12,500 to 12,600 um2; 79,900 to 80,100 um2 | 12,549 um2 | 80,000 um2 | sign-off `goals` |
| cells | 25,000 and 13,000 estimated | 24,279 synthesized, 30,708 placed | 26,170 synthesized, 53,104 placed; 123,224 with the four lanes | synthesis, sign-off `size` |

The drop figures rest on the specification's macro power and on typical-only SRAM views, so they
are estimates. The cluster's figures count the lanes at their own run's 29.4 mW each, 136.0 mW in
all. Drop maps of the cluster (worst drop red at the 1.6% share):
<img src="doc/images/spmv_cluster_drop_VSS.png" alt="VSS drop map of the cluster" width="100">
<img src="doc/images/spmv_cluster_drop_VDD.png" alt="VDD drop map of the cluster" width="100">

With the release bars (`signoff run signoff/NAME.toml --release`), both levels give SIGNOFF PASS
on the same layouts (`runs/24_drop_and_hold.rst`, and for the earlier releases
`runs/22_release.rst` and `runs/23_result_bypass.rst`). The hand-off views, the drop results and
what integration needs are in `doc/integration.rst`.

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
| `make checks` | the project's own checks: the lane's row latency against its budget, scan shift through all 20 chains, four-state simulation, BIST on the final netlist, flat timing of the cluster with its lanes |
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
