# Taps and power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_3_pins

# Cut the rows around the macros and place taps and end caps
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo
save_stage 2_1_taps

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from the M1 and M2 rails up to the M9 straps, which carry the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(PDN_M7_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $::env(PDN_M8_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $::env(PDN_M9_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts from M6 to M7 and from M8 to M9 wider than the default arrays, which break the kit's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the tag SRAMs' M4 supply pins with M5 straps at a finer pitch. A tag
# SRAM is 6 um wide, so the data SRAMs' pitch gave it one strap of each net,
# and the sign-off drop of R01 (2.14%) sat on that strap's vias to M6.
define_pdn_grid -name tag_sram -voltage_domains CORE -macro -cells $::env(PDN_TAG_SRAM) -halo 0.3
add_pdn_stripe -grid tag_sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_TAG_M5_PITCH) -offset 0.3
add_pdn_connect -grid tag_sram -layers {M4 M5}
add_pdn_connect -grid tag_sram -layers {M5 M6}

# Join the data SRAMs' M4 supply pins with M5 straps over each macro
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 0.3
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_SRAM_M5_PITCH) -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Feed the rail ends beside the macros, where the drop was largest without them
pdngen -feed_rail_ends
save_stage 2_2_grid
