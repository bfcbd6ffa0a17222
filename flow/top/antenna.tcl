# sed_top antenna repair

source flow/top/settings.tcl
source flow/common/antenna.tcl
open_stage $build/eco.odb 1

# Check with the views that sign-off names, and repair as the ECO does
set antenna_folder $build/antenna
set antenna_lefs [list $tech_lef $cell_lef $sram_lef $shank_lef]
set antenna_diode $diode_cell
set antenna_layer_adjustments $eco_layer_adjustments
set antenna_route_options $eco_route_options
set antenna_padded_cells $spaced_cells
antenna_stage 4

global_connect
check_supply_pins
write_stage antenna
