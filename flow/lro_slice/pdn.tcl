load_design $level_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# Strap pitches are whole M5 and M6 track counts (112 and 84), so the straps
# take the same tracks across the slice. The M6 straps are the block pins
# that the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# The core's M5 straps run over the SRAMs and take their M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $flow_cache_master $bank_master] \
  -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

# The window-state macro draws 4.4 mW in 6 x 17 um, and one core strap pair
# across it left a 13 mV drop at the macro, so it gets M5 straps of its own.
define_pdn_grid -name window_state -voltage_domains CORE -macro -cells $window_state_master \
  -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_stripe -grid window_state -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch 1.344 -offset $m5_strap_offset
add_pdn_connect -grid window_state -layers {M4 M5}
add_pdn_connect -grid window_state -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_stage pdn
save_stage pdn
