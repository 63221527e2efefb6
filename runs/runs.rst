Runs
====

Each row is one flow run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C)
from the flow's own reports with its own extraction, unless the run is a sign-off run. Overflow is
the global router's last figure, DRC the detailed router's count. Area is standard-cell area with
the share of the core that cells and macros fill. The record of each run is in the file named in
the first column.

.. csv-table::
   :header: Record, Level, Stage reached, WNS (ps), TNS (ps), Hold, Overflow, DRC, Area

   01_first_placement.rst, lane, placed, +129.7, 0, +0.9 ps, not run, n/a, "4,076 um2, 51.6%"
   01_first_placement.rst, cluster, placed, -21.4, -35.5, +5.2 ps, not run, n/a, n/a
   02_clock_tree_wire.rst, lane, routed, +105.0, 0, 0 failing, 0.5%, 0, n/a
   03_multiplier_region.rst, lane, global route, n/a, n/a, n/a, 20% of the die, n/a, n/a
   04_lane_abstract.rst, cluster, global route, n/a, n/a, n/a, DRT-0073, n/a, n/a
   05_cluster_clock_latency.rst, cluster, routed, -1.9, -1.9, 126 failing, 376 edges, 0, "58,613 um2, 73%"
   06_both_routed.rst, lane, routed, +131.6, 0, 0 failing, 11 edges, 0, "8,567 um2, 68%"
   06_both_routed.rst, cluster, routed, +35.5, 0, 0 failing, 376 edges, 0, "58,140 um2, 73%"
   07_lane_signoff_def.rst, lane, sign-off, not read, n/a, n/a, n/a, n/a, n/a
   08_lane_signoff_ir.rst, lane, sign-off, +136.7, 0, +8.3 ps, n/a, 0, "8,567 um2, 68%"
   09_mutants.rst, both, testbench, n/a, n/a, n/a, n/a, n/a, n/a
   10_cluster_signoff.rst, cluster, sign-off (stopped), +619 (own paths), n/a, +220 ps (FF), n/a, 24925 V6 markers, n/a
   11_lane_signoff_pass.rst, lane, signed off, +157.4, 0, +9.0 ps (FF), n/a, 0, "4,519 um2, 68.0%"
   12_empty_row_latency.rst, cluster, testbench, n/a, n/a, n/a, n/a, n/a, n/a
   13_cluster_grid_and_drop.rst, cluster, sign-off (LVS, DRC, IR), n/a, n/a, n/a, n/a, 24841 V6 markers, n/a
   14_cluster_whole_run.rst, cluster, sign-off, +61.6, 0, +1.7 ps, n/a, 0, "6,446 um2, 73.2%"
   14_cluster_whole_run.rst, lane, signed off, +157.4, 0, +9.0 ps (FF), n/a, 0, "4,519 um2, 68.0%"
   15_cluster_slew_eco.rst, cluster, sign-off after ECO, +61.6, 0, +1.7 ps, n/a, 0, "6,447 um2, 73.2%"
   16_latency_runs.rst, cluster, testbench, n/a, n/a, n/a, n/a, n/a, n/a
   17_cluster_bump_grid.rst, cluster, global route (macro over pins), n/a, n/a, n/a, "3,299 edges", n/a, n/a
   17_cluster_bump_grid.rst, cluster, sign-off, +2.9, 0, +4.8 ps (FF), n/a, 0, "6,189 um2, 72.9%"
   17_cluster_bump_grid.rst, lane, sign-off (record failed), +157.4, 0, +9.0 ps (FF), n/a, 0, "4,519 um2, 68.0%"
   18_token_port_hold.rst, cluster, testbench, n/a, n/a, n/a, n/a, n/a, n/a
   19_row_slots_range.rst, cluster, testbench at ROW_SLOTS 12 and 24, n/a, n/a, n/a, n/a, n/a, n/a
   20_cluster_setup_margin.rst, cluster, routed, -2.26 / +31.56, 0, +3.89 / +5.98 ps, n/a, 0, n/a
   21_cluster_m7_pitch.rst, cluster, routed and drop only, +39.95, 0, +7.96 ps, n/a, 0, n/a
   22_release.rst, both, clean make signoff and release runs, +41.7 (cluster) / +157.4 (lane), 0, +5.4 / +9.0 ps (FF), n/a, 0, "6,419 um2, 73.2%"
   23_result_bypass.rst, both, "testbench, rebuild, clean make signoff", +53.9 (lane) / +51.3 (cluster), 0, +7.8 / +3.0 ps (FF), n/a, 0, "6,476 um2, 73.2%"
   24_drop_and_hold.rst, both, "grid and hold changes, sign-off runs, clean make signoff", +107.8 (lane) / +22.7 (cluster), 0, +11.8 / +14.4 ps (FF), "0; GRT-0116 at a cluster hold margin of 15 ps", 0, "6,536 um2, 73.3%"
   25_clock_structure.rst, both, "census, layout runs, clean make signoff", +157.0 (lane) / +23.2 (cluster), 0, +12.6 / +11.8 ps (FF), 0, 0, "5,978 um2, 72.6%"
   26_clock_slew.rst, both, "clock slew ECO, clean make signoff (Release 1.3)", +157.0 (lane) / +30.0 (cluster), 0, +12.6 / +11.8 ps (FF), 0, 0, "5,975 um2, 72.6%"
   27_clock_depth.rst, lane, "tree trials, setup aims, sign-off slack and power", +153.4, 0, +18.1 ps (FF), 0, 0, "4,373 um2"
   27_clock_depth.rst, cluster, "first clean build of Release 1.4, sign-off slack", +3.7, 0, -7.4 ps (FF), 0, n/a, n/a
   27_clock_depth.rst, cluster, "without copies of the top's gates, sign-off slack", -70.9, -128.2, +6.0 ps (FF), 0, n/a, n/a
   27_clock_depth.rst, both, "make signoff (Release 1.4)", +153.4 (lane) / +39.3 (cluster), 0, +18.1 / +12.6 ps (FF), 0, 0, "5,930 um2, 72.6%"
   28_release_1_5.rst, cluster, "first pacing change, flow's final report", -103.7, -1293.3, +12.7 ps (FF), 0, n/a, n/a
   28_release_1_5.rst, lane, "make signoff of a8544c7, goals failed on the outline", +158.1, 0, +16.8 ps (FF), 0, 0, "4,479 um2"
   28_release_1_5.rst, both, "make signoff (Release 1.5)", +138.9 (lane) / +33.8 (cluster), 0, +17.3 / +12.2 ps (FF), 0, 0, "6,090 um2, 72.8%"
   28_release_1_5.rst, both, "make signoff of 86ccbdb (Release 1.4 again)", +153.4 (lane) / +39.3 (cluster), 0, +18.1 / +12.6 ps (FF), 0, 0, "5,930 um2, 72.6%"
   29_latency_mend.rst, cluster, "first versions of both changes, density 0.55", global route, n/a, n/a, n/a, "GRT-0116, west channel", n/a, n/a
   29_latency_mend.rst, cluster, "slim pacing test, density 0.55, flow's final report", -15.3, -15.3, n/a, 0, n/a, n/a
   29_latency_mend.rst, cluster, "ECO setup repair at 45 ps, sign-off timing group", +60.2, 0, -5.5 ps (shift SS), 0, n/a, n/a
   29_latency_mend.rst, cluster, "scan_en hold at the fabric registers, sign-off timing group", +54.4, 0, +12.1 ps (FF), 0, n/a, n/a
   29_latency_mend.rst, cluster, "pacing term for PACE_LIMIT - LAT = 0, density 0.55", global route, n/a, n/a, n/a, "GRT-0116, west channel", n/a, n/a
   29_latency_mend.rst, cluster, "density 0.52, ECO's own timing", -160.6, -44341.2, n/a, 0, n/a, n/a
   29_latency_mend.rst, cluster, "density 0.50, ECO at 45 ps, sign-off timing group (recorded)", +35.3, 0, +12.5 ps (FF), 0, 0, "6,362 um2"
   29_latency_mend.rst, cluster, "density 0.50, ECO at 55 ps, sign-off slack", +29.5, 0, +12.5 ps (FF), 0, n/a, n/a
   29_latency_mend.rst, cluster, "stream inputs 25 ps late in the layout's constraints, sign-off slack", +53.9, 0, +12.0 ps (FF), 0, n/a, "6,367 um2"
   29_latency_mend.rst, both, "make signoff of 41dcb42 (record failed on excepted endpoints)", +138.9 (lane) / +53.9 (cluster), 0, +17.3 / +12.0 ps (FF), 0, 0, "6,367 um2"
   29_latency_mend.rst, both, "make signoff (Release 1.6, d17a11e)", +138.9 (lane) / +53.9 (cluster), 0, +17.3 / +12.0 ps (FF), 0, 0, "6,367 um2"
