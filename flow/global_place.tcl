source flow/kit.tcl

set build $::env(FLOW_BUILD)
read_db $build/2_floorplan.odb
read_sdc constraints/sfa.sdc
set_kit_parasitics
source flow/settings.tcl

global_placement -timing_driven -density $place_density

source flow/spare_cells.tcl
source flow/scan_stitch.tcl

write_db $build/3_1_global.odb
write_def $build/3_1_global.def
write_verilog $build/3_1_global.v
