# Scan flop swap
#
# Replaces every flop by the ASAP7 scan flop of the same drive and threshold
# voltage. DFFHQNx<n> and SDFHx<n> both give QN = !D, so QN keeps its net. A flop
# with a true Q output (DFFHQx4) gets SDFHx4 and an inverter behind QN. The scan
# enable goes to SE now; the stitch after placement connects SI.

proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "scan_swap: no net $scan_enable"
  }
  set swapped 0
  set inverted 0
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QN?x(\d)_ASAP7_75t_(\w+)$} $master]} {
      lappend flops $inst
    } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
      error "scan_swap: [$inst getName] ($master) has no scan twin"
    }
  }

  foreach inst $flops {
    set master [[$inst getMaster] getName]
    regexp {^DFF([HL])(QN?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge output drive vt
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no scan flop for $master"
    }

    # Record the connections
    set name [$inst getName]
    set d_net [[$inst findITerm D] getNet]
    set clk_net [[$inst findITerm CLK] getNet]
    set out_net [[$inst findITerm $output] getNet]

    # Replace the flop under the same name
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm D] connect $d_net
    [$scan findITerm CLK] connect $clk_net
    [$scan findITerm SE] connect $enable_net
    if {$output eq "QN"} {
      if {$out_net ne "NULL"} {
        [$scan findITerm QN] connect $out_net
      }
    } else {
      set qn_net [odb::dbNet_create $block "${name}_scan_qn"]
      [$scan findITerm QN] connect $qn_net
      set inverter [odb::dbInst_create $block [$db findMaster "INVx2_ASAP7_75t_${vt}"] "${name}_scan_q"]
      [$inverter findITerm A] connect $qn_net
      if {$out_net ne "NULL"} {
        [$inverter findITerm Y] connect $out_net
      }
      incr inverted
    }
    incr swapped
  }
  puts "scan_swap: $swapped flops swapped to scan flops, $inverted with an inverter for Q"
  return $swapped
}
