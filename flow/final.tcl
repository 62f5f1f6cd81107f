source flow/kit.tcl

set build $::env(FLOW_BUILD)
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/sfa.sdc
set_kit_parasitics
source flow/settings.tcl

# supplies of every cell, fill included
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

set stage 6_final
set parasitics_source extracted
source flow/report.tcl
