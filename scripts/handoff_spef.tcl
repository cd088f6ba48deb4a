# Parasitics of the final layout, extracted as sign-off extracts them

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set out_dir [file normalize $::env(HANDOFF_DIR)]
set corners [expr {[info exists ::env(HANDOFF_CORNERS)] ? $::env(HANDOFF_CORNERS) : {ss tt ff}}]
if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}
file mkdir [file join $out_dir spef]

# Read the layout from its DEF, which this tool takes
read_lefs
read_def [file join $layout_dir final.def]
puts "handoff_spef: read [file join $layout_dir final.def]"

# Take the cut resistances from the platform's wire settings (scripts/cut_resistance.tcl)
source [file join $repo_dir scripts cut_resistance.tcl]
kit_cut_resistance $platform_dir handoff_spef

# Extract once with the kit's only rule set, and write it for every timing corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set first [file join $out_dir spef ${top}_[lindex $corners 0].spef]
write_spef $first
puts "handoff_spef: wrote $first"
foreach corner [lrange $corners 1 end] {
  set path [file join $out_dir spef ${top}_$corner.spef]
  file copy -force $first $path
  puts "handoff_spef: wrote $path, equal to [file tail $first]: the kit has one rule set"
}
