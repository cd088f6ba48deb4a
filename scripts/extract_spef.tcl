# Parasitics of a routed DEF, extracted as sign-off extracts them
#
# Sign-off extracts with OpenROAD's extraction, with the kit's cut resistances
# (scripts/cut_resistance.tcl) and the kit's only rule set. That extraction keeps each wire
# shape as one resistor, with the couplings at one of its ends, where the place-and-route
# tool's extraction cuts a long wire into pieces of about 50 ohms. On release 1.4's layout the
# two read 55.0 and 46.1 ps of slew at SS at the input of clkbuf_2_0_0__032434_, the far end of
# 72 um of M5 to M7 wire. The final stage reads the layout this way before it judges the clock
# nets' slew.
#
# Run in OpenROAD from the repository's root, with EXTRACT_DEF (the layout) and EXTRACT_SPEF
# (the result) set, and LONGLIFE_DIR and LAYOUT_DIR as the flow's stages take them.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source [file join $repo_dir scripts cut_resistance.tcl]
foreach name {EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "extract_spef: FAIL: $name is not set"
    exit 1
  }
}
set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)
if {![file isfile $def_file]} {
  puts "extract_spef: FAIL: no layout $def_file"
  exit 1
}
read_lefs
read_def $def_file
puts "extract_spef: read $def_file"
kit_cut_resistance $platform_dir extract_spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef_file
puts "extract_spef: wrote $spef_file"
