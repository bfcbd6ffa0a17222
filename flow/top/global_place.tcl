# sed_top global placement

source flow/top/settings.tcl
open_stage $build/pdn.odb

global_placement -timing_driven -density $place_density -random_seed $place_seed

report_stage global_place
write_stage global_place
