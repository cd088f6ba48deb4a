# Layout settings by stage

# Paths
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set layout_dir [file normalize [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : [file join $repo_dir build layout]}]]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : [file join $repo_dir build synth tigress_ste.v]}]
set longlife_dir [expr {[info exists ::env(LONGLIFE_DIR)] ? $::env(LONGLIFE_DIR) : [file join $repo_dir build longlife]}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : [file join $repo_dir constraints func.sdc]}]
set top tigress_ste
file mkdir $layout_dir

# The place-and-route tool's own commands and options
source [file join $repo_dir tools pnr_hooks.tcl]

# Kit lists derived at build time
source [file join $longlife_dir kit.tcl]
set vts {RVT LVT SLVT}

set_thread_count 4

# Floorplan
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0

# Power grid
# The core straps stop closer to the macros than the rows, so that the last rail gets vias.
set pdn_macro_halo 1.0
# M7 to M9 straps every 10.8 um: at 21.6 um the M6 straps carried an east-end
# memory's current 20 um to the next M7 landing, and static drop reached 2.6%
set strap_pitch_m8 10.8
set strap_pitch_m9 10.8
set strap_width_top 1.6

# Placement
# At 0.60 four of nine layouts of the gated RTL overflowed in global routing, in
# the strip above the bank array (up to 151% near (216.6, 93.5) um) or beside
# the spectrum memories; the layout at 0.57 did not.
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.57}]
set scan_chains 32

# Clock tree
# SLVT clock buffers: every ps of insertion costs the derate spread on paths
# that share little of the tree, such as those from ports. The clock gates get
# the strongest size, since each drives a tree of 150 to 5,400 registers.
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_cell ICGx8DC_ASAP7_75t_R
set cts_max_skew 50
set use_region_trunk 0
set balance_buffer BUFx4_ASAP7_75t_R
set balance_step 25.0
set trunk_buffer BUFx16f_ASAP7_75t_R
set trunk_repeat_distance 100.0
set trunk_layers $kit_trunk_layers
# Below the clock gates, buffers further than the distance from their driver move towards
# the target distance and grow to at least the given size (scripts/clock_trunk.tcl)
set clock_pull_distance 80.0
set clock_pull_target 62.0
set clock_pull_buffer BUFx8_ASAP7_75t_SL

# Routing
set min_routing_layer M2
set max_routing_layer M7
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
# Global routing counts every track. At 0.15 the tracks over the west memory
# array (M6 alone crosses the macros) overflowed by 2 at the spectra columns.
set routing_adjustments {M2-M7 0.0}
# Seconds after which a detailed route call stops and leaves its violations.
# The first call took 6 min on 120,000 cells with 8 threads, a further one 1.5 min.
set route_time_limit 1200
set route_extra_calls 2
set route_extra_time_limit 300
# ECO on the routed database: rounds of repair, the share of the slew limits
# (percent) and the slack (ps) to keep in hand, and the seconds that all its detailed route calls may take together
set eco_rounds 8
set eco_slew_margin 10
set eco_setup_margin 10.0
# Sign-off reads hold at FF about 3 ps below these stages, on the scan paths from the bank units
# into the crossbar's stage 2: +4.1 against +7.0 ps on release 1.2's layout, and +5.1 against
# +8.1 ps with 8 ps in hand (trial E10). Extraction that prices every net exactly read the same
# (+4.1 against +7.0 ps, trial E11).
set eco_hold_margin 8.0
set eco_route_time_limit 1800
# Repair rounds after the functional ECOs of the fix stage
set fix_rounds 2
# Least room between a port and a supply wire on its layer (um)
set pin_supply_clearance 0.1
# Hold margin in ps, the unit of the libraries
set hold_margin 10.0
set setup_margin 0.0
# Filler of each threshold voltage, since a row next to an SLVT or LVT cell needs its own implant
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Read the kit and the design at two corners
proc read_lefs {} {
  global kit_tech_lef kit_cell_lefs kit_macro_lefs
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
  }
}

proc read_libs {} {
  global kit_slow_libs kit_fast_libs kit_macro_libs vts
  define_corners ss ff
  foreach vt $vts {
    foreach lib $kit_slow_libs($vt) {
      read_liberty -corner ss $lib
    }
    foreach lib $kit_fast_libs($vt) {
      read_liberty -corner ff $lib
    }
  }
  foreach lib $kit_macro_libs {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
  }
}

# Constraints and wire values of every stage after the floorplan
proc read_constraints {} {
  global sdc_file platform_dir kit_dont_use
  read_sdc $sdc_file
  # Free scan_en so that the shift paths into SI get their hold repaired. Its
  # setup paths are left to the shift mode, which times them at its own period.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  # Time setup into SI at the shift period
  # Shift mode clocks core_clk at 5 ns and cfg_clk at 10 ns, and func mode never
  # selects SI, so seven cycles (4.83 and 9.66 ns) stand in for the shift mode's
  # setup and keep hold at the launch edge; the sign-off's shift mode times these
  # paths at their own period. Timed at the func period, the shift paths were the
  # worst setup ends and held hold repair back on them.
  set scan_inputs [get_pins -quiet */SI]
  if {[llength $scan_inputs]} {
    set_multicycle_path -setup 7 -to $scan_inputs
    set_multicycle_path -hold 6 -to $scan_inputs
  }
  source [file join $platform_dir setRC.tcl]
  set_dont_use $kit_dont_use
}

# Open a saved stage
proc open_stage {name} {
  global layout_dir
  read_libs
  read_db [file join $layout_dir $name.odb]
  # Repair every end that can meet, not only the worst
  pnr_open_options
}

# Worst paths at each corner, and the totals
proc report_timing_summary {} {
  puts "Worst setup path at ss"
  report_checks -path_delay max -scenes ss -fields {slew fanout} -group_path_count 1
  puts "Worst hold path at ff"
  report_checks -path_delay min -scenes ff -group_path_count 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
  report_design_area
}

# Save a stage as database and DEF
proc save_stage {name} {
  global layout_dir
  write_db [file join $layout_dir $name.odb]
  write_def [file join $layout_dir $name.def]
  puts "stage $name saved"
}

# Move block pins whose layer carries a supply wire within a spacing of the
# pin, one track at a time along the pin's edge, until the wire is clear. A
# strap that ends beside a pin leaves no legal way onto it.
proc clear_pins_of_supply {clearance {tries 24}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($clearance * $dbu)}]

  # Supply shapes by layer, in buckets of 5 um along x
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set boxes [$wire getViaBoxes]
        } else {
          set boxes [list $wire]
        }
        foreach box $boxes {
          set layer [[$box getTechLayer] getName]
          for {set bucket [expr {[$box xMin] / 5000}]} {$bucket <= [$box xMax] / 5000} {incr bucket} {
            dict lappend shapes $layer,$bucket [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
          }
        }
      }
    }
  }

  # Other ports count too, at the layer's spacing, so that a moved pin keeps
  # clear of its neighbours
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        for {set bucket [expr {[$box xMin] / 5000}]} {$bucket <= [$box xMax] / 5000} {incr bucket} {
          dict lappend shapes $layer,$bucket [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
        }
      }
    }
  }

  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set name [$layer getName]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set pitch [$layer getPitch]
        # A pin is longer across its edge than along it
        set along_x [expr {($x1 - $x0) < ($y1 - $y0)}]
        set found 0
        for {set try 0} {$try <= $tries} {incr try} {
          set shift [expr {(($try + 1) / 2) * $pitch * (($try % 2) ? 1 : -1)}]
          set dx [expr {$along_x ? $shift : 0}]
          set dy [expr {$along_x ? 0 : $shift}]
          set clash 0
          for {set bucket [expr {($x0 + $dx - $gap) / 5000}]} {$bucket <= ($x1 + $dx + $gap) / 5000 && !$clash} {incr bucket} {
            if {![dict exists $shapes $name,$bucket]} continue
            foreach shape [dict get $shapes $name,$bucket] {
              lassign $shape sx0 sy0 sx1 sy1 owner
              if {$owner eq [$bterm getName]} continue
              set room [expr {$owner eq "" ? $gap : [$layer getSpacing]}]
              if {$sx0 < $x1 + $dx + $room && $x0 + $dx - $room < $sx1 && $sy0 < $y1 + $dy + $room && $y0 + $dy - $room < $sy1} {
                set clash 1
                break
              }
            }
          }
          if {!$clash} {
            set found 1
            break
          }
        }
        if {!$found} {
          puts "clear_pins_of_supply: no clear place for [$bterm getName] on $name"
        } elseif {$try > 0} {
          set x [expr {($x0 + $x1) / 2.0 / $dbu + $dx / double($dbu)}]
          set y [expr {($y0 + $y1) / 2.0 / $dbu + $dy / double($dbu)}]
          place_pin -pin_name [$bterm getName] -layer $name -location [list $x $y] \
            -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
          puts [format "clear_pins_of_supply: moved %s by %.3f um" [$bterm getName] [expr {$shift / double($dbu)}]]
          incr moved
        }
      }
    }
  }
  puts "clear_pins_of_supply: moved $moved pins"
}

# Markers in a report of the detailed router; unknown without the report
proc route_violations {report} {
  if {![file isfile $report]} {
    return unknown
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Layout gate report of a routed stage: one "key value" line each, read by
# scripts/check_layout.py. A figure that cannot be taken is written as unknown.
proc write_route_checks {path sdc_log drc_report {stage route}} {
  global layout_dir
  set block [ord::get_db_block]
  set out [open $path.new w]
  puts $out "# Layout gate figures of the $stage stage, generated by flow/$stage.tcl"

  # Constraints that matched nothing, and all warnings of reading them
  puts $out "section constraints"
  if {[file isfile $sdc_log]} {
    set handle [open $sdc_log]
    set text [read $handle]
    close $handle
    set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(\.sdc line | not found\.| does nothing)} $text]
    set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)} $text]
    set errors [regexp -all -line {^\[ERROR } $text]
    puts $out "sdc_warnings $warnings"
    puts $out "sdc_unmatched [expr {$unmatched + $errors}]"
  } else {
    puts $out "sdc_warnings unknown"
    puts $out "sdc_unmatched unknown"
  }
  tee -variable unconstrained -quiet {check_setup -unconstrained_endpoints -verbose}
  if {[string trim $unconstrained] eq ""} {
    puts $out "unconstrained_endpoints 0"
  } elseif {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $unconstrained -> count]} {
    puts $out "unconstrained_endpoints $count"
    foreach line [lrange [split [string trim $unconstrained] "\n"] 1 10] {
      puts $out "unconstrained_endpoint [string trim $line]"
    }
  } else {
    puts $out "unconstrained_endpoints unknown"
  }

  # Worst slack of each check at each corner, in ps
  puts $out "section timing"
  foreach scene {ss ff} {
    foreach {delay name} {max setup min hold} {
      set worst ""
      foreach timing_path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [expr {[$timing_path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set end [get_full_name [$timing_path pin]]
        }
      }
      if {$worst eq ""} {
        puts $out "${name}_wns_$scene unknown"
      } else {
        puts $out [format "%s_wns_%s %.1f" $name $scene $worst]
        puts $out "${name}_worst_end_$scene $end"
      }
    }
  }

  # Legal placement, and macros inside the die, on the grid and apart
  puts $out "section placement"
  set placement_report [file join $layout_dir ${stage}_placement.json]
  file delete -force $placement_report
  set status [catch {check_placement -report_file_name $placement_report}]
  set faults 0
  if {[file isfile $placement_report]} {
    set handle [open $placement_report]
    set faults [regexp -all {"shape"} [read $handle]]
    close $handle
  }
  if {$status && !$faults} {
    set faults unknown
  }
  puts $out "placement_faults $faults"
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set macro_faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
      puts $out "macro_fault unplaced $name"
      incr macro_faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts $out "macro_fault outside_die $name"
      incr macro_faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts $out "macro_fault off_grid $name"
      incr macro_faults
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts $out "macro_fault overlap [$first getName] [$second getName]"
        incr macro_faults
      }
    }
  }
  puts $out "macros [llength $macros]"
  puts $out "macro_faults $macro_faults"

  # Supply pins without a supply net
  puts $out "section supply"
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$unconnected < 10} {
          puts $out "unconnected_supply_pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr unconnected
      }
    }
  }
  puts $out "unconnected_supply_pins $unconnected"

  # Signal nets without wires, and the router's markers
  puts $out "section routing"
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      if {$unrouted < 10} {
        puts $out "unrouted_net [$net getName]"
      }
      incr unrouted
    }
  }
  puts $out "unrouted_nets $unrouted"
  puts $out "router_violations [route_violations $drc_report]"
  puts $out "end"
  close $out
  file rename -force $path.new $path
  puts "write_route_checks: wrote $path"
}
