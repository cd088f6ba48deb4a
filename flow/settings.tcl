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
set strap_pitch_m8 21.6
set strap_pitch_m9 21.6
set strap_width_top 1.6

# Placement
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
set scan_chains 32

# Clock tree
set cts_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_max_skew 50
set use_region_trunk 0
set balance_buffer BUFx4_ASAP7_75t_R
set balance_step 25.0
set trunk_buffer BUFx16f_ASAP7_75t_R
set trunk_repeat_distance 100.0
set trunk_layers $kit_trunk_layers

# Routing
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustment 0.15
# Seconds after which the detailed route stops and leaves its violations
set route_time_limit 900
set hold_margin 0.010
set setup_margin 0.0
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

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
  source [file join $platform_dir setRC.tcl]
  set_dont_use $kit_dont_use
}

# Open a saved stage
proc open_stage {name} {
  global layout_dir
  read_libs
  read_db [file join $layout_dir $name.odb]
  # Repair every end that can meet, not only the worst
  set_opt_config -close_reachable 1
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
