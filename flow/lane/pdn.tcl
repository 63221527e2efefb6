add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, pins on M6 for the cluster's M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps at twice the pitch over the multiplier column, whose cells route densest
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set multiplier_x0 $core_x1
set multiplier_x1 $core_x1
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set multiplier_x0 [expr {double([[$blockage getBBox] xMin]) / $dbu}]
    set multiplier_x1 [expr {double([[$blockage getBBox] xMax]) / $dbu}]
  }
}

# the rows between the FIFOs end at the first x buffer's halo, so the dense straps reach it
set first_buffer_x0 $core_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set first_buffer_x0 [expr {min($first_buffer_x0, double([[$inst getBBox] xMin]) / $dbu - $::env(MACRO_ROWS_HALO_X))}]
  }
}
set multiplier_x0 [expr {max($multiplier_x0, $first_buffer_x0)}]

set pitch 5.4
set sparse_pitch [expr {2 * $pitch}]
set west_count [expr {int(($multiplier_x0 - $core_x0 - 0.3) / $pitch) + 1}]
set middle_offset [expr {0.3 + $west_count * $pitch}]
set middle_count [expr {int(($multiplier_x1 - $core_x0 - $middle_offset) / $sparse_pitch)}]
set east_offset [expr {$middle_offset + $middle_count * $sparse_pitch}]
set east_count [expr {int(($core_x1 - $core_x0 - $east_offset - 0.4) / $pitch) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3 -number_of_straps $west_count
if {$middle_count > 0} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $sparse_pitch -offset $middle_offset -number_of_straps $middle_count
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $east_offset -number_of_straps $east_count
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# x buffers: supply pins on M4 joined by the M5 straps above them
define_pdn_grid -name x_buffers -voltage_domains CORE -macro -halo {1.5 1.5 1.5 1.5} \
  -cells fakeram7_64x256
add_pdn_connect -grid x_buffers -layers {M4 M5}

# register files: M5 straps of their own at half the core pitch, since an 8.4 um wide file under
# the multiplier's sparse straps gets a single strap of each net, which dropped 1.1% at its pins
define_pdn_grid -name register_files -voltage_domains CORE -macro -halo {1.5 1.5 1.5 1.5} \
  -cells fakeregfile_128x64
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
