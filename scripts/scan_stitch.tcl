# Scan chain stitch
#
# Runs after global placement. Chain 31 holds the cfg_clk flops. The core_clk
# flops are cut into wedges of equal flop count around the notch's inner
# corner, where the scan ports sit, so that no chain crosses the notch and both
# ends of every chain lie near the corner. A chain runs out through one half of
# its wedge and back through the other, in bands of equal distance from the
# corner.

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

# Angle of a flop around the corner, in degrees from east, counterclockwise.
# The L covers 90 (north, along the notch's west edge) to 360 (east, under the
# notch); a cell that placement left over the notch counts at the nearer end.
proc scan_angle {inst corner_x corner_y} {
  lassign [scan_center $inst] x y
  set angle [expr {atan2($y - $corner_y, $x - $corner_x) * 180.0 / acos(-1)}]
  if {$angle < 0} {
    set angle [expr {$angle + 360.0}]
  }
  if {$angle < 90.0} {
    set angle [expr {$angle < 45.0 ? 360.0 : 90.0}]
  }
  return $angle
}

# Order one half of a wedge in bands of distance from the corner, snaking by
# angle, outwards or inwards
proc scan_bands {flops corner_x corner_y band outwards} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    set reach [expr {abs($x - $corner_x) + abs($y - $corner_y)}]
    set row [expr {$reach / $band}]
    set angle [scan_angle $inst $corner_x $corner_y]
    set along [expr {($row % 2) ? -$angle : $angle}]
    lappend keyed [list [expr {$outwards ? $row : -$row}] $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut flops into wedges of equal count by angle; each wedge is ordered out
# through its first half and back through its second
proc scan_wedges {flops count corner_x corner_y band} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [scan_angle $inst $corner_x $corner_y] $inst]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set wedges {}
  set total [llength $sorted]
  for {set wedge 0} {$wedge < $count} {incr wedge} {
    set first [expr {$wedge * $total / $count}]
    set last [expr {($wedge + 1) * $total / $count - 1}]
    set members [lrange $sorted $first $last]
    set half [expr {[llength $members] / 2}]
    lappend wedges [concat \
      [scan_bands [lrange $members 0 [expr {$half - 1}]] $corner_x $corner_y $band 1] \
      [scan_bands [lrange $members $half end] $corner_x $corner_y $band 0]]
  }
  return $wedges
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

  # Sort the scan flops by clock
  set core {}
  set config {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [scan_clock_port [$inst findITerm CLK]]
    if {$port eq $config_clock} {
      lappend config $inst
    } elseif {$port eq $core_clock} {
      lappend core $inst
    } else {
      error "scan_stitch: [$inst getName] is clocked from '$port'"
    }
  }
  set core_chains [expr {$chains - 1}]
  puts "scan_stitch: [llength $core] core_clk flops in $core_chains chains, [llength $config] cfg_clk flops"

  # Order each wedge, then give the wedges the free scan ports nearest to their
  # ends, the wedges with the farthest ends first
  set band [expr {round(5.0 * $dbu)}]
  set loops {}
  foreach ordered [scan_wedges $core $core_chains $notch_x $notch_y $band] {
    lassign [scan_center [lindex $ordered 0]] x y
    set reach [expr {abs($x - $notch_x) + abs($y - $notch_y)}]
    lappend loops [list $reach $x $y $ordered]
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

# The flop whose SI a net reaches, directly or through buffers and inverters, or the
# scan_out port that it reaches; returns {kind object}
proc scan_successor {net out_name} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach n $frontier {
      foreach bterm [$n getBTerms] {
        if {[$bterm getName] eq $out_name} {
          return [list port $bterm]
        }
      }
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

# The flops of one chain in shift order, from its scan_in port
proc scan_chain_flops {block chain} {
  set out_name "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set step [scan_successor $net $out_name]
    if {![llength $step]} {
      error "scan_reorder: chain $chain breaks after [llength $flops] flops at net [$net getName]"
    }
    lassign $step kind object
    if {$kind eq "port"} {
      return $flops
    }
    lappend flops $object
    if {[llength $flops] > 100000} {
      error "scan_reorder: chain $chain does not end"
    }
    set net [[$object findITerm QN] getNet]
  }
}

# The sink that feeds the scan_out port alone: the port itself, or the input of the
# first buffer or inverter of the chain of cells that drives nothing but the port.
# Moving that sink to another flop's QN leaves every functional load where it was;
# a repair buffer that also drove logic would have taken that logic along.
proc scan_out_sink {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink $port
  set net [$port getNet]
  while 1 {
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loads != 1 || $driver eq ""} {
      return $sink
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return $sink
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
}

# Take away buffers and inverters that drive nothing, and their nets
proc scan_sweep_dead {block} {
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        lappend dead $inst
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$output getBTerms]] == 0} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      return $removed
    }
    foreach inst $dead {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}

# Order each chain after the clock tree so that neighbours share a leaf net. A chain
# keeps its flops, and so its wedge and its length; its leaf groups follow one another
# in the order in which the placed chain first meets them, and the flops of a group keep
# their placed order. Each SI then hangs directly on its new predecessor's QN, the first
# on the scan_in port's net as before, and the sink that feeds the scan_out port alone
# on the last flop's QN. Buffers and inverters left driving nothing are taken away.
proc scan_reorder_by_leaf {chains} {
  set block [ord::get_db_block]
  set before 0
  set after 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [scan_chain_flops $block $chain]
    set groups [dict create]
    set previous ""
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf $inst
      if {$leaf ne $previous} {
        incr before
      }
      set previous $leaf
    }
    set ordered {}
    dict for {leaf members} $groups {
      lappend ordered {*}$members
    }
    incr after [dict size $groups]
    if {$ordered eq $flops} continue
    set first_net [[[lindex $flops 0] findITerm SI] getNet]
    set out_sink [scan_out_sink $block $chain]
    set net $first_net
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $out_sink disconnect
    $out_sink connect $net
    if {[scan_chain_flops $block $chain] ne $ordered} {
      error "scan_reorder: chain $chain does not trace in its new order"
    }
  }
  set removed [scan_sweep_dead $block]
  puts "scan_reorder: $chains chains, $before leaf changes along the chains before, $after after; $removed dead buffers and inverters removed"
}
