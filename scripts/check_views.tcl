# Read-back sessions of the hand-off views

# The stand-alone timer has no thread setting, which the flow's settings make
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source [file join $repo_dir scripts handoff_port_slacks.tcl]
set step $::env(VIEWS_STEP)
set out_path [file normalize $::env(VIEWS_OUT)]
if {[info exists ::env(VIEWS_THREADS)]} {
  set_thread_count $::env(VIEWS_THREADS)
}

proc read_corner_libs {corner} {
  global vts kit_slow_libs kit_typical_libs kit_fast_libs kit_macro_libs
  set lib_sets {ss kit_slow_libs tt kit_typical_libs ff kit_fast_libs}
  if {![dict exists $lib_sets $corner]} {
    error "check_views: corner '$corner' is not one of [dict keys $lib_sets]"
  }
  upvar #0 [dict get $lib_sets $corner] corner_libs
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  }
  foreach vt $vts {
    foreach lib $corner_libs($vt) {
      read_liberty $lib
    }
  }
  foreach lib $kit_macro_libs {
    read_liberty $lib
  }
}

switch $step {
  lib {
    # Time a wrapper whose only cell is the block's Liberty view
    read_liberty $::env(VIEWS_LIB)
    read_corner_libs $::env(VIEWS_CORNER)
    read_verilog $::env(VIEWS_WRAPPER)
    link_design $::env(VIEWS_TOP)
    source $::env(VIEWS_SDC)
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    write_port_slacks $out_path "[file tail $::env(VIEWS_LIB)] in a wrapper, [file tail $::env(VIEWS_SDC)]"
  }
  flat {
    # Time the final layout flat under the same constraints, from its DEF as sign-off reads it
    read_corner_libs $::env(VIEWS_CORNER)
    read_lefs
    read_def [file join $layout_dir final.def]
    read_spef $::env(VIEWS_SPEF)
    source $::env(VIEWS_SDC)
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    write_port_slacks $out_path "the final layout flat, [file tail $::env(VIEWS_SDC)]"
  }
  lef {
    # Read the abstract beside the technology LEF and list what the tool holds
    read_lef $kit_tech_lef
    read_lef $::env(VIEWS_LEF)
    set master ""
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        if {[$candidate getName] eq $::env(VIEWS_CELL)} {
          set master $candidate
        }
      }
    }
    if {$master eq ""} {
      error "check_views: [file tail $::env(VIEWS_LEF)] defines no macro $::env(VIEWS_CELL)"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set out [open $out_path.new w]
    puts $out "# Macro $::env(VIEWS_CELL) as read from $::env(VIEWS_LEF), written by scripts/check_views.tcl"
    puts $out [format "size\t%s\t%.4f\t%.4f" [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          puts $out [format "pin\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
            [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
    }
    foreach box [$master getObstructions] {
      puts $out [format "obstruction\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    close $out
    file rename -force $out_path.new $out_path
    puts "check_views: wrote $out_path"
  }
  default {
    error "check_views: unknown step '$step'"
  }
}
