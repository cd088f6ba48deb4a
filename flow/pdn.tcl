# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 straps, and M8 and M9 straps as the block's supply pins
# The M7 straps under the M9 straps only land the via stack from M6 to M8, which
# pdngen does not build without metal on M7.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $strap_pitch_m9 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width $strap_width_top -pitch $strap_pitch_m8 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $strap_width_top -pitch $strap_pitch_m9 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V7 cuts need 45 nm of spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps across the M4 supply pins of each memory
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $pdn_macro_halo -orient {R0 MY}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
