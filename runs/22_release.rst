Clean builds and the release runs
=================================

``make signoff`` was run on clean checkouts, each in a new folder with an empty build folder, at
4 threads for the flows and 4 jobs for the sign-off runs, side by side with other runs.

======== ========= ================================================ =====================================
Run      Commit    Result                                           Length
======== ========= ================================================ =====================================
first    5055791   stopped once the cluster's layout read -2.26 ps  stopped
                   of setup slack in the flow (``runs/20``)
second   eb4140e   lane SIGNOFF PASS, cluster SIGNOFF OPEN, every   18:08 to 21:14 UTC, 3 h 6 min; the
                   own check passes, exit 0                         lane to GDS in 4 min, its whole run
                                                                    45 min beside the cluster's layout
                                                                    (15 min), the cluster's whole run
                                                                    2 h 12 min, the checks 6 min
third    3d7a818   lane SIGNOFF PASS; both levels' GDS and DEF      started 19:30 UTC; its cluster run
                   equal byte for byte to the second's; cluster     was in DRC when this record was
                   run not finished at this record                  written
======== ========= ================================================ =====================================

The third run holds the testbench changes made after the second (checks for three surviving
mutants, the reset check judged on the values before the clock edge). Its equal GDS and DEF show
that the flow repeats exactly at a fixed thread count.

Second run, cluster
-------------------

``build/signoff/spmv_cluster``: SIGNOFF OPEN. Every failing item is listed in ``signoff/pending``:
the bench run ``+test=latency_random`` (57 cycles against 56, ``runs/18``), coverage and mutants,
which cannot run while it fails, its two gate-level runs, and ``record`` (power 149.9 to
135.8 mW and synthesized cells 25,607 to 26,729 against the figures recorded before). Figures:

======================================= ======================================================
Item                                    Figure
======================================= ======================================================
setup, SS, every mode                   +41.7 ps, ``u_distributor.u_input.head_data[318]`` to
                                        ``u_distributor.g_lane[0].u_lane_output.tail_data[40]``
hold, FF, every mode                    +5.4 ps, ``u_distributor.u_input.head_data[32]`` to
                                        ``head_data[33]``, the scan path between two neighbours
drop                                    VDD 0.873%, VSS 0.973% of 1.6%, at the row-pointer buffer
electrical                              passes; the ECO stage found nothing to repair
DRC, LVS, equivalence, goals            pass; 80,000 um2, 73.2% utilisation
cells                                   26,729 synthesized, 51,337 placed, 123,299 with the lanes
power                                   135.77 mW
======================================= ======================================================

The lane's run gives setup +157.4 ps (``sum_ready`` to an egress clock gate's enable) and hold
+9.0 ps at FF (a scan path in the egress), drop 0.41%, power 29.33 mW, as recorded.

The project's checks after the runs: scan shift through all 20 chains (4,074 cycles, 26,106
flops), four-state at both levels on the RTL, the synthesized and the final netlists, BIST of
all 23 macros on the final netlists with each stuck macro found (5,133 cycles), flat timing of
the cluster with its lanes (setup +41.3 ps at SS, hold +5.4 ps at FF, every mode), and the SLVT
share (1.5% lane, 15.4% cluster) all pass.

On the same build, ``make handoff`` (every file equal to the runs' recorded hashes),
``make port-model`` (largest difference 1.3 ps), ``make clock-report``, ``make pin-table`` and
``make drop-map`` passed; their figures are in the integration notes.

Release bars
------------

``signoff run signoff/spmv_lane.toml --release`` on the lane's layout of these runs, with the
testbench of commit 3d7a818 (folder ``build/signoff/lead_lane_release``): SIGNOFF PASS, 29
passed.

``signoff run signoff/spmv_cluster.toml --release`` was started on the second run's build and
stopped after its equivalence, LVS and RTL checks had passed, to give its cores to the third
run. It has no verdict. Since the release bars allow nothing open, the cluster cannot pass them
while the latency run fails.
