# Netlists and abstract of the final layout

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set out_dir [file normalize $::env(HANDOFF_DIR)]
if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}
foreach folder {netlist lef} {
  file mkdir [file join $out_dir $folder]
}

read_db [file join $layout_dir final.odb]
set block [ord::get_db_block]
puts "handoff_abstract: read [file join $layout_dir final.odb], [llength [$block getInsts]] instances"

# Write the netlists, one with supply connections for integration LVS
write_verilog [file join $out_dir netlist $top.v]
write_verilog -include_pwr_gnd [file join $out_dir netlist ${top}_pg.v]
puts "handoff_abstract: wrote [file join $out_dir netlist $top.v] and ${top}_pg.v"

# Write the tool's abstract; a script turns it into the delivered LEF
write_abstract_lef -bloat_occupied_layers [file join $out_dir lef ${top}_abstract.lef]
puts "handoff_abstract: wrote [file join $out_dir lef ${top}_abstract.lef]"
