# Scan chain stitch
#
# Runs after global placement. Chain 31 holds the cfg_clk flops. The core_clk
# flops are split into the band south of the notch and the part of the L west of
# it, so that no chain crosses the notch, and each part is cut into vertical
# strips of equal flop count, one chain a strip. A chain snakes through its strip
# in bands and starts at the end nearer its scan_in port.

# Trace a clock pin back to its port through clock gates, buffers and inverters
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops of one strip as a snake through bands of the given height,
# upwards, or downwards with a negative height
proc scan_snake {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    set row [expr {$y / abs($band)}]
    if {$band < 0} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order a strip out and back: down its west half and up its east half when its
# near end is at the top, the other way round when it is at the bottom, so that
# both ends of the chain lie at the near end
proc scan_loop {flops band near_top} {
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [scan_center $inst] 0]
  }
  set median [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $flops x $xs {
    if {$x < $median} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  if {$near_top} {
    return [concat [scan_snake $west [expr {-$band}]] [scan_snake $east $band]]
  }
  return [concat [scan_snake $west $band] [scan_snake $east [expr {-$band}]]]
}

# Cut flops into strips of equal count by x
proc scan_strips {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [scan_center $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set strips {}
  set total [llength $sorted]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend strips [lrange $sorted $first $last]
  }
  return $strips
}

proc scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Connect one chain from its scan_in port through the flops to its scan_out port
proc scan_connect {block chain flops} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: no ports for chain $chain"
  }

  # Start at the end nearer the scan_in pin
  set pin_box [$in_port getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  lassign [scan_center [lindex $flops 0]] x0 y0
  lassign [scan_center [lindex $flops end]] x1 y1
  if {abs($x1 - $pin_x) + abs($y1 - $pin_y) < abs($x0 - $pin_x) + abs($y0 - $pin_y)} {
    set flops [lreverse $flops]
  }

  # Scan input
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [scan_net_of $block [$inst findITerm QN] "[$inst getName]_scan_out"]
  }

  # Scan output: drop the tie that held the port low
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $out_port connect $net
  return $flops
}

proc scan_stitch {chains core_clock config_clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # The notch is the hard placement blockage
  set notch ""
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set notch [$blockage getBBox]
    }
  }
  if {$notch eq ""} {
    error "scan_stitch: no notch blockage"
  }
  set notch_x [$notch xMin]
  set notch_y [$notch yMin]

  # Sort the scan flops by clock and part of the L
  set north {}
  set south {}
  set config {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [scan_clock_port [$inst findITerm CLK]]
    lassign [scan_center $inst] x y
    if {$port eq $config_clock} {
      lappend config $inst
    } elseif {$port eq $core_clock} {
      # Global placement may leave a cell over the notch; it lands south of it
      if {$y < $notch_y || $x >= $notch_x} {
        lappend south $inst
      } else {
        lappend north $inst
      }
    } else {
      error "scan_stitch: [$inst getName] is clocked from '$port'"
    }
  }
  set core_total [expr {[llength $north] + [llength $south]}]
  set core_chains [expr {$chains - 1}]
  set north_chains [expr {max(1, min($core_chains - 1, round(double($core_chains) * [llength $north] / $core_total)))}]
  set south_chains [expr {$core_chains - $north_chains}]
  puts "scan_stitch: [llength $south] flops south of the notch in $south_chains chains, [llength $north] west of it in $north_chains, [llength $config] cfg_clk flops"

  # Order each strip, then give the strips farthest from the notch's corner the
  # free scan ports nearest to them first
  set band [expr {round(5.0 * $dbu)}]
  set loops {}
  foreach part [list $south $north] count [list $south_chains $north_chains] near_top {1 0} {
    foreach strip [scan_strips $part $count] {
      set ordered [scan_loop $strip $band $near_top]
      lassign [scan_center [lindex $ordered 0]] x y
      set reach [expr {abs($x - $notch_x) + abs($y - $notch_y)}]
      lappend loops [list $reach $x $y $ordered]
    }
  }
  set free {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend free $chain
  }
  foreach loop [lsort -integer -decreasing -index 0 $loops] {
    lassign $loop reach x y ordered
    set best ""
    set best_distance 0
    foreach chain $free {
      set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $chain
        set best_distance $distance
      }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    set ordered [scan_connect $block $best $ordered]
    puts "scan_stitch: chain $best has [llength $ordered] flops, [format %.0f [expr {double($best_distance) / $dbu}]] um from its scan_in port"
  }
  set chain $core_chains

  # Chain 31: the cfg_clk flops, west of the notch downwards, then south of it
  # downwards from its top band, so that the step between the parts stays west
  set config_north {}
  set config_south {}
  foreach inst $config {
    lassign [scan_center $inst] x y
    if {$y < $notch_y || $x >= $notch_x} {
      lappend config_south $inst
    } else {
      lappend config_north $inst
    }
  }
  set ordered [concat [scan_snake $config_north [expr {-$band}]] [scan_snake $config_south [expr {-$band}]]]
  if {[llength $ordered] == 0} {
    error "scan_stitch: no cfg_clk flops"
  }
  set ordered [scan_connect $block $chain $ordered]
  puts "scan_stitch: chain $chain has [llength $ordered] flops"
}
