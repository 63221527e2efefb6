# netlist of a placed level, for the equivalence check
# environment: DEF, NETLIST, MACRO_LEFS (space separated)

source [file join [file dirname [info script]] kit_views.tcl]
read_layout_lefs $::env(MACRO_LEFS)
read_def $::env(DEF)
write_verilog $::env(NETLIST)
