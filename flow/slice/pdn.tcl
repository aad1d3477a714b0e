source flow/common.tcl

read_views
load_checkpoint floorplan floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M5 straps run over the macros as well and are the slice's supply pins, where the top's stacked vias land.
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# MACRO GRID
define_pdn_grid -name sram -macro -cells $kit_macros -orient $macro_orientations \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
require_supplies_connected
save_checkpoint pdn pdn
