# Floorplan stage
source [file join [file dirname [info script]] settings.tcl]

# Read the netlist
read_lefs
read_libs
read_verilog $netlist
link_design $top
read_constraints

# Outline, macros, notch, rows and pins
source [file join $layout_dir floorplan.tcl]

# Swap the flops for scan flops
source [file join $repo_dir scripts scan_swap.tcl]
scan_swap scan_en

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source [file join $flow_dir pdn.tcl]

# Report
report_design_area

save_stage floorplan
