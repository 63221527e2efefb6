# Ogaki-SpMV cluster

Ogaki-SpMV is one cluster of an FP64 sparse matrix-vector multiply accelerator in ASAP7 at
800 MHz. It computes y = A x for a matrix streamed in compressed sparse row order, at four
nonzeros a cycle. The cluster has two levels: the lane `spmv_lane`, hardened once and placed four
times, and the top level `spmv_cluster` with the distributor, the x broadcast, the collector, an
AHB-Lite register block and a memory BIST controller, 23 SRAM macros in all. The specification is
`doc/plan.rst`, and what is seen at the ports and registers is in `doc/interface.rst`.

<img src="doc/images/spmv_cluster_routed.png" alt="Routed cluster: four lanes north to south, distributor west, collector east" width="240">

## Status

**Release 1.6 (commit d17a11e) is signed off.** `make signoff` on commit d17a11e, started on an
empty build folder, gave SIGNOFF PASS for the lane (29 checks) and for the cluster (30 checks),
and every project check passed. Commit d17a11e holds the RTL, constraints and flow of commit
41dcb42 and the cluster's count of excepted endpoints (6,907) in `runs/signoff.csv`, written by
`signoff run --only lock,exceptions --record` on the layouts of the `make signoff` of 41dcb42,
whose record check had failed on the 6,903 of a sibling layout (`runs/29_latency_mend.rst`).

Release 1.6 mends three faults found after Release 1.5. A late long row whose final piece comes
in beats of four records of its lane, with the next rows right behind it, left 57 cycles after
its last beat: the collector now takes the next sum to leave straight from its lane's port, past
that lane's queue, and the case measures 55 cycles. Two in-order final records admitted in one
cycle are now tested in slot order as the pacing rule says, each from the count that the one
before it set, so PACE with LAT equal to PACE_LIMIT runs at the full rate and a record that the
rule makes wait does. The cluster's setup margin, +33.8 ps in Release 1.5, is +53.9 ps (+49.6 ps
in flat timing): the layout's ECO on the routed database repairs setup, and the layout's
constraints repair the stream inputs' setup against inputs 25 ps late, since sign-off picks the
register that stands for the mean clock arrival at each corner alone. Each fault has a test that
fails on Release 1.5's RTL. The lane's layout is byte for byte that of Release 1.5.

Release 1.5 (commit ffc997d) and Release 1.4 (commit d1d226d) were signed off, each by a
`make signoff` (`runs/28_release_1_5.rst`). Release 1.0 to 1.4 are described in
`runs/22_release.rst` to `runs/27_clock_depth.rst`.

Open and noted: the top's SLVT share rose from 17.0% to 24.7% (limit 28%) with the routed setup repair; its
SLVT cells were read against their paths' slack (`make vt-census`), and none was swapped back. Of
the new tests, the eight random streams of the late-long-row shape did not reach 57 cycles on
Release 1.5's RTL; the directed stream does. The release needs no ECO or metal-change script
beyond the flow's ECO stage on the routed database, and no such script of an earlier release is
left unused.

## Targets and results

Every figure is from the `make signoff` of commit d17a11e (build folder empty, 4 layout threads,
8 sign-off jobs): the lane's whole run `build/signoff/spmv_lane`, the cluster's
`build/signoff/spmv_cluster`, and the project's checks after them. The bench figures are from
`+test=workload` and the largest over the runs that check latency.

| Target | Limit | Lane | Cluster | Source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns, setup slack >= 0; +50 ps aimed at the cluster | +138.9 ps | +53.9 ps (own paths, lanes by their views) | whole sign-off runs, every mode |
| hold at FF | >= 0 | +17.3 ps | +12.0 ps | whole sign-off runs |
| flat timing, cluster with its lanes | setup and hold >= 0 | | setup +49.6 ps at SS, hold +12.0 ps at FF, every mode | `make flat-timing`, sign-off parasitics |
| clock transition on every clock pin | 90 ps in the constraints | 73.0 ps at SS | 76.6 ps at SS | `make clock-slew`, every mode and corner |
| mean clock insertion at the registers, SS | | 256.3 ps (spread 34.7) | 489.0 ps (spread 43.7) | `make clock-census` |
| spread of the lanes' clock pins, SS | | | 14.7 ps (253.0 to 267.7) | `make clock-report` |
| test ports in every mode | timed with 30% of the period | its own ports, met | `scan_en` in shift and `mbist_en` in mbist at `core_clk` (+128 ps at SS into `u_mbist.mbist_fail`), met | whole sign-off runs; the `mbist_en` figure from the mbist constraints on the run's SS parasitics (`runs/29_latency_mend.rst`) |
| uncertainty, port budgets | 40/10 ps; 560, 500, 1,000 ps | in the SDC, `sdc` check passes | same | whole sign-off runs |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | sign-off `electrical` |
| throughput, dense-band workload | 4.0 nonzeros a cycle | | 4.0000 (stream 3.9485) | bench `+test=workload` |
| row latency without backpressure | 56 cycles | long row 32 of its 32, rows in two pieces 32 | 55, for late long rows whose final piece comes in beats of four records of their lane with the next rows right behind them, and in 8 random streams of that shape; 54 in the mid-pass token stream; 45 in random streams of pieces; 44 in the dense band | bench, every latency-checked run; `make lane-latency` |
| slot compare and select | one cycle | one cycle by design | | `runs/01_first_placement.rst` |
| static IR drop at the workload's power | lane 0.8%, top 1.6% | 0.376% VDD, 0.373% VSS | 0.976% VSS at the row-pointer buffer, 0.874% VDD; x1.25 with the lane's: 1.69% VSS, 1.56% VDD of 3% | sign-off `ir` |
| bench coverage; mutants caught (control logic) | sign-off limits | 98.2% of lines, 98.6% of branches; 28 of 30 (17 of 20) | 98.9% of lines, 98.8% of branches; 29 of 30 (20 of 20) | sign-off `coverage`, `mutants` |
| memory BIST on all 23 macros, final netlist | passes | | passes, done after 5,133 cycles, each stuck macro found | `make bist-netlist` |
| scan shift, 20 chains at 10 ns; four-state | passes | 4 chains; passes | 20 chains, 26,078 flops; passes | `make scan-shift`, `make fourstate` |
| SLVT share of cells | at most 28% | 3.1% | 24.7% | `make cell-mix-final` |
| DRC and LVS | clean | clean, passes | clean, LVS passes | whole sign-off runs |
| outline | 12,500 to 12,600 um2; 79,900 to 80,100 um2 | 12,549 um2 | 80,000 um2 | sign-off `goals` |
| cells | 25,000 and 13,000 estimated | 24,355 synthesized, 28,055 placed | 28,313 synthesized, 50,368 placed; 125,608 with the four lanes | synthesis, sign-off `size` and `placement` |
| hold buffers | | 889 | 2,349 | `make clock-census` |
| standard-cell power at the workload | | 6.16 mW, clock network 1.21 mW | 6.09 mW, clock network 1.75 mW; with the four lanes 30.73 mW | sign-off `power` |

In the cells row, 125,608 is the sign-off command's count of logic cells over all levels. The
placed instances of the cluster with its four lanes, tap cells and hold buffers included, are
50,368 + 4 x 28,055 = 162,588, against the specification's estimate of about 113,000. The drop
figures rest on the specification's macro power and on typical-only SRAM views, so they are
estimates. Drop maps of the cluster (worst drop red at the 1.6% share):
<img src="doc/images/spmv_cluster_drop_VSS.png" alt="VSS drop map of the cluster" width="100">
<img src="doc/images/spmv_cluster_drop_VDD.png" alt="VDD drop map of the cluster" width="100">

The hand-off views, the drop results and what integration needs are in `doc/integration.rst`.
`make handoff` and `make port-model` ran on the build of that `make signoff`.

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
