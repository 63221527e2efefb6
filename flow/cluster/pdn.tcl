add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]

# the supply enters only at the bumps, at (25 + 50i, 25 + 50j) um, VDD where i + j is even
source [file join [file dirname [info script]] bumps.tcl]
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# rails on M1 and M2, joined straight to the M7 straps, which also reach the lanes' M6 pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
# the stacks' V6 cuts stood 34 nm apart across the M7 strap, and the deck wants 45
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078

# M8 and M9 carry no signals: meshes of both nets over the whole die, M8 at the widest strap and
# the closest wide spacing of the deck (2 um, 1 um), M9 in the bump map's pattern
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
set m9_pitch [expr {2 * ($m9_width + $m9_gap)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_gap -pitch $m9_pitch \
  -offset [expr {$m9_first_centre - $core_x0}]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 pins joined by the M7 straps above them
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells spmv_lane -halo {1.5 1.5 1.5 1.5}
# the deck wants 45 nm between V6 cuts, which the default array over the lanes' M6 pins breaks
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories: supply pins on M4, joined by M5 straps over them to the M7 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid memories -layer M6 -width 0.576 -spacing 0.192 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
