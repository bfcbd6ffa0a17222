# Partition power grid

source flow/common/stage.tcl
source flow/shank/settings.tcl

load_stage scan_swap

# Connect the cells' supply pins
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

# Build rails and straps
# The grid stops at met4, where its straps are the partition's supply pins.
# The top adds met5 over the partition and lands on them.
set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer]
pdngen

check_power_grid -net VPWR
check_power_grid -net VGND
save_stage pdn
