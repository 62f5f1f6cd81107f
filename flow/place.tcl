source flow/kit.tcl

set build $::env(FLOW_BUILD)
read_db $build/3_1_global.odb
read_sdc constraints/sfa.sdc
set_kit_parasitics
source flow/settings.tcl

# port buffers and electrical repair, scan_en's buffer tree among them
estimate_parasitics -placement
buffer_ports -inputs -outputs
# a port that already drove a buffer gets none, and timing repair may later
# take that buffer out: the nets at the data ports are kept as they stand
foreach port [get_ports *] {
    if {[get_name $port] ni {clk apb_pclk VDD VSS}} {
        set_dont_touch [get_nets -of_objects $port]
    }
}
# repair would give each load of a spare group's tie net a tie cell of its own
set_dont_touch [get_nets spare_*_low]
repair_design

# setup repair before the clock tree
estimate_parasitics -placement
repair_timing -setup

detailed_placement
check_placement -verbose

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

set stage 3_place
source flow/report.tcl
