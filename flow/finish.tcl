# Final stage
source [file join [file dirname [info script]] settings.tcl]
source [file join $repo_dir scripts lumped_slew.tcl]
source [file join $repo_dir scripts hold_trade.tcl]
source [file join $repo_dir scripts register_ends.tcl]
set_thread_count $route_threads

# Data pins over this slew (ps) under the lumped reading of long wires get a repeater, and
# none may stay over the data limit
set lumped_slew_aim 72.0
set lumped_slew_buffer BUFx6f_ASAP7_75t_L
set data_slew_limit 80.0
# Clock pins over this slew (ps) at SS get a larger driver, below the clock nets' limit of 50 ps
set clock_slew_aim 46.0
set clock_slew_limit 50.0
# Clock pins over this slew (ps) under sign-off's own reading of the wires get a larger driver
# too. At 46 ps there, the bank 12 write-back leaf buffer (46.9 ps at its registers) grew from
# BUFx4 to BUFx16f, and the earlier edge at wb_sum[55] cost 20.6 ps of setup (trial S1).
set signoff_clock_slew_aim 48.0
# Sign-off's extraction (scripts/extract_spef.tcl) runs in OpenROAD
set signoff_extract_tool {openroad -no_splash -no_init -exit}
# Hold (ps) that a path keeps above the hold margin when a hold buffer is taken out for setup
set hold_trade_spare 3.0
# A memory's grown clock driver moves to a free place at most this far (um)
set memory_clock_reach 15.0

# Edits outside the repair rounds are routed at once, inside a window of incremental global
# routing: a repair call that finds nothing to mend makes no round and routes nothing, and an
# undone round goes back to the unrouted edits. Two trial layouts ended so with over a thousand
# router markers and thousands of open nets, after repeaters that the last call left unrouted.
proc route_edits_begin {} {
  global_route -start_incremental
}
# Registers and clock gates stay where the tree found them while the edits are legalized.
# When three memory clock drivers grew to BUFx12, legalization moved a bank drain register
# 49.6 um from its leaf buffer, and its clock pin read 69.5 ps at SS.
proc route_edits_end {what} {
  global layout_dir min_routing_layer max_routing_layer route_extra_time_limit
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "finish: [llength $held] registers and clock gates held in place while the edits were legalized"
  global_route -end_incremental
  set drc [file join $layout_dir finish_edits_drc.rpt]
  file delete -force $drc
  pnr_detailed_route $route_extra_time_limit -output_drc $drc -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  puts "finish: $what routed, [route_violations $drc] router markers"
}

open_stage eco
set ::clock_tree_built 1
tee -file [file join $layout_dir final_sdc.log] {read_constraints}
set_propagated_clock [all_clocks]

# Time setup into SI at the func period again
# The sign-off's func mode checks setup into SI at the func period too, which
# the earlier stages left to the shift period while they padded hold, so the
# paths from the scan inputs can miss there. Repair them on the routed database.
set scan_inputs [get_pins */SI]
unset_path_exceptions -setup -to $scan_inputs
unset_path_exceptions -hold -to $scan_inputs
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set extraction_rules [file join $platform_dir rcx_patterns.rules]
pnr_extract_for_timing $extraction_rules
puts "finish: timing with setup into SI at the func period"
report_timing_summary
pnr_area_per_period 20
remove_fillers

# Repeaters on long wires that a lumped reading puts over the data slew limit, read while
# the layout is clean: after the upsizing below, the larger cells overlap wires until they
# are routed again, and extraction of the whole layout stops on such faults
extract_parasitics -ext_model_file $extraction_rules
set before_spef [file join $layout_dir finish_before.spef]
write_spef $before_spef
set long_pins [lumped_slew_pins $before_spef $layout_dir $lumped_slew_aim]
route_edits_begin
lumped_slew_repeat $long_pins $lumped_slew_buffer
route_edits_end "repeaters on long wires"
file delete $before_spef [file join $layout_dir lumped.spef]
pnr_extract_for_timing $extraction_rules

# Upsize the buffers that drive pins near the slew limit
# The sign-off's extraction read 83.6 ps on a tile-port net that this one read
# under 72 ps, and a repair of every net at a wider margin rebuilt the
# drain_tready tree and lost 112 ps, so only the drivers of data pins over 60 ps
# and of clock pins over the clock limit are swapped for the next size up. The
# sizes run to BUFx24: the root buffer of a gated tree drove 137 um of wire to
# its four branches with 58.8 ps at the far pin at SS as a BUFx16f.
# Swap the drivers of the pins in a slew report for the next size up; with a limit given, only
# those of the pins held to that limit
proc upsize_cell {inst reason} {
  set master [get_property $inst ref_name]
  # A clock gate has no larger size: its SLVT twin drives a sharper edge on the same footprint
  if {[regexp {^(ICG\S*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    replace_cell $inst [lindex [get_lib_cells */${stem}SL] 0]
    puts "finish: [get_full_name $inst] $master to ${stem}SL for $reason"
    return 1
  }
  if {![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size fast vt]} {
    puts "finish: $reason is driven by $master, left as it is"
    return 0
  }
  set bigger ""
  foreach candidate {3 4 5 6 8 10 11 12 13 16 24} {
    if {$candidate <= $size} continue
    foreach suffix {"" f} {
      set name ${kind}x${candidate}${suffix}_ASAP7_75t_$vt
      if {$bigger eq "" && [llength [get_lib_cells -quiet */$name]]} {
        set bigger $name
      }
    }
  }
  if {$bigger eq ""} {
    return 0
  }
  replace_cell $inst [lindex [get_lib_cells */$bigger] 0]
  puts "finish: [get_full_name $inst] $master to $bigger for $reason"
  return 1
}

# A clock pin over the aim whose driver is the largest buffer already takes a larger buffer one
# level up, once a call: a sharper edge into the driver comes out sharper. On release 1.2's layout
# the BUFx24 whose far pin read 53.0 ps at SS was fed by a BUFx4 over 48 um, at 35.5 ps.
proc upsize_slew_drivers {report {only_limit ""}} {
  set upsized 0
  set fed {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s*(\(VIOLATED\))?\s*$} $line -> pin_name limit]} continue
    if {$only_limit ne "" && abs($limit - $only_limit) > 0.01} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      if {[upsize_cell $inst $pin_name]} {
        incr upsized
        continue
      }
      if {$only_limit eq ""} continue
      set input [get_pins -quiet -of_objects $inst -filter "direction == input"]
      if {[llength $input] != 1} continue
      foreach feeder [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
        set feeder_inst [get_cells -of_objects $feeder]
        set feeder_name [get_full_name $feeder_inst]
        if {[lsearch -exact $fed $feeder_name] >= 0} continue
        lappend fed $feeder_name
        incr upsized [upsize_cell $feeder_inst "the driver of [get_full_name $inst], for $pin_name"]
      }
    }
  }
  return $upsized
}
# Drivers of clock pins over the aim (ps) grow, a size a round for as many rounds as given while
# any grows, and the count of sizes taken comes back
proc upsize_clock_drivers {aim rounds} {
  set upsized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set_max_transition -clock_path $aim [all_clocks]
    tee -variable slew_report -quiet {report_check_types -max_slew -violators}
    set more [upsize_slew_drivers $slew_report $aim]
    incr upsized $more
    if {!$more} break
  }
  return $upsized
}

# Read the layout's wires as sign-off extracts them (scripts/extract_spef.tcl), from the DEF
# given, into the SPEF given and then the timer; the layout as it stands is written to the DEF
# first unless told it is there
proc read_signoff_parasitics {def spef {write 1}} {
  global longlife_dir layout_dir repo_dir signoff_extract_tool
  set log [file rootname $spef].log
  file delete -force $spef
  if {$write} {
    write_def $def
  }
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef LAYOUT_DIR=$layout_dir LONGLIFE_DIR=$longlife_dir \
      {*}$signoff_extract_tool [file join $repo_dir scripts extract_spef.tcl] >& $log} message]} {
    error "finish: sign-off's extraction of $def failed ($message), see $log"
  }
  if {![file isfile $spef]} {
    error "finish: sign-off's extraction wrote no $spef, see $log"
  }
  read_spef $spef
  puts "finish: wires of $def read as sign-off extracts them"
}

# Clock pins over the given slew (ps) in the timer's report, as {pin slew} pairs
proc clock_slew_over {limit} {
  set_max_transition -clock_path $limit [all_clocks]
  tee -variable report -quiet {report_check_types -max_slew -violators}
  set pins {}
  set parsed 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s*(\(VIOLATED\))?\s*$} $line -> pin pin_limit slew]} continue
    incr parsed
    if {abs($pin_limit - $limit) > 0.01} continue
    lappend pins [list $pin $slew]
  }
  if {!$parsed && [regexp {VIOLATED} $report]} {
    error "finish: no line of the slew report could be read"
  }
  return $pins
}

# Move a cell to the nearest free place in the rows within the reach (um) that holds the given
# width, and return the distance moved (um), or -1 when there is none
proc move_to_room {inst width reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set span [expr {round($reach * $dbu)}]

  # Cells near the window, the cell itself left out
  set near {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 - $span - $width || [$other_box xMin] > $x0 + $span + $width} continue
    if {[$other_box yMax] < $y0 - $span || [$other_box yMin] > $y0 + $span} continue
    lappend near [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
  }

  # Free runs of sites in each row of the window
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - $y0) > $span} continue
    set site [[$row getSite] getWidth]
    set taken {}
    foreach cell $near {
      lassign $cell ax0 ay0 ax1 ay1
      if {$ay1 <= [$row_box yMin] || $ay0 >= [$row_box yMax]} continue
      lappend taken [list $ax0 $ax1]
    }
    set start [expr {max([$row_box xMin], $x0 - $span)}]
    set stop [expr {min([$row_box xMax], $x0 + $span + $width)}]
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list $stop $stop]]] {
      lassign $interval ax0 ax1
      set free_end [expr {min($ax0, $stop)}]
      # First site at or after the start, then the site nearest the cell's own x
      set first [expr {[$row_box xMin] + (($start - [$row_box xMin] + $site - 1) / $site) * $site}]
      set last [expr {$free_end - $width}]
      if {$last >= $first} {
        set x [expr {[$row_box xMin] + round((min(max($x0, $first), $last) - [$row_box xMin]) / double($site)) * $site}]
        if {$x < $first} {
          set x [expr {$x + $site}]
        }
        if {$x > $last} {
          set x [expr {$x - $site}]
        }
        if {$x >= $first && $x <= $last} {
          set distance [expr {abs($x - $x0) + abs([$row_box yMin] - $y0)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x [$row_box yMin] [$row getOrient]]
          }
        }
      }
      set start [expr {max($start, $ax1)}]
    }
  }
  if {$best eq ""} {
    return -1
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  return [expr {$distance / double($dbu)}]
}

# Memories whose read paths miss setup take their clock earlier: the gate cell in SLVT and
# its clock driver at BUFx12 or more. A memory's clock passes its own gate and a buffer after
# the registers' gates are balanced, so it can come late. On the layout of commit 3c01e85 bank
# 3's memory clock arrived 86 ps after its write-back registers' (-12.5 ps at SS); with its
# gate in SLVT and the gate's BUFx4 driver at BUFx12f the path read +16.9 ps.
proc speed_up_memory_clocks {margin} {
  global memory_clock_reach
  set done {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set memory [get_cells -quiet -of_objects $start]
    if {![llength $memory] || ![string match fakeram* [get_property $memory ref_name]]} continue
    set memory_name [get_full_name $memory]
    if {[lsearch -exact $done $memory_name] >= 0} continue
    lappend done $memory_name

    # Walk up the clock net to the memory's gate
    set gate ""
    set net [get_nets -of_objects [get_pins -of_objects $memory -filter "name == clk"]]
    for {set step 0} {$step < 4 && $gate eq ""} {incr step} {
      set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      if {[string match ICG* [get_property $driver ref_name]]} {
        set gate $driver
      } else {
        set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
      }
    }
    if {$gate eq ""} {
      puts "finish: no clock gate found above $memory_name, left as it is"
      continue
    }

    # Gate in SLVT, same footprint
    set gate_master [get_property $gate ref_name]
    regsub {_ASAP7_75t_(R|L)$} $gate_master {_ASAP7_75t_SL} fast_master
    if {$fast_master ne $gate_master} {
      replace_cell $gate [lindex [get_lib_cells */$fast_master] 0]
      puts "finish: [get_full_name $gate] $gate_master to $fast_master for $memory_name"
    }

    # The gate's clock driver up to BUFx12, moved to the nearest free place that holds it. On
    # the routed layout legalization sends a grown cell that overlaps its neighbours, or one of
    # them, to the nearest free place: with two memory clock drivers grown side by side over
    # bank 4's drain registers, that place lay 50 um off.
    set clock_pin [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
    set feeder [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    set feeder_inst [[ord::get_db_block] findInst [get_full_name $feeder]]
    if {$feeder_inst eq "NULL"} {
      error "finish: no instance [get_full_name $feeder] in the database"
    }
    set before [get_property $feeder ref_name]
    for {set step 0} {$step < 6} {incr step} {
      if {![regexp {^BUFx([0-9]+)} [get_property $feeder ref_name] -> size] || $size >= 12} break
      if {![upsize_cell $feeder "the clock of $memory_name"]} break
    }
    set moved [move_to_room $feeder_inst [[$feeder_inst getMaster] getWidth] $memory_clock_reach]
    if {$moved < 0} {
      replace_cell $feeder [lindex [get_lib_cells */$before] 0]
      puts "finish: [get_full_name $feeder] back to $before, no room within $memory_clock_reach um"
    } else {
      puts "finish: [get_full_name $feeder] moved [format %.2f $moved] um to room for its size"
    }
  }
  puts "finish: [llength $done] memory clocks taken earlier"
}

route_edits_begin
speed_up_memory_clocks $eco_setup_margin
set_max_transition 60 [current_design]
tee -variable slew_report -quiet {report_check_types -max_slew -violators}
set upsized [upsize_slew_drivers $slew_report]

# Clock pins go on to $clock_slew_aim ps, four more sizes at most: after one size up, the
# repair rounds below left a clock pin of a gated tree at 51.1 ps at SS, and with two, the far
# pin of a BUFx24 read 50.0 ps after its feeder went from BUFx4 to BUFx5 (trial E17)
incr upsized [upsize_clock_drivers $clock_slew_aim 4]

puts "finish: $upsized drivers upsized for slew"
read_constraints
unset_path_exceptions -setup -to $scan_inputs
unset_path_exceptions -hold -to $scan_inputs
set_propagated_clock [all_clocks]

# Hold buffers out where a path into SI misses the setup margin with hold to spare
# (scripts/hold_trade.tcl)
hold_trade $eco_setup_margin $eco_hold_margin $hold_trade_spare
route_edits_end "upsized drivers and traded hold buffers"
pnr_extract_for_timing $extraction_rules

pnr_repair_routed 4 $eco_setup_margin $eco_hold_margin $eco_slew_margin $extraction_rules \
  $min_routing_layer $max_routing_layer $eco_route_time_limit

# Outputs under the stand-alone reading. The integration times the outputs against the clock
# port, from a flop that does not share the block's tree, so the credit for the shared clock
# path that the mode's reference register gives is lost: 65 to 71 ps of setup and 36 to 43 ps of
# hold on release 1.1's layout. With that credit off and every other end left out, the repair
# rounds see the outputs as the stand-alone constraints read them, corner by corner. They come
# after the rounds under the mode's constraints, whose hold repair left scan_out[8] 5 ps short of
# setup under this reading when they came first (trial E19). They mend timing alone: with slew
# repair as well they strung BUFx2 repeaters on a long net of the phase correlator, which
# sign-off read 41 ps slower than the flow (-27.7 ps of setup, trial E14).
set inner_ends [all_registers -data_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    lappend inner_ends {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
sta::set_crpr_enabled 0
set_false_path -to $inner_ends
puts "finish: outputs under the stand-alone reading"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
pnr_repair_routed 2 $eco_setup_margin $eco_hold_margin $eco_slew_margin $extraction_rules \
  $min_routing_layer $max_routing_layer $eco_route_time_limit 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::set_crpr_enabled 1

# Free the inner ends by name. Reading the constraints again removes no exception,
# and an unset with -setup or -hold alone leaves one set for both in force.
unset_path_exceptions -to $inner_ends
read_constraints
unset_path_exceptions -setup -to $scan_inputs
unset_path_exceptions -hold -to $scan_inputs
set_propagated_clock [all_clocks]

# Repeaters on the long wires that the repair left over the aim, and a round that routes them
extract_parasitics -ext_model_file $extraction_rules
write_spef $before_spef
set long_pins [lumped_slew_pins $before_spef $layout_dir $lumped_slew_aim]
file delete $before_spef [file join $layout_dir lumped.spef]
if {[llength $long_pins]} {
  read_constraints
  unset_path_exceptions -setup -to $scan_inputs
  unset_path_exceptions -hold -to $scan_inputs
  set_propagated_clock [all_clocks]
  route_edits_begin
  lumped_slew_repeat $long_pins $lumped_slew_buffer
  route_edits_end "repeaters on long wires"
  pnr_extract_for_timing $extraction_rules
  pnr_repair_routed 1 $eco_setup_margin $eco_hold_margin $eco_slew_margin $extraction_rules \
    $min_routing_layer $max_routing_layer $eco_route_time_limit
}

# Clock pins under sign-off's reading
# Sign-off's extraction keeps a long wire as one resistor with its couplings at one end, so it
# reads slower edges at the far end of long clock wires than the extraction above: 55.0 ps at
# SS against 46.1 at the input of clkbuf_2_0_0__032434_ on release 1.4's layout, the far end of
# 72 um of M5 to M7 wire from a BUFx8. The drivers of clock pins over the aim in that reading
# grow as above, four sizes at most in a pass, and a repair round follows each pass, since a
# larger driver moves its registers' clock edge earlier.
for {set pass 1} {$pass <= 2} {incr pass} {
  set signoff_def [file join $layout_dir finish_signoff.def]
  set signoff_spef [file join $layout_dir finish_signoff.spef]
  read_signoff_parasitics $signoff_def $signoff_spef
  set over [clock_slew_over $signoff_clock_slew_aim]
  puts "finish: [llength $over] clock pins over $signoff_clock_slew_aim ps under sign-off's reading (pass $pass)"
  foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    puts [format "finish:   %s %.2f ps" {*}$item]
  }
  if {![llength $over]} break
  route_edits_begin
  set grown [upsize_clock_drivers $signoff_clock_slew_aim 4]
  puts "finish: $grown clock drivers upsized under sign-off's reading (pass $pass)"
  read_constraints
  unset_path_exceptions -setup -to $scan_inputs
  unset_path_exceptions -hold -to $scan_inputs
  set_propagated_clock [all_clocks]
  route_edits_end "clock drivers upsized under sign-off's reading"
  if {!$grown} break
  pnr_extract_for_timing $extraction_rules
  pnr_repair_routed 1 $eco_setup_margin $eco_hold_margin $eco_slew_margin $extraction_rules \
    $min_routing_layer $max_routing_layer $eco_route_time_limit
}
file delete $signoff_def $signoff_spef
read_constraints
unset_path_exceptions -setup -to $scan_inputs
unset_path_exceptions -hold -to $scan_inputs
set_propagated_clock [all_clocks]
pnr_extract_for_timing $extraction_rules

# Stop on a router marker left by the repair
set finish_drc [file join $layout_dir finish_drc.rpt]
file delete -force $finish_drc
pnr_check_drc $finish_drc
set markers [route_violations $finish_drc]
puts "finish: $markers router markers after the repair"
if {$markers ne "0"} {
  error "finish: $markers router markers after the repair, see $finish_drc"
}

# Antennas. The kit's LEF has no antenna rules and no diode cell, so the check
# must come out clean, and a violation stops the stage.
set antenna_violations [check_antennas -report_file [file join $layout_dir final_antenna.rpt]]
puts "finish: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "finish: $antenna_violations antenna violations, and the kit has no diode cell"
}

# Fill rows left open by late moves
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
save_stage final

# Report on extracted wires, which the timer takes through the SPEF
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $layout_dir final.spef]
read_spef [file join $layout_dir final.spef]
report_timing_summary
check_register_ends 1000
report_clock_skew -setup
report_clock_skew -hold
pnr_report_power ss

# Stop on a data pin over the slew limit under the lumped reading of the final wires
set long_pins [lumped_slew_pins [file join $layout_dir final.spef] $layout_dir $data_slew_limit]
file delete [file join $layout_dir lumped.spef]
if {[llength $long_pins]} {
  error "finish: [llength $long_pins] data pins over $data_slew_limit ps under the lumped reading"
}

# Stop on a clock pin over the clock nets' limit when the final layout is read as sign-off
# extracts it (final_signoff.spef, which the own skew check reads)
read_signoff_parasitics [file join $layout_dir final.def] [file join $layout_dir final_signoff.spef] 0
set over [clock_slew_over $clock_slew_limit]
puts "finish: [llength $over] clock pins over $clock_slew_limit ps under sign-off's reading"
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
  puts [format "finish:   %s %.2f ps" {*}$item]
}
if {[llength $over]} {
  error "finish: [llength $over] clock pins over $clock_slew_limit ps under sign-off's reading"
}

# Layout gate figures of the delivered layout, which make check-layout judges
# The lumped reading above left its own parasitics in the timer.
read_spef [file join $layout_dir final.spef]
write_route_checks [file join $layout_dir final_checks.rpt] [file join $layout_dir final_sdc.log] $finish_drc final
