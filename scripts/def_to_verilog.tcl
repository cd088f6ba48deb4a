# Netlist of a layout
#
# Environment: NETLIST_DEF (layout), NETLIST_OUT (Verilog to write), LONGLIFE_DIR (kit lists,
# default build/longlife). Physical cells are written too; the checks leave them out.

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set longlife_dir [expr {[info exists ::env(LONGLIFE_DIR)] ? $::env(LONGLIFE_DIR) : [file join $repo_dir build longlife]}]
foreach name {NETLIST_DEF NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    puts "def_to_verilog: error: $name is not set"
    exit 1
  }
}

# Read the views and the layout
set handle [open [file join $longlife_dir lefs]]
foreach lef [split [string trim [read $handle]] "\n"] {
  read_lef $lef
}
close $handle
read_def $::env(NETLIST_DEF)

# Write the netlist
write_verilog $::env(NETLIST_OUT)
puts "def_to_verilog: wrote $::env(NETLIST_OUT) from $::env(NETLIST_DEF)"
