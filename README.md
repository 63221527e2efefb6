# Ogaki-SpMV cluster

Ogaki-SpMV is one cluster of an FP64 sparse matrix-vector multiply accelerator in ASAP7 at
800 MHz. It computes y = A x for a matrix streamed in compressed sparse row order, at four
nonzeros a cycle. The cluster has two levels: the lane `spmv_lane`, hardened once and placed four
times, and the top level `spmv_cluster` with the distributor, the x broadcast, the collector, an
AHB-Lite register block and a memory BIST controller, 23 SRAM macros in all. The specification is
`doc/plan.rst`, and what is seen at the ports and registers is in `doc/interface.rst`.

<img src="doc/images/spmv_cluster_routed.png" alt="Routed cluster: four lanes north to south, distributor west, collector east" width="240">

## Status

The design is not signed off. Three items are open, and `signoff/pending` lists each with its
figure.

- Row latency. A random latency run without backpressure, opened by a stream of 32 empty-row
  tokens taken in the middle of a pass, reaches 71 cycles against the 56-cycle target, and 69 for
  a pass of empty rows taken while the previous pass's rows are in flight. The distributor takes
  two pointer beats before its token hold counts their tokens. The RTL is not yet changed; the run
  stays in the bench as a failing run (`runs/16_latency_runs.rst`).
- The lane's whole run on the current RTL and GDS failed only its `record` item, because the
  changed limits no longer add macro power to the 128x64 register files and its power fell from
  32.6 to 29.3 mW; the figure has been recorded since. The cluster's `levels` item needs that
  whole run to pass, so the cluster cannot pass until the lane is run again.
- The cluster's whole run on the new checkerboard grid passes the drop analysis (VSS 0.98%, VDD
  0.88% against 1.6%), timing in every mode and corner, slew with no ECO, LVS and the level of
  placement, routing and power; its bench, coverage, mutants and gate-level items are open on the
  latency run above, and its `levels` item on the lane's run (`runs/17_cluster_bump_grid.rst`).
  Its verdict is SIGNOFF FAIL: 24 checks passed; bench is open; coverage, mutants and gatesim
  fail on the latency run (listed since); levels fails on the lane's run; record fails because
  the new layout moved its figures (setup slack 61.6 to 2.9 ps, power 149.9 to 135.6 mW), which
  the next whole run records.

`make signoff` has not yet been run end to end from a clean checkout; each of its parts has been
run on this build. The RTL is frozen at the commit that `doc/plan.rst` names; the one change
since, in the distributor, has its reason in `runs/12_empty_row_latency.rst`.

## Targets and results

The lane's figures are from its whole run `build/signoff/spmv_lane`, the cluster's from its whole
run `build/signoff/spmv_cluster`, both on the RTL of commit b16dba7, with the cluster's layout of
commit ca65c40 (checkerboard bump map and grid, macro positions, ECO by query). The bench
figures are from `+test=workload` and the largest over every latency-checked run that passes.

| Target | Limit | Lane | Cluster | Source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns, setup slack >= 0 | +157.4 ps | +2.9 ps (own paths, lanes by their views) | whole sign-off runs, every mode |
| hold at FF | >= 0 | +9.0 ps | +4.8 ps | whole sign-off runs |
| uncertainty, port budgets | 40/10 ps; 560, 500, 1,000 ps | in the SDC, `sdc` check passes | same | whole sign-off runs |
| slew, capacitance, fanout | Liberty and SDC limits | met | met, with no ECO (the ECO stage found nothing to repair) | sign-off `electrical` |
| throughput, dense-band workload | 4.0 nonzeros a cycle | | 4.0000 (stream 3.9485) | bench `+test=workload` |
| row latency without backpressure | 56 cycles | | 55 in the runs that pass, 71 in the random latency run (open) | bench, every latency-checked run |
| slot compare and select | one cycle | one cycle by design | | `runs/01_first_placement.rst` |
| static IR drop at the workload's power | lane 0.8%, top 1.6% | 0.41% (VSS) | 0.98% VSS, 0.88% VDD, at the row-pointer buffer | sign-off `ir` |
| the same at 1.25 times that power | 3% for both levels together | 0.51% | 1.22% VSS, 1.10% VDD; 1.73% for both levels | scaled, static drop is linear |
| flat timing, cluster with its lanes | setup and hold >= 0 | | setup +1.9 ps at SS (reset pipeline to lane 1), hold +4.5 ps at FF, every mode | `make flat-timing`, sign-off parasitics |
| memory BIST on all 23 macros, final netlist | passes | | passes, done after 5,133 cycles, each stuck macro found | `make bist-netlist` |
| scan shift, 20 chains at 10 ns; four-state | passes | 4 chains; passes | 20 chains; passes | `make scan-shift`, `make fourstate` |
| DRC and LVS | clean | clean, passes | clean, LVS passes | whole sign-off runs |
| outline | 12,500 to 12,600 um2; 79,900 to 80,100 um2 | 12,549 um2 | 80,000 um2 | sign-off `goals` |
| cells | 25,000 and 13,000 estimated | 24,158 | 25,607 of its own | synthesis |

The drop figures rest on the specification's macro power and on typical-only SRAM views, so they
are estimates. The cluster's figures count the lanes at their own run's 29.3 mW each, 135.8 mW in
all. Drop maps of the cluster (worst drop red at the 1.6% share):
<img src="doc/images/spmv_cluster_drop_VSS.png" alt="VSS drop map of the cluster" width="100">
<img src="doc/images/spmv_cluster_drop_VDD.png" alt="VDD drop map of the cluster" width="100">

## Building and testing

The project needs the installed tools named in `tools/README.rst`, which lists the synthesis,
place-and-route, simulation and equivalence tools with their versions and the step each one
runs. It also needs OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, KLayout
and the `signoff` command, which is the project's sign-off. Build outputs go to `build/`.

| Command | What it does |
|---|---|
| `make test` | the CI run: testbench, coverage and mutants at both levels, the lane through global placement, equivalence of its netlist to the RTL, early sign-off of both levels, floorplan and scan targets |
| `make synth` | synthesis of both levels |
| `make route-cluster` | the lane and its views, then the cluster, to GDS |
| `make handoff` | GDS, database, DEF, netlist, SPEF, LEF, Liberty and SDC of both levels in `build/handoff` |
| `make checks` | the project's own checks: scan shift through all 20 chains, four-state simulation, BIST on the final netlist, flat timing of the cluster with its lanes |
| `make drop-map` | drop maps of each level and rail from the whole sign-off runs |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` runs and the project's own checks |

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
