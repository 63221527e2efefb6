source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(BLOCK_VIEW_STAGE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb

# the timing views leave out the port drivers, which name the slow library
set sdc_file [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set view_sdc $::env(BLOCK_VIEWS)/$::env(DESIGN_NAME).views.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell}] "\n"]
close $sdc_file
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# the handoff names the sign-off run's parasitics of the corner, the flow its own extraction
if {[info exists ::env(BLOCK_VIEW_SPEF)] && $::env(BLOCK_VIEW_SPEF) ne ""} {
  read_spef $::env(BLOCK_VIEW_SPEF)
} elseif {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(BLOCK_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(BLOCK_VIEWS)/$::env(DESIGN_NAME).lef

# the blocked layers reach past the die by a few nanometres, which shuts the pins on the north and
# south edges off from the cluster's wires: obstructions are clipped to the die
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set lef_file [open $::env(BLOCK_VIEWS)/$::env(DESIGN_NAME).lef]
set lef_lines [split [read $lef_file] "\n"]
close $lef_file
set in_obstruction 0
set clipped {}
foreach line $lef_lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
    set line [format "%s%g %g %g %g ;" $lead [expr {max(0.0, $x0)}] [expr {max(0.0, $y0)}] \
      [expr {min($width, $x1)}] [expr {min($height, $y1)}]]
  }
  lappend clipped $line
}
set lef_file [open $::env(BLOCK_VIEWS)/$::env(DESIGN_NAME).lef w]
puts -nonewline $lef_file [join $clipped "\n"]
close $lef_file
