set kit $::env(FLOW_HOME)/platforms/asap7
set lib $::env(LOOP_LIB)

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/fakeregfile_128x64.lef
foreach file [glob $lib/*_SS.lib] {
    read_liberty $file
}
read_liberty $lib/fakeregfile_128x64.lib
read_verilog $::env(LOOP_NETLIST)
link_design sfa_metric

# slow corner; the macro has a typical view only and carries 10%
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells fakeregfile_128x64/fakeregfile_128x64]
set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# four banks around the accumulator with their pins facing it, two on each side
initialize_floorplan -die_area {0 0 60 100} -core_area {0 0 60 100} -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
set block [ord::get_db_block]
foreach {bank x y orient} {0 0 50.4 MY 1 0 16.0 R180 2 51.64 50.4 R0 3 51.64 16.0 MX} {
    set macro [$block findInst "g_bank\\\[$bank\\\].u_bank.u_macro"]
    $macro setOrient $orient
    $macro setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    $macro setPlacementStatus FIRM
}
place_pins -hor_layers M4 -ver_layers M5

# timing-driven placement, then buffering and sizing on estimated wires
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
source $kit/setRC.tcl
global_placement -skip_io -density 0.6 -timing_driven
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
estimate_parasitics -placement

puts "worst path"
report_checks -path_delay max -fields {cap fanout} -digits 1
puts "metric loop"
report_checks -path_delay max -through [get_pins -hierarchical *u_macro/rdata_out*] \
    -to [get_pins -hierarchical *u_macro/wdata_in*] -fields {cap fanout} -digits 1
puts "metric loop, forwarded sum"
report_checks -path_delay max -through [get_pins -hierarchical *u_macro/rdata_out*] \
    -to [get_pins */D] -fields {cap fanout} -digits 1
report_wns
